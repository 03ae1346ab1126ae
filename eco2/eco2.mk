# ---------------------------------------------------------------------------
# eco2.mk    ECO 2, the register handshake after a core reset
# ---------------------------------------------------------------------------

# ECO 2 mends releases 1.0 to 3.1 on their signed databases. Each release
# keeps its own sources and layout; the ECO's patches are applied to a copy
# of the release's patched sources, and one metal-only script changes each
# release's final database from its spare cells.
ECO2_DIR      ?= $(BUILD)/eco2
ECO2_PATCHES  ?= eco2/rtl.patch eco2/tb.patch

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# $(1) copy, $(2) patches in order, $(3) design.json, $(4) its arguments.
# Each patch must apply exactly, and the copy is synchronized by content.
define eco2_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl model tb $(1).new/
	for patch in $(2); do \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$(realpath $(1).new)" < $$patch \
	        || { echo "eco2-source: $$patch no longer applies"; exit 1; }; \
	done
	mkdir -p $(1)
	rsync -rc --delete $(1).new/ $(1)/
	rm -rf $(1).new
	python3 eco/source_design.py design.json $(1) $(4) > $(3).new
	cmp -s $(3).new $(3) || cp $(3).new $(3)
	rm -f $(3).new
endef

.PHONY: eco2-source eco2-source-base eco2-source-eco1 eco2-source-fast eco2-source-lowpower

# release 1.0
eco2-source-base:
	$(call eco2_copy,$(ECO2_DIR)/base/src,$(ECO2_PATCHES),$(ECO2_DIR)/base/design.json,)

# releases 1.1 and 2.0, and 3.0 at its own period
eco2-source-eco1:
	$(call eco2_copy,$(ECO2_DIR)/eco1/src,$(ECO_PATCHES) $(ECO2_PATCHES),$(ECO2_DIR)/eco1/design.json,)

eco2-source-fast: eco2-source-eco1
	python3 eco/source_design.py design.json $(ECO2_DIR)/eco1/src $(FAST_PERIOD) > $(ECO2_DIR)/fast.json.new
	mkdir -p $(ECO2_DIR)/fast
	cmp -s $(ECO2_DIR)/fast.json.new $(ECO2_DIR)/fast/design.json || cp $(ECO2_DIR)/fast.json.new $(ECO2_DIR)/fast/design.json
	rm -f $(ECO2_DIR)/fast.json.new

# release 3.1
eco2-source-lowpower:
	$(call eco2_copy,$(ECO2_DIR)/lowpower/src,$(ECO_PATCHES) $(LOWPOWER_PATCHES) $(ECO2_PATCHES),$(ECO2_DIR)/lowpower/design.json,$(FAST_PERIOD) $(LOWPOWER_TESTS))

eco2-source: eco2-source-base eco2-source-eco1 eco2-source-fast eco2-source-lowpower

# a patch that no longer applies, here the RTL patch given twice, stops it
.PHONY: eco2-source-selftest
eco2-source-selftest:
	mkdir -p $(ECO2_DIR)
	if $(MAKE) --no-print-directory eco2-source-base ECO2_DIR=$(ECO2_DIR)/selftest \
	    ECO2_PATCHES="eco2/rtl.patch eco2/rtl.patch" > $(ECO2_DIR)/source_selftest.log 2>&1; then \
	    echo "selftest: eco2-source applied a patch twice"; exit 1; fi
	grep "no longer applies" $(ECO2_DIR)/source_selftest.log
	rm -rf $(ECO2_DIR)/selftest
	@echo "selftest: eco2-source rejects a patch that does not apply"

# the mended testbench on the mended RTL of each source set and period
.PHONY: eco2-function
eco2-function: eco2-source
	status=0; \
	for config in $(ECO2_CONFIG_base) $(ECO2_CONFIG_eco1) $(ECO2_CONFIG_fast) $(ECO2_CONFIG_lowpower); do \
	    $(SIGNOFF) run $$config --only lock,design,bench --out $(ECO2_DIR)/function/$$(basename $$config .toml) -j 8 \
	        || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Synthesis of the mended sources
# ---------------------------------------------------------------------------

# Sign-off's equivalence compares each ECO's netlist with the mended
# sources synthesized at the release's own settings. Releases 1.1 and 2.0
# share one synthesis.
ECO2_RTL_base     = $(addprefix $(ECO2_DIR)/base/src/,$(shell cat rtl/files.f))
ECO2_RTL_eco1     = $(addprefix $(ECO2_DIR)/eco1/src/,$(shell cat rtl/files.f))
ECO2_RTL_lowpower = $(addprefix $(ECO2_DIR)/lowpower/src/,$(shell cat rtl/files.f))

.PHONY: eco2-synth eco2-synth-base eco2-synth-eco1 eco2-synth-fast eco2-synth-lowpower
eco2-synth-base: eco2-source-base
	$(MAKE) --no-print-directory synth VARIANT=base SYNTH_DIR=$(ECO2_DIR)/base/synth RTL_FILES="$(ECO2_RTL_base)"

eco2-synth-eco1: eco2-source-eco1
	$(MAKE) --no-print-directory synth VARIANT=base SYNTH_DIR=$(ECO2_DIR)/eco1/synth RTL_FILES="$(ECO2_RTL_eco1)"

eco2-synth-fast: eco2-source-fast
	$(MAKE) --no-print-directory synth VARIANT=fast SYNTH_DIR=$(ECO2_DIR)/fast/synth RTL_FILES="$(ECO2_RTL_eco1)"

eco2-synth-lowpower: eco2-source-lowpower
	$(MAKE) --no-print-directory synth VARIANT=lowpower SYNTH_DIR=$(ECO2_DIR)/lowpower/synth RTL_FILES="$(ECO2_RTL_lowpower)"

eco2-synth: eco2-synth-base eco2-synth-eco1 eco2-synth-fast eco2-synth-lowpower

# ---------------------------------------------------------------------------
# Metal-only change on each release's final database
# ---------------------------------------------------------------------------

# Each release's ECO is a flow variant named after the release's with
# _eco2. The script starts from a copy of the release's final database and
# writes the finishing stage's input, from which the final report writes
# the database, DEF, netlist and SPEF, and the merge the GDS. The router
# runs at a fixed thread count, so that a run repeats exactly.
ECO2_RELEASES := base eco1 compact fast lowpower
ECO2_THREADS  := 4
ECO2_RESULTS   = $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(1)_eco2
ECO2_REPORTS   = $(FLOW_DIR)/reports/ihp-sg13g2/barbel_rfc/$(1)_eco2
ECO2_LOGS      = $(FLOW_DIR)/logs/ihp-sg13g2/barbel_rfc/$(1)_eco2
ECO2_FLOW      = $(FLOW) FLOW_VARIANT=$(1)_eco2 NUM_CORES=$(ECO2_THREADS)

# the release's own final database and the target that builds it
ECO2_START_base     := base
ECO2_START_eco1     := eco1
ECO2_START_compact  := compact
ECO2_START_fast     := fast
ECO2_START_lowpower := lowpower
ECO2_BUILD_base     := finish
ECO2_BUILD_eco1     := eco-finish
ECO2_BUILD_compact  := VARIANT=compact finish
ECO2_BUILD_fast     := VARIANT=fast finish
ECO2_BUILD_lowpower := VARIANT=lowpower finish

define eco2_release
.PHONY: eco2-route-$(1) eco2-finish-$(1) eco2-fill-$(1)
eco2-route-$(1):
	$(MAKE) --no-print-directory $(ECO2_BUILD_$(1))
	mkdir -p $(call ECO2_RESULTS,$(1))
	cmp -s $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO2_START_$(1))/6_final.odb $(call ECO2_RESULTS,$(1))/6_0_start.odb \
	    || cp $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO2_START_$(1))/6_final.odb $(call ECO2_RESULTS,$(1))/6_0_start.odb
	cmp -s $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO2_START_$(1))/6_final.sdc $(call ECO2_RESULTS,$(1))/6_0_start.sdc \
	    || cp $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO2_START_$(1))/6_final.sdc $(call ECO2_RESULTS,$(1))/6_0_start.sdc
	$$(call stamp,$(call ECO2_RESULTS,$(1))/route.stamp,eco2/handshake.tcl flow/global_route.tcl \
	    $(call ECO2_RESULTS,$(1))/6_0_start.odb $(call ECO2_RESULTS,$(1))/6_0_start.sdc,$(call ECO2_RESULTS,$(1))/6_1_fill.odb)
	test -f $(call ECO2_RESULTS,$(1))/6_1_fill.odb || \
	    $(call ECO2_FLOW,$(1)) run RUN_SCRIPT=$(abspath eco2/handshake.tcl) RUN_LOG_NAME_STEM=6_0_handshake
	test -f $(call ECO2_RESULTS,$(1))/6_1_fill.odb
	grep "^eco2:" $(call ECO2_REPORTS,$(1))/6_0_handshake.txt | grep -v "^eco2: connect"

eco2-finish-$(1): eco2-route-$(1)
	test -f $(call ECO2_RESULTS,$(1))/6_final.gds -a $(call ECO2_RESULTS,$(1))/6_final.gds -nt $(call ECO2_RESULTS,$(1))/6_1_fill.odb || \
	    $(call ECO2_FLOW,$(1)) do-6_report do-gds
	cmp -s $(call ECO2_RESULTS,$(1))/6_1_fill.sdc $(call ECO2_RESULTS,$(1))/6_final.sdc \
	    || cp $(call ECO2_RESULTS,$(1))/6_1_fill.sdc $(call ECO2_RESULTS,$(1))/6_final.sdc

# The filled GDS is remade when the fill script's content changes or the
# final GDS is newer.
eco2-fill-$(1): eco2-finish-$(1)
	$$(call stamp,$(call ECO2_RESULTS,$(1))/fill.stamp,flow/density_fill.py,$(call ECO2_RESULTS,$(1))/6_final_filled.gds)
	test -f $(call ECO2_RESULTS,$(1))/6_final_filled.gds -a \
	     $(call ECO2_RESULTS,$(1))/6_final_filled.gds -nt $(call ECO2_RESULTS,$(1))/6_final.gds || \
	    { klayout -b -r flow/density_fill.py -rd input=$(call ECO2_RESULTS,$(1))/6_final.gds \
	          -rd output=$(call ECO2_RESULTS,$(1))/6_final_filled.gds \
	          > $(call ECO2_LOGS,$(1))/6_2_density_fill.log 2>&1 \
	      || { tail -20 $(call ECO2_LOGS,$(1))/6_2_density_fill.log; exit 1; }; }
	grep "density fill:" $(call ECO2_LOGS,$(1))/6_2_density_fill.log

endef
$(foreach release,$(ECO2_RELEASES),$(eval $(call eco2_release,$(release))))

# The five ECOs run side by side once every start is built. The starts
# are built first, four flows side by side after the patched copies, since
# two builds of one copy or one variant must never run at once.
.PHONY: eco2 eco2-starts eco2-layouts
eco2-starts:
	$(MAKE) --no-print-directory eco-source fast-source lowpower-source eco2-source
	{ $(MAKE) --no-print-directory finish && $(MAKE) --no-print-directory eco-finish; } & base=$$!; \
	$(MAKE) --no-print-directory VARIANT=compact finish & compact=$$!; \
	$(MAKE) --no-print-directory VARIANT=fast finish & fast=$$!; \
	$(MAKE) --no-print-directory VARIANT=lowpower finish & lowpower=$$!; \
	status=0; for pid in $$base $$compact $$fast $$lowpower; do wait $$pid || status=1; done; exit $$status

eco2-layouts:
	$(MAKE) --no-print-directory eco2-synth
	pids=""; \
	for release in $(ECO2_RELEASES); do \
	    $(MAKE) --no-print-directory eco2-fill-$$release > $(BUILD)/layout_eco2_$$release.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || tail -n 5 $(BUILD)/layout_eco2_*.log; exit $$status

# everything that the sign-off of each mended release reads
eco2: eco2-starts
	$(MAKE) --no-print-directory eco2-layouts

# ---------------------------------------------------------------------------
# Sign-off of the mended releases
# ---------------------------------------------------------------------------

# configuration and mended sources of each release
ECO2_CONFIG_base     := signoff/barbel_rfc_eco2.toml
ECO2_CONFIG_eco1     := signoff/barbel_rfc_eco1_eco2.toml
ECO2_CONFIG_compact  := signoff/barbel_rfc_compact_eco2.toml
ECO2_CONFIG_fast     := signoff/barbel_rfc_fast_eco2.toml
ECO2_CONFIG_lowpower := signoff/barbel_rfc_lowpower_eco2.toml
ECO2_SOURCE_base     := base
ECO2_SOURCE_eco1     := eco1
ECO2_SOURCE_compact  := eco1
ECO2_SOURCE_fast     := eco1
ECO2_SOURCE_lowpower := lowpower

# The release's own checks, pointed at the ECO's layout, the mended
# sources and folders of their own. Only targets that read results where
# they lie may run so. The power windows run on release 3.1's mended bench,
# which holds the dense and idle runs.
ECO2_CHECK = $(MAKE) --no-print-directory VARIANT=$(1)_eco2 \
             SIGNOFF_CONFIG=$(ECO2_CONFIG_$(1)) SIGNOFF_OUT=$(ECO2_DIR)/$(1)/signoff \
             CHECKS=$(ECO2_DIR)/$(1)/checks VIEWS=$(abspath $(ECO2_DIR))/$(1)/views \
             READBACK=$(abspath $(ECO2_DIR))/$(1)/views_readback \
             SPARE_MAP=$(abspath $(ECO2_DIR))/$(1)/spare_map.csv \
             RTL_FILES='$(addprefix $(ECO2_DIR)/$(ECO2_SOURCE_$(1))/src/,$(shell cat rtl/files.f))' \
             BENCH_FILES='$(addprefix $(ECO2_DIR)/$(ECO2_SOURCE_$(1))/src/,$(shell cat tb/files.f))' \
             POWER_BENCH=$(ECO2_DIR)/lowpower/design.json

# the variant that placed the release, for checks of the placement that the
# ECO keeps. Release 1.1 keeps the placement of 1.0.
ECO2_PLACED_base     := base
ECO2_PLACED_eco1     := base
ECO2_PLACED_compact  := compact
ECO2_PLACED_fast     := fast
ECO2_PLACED_lowpower := lowpower
ECO2_START_CHECK = $(MAKE) --no-print-directory VARIANT=$(ECO2_PLACED_$(1))

define eco2_signoff
.PHONY: eco2-timing-report-$(1) eco2-views-$(1) eco2-spare-map-$(1) eco2-antenna-strict-$(1) signoff-eco2-$(1)

# timing of the final layout on its extracted parasitics, which the views'
# read-back compares with
eco2-timing-report-$(1):
	$(call ECO2_FLOW,$(1)) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_4_timing_report \
	    TIMING_DB=$(call ECO2_RESULTS,$(1))/6_final.odb TIMING_SPEF=$(call ECO2_RESULTS,$(1))/6_final.spef \
	    TIMING_STEM=6_final_timing
	$(call ECO2_FLOW,$(1)) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_5_clock_report \
	    CLOCK_DB=$(call ECO2_RESULTS,$(1))/6_final.odb CLOCK_SPEF=$(call ECO2_RESULTS,$(1))/6_final.spef

# hand-off views with their read-back, and the spare map with the cells in use
eco2-views-$(1): eco2-timing-report-$(1)
	$(call ECO2_CHECK,$(1)) views views-readback

eco2-spare-map-$(1):
	$(call ECO2_CHECK,$(1)) spare-map spare-map-selftest

eco2-antenna-strict-$(1):
	$(MAKE) --no-print-directory antenna-strict antenna-strict-selftest \
	    ECO_FILLED=$(call ECO2_RESULTS,$(1))/6_final_filled.gds \
	    ANTENNA_DIR=$(abspath $(ECO2_DIR))/$(1)/antenna_strict

signoff-eco2-$(1):
	scripts/ci_steps.sh \
	    "signoff-eco2-$(1)=$$(SLOT) $$(SIGNOFF) run $(ECO2_CONFIG_$(1)) $$(SIGNOFF_FLAGS) --out $(ECO2_DIR)/$(1)/signoff/$(notdir $(basename $(ECO2_CONFIG_$(1)))) -j $$(SIGNOFF_JOBS)" \
	    "eco2-$(1)-check-floorplan=$(call ECO2_START_CHECK,$(1)) check-floorplan check-floorplan-selftest" \
	    "eco2-$(1)-check-scan=$(call ECO2_CHECK,$(1)) check-scan SCAN_STAGE=final check-scan-selftest" \
	    "eco2-$(1)-check-reset-x=$(call ECO2_CHECK,$(1)) check-reset-x RESET_X_FILES=$(call ECO2_RESULTS,$(1))/6_final.v" \
	    "eco2-$(1)-check-bist-netlist=$(call ECO2_CHECK,$(1)) check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "eco2-$(1)-resets-netlist=$(call ECO2_CHECK,$(1)) resets-netlist resets-netlist-selftest \
	        RESETS_BEFORE=$(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO2_START_$(1))/6_final.v" \
	    "eco2-$(1)-power-workloads=$$(SLOT) $(call ECO2_CHECK,$(1)) power-workloads power-workloads-selftest" \
	    "eco2-$(1)-density=$(call ECO2_CHECK,$(1)) density-check" \
	    "eco2-$(1)-spare-map=$(MAKE) --no-print-directory eco2-spare-map-$(1)" \
	    "eco2-$(1)-views=$(MAKE) --no-print-directory eco2-views-$(1)" \
	    "eco2-$(1)-antenna-strict=$(MAKE) --no-print-directory eco2-antenna-strict-$(1)" \
	    "eco2-$(1)-mutants=$(MAKE) --no-print-directory eco2-mutants-$(1)" \
	    $(ECO2_EXTRA_$(1))
endef

# the digests of every release's layout before ECO 2 in 1.0's chain, and
# the period of every configuration in 3.0's
ECO2_EXTRA_base := "release-digests=$(MAKE) --no-print-directory release-digests release-digests-selftest"
ECO2_EXTRA_fast := "check-period=$(MAKE) --no-print-directory eco-synth lowpower-source deep-synth eco2-synth check-period check-period-selftest"
$(foreach release,$(ECO2_RELEASES),$(eval $(call eco2_signoff,$(release))))

# ---------------------------------------------------------------------------
# Handshake cases on the netlist
# ---------------------------------------------------------------------------

# $(call resets_netlist,NETLIST,FOLDER): the testbench's resets run, which
# holds the cases of ECO 2, with the netlist in place of the RTL. Run in
# the ECO's own make, which gives the mended bench and the period.
resets_netlist = $(call need,$(1)) && mkdir -p $(2) && \
    { timeout $(SIM_LIMIT) $(call simulate_netlist,barbel_rfc_tb,$(CELL_MODELS) $(SRAM_MODELS), \
          $(RTL_PACKAGES) $(1) $(BENCH_FILES),+test=resets $(BENCH_PERIOD)) > $(2)/resets.log 2>&1; \
      status=$$?; grep -E 'BENCH (PASS|FAIL)' $(2)/resets.log; echo "errors: $$(grep -c '\] ERROR' $(2)/resets.log)"; \
      [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/resets.log && ! grep -q 'BENCH FAIL' $(2)/resets.log; }

.PHONY: resets-netlist resets-netlist-selftest
resets-netlist:
	$(call resets_netlist,$(RESULTS)/6_final.v,$(CHECKS)/resets_netlist)

# the release's own final netlist, before ECO 2, must fail
resets-netlist-selftest:
	if $(call resets_netlist,$(RESETS_BEFORE),$(CHECKS)/resets_netlist_selftest); then \
	    echo "selftest: resets-netlist passed the netlist before ECO 2"; exit 1; fi
	grep -q 'START answered ERROR, STATUS .* START_IGNORED expected 0' $(CHECKS)/resets_netlist_selftest/resets.log
	@echo "selftest: resets-netlist rejects the netlist before ECO 2"

# ---------------------------------------------------------------------------
# Mutants of the new logic
# ---------------------------------------------------------------------------

# Each mutant patch is applied to a copy of a release's mended sources, and
# the bench run listed beside it, at the release's period, must fail. A
# mutant that passes is listed and fails the target after all have run.
ECO2_MUTANTS := tests/cases/eco2_mutants

define eco2_mutants
.PHONY: eco2-mutants-$(1)
eco2-mutants-$(1): eco2-source-$(ECO2_SOURCE_$(1))
	rm -rf $(ECO2_DIR)/$(1)/mutants
	mkdir -p $(ECO2_DIR)/$(1)/mutants
	@test -s $(ECO2_MUTANTS)/list || { echo "eco2-mutants: $(ECO2_MUTANTS)/list is missing or empty"; exit 1; }
	@caught=0; total=0; survived=""; \
	while read -r mutant run; do \
	    [ -n "$$$$mutant" ] || continue; \
	    total=$$$$((total + 1)); \
	    copy=$(ECO2_DIR)/$(1)/mutants/$$$${mutant%.patch}; \
	    cp -r $(ECO2_DIR)/$(ECO2_SOURCE_$(1))/src $$$$copy; \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$$$(realpath $$$$copy)" < $(ECO2_MUTANTS)/$$$$mutant \
	        || { echo "eco2-mutants: $$$$mutant does not apply"; exit 1; }; \
	    timeout $(SIM_LIMIT) $$(call simulate,barbel_rfc_tb,$$(CELL_MODELS) $$(SRAM_MODELS), \
	        $$(addprefix $$$$copy/,$$(shell cat rtl/files.f) $$(shell cat tb/files.f)),$$$$run $(ECO2_PERIOD_$(1))) > $$$$copy.log 2>&1; \
	    status=$$$$?; \
	    if grep -q 'BENCH FAIL' $$$$copy.log || [ $$$$status -eq 124 ]; then \
	        caught=$$$$((caught + 1)); \
	        echo "eco2-mutants: $$$$mutant caught by $$$$run: $$$$(grep -m1 -E '\] ERROR|BENCH FAIL' $$$$copy.log || echo time-out)"; \
	    elif [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $$$$copy.log)" = "BENCH PASS" ]; then \
	        survived="$$$$survived $$$$mutant"; echo "eco2-mutants: $$$$mutant SURVIVED $$$$run"; \
	    else \
	        survived="$$$$survived $$$$mutant"; echo "eco2-mutants: $$$$mutant did not run (exit $$$$status), see $$$$copy.log"; \
	    fi; \
	done < $(ECO2_MUTANTS)/list; \
	echo "eco2-mutants: $$$$caught of $$$$total caught on the sources of $(1)"; \
	[ $$$$total -gt 0 ] && [ -z "$$$$survived" ]
endef

# releases 3.0 and 3.1 run at their own period
ECO2_PERIOD_fast     := +period_ns=$(FAST_PERIOD)
ECO2_PERIOD_lowpower := +period_ns=$(FAST_PERIOD)
$(foreach release,$(ECO2_RELEASES),$(eval $(call eco2_mutants,$(release))))

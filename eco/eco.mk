# ---------------------------------------------------------------------------
# eco.mk    ECO 1 on the release 1.0 database
# ---------------------------------------------------------------------------

# The release's RTL, model, testbench and scripts stay as they are, so that
# make rebuilds the 1.0 database. ECO 1 is a set of patches applied to a
# copy of the sources and a script that changes the 1.0 database in metal.
ECO_NAME      := eco1
ECO_DIR       := $(BUILD)/$(ECO_NAME)
ECO_SRC       := $(ECO_DIR)/src
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_PATCHES   := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f))
ECO_TB_FILES   = $(addprefix $(ECO_SRC)/,$(shell cat tb/files.f))
ECO_RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(ECO_NAME)
ECO_REPORTS   := $(FLOW_DIR)/reports/ihp-sg13g2/barbel_rfc/$(ECO_NAME)
ECO_LOGS      := $(FLOW_DIR)/logs/ihp-sg13g2/barbel_rfc/$(ECO_NAME)
ECO_FILLED    := $(ECO_RESULTS)/6_final_filled.gds
ECO_CONFIG    := signoff/barbel_rfc_eco1.toml
ECO_FLOW       = $(FLOW) FLOW_VARIANT=$(ECO_NAME)

.PHONY: eco-source eco-synth eco-route eco-finish eco-fill eco1

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# Each patch must apply exactly. The copy is rebuilt aside and synchronized
# by content, so that unchanged files keep their dates.
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl model tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$(realpath $(ECO_SRC).new)" < $$patch \
	        || { echo "eco-source: $$patch no longer applies"; exit 1; }; \
	done
	python3 eco/source_design.py design.json $(ECO_SRC) > $(ECO_SRC).new/design.json
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# the patched RTL through the release's synthesis script
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)"

# ---------------------------------------------------------------------------
# Metal-only change on the 1.0 database
# ---------------------------------------------------------------------------

# The script starts from a copy of the final 1.0 database and writes the
# finishing stage's input of its own flow variant, from which the final
# report writes the database, DEF, netlist and SPEF, and the merge the GDS.
eco-route: finish
	mkdir -p $(ECO_RESULTS)
	cmp -s $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb || cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cmp -s $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc || cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(call stamp,$(ECO_RESULTS)/route.stamp,eco/region_fail.tcl flow/global_route.tcl \
	    $(ECO_RESULTS)/6_0_start.odb $(ECO_RESULTS)/6_0_start.sdc,$(ECO_RESULTS)/6_1_fill.odb)
	test -f $(ECO_RESULTS)/6_1_fill.odb || \
	    $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/region_fail.tcl) RUN_LOG_NAME_STEM=6_0_region_fail
	test -f $(ECO_RESULTS)/6_1_fill.odb
	grep "^eco1:" $(ECO_REPORTS)/6_0_region_fail.txt

eco-finish: eco-route
	test -f $(ECO_RESULTS)/6_final.gds -a $(ECO_RESULTS)/6_final.gds -nt $(ECO_RESULTS)/6_1_fill.odb || \
	    $(ECO_FLOW) do-6_report do-gds
	cmp -s $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc || cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# The release's own file rules name the same files when the own checks run
# on the ECO's variant, so these stand only beside the release's.
ifneq ($(VARIANT),$(ECO_NAME))
$(ECO_RESULTS)/fill.stamp: FORCE
	$(call stamp,$@,flow/density_fill.py,$(ECO_FILLED))

$(ECO_FILLED): $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/fill.stamp
	klayout -b -r flow/density_fill.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$@ \
	    > $(ECO_LOGS)/6_2_density_fill.log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/6_2_density_fill.log; exit 1)
	grep "density fill:" $(ECO_LOGS)/6_2_density_fill.log

endif

eco-fill: eco-finish $(ECO_FILLED)

# everything that the ECO's sign-off reads
eco1: eco-synth eco-fill

# ---------------------------------------------------------------------------
# Sign-off of ECO 1
# ---------------------------------------------------------------------------

# The release's own checks, pointed at the ECO's layout, patched sources
# and folders of its own. Only targets that read results where they lie
# may run so, since a target that builds would run the release's flow into
# the ECO's variant. The patched sources replace the release's in that make.
ECO_CHECK = $(MAKE) --no-print-directory VARIANT=$(ECO_NAME) \
            SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_DIR)/signoff CHECKS=$(ECO_DIR)/checks \
            VIEWS=$(abspath $(ECO_DIR))/views READBACK=$(abspath $(ECO_DIR))/views_readback \
            SPARE_MAP=$(abspath $(ECO_DIR))/spare_map.csv

ifeq ($(VARIANT),$(ECO_NAME))
RTL_FILES   := $(ECO_RTL_FILES)
BENCH_FILES := $(ECO_TB_FILES)
endif

# timing of the final ECO layout on its extracted parasitics, which the
# views' read-back compares with
.PHONY: eco1-timing-report
eco1-timing-report:
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_4_timing_report \
	    TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_STEM=6_final_timing
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_5_clock_report \
	    CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef

# own checks of release 1.1, the four-state reset check on its netlist
.PHONY: eco1-check-scan eco1-check-reset-x eco1-check-bist-netlist eco1-power-workloads eco1-density
eco1-check-scan:
	$(ECO_CHECK) check-scan SCAN_STAGE=final

eco1-check-reset-x:
	$(ECO_CHECK) check-reset-x RESET_X_FILES=$(ECO_RESULTS)/6_final.v

eco1-check-bist-netlist:
	$(ECO_CHECK) check-bist-netlist BIST_STAGE=final

eco1-power-workloads:
	$(ECO_CHECK) power-workloads

eco1-density:
	$(ECO_CHECK) density-check

# hand-off views and spare map of release 1.1
.PHONY: eco1-views eco1-spare-map
eco1-views: eco1-timing-report
	$(ECO_CHECK) views views-readback

eco1-spare-map:
	$(ECO_CHECK) spare-map

.PHONY: signoff-eco1
signoff-eco1:
	scripts/ci_steps.sh \
	    "signoff-eco1=$(SLOT) $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/barbel_rfc_eco1 -j $(SIGNOFF_JOBS)" \
	    "eco1-check-scan=$(MAKE) --no-print-directory eco1-check-scan" \
	    "eco1-check-reset-x=$(MAKE) --no-print-directory eco1-check-reset-x" \
	    "eco1-check-bist-netlist=$(MAKE) --no-print-directory eco1-check-bist-netlist" \
	    "eco1-power-workloads=$(SLOT) $(MAKE) --no-print-directory eco1-power-workloads" \
	    "eco1-density=$(MAKE) --no-print-directory eco1-density" \
	    "eco1-spare-map=$(MAKE) --no-print-directory eco1-spare-map" \
	    "eco1-views=$(MAKE) --no-print-directory eco1-views" \
	    "eco1-mutants=$(MAKE) --no-print-directory eco-mutants" \
	    "eco1-source-selftest=$(MAKE) --no-print-directory eco-source-selftest"

# ---------------------------------------------------------------------------
# Mutants of the new logic
# ---------------------------------------------------------------------------

# Each mutant patch is applied to a copy of the patched sources, and the
# bench run listed beside it must fail. A mutant that passes is listed and
# fails the target after all have run.
ECO_MUTANTS     := tests/cases/eco1_mutants
ECO_MUTANT_DIR  := $(ECO_DIR)/mutants

.PHONY: eco-mutants eco-source-selftest
eco-mutants: eco-source
	rm -rf $(ECO_MUTANT_DIR)
	mkdir -p $(ECO_MUTANT_DIR)
	@test -s $(ECO_MUTANTS)/list || { echo "eco-mutants: $(ECO_MUTANTS)/list is missing or empty"; exit 1; }
	@caught=0; total=0; survived=""; \
	while read -r mutant run; do \
	    [ -n "$$mutant" ] || continue; \
	    total=$$((total + 1)); \
	    copy=$(ECO_MUTANT_DIR)/$${mutant%.patch}; \
	    cp -r $(ECO_SRC) $$copy; \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$(realpath $$copy)" < $(ECO_MUTANTS)/$$mutant \
	        || { echo "eco-mutants: $$mutant does not apply"; exit 1; }; \
	    timeout $(SIM_LIMIT) $(call simulate,barbel_rfc_tb,$(CELL_MODELS) $(SRAM_MODELS), \
	        $(addprefix $$copy/,$(shell cat rtl/files.f) $(shell cat tb/files.f)),$$run) > $$copy.log 2>&1; \
	    status=$$?; \
	    if grep -q 'BENCH FAIL' $$copy.log || [ $$status -eq 124 ]; then \
	        caught=$$((caught + 1)); \
	        echo "eco-mutants: $$mutant caught by $$run: $$(grep -m1 -E 'ERROR|BENCH FAIL' $$copy.log || echo time-out)"; \
	    elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $$copy.log)" = "BENCH PASS" ]; then \
	        survived="$$survived $$mutant"; echo "eco-mutants: $$mutant SURVIVED $$run"; \
	    else \
	        survived="$$survived $$mutant"; echo "eco-mutants: $$mutant did not run (exit $$status), see $$copy.log"; \
	    fi; \
	done < $(ECO_MUTANTS)/list; \
	echo "eco-mutants: $$caught of $$total caught"; \
	[ $$total -gt 0 ] && [ -z "$$survived" ]

# a patch whose context the release no longer has must stop the copy
eco-source-selftest:
	if $(MAKE) --no-print-directory eco-source ECO_SRC=$(ECO_DIR)/selftest_src \
	    ECO_PATCHES="$(ECO_PATCHES) tests/cases/stale_eco.patch" > $(ECO_DIR)/source_selftest.log 2>&1; then \
	    echo "selftest: eco-source applied a stale patch"; exit 1; fi
	grep "no longer applies" $(ECO_DIR)/source_selftest.log
	rm -rf $(ECO_DIR)/selftest_src $(ECO_DIR)/selftest_src.new
	@echo "selftest: eco-source rejects a stale patch"

# ---------------------------------------------------------------------------
# Stricter antenna deck on the ECO's GDS
# ---------------------------------------------------------------------------

# The kit's antenna deck takes any net that reaches a diode as protected,
# even where only a higher metal joins the diode. The stricter copy counts a
# diode only on the layers below the one being judged. The copy is written
# into the build folder at run time and never kept in the project.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   := $(abspath $(ECO_DIR))/antenna_strict

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	test -f $(ECO_FILLED) || { echo "antenna-strict: $(ECO_FILLED) not found"; exit 1; }
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ECO_FILLED) -rd topcell=barbel_rfc \
	    -rd report=$(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 scripts/marker_count.py $(ANTENNA_DIR)/antenna.lyrdb

# a report with one marker must fail the count
antenna-strict-selftest:
	if python3 scripts/marker_count.py tests/cases/antenna_one_marker.lyrdb; then \
	    echo "selftest: the marker count passed a report with a marker"; exit 1; fi
	@echo "selftest: the marker count rejects a report with a marker"

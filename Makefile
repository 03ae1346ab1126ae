# ---------------------------------------------------------------------------
# Makefile    Build of barbel_rfc from RTL to placed layout
# ---------------------------------------------------------------------------

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(abspath $(BUILD))/flow

# The release's layout is the flow variant base. The own checks also read
# the ECO's variant, which only the ECO's targets write.
VARIANT   ?= base
RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/$(VARIANT)

RTL_FILES ?= $(shell cat rtl/files.f)

# Release 2.0 lays out the function of release 1.1 afresh on a compact
# outline: the copy of the sources that ECO 1's patches make, synthesized
# into a folder of its own. Its trials are variants named compact_*, and
# every target, own checks included, runs on it with VARIANT=compact.
COMPACT_SRC := $(BUILD)/eco1/src
ifneq ($(filter compact%,$(VARIANT)),)
SYNTH_DIR      := $(BUILD)/compact/synth
RTL_FILES      := $(addprefix $(COMPACT_SRC)/,$(shell cat rtl/files.f))
BENCH_FILES    := $(addprefix $(COMPACT_SRC)/,$(shell cat tb/files.f))
EQUIV_DIR      := $(realpath $(BUILD))/$(VARIANT)/equivalence
CHECKS         := $(BUILD)/$(VARIANT)/checks
SIGNOFF_CONFIG := signoff/barbel_rfc_compact.toml
SIGNOFF_OUT    := $(BUILD)/$(VARIANT)/signoff
VIEWS          := $(abspath $(BUILD))/$(VARIANT)/views
READBACK       := $(abspath $(BUILD))/$(VARIANT)/views_readback
SPARE_MAP      := $(abspath $(BUILD))/$(VARIANT)/spare_map.csv
PICTURE        := $(abspath $(BUILD))/$(VARIANT)/layout.png
endif

# Release 3.0 is the 133 MHz grade of 2.0: the same sources and outline,
# synthesized and laid out at its own clk_core period, which the
# constraints of synthesis and layout read from CLK_CORE_PERIOD. Its sign-off
# configuration gives the same period to func and mbist, and make
# check-period compares the two. Trials are variants named fast_*.
FAST_PERIOD := 7.50
ifneq ($(filter fast%,$(VARIANT)),)
SYNTH_DIR      := $(BUILD)/fast/synth
RTL_FILES      := $(addprefix $(COMPACT_SRC)/,$(shell cat rtl/files.f))
BENCH_FILES    := $(addprefix $(COMPACT_SRC)/,$(shell cat tb/files.f))
EQUIV_DIR      := $(realpath $(BUILD))/$(VARIANT)/equivalence
CHECKS         := $(BUILD)/$(VARIANT)/checks
SIGNOFF_CONFIG := signoff/barbel_rfc_fast.toml
SIGNOFF_OUT    := $(BUILD)/$(VARIANT)/signoff
VIEWS          := $(abspath $(BUILD))/$(VARIANT)/views
READBACK       := $(abspath $(BUILD))/$(VARIANT)/views_readback
SPARE_MAP      := $(abspath $(BUILD))/$(VARIANT)/spare_map.csv
PICTURE        := $(abspath $(BUILD))/$(VARIANT)/layout.png
BENCH_PERIOD   := +period_ns=$(FAST_PERIOD)
export CLK_CORE_PERIOD := $(FAST_PERIOD)
endif

# Release 3.1 is 3.0 with its power recovered: the grade's period and
# outline, and sources with two more patches (lowpower/lowpower.mk).
# Trials are variants named lowpower_*.
LOWPOWER_SRC_DIR := $(BUILD)/lowpower/src
ifneq ($(filter lowpower%,$(VARIANT)),)
SYNTH_DIR      := $(BUILD)/lowpower/synth
RTL_FILES      := $(addprefix $(LOWPOWER_SRC_DIR)/,$(shell cat rtl/files.f))
BENCH_FILES    := $(addprefix $(LOWPOWER_SRC_DIR)/,$(shell cat tb/files.f))
EQUIV_DIR      := $(realpath $(BUILD))/$(VARIANT)/equivalence
CHECKS         := $(BUILD)/$(VARIANT)/checks
SIGNOFF_CONFIG := signoff/barbel_rfc_lowpower.toml
SIGNOFF_OUT    := $(BUILD)/$(VARIANT)/signoff
VIEWS          := $(abspath $(BUILD))/$(VARIANT)/views
READBACK       := $(abspath $(BUILD))/$(VARIANT)/views_readback
SPARE_MAP      := $(abspath $(BUILD))/$(VARIANT)/spare_map.csv
PICTURE        := $(abspath $(BUILD))/$(VARIANT)/layout.png
BENCH_PERIOD   := +period_ns=$(FAST_PERIOD)
export CLK_CORE_PERIOD := $(FAST_PERIOD)
endif

# Release 4.0 is the derivative with 1,024-location memories at 8.70 ns on
# an outline of its own: the sources of 3.1 with three more patches
# (deep/deep.mk), whose file list the copy holds. Trials are variants named
# deep_*.
DEEP_SRC_DIR   := $(BUILD)/deep/src
DEEP_MACROS    := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
ifneq ($(filter deep%,$(VARIANT)),)
SYNTH_DIR      := $(BUILD)/deep/synth
RTL_FILES      := $(addprefix $(DEEP_SRC_DIR)/,$(shell cat $(DEEP_SRC_DIR)/rtl/files.f 2>/dev/null))
BENCH_FILES    := $(addprefix $(DEEP_SRC_DIR)/,$(shell cat $(DEEP_SRC_DIR)/tb/files.f 2>/dev/null))
EQUIV_DIR      := $(realpath $(BUILD))/$(VARIANT)/equivalence
CHECKS         := $(BUILD)/$(VARIANT)/checks
SIGNOFF_CONFIG := signoff/barbel_rfc_deep.toml
SIGNOFF_OUT    := $(BUILD)/$(VARIANT)/signoff
VIEWS          := $(abspath $(BUILD))/$(VARIANT)/views
READBACK       := $(abspath $(BUILD))/$(VARIANT)/views_readback
SPARE_MAP      := $(abspath $(BUILD))/$(VARIANT)/spare_map.csv
PICTURE        := $(abspath $(BUILD))/$(VARIANT)/layout.png
SRAM_MACROS    := $(DEEP_MACROS)
POWER_BENCH    := $(BUILD)/deep/design.json
RESET_X_ADDR_BITS := 10
endif
export SRAM_MACROS

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest clean
.PHONY: cts clock-report clock-tree-report grt route eco finish timing-report fill density density-check picture layout
all: place check-floorplan

include tools/tools.mk
include scripts/checks.mk
include eco/eco.mk
include lowpower/lowpower.mk
include deep/deep.mk
include eco2/eco2.mk
include scripts/period.mk
include scripts/figures.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/barbel_rfc.v

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# Stamps hold the checksums of a stage's inputs. A stamp is written again,
# and the first database of its stage removed, only when the content of an
# input changes, so that a new checkout of an unchanged design restarts
# nowhere. The flow itself also compares the dates of a few hook scripts
# with its databases, so inputs whose content is unchanged take the stamp's
# date, which is older than the databases built from them.
# $(call stamp,FILE,INPUTS,DATABASES)
stamp = mkdir -p $(dir $(1)) && \
        if sha256sum $(2) | cmp -s - $(1); then touch -r $(1) $(2); else \
            rm -f $(3); sha256sum $(2) > $(1); echo "stamp: $(notdir $(1)) renewed"; fi

# the netlist and constraints are copied only when their content changes
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/barbel_rfc.v
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.odb; }
	touch $@

$(RESULTS)/1_2_yosys.sdc: $(RESULTS)/constraints.stamp
	mkdir -p $(RESULTS)
	echo "source $(abspath constraints/layout.sdc)" > $@
	rm -f $(RESULTS)/1_synth.odb

# The constraints read CLK_CORE_PERIOD from the environment, so its value
# is an input of the stages that read them.
CONSTRAINT_FILES := constraints/layout.sdc constraints/barbel_rfc.sdc constraints/core_period.tcl

$(RESULTS)/period.txt $(SYNTH_DIR)/period.txt: FORCE
	mkdir -p $(dir $@)
	echo "$(CLK_CORE_PERIOD)" | cmp -s - $@ || echo "$(CLK_CORE_PERIOD)" > $@

$(RESULTS)/constraints.stamp: $(RESULTS)/period.txt FORCE
	$(call stamp,$@,$(CONSTRAINT_FILES) $(RESULTS)/period.txt,)

$(RESULTS)/floorplan.stamp: FORCE
	$(call stamp,$@,flow/config.mk flow/tracks.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl,$(RESULTS)/2_1_floorplan.odb)

$(RESULTS)/power.stamp: FORCE
	$(call stamp,$@,flow/pdn.tcl flow/power_taps.tcl,$(RESULTS)/2_4_floorplan_pdn.odb)

$(RESULTS)/place.stamp: FORCE
	$(call stamp,$@,flow/config.mk flow/scan_stitch.tcl flow/read_registers.tcl flow/clock_gate_place.tcl flow/reset_tree.tcl \
	    flow/start_buffer.tcl flow/parasitics.tcl flow/spares.tcl,$(RESULTS)/3_1_place_gp_skip_io.odb)

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/floorplan.stamp $(RESULTS)/power.stamp
	$(FLOW) floorplan

place: floorplan $(RESULTS)/place.stamp
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report \
	    PLACE_SDC=$(abspath constraints/layout.sdc)

$(RESULTS)/3_place.def $(RESULTS)/3_place_equiv.v: place

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------

$(RESULTS)/cts.stamp: $(RESULTS)/period.txt FORCE
	$(call stamp,$@,flow/backend.mk flow/sram_clock_detach.tcl flow/sram_clock_branch.tcl \
	    flow/clock_arrival.tcl flow/cts_repair.tcl $(CONSTRAINT_FILES) $(RESULTS)/period.txt,$(RESULTS)/4_1_cts.odb)

$(RESULTS)/grt.stamp: FORCE
	$(call stamp,$@,flow/global_route.tcl,$(RESULTS)/5_1_grt.odb)

$(RESULTS)/detail.stamp: FORCE
	$(call stamp,$@,flow/decap.tcl flow/power_recovery.tcl,$(RESULTS)/5_2_route.odb)

$(RESULTS)/eco.stamp: FORCE
	$(call stamp,$@,flow/eco.tcl flow/backend.mk,$(RESULTS)/5_4_eco.odb)

cts: place $(RESULTS)/cts.stamp
	$(FLOW) cts

clock-report: cts
	$(FLOW) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=4_3_clock_report \
	    CLOCK_DB=$(RESULTS)/4_cts.odb

# levels, buffers and insertion delay of the tree behind each clock gate
clock-tree-report: cts
	$(FLOW) run RUN_SCRIPT=$(abspath flow/clock_tree_report.tcl) RUN_LOG_NAME_STEM=4_5_clock_tree_report \
	    CLOCK_DB=$(RESULTS)/4_cts.odb

grt: cts $(RESULTS)/grt.stamp
	$(FLOW) grt

route: grt $(RESULTS)/detail.stamp
	$(FLOW) route

# The routed database is mended by script, never by routing again with
# other settings. The stage reads the router's own result and hands its
# database to the finishing stage as 5_route.odb.
eco: route $(RESULTS)/eco.stamp
	test -f $(RESULTS)/5_4_eco.odb -a $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_3_fillcell.odb || \
	    $(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	        LAYOUT_SDC=$(abspath constraints/layout.sdc)
	test -f $(RESULTS)/5_4_eco.odb
	grep "^eco:" $(REPORTS)/5_4_eco.txt
	cmp -s $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# final report, DEF, netlist and the merged GDS
finish: eco
	$(FLOW) finish

# timing of each saved stage, the routed one on its extracted parasitics
timing-report: finish
	$(FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=4_4_timing_report \
	    TIMING_DB=$(RESULTS)/4_cts.odb TIMING_STEM=4_cts_timing
	$(FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=5_4_timing_report \
	    TIMING_DB=$(RESULTS)/5_1_grt.odb TIMING_STEM=5_grt_timing
	$(FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_4_timing_report \
	    TIMING_DB=$(RESULTS)/6_final.odb TIMING_SPEF=$(RESULTS)/6_final.spef TIMING_STEM=6_final_timing
	$(FLOW) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_5_clock_report \
	    CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef

# ---------------------------------------------------------------------------
# Fill, density and picture
# ---------------------------------------------------------------------------

LOGS        := $(FLOW_DIR)/logs/ihp-sg13g2/barbel_rfc/$(VARIANT)
REPORTS     := $(FLOW_DIR)/reports/ihp-sg13g2/barbel_rfc/$(VARIANT)
KIT_DRC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILLED_GDS  := $(RESULTS)/6_final_filled.gds

# DRC, LVS and antenna read this GDS, with the fill in the top cell. The
# flow merges its GDS again on every call, so the fill follows the DEF.
$(RESULTS)/fill.stamp: FORCE
	$(call stamp,$@,flow/density_fill.py,$(FILLED_GDS))

$(FILLED_GDS): $(RESULTS)/6_final.def $(RESULTS)/fill.stamp
	klayout -b -r flow/density_fill.py -rd input=$(RESULTS)/6_final.gds -rd output=$@ \
	    > $(LOGS)/6_2_density_fill.log 2>&1 \
	    || (tail -20 $(LOGS)/6_2_density_fill.log; exit 1)
	grep "density fill:" $(LOGS)/6_2_density_fill.log

fill: finish $(FILLED_GDS)

# the kit's density rules on the filled GDS; any broken rule fails
density: fill density-check

# the same on a filled GDS where it lies, never rebuilt here
density-check:
	test -f $(FILLED_GDS) || { echo "density: $(FILLED_GDS) not found"; exit 1; }
	rm -rf $(REPORTS)/density
	mkdir -p $(REPORTS)/density
	TMPDIR=/tmp python3 $(KIT_DRC) --path=$(FILLED_GDS) --topcell=barbel_rfc --density_only \
	    --density_thr=8 --run_dir=$(REPORTS)/density > $(LOGS)/6_3_density.log 2>&1; status=$$?; \
	    grep -E "Violated rules|Total # of DRC|violations" $(LOGS)/6_3_density.log | tail -3; exit $$status

PICTURE ?= $(abspath $(BUILD))/barbel_rfc_layout.png

picture: finish
	klayout -b -r flow/layout_picture.py -rd input=$(RESULTS)/6_final.gds \
	    -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd output=$(PICTURE)

layout: fill clock-report timing-report picture

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan:
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_7_check_floorplan \
	    CHECK_DB=$(RESULTS)/3_place.odb

# the worst read and input path of every SRAM pin group in the placement
.PHONY: sram-paths
sram-paths:
	$(FLOW) run RUN_SCRIPT=$(abspath flow/sram_paths.tcl) RUN_LOG_NAME_STEM=3_9_sram_paths \
	    PATHS_DB=$(RESULTS)/3_place.odb PATHS_SDC=$(abspath constraints/layout.sdc) PATHS_STEM=3_sram_paths
	cat $(REPORTS)/3_sram_paths.txt

# the check must reject a placement with a capture port moved to the north edge
check-floorplan-selftest:
	$(FLOW) run RUN_SCRIPT=$(abspath tests/cases/misplaced_capture_pin.tcl) RUN_LOG_NAME_STEM=3_8_selftest \
	    CHECK_DB=$(RESULTS)/3_place.odb CHECK_SCRIPT=$(abspath scripts/check_floorplan.tcl)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(addprefix $(FLOW_DIR)/,results reports logs objects)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

PLACED_DEF = $(RESULTS)/3_place.def

# Sign-off takes a mode's clk_core period from its configuration alone, so
# a period that the grade's make exports is taken away here.
SIGNOFF = env -u CLK_CORE_PERIOD signoff

.PHONY: ci signoff-function eco1-function signoff-early candidate-table
candidate-table:
	python3 scripts/gen_candidates.py --check

signoff-function:
	signoff run signoff/barbel_rfc.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j 8

# ECO 1's patches applied to a copy, then its testbench on the patched RTL.
# A patch that no longer applies stops the step.
eco1-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_function -j 8

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early -j 8

# Every step runs, and the summary line counts them.
ci:
	scripts/ci_steps.sh \
	    "candidate-table=$(MAKE) --no-print-directory candidate-table" \
	    "signoff-function=$(MAKE) --no-print-directory signoff-function" \
	    "eco1-function=$(MAKE) --no-print-directory eco1-function eco-source-selftest" \
	    "eco2-function=$(MAKE) --no-print-directory eco2-function eco2-source-selftest eco2-mutants-base" \
	    "bench-lanes3=$(MAKE) --no-print-directory bench-lanes3" \
	    "place=$(MAKE) --no-print-directory place" \
	    "check-floorplan=$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest" \
	    "equivalence=$(MAKE) --no-print-directory equivalence" \
	    "signoff-early=$(MAKE) --no-print-directory signoff-early" \
	    "check-scan=$(MAKE) --no-print-directory check-scan SCAN_STAGE=place check-scan-selftest" \
	    "check-reset-x=$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest" \
	    "compact-place=$(MAKE) --no-print-directory compact-place" \
	    "compact-check-floorplan=$(COMPACT) check-floorplan check-floorplan-selftest" \
	    "compact-equivalence=$(COMPACT) equivalence" \
	    "compact-early=$(COMPACT) signoff-early" \
	    "fast-place=$(MAKE) --no-print-directory fast-place" \
	    "fast-check-floorplan=$(FAST) check-floorplan check-floorplan-selftest" \
	    "check-period=$(MAKE) --no-print-directory eco-synth lowpower-synth deep-synth && $(MAKE) --no-print-directory -j 4 eco2-synth && $(MAKE) --no-print-directory check-period check-period-selftest" \
	    "fast-equivalence=$(FAST) equivalence" \
	    "fast-early=$(FAST) signoff-early" \
	    "lowpower-function=$(MAKE) --no-print-directory lowpower-function lowpower-source-selftest" \
	    "lowpower-place=$(MAKE) --no-print-directory lowpower-place" \
	    "lowpower-check-floorplan=$(LOWPOWER) check-floorplan check-floorplan-selftest" \
	    "lowpower-equivalence=$(LOWPOWER) equivalence" \
	    "lowpower-early=$(LOWPOWER) signoff-early" \
	    "deep-function=$(MAKE) --no-print-directory deep-function deep-source-selftest" \
	    "deep-place=$(MAKE) --no-print-directory deep-place" \
	    "deep-check-floorplan=$(DEEP) check-floorplan check-floorplan-selftest" \
	    "deep-equivalence=$(DEEP) equivalence" \
	    "deep-early=$(DEEP) signoff-early"

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# The committed picture is the routed overview, reduced to 800 pixels and
# 64 colours.
doc/layout.png: picture
	convert $(BUILD)/barbel_rfc_layout.png -resize 800x -colors 64 $@

# the same of release 2.0 on the compact outline
doc/layout_compact.png: compact
	$(MAKE) --no-print-directory VARIANT=compact picture
	convert $(BUILD)/compact/layout.png -resize 800x -colors 64 $@

# ---------------------------------------------------------------------------
# Power of the full-rate windows
# ---------------------------------------------------------------------------

# The peak is the larger of two windows: full-rate capture with the
# classification of that region, and the March program with the highest
# power. Bound into the bench on the RTL, a probe prints the windows' times,
# which the netlist's run repeats exactly at the same seed and period.
# Sign-off's power check then runs once per window on a copy of the
# configuration, every March program by power alone, and the capture
# window, the highest program, the dense capture window and idle with the
# static drop. The dense and idle runs of release 3.1's bench mark their
# own windows and set the block up by register writes alone, so they run on
# every release. Dense writes every bank in every capture cycle, which the
# workload run no longer does once 3.1 leaves a bank with an all-zero slice
# disabled. The script fails unless every check passed and the
# configuration's own window is the peak.
SIGNOFF_CONFIG ?= signoff/barbel_rfc.toml
SIGNOFF_OUT    ?= $(BUILD)/signoff
POWER_DIR       = $(SIGNOFF_OUT)/power_windows
POWER_FLAGS    ?=
POWER_SIGNOFF   = { $(SIGNOFF) run $(POWER_DIR)/cfg/$(1).toml --only $(2) --out $(POWER_DIR)/$(1) -j 4 $(POWER_FLAGS) \
                    > $(POWER_DIR)/$(1).log 2>&1; echo "$(1): $$(tail -n 1 $(POWER_DIR)/$(1).log | cut -d" " -f1-3)"; }
POWER_BENCH    ?= $(LOWPOWER_DESIGN)
POWER_PROGRAMS  = $(shell awk -F, '$$1 ~ /^march_/ {print $$1}' $(POWER_DIR)/windows.csv 2>/dev/null)

.PHONY: power-windows-probe power-workloads power-workloads-selftest
power-windows-probe:
	test -f $(POWER_BENCH) || { echo "power-windows: $(POWER_BENCH) not found, make its patched sources first"; exit 1; }
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	for test in workload march; do \
	    timeout $(SIM_LIMIT) $(call simulate,barbel_rfc_tb,$(CELL_MODELS) $(SRAM_MODELS), \
	        $(RTL_FILES) $(BENCH_FILES) scripts/power_windows_probe.sv,+test=$$test $(BENCH_PERIOD)) \
	        > $(POWER_DIR)/probe_$$test.log 2>&1; \
	    grep -qx 'BENCH PASS' $(POWER_DIR)/probe_$$test.log \
	        || { echo "power-windows: probe run $$test failed"; exit 1; }; \
	done
	python3 scripts/power_windows.py bench-design $(SIGNOFF_CONFIG) $(POWER_BENCH) $(POWER_DIR)/bench_design.json
	python3 scripts/power_windows.py configs $(SIGNOFF_CONFIG) $(POWER_DIR)/probe_workload.log \
	    $(POWER_DIR)/probe_march.log $(POWER_DIR)/bench_design.json $(POWER_DIR)

power-workloads: power-windows-probe
	$(MAKE) --no-print-directory power-workloads-runs

.PHONY: power-workloads-runs
power-workloads-runs:
	{ for program in $(POWER_PROGRAMS); do echo "$$program power"; done; echo "capture power,ir"; \
	    echo "dense power,ir"; } \
	    | xargs -P 3 -L 1 sh -c '$(call POWER_SIGNOFF,$$0,$$1)'
	python3 scripts/power_windows.py pick $(POWER_DIR)
	$(call POWER_SIGNOFF,march_peak,power$(comma)ir) & $(call POWER_SIGNOFF,idle,power$(comma)ir) & wait
	python3 scripts/power_windows.py judge $(SIGNOFF_CONFIG) $(POWER_DIR) | tee $(POWER_DIR)/summary.txt
	grep -qx 'POWER WINDOWS PASS' $(POWER_DIR)/summary.txt

# the configuration with its window 1 ns late must fail
power-workloads-selftest:
	python3 scripts/power_windows.py late-window $(SIGNOFF_CONFIG) $(POWER_DIR)/late_window.toml
	if python3 scripts/power_windows.py judge $(POWER_DIR)/late_window.toml $(POWER_DIR) \
	    > $(POWER_DIR)/selftest.log 2>&1; then \
	    echo "selftest: power windows passed a configuration whose window is not the peak"; exit 1; fi
	grep "the peak window's is" $(POWER_DIR)/selftest.log
	@echo "selftest: power windows reject a configuration whose window is not the peak"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# From a clean checkout: the release 1.0 layout to the filled GDS, ECO 1
# on it, releases 2.0, 3.0, 3.1 and 4.0 laid out afresh, and ECO 2 on the
# final databases of 1.0 to 3.1. Then for each of the six releases as
# handed off (1.0 to 3.1 with ECO 2, and 4.0) the whole sign-off run, the
# project's own checks and the hand-off views. The patched sources are
# written first, the five layouts are built side by side, each by a make of
# its own, ECO 1 after 1.0, and the five ECOs side by side after them. The
# six chains then run side by side, each a make of its own without parallel
# jobs, because its steps run targets that must follow one another. Every
# step runs, each chain writes its own log, and a summary line counts its
# steps. Only two whole sign-off runs fit in the machine's 48 GB at once
# (three side by side reached 43 GB in run 021), so those and the power
# runs take one of two slots. The used memory is sampled every 20 s, and
# its peak is printed at the end. The runs renew runs/signoff.csv; with
# RELEASE=1 they run the release bars instead, which compare each run with
# the committed file. The layouts of 1.0 to 3.1 before ECO 2 are no longer
# signed off on their own, and their digests are compared instead.
SIGNOFF_FLAGS  = $(if $(RELEASE),--release,--record)
SIGNOFF_JOBS  ?= 8
SIGNOFF_SLOTS ?= 2
SLOT           = scripts/run_slot.sh $(abspath $(BUILD))/signoff_slots $(SIGNOFF_SLOTS)
CHAIN          = $(MAKE) --no-print-directory SIGNOFF_JOBS=5
CHAINS         = eco2-base eco2-eco1 eco2-compact eco2-fast eco2-lowpower deep
CHAIN_LOGS     = $(foreach chain,$(CHAINS),$(BUILD)/signoff_$(chain).log)

.PHONY: signoff signoff-base signoff-layouts
signoff-layouts:
	$(MAKE) --no-print-directory eco-source fast-source lowpower-source deep-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)"
	{ $(MAKE) --no-print-directory fill && $(MAKE) --no-print-directory eco-fill; } \
	    > $(BUILD)/layout_base.log 2>&1 & base=$$!; \
	$(COMPACT) fill > $(BUILD)/layout_compact.log 2>&1 & compact=$$!; \
	$(FAST) fill > $(BUILD)/layout_fast.log 2>&1 & fast=$$!; \
	$(LOWPOWER) fill > $(BUILD)/layout_lowpower.log 2>&1 & lowpower=$$!; \
	$(DEEP) fill > $(BUILD)/layout_deep.log 2>&1 & deep=$$!; \
	status=0; for pid in $$base $$compact $$fast $$lowpower $$deep; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(BUILD)/layout_*.log; exit 1; }
	$(MAKE) --no-print-directory eco2-source
	$(MAKE) --no-print-directory eco2-layouts

signoff:
	@echo "signoff: logs in $(CHAIN_LOGS)"
	rm -rf $(BUILD)/signoff_slots
	mkdir -p $(BUILD)
	while true; do free -m | awk '/^Mem:/ {print $$3}'; sleep 20; done > $(BUILD)/signoff_memory.txt & sampler=$$!; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-layouts > $(BUILD)/signoff_layouts.log 2>&1 \
	    || { kill $$sampler; tail -30 $(BUILD)/signoff_layouts.log; exit 1; }; \
	echo "signoff: layouts built in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	pids=""; \
	for chain in $(CHAINS); do $(CHAIN) signoff-$$chain > $(BUILD)/signoff_$$chain.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	kill $$sampler; \
	grep -E "^(===|ci:|SIGNOFF)" $(CHAIN_LOGS); \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, peak memory in use" \
	    "$$(sort -n $(BUILD)/signoff_memory.txt | tail -1) MB"; \
	exit $$status

# Releases 1.0 to 4.0 rebuild exactly: their final DEFs and filled
# GDS files, before and with ECO 2, must equal the recorded digests.
DIGESTS_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc

.PHONY: release-digests release-digests-selftest
release-digests:
	python3 scripts/release_digests.py runs/release_digests.txt $(DIGESTS_RESULTS)

# a record with one changed digit must fail the comparison
release-digests-selftest:
	if python3 scripts/release_digests.py tests/cases/stale_release_digests.txt $(DIGESTS_RESULTS); then \
	    echo "selftest: the digest comparison passed a changed digest"; exit 1; fi
	@echo "selftest: the digest comparison rejects a changed digest"

signoff-base:
	scripts/ci_steps.sh \
	    "signoff=$(SLOT) $(SIGNOFF) run signoff/barbel_rfc.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/barbel_rfc -j $(SIGNOFF_JOBS)" \
	    "check-floorplan=$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest" \
	    "check-scan=$(MAKE) --no-print-directory check-scan SCAN_STAGE=final check-scan-selftest" \
	    "check-reset-x=$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest" \
	    "check-bist-netlist=$(MAKE) --no-print-directory check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "power-workloads=$(SLOT) $(MAKE) --no-print-directory power-workloads power-workloads-selftest" \
	    "density=$(MAKE) --no-print-directory density" \
	    "reports=$(MAKE) --no-print-directory timing-report clock-report picture" \
	    "spare-map=$(MAKE) --no-print-directory spare-map spare-map-selftest" \
	    "views=$(MAKE) --no-print-directory views views-readback" \
	    "release-digests=$(MAKE) --no-print-directory release-digests release-digests-selftest"

# ---------------------------------------------------------------------------
# Spare-cell map
# ---------------------------------------------------------------------------

# The map is read from the final database where it lies, which this target
# never rebuilds. A missing group, cell or tie-off fails it and leaves no
# map behind.
SPARE_DB  = $(RESULTS)/6_final.odb
SPARE_MAP ?= $(abspath $(BUILD))/spare_map.csv

.PHONY: spare-map spare-map-selftest
spare-map:
	rm -f $(SPARE_MAP)
	test -f $(SPARE_DB) || { echo "spare-map: $(SPARE_DB) not found"; exit 1; }
	$(FLOW) run RUN_SCRIPT=$(abspath flow/spare_map.tcl) RUN_LOG_NAME_STEM=6_6_spare_map \
	    SPARE_DB=$(SPARE_DB) SPARE_MAP=$(SPARE_MAP)

# the map must refuse a spare NOR2 input cut from its tie
spare-map-selftest:
	test -f $(SPARE_DB) || { echo "spare-map: $(SPARE_DB) not found"; exit 1; }
	$(FLOW) run RUN_SCRIPT=$(abspath tests/cases/floating_spare_input.tcl) RUN_LOG_NAME_STEM=6_7_spare_map_selftest \
	    SPARE_DB=$(SPARE_DB) SPARE_MAP=$(SPARE_MAP:.csv=_selftest.csv) \
	    SPARE_SCRIPT=$(abspath flow/spare_map.tcl)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views are built from the final results where they lie, which these
# targets never rebuild. A missing result stops them.
VIEWS       ?= $(abspath $(BUILD))/views
VIEW_MODES   = func mbist shift
VIEW_CORNERS = slow fast
VIEW_INPUTS  = $(addprefix $(RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) $(FILLED_GDS)
VIEW_FLOW    = $(FLOW) run VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS)

.PHONY: views views-readback
views:
	@for file in $(VIEW_INPUTS); do \
	    test -f $$file || { echo "views: $$file not found"; exit 1; }; done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FILLED_GDS) $(VIEWS)/barbel_rfc.gds
	$(VIEW_FLOW) RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=7_1_views
	for mode in $(VIEW_MODES); do \
	    $(VIEW_FLOW) RUN_SCRIPT=$(abspath flow/write_constraints.tcl) RUN_LOG_NAME_STEM=7_2_views_$$mode \
	        VIEWS_MODE=$$mode VIEWS_SDC=$(abspath constraints)/$$mode.sdc || exit 1; \
	done
	# one corner a session, so that no model mixes them
	for corner in $(VIEW_CORNERS); do \
	    $(VIEW_FLOW) RUN_SCRIPT=$(abspath flow/write_liberty.tcl) RUN_LOG_NAME_STEM=7_3_views_$$corner \
	        CORNERS=$$corner || exit 1; \
	done
	# the flow's timing of the final database on each view's parasitics,
	# which the read-back compares with
	for corner in $(VIEW_CORNERS); do \
	    $(FLOW) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=7_4_views_timing_$$corner \
	        TIMING_DB=$(RESULTS)/6_final.odb TIMING_SPEF=$(VIEWS)/barbel_rfc_$$corner.spef \
	        TIMING_SPEF_CORNER=$$corner TIMING_STEM=views_$${corner}_timing || exit 1; \
	done
	ls -l $(VIEWS)

# Each view is read once by the tool that the top uses for it: the timer for
# Liberty, SPEF and constraints, the floorplanner for the abstract and
# KLayout for the GDS. Every session keeps its own log, and only an exit of 0
# with its PASS line passes.
READBACK         ?= $(abspath $(BUILD))/views_readback
READBACK_THREADS  = $(or $(NUM_CORES),4)
VIEW_TIMING       = $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_$(corner)_timing.txt)
VIEW_KIT          = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_SRAMS        = $(SRAM_MACROS)
VIEW_SRAM_LEFS    = $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_KIT)/lef/$(sram).lef)
VIEW_LIBS_slow    = $(VIEW_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
VIEW_LIBS_fast    = $(VIEW_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach sram,$(VIEW_SRAMS),$(VIEW_SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)
VIEW_FILES        = barbel_rfc.gds barbel_rfc.v barbel_rfc_pg.v barbel_rfc.lef \
                    $(foreach corner,$(VIEW_CORNERS),barbel_rfc_$(corner).spef barbel_rfc_$(corner).lib) \
                    $(foreach mode,$(VIEW_MODES),barbel_rfc_$(mode).sdc)
READBACK_STEPS    = $(addprefix timing-,$(VIEW_CORNERS)) $(addprefix constraints-,$(VIEW_MODES)) abstract gds
READBACK_LOGS     = $(addprefix timing_,$(VIEW_CORNERS)) \
                    $(foreach mode,$(VIEW_MODES),constraints_$(mode)_original constraints_$(mode)) abstract gds

READBACK_ENV      = VIEWS_DIR=$(VIEWS) READBACK_DIR=$(READBACK) FINAL_DEF=$(RESULTS)/6_final.def \
                    FINAL_SPEF=$(RESULTS)/6_final.spef \
                    READBACK_TECH_LEF=$(VIEW_KIT)/lef/sg13g2_tech.lef \
                    READBACK_LEFS="$(VIEW_KIT)/lef/sg13g2_tech.lef $(VIEW_KIT)/lef/sg13g2_stdcell.lef $(VIEW_SRAM_LEFS)" \
                    READBACK_LIBS_SLOW="$(strip $(VIEW_LIBS_slow))" READBACK_LIBS_FAST="$(strip $(VIEW_LIBS_fast))"
READBACK_OPENROAD = openroad -no_splash -exit -threads $(READBACK_THREADS) $(abspath scripts/views_readback.tcl)

# $(call readback,LOG,COMMAND)
readback = echo "views-readback: $(1), log in $(READBACK)/$(1).log"; \
           { $(READBACK_ENV) $(2) > $(READBACK)/$(1).log 2>&1; status=$$?; \
             grep -E '^(readback|READBACK|Error)' $(READBACK)/$(1).log; \
             [ $$status -eq 0 ] && grep -q '^READBACK .* PASS$$' $(READBACK)/$(1).log; }

.PHONY: views-readback-inputs $(addprefix views-readback-,$(READBACK_STEPS))
views-readback-inputs:
	@for file in $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(VIEW_TIMING); do \
	    test -f $$file || { echo "views-readback: $$file not found"; exit 1; }; done
	rm -rf $(READBACK)
	mkdir -p $(READBACK)

$(addprefix views-readback-timing-,$(VIEW_CORNERS)): views-readback-timing-%: views-readback-inputs
	@$(call readback,timing_$*,READBACK_STEP=timing READBACK_CORNER=$* READBACK_LIBS="$(strip $(VIEW_LIBS_$*))" \
	    FLOW_TIMING=$(REPORTS)/views_$*_timing.txt sta -no_splash -exit $(abspath scripts/views_readback.tcl))

# the original constraints first, whose figures the flattened ones must give
$(addprefix views-readback-constraints-,$(VIEW_MODES)): views-readback-constraints-%: views-readback-inputs
	@$(call readback,constraints_$*_original,READBACK_STEP=constraints READBACK_MODE=$* READBACK_SOURCE=original \
	    READBACK_SDC=$(abspath constraints)/$*.sdc $(READBACK_OPENROAD))
	@$(call readback,constraints_$*,READBACK_STEP=constraints READBACK_MODE=$* READBACK_SOURCE=view $(READBACK_OPENROAD))

views-readback-abstract: views-readback-inputs
	@$(call readback,abstract,READBACK_STEP=abstract $(READBACK_OPENROAD))

views-readback-gds: views-readback-inputs
	@$(call readback,gds,klayout -b -r $(abspath scripts/views_readback.py) -rd gds=$(VIEWS)/barbel_rfc.gds \
	    -rd final_def=$(RESULTS)/6_final.def -rd lefs="$(VIEW_SRAM_LEFS)")

views-readback: $(addprefix views-readback-,$(READBACK_STEPS))
	for log in $(READBACK_LOGS); do \
	    echo "--- $$log"; grep -E '^(readback|READBACK)' $(READBACK)/$$log.log; done > $(READBACK)/readback.log
	@echo "views-readback: $$(grep -c '^READBACK .* PASS$$' $(READBACK)/readback.log) sessions passed," \
	    "log in $(READBACK)/readback.log"

# ---------------------------------------------------------------------------
# Release 2.0 on the compact outline
# ---------------------------------------------------------------------------

# The patched copy comes first, since the variant's make reads its file
# list. Every target then runs in the variant's own folders.
COMPACT        = $(MAKE) --no-print-directory VARIANT=compact
COMPACT_CONFIG = signoff/barbel_rfc_compact.toml

.PHONY: compact-synth compact-place compact compact-views compact-spare-map signoff-compact
compact-synth: eco-source
	$(COMPACT) synth

compact-place: eco-source
	$(COMPACT) place

compact: eco-source
	$(COMPACT) fill

compact-views: compact
	$(COMPACT) timing-report views views-readback

compact-spare-map: compact
	$(COMPACT) spare-map

# The own checks of 1.0 on the derivative's layout and netlist, the
# four-state reset check on its final netlist.
signoff-compact:
	scripts/ci_steps.sh \
	    "signoff-compact=$(SLOT) $(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/compact/signoff/barbel_rfc_compact -j $(SIGNOFF_JOBS)" \
	    "compact-check-floorplan=$(COMPACT) check-floorplan check-floorplan-selftest" \
	    "compact-check-scan=$(COMPACT) check-scan SCAN_STAGE=final check-scan-selftest" \
	    "compact-check-reset-x=$(COMPACT) check-reset-x RESET_X_FILES=$(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/compact/6_final.v" \
	    "compact-check-bist-netlist=$(COMPACT) check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "compact-power-workloads=$(SLOT) $(COMPACT) power-workloads power-workloads-selftest" \
	    "compact-density=$(COMPACT) density-check" \
	    "compact-reports=$(COMPACT) timing-report clock-report picture" \
	    "compact-spare-map=$(COMPACT) spare-map spare-map-selftest" \
	    "compact-views=$(COMPACT) views views-readback"

# ---------------------------------------------------------------------------
# Release 3.0, the 133 MHz grade
# ---------------------------------------------------------------------------

# The grade takes the sources of 2.0. Its design.json names them and gives
# the grade's clk_core period and target.
FAST        = $(MAKE) --no-print-directory VARIANT=fast
FAST_CONFIG = signoff/barbel_rfc_fast.toml
FAST_DESIGN = $(BUILD)/fast/design.json

.PHONY: fast-source fast-synth fast-place fast fast-views fast-spare-map signoff-fast
fast-source: eco-source
	mkdir -p $(dir $(FAST_DESIGN))
	python3 eco/source_design.py design.json $(COMPACT_SRC) $(FAST_PERIOD) > $(FAST_DESIGN).new
	cmp -s $(FAST_DESIGN).new $(FAST_DESIGN) || cp $(FAST_DESIGN).new $(FAST_DESIGN)
	rm -f $(FAST_DESIGN).new

fast-synth: fast-source
	$(FAST) synth

fast-place: fast-source
	$(FAST) place

fast: fast-source
	$(FAST) fill

fast-views: fast
	$(FAST) timing-report views views-readback

fast-spare-map: fast
	$(FAST) spare-map

# The own checks of 2.0 on the grade's layout and netlist, and the period
# check on every configuration. Sign-off itself runs from here, outside the
# variant's make, so that CLK_CORE_PERIOD reaches its modes only from the
# configuration.
signoff-fast:
	scripts/ci_steps.sh \
	    "signoff-fast=$(SLOT) $(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/fast/signoff/barbel_rfc_fast -j $(SIGNOFF_JOBS)" \
	    "check-period=$(MAKE) --no-print-directory eco-synth lowpower-source deep-synth check-period check-period-selftest" \
	    "fast-check-floorplan=$(FAST) check-floorplan check-floorplan-selftest" \
	    "fast-check-scan=$(FAST) check-scan SCAN_STAGE=final check-scan-selftest" \
	    "fast-check-reset-x=$(FAST) check-reset-x RESET_X_FILES=$(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/fast/6_final.v" \
	    "fast-check-bist-netlist=$(FAST) check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "fast-power-workloads=$(SLOT) $(FAST) power-workloads power-workloads-selftest" \
	    "fast-density=$(FAST) density-check" \
	    "fast-reports=$(FAST) timing-report clock-report picture" \
	    "fast-spare-map=$(FAST) spare-map spare-map-selftest" \
	    "fast-views=$(FAST) views views-readback" \
	    "fast-antenna-strict=$(MAKE) --no-print-directory fast-antenna-strict"

# the kit's stricter antenna deck on the grade's filled GDS
.PHONY: fast-antenna-strict
fast-antenna-strict: fast
	$(MAKE) --no-print-directory antenna-strict antenna-strict-selftest \
	    ECO_FILLED=$(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/fast/6_final_filled.gds \
	    ANTENNA_DIR=$(abspath $(BUILD))/fast/antenna_strict

# the picture of release 3.0
doc/layout_fast.png: fast
	$(FAST) picture
	convert $(BUILD)/fast/layout.png -resize 800x -colors 64 $@

# ---------------------------------------------------------------------------
# Release 3.1, the power recovery of 3.0
# ---------------------------------------------------------------------------

# The patched copy of lowpower-source comes first, since the variant's make
# reads its file list.
LOWPOWER        = $(MAKE) --no-print-directory VARIANT=lowpower
LOWPOWER_CONFIG = signoff/barbel_rfc_lowpower.toml
LOWPOWER_FINAL  = $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/lowpower

.PHONY: lowpower-synth lowpower-place lowpower lowpower-views lowpower-spare-map lowpower-function
.PHONY: signoff-lowpower lowpower-antenna-strict
lowpower-synth: lowpower-source
	$(LOWPOWER) synth

lowpower-place: lowpower-source
	$(LOWPOWER) place

lowpower: lowpower-source
	$(LOWPOWER) fill

lowpower-views: lowpower
	$(LOWPOWER) timing-report views views-readback

lowpower-spare-map: lowpower
	$(LOWPOWER) spare-map

# the patched testbench on the patched RTL
lowpower-function: lowpower-source
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --only lock,design,bench --out $(BUILD)/lowpower/signoff/function -j 8

# The own checks of 3.0 on the release's layout and netlist. Sign-off runs
# from here, outside the variant's make, so that CLK_CORE_PERIOD reaches
# its modes only from the configuration.
signoff-lowpower:
	scripts/ci_steps.sh \
	    "signoff-lowpower=$(SLOT) $(SIGNOFF) run $(LOWPOWER_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/lowpower/signoff/barbel_rfc_lowpower -j $(SIGNOFF_JOBS)" \
	    "lowpower-check-floorplan=$(LOWPOWER) check-floorplan check-floorplan-selftest" \
	    "lowpower-check-scan=$(LOWPOWER) check-scan SCAN_STAGE=final check-scan-selftest" \
	    "lowpower-check-reset-x=$(LOWPOWER) check-reset-x RESET_X_FILES=$(LOWPOWER_FINAL)/6_final.v" \
	    "lowpower-check-bist-netlist=$(LOWPOWER) check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "lowpower-power-workloads=$(SLOT) $(LOWPOWER) power-workloads power-workloads-selftest" \
	    "lowpower-density=$(LOWPOWER) density-check" \
	    "lowpower-reports=$(LOWPOWER) timing-report clock-report picture" \
	    "lowpower-spare-map=$(LOWPOWER) spare-map spare-map-selftest" \
	    "lowpower-views=$(LOWPOWER) views views-readback" \
	    "lowpower-antenna-strict=$(MAKE) --no-print-directory lowpower-antenna-strict"

# the kit's stricter antenna deck on the release's filled GDS
lowpower-antenna-strict: lowpower
	$(MAKE) --no-print-directory antenna-strict antenna-strict-selftest \
	    ECO_FILLED=$(LOWPOWER_FINAL)/6_final_filled.gds \
	    ANTENNA_DIR=$(abspath $(BUILD))/lowpower/antenna_strict

# the picture of release 3.1
doc/layout_lowpower.png: lowpower
	$(LOWPOWER) picture
	convert $(BUILD)/lowpower/layout.png -resize 800x -colors 64 $@

# ---------------------------------------------------------------------------
# Release 4.0, the derivative with 1,024-location memories
# ---------------------------------------------------------------------------

# The patched copy of deep-source comes first, since the variant's make
# reads its file list.
DEEP        = $(MAKE) --no-print-directory VARIANT=deep
DEEP_CONFIG = signoff/barbel_rfc_deep.toml
DEEP_FINAL  = $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/deep

.PHONY: deep-synth deep-place deep deep-views deep-spare-map deep-function
deep-synth: deep-source
	$(DEEP) synth

deep-place: deep-source
	$(DEEP) place

deep: deep-source
	$(DEEP) fill

deep-views: deep
	$(DEEP) timing-report views views-readback

deep-spare-map: deep
	$(DEEP) spare-map

# the patched testbench on the patched RTL
deep-function: deep-source
	$(SIGNOFF) run $(DEEP_CONFIG) --only lock,design,bench --out $(BUILD)/deep/signoff/function -j 8

# The own checks of 3.1 on the derivative's layout and netlist. Sign-off
# runs from here, outside the variant's make.
.PHONY: signoff-deep deep-antenna-strict
signoff-deep:
	scripts/ci_steps.sh \
	    "signoff-deep=$(SLOT) $(SIGNOFF) run $(DEEP_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/deep/signoff/barbel_rfc_deep -j $(SIGNOFF_JOBS)" \
	    "deep-check-floorplan=$(DEEP) check-floorplan check-floorplan-selftest" \
	    "deep-sram-paths=$(DEEP) sram-paths" \
	    "deep-leads=$(MAKE) --no-print-directory deep-leads deep-leads-selftest" \
	    "deep-check-scan=$(DEEP) check-scan SCAN_STAGE=final check-scan-selftest" \
	    "deep-check-reset-x=$(DEEP) check-reset-x RESET_X_FILES=$(DEEP_FINAL)/6_final.v" \
	    "deep-check-bist-netlist=$(DEEP) check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "deep-power-workloads=$(SLOT) $(DEEP) power-workloads power-workloads-selftest" \
	    "deep-density=$(DEEP) density-check" \
	    "deep-reports=$(DEEP) timing-report clock-report picture" \
	    "deep-spare-map=$(DEEP) spare-map spare-map-selftest" \
	    "deep-views=$(DEEP) views views-readback" \
	    "deep-antenna-strict=$(MAKE) --no-print-directory deep-antenna-strict"

# the kit's stricter antenna deck on the release's filled GDS
deep-antenna-strict: deep
	$(MAKE) --no-print-directory antenna-strict antenna-strict-selftest \
	    ECO_FILLED=$(DEEP_FINAL)/6_final_filled.gds \
	    ANTENNA_DIR=$(abspath $(BUILD))/deep/antenna_strict

# the picture of release 4.0
doc/layout_deep.png: deep
	$(DEEP) picture
	convert $(BUILD)/deep/layout.png -resize 800x -colors 64 $@

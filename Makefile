# ---------------------------------------------------------------------------
# Makefile    Build of barbel_rfc from RTL to placed layout
# ---------------------------------------------------------------------------

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(abspath $(BUILD))/flow
RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/base

RTL_FILES ?= $(shell cat rtl/files.f)

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest clean
.PHONY: cts clock-report grt route finish timing-report fill density picture layout
all: place check-floorplan

include tools/tools.mk
include scripts/checks.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/barbel_rfc.v

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# A new netlist restarts the flow at its first database. A changed hook
# restarts it at the stage that runs the hook.
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/barbel_rfc.v
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: constraints/layout.sdc constraints/barbel_rfc.sdc
	mkdir -p $(RESULTS)
	echo "source $(abspath constraints/layout.sdc)" > $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/floorplan.stamp: flow/config.mk flow/tracks.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_1_floorplan.odb
	touch $@

$(RESULTS)/power.stamp: flow/power_taps.tcl
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_4_floorplan_pdn.odb
	touch $@

$(RESULTS)/place.stamp: flow/config.mk flow/scan_stitch.tcl flow/read_registers.tcl flow/spares.tcl
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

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

# Each stamp removes the first database of the stage that its files feed,
# so that the flow starts again there.
$(RESULTS)/cts.stamp: flow/backend.mk flow/sram_clock_detach.tcl flow/sram_clock_branch.tcl \
                      flow/clock_arrival.tcl flow/cts_repair.tcl constraints/layout.sdc constraints/barbel_rfc.sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/4_1_cts.odb
	touch $@

$(RESULTS)/grt.stamp: flow/global_route.tcl
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

$(RESULTS)/detail.stamp: flow/decap.tcl
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/5_2_route.odb
	touch $@

cts: place $(RESULTS)/cts.stamp
	$(FLOW) cts

clock-report: cts
	$(FLOW) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=4_3_clock_report \
	    CLOCK_DB=$(RESULTS)/4_cts.odb

grt: cts $(RESULTS)/grt.stamp
	$(FLOW) grt

route: grt $(RESULTS)/detail.stamp
	$(FLOW) route

# final report, DEF, netlist and the merged GDS
finish: route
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

LOGS        := $(FLOW_DIR)/logs/ihp-sg13g2/barbel_rfc/base
REPORTS     := $(FLOW_DIR)/reports/ihp-sg13g2/barbel_rfc/base
KIT_DRC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILLED_GDS  := $(RESULTS)/6_final_filled.gds

# DRC, LVS and antenna read this GDS, with the fill in the top cell. The
# flow merges its GDS again on every call, so the fill follows the DEF.
$(FILLED_GDS): $(RESULTS)/6_final.def flow/density_fill.py
	klayout -b -r flow/density_fill.py -rd input=$(RESULTS)/6_final.gds -rd output=$@ \
	    > $(LOGS)/6_2_density_fill.log 2>&1 \
	    || (tail -20 $(LOGS)/6_2_density_fill.log; exit 1)
	grep "density fill:" $(LOGS)/6_2_density_fill.log

fill: finish $(FILLED_GDS)

# the kit's density rules on the filled GDS; any broken rule fails
density: fill
	rm -rf $(REPORTS)/density
	mkdir -p $(REPORTS)/density
	TMPDIR=/tmp python3 $(KIT_DRC) --path=$(FILLED_GDS) --topcell=barbel_rfc --density_only \
	    --density_thr=8 --run_dir=$(REPORTS)/density > $(LOGS)/6_3_density.log 2>&1; status=$$?; \
	    grep -E "Violated rules|Total # of DRC|violations" $(LOGS)/6_3_density.log | tail -3; exit $$status

picture: finish
	klayout -b -r flow/layout_picture.py -rd input=$(RESULTS)/6_final.gds \
	    -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd output=$(abspath $(BUILD))/barbel_rfc_layout.png

layout: fill clock-report timing-report picture

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan:
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_7_check_floorplan \
	    CHECK_DB=$(RESULTS)/3_place.odb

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

.PHONY: ci signoff-function signoff-early candidate-table
candidate-table:
	python3 scripts/gen_candidates.py --check

signoff-function:
	signoff run signoff/barbel_rfc.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j 8

signoff-early: place
	signoff run signoff/barbel_rfc.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j 8

# Every step runs, and the summary line counts them.
ci:
	scripts/ci_steps.sh \
	    "candidate-table=$(MAKE) --no-print-directory candidate-table" \
	    "signoff-function=$(MAKE) --no-print-directory signoff-function" \
	    "place=$(MAKE) --no-print-directory place" \
	    "check-floorplan=$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest" \
	    "equivalence=$(MAKE) --no-print-directory equivalence" \
	    "signoff-early=$(MAKE) --no-print-directory signoff-early" \
	    "check-scan=$(MAKE) --no-print-directory check-scan SCAN_STAGE=place check-scan-selftest" \
	    "check-reset-x=$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest"

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# The committed picture is the routed overview, reduced to 800 pixels and
# 64 colours.
doc/layout.png: picture
	convert $(BUILD)/barbel_rfc_layout.png -resize 800x -colors 64 $@

# ---------------------------------------------------------------------------
# Power of both peak workloads
# ---------------------------------------------------------------------------

# The sign-off power check runs once on each workload: full-rate capture
# followed by classification, and March on all ten SRAMs.
.PHONY: power-workloads power-workloads-selftest
power-workloads:
	signoff run signoff/barbel_rfc.toml --only power -D power_run=test=workload \
	    --out $(BUILD)/signoff/power_capture -j 8 || true
	signoff run signoff/barbel_rfc.toml --only power -D power_run=test=march \
	    --out $(BUILD)/signoff/power_march -j 8 || true
	python3 scripts/peak_power.py capture=$(BUILD)/signoff/power_capture/report.json \
	    march=$(BUILD)/signoff/power_march/report.json

# a report without its power breakdown must be refused
power-workloads-selftest:
	if python3 scripts/peak_power.py capture=tests/cases/power_report_without_leakage.json \
	    march=tests/cases/power_report_without_leakage.json; then \
	    echo "selftest: peak power accepted a report without its figures"; exit 1; fi
	@echo "selftest: peak power rejects a report without its figures"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# From a clean checkout: the layout to the filled GDS, the whole sign-off
# run, then the project's own checks. Every step runs, and the summary line
# counts them.
.PHONY: signoff
signoff: fill
	scripts/ci_steps.sh \
	    "signoff=signoff run signoff/barbel_rfc.toml --out $(BUILD)/signoff/barbel_rfc -j 8" \
	    "check-floorplan=$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest" \
	    "check-scan=$(MAKE) --no-print-directory check-scan SCAN_STAGE=final check-scan-selftest" \
	    "check-reset-x=$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest" \
	    "check-bist-netlist=$(MAKE) --no-print-directory check-bist-netlist BIST_STAGE=final check-bist-netlist-selftest" \
	    "power-workloads=$(MAKE) --no-print-directory power-workloads power-workloads-selftest" \
	    "density=$(MAKE) --no-print-directory density"

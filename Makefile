# ---------------------------------------------------------------------------
# Makefile    Build of barbel_rfc from RTL to placed layout
# ---------------------------------------------------------------------------

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(abspath $(BUILD))/flow
RESULTS   := $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc/base

RTL_FILES ?= $(shell cat rtl/files.f)

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest clean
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

# The committed picture is this one, reduced to 800 pixels and 32 colours.
PICTURE_DEF ?= $(RESULTS)/3_place.def
doc/layout.png: $(PICTURE_DEF) scripts/layout_picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $(BUILD))/picture/layout.png \
	    openroad -gui -exit scripts/layout_picture.tcl > $(BUILD)/picture/picture.log 2>&1
	convert $(BUILD)/picture/layout.png -resize 800x -colors 32 $@

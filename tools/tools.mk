# ---------------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout and equivalence
# ---------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT_TOOL := $(shell command -v laypnr)
EQUIVALENCE := eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The stamp holds the checksums of the sources and of the file list, so a
# file added, dropped or changed means a new run, and a new checkout not.
$(SYNTH_DIR)/rtl_files.txt: FORCE
	mkdir -p $(SYNTH_DIR)
	echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_DIR)/rtl_files.txt $(SYNTH_DIR)/period.txt FORCE
	$(call stamp,$@,$(SYNTH_DIR)/rtl_files.txt $(SYNTH_DIR)/period.txt $(RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES),)

$(SYNTH_DIR)/barbel_rfc.v: $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	# abc needs a short TMPDIR
	TMPDIR=/tmp $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) constraints/layout.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The netlist and the constraints are handed over as the flow's own
# synthesis results, and -o keeps the flow from making them again.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(VARIANT) \
       OPENROAD_EXE=$(LAYOUT_TOOL) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with its inputs one level down. Scan is held off and
# the scan outputs, which the RTL ties low, are left out of the proof.
EQUIV_DIR ?= $(realpath $(BUILD))/flow/equivalence
comma    := ,
space    := $(subst ,, )
CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach sram,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.stamp
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top barbel_rfc $(addprefix --lib ,$(CELL_LIB) $(SRAM_LIBS)) \
	    --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES)

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/in/ref.v $(RESULTS)/3_place_equiv.v
	cp $(RESULTS)/3_place_equiv.v $(EQUIV_DIR)/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'barbel_rfc'" \
	    "verilog_design2_top: 'barbel_rfc'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {rst_core_n: 0, ahb_hresetn: 0}" \
	    "reset_cycles: 4" \
	    "budget_wall_s: 1200" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

.PHONY: FORCE
FORCE:

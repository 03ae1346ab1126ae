# ---------------------------------------------------------------------------
# checks.mk    Scan, reset, netlist BIST and three-lane simulations
# ---------------------------------------------------------------------------

include tools/checks_tools.mk

BUILD       ?= build
RESULTS     ?= $(abspath $(BUILD))/flow/results/ihp-sg13g2/barbel_rfc/$(or $(VARIANT),base)
RTL_FILES   ?= $(shell cat rtl/files.f)
CHECKS      ?= $(BUILD)/checks

BENCH_FILES ?= $(shell cat tb/files.f 2>/dev/null)
RTL_PACKAGES = $(filter %_pkg.sv,$(RTL_FILES))

NETLIST_place := $(RESULTS)/3_place.v
NETLIST_final := $(RESULTS)/6_final.v
SCAN_STAGE    ?= place
BIST_STAGE    ?= final
SCAN_NETLIST   = $(NETLIST_$(SCAN_STAGE))
BIST_NETLIST   = $(NETLIST_$(BIST_STAGE))

PDK_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(PDK_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_MODELS  = $(addprefix $(PDK_MODELS)/sg13g2_sram/verilog/, \
               $(addsuffix .v,$(SRAM_MACROS)) RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIM_DEFINES := FUNCTIONAL
SIM_LIMIT   := 600

# Netlists are read where they lie and never rebuilt by these targets.
need = test -f "$(strip $(1))" || { echo "checks: netlist '$(strip $(1))' not found"; exit 1; }

.PHONY: check-scan check-scan-selftest check-reset-x check-reset-x-selftest \
        check-bist-netlist check-bist-netlist-selftest bench-lanes3

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(call scan_shift,NETLIST,FOLDER): chain list from the netlist, then a
# shift of every chain that must end in SCAN PASS
scan_shift = $(call need,$(1)) && mkdir -p $(2) && tclsh scripts/scan_chains.tcl $(1) $(2) && \
    { timeout $(SIM_LIMIT) $(call simulate_netlist,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS), \
          $(1) scripts/scan_shift_tb.sv,+lengths=$(2)/lengths.hex) > $(2)/shift.log 2>&1; \
      status=$$?; grep -E '^scan: |^SCAN ' $(2)/shift.log; \
      [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(2)/shift.log; }

check-scan:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan)

# the first flop of chain 5 loses its scan enable
check-scan-selftest:
	$(call need,$(SCAN_NETLIST))
	mkdir -p $(CHECKS)/scan_selftest
	tclsh scripts/scan_chains.tcl $(SCAN_NETLIST) $(CHECKS)/scan_selftest > /dev/null
	tclsh tests/cases/scan_enable_tied_low.tcl $(SCAN_NETLIST) $(CHECKS)/scan_selftest/chains.txt \
	    $(CHECKS)/scan_selftest/netlist.v
	if $(call scan_shift,$(CHECKS)/scan_selftest/netlist.v,$(CHECKS)/scan_selftest); then \
	    echo "selftest: check-scan passed a chain with a scan enable tied low"; exit 1; fi
	grep -q '^scan: chain 5 shift' $(CHECKS)/scan_selftest/shift.log
	@echo "selftest: check-scan rejects chain 5 with a scan enable tied low"

# ---------------------------------------------------------------------------
# Control outputs after reset
# ---------------------------------------------------------------------------

# $(call reset_x,RTL_FILES,FOLDER), for locations of RESET_X_ADDR_BITS bits
RESET_X_ADDR_BITS ?= 9
reset_x = mkdir -p $(2) && \
    { timeout $(SIM_LIMIT) $(call simulate,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS), \
          +define+RESET_X_ADDR_BITS=$(RESET_X_ADDR_BITS) $(1) scripts/reset_x_tb.sv,) > $(2)/reset_x.log 2>&1; \
      status=$$?; grep -E '^reset-x: |^RESET X ' $(2)/reset_x.log; \
      [ $$status -eq 0 ] && grep -qx 'RESET X PASS' $(2)/reset_x.log; }

# the RTL by default, or a netlist given as RESET_X_FILES
RESET_X_FILES ?= $(RTL_FILES)

check-reset-x:
	$(call reset_x,$(RESET_X_FILES),$(CHECKS)/reset_x)

# The sequencer's bitmap-valid flag loses its reset. The copy is written
# through standard output, because patch refuses a path through the build link.
check-reset-x-selftest:
	mkdir -p $(CHECKS)/reset_x_selftest
	patch -s -r - -o - rtl/rfc_sequencer.sv tests/cases/bitmap_valid_without_reset.patch \
	    > $(CHECKS)/reset_x_selftest/rfc_sequencer.sv
	if $(call reset_x,$(patsubst rtl/rfc_sequencer.sv,$(CHECKS)/reset_x_selftest/rfc_sequencer.sv,$(RTL_FILES)), \
	    $(CHECKS)/reset_x_selftest); then \
	    echo "selftest: check-reset-x passed a bitmap-valid flag without reset"; exit 1; fi
	grep -q '^reset-x: cap_ready is x' $(CHECKS)/reset_x_selftest/reset_x.log
	@echo "selftest: check-reset-x rejects the bitmap-valid flag without reset"

# ---------------------------------------------------------------------------
# March run on the netlist
# ---------------------------------------------------------------------------

# $(call bist_netlist,NETLIST,FOLDER): the testbench's March run with the
# netlist in place of the RTL, whose packages the reference model imports
bist_netlist = $(call need,$(1)) && mkdir -p $(2) && \
    { timeout $(SIM_LIMIT) $(call simulate_netlist,barbel_rfc_tb,$(CELL_MODELS) $(SRAM_MODELS), \
          $(RTL_PACKAGES) $(1) $(BENCH_FILES),+test=march) > $(2)/march.log 2>&1; \
      status=$$?; grep -E 'ERROR|BENCH (PASS|FAIL)' $(2)/march.log; \
      [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/march.log && ! grep -q 'BENCH FAIL' $(2)/march.log; }

check-bist-netlist: tb/files.f
	$(call bist_netlist,$(BIST_NETLIST),$(CHECKS)/bist_netlist)

# bank 3's SRAM is cut from BIST, so its result register (0x024C) differs
check-bist-netlist-selftest: tb/files.f
	$(call need,$(BIST_NETLIST))
	mkdir -p $(CHECKS)/bist_netlist_selftest
	tclsh tests/cases/bist_enable_tied_low.tcl $(BIST_NETLIST) $(CHECKS)/bist_netlist_selftest/netlist.v
	if $(call bist_netlist,$(CHECKS)/bist_netlist_selftest/netlist.v,$(CHECKS)/bist_netlist_selftest); then \
	    echo "selftest: check-bist-netlist passed bank 3 without BIST"; exit 1; fi
	grep -q 'read of 024c gave' $(CHECKS)/bist_netlist_selftest/march.log
	@echo "selftest: check-bist-netlist rejects bank 3 without BIST"

# ---------------------------------------------------------------------------
# Testbench on the three-lane build
# ---------------------------------------------------------------------------

# Runs are named by their plusargs, joined by commas. The configuration sets
# LANES = 3 in the design and in the testbench.
LANES3_CONFIG := tb/barbel_rfc_tb_lanes3.sv
LANES3_RUNS   := test=workload test=march test=scrambles test=repair test=counting test=log \
                 test=busy test=resets test=collisions test=registers \
                 test=random,seed=1 test=random,seed=2

# $(call lanes3_run,PLUSARGS,LOG)
lanes3_run = timeout $(SIM_LIMIT) $(call simulate,barbel_rfc_tb_lanes3,$(CELL_MODELS) $(SRAM_MODELS), \
    $(RTL_FILES) $(BENCH_FILES) $(LANES3_CONFIG),$(1)) > $(2) 2>&1

# Every run must exit cleanly and end in BENCH PASS, and the workload run
# must print both figures. A failed run is listed and fails the target
# after all runs have finished.
bench-lanes3: tb/files.f $(LANES3_CONFIG)
	rm -rf $(CHECKS)/bench_lanes3
	mkdir -p $(CHECKS)/bench_lanes3
	@failed=""; passed=0; \
	for run in $(LANES3_RUNS); do \
	    log=$(CHECKS)/bench_lanes3/$$run.log; \
	    $(call lanes3_run,$$(echo "+$$run" | sed 's/,/ +/g'),$$log); status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "lanes3: $$run PASS"; \
	    else \
	        failed="$$failed $$run"; echo "lanes3: $$run FAIL (exit $$status)"; \
	        grep -E 'ERROR|BENCH FAIL' $$log | head -5; \
	    fi; \
	done; \
	workload=$(CHECKS)/bench_lanes3/test=workload.log; \
	for figure in region_cycles lanes; do \
	    grep -E "^FIGURE $$figure [0-9]+$$" $$workload \
	        || { echo "lanes3: FIGURE $$figure missing"; failed="$$failed figure:$$figure"; }; \
	done; \
	echo "lanes3: $$passed of $(words $(LANES3_RUNS)) runs pass"; \
	[ -z "$$failed" ] || { echo "lanes3: failed:$$failed"; exit 1; }

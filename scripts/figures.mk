# ---------------------------------------------------------------------------
# figures.mk    Grade section figures from the release databases
# ---------------------------------------------------------------------------

# The report stays in this checkout's build/, also where BUILD names
# another build whose databases are only read.
FIGURES_DIR      ?= build/grade_figures
FIGURES_THREADS  ?= 1
FIGURES_RESULTS   = $(FLOW_DIR)/results/ihp-sg13g2/barbel_rfc
FIGURES_COMPACT   = $(BUILD)/compact/signoff/barbel_rfc_compact/parasitics
FIGURES_FAST      = $(BUILD)/fast/signoff/barbel_rfc_fast/parasitics
FIGURES_KIT       = $(FLOW_HOME)/platforms/ihp-sg13g2
FIGURES_SRAM_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIGURES_SRAMS     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FIGURES_LEFS      = $(FIGURES_KIT)/lef/sg13g2_tech.lef $(FIGURES_KIT)/lef/sg13g2_stdcell.lef \
                    $(foreach sram,$(FIGURES_SRAMS),$(FIGURES_SRAM_KIT)/lef/$(sram).lef)

# $(call figures_libs,CELL_CORNER,SRAM_CORNER)
figures_libs      = $(FIGURES_KIT)/lib/sg13g2_stdcell_$(1).lib \
                    $(foreach sram,$(FIGURES_SRAMS),$(FIGURES_SRAM_KIT)/lib/$(sram)_$(2).lib)
FIGURES_LIBS_slow = $(call figures_libs,slow_1p08V_125C,slow_1p08V_125C)
FIGURES_LIBS_fast = $(call figures_libs,fast_1p32V_m40C,fast_1p32V_m55C)
FIGURES_LIBS_typ  = $(call figures_libs,typ_1p20V_25C,typ_1p20V_25C)

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

FIGURES_SESSIONS = base_slow_flow compact_slow_flow compact_slow_signoff compact_slow_signoff750 \
                   compact_fast_signoff compact_typ_signoff fast_slow_signoff

# variant, corner, parasitics, clk_core period
base_slow_flow.setup          = base    slow $(FIGURES_RESULTS)/base/6_final.spef     8.70
compact_slow_flow.setup       = compact slow $(FIGURES_RESULTS)/compact/6_final.spef  8.70
compact_slow_signoff.setup    = compact slow $(FIGURES_COMPACT)/slow_1p08V_125C.spef  8.70
compact_slow_signoff750.setup = compact slow $(FIGURES_COMPACT)/slow_1p08V_125C.spef  7.50
compact_fast_signoff.setup    = compact fast $(FIGURES_COMPACT)/fast_1p32V_m40C.spef  8.70
compact_typ_signoff.setup     = compact typ  $(FIGURES_COMPACT)/typ_1p20V_25C.spef    8.70
fast_slow_signoff.setup       = fast    slow $(FIGURES_FAST)/slow_1p08V_125C.spef     7.50

base_slow_flow.items          = tree srams log_read
compact_slow_flow.items       = tree srams
compact_slow_signoff.items    = tree srams log_read reads longest_inputs named
compact_slow_signoff750.items = tree ports
compact_fast_signoff.items    = tree srams levels hold_buffers shortest_inputs named
compact_typ_signoff.items     = leakage
fast_slow_signoff.items       = tree srams levels hold_buffers

# label, launch clock pins, SRAM pins
compact_slow_signoff.paths    = enable u_sequencer.bank_wen_q[1]*/CLK g_bank[1].g_macro.u_sram.u_macro/A_WEN \
                                mask u_sequencer.bank_wen_q*/CLK g_bank[3].g_macro.u_sram.u_macro/A_BM* \
                                address u_capture.wr_valid_q*/CLK g_bank[3].g_macro.u_sram.u_macro/A_ADDR* \
                                read_bank6 g_bank[6].g_macro.u_sram.u_macro/A_CLK g_bank[6].u_read.rd_q*/D
compact_fast_signoff.paths    = data_log u_verdict.rec_count_q[8]*/CLK u_log_sram.u_macro/A_DIN[42] \
                                data_log_direct u_verdict.rec_count_q[1]*/CLK u_log_sram.u_macro/A_DIN[33] \
                                mask_bank4 u_capture.wr_mask_q[262]*/CLK g_bank[4].g_macro.u_sram.u_macro/A_BM[6]

# lines each report must hold, as section:name
FIGURES_TREE  = tree:registers tree:mean tree:min tree:max
FIGURES_SRAM  = $(addprefix sram:,bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 bank8 log)
FIGURES_LOG   = $(addprefix log_read:,sram_clock output_at clock_to_output register_clock setup after_output)
FIGURES_LEVEL = levels:registers levels:behind_gate levels:with_buf_2 levels:depth_4
FIGURES_HOLD  = hold:total hold:into_bist hold:into_short_branches hold:into_other_srams

base_slow_flow.expect          = $(FIGURES_TREE) $(FIGURES_SRAM) $(FIGURES_LOG)
compact_slow_flow.expect       = $(FIGURES_TREE) $(FIGURES_SRAM)
compact_slow_signoff.expect    = $(FIGURES_TREE) $(FIGURES_SRAM) $(FIGURES_LOG) read:bank6 read:worst \
                                 inputs_max:address inputs_max:data inputs_max:enable \
                                 named:enable named:mask named:address named:read_bank6
compact_slow_signoff750.expect = tree:mean $(addprefix ports:,capture vd_start cap_ready verdict ahb) \
                                 vd_start:reference vd_start:capture
compact_fast_signoff.expect    = $(FIGURES_TREE) $(FIGURES_SRAM) $(FIGURES_LEVEL) $(FIGURES_HOLD) \
                                 inputs_min:address inputs_min:data inputs_min:enable inputs_min:bist \
                                 named:data_log named:data_log_direct named:mask_bank4
compact_typ_signoff.expect     = power:leakage_mw
fast_slow_signoff.expect       = $(FIGURES_TREE) $(FIGURES_SRAM) $(FIGURES_LEVEL) $(FIGURES_HOLD)

# ---------------------------------------------------------------------------
# One openroad session a corner
# ---------------------------------------------------------------------------

# The databases are read where they lie and never made here, so a missing
# one fails the target.
$(FIGURES_DIR)/%.txt: FORCE
	@mkdir -p $(FIGURES_DIR)
	@test -n "$($*.setup)" || { echo "grade figures: no session $*"; exit 1; }
	@for file in $(FIGURES_RESULTS)/$(word 1,$($*.setup))/6_final.def $(word 3,$($*.setup)); do \
	    test -f $$file || { echo "grade figures: $$file not found"; exit 1; }; done
	@echo "grade figures: $*, log in $(FIGURES_DIR)/$*.log"
	@CLK_CORE_PERIOD=$(word 4,$($*.setup)) FIGURES_SESSION=$* FIGURES_CORNER=$(word 2,$($*.setup)) \
	    FIGURES_DEF=$(FIGURES_RESULTS)/$(word 1,$($*.setup))/6_final.def FIGURES_SPEF=$(word 3,$($*.setup)) \
	    FIGURES_LEFS="$(strip $(FIGURES_LEFS))" FIGURES_LIBS="$(strip $(FIGURES_LIBS_$(word 2,$($*.setup))))" \
	    FIGURES_SDC=$(abspath constraints/func.sdc) FIGURES_ITEMS="$($*.items)" FIGURES_PATHS='$($*.paths)' \
	    FIGURES_REPORT=$@.part \
	    openroad -no_init -no_splash -exit -threads $(FIGURES_THREADS) $(abspath flow/grade_figures.tcl) \
	    > $(FIGURES_DIR)/$*.log 2>&1 || { tail -5 $(FIGURES_DIR)/$*.log; exit 1; }
	@grep -qx "session *period *$$(printf %.3f $(word 4,$($*.setup)))" $@.part || \
	    { echo "grade figures: $* was not timed at $(word 4,$($*.setup)) ns"; exit 1; }
	@for entry in $($*.expect); do \
	    grep -q "^$${entry%%:*}  *$${entry#*:} " $@.part || { echo "grade figures: $* lacks $$entry"; exit 1; }; done
	@mv $@.part $@

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

FIGURES_REPORTS = $(addprefix $(FIGURES_DIR)/,$(addsuffix .txt,$(FIGURES_SESSIONS)))

# Slow-to-fast fractions of release 2.0 on the sign-off parasitics, each
# SRAM clock pin's arrival and the register tree's mean.
.PHONY: grade-figures
grade-figures: $(FIGURES_REPORTS)
	@for report in $(FIGURES_REPORTS); do echo "--- $$(basename $$report .txt)"; cat $$report; done \
	    > $(FIGURES_DIR)/grade_figures.txt
	@echo "--- fractions" >> $(FIGURES_DIR)/grade_figures.txt
	@awk 'FNR == NR { if ($$1 == "tree" && $$2 == "mean") slow["tree"] = $$3; if ($$1 == "sram") slow[$$2] = $$4; next } \
	     $$1 == "tree" && $$2 == "mean" { printf "%-12s %-26s %.3f\n", "fraction", "tree", $$3 / slow["tree"] } \
	     $$1 == "sram" { printf "%-12s %-26s %.3f\n", "fraction", $$2, $$4 / slow[$$2] }' \
	    $(FIGURES_DIR)/compact_slow_signoff.txt $(FIGURES_DIR)/compact_fast_signoff.txt \
	    >> $(FIGURES_DIR)/grade_figures.txt
	@test $$(grep -c '^fraction ' $(FIGURES_DIR)/grade_figures.txt) -eq 11 || \
	    { echo "grade figures: fractions unparsed"; exit 1; }
	@echo "grade figures: $(words $(FIGURES_SESSIONS)) sessions, report in $(FIGURES_DIR)/grade_figures.txt"

# ---------------------------------------------------------------------------
# Release 4.0
# ---------------------------------------------------------------------------

# The derivative's register tree and SRAM clock leads on its own sign-off
# parasitics, one corner a session, with the 1,024-word macros' views.
FIGURES_DEEP                = $(BUILD)/deep/signoff/barbel_rfc_deep/parasitics
deep_slow_signoff.setup     = deep slow $(FIGURES_DEEP)/slow_1p08V_125C.spef 8.70
deep_fast_signoff.setup     = deep fast $(FIGURES_DEEP)/fast_1p32V_m40C.spef 8.70
deep_slow_signoff.items     = tree srams
deep_fast_signoff.items     = tree srams
deep_slow_signoff.expect    = $(FIGURES_TREE) $(FIGURES_SRAM)
deep_fast_signoff.expect    = $(FIGURES_TREE) $(FIGURES_SRAM)

# Every lead must lie in the window that the specification derives: at
# least the hold bound, and at most each macro's own input bound, its worst
# input slack with ideal clocks in the placement's SRAM path list less the
# 0.16 ns of variation on the branches that an input and its SRAM do not
# share.
DEEP_LOW     = 1.10
DEEP_PATHS   = $(FLOW_DIR)/reports/ihp-sg13g2/barbel_rfc/deep/3_sram_paths.txt
deep_window = awk -v low=$(DEEP_LOW) \
    'FNR == NR { if ($$2 ~ /^A_(DIN|BM|ADDR|MEN|WEN|REN)/) { name = $$1; sub(/\.g_macro\.u_sram$$/, "", name); \
                     sub(/^g_bank\[/, "bank", name); sub(/\]$$/, "", name); sub(/^u_log_sram$$/, "log", name); \
                     bound = $$4 - 0.16; if (!(name in high) || bound < high[name]) high[name] = bound } next } \
     $$1 == "sram" { lead = $$6; n++; \
         if (!($$2 in high)) { print "deep leads: no input bound for " $$2; out++; next } \
         if (lead < low || lead > high[$$2]) { out++; printf "deep leads: %s leads by %s ns, outside %.2f to %.2f ns\n", $$2, lead, low, high[$$2] } \
         else printf "deep leads: %s leads by %s ns, inside %.2f to %.2f ns\n", $$2, lead, low, high[$$2] } \
     END { printf "deep leads: %d SRAMs at slow, %d outside their window\n", n, out; exit (n != 10 || out > 0) }' $(1) $(2)

.PHONY: deep-leads deep-leads-selftest
deep-leads:
	test -f $(DEEP_PATHS) || { echo "deep leads: $(DEEP_PATHS) not found"; exit 1; }
	$(MAKE) --no-print-directory FIGURES_SRAMS="$(DEEP_MACROS)" \
	    $(FIGURES_DIR)/deep_slow_signoff.txt $(FIGURES_DIR)/deep_fast_signoff.txt
	@grep -E '^tree +mean' $(FIGURES_DIR)/deep_slow_signoff.txt
	@$(call deep_window,$(DEEP_PATHS),$(FIGURES_DIR)/deep_slow_signoff.txt)

# Bank 7 leading 0.05 ns beyond its own input bound must fail its window.
# The bound is read from the placement, so the trial follows the layout.
deep-leads-selftest:
	lead=$$(awk '$$1 == "g_bank[7].g_macro.u_sram" && $$2 ~ /^A_(DIN|BM|ADDR|MEN|WEN|REN)/ \
	    { bound = $$4 - 0.16; if (low == "" || bound < low) low = bound } \
	    END { if (low != "") printf "%.3f", low + 0.05 }' $(DEEP_PATHS)); \
	test -n "$$lead" || { echo "selftest: no input bound for bank 7 in $(DEEP_PATHS)"; exit 1; }; \
	sed -E "s/^(sram +bank7 +arrival [0-9.]+ lead )[0-9.]+/\1$$lead/" $(FIGURES_DIR)/deep_slow_signoff.txt \
	    > $(FIGURES_DIR)/deep_leads_selftest.txt; \
	grep -Eq "^sram +bank7 +arrival [0-9.]+ lead $$lead" $(FIGURES_DIR)/deep_leads_selftest.txt \
	    || { echo "selftest: bank 7 lead not replaced"; exit 1; }; \
	if $(call deep_window,$(DEEP_PATHS),$(FIGURES_DIR)/deep_leads_selftest.txt); then \
	    echo "selftest: deep-leads passed bank 7 leading by $$lead ns"; exit 1; fi; \
	echo "selftest: deep-leads rejects bank 7 leading by $$lead ns"

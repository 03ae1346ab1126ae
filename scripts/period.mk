# ---------------------------------------------------------------------------
# period.mk    clk_core period of every sign-off mode
# ---------------------------------------------------------------------------

BUILD          ?= build
CHECKS         ?= $(BUILD)/checks
PERIOD_CONFIGS := signoff/barbel_rfc.toml signoff/barbel_rfc_eco1.toml \
                  signoff/barbel_rfc_compact.toml signoff/barbel_rfc_fast.toml \
                  signoff/barbel_rfc_lowpower.toml signoff/barbel_rfc_deep.toml \
                  signoff/barbel_rfc_eco2.toml signoff/barbel_rfc_eco1_eco2.toml \
                  signoff/barbel_rfc_compact_eco2.toml signoff/barbel_rfc_fast_eco2.toml \
                  signoff/barbel_rfc_lowpower_eco2.toml
PERIOD_CASE    := tests/cases/period_mbist_left.toml
PERIOD_LOG     := $(CHECKS)/period_selftest/period.log

.PHONY: check-period check-period-selftest

check-period:
	python3 scripts/check_period.py $(PERIOD_CONFIGS)

# Release 3.0 with mbist left at 8.70 ns. CLK_CORE_PERIOD is set as make
# sets it for release 3.0, so the selftest also fails if the check lets the
# inherited value reach mbist.
check-period-selftest:
	mkdir -p $(dir $(PERIOD_LOG))
	if CLK_CORE_PERIOD=7.50 python3 scripts/check_period.py $(PERIOD_CASE) > $(PERIOD_LOG) 2>&1; then \
	    cat $(PERIOD_LOG); echo "selftest: check-period passed mbist at 8.70 ns"; exit 1; fi
	grep -x 'period: $(PERIOD_CASE) mbist  FAIL clk_core 8.700 ns, expected 7.500 ns' $(PERIOD_LOG)
	grep -qx 'period: 2 of 3 modes match' $(PERIOD_LOG) || { cat $(PERIOD_LOG); exit 1; }
	@echo "selftest: check-period rejects mbist at 8.70 ns in release 3.0"

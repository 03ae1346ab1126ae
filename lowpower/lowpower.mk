# ---------------------------------------------------------------------------
# lowpower.mk    Sources of release 3.1, the power recovery
# ---------------------------------------------------------------------------

# Release 3.1 takes the sources of 3.0 with two more patches after ECO 1's:
# clock gating and SRAM access rules in the RTL, and the testbench's window
# marks and port cases. The copy is rebuilt aside and synchronized by
# content, like ECO 1's.
LOWPOWER_DIR     := $(BUILD)/lowpower
LOWPOWER_SRC     := $(LOWPOWER_DIR)/src
LOWPOWER_DESIGN  := $(LOWPOWER_DIR)/design.json
LOWPOWER_PATCHES ?= lowpower/rtl.patch lowpower/tb.patch
LOWPOWER_TESTS   := "+test=resets +then=edges" "+test=collisions +then=idle" "+test=registers +then=dense"

.PHONY: lowpower-source lowpower-source-selftest

lowpower-source:
	rm -rf $(LOWPOWER_SRC).new
	mkdir -p $(LOWPOWER_SRC).new
	cp -r rtl model tb $(LOWPOWER_SRC).new/
	for patch in $(ECO_PATCHES) $(LOWPOWER_PATCHES); do \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$(realpath $(LOWPOWER_SRC).new)" < $$patch \
	        || { echo "lowpower-source: $$patch no longer applies"; exit 1; }; \
	done
	mkdir -p $(LOWPOWER_SRC)
	rsync -rc --delete $(LOWPOWER_SRC).new/ $(LOWPOWER_SRC)/
	rm -rf $(LOWPOWER_SRC).new
	python3 eco/source_design.py design.json $(LOWPOWER_SRC) $(FAST_PERIOD) $(LOWPOWER_TESTS) > $(LOWPOWER_DESIGN).new
	cmp -s $(LOWPOWER_DESIGN).new $(LOWPOWER_DESIGN) || cp $(LOWPOWER_DESIGN).new $(LOWPOWER_DESIGN)
	rm -f $(LOWPOWER_DESIGN).new

# a patch that no longer applies, here the RTL patch given twice, stops it
lowpower-source-selftest:
	if $(MAKE) --no-print-directory lowpower-source LOWPOWER_SRC=$(LOWPOWER_DIR)/selftest_src \
	    LOWPOWER_DESIGN=$(LOWPOWER_DIR)/selftest_design.json \
	    LOWPOWER_PATCHES="lowpower/rtl.patch lowpower/rtl.patch" > $(LOWPOWER_DIR)/source_selftest.log 2>&1; then \
	    echo "selftest: lowpower-source applied a patch twice"; exit 1; fi
	grep "no longer applies" $(LOWPOWER_DIR)/source_selftest.log
	rm -rf $(LOWPOWER_DIR)/selftest_src $(LOWPOWER_DIR)/selftest_src.new $(LOWPOWER_DIR)/selftest_design.json*
	@echo "selftest: lowpower-source rejects a patch that does not apply"

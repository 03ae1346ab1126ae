# ---------------------------------------------------------------------------
# deep.mk    Sources of release 4.0, the 1,024-location derivative
# ---------------------------------------------------------------------------

# Release 4.0 takes the sources of 3.1 with three more patches after ECO 1's
# and 3.1's: the RTL, the model and the testbench at 1,024 locations. The
# copy is rebuilt aside and synchronized by content, like ECO 1's.
DEEP_DIR     ?= $(BUILD)/deep
DEEP_SRC     ?= $(DEEP_DIR)/src
DEEP_DESIGN  ?= $(DEEP_DIR)/design.json
DEEP_PATCHES ?= deep/rtl.patch deep/model.patch deep/tb.patch
DEEP_PERIOD  := 8.70
DEEP_TESTS   := $(LOWPOWER_TESTS)
DEEP_SECONDS := 40

.PHONY: deep-source deep-source-selftest

deep-source:
	rm -rf $(DEEP_SRC).new
	mkdir -p $(DEEP_SRC).new
	cp -r rtl model tb $(DEEP_SRC).new/
	for patch in $(ECO_PATCHES) $(LOWPOWER_PATCHES) $(DEEP_PATCHES); do \
	    patch -s -p1 --fuzz=0 --forward --no-backup-if-mismatch -d "$$(realpath $(DEEP_SRC).new)" < $$patch \
	        || { echo "deep-source: $$patch no longer applies"; exit 1; }; \
	done
	mkdir -p $(DEEP_SRC)
	rsync -rc --delete $(DEEP_SRC).new/ $(DEEP_SRC)/
	rm -rf $(DEEP_SRC).new
	python3 eco/source_design.py design.json $(DEEP_SRC) $(DEEP_PERIOD) $(DEEP_TESTS) \
	    --files $(DEEP_SRC)/rtl/files.f --macros $(DEEP_MACROS) --seconds $(DEEP_SECONDS) > $(DEEP_DESIGN).new
	cmp -s $(DEEP_DESIGN).new $(DEEP_DESIGN) || cp $(DEEP_DESIGN).new $(DEEP_DESIGN)
	rm -f $(DEEP_DESIGN).new

# a patch that no longer applies, here the RTL patch given twice, stops it
deep-source-selftest:
	if $(MAKE) --no-print-directory deep-source DEEP_SRC=$(DEEP_DIR)/selftest_src \
	    DEEP_DESIGN=$(DEEP_DIR)/selftest_design.json \
	    DEEP_PATCHES="deep/rtl.patch deep/rtl.patch" > $(DEEP_DIR)/source_selftest.log 2>&1; then \
	    echo "selftest: deep-source applied a patch twice"; exit 1; fi
	grep "no longer applies" $(DEEP_DIR)/source_selftest.log
	rm -rf $(DEEP_DIR)/selftest_src $(DEEP_DIR)/selftest_src.new $(DEEP_DIR)/selftest_design.json*
	@echo "selftest: deep-source rejects a patch that does not apply"

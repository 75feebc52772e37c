# Release 1.4: the top laid out again from the repaired RTL, with the PLL 48 um wide and 36 um tall

ifndef RELEASE14_MK
RELEASE14_MK := 1

RELEASE14_BUILD   := build/release14
RELEASE14_SRC     := $(RELEASE14_BUILD)/src
RELEASE14_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
                     $(sort $(wildcard eco/release14/*.patch))

.PHONY: release14-sources release14-synth lint-release14

# Patched copy of the frozen sources: ECO 1's patches, ECO 2's, then the repairs of 1.4, without fuzz
release14-sources: $(RELEASE14_SRC)/applied
$(RELEASE14_SRC)/applied: $(RELEASE14_PATCHES) $(shell find rtl models tb -type f 2>/dev/null)
	rm -rf $(RELEASE14_SRC) && mkdir -p $(RELEASE14_SRC)
	cp -r rtl models tb $(RELEASE14_SRC)/
	for file in $(RELEASE14_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RELEASE14_SRC) < $$file || exit 1; \
	done
	printf '%s\n' $(RELEASE14_PATCHES) > $@

# Checksum of the patched RTL, renewed only when its content changes, so that a change of the
# bench alone does not synthesize again
$(RELEASE14_BUILD)/rtl.sum: $(RELEASE14_SRC)/applied
	(cd $(RELEASE14_SRC) && find rtl models -type f | sort | xargs sha256sum) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL: the top's netlist, and the reference of the equivalence check
RELEASE14_SOURCES := $(addprefix $(RELEASE14_SRC)/,$(TOP_SOURCES))
release14-synth: $(RELEASE14_BUILD)/synth/$(TOP).v
$(RELEASE14_BUILD)/synth/$(TOP).v: $(RELEASE14_BUILD)/rtl.sum $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(TOP),$(RELEASE14_BUILD)/synth,$(TOP_SDC),$(RELEASE14_SOURCES),$(TOP_BOXES),$(PLL_LIB))
	$(PYTHON) scripts/cell_report.py --estimate 16000 --exclude $(PART) $(RELEASE14_BUILD)/synth/cells.rpt \
	  | tee $(RELEASE14_BUILD)/synth/summary.txt

# Sign-off's source checks of the patched sources
lint-release14: release14-sources
	signoff run signoff/$(TOP)_r14.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/$(TOP)_r14.source

endif

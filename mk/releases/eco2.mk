# ECO 2 on the routed top of release 1.2: a read beat whose rlast disagrees with the master's own
# count is a read error (release 1.3). Made in the metal and via layers alone, on spares.

ifndef ECO2_MK
ECO2_MK := 1

ECO2_BUILD   := build/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-sources eco2-synth

# Patched copy of the frozen sources: ECO 1's patches, then ECO 2's, without fuzz
eco2-sources: $(ECO2_SRC)/applied
$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(shell find rtl models tb -type f 2>/dev/null)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl models tb $(ECO2_SRC)/
	for file in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$file || exit 1; \
	done
	printf '%s\n' $(ECO2_PATCHES) > $@

$(ECO2_BUILD)/rtl.sum: $(ECO2_SRC)/applied
	(cd $(ECO2_SRC) && find rtl models -type f | sort | xargs sha256sum) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL, as the released top's: the reference of the equivalence check
ECO2_SOURCES := $(addprefix $(ECO2_SRC)/,$(TOP_SOURCES))
eco2-synth: $(ECO2_BUILD)/synth/$(TOP).v
$(ECO2_BUILD)/synth/$(TOP).v: $(ECO2_BUILD)/rtl.sum $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(TOP),$(ECO2_BUILD)/synth,$(TOP_SDC),$(ECO2_SOURCES),$(TOP_BOXES),$(PLL_LIB))
	$(PYTHON) scripts/cell_report.py --estimate 16000 --exclude $(PART) $(ECO2_BUILD)/synth/cells.rpt | tee $(ECO2_BUILD)/synth/summary.txt

# Layout, on release 1.2's routed top
ECO2_START := build/top_spares/final/$(TOP).odb
ECO2_FLOW  := flow/eco2/settings.tcl flow/spares/settings.tcl flow/top/settings.tcl flow/top/route_settings.tcl

.PHONY: eco2-edit eco2-route eco2-finish

# The edit writes the used spares from its database, and the committed list must equal it.
eco2-edit: $(ECO2_BUILD)/1_edit.odb
$(ECO2_BUILD)/1_edit.odb: $(ECO2_START) flow/eco2/1_edit.tcl $(ECO2_FLOW)
	mkdir -p $(ECO2_BUILD)
	DESIGN=$(TOP) BUILD_DIR=$(ECO2_BUILD) IN_DB=$< OUT_DB=$@ $(call layout,flow/eco2/1_edit.tcl,$(ECO2_BUILD)/1_edit.log)
	diff -u eco/eco2/used_spares.txt $(ECO2_BUILD)/used_spares.txt \
	  || (echo "ECO 2: the used spares differ from eco/eco2/used_spares.txt"; rm $@; exit 1)

# The changed nets and the stubs are routed in a session of their own, on the change's layers, and
# spliced into the edit's DEF.
eco2-route: $(ECO2_BUILD)/2_route.def
$(ECO2_BUILD)/2_route.def: private THREADS := $(ROUTE_THREADS)
$(ECO2_BUILD)/2_route.def: $(ECO2_BUILD)/1_edit.odb flow/eco/route_changed.tcl scripts/eco_splice.py scripts/eco_route_faults.py build/part_spares/views/$(PART).lef
	mkdir -p $(ECO2_BUILD)/reports
	LEVEL=top BUILD_DIR=$(ECO2_BUILD) IN_DEF=$(ECO2_BUILD)/1_edit.def OUT_DEF=$(ECO2_BUILD)/2_route_nets.def \
	STUB_FILE=$(ECO2_BUILD)/stubs.txt ROUTE_LAYERS="$$(sed -n 's/^set eco2_\(bottom\|top\)_layer *//p' flow/eco2/settings.tcl | tr '\n' ' ')" \
	$(TOP_SPARES_BLOCKS) $(call layout,flow/eco/route_changed.tcl,$(ECO2_BUILD)/2_route.log)
	$(PYTHON) scripts/eco_route_faults.py --drc $(ECO2_BUILD)/reports/2_route.drc.rpt --nets $(ECO2_BUILD)/changed_nets.txt \
	  --stubs $(ECO2_BUILD)/stubs.txt --report $(ECO2_BUILD)/reports/2_route.faults.txt
	$(PYTHON) scripts/eco_splice.py --base $(ECO2_BUILD)/1_edit.def --routed $(ECO2_BUILD)/2_route_nets.def \
	  --nets $(ECO2_BUILD)/changed_nets.txt --stubs $(ECO2_BUILD)/stubs.txt --out $@

# The final database, DEF and netlist, GDS and SPEF. No violation of the finish's check may touch
# a net of the change.
ECO2_FINAL := $(ECO2_BUILD)/final
$(addprefix $(ECO2_FINAL)/$(TOP),.odb .def .v) &: $(ECO2_BUILD)/2_route.def flow/eco2/3_finish.tcl flow/eco/finish_timing.tcl \
                                                 $(TOP_ROUTE) constraints/sgm_engine_eco1/shift.sdc eco/eco2/used_spares.txt \
                                                 build/part_spares/views/$(PART)_fast.lib scripts/eco_route_faults.py
	mkdir -p $(ECO2_FINAL) $(ECO2_BUILD)/reports
	LEVEL=top DESIGN=$(TOP) BUILD_DIR=$(ECO2_BUILD) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=constraints/$(TOP)/shift.sdc \
	IN_DEF=$< OUT_DB=$(ECO2_FINAL)/$(TOP).odb ECO_SHIFT_SDC=constraints/sgm_engine_eco1/shift.sdc \
	USED_SPARES=eco/eco2/used_spares.txt $(TOP_SPARES_BLOCKS) \
	  $(call layout,flow/eco2/3_finish.tcl,$(ECO2_BUILD)/3_finish.log)
	cut -d' ' -f1 $(ECO2_BUILD)/stubs.txt | cat $(ECO2_BUILD)/changed_nets.txt - > $(ECO2_BUILD)/final_nets.txt
	$(PYTHON) scripts/eco_route_faults.py --drc $(ECO2_BUILD)/reports/3_finish.drc.rpt --nets $(ECO2_BUILD)/final_nets.txt \
	  --report $(ECO2_BUILD)/reports/3_finish.faults.txt

$(ECO2_FINAL)/$(TOP).gds: $(ECO2_FINAL)/$(TOP).odb build/part_spares/final/$(PART).gds flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_SPARES_VIEWS)/$(PART).lef views/sgm_pll.lef" \
	CELL_GDS="$(CELL_GDS) $(PART_SPARES_FINAL)/$(PART).gds" \
	EMPTY_CELLS="fakeram sgm_pll" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF_FILE=$(ECO2_FINAL)/$(TOP).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(ECO2_BUILD)/stream_gds.log 2>&1 || (tail -20 $(ECO2_BUILD)/stream_gds.log; exit 1)

$(ECO2_FINAL)/$(TOP).spef: $(ECO2_FINAL)/$(TOP).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ BLOCK_LIBS="$(PART_SPARES_VIEWS)/$(PART)_slow.lib views/sgm_pll_slow.lib" IN_DB=$< \
	  $(call layout,flow/views/write_spef.tcl,$(ECO2_BUILD)/write_spef.log)

eco2-finish: $(ECO2_FINAL)/$(TOP).gds $(ECO2_FINAL)/$(TOP).spef $(ECO2_BUILD)/synth/$(TOP).v

# Check of the ECO's wiring against release 1.2's layout, one of make checks in release 1.3: only the
# ECO's nets were rerouted, the stubbed nets (the clock leaf among them) kept every segment and
# gained only their stubs and new pins, and the exported clock, every other clock net and the
# supplies kept their wiring.
.PHONY: check-eco2-wiring lint-eco2
ifeq ($(TOP_RELEASE),$(TOP)_eco2)
checks: check-eco2-wiring
endif
check-eco2-wiring:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_eco_wiring.py --start build/top_spares/final/$(TOP).def --final $(ECO2_FINAL)/$(TOP).def \
	  --changed $(ECO2_BUILD)/changed_nets.txt --stubs $(ECO2_BUILD)/stubs.txt --hold core_clk_out \
	  --report $(CHECKS_BUILD)/eco2_wiring.txt

# Each of ECO 2's nets, the stubbed ones among them, is one resistor network that joins all its
# pins in the flow's SPEF and, where a sign-off run of ECO 2 stands, in sign-off's SPEF of each
# corner: a stub that the extraction left apart from its net's old wiring fails it.
ECO2_SIGNOFF_SPEFS ?= $(wildcard build/signoff/$(TOP)_eco2/parasitics/*.spef)
.PHONY: check-eco2-spef
ifeq ($(TOP_RELEASE),$(TOP)_eco2)
checks: check-eco2-spef
endif
check-eco2-spef:
	mkdir -p $(CHECKS_BUILD)
	(for spef in $(ECO2_FINAL)/$(TOP).spef $(ECO2_SIGNOFF_SPEFS); do \
	  echo "== $$spef"; \
	  $(PYTHON) scripts/spef_connected.py --spef $$spef --nets $(ECO2_BUILD)/stubs.txt \
	    --nets $(ECO2_BUILD)/changed_nets.txt || exit 1; \
	done) > $(CHECKS_BUILD)/eco2_spef.txt; status=$$?; grep -h "^==\|RESULT" $(CHECKS_BUILD)/eco2_spef.txt; exit $$status

# Clock arrival at every sink of the leaf that gained the pin register, at SS and FF, before and
# after (one of make checks in release 1.3; a record, with no bound of its own)
.PHONY: eco2-leaf
ifeq ($(TOP_RELEASE),$(TOP)_eco2)
checks: eco2-leaf
endif
ECO2_LEAF := $(ECO2_BUILD)/leaf
eco2_leaf_net = $$(awk '$$5 == "CLK" {print $$1}' $(ECO2_BUILD)/stubs.txt)
$(ECO2_LEAF)/before.txt: build/top_spares/final/$(TOP).def
$(ECO2_LEAF)/after.txt: $(ECO2_FINAL)/$(TOP).def
$(ECO2_LEAF)/before.txt $(ECO2_LEAF)/after.txt: $(ECO2_BUILD)/stubs.txt flow/eco2/leaf_arrivals.tcl
	mkdir -p $(ECO2_LEAF)
	LEVEL=top DESIGN=$(TOP) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=constraints/$(TOP)/shift.sdc IN_DEF=$(filter %.def,$^) \
	LEAF=$(eco2_leaf_net) OUT_FILE=$@ $(TOP_SPARES_BLOCKS) \
	  $(call layout,flow/eco2/leaf_arrivals.tcl,$(basename $@).log)
eco2-leaf: $(ECO2_LEAF)/before.txt $(ECO2_LEAF)/after.txt scripts/leaf_arrivals.py
	$(PYTHON) scripts/leaf_arrivals.py --before $(ECO2_LEAF)/before.txt --after $(ECO2_LEAF)/after.txt \
	  --report $(CHECKS_BUILD)/eco2_leaf.txt

# Sign-off's source checks of the patched sources, the benches' mutants among them
lint-signoff: lint-eco2
lint-eco2: eco2-sources
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/$(TOP)_eco2.source

endif

# ECO 1 on the released top: bridge_rst_n follows rst_n in test mode (release 1.1)

ifndef ECO1_MK
ECO1_MK := 1

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-sources eco1-synth eco1-edit eco1-route eco1-finish

# Patched copy of the frozen sources
# The released rtl/, models/ and tb/ stay as they are, so that make still rebuilds the 1.0 top.
# patch runs without fuzz, so a patch that no longer fits the frozen files stops here.
eco1-sources: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(shell find rtl models tb -type f 2>/dev/null)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl models tb $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$file || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $@

# Checksum of the patched RTL, renewed only when its content changes, so that a change of the
# bench alone does not synthesize again
$(ECO1_BUILD)/rtl.sum: $(ECO1_SRC)/applied
	(cd $(ECO1_SRC) && find rtl models -type f | sort | xargs sha256sum) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL, as the released top's: the reference of the equivalence check
ECO1_SOURCES := $(addprefix $(ECO1_SRC)/,$(TOP_SOURCES))
eco1-synth: $(ECO1_BUILD)/synth/$(TOP).v
$(ECO1_BUILD)/synth/$(TOP).v: $(ECO1_BUILD)/rtl.sum $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(TOP),$(ECO1_BUILD)/synth,$(TOP_SDC),$(ECO1_SOURCES),$(TOP_BOXES),$(PLL_LIB))
	$(PYTHON) scripts/cell_report.py --estimate 16000 --exclude $(PART) $(ECO1_BUILD)/synth/cells.rpt | tee $(ECO1_BUILD)/synth/summary.txt

# Layout, on the released top's routed database
ECO1_START := $(TOP_FINAL)/$(TOP).odb
ECO1_GATE := ECO_GATE_CELL=AND2x2_ASAP7_75t_R ECO_GATE_NAME=eco1_bridge_reset_and ECO_BUFFER_NAME=eco1_bridge_reset_buffer \
             ECO_CORE_NET=eco1_bridge_reset_core ECO_GATE_NET=eco1_bridge_reset_gate

eco1-edit: $(ECO1_BUILD)/1_edit.odb
$(ECO1_BUILD)/1_edit.odb: $(ECO1_START) flow/eco1/1_edit.tcl flow/top/settings.tcl flow/top/route_settings.tcl
	mkdir -p $(ECO1_BUILD)
	DESIGN=$(TOP) BUILD_DIR=$(ECO1_BUILD) IN_DB=$< OUT_DB=$@ $(ECO1_GATE) \
	  $(call layout,flow/eco1/1_edit.tcl,$(ECO1_BUILD)/1_edit.log)

# The changed nets are routed in a session of their own and spliced into the edit's DEF.
eco1-route: $(ECO1_BUILD)/2_route.def
$(ECO1_BUILD)/2_route.def: private THREADS := $(ROUTE_THREADS)
$(ECO1_BUILD)/2_route.def: $(ECO1_BUILD)/1_edit.odb flow/eco/route_changed.tcl scripts/eco_splice.py $(PART_LEF)
	mkdir -p $(ECO1_BUILD)/reports
	LEVEL=top BUILD_DIR=$(ECO1_BUILD) IN_DEF=$(ECO1_BUILD)/1_edit.def OUT_DEF=$(ECO1_BUILD)/2_route_nets.def \
	BLOCK_LEFS="$(PART_LEF) views/sgm_pll.lef" $(call layout,flow/eco/route_changed.tcl,$(ECO1_BUILD)/2_route.log)
	$(PYTHON) scripts/eco_splice.py --base $(ECO1_BUILD)/1_edit.def --routed $(ECO1_BUILD)/2_route_nets.def \
	  --nets $(ECO1_BUILD)/changed_nets.txt --out $@

# The final database, DEF, netlist, GDS and SPEF
ECO1_FINAL := $(ECO1_BUILD)/final
$(addprefix $(ECO1_FINAL)/$(TOP),.odb .def .v) &: $(ECO1_BUILD)/2_route.def flow/eco1/3_finish.tcl flow/eco/finish_timing.tcl \
                                                 constraints/sgm_engine_eco1/shift.sdc $(TOP_ROUTE)
	mkdir -p $(ECO1_FINAL)
	$(call top_env,$<,$(ECO1_FINAL)/$(TOP).odb) BUILD_DIR=$(ECO1_BUILD) IN_DEF=$< \
	ECO_SHIFT_SDC=constraints/sgm_engine_eco1/shift.sdc $(ECO1_GATE) \
	  $(call layout,flow/eco1/3_finish.tcl,$(ECO1_BUILD)/3_finish.log)

$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/$(TOP).odb $(PART_FINAL)/$(PART).gds flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF) views/sgm_pll.lef" CELL_GDS="$(CELL_GDS) $(PART_FINAL)/$(PART).gds" \
	EMPTY_CELLS="fakeram sgm_pll" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF_FILE=$(ECO1_FINAL)/$(TOP).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(ECO1_BUILD)/stream_gds.log 2>&1 || (tail -20 $(ECO1_BUILD)/stream_gds.log; exit 1)

$(ECO1_FINAL)/$(TOP).spef: $(ECO1_FINAL)/$(TOP).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ $(call top_env,$<,$<) $(call layout,flow/views/write_spef.tcl,$(ECO1_BUILD)/write_spef.log)

eco1-finish: $(ECO1_FINAL)/$(TOP).gds $(ECO1_FINAL)/$(TOP).spef $(ECO1_BUILD)/synth/$(TOP).v

# Check of the ECO's wiring against the released layout, one of make checks: only the ECO's nets
# were rerouted, and the exported clock, every clock net and the supplies kept their wiring.
# It stays on release 1.1's layout in the releases built on it.
.PHONY: check-eco1-wiring
ifneq ($(TOP_RELEASE),$(TOP))
checks: check-eco1-wiring
endif
check-eco1-wiring:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_eco_wiring.py --start $(TOP_FINAL)/$(TOP).def --final $(ECO1_FINAL)/$(TOP).def \
	  --changed $(ECO1_BUILD)/changed_nets.txt --hold core_clk_out --report $(CHECKS_BUILD)/eco1_wiring.txt

endif

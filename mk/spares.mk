# Spare groups at both levels: scripted stages on the routed partition of release 1.0 and on the
# routed top of release 1.4, each adding spares in place of fill and routing only their tie nets

ifndef SPARES_MK
SPARES_MK := 1

PART_SPARES       := build/part_spares
TOP_SPARES        := build/top_spares
PART_SPARES_FINAL := $(PART_SPARES)/final
TOP_SPARES_FINAL  := $(TOP_SPARES)/final
PART_SPARES_VIEWS := $(PART_SPARES)/views
SPARE_FLOW        := flow/spares/settings.tcl scripts/spare_plan.py
SPARE_FINISH      := flow/spares/3_finish.tcl flow/spares/check_setup.tcl flow/eco/finish_timing.tcl

# Edit of a level: $(call spare_edit,level,build,start_db,synthesis_summary)
define spare_edit
	LEVEL=$(1) DESIGN=$(if $(filter part,$(1)),$(PART),$(TOP)) BUILD_DIR=$(2) IN_DB=$(3) OUT_DB=$(2)/1_edit.odb \
	PYTHON=$(PYTHON) SYNTH_SUMMARY=$(4) SPARE_AVOID=$(2)/spare_avoid.txt $(call layout,flow/spares/1_edit.tcl,$(2)/1_edit.log)
endef

# Route of the tie nets with every other net held, spliced into the edit's DEF. Where the router
# finds no access to a spare's pin, that spare's place is avoided and the edit runs again, for at
# most three more rounds: $(call spare_route,level,build,start_db,synthesis_summary,block_views)
SPARE_ROUNDS := 4
define spare_route
	mkdir -p $(2)/reports
	for round in $$(seq $(SPARE_ROUNDS)); do \
	  rm -f $(2)/reports/2_route.drc.rpt; routed=0; \
	  LEVEL=$(1) BUILD_DIR=$(2) IN_DEF=$(2)/1_edit.def OUT_DEF=$(2)/2_route_nets.def $(5) \
	    $(call layout,flow/eco/route_changed.tcl,$(2)/2_route.log) && routed=1; \
	  cp $(2)/2_route.log $(2)/2_route.round$$round.log; \
	  $(PYTHON) scripts/spare_avoid.py --log $(2)/2_route.log --drc $(2)/reports/2_route.drc.rpt --def $(2)/1_edit.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --avoid $(2)/spare_avoid.txt; found=$$?; \
	  if [ $$found -eq 2 ] && [ $$routed -eq 1 ]; then echo "Spare route: clean in round $$round"; break; fi; \
	  if [ $$found -ne 0 ] || [ $$round -eq $(SPARE_ROUNDS) ]; then echo "Spare route: failed in round $$round"; exit 1; fi; \
	  $(call spare_edit,$(1),$(2),$(3),$(4)) || exit 1; \
	done
	$(PYTHON) scripts/eco_splice.py --base $(2)/1_edit.def --routed $(2)/2_route_nets.def \
	  --nets $(2)/changed_nets.txt --out $@
endef

.PHONY: part-spares-edit part-spares-route part-spares-finish part-spares-views part-spares \
        top-spares-edit top-spares-route top-spares-finish top-spares

# Partition
part-spares-edit: $(PART_SPARES)/1_edit.odb
$(PART_SPARES)/1_edit.odb: $(PART_FINAL)/$(PART).odb flow/spares/1_edit.tcl $(SPARE_FLOW) $(PART_BUILD)/synth/summary.txt \
                           flow/part/settings.tcl flow/part/route_settings.tcl
	mkdir -p $(PART_SPARES)
	rm -f $(PART_SPARES)/spare_avoid.txt
	$(call spare_edit,part,$(PART_SPARES),$<,$(PART_BUILD)/synth/summary.txt)

# The tie nets are routed in a session of their own and spliced into the edit's DEF.
part-spares-route: $(PART_SPARES)/2_route.def
$(PART_SPARES)/2_route.def: private THREADS := $(ROUTE_THREADS)
$(PART_SPARES)/2_route.def: $(PART_SPARES)/1_edit.odb flow/eco/route_changed.tcl scripts/eco_splice.py scripts/spare_avoid.py
	$(call spare_route,part,$(PART_SPARES),$(PART_FINAL)/$(PART).odb,$(PART_BUILD)/synth/summary.txt,BLOCK_LEFS="$(MACRO_LEFS)")

$(addprefix $(PART_SPARES_FINAL)/$(PART),.odb .def .v) &: $(PART_SPARES)/2_route.def $(SPARE_FINISH) $(ROUTE_COMMON)
	mkdir -p $(PART_SPARES_FINAL) $(PART_SPARES)/reports
	LEVEL=part DESIGN=$(PART) BUILD_DIR=$(PART_SPARES) SDC_FILE=$(PART_SDC) \
	IN_DEF=$< OUT_DB=$(PART_SPARES_FINAL)/$(PART).odb \
	BLOCK_LEFS="$(MACRO_LEFS)" $(call layout,flow/spares/3_finish.tcl,$(PART_SPARES)/3_finish.log)

$(PART_SPARES_FINAL)/$(PART).gds: $(PART_SPARES_FINAL)/$(PART).odb flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(PART_SPARES_FINAL)/$(PART).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(PART_SPARES)/stream_gds.log 2>&1 || (tail -20 $(PART_SPARES)/stream_gds.log; exit 1)

$(PART_SPARES_FINAL)/$(PART).spef: $(PART_SPARES_FINAL)/$(PART).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ $(call stage_env,$<,$<) $(call layout,flow/views/write_spef.tcl,$(PART_SPARES)/write_spef.log)

# Views for the top, one corner a session as 1.0's
$(PART_SPARES_VIEWS)/$(PART)_%.lib: $(PART_SPARES_FINAL)/$(PART).odb flow/part/8_views.tcl tools/route_hooks.tcl $(FLOW_COMMON) $(PART_SDCS)
	mkdir -p $(PART_SPARES_VIEWS)
	VIEW=$* VIEW_LIBS="$(call corner_libs,$(VIEW_CORNER_$*))" ABSTRACT_EDGE=$(ABSTRACT_EDGE) \
	  $(call stage_env,$<,$(PART_SPARES_VIEWS)/$(PART).odb) $(call layout,flow/part/8_views.tcl,$(PART_SPARES_VIEWS)/$*.log)

# The abstract must give 1.0's pins, blockages and cuts exactly, so that the top's routing stays
# valid with the new partition: the stage stops on any difference.
$(PART_SPARES_VIEWS)/$(PART).lef: $(PART_SPARES_VIEWS)/$(PART)_slow.lib $(PART_SPARES_FINAL)/$(PART).gds $(PART_VIEWS)/$(PART).lef \
                                  scripts/abstract_pins.py scripts/abstract_cuts.py scripts/lef_compare.py
	$(PYTHON) scripts/abstract_pins.py --edge $(ABSTRACT_EDGE) $(PART_SPARES_VIEWS)/$(PART)_drawn.lef $(PART_SPARES_VIEWS)/$(PART)_pins.lef
	GDS_FILE=$(PART_SPARES_FINAL)/$(PART).gds LEF_IN=$(PART_SPARES_VIEWS)/$(PART)_pins.lef LEF_OUT=$@.new \
	LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt EDGE=$(ABSTRACT_EDGE) NEAR=$(ABSTRACT_CUT_NEAR) \
	  klayout -zz -r scripts/abstract_cuts.py > $(PART_SPARES_VIEWS)/abstract_cuts.log 2>&1 || (tail -20 $(PART_SPARES_VIEWS)/abstract_cuts.log; exit 1)
	tail -1 $(PART_SPARES_VIEWS)/abstract_cuts.log
	$(PYTHON) scripts/lef_compare.py $@.new $(PART_VIEWS)/$(PART).lef
	mv $@.new $@

part-spares-finish: $(PART_SPARES_FINAL)/$(PART).gds $(PART_SPARES_FINAL)/$(PART).spef
part-spares-views: $(PART_SPARES_VIEWS)/$(PART).lef $(PART_SPARES_VIEWS)/$(PART)_typical.lib $(PART_SPARES_VIEWS)/$(PART)_fast.lib
part-spares: part-spares-finish part-spares-views

# Top, on the routed top of release 1.4, with the partition of the stage above
TOP_SPARES_START   ?= $(TOP_FINAL)
TOP_SPARES_SUMMARY ?= build/release14/synth/summary.txt
TOP_SPARES_BLOCKS := BLOCK_LEFS="$(PART_SPARES_VIEWS)/$(PART).lef views/sgm_pll.lef" \
  BLOCK_LIBS="$(PART_SPARES_VIEWS)/$(PART)_slow.lib views/sgm_pll_slow.lib" \
  FAST_BLOCK_LIBS="$(PART_SPARES_VIEWS)/$(PART)_fast.lib views/sgm_pll_fast.lib"

top-spares-edit: $(TOP_SPARES)/1_edit.odb
$(TOP_SPARES)/1_edit.odb: $(TOP_SPARES_START)/$(TOP).odb flow/spares/1_edit.tcl $(SPARE_FLOW) $(TOP_SPARES_SUMMARY) \
                          flow/top/settings.tcl flow/top/route_settings.tcl
	mkdir -p $(TOP_SPARES)
	rm -f $(TOP_SPARES)/spare_avoid.txt
	$(call spare_edit,top,$(TOP_SPARES),$<,$(TOP_SPARES_SUMMARY))

top-spares-route: $(TOP_SPARES)/2_route.def
$(TOP_SPARES)/2_route.def: private THREADS := $(ROUTE_THREADS)
$(TOP_SPARES)/2_route.def: $(TOP_SPARES)/1_edit.odb flow/eco/route_changed.tcl scripts/eco_splice.py scripts/spare_avoid.py \
                           $(PART_SPARES_VIEWS)/$(PART).lef
	$(call spare_route,top,$(TOP_SPARES),$(TOP_SPARES_START)/$(TOP).odb,$(TOP_SPARES_SUMMARY),$(TOP_SPARES_BLOCKS))

$(addprefix $(TOP_SPARES_FINAL)/$(TOP),.odb .def .v) &: $(TOP_SPARES)/2_route.def $(SPARE_FINISH) $(TOP_ROUTE) \
                                                        constraints/sgm_engine_eco1/shift.sdc \
                                                        $(PART_SPARES_VIEWS)/$(PART)_fast.lib
	mkdir -p $(TOP_SPARES_FINAL) $(TOP_SPARES)/reports
	LEVEL=top DESIGN=$(TOP) BUILD_DIR=$(TOP_SPARES) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=constraints/$(TOP)/shift.sdc \
	IN_DEF=$< OUT_DB=$(TOP_SPARES_FINAL)/$(TOP).odb ECO_SHIFT_SDC=constraints/sgm_engine_eco1/shift.sdc \
	$(TOP_SPARES_BLOCKS) \
	  $(call layout,flow/spares/3_finish.tcl,$(TOP_SPARES)/3_finish.log)

$(TOP_SPARES_FINAL)/$(TOP).gds: $(TOP_SPARES_FINAL)/$(TOP).odb $(PART_SPARES_FINAL)/$(PART).gds flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_SPARES_VIEWS)/$(PART).lef views/sgm_pll.lef" \
	CELL_GDS="$(CELL_GDS) $(PART_SPARES_FINAL)/$(PART).gds" \
	EMPTY_CELLS="fakeram sgm_pll" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF_FILE=$(TOP_SPARES_FINAL)/$(TOP).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(TOP_SPARES)/stream_gds.log 2>&1 || (tail -20 $(TOP_SPARES)/stream_gds.log; exit 1)

$(TOP_SPARES_FINAL)/$(TOP).spef: $(TOP_SPARES_FINAL)/$(TOP).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ BLOCK_LIBS="$(PART_SPARES_VIEWS)/$(PART)_slow.lib views/sgm_pll_slow.lib" IN_DB=$< \
	  $(call layout,flow/views/write_spef.tcl,$(TOP_SPARES)/write_spef.log)

top-spares-finish: $(TOP_SPARES_FINAL)/$(TOP).gds $(TOP_SPARES_FINAL)/$(TOP).spef
top-spares: top-spares-finish

# Wiring of each stage against its start, one of make checks: only the tie nets are
# new, and every other net, the clock nets and the supplies keep their wiring.
.PHONY: check-part-spares-wiring check-top-spares-wiring
ifeq ($(PART_RELEASE),$(PART)_spares)
checks: check-part-spares-wiring check-top-spares-wiring
endif
check-part-spares-wiring:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_eco_wiring.py --start $(PART_FINAL)/$(PART).def --final $(PART_SPARES_FINAL)/$(PART).def \
	  --changed $(PART_SPARES)/changed_nets.txt --report $(CHECKS_BUILD)/part_spares_wiring.txt
check-top-spares-wiring:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_eco_wiring.py --start $(TOP_SPARES_START)/$(TOP).def --final $(TOP_SPARES_FINAL)/$(TOP).def \
	  --changed $(TOP_SPARES)/changed_nets.txt --hold core_clk_out --report $(CHECKS_BUILD)/top_spares_wiring.txt

endif

# Seosan-SGM build: synthesis, the partition's layout flow, checks and CI

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PART        := sgm_part
TOP         := sgm_engine
PART_BUILD  := build/part
TOP_BUILD   := build/top
PYTHON      ?= python3

# The release that make signoff builds and signs off, and that the checks, the gate-level simulations
# and the hand-off read. Release 1.4 is the top laid out again from the repaired RTL (ECO 1's, ECO 2's
# and 1.4's patches) with the partition of release 1.2. Releases 1.0 to 1.3 are built at 4e54079.
RELEASE ?= 1.4
release_part_1.4 := $(PART)_spares
release_top_1.4  := $(TOP)_r14
PART_RELEASE     ?= $(release_part_$(RELEASE))
TOP_RELEASE      ?= $(release_top_$(RELEASE))
ifeq ($(PART_RELEASE)$(TOP_RELEASE),)
$(error RELEASE=$(RELEASE) is not 1.4; releases 1.0 to 1.3 are built at commit 4e54079)
endif

release_final_$(PART)_spares := build/part_spares/final
release_views_$(PART)_spares := build/part_spares/views
release_final_$(TOP)_r14     := build/top_spares/final
PART_RELEASE_FINAL ?= $(release_final_$(PART_RELEASE))
PART_RELEASE_VIEWS ?= $(release_views_$(PART_RELEASE))
TOP_RELEASE_FINAL  ?= $(release_final_$(TOP_RELEASE))

# Constraints that the release adds to the top's modes: ECO 1's shift bound
release_sdc_$(TOP)_r14 := constraints/$(TOP)_eco1
TOP_RELEASE_SDC ?= $(release_sdc_$(TOP_RELEASE))

THREADS     ?= 4

# Kit: every threshold flavour at a corner (SS, TT or FF), and the macros
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs   = $(foreach vt,LVT RVT SLVT,\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call corner_libs,SS)
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells kept out: the platform's congestion list, and the flops that have no scan twin of the
# same edge and output. The scan flops come in with the layout flow.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS MACRO_LIBS MACRO_LEFS DONT_USE

include tools/tools.mk

# Sources
RTL_COMMON  := $(sort $(wildcard rtl/common/*.sv))
RTL_PART    := $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv))
RTL_SPINE   := $(sort $(wildcard rtl/spine/*.sv)) $(wildcard rtl/sgm_engine.sv)
PART_SDC    := constraints/$(PART)/func.sdc
PART_SDCS   := $(wildcard constraints/$(PART)/*.sdc)

# The top is synthesized from the patched sources of the release (mk/release14.mk), with the
# partitions as black boxes, and with the PLL as one too until its Liberty views exist. It is laid
# out with the views and GDS of the partition with spare groups.
PLL_LIB     := $(wildcard views/sgm_pll_slow.lib)
TOP_BOXES   := $(PART) $(if $(PLL_LIB),,sgm_pll)
TOP_SOURCES := $(RTL_COMMON) $(RTL_SPINE) $(wildcard rtl/part/$(PART).sv) $(if $(PLL_LIB),,models/sgm_pll.v)
TOP_SDC     := constraints/$(TOP)/func.sdc
TOP_NETLIST    := build/release14/synth/$(TOP).v
TOP_PART_VIEWS := build/part_spares/views
TOP_PART_FINAL := build/part_spares/final

.PHONY: all synth synth-part synth-top floorplan scan pdn place-global place-detail cts views \
        part equivalence-part early-part early-top check-floorplan lint-signoff lint-part test-model sim-part ci ci-part clean-part

all: part

# Synthesis
synth: synth-part synth-top
synth-part: $(PART_BUILD)/synth/$(PART).v
synth-top: $(TOP_NETLIST)

$(PART_BUILD)/synth/$(PART).v: $(RTL_PART) $(PART_SDCS) tools/synth.tcl tools/tools.mk
	$(call synthesize,$(PART),$(PART_BUILD)/synth,$(PART_SDC),$(RTL_PART),,)
	$(PYTHON) scripts/cell_report.py --estimate 24000 $(PART_BUILD)/synth/cells.rpt | tee $(PART_BUILD)/synth/summary.txt

# Partition layout, one database per stage
FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/part/settings.tcl tools/tools.mk

define stage_env
DESIGN=$(PART) BUILD_DIR=$(PART_BUILD) SDC_FILE=$(PART_SDC) IN_DB=$(1) OUT_DB=$(2)
endef

$(PART_BUILD)/1_floorplan.odb: $(PART_BUILD)/synth/$(PART).v flow/part/1_floorplan.tcl $(FLOW_COMMON) $(PART_SDCS)
	$(call stage_env,$<,$@) $(call layout,flow/part/1_floorplan.tcl,$(PART_BUILD)/1_floorplan.log)

$(PART_BUILD)/2_scan.odb: $(PART_BUILD)/1_floorplan.odb flow/part/2_scan.tcl $(FLOW_COMMON)
	$(call stage_env,$<,$@) $(call layout,flow/part/2_scan.tcl,$(PART_BUILD)/2_scan.log)

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/2_scan.odb flow/part/3_pdn.tcl $(FLOW_COMMON)
	$(call stage_env,$<,$@) $(call layout,flow/part/3_pdn.tcl,$(PART_BUILD)/3_pdn.log)

$(PART_BUILD)/4_place_global.odb: $(PART_BUILD)/3_pdn.odb flow/part/4_place_global.tcl $(FLOW_COMMON) $(PART_SDCS)
	$(call stage_env,$<,$@) $(call layout,flow/part/4_place_global.tcl,$(PART_BUILD)/4_place_global.log)

$(PART_BUILD)/5_scan_stitch.odb: $(PART_BUILD)/4_place_global.odb flow/part/5_scan_stitch.tcl $(FLOW_COMMON) $(PART_SDCS)
	$(call stage_env,$<,$@) $(call layout,flow/part/5_scan_stitch.tcl,$(PART_BUILD)/5_scan_stitch.log)

$(PART_BUILD)/6_place_detail.odb: $(PART_BUILD)/5_scan_stitch.odb flow/part/6_place_detail.tcl $(FLOW_COMMON) $(PART_SDCS)
	$(call stage_env,$<,$@) $(call layout,flow/part/6_place_detail.tcl,$(PART_BUILD)/6_place_detail.log)

$(PART_BUILD)/7_cts.odb: $(PART_BUILD)/6_place_detail.odb flow/part/7_cts.tcl $(FLOW_COMMON) $(PART_SDCS)
	$(call stage_env,$<,$@) $(call layout,flow/part/7_cts.tcl,$(PART_BUILD)/7_cts.log)

# Views for the top, from the routed partition (VIEW_DB=$(PART_BUILD)/7_cts.odb for the trial
# tree's): one corner a session, since a session with several corners gives every view the slow
# corner's clock-to-output.
VIEW_DB    ?= $(PART_BUILD)/final/$(PART).odb
PART_VIEWS := $(PART_BUILD)/views
VIEW_CORNER_slow    := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast    := FF
ABSTRACT_EDGE := 2.0
$(PART_VIEWS)/$(PART)_%.lib: $(VIEW_DB) flow/part/8_views.tcl tools/route_hooks.tcl $(FLOW_COMMON) $(PART_SDCS)
	mkdir -p $(PART_VIEWS)
	VIEW=$* VIEW_LIBS="$(call corner_libs,$(VIEW_CORNER_$*))" ABSTRACT_EDGE=$(ABSTRACT_EDGE) \
	  $(call stage_env,$<,$(PART_VIEWS)/$(PART).odb) $(call layout,flow/part/8_views.tcl,$(PART_VIEWS)/$*.log)

# The abstract as drawn gives the pins' own metal in the edge band as blockage, which a checker
# takes for another net at the end of each top wire; the pins take it back. It has no cut shapes,
# so the block's via cuts near its edge are added from its GDS as cut-layer blockages, for the
# top's router to keep its vias at the cut spacing from them.
ABSTRACT_CUT_NEAR := 0.2
$(PART_VIEWS)/$(PART).lef: $(PART_VIEWS)/$(PART)_slow.lib $(PART_BUILD)/final/$(PART).gds scripts/abstract_pins.py scripts/abstract_cuts.py
	$(PYTHON) scripts/abstract_pins.py --edge $(ABSTRACT_EDGE) $(PART_VIEWS)/$(PART)_drawn.lef $(PART_VIEWS)/$(PART)_pins.lef
	GDS_FILE=$(PART_BUILD)/final/$(PART).gds LEF_IN=$(PART_VIEWS)/$(PART)_pins.lef LEF_OUT=$@ \
	LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt EDGE=$(ABSTRACT_EDGE) NEAR=$(ABSTRACT_CUT_NEAR) \
	  klayout -zz -r scripts/abstract_cuts.py > $(PART_VIEWS)/abstract_cuts.log 2>&1 || (tail -20 $(PART_VIEWS)/abstract_cuts.log; exit 1)
	tail -1 $(PART_VIEWS)/abstract_cuts.log

views: $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART)_typical.lib $(PART_VIEWS)/$(PART)_fast.lib

floorplan: $(PART_BUILD)/1_floorplan.odb
scan: $(PART_BUILD)/2_scan.odb
pdn: $(PART_BUILD)/3_pdn.odb
place-global: $(PART_BUILD)/5_scan_stitch.odb
place-detail: $(PART_BUILD)/6_place_detail.odb
cts: $(PART_BUILD)/7_cts.odb
part: cts

# Trial global route of the placed partition and its congestion report, on a database of its
# own, so that no later stage sees the route
ROUTE_ADJUSTMENT := 0.25
.PHONY: route-trial part-images
route-trial: $(PART_BUILD)/8_route_trial.odb
$(PART_BUILD)/8_route_trial.odb: $(PART_BUILD)/7_cts.odb flow/part/8_route_trial.tcl $(FLOW_COMMON) $(PART_SDCS)
	ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) $(call stage_env,$<,$@) \
	  $(call layout,flow/part/8_route_trial.tcl,$(PART_BUILD)/8_route_trial.log)

# Routed partition: repair behind the tree at SS and FF, global and detailed routing, fill and
# the final database, netlist, DEF and GDS. Each stage saves its database, and the router runs
# on 8 threads.
FAST_LIBS     := $(call corner_libs,FF)
ROUTE_THREADS := 8
PART_FINAL    := $(PART_BUILD)/final
ROUTE_COMMON  := $(FLOW_COMMON) flow/part/route_settings.tcl flow/part/route_timing.tcl tools/route_hooks.tcl $(PART_SDCS)
CELL_GDS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FAST_LIBS

.PHONY: repair global-route detail-route finish
repair: $(PART_BUILD)/9_repair.odb
global-route: $(PART_BUILD)/10_global_route.odb
detail-route: $(PART_BUILD)/11_detail_route.odb
finish: $(PART_FINAL)/$(PART).gds

$(PART_BUILD)/9_repair.odb: $(PART_BUILD)/7_cts.odb flow/part/9_repair.tcl $(ROUTE_COMMON)
	$(call stage_env,$<,$@) $(call layout,flow/part/9_repair.tcl,$(PART_BUILD)/9_repair.log)

$(PART_BUILD)/10_global_route.odb: $(PART_BUILD)/9_repair.odb flow/part/10_global_route.tcl $(ROUTE_COMMON)
	$(call stage_env,$<,$@) $(call layout,flow/part/10_global_route.tcl,$(PART_BUILD)/10_global_route.log)

$(PART_BUILD)/11_detail_route.odb: private THREADS := $(ROUTE_THREADS)
$(PART_BUILD)/11_detail_route.odb: $(PART_BUILD)/10_global_route.odb flow/part/11_detail_route.tcl $(ROUTE_COMMON)
	$(call stage_env,$<,$@) $(call layout,flow/part/11_detail_route.tcl,$(PART_BUILD)/11_detail_route.log)

$(PART_FINAL)/$(PART).odb: $(PART_BUILD)/11_detail_route.odb flow/part/12_finish.tcl $(ROUTE_COMMON)
	mkdir -p $(PART_FINAL)
	$(call stage_env,$<,$@) $(call layout,flow/part/12_finish.tcl,$(PART_BUILD)/12_finish.log)

# The GDS is streamed by KLayout from the final DEF, with the cells' layouts merged in and the
# platform's layer map. The SRAMs have no layout in the kit and stay as empty cells.
$(PART_FINAL)/$(PART).gds: $(PART_FINAL)/$(PART).odb flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$(PART_FINAL)/$(PART).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(PART_BUILD)/stream_gds.log 2>&1 || (tail -20 $(PART_BUILD)/stream_gds.log; exit 1)

# Extracted parasitics of the final partition, for the hand-off and flat timing
$(PART_FINAL)/$(PART).spef: $(PART_FINAL)/$(PART).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ $(call stage_env,$<,$<) $(call layout,flow/views/write_spef.tcl,$(PART_BUILD)/write_spef.log)

# Pictures of the placed partition and of its congestion, drawn by OpenROAD from the DEF. The
# heat map is filled only in the viewer's own mode, so openroad runs with -gui, offscreen. The
# PNGs are written again with a palette of 32 colours, which keeps them under 400 KB.
PART_IMAGES := doc/images/$(PART)_placed.png doc/images/$(PART)_congestion.png
part-images: $(PART_IMAGES)
$(PART_IMAGES) &: $(PART_BUILD)/7_cts.odb flow/part/image.tcl flow/part/settings.tcl
	mkdir -p $(PART_BUILD)/images doc/images
	DEF_FILE=$(PART_BUILD)/7_cts.def IMAGE_DIR=$(PART_BUILD)/images ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/part/image.tcl > $(PART_BUILD)/image.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/image.log; exit 1)
	for image in placed congestion; do \
	  convert $(PART_BUILD)/images/$$image.png -colors 32 PNG8:doc/images/$(PART)_$$image.png || exit 1; \
	done

# Checks of the placed partition
equivalence-part: $(PART_BUILD)/equivalence/passed
$(PART_BUILD)/equivalence/passed: $(PART_BUILD)/5_scan_stitch.odb scripts/drop_ports.py
	$(call equivalence,$(PART),$(PART_BUILD)/equivalence,$(PART_BUILD)/5_scan_stitch.v,$(PART_BUILD)/synth/stages,$(RTL_PART),scan_out)
	touch $@

check-floorplan: $(PART_BUILD)/5_scan_stitch.odb
	mkdir -p $(PART_BUILD)/reports
	$(PYTHON) scripts/check_floorplan.py --def $(PART_BUILD)/5_scan_stitch.def --settings flow/part/settings.tcl \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --report $(PART_BUILD)/reports/floorplan.txt

early-part: $(PART_BUILD)/5_scan_stitch.odb
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/5_scan_stitch.def -j $(THREADS)

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP_RELEASE).toml --early $(or $(TOP_PLACED_DEF),$(TOP_NETLIST)) -j $(THREADS) \
	  --out build/signoff/$(TOP_RELEASE).early

lint-signoff: lint-part lint-release14
# The benches pass and the RTL is frozen, so their mutants and coverage run too. Each run has a
# folder of its own, since runs side by side must not empty each other's.
lint-part:
	signoff run signoff/$(PART).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/$(PART).source

test-model:
	$(PYTHON) -m pytest -q tests

# The partition bench in the simulator, outside CI (sign-off runs the benches itself)
sim-part:
	mkdir -p $(PART_BUILD)/sim
	$(call simulate,sgm_part_tb,$(RTL_PART) $(wildcard models/fakeram*.v) tb/sgm_part_tb.sv,+test=workload +period_ns=1.0,$(PART_BUILD)/sim/workload.log)

# CI: sign-off's source checks of the partition and of the top's patched sources, the model, the
# partition through global placement with its checks, equivalence of that netlist, and the early
# sign-off of both levels
ci-part: place-global check-floorplan equivalence-part early-part

ci: lint-signoff test-model ci-part early-top

clean-part:
	rm -rf $(PART_BUILD)

-include flow/top/top.mk
-include $(sort $(wildcard mk/*.mk))

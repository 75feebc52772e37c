# sgm_engine layout with the partitions as abstracts: floorplan, power grid, placement, picture

TOP_NETLIST    ?= $(TOP_BUILD)/synth/$(TOP).v
TOP_PART_VIEWS ?= $(PART_BUILD)/views
TOP_PART_FINAL ?= $(PART_FINAL)
PART_LEF       ?= $(TOP_PART_VIEWS)/$(PART).lef
PART_LIB       ?= $(TOP_PART_VIEWS)/$(PART)_slow.lib
PART_FAST_LIB  ?= $(TOP_PART_VIEWS)/$(PART)_fast.lib
PLL_VIEWS   := views/sgm_pll.lef views/sgm_pll_slow.lib views/sgm_pll_typical.lib views/sgm_pll_fast.lib
TOP_SDCS    := $(wildcard constraints/$(TOP)/*.sdc)
TOP_FLOW    := $(wildcard flow/common/*.tcl) flow/top/settings.tcl flow/top/libraries.tcl tools/tools.mk

define top_env
DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) IN_DB=$(1) OUT_DB=$(2) \
BLOCK_LEFS="$(PART_LEF) views/sgm_pll.lef" BLOCK_LIBS="$(PART_LIB) views/sgm_pll_slow.lib" \
FAST_BLOCK_LIBS="$(PART_FAST_LIB) views/sgm_pll_fast.lib" SHIFT_SDC_FILE=constraints/$(TOP)/shift.sdc
endef

.PHONY: pll-views top-floorplan top-scan top-pdn top-place-global top-scan-stitch top-place-detail top-cts top-repair top-global-route top-detail-route top-finish top top-image top-ir-estimate early-top-placed

# PLL views, written from the analog figures
pll-views: $(PLL_VIEWS)
$(PLL_VIEWS) &: views/sgm_pll_views.py
	$(PYTHON) views/sgm_pll_views.py

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(PART_LEF) $(PART_LIB) $(PLL_VIEWS) flow/top/1_floorplan.tcl $(TOP_FLOW) $(TOP_SDCS)
	mkdir -p $(TOP_BUILD)
	$(call top_env,$<,$@) $(call layout,flow/top/1_floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_floorplan.odb flow/top/2_scan.tcl flow/common/scan_swap.tcl $(TOP_FLOW)
	$(call top_env,$<,$@) $(call layout,flow/top/2_scan.tcl,$(TOP_BUILD)/2_scan.log)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_scan.odb flow/top/3_pdn.tcl $(TOP_FLOW)
	$(call top_env,$<,$@) $(call layout,flow/top/3_pdn.tcl,$(TOP_BUILD)/3_pdn.log)

$(TOP_BUILD)/4_place_global.odb: $(TOP_BUILD)/3_pdn.odb flow/top/4_place_global.tcl $(TOP_FLOW) $(TOP_SDCS)
	$(call top_env,$<,$@) $(call layout,flow/top/4_place_global.tcl,$(TOP_BUILD)/4_place_global.log)

$(TOP_BUILD)/5_scan_stitch.odb: $(TOP_BUILD)/4_place_global.odb flow/top/5_scan_stitch.tcl $(TOP_FLOW) $(TOP_SDCS)
	$(call top_env,$<,$@) $(call layout,flow/top/5_scan_stitch.tcl,$(TOP_BUILD)/5_scan_stitch.log)

$(TOP_BUILD)/6_place_detail.odb: $(TOP_BUILD)/5_scan_stitch.odb flow/top/6_place_detail.tcl $(TOP_FLOW) $(TOP_SDCS)
	$(call top_env,$<,$@) $(call layout,flow/top/6_place_detail.tcl,$(TOP_BUILD)/6_place_detail.log)

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place-global: $(TOP_BUILD)/4_place_global.odb
$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/6_place_detail.odb flow/top/7_cts.tcl flow/top/tree_settings.tcl $(TOP_FLOW) $(TOP_SDCS)
	$(call top_env,$<,$@) $(call layout,flow/top/7_cts.tcl,$(TOP_BUILD)/7_cts.log)

# Behind the tree: repair at SS and FF, global and detailed route, fill, the final database and GDS
TOP_ROUTE := $(TOP_FLOW) flow/top/route_settings.tcl flow/top/route_timing.tcl tools/route_hooks.tcl $(TOP_SDCS) $(PART_FAST_LIB) views/sgm_pll_fast.lib
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/7_cts.odb flow/top/8_repair.tcl $(TOP_ROUTE)
	$(call top_env,$<,$@) $(call layout,flow/top/8_repair.tcl,$(TOP_BUILD)/8_repair.log)

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/8_repair.odb flow/top/9_global_route.tcl $(TOP_ROUTE)
	$(call top_env,$<,$@) $(call layout,flow/top/9_global_route.tcl,$(TOP_BUILD)/9_global_route.log)

$(TOP_BUILD)/10_detail_route.odb: private THREADS := $(ROUTE_THREADS)
$(TOP_BUILD)/10_detail_route.odb: $(TOP_BUILD)/9_global_route.odb flow/top/10_detail_route.tcl $(TOP_ROUTE)
	$(call top_env,$<,$@) $(call layout,flow/top/10_detail_route.tcl,$(TOP_BUILD)/10_detail_route.log)

$(TOP_FINAL)/$(TOP).odb: $(TOP_BUILD)/10_detail_route.odb flow/top/11_finish.tcl flow/eco/finish_timing.tcl $(TOP_ROUTE)
	mkdir -p $(TOP_FINAL)
	$(call top_env,$<,$@) $(call layout,flow/top/11_finish.tcl,$(TOP_BUILD)/11_finish.log)

# The GDS merges the partition's own GDS and the kit's cells into the top's DEF. The PLL is a
# black box without a layout, and stays an empty cell like the SRAMs inside the partitions.
$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).odb $(TOP_PART_FINAL)/$(PART).gds flow/part/stream_gds.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_LEF) views/sgm_pll.lef" CELL_GDS="$(CELL_GDS) $(TOP_PART_FINAL)/$(PART).gds" \
	EMPTY_CELLS="fakeram sgm_pll" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF_FILE=$(TOP_FINAL)/$(TOP).def GDS_FILE=$@ \
	  klayout -zz -r flow/part/stream_gds.py > $(TOP_BUILD)/stream_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/stream_gds.log; exit 1)

$(TOP_FINAL)/$(TOP).spef: $(TOP_FINAL)/$(TOP).odb flow/views/write_spef.tcl
	OUT_SPEF=$@ $(call top_env,$<,$<) $(call layout,flow/views/write_spef.tcl,$(TOP_BUILD)/write_spef.log)

top-repair: $(TOP_BUILD)/8_repair.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-detail-route: $(TOP_BUILD)/10_detail_route.odb
top-finish: $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).spef

top-scan-stitch: $(TOP_BUILD)/5_scan_stitch.odb
top-place-detail: $(TOP_BUILD)/6_place_detail.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top: top-place-detail

# Pictures of the released top (TOP_RELEASE_FINAL), drawn from its merged GDS so that the partitions
# show their cells and SRAMs: full size and the README's small copy
TOP_IMAGE       := doc/images/$(TOP)_layout.png
TOP_SMALL_IMAGE := doc/images/$(TOP)_small.png
top-image: $(TOP_IMAGE)
$(TOP_IMAGE): $(TOP_RELEASE_FINAL)/$(TOP).gds scripts/draw_layout.py
	mkdir -p $(dir $@)
	GDS_FILE=$(TOP_RELEASE_FINAL)/$(TOP).gds IMAGE=$@ LEFS="$(MACRO_LEFS) views/sgm_pll.lef" \
	  klayout -zz -r scripts/draw_layout.py > $(TOP_BUILD)/image.log 2>&1 || (tail -20 $(TOP_BUILD)/image.log; exit 1)
	convert $@ -resize 640x -colors 64 PNG8:$(TOP_SMALL_IMAGE)
	convert $@ -colors 64 PNG8:$@

# Static drop of the placed top from the assumed bumps, an estimate ahead of sign-off
top-ir-estimate: $(TOP_BUILD)/6_place_detail.odb flow/top/ir_estimate.tcl
	$(call top_env,$<,$<) $(call layout,flow/top/ir_estimate.tcl,$(TOP_BUILD)/ir_estimate.log)
	grep -A9 "IR report" $(TOP_BUILD)/ir_estimate.log

# Early sign-off of the placed top
early-top-placed: $(TOP_BUILD)/6_place_detail.odb
	signoff run signoff/$(TOP_RELEASE).toml --early $(TOP_BUILD)/6_place_detail.def --out build/signoff/$(TOP_RELEASE).early

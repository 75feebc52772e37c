# sgm_engine layout with the partitions as abstracts

TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP).v
PART_VIEWS  ?= $(PART_BUILD)/views
PART_LEF    ?= $(PART_VIEWS)/$(PART).lef
PART_LIB    ?= $(PART_VIEWS)/$(PART)_slow.lib
PLL_VIEWS   := views/sgm_pll.lef views/sgm_pll_slow.lib views/sgm_pll_typical.lib views/sgm_pll_fast.lib
TOP_SDCS    := $(wildcard constraints/$(TOP)/*.sdc)
TOP_FLOW    := $(wildcard flow/common/*.tcl) flow/top/settings.tcl flow/top/libraries.tcl tools/tools.mk

define top_env
DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC) IN_DB=$(1) OUT_DB=$(2) \
BLOCK_LEFS="$(PART_LEF) views/sgm_pll.lef" BLOCK_LIBS="$(PART_LIB) views/sgm_pll_slow.lib"
endef

.PHONY: pll-views top-floorplan

# PLL views, written from the analog figures
pll-views: $(PLL_VIEWS)
$(PLL_VIEWS) &: views/sgm_pll_views.py
	$(PYTHON) views/sgm_pll_views.py

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(PART_LEF) $(PART_LIB) $(PLL_VIEWS) flow/top/1_floorplan.tcl $(TOP_FLOW) $(TOP_SDCS)
	mkdir -p $(TOP_BUILD)
	$(call top_env,$<,$@) $(call layout,flow/top/1_floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

top-floorplan: $(TOP_BUILD)/1_floorplan.odb

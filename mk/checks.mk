# Checks of the engine across both levels, one session at a time (make -k shows every verdict)

ifndef CHECKS_MK
CHECKS_MK := 1

CHECKS_BUILD        ?= build/checks

# Inputs
CHECK_TOP_NETLIST   ?= $(TOP_RELEASE_FINAL)/$(TOP).v
CHECK_TOP_SPEF      ?= $(TOP_RELEASE_FINAL)/$(TOP).spef
CHECK_TOP_DEF       ?= $(TOP_RELEASE_FINAL)/$(TOP).def
CHECK_PART_NETLIST  ?= $(PART_RELEASE_FINAL)/$(PART).v
CHECK_PART_SPEF     ?= $(PART_RELEASE_FINAL)/$(PART).spef
CHECK_PART_DEF      ?= $(PART_RELEASE_FINAL)/$(PART).def
CHECK_PART_LEF      ?= $(PART_RELEASE_VIEWS)/$(PART).lef
CHECK_PART_LIB      ?= $(PART_RELEASE_VIEWS)/$(PART)_slow.lib
CHECK_PLL_LEF       ?= views/sgm_pll.lef
CHECK_PLL_LIB_ss    ?= views/sgm_pll_slow.lib
CHECK_PLL_LIB_ff    ?= views/sgm_pll_fast.lib
CHECK_PART_SIGNOFF  ?= build/signoff/$(PART_RELEASE)/report.json
CHECK_TOP_SIGNOFF   ?= build/signoff/$(TOP_RELEASE)/report.json
CHECK_PARTS         ?= u_part_nw u_part_sw u_part_ne u_part_se
CHECK_MODES         ?= func shift
CHECK_CORNERS       ?= ss ff
CHECK_LIBS_ss        = $(SLOW_LIBS) $(MACRO_LIBS) $(CHECK_PLL_LIB_ss)
CHECK_LIBS_ff        = $(FAST_LIBS) $(MACRO_LIBS) $(CHECK_PLL_LIB_ff)

# The functional SDC scales the bridge's tree by the corner that sign-off names, so the sessions name it too.
CHECK_ROLE_ss       := slow
CHECK_ROLE_ff       := fast

# Constraints of a mode at the top: the 1.0 file, then the release's own additions (TOP_RELEASE_SDC).
# The flows read one file, so where a release adds to a mode the two are joined into one under
# $(CHECKS_BUILD).
top_mode_sdcs = constraints/$(TOP)/$(1).sdc $(if $(TOP_RELEASE_SDC),$(wildcard $(TOP_RELEASE_SDC)/$(1).sdc))
top_mode_sdc  = $(strip $(if $(word 2,$(call top_mode_sdcs,$(1))),$(CHECKS_BUILD)/constraints/$(TOP_RELEASE)_$(1).sdc,$(call top_mode_sdcs,$(1))))

$(CHECKS_BUILD)/constraints/$(TOP_RELEASE)_%.sdc: constraints/$(TOP)/%.sdc $(TOP_RELEASE_SDC)/%.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Targets of the requirements and the plan
INSERTION_LIMIT_PS  := 595
SKEW_LIMIT_PS       := 100
EXPORTED_LIMIT_PS   := 120
BRIDGE_TREE_PS      := 460
UTILIZATION_PCT     := 50 56
ASPECT_RANGE        := 1.1 1.3
CHANNEL_LIMIT_UM    := 12
SLVT_LIMIT_PCT      := 28
PART_DROP_PCT       := 1
TOP_DROP_PCT        := 2
PLL_DROP_PCT        := 2
CORE_DROP_PCT       := 3

FLAT_DIR      := $(CHECKS_BUILD)/flat
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-$(mode)-$(corner)))
CHECK_LEFS     = $(CELL_LEFS) $(MACRO_LEFS) $(CHECK_PART_LEF) $(CHECK_PLL_LEF)

.PHONY: checks check-flat-timing check-insertion check-partition-floorplan check-slvt check-ir-split \
        flat-sessions $(FLAT_SESSIONS) placed-top-views

checks: check-flat-timing check-insertion check-partition-floorplan check-slvt check-ir-split

# One session for each mode and corner, with one corner's Liberty loaded
flat-sessions: $(FLAT_SESSIONS)
$(FLAT_SESSIONS): flat-%: $(foreach mode,$(CHECK_MODES),$(call top_mode_sdc,$(mode)))
	rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)
	DESIGN=$(TOP) PART=$(PART) TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
	PART_NETLIST=$(CHECK_PART_NETLIST) PART_SPEF=$(CHECK_PART_SPEF) \
	SDC_FILE=$(call top_mode_sdc,$(firstword $(subst -, ,$*))) \
	CHECK_LIBS="$(CHECK_LIBS_$(lastword $(subst -, ,$*)))" SIGNOFF_ROLE=$(CHECK_ROLE_$(lastword $(subst -, ,$*))) \
	CHECK_DIR=$(FLAT_DIR)/$* \
	CHECK_CLOCK=core_clk CHECK_EXPORTED_PORT=core_clk_out CHECK_PART_CLOCK_PIN=clk CHECK_SRAMS="$(MACROS)" \
	  $(call layout,flow/check/flat_timing.tcl,$(FLAT_DIR)/$*.log)

check-flat-timing: flat-sessions
	$(PYTHON) scripts/check_flat_timing.py --sessions $(FLAT_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	  --parts $(CHECK_PARTS) --bridge-mode func --report $(CHECKS_BUILD)/flat_timing.txt

check-insertion: flat-sessions
	$(PYTHON) scripts/check_insertion.py --sessions $(FLAT_DIR) --modes $(CHECK_MODES) --slow ss --corners $(CHECK_CORNERS) \
	  --parts $(CHECK_PARTS) --clock core_clk --exported-port core_clk_out --bridge-mode func --bridge-clock bridge_clk \
	  --limit-ps $(INSERTION_LIMIT_PS) --skew-ps $(SKEW_LIMIT_PS) --exported-ps $(EXPORTED_LIMIT_PS) --bridge-tree-ps $(BRIDGE_TREE_PS) --report $(CHECKS_BUILD)/insertion.txt

check-partition-floorplan:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_partition_floorplan.py --top-def $(CHECK_TOP_DEF) --part-def $(CHECK_PART_DEF) \
	  --part $(PART) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --utilization-pct $(UTILIZATION_PCT) \
	  --aspect $(ASPECT_RANGE) --channel-um $(CHANNEL_LIMIT_UM) --report $(CHECKS_BUILD)/partition_floorplan.txt

check-slvt:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_slvt.py --top-def $(CHECK_TOP_DEF) --part-def $(CHECK_PART_DEF) --part $(PART) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --limit-pct $(SLVT_LIMIT_PCT) --report $(CHECKS_BUILD)/slvt.txt

check-ir-split:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_ir_split.py --part-signoff $(CHECK_PART_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) \
	  --part-pct $(PART_DROP_PCT) --top-pct $(TOP_DROP_PCT) --pll-pct $(PLL_DROP_PCT) --core-pct $(CORE_DROP_PCT) \
	  --report $(CHECKS_BUILD)/ir_split.txt

# Netlist and estimated SPEF of the placed top, for a run of the checks ahead of its routing:
#   make placed-top-views, then checks with CHECK_TOP_NETLIST, CHECK_TOP_SPEF and CHECK_TOP_DEF
#   pointing at $(CHECKS_BUILD)/placed and the placed DEF
PLACED_TOP_DB ?= $(TOP_BUILD)/6_place_detail.odb
placed-top-views:
	mkdir -p $(CHECKS_BUILD)/placed
	IN_DB=$(PLACED_TOP_DB) OUT_NETLIST=$(CHECKS_BUILD)/placed/$(TOP).v OUT_SPEF=$(CHECKS_BUILD)/placed/$(TOP).spef \
	BLOCK_LIBS="$(CHECK_PART_LIB) $(CHECK_PLL_LIB_ss)" \
	  $(call layout,flow/check/placed_top.tcl,$(CHECKS_BUILD)/placed/placed_top.log)

endif

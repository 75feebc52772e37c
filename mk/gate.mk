# Gate-level simulations of the final netlists: scan shift through every chain, and the control
# outputs after reset

ifndef GATE_MK_LOADED
GATE_MK_LOADED := 1

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
PYTHON       ?= python3
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/sim.mk

GATE_BUILD        ?= build/gate
TOP_RELEASE_FINAL  ?= build/top_spares/final
PART_RELEASE_FINAL ?= build/part_spares/final
GATE_PART_NETLIST ?= $(PART_RELEASE_FINAL)/sgm_part.v
GATE_TOP_NETLIST  ?= $(TOP_RELEASE_FINAL)/sgm_engine.v
GATE_XCHECK_ARGS  ?=

# The kit has Verilog models of its regular threshold cells only, so the other flavours get shims.
GATE_CELL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
GATE_CELL_MODELS := $(sort $(wildcard $(GATE_CELL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(GATE_CELL_DIR)/empty.v)
GATE_SHIMS       := $(GATE_BUILD)/cells/threshold_shims.v
GATE_MACROS      := models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeram7_64x256.v
GATE_PLL         := models/sgm_pll_env.sv models/sgm_pll.v

# The netlists are read, never made here, so the layout stages that write them never run from these
# targets. Every target runs again on each call.
.PHONY: gate-sims scan-sim-part scan-sim-top xcheck-part xcheck-top gate-shims

# One simulation at a time, since each takes the thread budget
.NOTPARALLEL: gate-sims
gate-sims: scan-sim-part scan-sim-top xcheck-part xcheck-top

gate-shims:
	test -n "$(GATE_CELL_MODELS)" || (echo "no cell models in $(GATE_CELL_DIR)"; exit 1)
	mkdir -p $(dir $(GATE_SHIMS))
	$(PYTHON) scripts/gate_sim.py cells $(foreach model,$(GATE_CELL_MODELS),--model $(model)) \
	  --out $(GATE_SHIMS).$$$$ && mv $(GATE_SHIMS).$$$$ $(GATE_SHIMS)

gate_sources = $(GATE_SHIMS) $(GATE_MACROS) $(if $(filter top,$(1)),$(GATE_PLL)) $(2)
gate_have    = $(foreach netlist,$(1),(test -s $(netlist) || (echo "no netlist $(netlist)"; exit 1)) &&) true

# Scan shift: trace the chains, shift a random sequence through all of them at once, and compare
# each scan_out with its traced length and polarity. What the trace finds wrong (a chain that ends
# on a synchronizer, flops on no chain) fails the check too, after the simulation of the rest.
#   $(call gate_scan,level,top,netlists,folder)
define gate_scan
	rm -rf $(4) && mkdir -p $(4)
	$(call gate_have,$(3))
	$(PYTHON) scripts/scan_chains.py $(foreach netlist,$(3),--netlist $(netlist)) \
	  $(foreach model,$(GATE_CELL_MODELS) $(GATE_MACROS) $(GATE_PLL),--model $(model)) \
	  --top $(2) --json $(4)/chains.json --report $(4)/chains.txt > $(4)/chains.log 2>&1 \
	  || test -s $(4)/chains.json || (cat $(4)/chains.log; exit 1)
	$(PYTHON) scripts/gate_sim.py scan-bench --level $(1) --chains $(4)/chains.json \
	  --netlist $(firstword $(3)) --out $(4)/gate_scan_tb.sv --stimulus $(4)/stimulus.hex
	date +%s.%N > $(4)/started
	$(call gate_simulate,gate_scan_tb,$(GATE_CELL_MODELS),$(call gate_sources,$(1),$(3) $(4)/gate_scan_tb.sv),$\
	  +stimulus=$(abspath $(4)/stimulus.hex),$(4)/sim.log)
	$(PYTHON) scripts/gate_sim.py scan-check --chains $(4)/chains.json --stimulus $(4)/stimulus.hex \
	  --log $(4)/sim.log --started $(4)/started --report $(4)/report.txt
endef

# Reset: every control output known from a few cycles into reset until some hundreds after it
#   $(call gate_xcheck,level,top,netlists,folder,plusargs)
define gate_xcheck
	rm -rf $(4) && mkdir -p $(4)
	$(call gate_have,$(3))
	$(PYTHON) scripts/gate_sim.py xcheck-bench --level $(1) --netlist $(firstword $(3)) \
	  --out $(4)/gate_xcheck_tb.sv
	date +%s.%N > $(4)/started
	$(call gate_simulate,gate_xcheck_tb,$(GATE_CELL_MODELS),$(call gate_sources,$(1),$(3) $(4)/gate_xcheck_tb.sv),$\
	  $(5),$(4)/sim.log)
	$(PYTHON) scripts/gate_sim.py xcheck-check --level $(1) $(foreach netlist,$(3),--netlist $(netlist)) \
	  --log $(4)/sim.log --started $(4)/started --plusargs "$(5)" --report $(4)/report.txt
endef

scan-sim-part: gate-shims
	$(call gate_scan,part,sgm_part,$(GATE_PART_NETLIST),$(GATE_BUILD)/part/scan)

scan-sim-top: gate-shims
	$(call gate_scan,top,sgm_engine,$(GATE_TOP_NETLIST) $(GATE_PART_NETLIST),$(GATE_BUILD)/top/scan)

xcheck-part: gate-shims
	$(call gate_xcheck,part,sgm_part,$(GATE_PART_NETLIST),$(GATE_BUILD)/part/xcheck,$(GATE_XCHECK_ARGS))

xcheck-top: gate-shims
	$(call gate_xcheck,top,sgm_engine,$(GATE_TOP_NETLIST) $(GATE_PART_NETLIST),$(GATE_BUILD)/top/xcheck,$\
	  $(GATE_XCHECK_ARGS))

endif

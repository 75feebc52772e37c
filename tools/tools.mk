# Commands and options of the installed tools; the Makefile names only the macros below.

empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis: gatesyn, by tools/synth.tcl
#   $(call synthesize,top,out_dir,sdc,sources,black_boxes,extra_libs)
SYNTH_EFFORT ?= medium
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(6)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)
endef

# Layout: laypnr runs one stage script of flow/; the stage's inputs come through the environment.
#   $(call layout,script,log)
define layout
	laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || (tail -40 $(2); exit 1)
endef

# Equivalence: gatesyn writes the reference, eqcheck proves the placed netlist against it.
# The checker refuses links and inputs in its own folder, so it runs in the real path with
# its inputs one folder below.
#   $(call equivalence,top,work_dir,netlist,stages_dir,sources,removed_ports)
EQ_BUDGET_S ?= 1800
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(1) --threads $(THREADS) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) \
	  > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	$(PYTHON) scripts/drop_ports.py --top $(1) $(foreach port,$(6),--port $(port)) $(3) $(2)/in/netlist.v
	cp -r $(4) $(2)/in/stages
	cd $$(realpath $(2)) && printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  > job.yaml && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || (tail -30 eqcheck.log; exit 1)
endef

# Simulation: poppy, in four states; the kit's sequential cell models give the clock gate.
#   $(call simulate,top,sources,plusargs,log)
define simulate
	poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) --timescale 1ns/1ps \
	  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(2) $(3) > $(4) 2>&1 \
	  || (tail -20 $(4); exit 1)
endef

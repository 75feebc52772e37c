# Hand-off views of both levels and the PLL, and the whole sign-off from a clean checkout

# Read once, whether through the Makefile's includes or on make's command line as well
ifndef handoff_mk
handoff_mk := 1

# The top's spare list takes its layout and used list from the spare checks, so they are read first.
include mk/spare_checks.mk

PLL           := sgm_pll
TOP_FINAL     ?= $(TOP_BUILD)/final
HANDOFF       := build/handoff
HANDOFF_LOGS  := $(HANDOFF)/logs
PART_HANDOFF  := $(HANDOFF)/$(PART)
TOP_HANDOFF   := $(HANDOFF)/$(TOP)
PLL_HANDOFF   := $(HANDOFF)/$(PLL)
VIEW_CORNERS  := slow typical fast
MODES         := func shift

# Sign-off configuration and run of each level, at the top those of its release
level_config_$(PART)  = signoff/$(PART_RELEASE).toml
level_config_$(TOP)   = signoff/$(TOP_RELEASE).toml
level_signoff_$(PART) = $(patsubst %/,%,$(dir $(CHECK_PART_SIGNOFF)))
level_signoff_$(TOP)  = $(patsubst %/,%,$(dir $(CHECK_TOP_SIGNOFF)))

# Libraries of one corner (slow, typical or fast): the cells, the SRAMs, and at the top the
# partition's and the PLL's views of that corner
part_corner_libs = $(call corner_libs,$(VIEW_CORNER_$(1))) $(MACRO_LIBS)
top_corner_libs  = $(call part_corner_libs,$(1)) $(PART_RELEASE_VIEWS)/$(PART)_$(1).lib views/$(PLL)_$(1).lib

# One SDC for each mode and corner, named LEVEL_MODE_CORNER.sdc, since sign-off reads each mode once
# a corner with the corner named, and the top's functional mode gives the bridge's tree a delay for
# each corner
MODE_CORNERS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)_%))
sdc_mode      = $(word 1,$(subst _, ,$(1)))
sdc_corner    = $(word 2,$(subst _, ,$(1)))

level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) $(MODE_CORNERS:%=_%.sdc))
# A release with spare groups lists them at each level, and ECO 2 keeps the top's groups.
PART_SPARE_LIST := $(if $(filter $(PART)_spares,$(PART_RELEASE)),$(PART_HANDOFF)/$(PART)_spares.csv)
TOP_SPARE_LIST  := $(if $(filter $(TOP)_spares $(TOP)_eco2 $(TOP)_r14,$(TOP_RELEASE)),$(TOP_HANDOFF)/$(TOP)_spares.csv)
PART_FILES  := $(call level_files,$(PART)) $(PART_SPARE_LIST)
TOP_FILES   := $(call level_files,$(TOP)) $(TOP_SPARE_LIST)
PLL_FILES   := $(addprefix $(PLL_HANDOFF)/,$(PLL).lef $(VIEW_CORNERS:%=$(PLL)_%.lib) $(PLL).v README.txt)

# Reports beside the views: budgets, drop and, at the top, flat timing of each session of make checks
FLAT_NAMES   := $(FLAT_SESSIONS:flat-%=%)
TIMING_FILES := $(foreach session,$(FLAT_NAMES),$(addprefix $(TOP_HANDOFF)/timing/$(session)/,summary.txt setup.rpt hold.rpt))
report_files  = $(HANDOFF)/$(1)/$(1)_budgets.txt $(addprefix $(HANDOFF)/$(1)/ir/$(1),_ir.txt _drop.png)
PART_REPORTS := $(call report_files,$(PART))
TOP_REPORTS  := $(call report_files,$(TOP)) $(TIMING_FILES)

# Words for the MANIFESTs
mode_words_func      := functional mode
mode_words_shift     := scan shift mode
corner_words_slow    := slow corner (SS)
corner_words_typical := typical corner (TT)
corner_words_fast    := fast corner (FF)
corner_words_ss      := slow corner (SS)
corner_words_ff      := fast corner (FF)
release_note_$(TOP)      := The top is that of release 1.0, signed off under signoff/$(TOP).toml.
release_note_$(TOP)_eco1 := The top is that of release 1.1, the routed top of release 1.0 with ECO 1. The ECO drives \
  bridge_rst_n through one AND gate of rst_n and the core's reset, so that the port follows rst_n in test mode. The \
  top is signed off under signoff/$(TOP)_eco1.toml.
release_note_$(TOP)_spares := The top is that of release 1.2, the top of release 1.1 with spare groups in the spine, \
  and holds the partition of release 1.2. The top is signed off under signoff/$(TOP)_spares.toml.
release_note_$(TOP)_eco2 := The top is that of release 1.3, the top of release 1.2 with ECO 2 made in the metal and \
  via layers alone on spare cells of the spine. A read beat whose rd_axi_rlast disagrees with the read master's own \
  count of the burst is a read error. The used spares are marked in the spare list. The top holds the partition of \
  release 1.2 and is signed off under signoff/$(TOP)_eco2.toml.
release_note_$(TOP)_r14 := The top is that of release 1.4, laid out again from the RTL of release 1.3 with the \
  repairs of 1.4 and the PLL drawn 48 um wide and 36 um tall, with spare groups in the spine. It holds the partition \
  of release 1.2 and is signed off under signoff/$(TOP)_r14.toml.
release_note_$(PART)        := The partition is that of release 1.0, signed off under signoff/$(PART).toml.
release_note_$(PART)_spares := The partition is that of release 1.2, the routed partition of release 1.0 with spare \
  groups. It is signed off under signoff/$(PART)_spares.toml.
HANDOFF_NOTE := Names give the mode and the corner: func is the functional mode (core_clk at 1 GHz) and shift \
  the scan shift mode (core_clk and hclk at 100 MHz); slow, typical and fast are the kit's SS, TT and FF libraries, \
  which the flat timing sessions name ss and ff.

.PHONY: handoff handoff-part handoff-top handoff-pll budgets-doc signoff

handoff: handoff-part handoff-pll handoff-top

# The hand-off takes each level's layout as it stands and never rebuilds it: a folder is refused
# while that layout is older than its sources (make finish views, top-spares-finish or signoff first).
handoff_level_part  := $(PART)
handoff_level_top   := $(TOP)
handoff_level_pll   := $(PLL)
handoff_layout_part := $(addprefix $(PART_RELEASE_FINAL)/$(PART),.odb .gds .v .spef) $(PART_RELEASE_VIEWS)/$(PART).lef \
                       $(VIEW_CORNERS:%=$(PART_RELEASE_VIEWS)/$(PART)_%.lib)
handoff_layout_top  := $(addprefix $(TOP_RELEASE_FINAL)/$(TOP),.odb .gds .v .spef)
handoff_layout_pll  := views/$(PLL).lef $(VIEW_CORNERS:%=views/$(PLL)_%.lib)

# Lines that name $(MAKE) run even under make -n, so they hold nothing but make itself.
handoff-part handoff-top handoff-pll: handoff-%:
	@$(MAKE) -q $(handoff_layout_$*) || $(MAKE) handoff-refused-$*
	$(MAKE) $(HANDOFF)/$(handoff_level_$*)/MANIFEST

handoff-refused-%:
	@echo "handoff-$*: $(handoff_layout_$*) must be built first"; exit 1

# Partition
# Layout, netlist and parasitics of the final database, and the views that the top was built with
$(addprefix $(PART_HANDOFF)/$(PART),.gds .v .spef): $(PART_HANDOFF)/%: $(PART_RELEASE_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(PART_HANDOFF)/$(PART),.lef $(VIEW_CORNERS:%=_%.lib)): $(PART_HANDOFF)/%: $(PART_RELEASE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(PART_HANDOFF)/$(PART)_%.sdc: $(PART_RELEASE_FINAL)/$(PART).odb $(PART_RELEASE_FINAL)/$(PART).spef flow/handoff/sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(call part_corner_libs,$(call sdc_corner,$*))" SIGNOFF_ROLE=$(call sdc_corner,$*) \
	IN_DB=$< SPEF_FILE=$(PART_RELEASE_FINAL)/$(PART).spef SDC_FILE=constraints/$(PART)/$(call sdc_mode,$*).sdc OUT_SDC=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(PART)_$*_sdc.log)

$(PART_HANDOFF)/MANIFEST: $(PART_FILES) $(PART_REPORTS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --title "$(PART) hand-off views" --note "$(release_note_$(PART_RELEASE)) $(HANDOFF_NOTE)" \
	  --about $(PART).gds "layout of the routed partition, every layer, with the SRAMs as empty cells" \
	  --about $(PART).lef "abstract for the top's placement and routing: pins, blockages and the via cuts near the edge" \
	  --about $(PART).v "netlist of the routed partition" \
	  --about $(PART).spef "extracted parasitics of the routed partition, one extraction for every corner" \
	  $(foreach corner,$(VIEW_CORNERS),--about $(PART)_$(corner).lib \
	    "timing view, $(mode_words_func), $(corner_words_$(corner))") \
	  $(foreach stem,$(MODE_CORNERS),--about $(PART)_$(stem).sdc \
	    "constraints, $(mode_words_$(call sdc_mode,$(stem))), $(corner_words_$(call sdc_corner,$(stem)))") \
	  $(call report_about,$(PART)) \
	  $(call report_origins,$(PART)) \
	  $(if $(PART_SPARE_LIST),$(call spare_manifest,$(PART),$(PART_RELEASE_FINAL))) \
	  $(foreach suffix,.gds .v .spef,--origin $(PART)$(suffix) $(PART_RELEASE_FINAL)/$(PART)$(suffix)) \
	  --origin $(PART).lef "$(PART_RELEASE_VIEWS)/$(PART).lef, written by flow/part/8_views.tcl" \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(PART)_$(corner).lib \
	    "$(PART_RELEASE_VIEWS)/$(PART)_$(corner).lib, written by flow/part/8_views.tcl in a session of its own") \
	  $(foreach stem,$(MODE_CORNERS),--origin $(PART)_$(stem).sdc \
	    "write_sdc of constraints/$(PART)/$(call sdc_mode,$(stem)).sdc at the $(call sdc_corner,$(stem)) corner")

# Top
# The release's layout (TOP_RELEASE_FINAL) and constraints
$(addprefix $(TOP_HANDOFF)/$(TOP),.gds .v .spef): $(TOP_HANDOFF)/%: $(TOP_RELEASE_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_RELEASE_FINAL)/$(TOP).odb flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN_DB=$< OUT_LEF=$@ $(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(TOP)_lef.log)

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_RELEASE_FINAL)/$(TOP).odb $(TOP_RELEASE_FINAL)/$(TOP).spef $(PART_RELEASE_VIEWS)/$(PART)_%.lib \
                             views/$(PLL)_%.lib $(call top_mode_sdc,func) flow/handoff/timing_model.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=$* DESIGN=$(TOP) VIEW_LIBS="$(call top_corner_libs,$*)" SIGNOFF_ROLE=$* IN_DB=$< SPEF_FILE=$(TOP_RELEASE_FINAL)/$(TOP).spef \
	SDC_FILE=$(call top_mode_sdc,func) OUT_LIB=$@ READ_SDC=$(HANDOFF_LOGS)/$(TOP)_$*_read.sdc \
	  $(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/$(TOP)_$*_lib.log)

$(TOP_HANDOFF)/$(TOP)_%.sdc: $(TOP_RELEASE_FINAL)/$(TOP).odb $(TOP_RELEASE_FINAL)/$(TOP).spef flow/handoff/sdc.tcl \
                             $(VIEW_CORNERS:%=$(PART_RELEASE_VIEWS)/$(PART)_%.lib) $(foreach mode,$(MODES),$(call top_mode_sdc,$(mode)))
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(call top_corner_libs,$(call sdc_corner,$*))" SIGNOFF_ROLE=$(call sdc_corner,$*) \
	IN_DB=$< SPEF_FILE=$(TOP_RELEASE_FINAL)/$(TOP).spef SDC_FILE=$(call top_mode_sdc,$(call sdc_mode,$*)) OUT_SDC=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(TOP)_$*_sdc.log)

$(TOP_HANDOFF)/MANIFEST: $(TOP_FILES) $(TOP_REPORTS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --title "$(TOP) hand-off views" --note "$(release_note_$(TOP_RELEASE))" \
	  --note "$(HANDOFF_NOTE)" \
	  --about $(TOP).gds "layout of the engine, every layer, with the partitions merged in and the SRAMs and the PLL as empty cells" \
	  --about $(TOP).lef "abstract of the engine for the SoC: pins, with the wires within 2 um of the edge as drawn" \
	  --about $(TOP).v "netlist of the routed top, with the partitions and the PLL as instances" \
	  --about $(TOP).spef "extracted parasitics of the routed top, without the partitions' own" \
	  $(foreach corner,$(VIEW_CORNERS),--about $(TOP)_$(corner).lib \
	    "timing view of the hclk ports, $(mode_words_func), $(corner_words_$(corner))") \
	  $(foreach stem,$(MODE_CORNERS),--about $(TOP)_$(stem).sdc \
	    "constraints, $(mode_words_$(call sdc_mode,$(stem))), $(corner_words_$(call sdc_corner,$(stem)))") \
	  $(call report_about,$(TOP)) \
	  $(call report_origins,$(TOP)) \
	  $(if $(TOP_SPARE_LIST),$(call spare_manifest,$(TOP),$(TOP_RELEASE_FINAL),$(TOP_SPARES_USED))) \
	  $(foreach session,$(FLAT_NAMES),$(call timing_manifest,$(session),$(firstword $(subst -, ,$(session))),$(lastword $(subst -, ,$(session))))) \
	  $(foreach suffix,.gds .v .spef,--origin $(TOP)$(suffix) $(TOP_RELEASE_FINAL)/$(TOP)$(suffix)) \
	  --origin $(TOP).lef "write_abstract_lef of $(TOP_RELEASE_FINAL)/$(TOP).odb, by flow/handoff/abstract.tcl" \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(TOP)_$(corner).lib \
	    "write_timing_model of $(TOP_RELEASE_FINAL)/$(TOP).odb, by flow/handoff/timing_model.tcl in a session of its own") \
	  $(foreach stem,$(MODE_CORNERS),--origin $(TOP)_$(stem).sdc \
	    "write_sdc of $(subst $(space), and ,$(strip $(call top_mode_sdcs,$(call sdc_mode,$(stem))))) at the $(call sdc_corner,$(stem)) corner")

# Spare lists, from each level's final database, with the role of each spare that a change used
#   $(call spare_manifest,level,final,used_list)
spare_manifest = --about $(1)_spares.csv "spare cells for metal-only changes: instance, cell, group, location and \
orientation$(if $(3),$(comma) and the role of each used spare)" \
  --origin $(1)_spares.csv "scripts/spare_list.py, from $(2)/$(1).odb as flow/check/spare_dump.tcl reads it$(if $(3),$(comma) with the roles from $(3))"
#   $(call spare_list,database,list,used_list)
spare_list = $(call spare_dump,$(1),$(HANDOFF_LOGS)/$(notdir $(basename $(2))).dump) && \
  $(PYTHON) scripts/spare_list.py --dump $(HANDOFF_LOGS)/$(notdir $(basename $(2))).dump --layout $(1) \
  $(addprefix --used ,$(3)) --out $(2)
$(PART_HANDOFF)/$(PART)_spares.csv: $(release_final_$(PART)_spares)/$(PART).odb scripts/spare_list.py flow/check/spare_dump.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call spare_list,$<,$@)
$(TOP_HANDOFF)/$(TOP)_spares.csv: $(TOP_RELEASE_FINAL)/$(TOP).odb $(TOP_SPARES_USED) scripts/spare_list.py flow/check/spare_dump.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call spare_list,$<,$@,$(TOP_SPARES_USED))

# PLL
# A black box: its views as the top read them, and its simulation model in place of a netlist
$(addprefix $(PLL_HANDOFF)/,$(PLL).lef $(VIEW_CORNERS:%=$(PLL)_%.lib)): $(PLL_HANDOFF)/%: views/%
	mkdir -p $(@D)
	cp $< $@

$(PLL_HANDOFF)/$(PLL).v: models/$(PLL).v
	mkdir -p $(@D)
	cp $< $@

$(PLL_HANDOFF)/README.txt: mk/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' \
	  "$(PLL) is a black box in this design. The repository holds no layout, transistor netlist or" \
	  "parasitics of it, so this folder has no GDS and no SPEF, and it has no SDC either: the top's" \
	  "constraints time its pins." \
	  "" \
	  "$(PLL).lef and the three Liberty views are the ones the top was built with. They are written" \
	  "by views/$(PLL)_views.py. $(PLL).v is the behavioural simulation model (models/$(PLL).v)," \
	  "which stands in for a netlist." > $@

$(PLL_HANDOFF)/MANIFEST: $(PLL_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --title "$(PLL) hand-off views" \
	  --note "Names give the corner: slow, typical and fast are the corners of the kit's SS, TT and FF libraries." \
	  --about $(PLL).lef "abstract of the PLL as the top placed it" \
	  $(foreach corner,$(VIEW_CORNERS),--about $(PLL)_$(corner).lib "timing view, $(corner_words_$(corner))") \
	  --about $(PLL).v "behavioural simulation model, in place of a netlist" \
	  --about README.txt "why the folder has no GDS, SPEF or SDC" \
	  --origin $(PLL).lef views/$(PLL).lef \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(PLL)_$(corner).lib views/$(PLL)_$(corner).lib) \
	  --origin $(PLL).v "models/$(PLL).v, the simulation model" \
	  --origin README.txt "mk/handoff.mk"

# Budgets, flat timing and drop
# They are read from make checks and the two sign-off runs, which the hand-off never runs: a report that
# is missing stops it, and so does a flat timing session older than the layout files that it read.
# SIGNOFF_RUN names the run of the layout in build/, and make signoff names its own.
SIGNOFF_RUN  ?= build/ at $(shell git rev-parse --short HEAD)
FLAT_INPUTS  := $(foreach session,$(FLAT_NAMES),$(FLAT_DIR)/$(session)/inputs.rpt $(FLAT_DIR)/$(session)/summary.rpt)

budget_args = --part $(PART) --top $(TOP) --part-sdc $(filter %.sdc,$(PART_FILES)) --top-sdc $(filter %.sdc,$(TOP_FILES)) \
  --part-lef $(PART_HANDOFF)/$(PART).lef --top-lef $(TOP_HANDOFF)/$(TOP).lef \
  --part-constraints constraints/$(PART)/interface.sdc --part-def $(CHECK_PART_DEF) --top-def $(CHECK_TOP_DEF) \
  --part-config $(level_config_$(PART)) --top-config $(level_config_$(TOP)) \
  --part-signoff $(CHECK_PART_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) \
  --sessions $(FLAT_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) --parts $(CHECK_PARTS) \
  --insertion $(CHECKS_BUILD)/insertion.txt --insertion-session $(firstword $(FLAT_NAMES)) \
  --ir-split $(CHECKS_BUILD)/ir_split.txt --plan doc/plan.rst \
  --limit-ps $(INSERTION_LIMIT_PS) --skew-ps $(SKEW_LIMIT_PS) --exported-ps $(EXPORTED_LIMIT_PS) --run "$(SIGNOFF_RUN)"

$(PART_HANDOFF)/$(PART)_budgets.txt: $(filter %.sdc %.lef,$(PART_FILES)) constraints/$(PART)/interface.sdc \
                                     $(CHECK_PART_SIGNOFF) $(FLAT_INPUTS) scripts/handoff_budgets.py scripts/check_flat_timing.py
	$(PYTHON) scripts/handoff_budgets.py $(budget_args) --part-out $@

$(TOP_HANDOFF)/$(TOP)_budgets.txt: $(filter %.sdc %.lef,$(TOP_FILES)) $(CHECK_PART_SIGNOFF) $(CHECK_TOP_SIGNOFF) \
                                   $(CHECKS_BUILD)/insertion.txt $(CHECKS_BUILD)/ir_split.txt doc/plan.rst \
                                   $(level_config_$(PART)) $(level_config_$(TOP)) scripts/handoff_budgets.py
	$(PYTHON) scripts/handoff_budgets.py $(budget_args) --top-out $@

# The budget tables of the integration notes, from the current build
budgets-doc: handoff-part handoff-top
	$(PYTHON) scripts/handoff_budgets.py $(budget_args) --doc doc/budgets.inc

# Drop of each rail from the sign-off run's voltage files, and a map of it
ir_args = --level $(1) --signoff $(patsubst %/,%,$(dir $(2))) --config $(level_config_$(1)) --def $(3) \
  --ir-split $(CHECKS_BUILD)/ir_split.txt --run "$(SIGNOFF_RUN)" --out $(HANDOFF)/$(1)/ir

$(addprefix $(PART_HANDOFF)/ir/$(PART),_ir.txt _drop.png) &: $(CHECK_PART_SIGNOFF) $(CHECKS_BUILD)/ir_split.txt \
                                                             $(level_config_$(PART)) scripts/handoff_ir.py
	$(PYTHON) scripts/handoff_ir.py $(call ir_args,$(PART),$(CHECK_PART_SIGNOFF),$(CHECK_PART_DEF)) --lef $(MACRO_LEFS)

$(addprefix $(TOP_HANDOFF)/ir/$(TOP),_ir.txt _drop.png) &: $(CHECK_TOP_SIGNOFF) $(CHECKS_BUILD)/ir_split.txt \
                                                           $(level_config_$(TOP)) scripts/handoff_ir.py
	$(PYTHON) scripts/handoff_ir.py $(call ir_args,$(TOP),$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_DEF)) \
	  --lef $(MACRO_LEFS) $(PART_RELEASE_VIEWS)/$(PART).lef views/$(PLL).lef

# Flat timing of each session: its summary, and its setup and hold paths as the check wrote them, each
# behind the session's inputs and the partitions' places
flat_current = for input in $$(awk '$$1 == "netlist" || $$1 == "parasitics" {print $$3}' $(FLAT_DIR)/$(1)/inputs.rpt); do \
  test $$input -ot $(FLAT_DIR)/$(1)/summary.rpt || { echo "$$input is newer than flat timing session $(1): make checks"; exit 1; }; done

$(TOP_HANDOFF)/timing/%/summary.txt: $(FLAT_DIR)/%/inputs.rpt $(FLAT_DIR)/%/summary.rpt
	mkdir -p $(@D)
	@$(call flat_current,$*)
	{ echo "Flat timing of $(TOP) with its partitions, session $* of make checks, on the layout of run $(SIGNOFF_RUN)"; \
	  echo; cat $^; } > $@

$(TOP_HANDOFF)/timing/%/setup.rpt $(TOP_HANDOFF)/timing/%/hold.rpt: $(FLAT_DIR)/%/inputs.rpt $(FLAT_DIR)/%/summary.rpt \
                                                                  $(FLAT_DIR)/%/setup.rpt $(FLAT_DIR)/%/hold.rpt
	mkdir -p $(@D)
	@$(call flat_current,$*)
	for check in setup hold; do \
	  { echo "Worst $$check paths of flat timing session $* (report_checks, ten a path group), on the layout of run $(SIGNOFF_RUN)"; \
	    echo; cat $(FLAT_DIR)/$*/inputs.rpt; echo; cat $(FLAT_DIR)/$*/$$check.rpt; } > $(@D)/$$check.rpt || exit 1; \
	done

# MANIFEST lines of the reports
budget_words_$(PART) := port budgets with their derivation, and the slack across the edge in the four placements
budget_words_$(TOP)  := port budgets, the bridge clock, insertion delay and skew, the drop split and the macro \
  power, each with its measured figure
report_about = --about $(1)_budgets.txt "$(budget_words_$(1))" \
  --about ir/$(1)_ir.txt "static drop of each rail with its worst place, the split across levels and the feed points, \
$(mode_words_func) with the power of the typical corner" \
  --about ir/$(1)_drop.png "drop map of each rail"
report_origins = --origin $(1)_budgets.txt "scripts/handoff_budgets.py, from this folder's SDC files and abstract, \
$(if $(filter $(PART),$(1)),constraints/$(PART)/interface.sdc and $(FLAT_DIR)/*/boundary_*.rpt,$(CHECKS_BUILD)/insertion.txt, \
$(CHECKS_BUILD)/ir_split.txt, doc/plan.rst, $(level_config_$(PART)), $(level_config_$(TOP)), $(CHECK_PART_SIGNOFF) \
and $(CHECK_TOP_SIGNOFF)) of run $(SIGNOFF_RUN)" \
  $(foreach file,ir/$(1)_ir.txt ir/$(1)_drop.png,--origin $(file) "scripts/handoff_ir.py, from \
$(level_signoff_$(1))/report.json and $(level_signoff_$(1))/ir/*.voltage.csv of run $(SIGNOFF_RUN), and \
$(CHECKS_BUILD)/ir_split.txt")
timing_manifest = --about timing/$(1)/summary.txt "flat timing, $(mode_words_$(2)), $(corner_words_$(3)): inputs, \
placements, worst and total slack, endpoints timed and failing" \
  --about timing/$(1)/setup.rpt "worst setup paths, $(mode_words_$(2)), $(corner_words_$(3))" \
  --about timing/$(1)/hold.rpt "worst hold paths, $(mode_words_$(2)), $(corner_words_$(3))" \
  --origin timing/$(1)/summary.txt "$(FLAT_DIR)/$(1)/inputs.rpt and summary.rpt, written by flow/check/flat_timing.tcl (make checks)" \
  --origin timing/$(1)/setup.rpt "$(FLAT_DIR)/$(1)/setup.rpt behind inputs.rpt, written by flow/check/flat_timing.tcl (make checks)" \
  --origin timing/$(1)/hold.rpt "$(FLAT_DIR)/$(1)/hold.rpt behind inputs.rpt, written by flow/check/flat_timing.tcl (make checks)"

# Whole sign-off
# Every step runs and is listed, even after a failure, and the target fails at the end if any
# step failed. A level whose build failed is neither signed off nor handed off, since its build
# folders would still hold an older layout.
SIGNOFF_OUT     := build/signoff
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/steps.txt

# The release's own builds, behind the 1.0 partition's and the top's layout flow: the spare stages
release_targets_$(TOP)_r14         := top-spares-finish
part_release_targets_$(PART)_spares := part-spares

# The steps run in a script, which calls make itself, since make runs every line that names $(MAKE)
# even under make -n, and a dry run would start the whole sign-off.
signoff:
	PART=$(PART) TOP=$(TOP) PART_RELEASE=$(PART_RELEASE) TOP_RELEASE=$(TOP_RELEASE) THREADS=$(THREADS) \
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_SUMMARY=$(SIGNOFF_SUMMARY) \
	PART_TARGETS="finish views $(PART_FINAL)/$(PART).spef" PART_RELEASE_TARGETS="$(part_release_targets_$(PART_RELEASE))" \
	TOP_TARGETS="$(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).spef" RELEASE_TARGETS="$(release_targets_$(TOP_RELEASE))" \
	  bash scripts/signoff_steps.sh

endif

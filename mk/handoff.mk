# Hand-off views of both levels and the PLL, and the whole sign-off from a clean checkout

# Read once, whether through the Makefile's includes or on make's command line as well
ifndef handoff_mk
handoff_mk := 1

PLL           := sgm_pll
TOP_FINAL     ?= $(TOP_BUILD)/final
HANDOFF       := build/handoff
HANDOFF_LOGS  := $(HANDOFF)/logs
PART_HANDOFF  := $(HANDOFF)/$(PART)
TOP_HANDOFF   := $(HANDOFF)/$(TOP)
PLL_HANDOFF   := $(HANDOFF)/$(PLL)
VIEW_CORNERS  := slow typical fast
MODES         := func shift

# Libraries of one corner (slow, typical or fast): the cells, the SRAMs, and at the top the
# partition's and the PLL's views of that corner
part_corner_libs = $(call corner_libs,$(VIEW_CORNER_$(1))) $(MACRO_LIBS)
top_corner_libs  = $(call part_corner_libs,$(1)) $(PART_VIEWS)/$(PART)_$(1).lib views/$(PLL)_$(1).lib

# One SDC for each mode and corner, named LEVEL_MODE_CORNER.sdc, since sign-off reads each mode once
# a corner with the corner named, and the top's functional mode gives the bridge's tree a delay for
# each corner
MODE_CORNERS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)_%))
sdc_mode      = $(word 1,$(subst _, ,$(1)))
sdc_corner    = $(word 2,$(subst _, ,$(1)))

level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) $(MODE_CORNERS:%=_%.sdc))
PART_FILES  := $(call level_files,$(PART))
TOP_FILES   := $(call level_files,$(TOP))
PLL_FILES   := $(addprefix $(PLL_HANDOFF)/,$(PLL).lef $(VIEW_CORNERS:%=$(PLL)_%.lib) $(PLL).v README.txt)

.PHONY: handoff handoff-part handoff-top handoff-pll signoff

handoff: handoff-part handoff-pll handoff-top

# The hand-off takes each level's layout as it stands and never rebuilds it: a folder is refused
# while that layout is older than its sources (make finish views, top-finish or signoff first).
handoff_level_part  := $(PART)
handoff_level_top   := $(TOP)
handoff_level_pll   := $(PLL)
handoff_layout_part := $(addprefix $(PART_FINAL)/$(PART),.odb .gds .v .spef) $(PART_VIEWS)/$(PART).lef \
                       $(VIEW_CORNERS:%=$(PART_VIEWS)/$(PART)_%.lib)
handoff_layout_top  := $(addprefix $(TOP_FINAL)/$(TOP),.odb .gds .v .spef)
handoff_layout_pll  := views/$(PLL).lef $(VIEW_CORNERS:%=views/$(PLL)_%.lib)

handoff-part handoff-top handoff-pll: handoff-%:
	@$(MAKE) -q $(handoff_layout_$*) || { echo "handoff-$*: $(handoff_layout_$*) must be built first"; exit 1; }
	$(MAKE) $(HANDOFF)/$(handoff_level_$*)/MANIFEST

# Partition
# Layout, netlist and parasitics of the final database, and the views that the top was built with
$(addprefix $(PART_HANDOFF)/$(PART),.gds .v .spef): $(PART_HANDOFF)/%: $(PART_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(PART_HANDOFF)/$(PART),.lef $(VIEW_CORNERS:%=_%.lib)): $(PART_HANDOFF)/%: $(PART_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(PART_HANDOFF)/$(PART)_%.sdc: $(PART_FINAL)/$(PART).odb $(PART_FINAL)/$(PART).spef flow/handoff/sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(call part_corner_libs,$(call sdc_corner,$*))" SIGNOFF_ROLE=$(call sdc_corner,$*) \
	IN_DB=$< SPEF_FILE=$(PART_FINAL)/$(PART).spef SDC_FILE=constraints/$(PART)/$(call sdc_mode,$*).sdc OUT_SDC=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(PART)_$*_sdc.log)

$(PART_HANDOFF)/MANIFEST: $(PART_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --title "$(PART) hand-off views" \
	  $(foreach suffix,.gds .v .spef,--origin $(PART)$(suffix) $(PART_FINAL)/$(PART)$(suffix)) \
	  --origin $(PART).lef "$(PART_VIEWS)/$(PART).lef, written by flow/part/8_views.tcl" \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(PART)_$(corner).lib \
	    "$(PART_VIEWS)/$(PART)_$(corner).lib, written by flow/part/8_views.tcl in a session of its own") \
	  $(foreach stem,$(MODE_CORNERS),--origin $(PART)_$(stem).sdc \
	    "write_sdc of constraints/$(PART)/$(call sdc_mode,$(stem)).sdc at the $(call sdc_corner,$(stem)) corner")

# Top
$(addprefix $(TOP_HANDOFF)/$(TOP),.gds .v .spef): $(TOP_HANDOFF)/%: $(TOP_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_FINAL)/$(TOP).odb flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN_DB=$< OUT_LEF=$@ $(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(TOP)_lef.log)

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef $(PART_VIEWS)/$(PART)_%.lib \
                             views/$(PLL)_%.lib flow/handoff/timing_model.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=$* DESIGN=$(TOP) VIEW_LIBS="$(call top_corner_libs,$*)" SIGNOFF_ROLE=$* IN_DB=$< SPEF_FILE=$(TOP_FINAL)/$(TOP).spef \
	SDC_FILE=$(TOP_SDC) OUT_LIB=$@ READ_SDC=$(HANDOFF_LOGS)/$(TOP)_$*_read.sdc \
	  $(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/$(TOP)_$*_lib.log)

$(TOP_HANDOFF)/$(TOP)_%.sdc: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).spef flow/handoff/sdc.tcl \
                             $(VIEW_CORNERS:%=$(PART_VIEWS)/$(PART)_%.lib)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(call top_corner_libs,$(call sdc_corner,$*))" SIGNOFF_ROLE=$(call sdc_corner,$*) \
	IN_DB=$< SPEF_FILE=$(TOP_FINAL)/$(TOP).spef SDC_FILE=constraints/$(TOP)/$(call sdc_mode,$*).sdc OUT_SDC=$@ \
	  $(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(TOP)_$*_sdc.log)

$(TOP_HANDOFF)/MANIFEST: $(TOP_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(@D) --title "$(TOP) hand-off views" \
	  $(foreach suffix,.gds .v .spef,--origin $(TOP)$(suffix) $(TOP_FINAL)/$(TOP)$(suffix)) \
	  --origin $(TOP).lef "write_abstract_lef of $(TOP_FINAL)/$(TOP).odb, by flow/handoff/abstract.tcl" \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(TOP)_$(corner).lib \
	    "write_timing_model of $(TOP_FINAL)/$(TOP).odb, by flow/handoff/timing_model.tcl in a session of its own") \
	  $(foreach stem,$(MODE_CORNERS),--origin $(TOP)_$(stem).sdc \
	    "write_sdc of constraints/$(TOP)/$(call sdc_mode,$(stem)).sdc at the $(call sdc_corner,$(stem)) corner")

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
	  --origin $(PLL).lef views/$(PLL).lef \
	  $(foreach corner,$(VIEW_CORNERS),--origin $(PLL)_$(corner).lib views/$(PLL)_$(corner).lib) \
	  --origin $(PLL).v "models/$(PLL).v, the simulation model" \
	  --origin README.txt "mk/handoff.mk"

# Whole sign-off
# Every step runs and is listed, even after a failure, and the target fails at the end if any
# step failed. A level whose build failed is neither signed off nor handed off, since its build
# folders would still hold an older layout.
SIGNOFF_OUT     := build/signoff
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/steps.txt

signoff:
	@mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_SUMMARY); failed=0; \
	step() { label=$$1; shift; echo "== $$label: $$*"; \
	  if "$$@"; then result=passed; else result=FAILED; failed=1; fi; \
	  echo "$$result  $$label" >> $(SIGNOFF_SUMMARY); test $$result = passed; }; \
	not_run() { echo "FAILED  $$1 (not run: $$2)" >> $(SIGNOFF_SUMMARY); failed=1; }; \
	step "$(PART) to GDS, views and SPEF" $(MAKE) finish views $(PART_FINAL)/$(PART).spef && part_built=1; \
	if [ -n "$$part_built" ]; then \
	  step "$(TOP) to GDS and SPEF" $(MAKE) $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).spef && top_built=1; \
	else not_run "$(TOP) to GDS" "the partition did not build"; fi; \
	if [ -n "$$part_built" ]; then \
	  step "$(PART) sign-off" signoff run signoff/$(PART).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(PART); \
	else not_run "$(PART) sign-off" "no build"; fi; \
	if [ -n "$$top_built" ]; then \
	  step "$(TOP) sign-off" signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(TOP); \
	else not_run "$(TOP) sign-off" "no build"; fi; \
	step "checks" $(MAKE) checks; \
	step "gate-level simulations" $(MAKE) gate-sims; \
	folders="handoff-pll$${part_built:+ handoff-part}$${top_built:+ handoff-top}"; \
	step "hand-off views" $(MAKE) $$folders; \
	if [ -z "$$part_built" ]; then not_run "$(PART) hand-off views" "no build"; fi; \
	if [ -z "$$top_built" ]; then not_run "$(TOP) hand-off views" "no build"; fi; \
	echo; cat $(SIGNOFF_SUMMARY); exit $$failed

endif

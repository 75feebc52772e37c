# Checks of the spare groups at both levels, their lists and pictures, and the check's failing runs

ifndef SPARE_CHECKS_MK
SPARE_CHECKS_MK := 1

CHECKS_BUILD        ?= build/checks
SPARES_FRACTION     := 0.01
SPARES_REACH_UM     := 25
SPARES_DUMPS        := $(CHECKS_BUILD)/spares

# Each level's final layout of the release. A release whose change uses spares of the top names
# them with the net of each pin, and the cells that may lose reach by it; the spares still needed
# count from that release's own synthesis.
spares_summary_$(TOP)_eco2   := build/eco2/synth/summary.txt
spares_used_$(TOP)_eco2      := eco/eco2/used_spares.txt
spares_allowance_$(TOP)_eco2 := eco/eco2/spare_reach.txt
SPARES_PART_DB       ?= $(PART_RELEASE_FINAL)/$(PART).odb
SPARES_TOP_DB        ?= $(TOP_RELEASE_FINAL)/$(TOP).odb
SPARES_PART_SUMMARY  ?= build/part/synth/summary.txt
SPARES_TOP_SUMMARY   ?= $(or $(spares_summary_$(TOP_RELEASE)),build/release14/synth/summary.txt)
TOP_SPARES_USED      ?= $(spares_used_$(TOP_RELEASE))
TOP_SPARES_ALLOWANCE ?= $(spares_allowance_$(TOP_RELEASE))

# Each level by its short name; the partition's spares keep out of the abstract's edge band.
spares_db_part        = $(SPARES_PART_DB)
spares_db_top         = $(SPARES_TOP_DB)
spares_summary_part   = $(SPARES_PART_SUMMARY)
spares_summary_top    = $(SPARES_TOP_SUMMARY)
spares_edge_part      = $(ABSTRACT_EDGE)
spares_edge_top       = 0
spares_design_part    = $(PART)
spares_design_top     = $(TOP)
spares_used_part      =
spares_used_top       = $(TOP_SPARES_USED)
spares_allowance_part =
spares_allowance_top  = $(TOP_SPARES_ALLOWANCE)

# The databases are read where they stand, never made from here, and dumped afresh on each run.
#   $(call spare_dump,database,dump)
define spare_dump
	mkdir -p $(dir $(2))
	test -f $(1) || (echo "Spares: $(1) is missing"; exit 1)
	IN_DB=$(1) OUT_DUMP=$(2) $(call layout,flow/check/spare_dump.tcl,$(basename $(2)).log)
endef

#   $(call check_spares,level,dump,report,options)
check_spares = $(PYTHON) scripts/check_spares.py --dump $(2) --summary $(spares_summary_$(1)) \
  --fraction $(SPARES_FRACTION) --reach-um $(SPARES_REACH_UM) --edge-um $(spares_edge_$(1)) \
  $(addprefix --used ,$(spares_used_$(1))) $(addprefix --allowance ,$(spares_allowance_$(1))) --report $(3) $(4)

.PHONY: check-spares-part check-spares-top spare-lists spare-images check-spares-bad spare-allowance

ifeq ($(PART_RELEASE),$(PART)_spares)
checks: check-spares-part check-spares-top
endif

check-spares-part check-spares-top: check-spares-%:
	$(call spare_dump,$(spares_db_$*),$(SPARES_DUMPS)/$*.dump)
	$(call check_spares,$*,$(SPARES_DUMPS)/$*.dump,$(CHECKS_BUILD)/spares_$*.txt)

# Lists and pictures
.PHONY: spare-list-part spare-list-top spare-image-part spare-image-top
spare-lists: spare-list-part spare-list-top
spare-list-part spare-list-top: spare-list-%:
	$(call spare_dump,$(spares_db_$*),$(SPARES_DUMPS)/$*_list.dump)
	$(PYTHON) scripts/spare_list.py --dump $(SPARES_DUMPS)/$*_list.dump --layout $(spares_db_$*) \
	  $(addprefix --used ,$(spares_used_$*)) --out $(CHECKS_BUILD)/spares_$*.csv

# The allowance is written again from the top's layout and used list, with the reason for the lost
# reach given as SPARES_REACH_REASON, and is committed with the used list.
spare-allowance:
	test -n "$(TOP_SPARES_USED)" || (echo "Spares: the top of release $(RELEASE) uses no spares"; exit 1)
	test -n "$(SPARES_REACH_REASON)" || (echo "Spares: SPARES_REACH_REASON must say why the cells may lose reach"; exit 1)
	$(call spare_dump,$(spares_db_top),$(SPARES_DUMPS)/top_allowance.dump)
	$(PYTHON) scripts/spare_allowance.py --dump $(SPARES_DUMPS)/top_allowance.dump --layout $(spares_db_top) \
	  --used $(TOP_SPARES_USED) --reach-um $(SPARES_REACH_UM) --reason "$(SPARES_REACH_REASON)" --out $(TOP_SPARES_ALLOWANCE)

# The pictures are written again with a palette of 64 colours, which keeps them under 400 KB.
spare-images: spare-image-part spare-image-top
spare-image-part spare-image-top: spare-image-%:
	mkdir -p doc/images
	$(call spare_dump,$(spares_db_$*),$(SPARES_DUMPS)/$*_image.dump)
	DUMP=$(SPARES_DUMPS)/$*_image.dump IMAGE=doc/images/$(spares_design_$*)_spares.png REACH_UM=$(SPARES_REACH_UM) \
	  klayout -zz -r scripts/draw_spares.py > $(SPARES_DUMPS)/$*_picture.log 2>&1 || (tail -20 $(SPARES_DUMPS)/$*_picture.log; exit 1)
	convert doc/images/$(spares_design_$*)_spares.png -colors 64 PNG8:doc/images/$(spares_design_$*)_spares.png

# Failing runs: each database is copied with one fault and the check must fail on the copy for
# that fault's reason, in a line that the intact database's report does not have. The fault goes
# into the group that alone reaches the most cells, so that its removal leaves some out of reach.
# Where a change used spares, both faulty groups are chosen among those with no used spare, and the
# check reads the used list and the allowance, which must not cover the cells that a removal leaves.
SPARES_BAD        := $(CHECKS_BUILD)/spares_bad
SPARES_MUTATIONS  := output remove_group dont_touch
spares_reason_output       := is connected to
spares_reason_remove_group := cells out of reach
spares_reason_dont_touch   := no dont_touch
SPARES_BAD_PART   := $(foreach mutation,$(SPARES_MUTATIONS) remove_place,$(SPARES_BAD)/part_$(mutation).txt)
SPARES_BAD_TOP    := $(foreach mutation,$(SPARES_MUTATIONS) remove_place,$(SPARES_BAD)/top_$(mutation).txt)

# The groups that stand where a grid from the outline alone would leave none: at the top the corridor
# west of the PLL's keep-out, in the partition the strip above the row-buffer SRAMs in its north-west
# corner. Each is removed in a copy of its own.
spares_reason_remove_place := cells out of reach
spares_place_part := --corner nw
spares_place_top  := --west-of u_clock_reset.u_pll

.PHONY: check-spares-bad-part check-spares-bad-top $(SPARES_BAD)/part_base.txt $(SPARES_BAD)/top_base.txt \
        $(SPARES_BAD_PART) $(SPARES_BAD_TOP)
check-spares-bad: check-spares-bad-part check-spares-bad-top
check-spares-bad-part: $(SPARES_BAD_PART)
check-spares-bad-top: $(SPARES_BAD_TOP)

$(SPARES_BAD)/part_base.txt $(SPARES_BAD)/top_base.txt: $(SPARES_BAD)/%_base.txt:
	rm -f $(SPARES_BAD)/$*_group.txt
	$(call spare_dump,$(spares_db_$*),$(SPARES_BAD)/$*_base.dump)
	$(call check_spares,$*,$(SPARES_BAD)/$*_base.dump,$@,--needed-group $(SPARES_BAD)/$*_group.txt) > /dev/null || true
	test -s $(SPARES_BAD)/$*_group.txt || (echo "Spares: no group of $* alone reaches a cell, none to remove"; exit 1)
	$(PYTHON) scripts/spare_pick.py --dump $(SPARES_BAD)/$*_base.dump $(spares_place_$*) \
	  $(addprefix --used ,$(spares_used_$*)) > $(SPARES_BAD)/$*_place.txt

$(SPARES_BAD_PART): $(SPARES_BAD)/part_base.txt
$(SPARES_BAD_TOP): $(SPARES_BAD)/top_base.txt
$(SPARES_BAD_PART) $(SPARES_BAD_TOP): level = $(firstword $(subst _, ,$*))
$(SPARES_BAD_PART) $(SPARES_BAD_TOP): mutation = $(patsubst $(level)_%,%,$*)
$(SPARES_BAD_PART) $(SPARES_BAD_TOP): $(SPARES_BAD)/%.txt:
	rm -f $@ $@.new
	IN_DB=$(spares_db_$(level)) OUT_DB=$(SPARES_BAD)/$*.odb MUTATION=$(subst remove_place,remove_group,$(mutation)) \
	SPARE_GROUP=$$(cat $(SPARES_BAD)/$(level)_$(if $(filter remove_place,$(mutation)),place,group).txt) \
	  $(call layout,flow/check/spare_mutate.tcl,$(SPARES_BAD)/$*_mutate.log)
	IN_DB=$(SPARES_BAD)/$*.odb OUT_DUMP=$(SPARES_BAD)/$*.dump $(call layout,flow/check/spare_dump.tcl,$(SPARES_BAD)/$*_dump.log)
	rm $(SPARES_BAD)/$*.odb
	! $(call check_spares,$(level),$(SPARES_BAD)/$*.dump,$@.new) > /dev/null
	grep '^FAIL' $@.new | grep -vxF -f <(grep '^FAIL' $(SPARES_BAD)/$(level)_base.txt) | grep -F '$(spares_reason_$(mutation))' \
	  | sed 's/^/Spares, $(level) with the $(mutation) fault: /'
	mv $@.new $@

# The spare finish's check of unclocked pins, in a session that reads the partition's final DEF as
# its finish reads the routed one. The intact DEF must pass. The bad copy moves one spare flop's
# clock pin off its tie net onto a leaf of the clock tree, and the check must stop on it; it must
# stop as well on the intact DEF with that flop named as used, since a used flop is clocked.
SPARES_UNCLOCKED      := $(CHECKS_BUILD)/spares_unclocked
SPARES_UNCLOCKED_FLOP := spare_g05_sdfh
SPARES_PART_DEF       ?= $(basename $(SPARES_PART_DB)).def

#   $(call spare_setup,def,name,used_flops)
define spare_setup
	LEVEL=part DESIGN=$(PART) BUILD_DIR=$(SPARES_UNCLOCKED) SDC_FILE=$(PART_SDC) BLOCK_LEFS="$(MACRO_LEFS)" \
	IN_DEF=$(1) SETUP_REPORT=$(SPARES_UNCLOCKED)/$(2).rpt USED_FLOPS="$(3)" \
	  $(call layout,flow/check/spare_setup.tcl,$(SPARES_UNCLOCKED)/$(2).log)
endef

.PHONY: check-spares-unclocked check-spares-unclocked-bad
check-spares-unclocked:
	mkdir -p $(SPARES_UNCLOCKED)
	test -f $(SPARES_PART_DEF) || (echo "Spares: $(SPARES_PART_DEF) is missing"; exit 1)
	$(call spare_setup,$(SPARES_PART_DEF),intact,)
	grep '^Spare finish:' $(SPARES_UNCLOCKED)/intact.log

check-spares-unclocked-bad:
	mkdir -p $(SPARES_UNCLOCKED)
	$(PYTHON) scripts/spare_unclock.py --def $(SPARES_PART_DEF) --flop $(SPARES_UNCLOCKED_FLOP) --onto 'clknet_leaf_*' \
	  --out $(SPARES_UNCLOCKED)/moved.def
	if $(call spare_setup,$(SPARES_UNCLOCKED)/moved.def,moved,) > /dev/null; then \
	  echo "Spares: the finish's check passed with $(SPARES_UNCLOCKED_FLOP)/CLK on a clock"; exit 1; fi
	grep -F 'Spare finish: $(SPARES_UNCLOCKED_FLOP)/CLK is not on a tie net' $(SPARES_UNCLOCKED)/moved.log
	rm $(SPARES_UNCLOCKED)/moved.def
	if $(call spare_setup,$(SPARES_PART_DEF),tied_used,$(SPARES_UNCLOCKED_FLOP)) > /dev/null; then \
	  echo "Spares: the finish's check passed with the used $(SPARES_UNCLOCKED_FLOP) unclocked"; exit 1; fi
	grep -F "Spare finish: the unclocked pins are not the" $(SPARES_UNCLOCKED)/tied_used.log

endif

# Checks of the spare groups at both levels, their lists and pictures, and the check's failing runs

ifndef SPARE_CHECKS_MK
SPARE_CHECKS_MK := 1

CHECKS_BUILD        ?= build/checks
SPARES_PART_DB      ?= build/part_spares/final/sgm_part.odb
SPARES_TOP_DB       ?= build/top_spares/final/sgm_engine.odb
SPARES_PART_SUMMARY ?= build/part/synth/summary.txt
SPARES_TOP_SUMMARY  ?= build/eco1/synth/summary.txt
SPARES_FRACTION     := 0.01
SPARES_REACH_UM     := 25
SPARES_DUMPS        := $(CHECKS_BUILD)/spares

# Each level by its short name; the partition's spares keep out of the abstract's edge band.
spares_db_part      = $(SPARES_PART_DB)
spares_db_top       = $(SPARES_TOP_DB)
spares_summary_part = $(SPARES_PART_SUMMARY)
spares_summary_top  = $(SPARES_TOP_SUMMARY)
spares_edge_part    = $(ABSTRACT_EDGE)
spares_edge_top     = 0
spares_design_part  = $(PART)
spares_design_top   = $(TOP)

# The databases are read where they stand, never made from here, and dumped afresh on each run.
#   $(call spare_dump,database,dump)
define spare_dump
	mkdir -p $(dir $(2))
	test -f $(1) || (echo "Spares: $(1) is missing"; exit 1)
	IN_DB=$(1) OUT_DUMP=$(2) $(call layout,flow/check/spare_dump.tcl,$(basename $(2)).log)
endef

#   $(call check_spares,level,dump,report,options)
check_spares = $(PYTHON) scripts/check_spares.py --dump $(2) --summary $(spares_summary_$(1)) \
  --fraction $(SPARES_FRACTION) --reach-um $(SPARES_REACH_UM) --edge-um $(spares_edge_$(1)) --report $(3) $(4)

.PHONY: check-spares-part check-spares-top spare-lists spare-images check-spares-bad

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
	  --out $(CHECKS_BUILD)/spares_$*.csv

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
	$(PYTHON) scripts/spare_pick.py --dump $(SPARES_BAD)/$*_base.dump $(spares_place_$*) > $(SPARES_BAD)/$*_place.txt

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

endif

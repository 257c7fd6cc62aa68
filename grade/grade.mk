# THE 1 GHZ GRADE: RELEASES 2.0 AND 2.1
# Both levels laid out afresh at 1.0 ns from the function of release 1.1.
# The grade's sources are a copy of the frozen RTL and testbench with the
# way-disable patches of eco/ and then the grade's own patches of grade/, so
# that rtl/ and tb/ still build releases 1.0 and 1.1.
#
# The grade's releases share every flow script and make rule. GRADE_RELEASE
# picks a release's sources, build folders and settings, and any target
# named lp-TARGET runs TARGET for release 2.1 (make lp-gds-way1g, say).
# Release 2.1 adds the patches of lp/ to the sources, spare cells to both
# layouts and its own way of writing the partition's views.
GRADE_RELEASE ?= 2.0

ifeq ($(GRADE_RELEASE),2.0)
GRADE_DIR := build/grade
GRADE_WAY := btb_way_1ghz
GRADE_TOP := btb_top_1ghz
GRADE_CHECKS := build/grade_checks
GRADE_HANDOFF := build/handoff_1ghz
grade_release_patches :=
GRADE_SPARE_CELLS :=
GRADE_SRAM_CLOCK_GATES :=
GRADE_VIEW_SETTINGS :=
GRADE_TOP_SCAN_HOLD_MARGIN :=

lp-%: FORCE
	+$(MAKE) --no-print-directory GRADE_RELEASE=2.1 $*

r23-%: FORCE
	+$(MAKE) --no-print-directory GRADE_RELEASE=2.3 $*

r24-%: FORCE
	+$(MAKE) --no-print-directory GRADE_RELEASE=2.4 $*
else ifeq ($(GRADE_RELEASE),2.1)
GRADE_DIR := build/lp
GRADE_WAY := btb_way_lp
GRADE_TOP := btb_top_lp
GRADE_CHECKS := build/lp_checks
GRADE_HANDOFF := build/handoff_lp
grade_release_patches := $(sort $(wildcard lp/*.patch))
GRADE_SPARE_CELLS := 1
GRADE_SRAM_CLOCK_GATES := 1
# the top's scan input hold ECO, for budgets 15 ps earlier (flow/btb_top_1ghz/scan_hold_eco.tcl)
GRADE_TOP_SCAN_HOLD_MARGIN := 15
# views from sign-off's extraction with a 5 ps guard; their bound against
# flat timing is a step of its own (make lp-grade-handoff-bound), so that a
# miss there does not stop the hand-off
GRADE_VIEW_SETTINGS := HANDOFF_WAY_VIEW_SPEF=build/signoff/$(GRADE_WAY)/parasitics/CORNER.spef \
  HANDOFF_TOP_VIEW_SPEF=build/signoff/$(GRADE_TOP)/parasitics/CORNER.spef HANDOFF_VIEW_GUARD=5
else ifeq ($(GRADE_RELEASE),2.3)
# Release 2.3 lays out the top afresh from release 2.2's sources with the
# patches of r23/, on release 2.1's partition, whose sources, build folder
# and settings stay release 2.1's, so that no stage of it runs again.
GRADE_DIR := build/r23
GRADE_WAY := btb_way_lp
GRADE_TOP := btb_top_r23
GRADE_CHECKS := build/r23_checks
GRADE_HANDOFF := build/handoff_r23
grade_release_patches := $(sort $(wildcard lp/*.patch)) $(sort $(wildcard eco/mo/*.patch)) $(sort $(wildcard r23/*.patch))
GRADE_WAY_SRC := build/lp/src
GRADE_SPARE_CELLS := 1
GRADE_SRAM_CLOCK_GATES := 1
GRADE_TOP_SCAN_HOLD_MARGIN := 15
# the reset pin hold ECO (flow/btb_top_1ghz/reset_hold_eco.tcl)
GRADE_TOP_RESET_HOLD_ECO := 1
GRADE_VIEW_SETTINGS := HANDOFF_WAY_VIEW_SPEF=build/signoff/$(GRADE_WAY)/parasitics/CORNER.spef \
  HANDOFF_TOP_VIEW_SPEF=build/signoff/$(GRADE_TOP)/parasitics/CORNER.spef HANDOFF_VIEW_GUARD=5

$(GRADE_WAY_SRC)/applied: FORCE
	+@$(MAKE) --no-print-directory GRADE_RELEASE=2.1 grade-src
else ifeq ($(GRADE_RELEASE),2.4)
# Release 2.4 lays out the top afresh from release 2.3's sources with the
# patch of r24/, on release 2.1's partition, with release 2.3's settings.
GRADE_DIR := build/r24
GRADE_WAY := btb_way_lp
GRADE_TOP := btb_top_r24
GRADE_CHECKS := build/r24_checks
GRADE_HANDOFF := build/handoff_r24
grade_release_patches := $(sort $(wildcard lp/*.patch)) $(sort $(wildcard eco/mo/*.patch)) $(sort $(wildcard r23/*.patch)) $(sort $(wildcard r24/*.patch))
GRADE_WAY_SRC := build/lp/src
GRADE_SPARE_CELLS := 1
GRADE_SRAM_CLOCK_GATES := 1
GRADE_TOP_SCAN_HOLD_MARGIN := 15
# the reset pin hold ECO (flow/btb_top_1ghz/reset_hold_eco.tcl)
GRADE_TOP_RESET_HOLD_ECO := 1
# the input hold ECO, for budgets 25 ps earlier (flow/btb_top_1ghz/input_hold_eco.tcl)
GRADE_TOP_INPUT_HOLD_MARGIN := 25
GRADE_VIEW_SETTINGS := HANDOFF_WAY_VIEW_SPEF=build/signoff/$(GRADE_WAY)/parasitics/CORNER.spef \
  HANDOFF_TOP_VIEW_SPEF=build/signoff/$(GRADE_TOP)/parasitics/CORNER.spef HANDOFF_VIEW_GUARD=5

$(GRADE_WAY_SRC)/applied: FORCE
	+@$(MAKE) --no-print-directory GRADE_RELEASE=2.1 grade-src
else
$(error GRADE_RELEASE must be 2.0, 2.1, 2.3 or 2.4, not $(GRADE_RELEASE))
endif

GRADE_SRC := $(GRADE_DIR)/src
GRADE_WAY_SRC ?= $(GRADE_SRC)
grade_patches := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade/*.patch)) $(grade_release_patches)

$(GRADE_DIR)/stamps/src: FORCE
	$(call content_stamp,$@,$(grade_patches) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.sv)),)

$(GRADE_SRC)/applied: $(GRADE_DIR)/stamps/src
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(grade_patches); do \
	  echo "applying $$patch"; \
	  patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

grade-src: $(GRADE_SRC)/applied

# PARTITION
# The scripts that flow/btb_way_1ghz does not hold are release 1.x's, in
# flow/btb_way.
btb_way_1ghz_MODULE := btb_way
btb_way_1ghz_SHARED_FLOW := flow/btb_way
btb_way_1ghz_RTL := $(addprefix $(GRADE_WAY_SRC)/,$(btb_way_RTL))
btb_way_1ghz_MACROS := fakeram_256x128
btb_way_1ghz_SDC := constraints/btb_way_1ghz.func.sdc
btb_way_1ghz_SHIFT_SDC := constraints/btb_way.shift.sdc
btb_way_1ghz_PARAMETERS :=
btb_way_1ghz_DIR := build/$(GRADE_WAY)
btb_way_1ghz_LEVEL := $(GRADE_WAY)
btb_way_1ghz_SYNTH_SCRIPT := tools/synth_1ghz.tcl
btb_way_1ghz_FLOORPLAN_CHECK_FLAGS = --netlist $(btb_way_1ghz_DIR)/1_synth.v
$(eval $(call block_flow,way1g,btb_way_1ghz))
$(btb_way_1ghz_DIR)/3_place.odb: export SPARE_CELLS := $(GRADE_SPARE_CELLS)
$(btb_way_1ghz_DIR)/stamps/synth: $(GRADE_WAY_SRC)/applied

include flow/btb_way_1ghz/backend.mk

# PARTITION VIEWS
# The abstract and a Liberty view at each corner, one session a corner, from
# the routed partition once there is one.
WAY1G_VIEWS := $(btb_way_1ghz_DIR)/views
ifneq ($(wildcard $(btb_way_1ghz_DIR)/final.odb),)
WAY1G_VIEW_SOURCE := $(btb_way_1ghz_DIR)/final.odb
else
WAY1G_VIEW_SOURCE := $(btb_way_1ghz_DIR)/3_place.odb
endif
way1g_view_corners := slow typical fast
way1g_view_files := $(WAY1G_VIEWS)/btb_way.lef $(foreach corner,$(way1g_view_corners),$(WAY1G_VIEWS)/btb_way_$(corner).lib)

$(WAY1G_VIEWS)/stamps/views: FORCE $(WAY1G_VIEW_SOURCE) $(KIT_STAMP)
	$(call content_stamp,$@,$(WAY1G_VIEW_SOURCE) $(btb_way_1ghz_SDC) flow/btb_way_1ghz/abstract.tcl,$(way1g_view_corners))

$(way1g_view_files): export THREADS := 4
$(way1g_view_files): export SDC := $(btb_way_1ghz_SDC)
$(way1g_view_files): export VIEWS := $(WAY1G_VIEWS)
$(way1g_view_files): export VIEW_SOURCE := $(WAY1G_VIEW_SOURCE)
$(way1g_view_files): export MACRO_LEFS := $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lef/$(macro).lef)
$(way1g_view_files): export MACRO_LIBS := $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
$(way1g_view_files) &: $(WAY1G_VIEWS)/stamps/views
	@mkdir -p $(WAY1G_VIEWS)/logs
	@for corner in $(way1g_view_corners); do \
	  echo "views of the 1 GHz btb_way at the $$corner corner from $(WAY1G_VIEW_SOURCE)"; \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/btb_way_1ghz/abstract.tcl > $(WAY1G_VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(WAY1G_VIEWS)/logs/$$corner.log; exit 1; }; \
	done

abstract-way1g: $(way1g_view_files)

# TOP
# The scripts that flow/btb_top_1ghz does not hold are release 1.x's, in
# flow/btb_top.
btb_top_1ghz_MODULE := btb_top
btb_top_1ghz_SHARED_FLOW := flow/btb_top
btb_top_1ghz_RTL := $(addprefix $(GRADE_SRC)/,$(btb_top_RTL))
btb_top_1ghz_MACROS := fakeram_256x64
btb_top_1ghz_SDC := constraints/btb_top_1ghz.func.sdc
btb_top_1ghz_SHIFT_SDC := constraints/btb_top.shift.sdc
btb_top_1ghz_PARAMETERS :=
btb_top_1ghz_DIR := build/$(GRADE_TOP)
btb_top_1ghz_LEVEL := $(GRADE_TOP)
btb_top_1ghz_SYNTH_SCRIPT := tools/synth_1ghz.tcl
btb_top_1ghz_FLOORPLAN_INPUTS := pins/west.order pins/east.order
$(eval $(call block_flow,top1g,btb_top_1ghz))
$(btb_top_1ghz_DIR)/3_place.odb: export SPARE_CELLS := $(GRADE_SPARE_CELLS)
$(btb_top_1ghz_DIR)/stamps/synth: $(GRADE_SRC)/applied

top1g_stages := $(btb_top_1ghz_DIR)/1_synth.v $(btb_top_1ghz_DIR)/2_floorplan.odb $(btb_top_1ghz_DIR)/3_place.odb report-top1g check-top1g
$(top1g_stages): export THREADS := 4
$(top1g_stages): MACRO_LEFS += $(WAY1G_VIEWS)/btb_way.lef
$(top1g_stages): MACRO_LIBS += $(WAY1G_VIEWS)/btb_way_slow.lib
$(btb_top_1ghz_DIR)/1_synth.v: $(WAY1G_VIEWS)/btb_way_slow.lib
$(btb_top_1ghz_DIR)/2_floorplan.odb: $(WAY1G_VIEWS)/btb_way.lef $(WAY1G_VIEWS)/btb_way_slow.lib
$(btb_top_1ghz_DIR)/3_place.odb: $(WAY1G_VIEWS)/btb_way.lef $(WAY1G_VIEWS)/btb_way_slow.lib

include flow/btb_top_1ghz/backend.mk

.PHONY: grade-src abstract-way1g

# EQUIVALENCE OF THE GRADE'S PARTITION
$(eval $(call way_equiv_targets,way1g,btb_way_1ghz))

# PICTURES FOR THE RECORDS
runs/$(GRADE_WAY)_final.png: $(btb_way_1ghz_DIR)/final.def
	DEF=$< PICTURE=$@ RESOLUTION=0.25 MACRO_LEFS="$(KIT)/lef/fakeram_256x128.lef" \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(btb_way_1ghz_DIR)/logs/picture_runs.log 2>&1

runs/$(GRADE_TOP)_final.png: $(btb_top_1ghz_DIR)/final.def
	DEF=$< PICTURE=$@ RESOLUTION=0.6 MACRO_LEFS="$(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef $(WAY1G_VIEWS)/btb_way.lef" \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(btb_top_1ghz_DIR)/logs/picture_runs.log 2>&1

grade-pictures: runs/$(GRADE_WAY)_final.png runs/$(GRADE_TOP)_final.png

.PHONY: grade-pictures

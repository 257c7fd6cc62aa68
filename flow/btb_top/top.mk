# WAY VIEWS
# The partition's abstract and its Liberty at each corner, one session a
# corner. WAY_VIEW_SOURCE may name an earlier database of the partition.
WAY_VIEWS := build/btb_way/views
WAY_VIEW_SOURCE ?= $(btb_way_DIR)/3_place.odb
way_view_corners := slow typical fast
way_view_files := $(WAY_VIEWS)/btb_way.lef $(foreach corner,$(way_view_corners),$(WAY_VIEWS)/btb_way_$(corner).lib)

$(WAY_VIEWS)/stamps/views: FORCE $(WAY_VIEW_SOURCE) $(KIT_STAMP)
	$(call content_stamp,$@,$(WAY_VIEW_SOURCE) $(btb_way_SDC) flow/btb_way/abstract.tcl,$(way_view_corners))

$(way_view_files): export THREADS := 4
$(way_view_files): export SDC := $(btb_way_SDC)
$(way_view_files): export VIEWS := $(WAY_VIEWS)
$(way_view_files): export VIEW_SOURCE := $(WAY_VIEW_SOURCE)
$(way_view_files): export MACRO_LEFS := $(foreach macro,$(btb_way_MACROS),$(KIT)/lef/$(macro).lef)
$(way_view_files): export MACRO_LIBS := $(foreach macro,$(btb_way_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
$(way_view_files) &: $(WAY_VIEWS)/stamps/views
	@mkdir -p $(WAY_VIEWS)/logs
	@for corner in $(way_view_corners); do \
	  echo "views of btb_way at the $$corner corner from $(WAY_VIEW_SOURCE)"; \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/btb_way/abstract.tcl > $(WAY_VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(WAY_VIEWS)/logs/$$corner.log; exit 1; }; \
	done

abstract-way: $(way_view_files)

# TOP
include flow/btb_top/config.mk
$(eval $(call block_flow,top,btb_top))

top_stages := $(btb_top_DIR)/1_synth.v $(btb_top_DIR)/2_floorplan.odb $(btb_top_DIR)/3_place.odb report-top check-top

# The top runs on four threads.
$(top_stages): export THREADS := 4

# The partition enters as a hardened block, by its slow-corner view.
$(top_stages): MACRO_LEFS += $(WAY_VIEWS)/btb_way.lef
$(top_stages): MACRO_LIBS += $(WAY_VIEWS)/btb_way_slow.lib
$(btb_top_DIR)/1_synth.v: $(WAY_VIEWS)/btb_way_slow.lib
$(btb_top_DIR)/2_floorplan.odb: $(WAY_VIEWS)/btb_way.lef $(WAY_VIEWS)/btb_way_slow.lib
$(btb_top_DIR)/3_place.odb: $(WAY_VIEWS)/btb_way.lef $(WAY_VIEWS)/btb_way_slow.lib

.PHONY: abstract-way

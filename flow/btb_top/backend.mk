# TOP AFTER PLACEMENT
# Clock trees, routing, Vt recovery and the final views of btb_top, each
# stage from the saved database of the one before, with both corners and the
# ways' views of each loaded.
top_dir := $(btb_top_DIR)
top_backend_tcl := flow/common/stage.tcl flow/btb_way/corners.tcl flow/btb_top/corners.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
top_backend_views := $(WAY_VIEWS)/btb_way.lef $(WAY_VIEWS)/btb_way_slow.lib $(WAY_VIEWS)/btb_way_fast.lib
top_backend_stages := $(top_dir)/4_cts.odb $(top_dir)/5_route.odb $(top_dir)/final.odb

$(top_backend_stages): export THREADS := 6
$(top_backend_stages): export DESIGN := btb_top
$(top_backend_stages): export RESULTS := $(top_dir)
$(top_backend_stages): export REPORTS := $(top_dir)/reports
$(top_backend_stages): export SDC := $(btb_top_SDC)
$(top_backend_stages): export WAY_VIEWS := $(WAY_VIEWS)
$(top_backend_stages): export MACRO_LEFS := $(foreach macro,$(btb_top_MACROS),$(KIT)/lef/$(macro).lef) $(WAY_VIEWS)/btb_way.lef
$(top_backend_stages): export MACRO_LIBS := $(foreach macro,$(btb_top_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# clock trees, hold repair
$(top_dir)/stamps/cts: FORCE $(top_dir)/3_place.odb
	$(call content_stamp,$@,$(top_dir)/3_place.def $(btb_top_SDC) $(top_backend_views) $(top_backend_tcl) flow/btb_top/cts.tcl,$(btb_top_MACROS))

$(top_dir)/4_cts.odb: $(top_dir)/stamps/cts
	@echo "clock trees of btb_top"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top_dir)/logs/4_cts.time $(PNR_RUN) flow/btb_top/cts.tcl > $(top_dir)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(top_dir)/logs/4_cts.log; exit 1; }
	@grep -h "^cts:" $(top_dir)/logs/4_cts.log
	@cat $(top_dir)/reports/4_cts_corners.txt

cts-top: $(top_dir)/4_cts.odb

# global route, repair, antennas, detailed route, fill
$(top_dir)/stamps/route: FORCE $(top_dir)/4_cts.odb
	$(call content_stamp,$@,$(top_dir)/4_cts.def $(btb_top_SDC) $(top_backend_views) $(top_backend_tcl) flow/btb_top/route.tcl,$(btb_top_MACROS))

$(top_dir)/5_route.odb: $(top_dir)/stamps/route
	@echo "routing of btb_top"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top_dir)/logs/5_route.time $(PNR_RUN) flow/btb_top/route.tcl > $(top_dir)/logs/5_route.log 2>&1 \
	  || { tail -20 $(top_dir)/logs/5_route.log; exit 1; }
	@grep -h "^route:" $(top_dir)/logs/5_route.log
	@cat $(top_dir)/reports/5_route_corners.txt

route-top: $(top_dir)/5_route.odb

# Vt recovery and the final database, DEF and netlist
$(top_dir)/stamps/finish: FORCE $(top_dir)/5_route.odb
	$(call content_stamp,$@,$(top_dir)/5_route.def $(btb_top_SDC) $(top_backend_views) $(top_backend_tcl) flow/btb_top/finish.tcl,$(btb_top_MACROS))

$(top_dir)/final.odb: $(top_dir)/stamps/finish
	@echo "final views of btb_top"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top_dir)/logs/6_finish.time $(PNR_RUN) flow/btb_top/finish.tcl > $(top_dir)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(top_dir)/logs/6_finish.log; exit 1; }
	@grep -h "^vt:" $(top_dir)/logs/6_finish.log
	@cat $(top_dir)/reports/6_final_corners.txt
	@python3 scripts/cell_counts.py $(top_dir)/final.def | tee $(top_dir)/reports/final_cells.txt

# GDS
# The kit has no layout for the fakeram SRAMs, so they stay black boxes. The
# ways take the partition's own GDS.
$(top_dir)/final.gds: export DESIGN := btb_top
$(top_dir)/final.gds: export DEF := $(top_dir)/final.def
$(top_dir)/final.gds: export GDS := $(top_dir)/final.gds
$(top_dir)/final.gds: export LYT := $(KIT)/KLayout/asap7.lyt
$(top_dir)/final.gds: export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(top_dir)/final.gds: export BLOCK_GDS := $(btb_way_DIR)/final.gds
$(top_dir)/final.gds: export LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(btb_top_MACROS),$(KIT)/lef/$(macro).lef) $(WAY_VIEWS)/btb_way.lef
$(top_dir)/final.gds: export BLACK_BOXES := ^fakeram_
# The partition's GDS counts by content, so that this target never starts
# the partition's own stages.
$(top_dir)/stamps/gds: FORCE $(top_dir)/final.odb
	$(call content_stamp,$@,$(top_dir)/final.def $(btb_way_DIR)/final.gds flow/btb_top/stream.py,$(btb_top_MACROS))

$(top_dir)/final.gds: $(top_dir)/stamps/gds
	@echo "GDS of btb_top"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top_dir)/logs/7_gds.time python3 flow/btb_top/stream.py > $(top_dir)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(top_dir)/logs/7_gds.log; exit 1; }
	@grep -h "^stream:" $(top_dir)/logs/7_gds.log

gds-top: $(top_dir)/final.gds

.PHONY: cts-top route-top gds-top

# WAY PARTITION AFTER PLACEMENT
# Clock tree, routing, Vt recovery and the final views of btb_way, each stage
# from the saved database of the one before. Both corners are loaded.
way_dir := $(btb_way_DIR)
way_backend_tcl := flow/common/stage.tcl flow/btb_way/corners.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
way_backend_stages := $(way_dir)/4_cts.odb $(way_dir)/5_route.odb $(way_dir)/final.odb

# The level's own folder, whose corners the shared final stage reads.
$(way_backend_stages): export LEVEL_FLOW := flow/btb_way
$(way_backend_stages): export DESIGN := btb_way
$(way_backend_stages): export RESULTS := $(way_dir)
$(way_backend_stages): export REPORTS := $(way_dir)/reports
$(way_backend_stages): export SDC := $(btb_way_SDC)
$(way_backend_stages): export MACRO_LEFS := $(foreach macro,$(btb_way_MACROS),$(KIT)/lef/$(macro).lef)
$(way_backend_stages): export MACRO_LIBS := $(foreach macro,$(btb_way_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# clock tree, hold repair
$(way_dir)/stamps/cts: FORCE $(way_dir)/3_place.odb
	$(call content_stamp,$@,$(way_dir)/3_place.def $(btb_way_SDC) $(way_backend_tcl) flow/btb_way/cts.tcl,$(btb_way_MACROS))

$(way_dir)/4_cts.odb: $(way_dir)/stamps/cts
	@echo "clock tree of btb_way"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way_dir)/logs/4_cts.time $(PNR_RUN) flow/btb_way/cts.tcl > $(way_dir)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(way_dir)/logs/4_cts.log; exit 1; }
	@cat $(way_dir)/reports/4_cts_corners.txt

cts-way: $(way_dir)/4_cts.odb

# global route, repair, detailed route, fill
$(way_dir)/stamps/route: FORCE $(way_dir)/4_cts.odb
	$(call content_stamp,$@,$(way_dir)/4_cts.def $(btb_way_SDC) $(way_backend_tcl) flow/btb_way/route.tcl,$(btb_way_MACROS))

$(way_dir)/5_route.odb: $(way_dir)/stamps/route
	@echo "routing of btb_way"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way_dir)/logs/5_route.time $(PNR_RUN) flow/btb_way/route.tcl > $(way_dir)/logs/5_route.log 2>&1 \
	  || { tail -20 $(way_dir)/logs/5_route.log; exit 1; }
	@grep -h "^route:" $(way_dir)/logs/5_route.log
	@cat $(way_dir)/reports/5_route_corners.txt

route-way: $(way_dir)/5_route.odb

# Vt recovery and the final database, DEF and netlist
$(way_dir)/stamps/finish: FORCE $(way_dir)/5_route.odb
	$(call content_stamp,$@,$(way_dir)/5_route.def $(btb_way_SDC) $(way_backend_tcl) flow/btb_way/finish.tcl,$(btb_way_MACROS))

$(way_dir)/final.odb: $(way_dir)/stamps/finish
	@echo "final views of btb_way"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way_dir)/logs/6_finish.time $(PNR_RUN) flow/btb_way/finish.tcl > $(way_dir)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(way_dir)/logs/6_finish.log; exit 1; }
	@grep -h "^vt:" $(way_dir)/logs/6_finish.log
	@cat $(way_dir)/reports/6_final_corners.txt
	@python3 scripts/cell_counts.py $(way_dir)/final.def | tee $(way_dir)/reports/final_cells.txt

# GDS
# The fakeram views of the kit have no layout, so the SRAMs stay black boxes.
$(way_dir)/final.gds: export DESIGN := btb_way
$(way_dir)/final.gds: export DEF := $(way_dir)/final.def
$(way_dir)/final.gds: export GDS := $(way_dir)/final.gds
$(way_dir)/final.gds: export LYT := $(KIT)/KLayout/asap7.lyt
$(way_dir)/final.gds: export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(way_dir)/final.gds: export LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(btb_way_MACROS),$(KIT)/lef/$(macro).lef)
$(way_dir)/final.gds: export BLACK_BOXES := ^fakeram_
$(way_dir)/final.gds: $(way_dir)/final.odb flow/btb_way/stream.py
	@echo "GDS of btb_way"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way_dir)/logs/7_gds.time python3 flow/btb_way/stream.py > $(way_dir)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(way_dir)/logs/7_gds.log; exit 1; }
	@grep -h "^stream:" $(way_dir)/logs/7_gds.log

gds-way: $(way_dir)/final.gds

# The partition's views come from the routed database once there is one.
ifneq ($(wildcard $(way_dir)/final.odb),)
WAY_VIEW_SOURCE := $(way_dir)/final.odb
$(WAY_VIEWS)/stamps/views: $(WAY_VIEW_SOURCE)
$(way_view_files): export VIEW_SOURCE := $(WAY_VIEW_SOURCE)
endif

.PHONY: cts-way route-way gds-way

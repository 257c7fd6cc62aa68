# 1 GHZ WAY PARTITION AFTER PLACEMENT
# Clock tree, routing, Vt recovery and the final views of btb_way, each stage
# from the saved database of the one before. Both corners are loaded.
way1g_dir := $(btb_way_1ghz_DIR)
way1g_backend_tcl := flow/common/stage.tcl flow/btb_way_1ghz/corners.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
way1g_backend_stages := $(way1g_dir)/4_cts.odb $(way1g_dir)/5_route.odb $(way1g_dir)/final.odb

# The level's own folder, whose corners the shared final stage reads.
$(way1g_backend_stages): export LEVEL_FLOW := flow/btb_way_1ghz
$(way1g_backend_stages): export DESIGN := btb_way
$(way1g_backend_stages): export RESULTS := $(way1g_dir)
$(way1g_backend_stages): export REPORTS := $(way1g_dir)/reports
$(way1g_backend_stages): export SDC := $(btb_way_1ghz_SDC)
$(way1g_dir)/4_cts.odb: export SPARE_CELLS := $(GRADE_SPARE_CELLS)
$(way1g_dir)/4_cts.odb: export SRAM_CLOCK_GATES := $(GRADE_SRAM_CLOCK_GATES)
$(way1g_backend_stages): export MACRO_LEFS := $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lef/$(macro).lef)
$(way1g_backend_stages): export MACRO_LIBS := $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# clock tree, hold repair
$(way1g_dir)/stamps/cts: FORCE $(way1g_dir)/3_place.odb
	$(call content_stamp,$@,$(way1g_dir)/3_place.def $(btb_way_1ghz_SDC) $(way1g_backend_tcl) flow/btb_way_1ghz/cts.tcl,$(btb_way_1ghz_MACROS))

$(way1g_dir)/4_cts.odb: $(way1g_dir)/stamps/cts
	@echo "clock tree of btb_way_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way1g_dir)/logs/4_cts.time $(PNR_RUN) flow/btb_way_1ghz/cts.tcl > $(way1g_dir)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(way1g_dir)/logs/4_cts.log; exit 1; }
	@cat $(way1g_dir)/reports/4_cts_corners.txt

cts-way1g: $(way1g_dir)/4_cts.odb

# global route, repair, detailed route, fill
$(way1g_dir)/stamps/route: FORCE $(way1g_dir)/4_cts.odb
	$(call content_stamp,$@,$(way1g_dir)/4_cts.def $(btb_way_1ghz_SDC) $(way1g_backend_tcl) flow/btb_way_1ghz/route.tcl,$(btb_way_1ghz_MACROS))

$(way1g_dir)/5_route.odb: $(way1g_dir)/stamps/route
	@echo "routing of btb_way_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way1g_dir)/logs/5_route.time $(PNR_RUN) flow/btb_way_1ghz/route.tcl > $(way1g_dir)/logs/5_route.log 2>&1 \
	  || { tail -20 $(way1g_dir)/logs/5_route.log; exit 1; }
	@grep -h "^route:" $(way1g_dir)/logs/5_route.log
	@cat $(way1g_dir)/reports/5_route_corners.txt

route-way1g: $(way1g_dir)/5_route.odb

# Vt recovery and the final database, DEF and netlist
$(way1g_dir)/stamps/finish: FORCE $(way1g_dir)/5_route.odb
	$(call content_stamp,$@,$(way1g_dir)/5_route.def $(btb_way_1ghz_SDC) $(way1g_backend_tcl) flow/btb_way/finish.tcl,$(btb_way_1ghz_MACROS))

$(way1g_dir)/final.odb: $(way1g_dir)/stamps/finish
	@echo "final views of btb_way_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way1g_dir)/logs/6_finish.time $(PNR_RUN) flow/btb_way/finish.tcl > $(way1g_dir)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(way1g_dir)/logs/6_finish.log; exit 1; }
	@grep -h "^vt:" $(way1g_dir)/logs/6_finish.log
	@cat $(way1g_dir)/reports/6_final_corners.txt
	@python3 scripts/cell_counts.py $(way1g_dir)/final.def | tee $(way1g_dir)/reports/final_cells.txt

# GDS
# The fakeram views of the kit have no layout, so the SRAMs stay black boxes.
$(way1g_dir)/final.gds: export DESIGN := btb_way
$(way1g_dir)/final.gds: export DEF := $(way1g_dir)/final.def
$(way1g_dir)/final.gds: export GDS := $(way1g_dir)/final.gds
$(way1g_dir)/final.gds: export LYT := $(KIT)/KLayout/asap7.lyt
$(way1g_dir)/final.gds: export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(way1g_dir)/final.gds: export LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lef/$(macro).lef)
$(way1g_dir)/final.gds: export BLACK_BOXES := ^fakeram_
$(way1g_dir)/final.gds: $(way1g_dir)/final.odb flow/btb_way/stream.py
	@echo "GDS of btb_way_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(way1g_dir)/logs/7_gds.time python3 flow/btb_way/stream.py > $(way1g_dir)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(way1g_dir)/logs/7_gds.log; exit 1; }
	@grep -h "^stream:" $(way1g_dir)/logs/7_gds.log

gds-way1g: $(way1g_dir)/final.gds


.PHONY: cts-way1g route-way1g gds-way1g

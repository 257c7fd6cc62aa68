# 1 GHZ TOP AFTER PLACEMENT
# Clock trees, routing, Vt recovery and the final views of btb_top, each
# stage from the saved database of the one before, with both corners and the
# ways' views of each loaded.
top1g_dir := $(btb_top_1ghz_DIR)
top1g_backend_tcl := flow/common/stage.tcl flow/btb_way_1ghz/corners.tcl flow/btb_top_1ghz/corners.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
top1g_backend_views := $(WAY1G_VIEWS)/btb_way.lef $(WAY1G_VIEWS)/btb_way_slow.lib $(WAY1G_VIEWS)/btb_way_fast.lib
top1g_backend_stages := $(top1g_dir)/4_cts.odb $(top1g_dir)/5_route.odb $(top1g_dir)/final.odb

$(top1g_backend_stages): export THREADS := 6
$(top1g_backend_stages): export DESIGN := btb_top
$(top1g_backend_stages): export RESULTS := $(top1g_dir)
$(top1g_backend_stages): export REPORTS := $(top1g_dir)/reports
$(top1g_backend_stages): export SDC := $(btb_top_1ghz_SDC)
$(top1g_dir)/4_cts.odb: export SPARE_CELLS := $(GRADE_SPARE_CELLS)
$(top1g_backend_stages): export WAY_VIEWS := $(WAY1G_VIEWS)
$(top1g_backend_stages): export MACRO_LEFS := $(foreach macro,$(btb_top_1ghz_MACROS),$(KIT)/lef/$(macro).lef) $(WAY1G_VIEWS)/btb_way.lef
$(top1g_backend_stages): export MACRO_LIBS := $(foreach macro,$(btb_top_1ghz_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

# clock trees, hold repair
$(top1g_dir)/stamps/cts: FORCE $(top1g_dir)/3_place.odb
	$(call content_stamp,$@,$(top1g_dir)/3_place.def $(btb_top_1ghz_SDC) $(top1g_backend_views) $(top1g_backend_tcl) flow/btb_top_1ghz/cts.tcl,$(btb_top_1ghz_MACROS))

$(top1g_dir)/4_cts.odb: $(top1g_dir)/stamps/cts
	@echo "clock trees of btb_top_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/4_cts.time $(PNR_RUN) flow/btb_top_1ghz/cts.tcl > $(top1g_dir)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/4_cts.log; exit 1; }
	@grep -h "^cts:" $(top1g_dir)/logs/4_cts.log
	@cat $(top1g_dir)/reports/4_cts_corners.txt

cts-top1g: $(top1g_dir)/4_cts.odb

# global route, repair, antennas, detailed route, fill
# With GRADE_TOP_RESET_HOLD_ECO set (releases 2.3 and 2.4), the reset pin hold ECO
# (flow/btb_top_1ghz/reset_hold_eco.tcl) follows on the routed database,
# kept as 5_3_route.odb, and writes the stage's views again, so that the Vt
# recovery of the final stage starts from its result.
top1g_route_eco_files := $(if $(GRADE_TOP_RESET_HOLD_ECO), flow/btb_top_1ghz/reset_hold_eco.tcl)
top1g_route_eco_setting := $(if $(GRADE_TOP_RESET_HOLD_ECO), reset hold ECO)
$(top1g_dir)/stamps/route: FORCE $(top1g_dir)/4_cts.odb
	$(call content_stamp,$@,$(top1g_dir)/4_cts.def $(btb_top_1ghz_SDC) $(top1g_backend_views) $(top1g_backend_tcl) flow/btb_top_1ghz/route.tcl$(top1g_route_eco_files),$(btb_top_1ghz_MACROS)$(top1g_route_eco_setting))

$(top1g_dir)/5_route.odb: $(top1g_dir)/stamps/route
	@echo "routing of btb_top_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/5_route.time $(PNR_RUN) flow/btb_top_1ghz/route.tcl > $(top1g_dir)/logs/5_route.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/5_route.log; exit 1; }
	@grep -h "^route:" $(top1g_dir)/logs/5_route.log
	@cat $(top1g_dir)/reports/5_route_corners.txt
ifneq ($(GRADE_TOP_RESET_HOLD_ECO),)
	@echo "reset pin hold ECO of btb_top_1ghz"
	@for ext in odb def v spef; do mv $(top1g_dir)/5_route.$$ext $(top1g_dir)/5_3_route.$$ext || exit 1; done
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/5_4_eco.time $(PNR_RUN) flow/btb_top_1ghz/reset_hold_eco.tcl > $(top1g_dir)/logs/5_4_eco.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/5_4_eco.log; exit 1; }
	@grep -h "^eco:\|^route:" $(top1g_dir)/logs/5_4_eco.log
	@cat $(top1g_dir)/reports/5_route_corners.txt
endif

route-top1g: $(top1g_dir)/5_route.odb

# Vt recovery and the final database, DEF and netlist
# With GRADE_TOP_SCAN_HOLD_MARGIN set (release 2.1), the scan input hold ECO
# (flow/btb_top_1ghz/scan_hold_eco.tcl) follows on the final stage's
# database, kept as 6_1_finish.odb, and writes the final views again.
# With GRADE_TOP_INPUT_HOLD_MARGIN set as well (release 2.4), the input hold
# ECO (flow/btb_top_1ghz/input_hold_eco.tcl) follows on its result, kept as
# 6_3_scan.odb.
top1g_eco_files := $(if $(GRADE_TOP_SCAN_HOLD_MARGIN),flow/btb_top_1ghz/scan_hold_eco.tcl)$(if $(GRADE_TOP_INPUT_HOLD_MARGIN), flow/btb_top_1ghz/input_hold_eco.tcl)
top1g_eco_setting := $(if $(GRADE_TOP_SCAN_HOLD_MARGIN), scan hold margin $(GRADE_TOP_SCAN_HOLD_MARGIN))$(if $(GRADE_TOP_INPUT_HOLD_MARGIN), input hold margin $(GRADE_TOP_INPUT_HOLD_MARGIN))
$(top1g_dir)/stamps/finish: FORCE $(top1g_dir)/5_route.odb
	$(call content_stamp,$@,$(top1g_dir)/5_route.def $(btb_top_1ghz_SDC) $(top1g_backend_views) $(top1g_backend_tcl) flow/btb_top_1ghz/finish.tcl $(top1g_eco_files),$(btb_top_1ghz_MACROS)$(top1g_eco_setting))

$(top1g_dir)/final.odb: export TOP_SCAN_HOLD_MARGIN := $(GRADE_TOP_SCAN_HOLD_MARGIN)
$(top1g_dir)/final.odb: export TOP_INPUT_HOLD_MARGIN := $(GRADE_TOP_INPUT_HOLD_MARGIN)
$(top1g_dir)/final.odb: $(top1g_dir)/stamps/finish
	@echo "final views of btb_top_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/6_finish.time $(PNR_RUN) flow/btb_top_1ghz/finish.tcl > $(top1g_dir)/logs/6_finish.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/6_finish.log; exit 1; }
	@grep -h "^vt:" $(top1g_dir)/logs/6_finish.log
	@cat $(top1g_dir)/reports/6_final_corners.txt
ifneq ($(GRADE_TOP_SCAN_HOLD_MARGIN),)
	@echo "scan input hold ECO of btb_top_1ghz"
	@for ext in odb def v spef; do mv $(top1g_dir)/final.$$ext $(top1g_dir)/6_1_finish.$$ext || exit 1; done
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/6_2_eco.time $(PNR_RUN) flow/btb_top_1ghz/scan_hold_eco.tcl > $(top1g_dir)/logs/6_2_eco.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/6_2_eco.log; exit 1; }
	@grep -h "^eco:\|^route:" $(top1g_dir)/logs/6_2_eco.log
	@cat $(top1g_dir)/reports/6_final_corners.txt
endif
ifneq ($(GRADE_TOP_INPUT_HOLD_MARGIN),)
	@echo "input hold ECO of btb_top_1ghz"
	@for ext in odb def v spef; do mv $(top1g_dir)/final.$$ext $(top1g_dir)/6_3_scan.$$ext || exit 1; done
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/6_3_eco.time $(PNR_RUN) flow/btb_top_1ghz/input_hold_eco.tcl > $(top1g_dir)/logs/6_3_eco.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/6_3_eco.log; exit 1; }
	@grep -h "^eco:\|^route:" $(top1g_dir)/logs/6_3_eco.log
	@cat $(top1g_dir)/reports/6_final_corners.txt
endif
	@python3 scripts/cell_counts.py $(top1g_dir)/final.def | tee $(top1g_dir)/reports/final_cells.txt

# GDS
# The kit has no layout for the fakeram SRAMs, so they stay black boxes. The
# ways take the partition's own GDS.
$(top1g_dir)/final.gds: export DESIGN := btb_top
$(top1g_dir)/final.gds: export DEF := $(top1g_dir)/final.def
$(top1g_dir)/final.gds: export GDS := $(top1g_dir)/final.gds
$(top1g_dir)/final.gds: export LYT := $(KIT)/KLayout/asap7.lyt
$(top1g_dir)/final.gds: export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(top1g_dir)/final.gds: export BLOCK_GDS := $(btb_way_1ghz_DIR)/final.gds
$(top1g_dir)/final.gds: export LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(btb_top_1ghz_MACROS),$(KIT)/lef/$(macro).lef) $(WAY1G_VIEWS)/btb_way.lef
$(top1g_dir)/final.gds: export BLACK_BOXES := ^fakeram_
# The partition's GDS counts by content, so that this target never starts
# the partition's own stages.
$(top1g_dir)/stamps/gds: FORCE $(top1g_dir)/final.odb
	$(call content_stamp,$@,$(top1g_dir)/final.def $(btb_way_1ghz_DIR)/final.gds flow/btb_top/stream.py,$(btb_top_1ghz_MACROS))

$(top1g_dir)/final.gds: $(top1g_dir)/stamps/gds
	@echo "GDS of btb_top_1ghz"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(top1g_dir)/logs/7_gds.time python3 flow/btb_top/stream.py > $(top1g_dir)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(top1g_dir)/logs/7_gds.log; exit 1; }
	@grep -h "^stream:" $(top1g_dir)/logs/7_gds.log

gds-top1g: $(top1g_dir)/final.gds

.PHONY: cts-top1g route-top1g gds-top1g

# RELEASE 2.2: A METAL-ONLY CHANGE OF RELEASE 2.1'S TOP
# The sources are release 2.1's with the patches of eco/mo/ applied to a
# copy. The layout is release 2.1's routed top with the change list of
# eco/mo/ applied on spare cells and new wiring.
MO_DIR := build/mo
MO_SRC := $(MO_DIR)/src
mo_patches := $(sort $(wildcard eco/mo/*.patch))
MO_WAY_VIEWS := build/btb_way_lp/views

# The own checks below run in a make of release 2.1 that names this
# release's sources and top as the grade's, where these rules would stand
# twice.
ifeq ($(MO_CHECK_RUN),)

# SOURCES
$(MO_DIR)/stamps/src: FORCE
	+$(MAKE) --no-print-directory lp-grade-src
	$(call content_stamp,$@,$(mo_patches) $$(find build/lp/src/rtl build/lp/src/tb -type f | sort),)

$(MO_SRC)/applied: $(MO_DIR)/stamps/src
	@rm -rf $(MO_SRC)
	@mkdir -p $(MO_SRC)
	@cp -r build/lp/src/rtl build/lp/src/tb $(MO_SRC)/
	@for patch in $(mo_patches); do \
	  echo "applying $$patch"; \
	  patch -d $(MO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

mo-src: $(MO_SRC)/applied

.PHONY: mo-src

# SYNTHESIS OF THE PATCHED RTL
# For the equivalence check only: the layout keeps release 2.1's cells.
btb_top_mo_MODULE := btb_top
btb_top_mo_RTL := $(addprefix $(MO_SRC)/,$(btb_top_RTL))
btb_top_mo_MACROS := fakeram_256x64
btb_top_mo_SDC := constraints/btb_top_1ghz.func.sdc
btb_top_mo_SHIFT_SDC := constraints/btb_top.shift.sdc
btb_top_mo_PARAMETERS :=
btb_top_mo_DIR := build/btb_top_mo
btb_top_mo_SYNTH_SCRIPT := tools/synth_1ghz.tcl
$(eval $(call block_flow,topmo,btb_top_mo))
$(btb_top_mo_DIR)/stamps/synth: $(MO_SRC)/applied
$(btb_top_mo_DIR)/1_synth.v: export THREADS := 4
$(btb_top_mo_DIR)/1_synth.v: MACRO_LEFS += $(MO_WAY_VIEWS)/btb_way.lef
$(btb_top_mo_DIR)/1_synth.v: MACRO_LIBS += $(MO_WAY_VIEWS)/btb_way_slow.lib

# METAL-ONLY CHANGE
# Release 2.1's routed top and the partition's views come from release
# 2.1's own flow. The change is connected, its released landings trimmed,
# routed in a scratch session with every other wire held, spliced and read
# back as the final database.
MO_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef $(MO_WAY_VIEWS)/btb_way.lef


$(btb_top_mo_DIR)/stamps/eco: FORCE
	+$(MAKE) --no-print-directory lp-gds-way1g lp-gds-top1g
	$(call content_stamp,$@,build/btb_top_lp/final.odb build/btb_top_lp/final.def $(MO_WAY_VIEWS)/btb_way.lef eco/mo/changes.tsv $(wildcard flow/btb_top_mo/*),)

$(btb_top_mo_DIR)/final.odb: export MO_START := build/btb_top_lp/final.odb
$(btb_top_mo_DIR)/final.odb: export MO_CHANGES := eco/mo/changes.tsv
$(btb_top_mo_DIR)/final.odb: export MO_DIR := $(btb_top_mo_DIR)
$(btb_top_mo_DIR)/final.odb: export MO_PINS := $(btb_top_mo_DIR)/1_pins.tsv
$(btb_top_mo_DIR)/final.odb: export MO_LEFS := $(MO_LEFS)
$(btb_top_mo_DIR)/final.odb: $(btb_top_mo_DIR)/stamps/eco
	@mkdir -p $(btb_top_mo_DIR)/logs $(btb_top_mo_DIR)/reports
	@echo "metal-only change of btb_top into $(btb_top_mo_DIR)"
	@$(PNR_RUN) flow/btb_top_mo/connect.tcl > $(btb_top_mo_DIR)/logs/1_connect.log 2>&1 \
	  || { tail -20 $(btb_top_mo_DIR)/logs/1_connect.log; exit 1; }
	@grep -h "^connect:" $(btb_top_mo_DIR)/logs/1_connect.log
	@cd $(btb_top_mo_DIR) && python3 $(CURDIR)/flow/btb_top_mo/wires.py trim --input 1_connect.def --pins 1_pins.tsv \
	  --output 2_trim.def --report reports/2_trim.tsv
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(btb_top_mo_DIR)/logs/3_scratch.time \
	  $(PNR_RUN) flow/btb_top_mo/scratch.tcl > $(btb_top_mo_DIR)/logs/3_scratch.log 2>&1 \
	  || { tail -20 $(btb_top_mo_DIR)/logs/3_scratch.log; exit 1; }
	@grep -h "^scratch:" $(btb_top_mo_DIR)/logs/3_scratch.log
	@python3 flow/btb_top_mo/wires.py scratch --drc $(btb_top_mo_DIR)/3_scratch_drc.rpt --anchors $(btb_top_mo_DIR)/3_anchors.tsv
	@cd $(btb_top_mo_DIR) && python3 $(CURDIR)/flow/btb_top_mo/wires.py splice --input 2_trim.def --routed 3_scratch.def \
	  --nets 3_nets.txt --output 4_splice.def
	@$(PNR_RUN) flow/btb_top_mo/finish.tcl > $(btb_top_mo_DIR)/logs/5_finish.log 2>&1 \
	  || { tail -20 $(btb_top_mo_DIR)/logs/5_finish.log; exit 1; }
	@python3 scripts/cell_counts.py $(btb_top_mo_DIR)/final.def | tee $(btb_top_mo_DIR)/reports/final_cells.txt

$(btb_top_mo_DIR)/final.def $(btb_top_mo_DIR)/final.v $(btb_top_mo_DIR)/final.spef: $(btb_top_mo_DIR)/final.odb

# GDS
$(btb_top_mo_DIR)/final.gds: export DESIGN := btb_top
$(btb_top_mo_DIR)/final.gds: export DEF := $(btb_top_mo_DIR)/final.def
$(btb_top_mo_DIR)/final.gds: export GDS := $(btb_top_mo_DIR)/final.gds
$(btb_top_mo_DIR)/final.gds: export LYT := $(KIT)/KLayout/asap7.lyt
$(btb_top_mo_DIR)/final.gds: export CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(btb_top_mo_DIR)/final.gds: export BLOCK_GDS := build/btb_way_lp/final.gds
$(btb_top_mo_DIR)/final.gds: export LEFS := $(MO_LEFS)
$(btb_top_mo_DIR)/final.gds: export BLACK_BOXES := ^fakeram_
$(btb_top_mo_DIR)/stamps/gds: FORCE $(btb_top_mo_DIR)/final.odb
	$(call content_stamp,$@,$(btb_top_mo_DIR)/final.def build/btb_way_lp/final.gds flow/btb_top/stream.py,)

$(btb_top_mo_DIR)/final.gds: $(btb_top_mo_DIR)/stamps/gds
	@echo "GDS of btb_top, release 2.2"
	@python3 flow/btb_top/stream.py > $(btb_top_mo_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(btb_top_mo_DIR)/logs/6_gds.log; exit 1; }
	@grep -h "^stream:" $(btb_top_mo_DIR)/logs/6_gds.log

mo-layout: $(btb_top_mo_DIR)/final.gds $(btb_top_mo_DIR)/1_synth.v

# PICTURE FOR THE RECORDS
runs/btb_top_mo_final.png: $(btb_top_mo_DIR)/final.def
	DEF=$< PICTURE=$@ RESOLUTION=0.6 MACRO_LEFS="$(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef $(MO_WAY_VIEWS)/btb_way.lef" \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(btb_top_mo_DIR)/logs/picture_runs.log 2>&1

.PHONY: mo-layout
endif

# OWN CHECKS OF RELEASE 2.1 ON THE 2.2 TOP
# Each runs as the grade's own target, in a make of release 2.1 whose top,
# sources and output folders are release 2.2's. The partition stays
# release 2.1's, and no target here builds a layout.
MO_CHECKS := build/mo_checks
MO_HANDOFF := build/handoff_mo
mo_grade = $(MAKE) --no-print-directory GRADE_RELEASE=2.1 MO_CHECK_RUN=1 GRADE_TOP=btb_top_mo \
  btb_top_1ghz_DIR=build/btb_top_mo GRADE_CHECKS=$(MO_CHECKS) GRADE_HANDOFF=$(MO_HANDOFF) GRADE_SRC=$(MO_SRC) \
  HANDOFF_SPARES_USED=eco/mo/changes.tsv HANDOFF_MASKS_AGAINST=build/btb_top_lp/final.gds

mo-grade-%: FORCE
	+@$(mo_grade) grade-$*

# The top's targets on its routed layout. Its floorplan is release 2.1's.
mo-targets: $(KIT_STAMP)
	@python3 scripts/check_floorplan.py --level btb_top_mo --stage place --def build/btb_top_mo/final.def \
	  --lef '$(KIT)/lef/*.lef' $(KIT)/lef/fakeram_256x64.lef $(MO_WAY_VIEWS)/btb_way.lef --flow $(wildcard flow/btb_top_1ghz/*.tcl)

# SPARE CELLS
# The partition's as released, and the top's with each used spare checked
# against the change list.
mo_spares := $(MO_CHECKS)/spares
mo_top_lefs := '$(KIT)/lef/*.lef' $(MO_WAY_VIEWS)/btb_way.lef

mo-spare-check:
	@mkdir -p $(mo_spares)
	@status=0; \
	python3 scripts/spare_report.py --def build/btb_way_lp/final.def --lef '$(KIT)/lef/*.lef' \
	  --out $(mo_spares)/btb_way.tsv || status=1; \
	python3 scripts/spare_report.py --def build/btb_top_mo/final.def --lef $(mo_top_lefs) \
	  --out $(mo_spares)/btb_top.tsv --used eco/mo/changes.tsv --left $(mo_spares)/btb_top_left.tsv || status=1; \
	exit $$status

# A copy of the top whose field flop keeps its clock pin on clk, as
# released, must fail.
mo-spare-check-bad:
	@mkdir -p $(mo_spares)/bad
	@sed 's/( spare_9_flop CLK )//' build/btb_top_mo/final.def \
	  | awk '/^    - clknet_leaf_29_clk /{ sub(/\( clkbuf_leaf_29_clk Y \)/, "( clkbuf_leaf_29_clk Y ) ( spare_9_flop CLK )") } { print }' \
	  > $(mo_spares)/bad/clock.def
	@python3 scripts/spare_report.py --def $(mo_spares)/bad/clock.def --lef $(mo_top_lefs) --out $(mo_spares)/bad/clock.tsv \
	  --used eco/mo/changes.tsv > $(mo_spares)/bad/clock.log 2>&1; status=$$?; grep FAIL $(mo_spares)/bad/clock.log; \
	  [ $$status -ne 0 ] && grep -q "spare_9_flop/CLK is on clknet_leaf_29_clk, not on clknet_leaf_1_axi_clk" $(mo_spares)/bad/clock.log \
	  || { echo "SPARES FAIL: the top with the field flop on clk passed"; exit 1; }
	@echo "SPARES PASS: the top with the field flop on clk fails"

.PHONY: mo-targets mo-spare-check mo-spare-check-bad

# PATHS OF THE CHANGE
# Slack through every released net and pin that the change cuts, joins or
# moves, and the clock arrival at every sink of its edited clock nets,
# before and after, each layout with its own sign-off extraction.
mo_paths := $(MO_CHECKS)/paths
mo_paths_list = $(shell python3 scripts/change_paths.py lists --pins $(btb_top_mo_DIR)/1_pins.tsv $1)
# $(call mo_paths_session,CORNER,TAG,CONFIGURATION,NAME)
define mo_paths_session
	@PATHS_CORNER=$1 PATHS_LIBS="$(KIT_$(if $(filter slow,$1),SLOW,FAST)_LIBS) $(KIT)/lib/NLDM/fakeram_256x64.lib $(MO_WAY_VIEWS)/btb_way_$1.lib" \
	  PATHS_NETLIST=build/signoff/$3/layout/final.v PATHS_SPEF=build/signoff/$3/parasitics/$2.spef \
	  PATHS_SDC=constraints/btb_top_1ghz.func.sdc PATHS_NETS='$(call mo_paths_list,nets)' \
	  PATHS_PINS='$(call mo_paths_list,pins)' PATHS_CLOCK_NETS='$(call mo_paths_list,clocks)' \
	  PATHS_OUT=$(mo_paths)/$4.tsv sta -no_init -no_splash -exit scripts/change_paths.tcl > $(mo_paths)/$4.log 2>&1 \
	  || { tail -5 $(mo_paths)/$4.log; echo "PATHS FAIL: session $4"; exit 1; }

endef

mo-change-paths: $(KIT_STAMP)
	@rm -rf $(mo_paths) && mkdir -p $(mo_paths)
	$(call mo_paths_session,slow,SS,btb_top_lp,slow_before)
	$(call mo_paths_session,fast,FF,btb_top_lp,fast_before)
	$(call mo_paths_session,slow,SS,btb_top_mo,slow_after)
	$(call mo_paths_session,fast,FF,btb_top_mo,fast_after)
	@python3 scripts/change_paths.py table --slow-before $(mo_paths)/slow_before.tsv --fast-before $(mo_paths)/fast_before.tsv \
	  --slow-after $(mo_paths)/slow_after.tsv --fast-after $(mo_paths)/fast_after.tsv --out $(mo_paths)/table.tsv
	@column -t -s "$$(printf '\t')" $(mo_paths)/table.tsv

.PHONY: mo-change-paths

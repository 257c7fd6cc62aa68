# LEVEL SCRIPTS
# $(call level_scripts,DESIGN,NAMES) names each script of DESIGN's flow:
# flow/DESIGN/NAME, or else NAME in the folder DESIGN_SHARED_FLOW. The 1 GHz
# grade's levels keep only the scripts that differ from releases 1.x's and
# share the others with flow/btb_way and flow/btb_top.
level_scripts = $(foreach name,$2,$(firstword $(wildcard flow/$1/$(name)) $(if $($1_SHARED_FLOW),$(wildcard $($1_SHARED_FLOW)/$(name))) flow/$1/$(name)))

# BLOCK FLOW
# $(eval $(call block_flow,SHORT,DESIGN)) makes the targets synth-SHORT,
# floorplan-SHORT and place-SHORT for DESIGN from the variables of its
# flow/DESIGN/config.mk: DESIGN_DIR, DESIGN_RTL, DESIGN_PARAMETERS,
# DESIGN_MACROS, DESIGN_SDC and DESIGN_SHIFT_SDC. A level whose module has
# another name sets DESIGN_MODULE, and one with a synthesis script of its own
# DESIGN_SYNTH_SCRIPT, and DESIGN_FLOORPLAN_CHECK_FLAGS passes more flags to
# the floorplan check. A level that shares scripts with another level sets
# DESIGN_SHARED_FLOW to that level's folder (see level_scripts).
define block_flow
$2_MODULE ?= $2
$2_LEVEL ?= $2
$2_SYNTH_SCRIPT ?= $$(SYNTH_SCRIPT)
$2_common_tcl := $$(wildcard flow/common/*.tcl)

$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export DESIGN := $$($2_MODULE)
$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export RESULTS := $$($2_DIR)
$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export REPORTS := $$($2_DIR)/reports
$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export SDC := $$($2_SDC)
$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export MACRO_LEFS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lef/$$(macro).lef)
$$($2_DIR)/1_synth.v $$($2_DIR)/2_floorplan.odb $$($2_DIR)/3_place.odb: export MACRO_LIBS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lib/NLDM/$$(macro).lib)

# synthesis
$$($2_DIR)/stamps/synth: FORCE $$(KIT_STAMP)
	$$(call content_stamp,$$@,$$(KIT_STAMP) $$($2_RTL) $$($2_SDC) $$($2_SYNTH_SCRIPT) scripts/cell_counts.py,$$($2_PARAMETERS) $$($2_MACROS))

$$($2_DIR)/1_synth.v: export RTL_FILES := $$($2_RTL)
$$($2_DIR)/1_synth.v: export RTL_PARAMETERS := $$($2_PARAMETERS)
$$($2_DIR)/1_synth.v: $$($2_DIR)/stamps/synth
	@mkdir -p $$($2_DIR)/logs $$($2_DIR)/reports
	@echo "synthesis of $2 into $$($2_DIR)"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $$($2_DIR)/logs/1_synth.time $$(SYNTH_RUN:$$(SYNTH_SCRIPT)=$$($2_SYNTH_SCRIPT)) > $$($2_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $$($2_DIR)/logs/1_synth.log; exit 1; }
	@python3 scripts/cell_counts.py $$@ --top $$($2_MODULE) | tee $$($2_DIR)/reports/synth_cells.txt

synth-$1: $$($2_DIR)/1_synth.v

# floorplan, power grid, pins and scan flops
$$($2_DIR)/stamps/floorplan: FORCE $$($2_DIR)/1_synth.v
	$$(call content_stamp,$$@,$$($2_DIR)/1_synth.v $$($2_SDC) $$($2_common_tcl) $$(call level_scripts,$2,setup.tcl floorplan.tcl pdn.tcl pins.tcl scan.tcl) $$($2_FLOORPLAN_INPUTS) $$(wildcard $$(PNR_HOOKS)/*.tcl),$$($2_MACROS))

$$($2_DIR)/2_floorplan.odb: export NETLIST := $$($2_DIR)/1_synth.v
$$($2_DIR)/2_floorplan.odb: $$($2_DIR)/stamps/floorplan
	@mkdir -p $$($2_DIR)/logs $$($2_DIR)/reports
	@echo "floorplan of $2"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $$($2_DIR)/logs/2_floorplan.time $$(PNR_RUN) flow/$2/floorplan.tcl > $$($2_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $$($2_DIR)/logs/2_floorplan.log; exit 1; }

floorplan-$1: $$($2_DIR)/2_floorplan.odb

# scan stitching, placement and timing repair
$$($2_DIR)/stamps/place: FORCE $$($2_DIR)/2_floorplan.odb
	$$(call content_stamp,$$@,$$($2_DIR)/2_floorplan.def $$($2_SDC) $$($2_common_tcl) $$(call level_scripts,$2,setup.tcl scan.tcl place.tcl) $$(wildcard $$(PNR_HOOKS)/*.tcl),$$($2_MACROS))

$$($2_DIR)/3_place.odb: $$($2_DIR)/stamps/place
	@echo "placement of $2"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $$($2_DIR)/logs/3_place.time $$(PNR_RUN) flow/$2/place.tcl > $$($2_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $$($2_DIR)/logs/3_place.log; exit 1; }
	@python3 scripts/cell_counts.py $$($2_DIR)/3_place.def | tee $$($2_DIR)/reports/place_cells.txt
	@DEF=$$($2_DIR)/3_place.def PICTURE=$$($2_DIR)/reports/3_place.png $$(PICTURE_RUN) flow/common/picture.tcl > $$($2_DIR)/logs/3_place_picture.log 2>&1
	@grep -h -A3 "^wns\|^tns\|^utilization" $$($2_DIR)/reports/3_place_summary.txt || true

place-$1: $$($2_DIR)/3_place.odb

# timing of a saved stage, as in: make report-$1 STAGE=3_place
report-$1: export DESIGN := $$($2_MODULE)
report-$1: export RESULTS := $$($2_DIR)
report-$1: export REPORTS := $$($2_DIR)/reports
report-$1: export SDC := $$($2_SDC)
report-$1: export MACRO_LEFS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lef/$$(macro).lef)
report-$1: export MACRO_LIBS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lib/NLDM/$$(macro).lib)
report-$1: export STAGE ?= 3_place
report-$1:
	@$$(PNR_RUN) flow/$2/report.tcl > $$($2_DIR)/logs/report_$$(STAGE).log 2>&1 || { tail -20 $$($2_DIR)/logs/report_$$(STAGE).log; exit 1; }
	@cat $$($2_DIR)/reports/$$(STAGE)_summary.txt

# gate checks on the placed design: constraints, endpoints, macros, supplies,
# then the floorplan and scan targets
check-$1: export DESIGN := $$($2_MODULE)
check-$1: export RESULTS := $$($2_DIR)
check-$1: export REPORTS := $$($2_DIR)/reports
check-$1: export SDC := $$(or $$(CHECK_SDC),$$($2_SDC))
check-$1: export MACRO_LEFS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lef/$$(macro).lef)
check-$1: export MACRO_LIBS := $$(foreach macro,$$($2_MACROS),$$(KIT)/lib/NLDM/$$(macro).lib)
check-$1: export STAGE := 3_place
check-$1: $$($2_DIR)/3_place.odb
	@$$(PNR_RUN) flow/common/check_stage.tcl > $$($2_DIR)/logs/checks.log 2>&1 || { grep "CHECK FAIL" $$($2_DIR)/logs/checks.log; tail -5 $$($2_DIR)/logs/checks.log; exit 1; }
	@grep "CHECK" $$($2_DIR)/logs/checks.log
	@python3 scripts/check_floorplan.py --level $$($2_LEVEL) --stage floorplan --def $$($2_DIR)/2_floorplan.def --lef '$$(KIT)/lef/*.lef' $$(MACRO_LEFS) --flow $$(wildcard flow/$2/*.tcl) $$($2_FLOORPLAN_CHECK_FLAGS)
	@python3 scripts/check_floorplan.py --level $$($2_LEVEL) --stage place --def $$($2_DIR)/3_place.def --lef '$$(KIT)/lef/*.lef' $$(MACRO_LEFS) --flow $$(wildcard flow/$2/*.tcl)

.PHONY: synth-$1 floorplan-$1 place-$1 report-$1 check-$1
endef

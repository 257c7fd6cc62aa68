# HAND-OFF
# What chip integration takes of each level, built from the routed databases
# into build/handoff with a manifest. No layout is built here: a routed file
# that is missing stops the hand-off.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_WAY_DIR ?= $(btb_way_DIR)
HANDOFF_TOP_DIR ?= $(btb_top_DIR)
HANDOFF_WAY_FLOW ?= flow/btb_way
HANDOFF_TOP_FLOW ?= flow/btb_top
HANDOFF_WAY_FUNC_SDC ?= constraints/btb_way.func.sdc
HANDOFF_WAY_SHIFT_SDC ?= constraints/btb_way.shift.sdc
HANDOFF_TOP_FUNC_SDC ?= constraints/btb_top.func.sdc
HANDOFF_TOP_SHIFT_SDC ?= constraints/btb_top.shift.sdc
HANDOFF_LAYOUT_TARGETS ?= gds-way abstract-way gds-top

# View settings, all off by default so that the views come out as released.
# HANDOFF_WAY_VIEW_SPEF and HANDOFF_TOP_VIEW_SPEF name the extraction the
# views are written from (CORNER for SS, TT or FF), HANDOFF_VIEW_GUARD the
# guard in ps that abstract.tcl writes into them. HANDOFF_TIMING_BOUND in ps
# fails the timing comparison on a class that reads more slack than flat or
# differs from it by more than that. HANDOFF_SPARES adds the spare lists.
HANDOFF_WAY_VIEW_SPEF ?=
HANDOFF_TOP_VIEW_SPEF ?=
HANDOFF_VIEW_GUARD ?=
HANDOFF_TIMING_BOUND ?=
HANDOFF_SPARES ?=
# A metal-only change names its change list in HANDOFF_SPARES_USED, which
# marks each used spare of the top with its function and lists what each
# cluster has left, and the earlier release's GDS of the top in
# HANDOFF_MASKS_AGAINST, which adds the mask list.
HANDOFF_SPARES_USED ?=
HANDOFF_MASKS_AGAINST ?=
handoff_levels := btb_way btb_top
handoff_modes := func shift
handoff_corners := slow typical fast
handoff_dir_btb_way := $(HANDOFF_WAY_DIR)
handoff_dir_btb_top := $(HANDOFF_TOP_DIR)
handoff_flow_btb_way := $(HANDOFF_WAY_FLOW)
handoff_flow_btb_top := $(HANDOFF_TOP_FLOW)
handoff_view_spef_btb_way := $(HANDOFF_WAY_VIEW_SPEF)
handoff_view_spef_btb_top := $(HANDOFF_TOP_VIEW_SPEF)
handoff_sdc_btb_way_func := $(HANDOFF_WAY_FUNC_SDC)
handoff_sdc_btb_way_shift := $(HANDOFF_WAY_SHIFT_SDC)
handoff_sdc_btb_top_func := $(HANDOFF_TOP_FUNC_SDC)
handoff_sdc_btb_top_shift := $(HANDOFF_TOP_SHIFT_SDC)
handoff_routed := $(foreach level,$(handoff_levels),$(addprefix $(handoff_dir_$(level))/final.,odb def v spef gds))

# Macros of each level. The SRAMs have a typical view only; the top takes
# the ways' view of the corner it is timed at.
handoff_lefs_btb_way := $(KIT)/lef/fakeram_256x128.lef
handoff_srams_btb_way := $(KIT)/lib/NLDM/fakeram_256x128.lib
handoff_libs_btb_way = $(handoff_srams_btb_way)
handoff_lefs_btb_top := $(KIT)/lef/fakeram_256x64.lef $(HANDOFF)/btb_way.lef
handoff_srams_btb_top := $(KIT)/lib/NLDM/fakeram_256x64.lib
handoff_libs_btb_top = $(handoff_srams_btb_top) $(HANDOFF)/btb_way_$1.lib

handoff_targets := handoff handoff-sources handoff-layout handoff-way-views handoff-top-views handoff-constraints \
  handoff-vt handoff-pins handoff-timing handoff-spares handoff-masks handoff-manifest handoff-check handoff-bound
$(handoff_targets): export THREADS := 4

# Each target lists what it wrote, a row a file, for the manifest.
# $(call handoff_row,FILE,LEVEL,VIEW,CORNER OR MODE)
handoff_row = printf '%s\t%s\t%s\t%s\t%s\n' '$1' '$2' '$3' '$4' '$@' >> $(HANDOFF_WORK)/rows/$@.tsv
handoff_start = @mkdir -p $(HANDOFF) $(HANDOFF_WORK)/rows && rm -f $(HANDOFF_WORK)/rows/$@.tsv

# ALL OF IT
# The folder is emptied first, so that it holds only what this run wrote.
handoff: handoff-sources
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-layout handoff-way-views handoff-top-views handoff-constraints \
	  handoff-vt handoff-pins handoff-timing $(if $(HANDOFF_SPARES),handoff-spares) $(if $(HANDOFF_MASKS_AGAINST),handoff-masks)
	@$(MAKE) --no-print-directory handoff-manifest

handoff-sources:
	@missing=""; \
	for file in $(handoff_routed); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "HANDOFF FAIL: no routed file$$missing"; \
	  echo "The hand-off builds no layout: run make $(HANDOFF_LAYOUT_TARGETS) first."; \
	  exit 1; \
	fi
	@echo "handoff: routed databases of $(HANDOFF_WAY_DIR) and $(HANDOFF_TOP_DIR)"

# LAYOUT
define handoff_layout
	@cp $(handoff_dir_$1)/final.gds $(HANDOFF)/$1.gds
	@cp $(handoff_dir_$1)/final.v $(HANDOFF)/$1.v
	@cp $(handoff_dir_$1)/final.spef $(HANDOFF)/$1.spef
	@$(call handoff_row,$1.gds,$1,layout,-)
	@$(call handoff_row,$1.v,$1,netlist,-)
	@$(call handoff_row,$1.spef,$1,parasitics,-)

endef

handoff-layout: handoff-sources
	$(handoff_start)
	$(foreach level,$(handoff_levels),$(call handoff_layout,$(level)))
	@echo "handoff: GDS, netlists and parasitics of both levels"

# ABSTRACTS AND TIMING VIEWS
# One session a corner with the level's abstract.tcl; the slow one writes
# the abstract too.
# $(call handoff_view,LEVEL,CORNER)
define handoff_view
	@echo "handoff: views of $1 at the $2 corner from $(handoff_dir_$1)/final.odb"
	@VIEW_CORNER=$2 VIEWS=$(HANDOFF_WORK)/$1 VIEW_SOURCE=$(handoff_dir_$1)/final.odb SDC=$(handoff_sdc_$1_func) \
	  VIEW_SPEF=$(handoff_view_spef_$1) VIEW_GUARD_PS=$(HANDOFF_VIEW_GUARD) \
	  WAY_VIEWS=$(HANDOFF) MACRO_LEFS="$(handoff_lefs_$1)" MACRO_LIBS="$(handoff_srams_$1)" \
	  $(PNR_RUN) $(handoff_flow_$1)/abstract.tcl > $(HANDOFF_WORK)/$1/$2.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$1/$2.log; echo "HANDOFF FAIL: views of $1 at the $2 corner"; exit 1; }
	@cp $(HANDOFF_WORK)/$1/$1_$2.lib $(HANDOFF)/
	@$(call handoff_row,$1_$2.lib,$1,timing,$2)

endef

handoff-way-views: handoff-sources
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/btb_way
	$(foreach corner,$(handoff_corners),$(call handoff_view,btb_way,$(corner)))
	@cp $(HANDOFF_WORK)/btb_way/btb_way.lef $(HANDOFF)/
	@$(call handoff_row,btb_way.lef,btb_way,abstract,-)

handoff-top-views: handoff-way-views
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/btb_top
	$(foreach corner,$(handoff_corners),$(call handoff_view,btb_top,$(corner)))
	@cp $(HANDOFF_WORK)/btb_top/btb_top.lef $(HANDOFF)/
	@grep -h "^abstract:" $(HANDOFF_WORK)/btb_top/slow.log
	@$(call handoff_row,btb_top.lef,btb_top,abstract,-)

# CONSTRAINTS
# The committed constraints count the port budgets from the tree through the
# sign-off helper. A session on the routed database at each corner of the
# timing views gives the reference registers' arrivals there, from which
# that corner's plain constraints are written. Read back in a session of the
# same corner, they must time no port better, for setup and for hold.
# $(call handoff_session,LEVEL,MODE,CORNER,SDC,NAME[,CLEAR ARCS[,SPEF]])
define handoff_session
	@HANDOFF_CLEAR_ARCS=$(or $6,0) HANDOFF_SPEF=$7 HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_CORNER=$3 HANDOFF_SDC=$4 HANDOFF_OUT=$(HANDOFF_WORK)/sessions/$5 \
	  HANDOFF_SOURCE=$(handoff_dir_$1)/final.odb MACRO_LEFS="$(handoff_lefs_$1)" MACRO_LIBS="$(call handoff_libs_$1,$3)" \
	  $(PNR_RUN) scripts/handoff_session.tcl > $(HANDOFF_WORK)/sessions/$5.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sessions/$5.log; echo "HANDOFF FAIL: session $5"; exit 1; }
	@grep -h "^session:" $(HANDOFF_WORK)/sessions/$5.log

endef

# $(call handoff_constraints,LEVEL,MODE,CORNER)
define handoff_constraints
$(call handoff_session,$1,$2,$3,$(handoff_sdc_$1_$2),$1.$2.$3)
	@python3 scripts/handoff_sdc.py write --sdc $(handoff_sdc_$1_$2) --corner $3 \
	  --arrivals $(HANDOFF_WORK)/sessions/$1.$2.$3/arrivals.tsv \
	  --source $(handoff_dir_$1)/final.odb --spef $(handoff_dir_$1)/final.spef --out $(HANDOFF)/$1_$3.$2.sdc
$(call handoff_session,$1,$2,$3,$(HANDOFF)/$1_$3.$2.sdc,$1.$2.$3.plain)
	@for check in setup hold; do \
	  python3 scripts/handoff_sdc.py compare --label "$1 $2 $3" --check $$check \
	    --original $(HANDOFF_WORK)/sessions/$1.$2.$3/ports.tsv --plain $(HANDOFF_WORK)/sessions/$1.$2.$3.plain/ports.tsv || exit 1; \
	done
	@$(call handoff_row,$1_$3.$2.sdc,$1,constraints,$2 $3)

endef

handoff-constraints: handoff-way-views
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/sessions
	$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	  $(call handoff_constraints,$(level),$(mode),$(corner)))))

# THRESHOLD VOLTAGES
# As make vt-final, with the cell area of each flavour after the counts.
define handoff_vt
	@python3 scripts/vt_report.py --level $1 --netlist $(handoff_dir_$1)/final.v --def $(handoff_dir_$1)/final.def \
	  --gds $(handoff_dir_$1)/final.gds --top $1 > $(HANDOFF)/$1_vt.txt
	@python3 scripts/handoff_vt_area.py --level $1 --netlist $(handoff_dir_$1)/final.v --def $(handoff_dir_$1)/final.def \
	  --gds $(handoff_dir_$1)/final.gds --top $1 --lef $(KIT_CELL_LEFS) $(handoff_lefs_$1) >> $(HANDOFF)/$1_vt.txt
	@cat $(HANDOFF)/$1_vt.txt
	@$(call handoff_row,$1_vt.txt,$1,vt report,-)

endef

handoff-vt: handoff-way-views
	$(handoff_start)
	$(foreach level,$(handoff_levels),$(call handoff_vt,$(level)))

# PIN ORDERS
handoff-pins:
	$(handoff_start)
	@cp pins/west.order pins/east.order $(HANDOFF)/
	@$(call handoff_row,west.order,btb_top,pin order,west)
	@$(call handoff_row,east.order,btb_top,pin order,east)

# TIMING AGAINST FLAT
# The top timed with the ways' views in the functional mode, tracing the
# clear arcs as the flat timing does, against the flat timing of the same
# layout that make flat-timing writes. The views are timed twice: on the
# routed database by the place-and-route tool, as the layout's own timing,
# and on the hand-off netlist by the flat timing's timer, which tells the
# views' share of the difference from the timers'. A flat run older than
# the routed databases stops the table.
HANDOFF_TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

# The views are timed on the top's parasitics that the flat run read, which
# its summary names, because the flow's own extraction of the top has more
# wire capacitance and would make most of the difference.
# The port budgets count from the register that the flat run picks, which
# is inside a way as a rule and hidden by the views. Its arrivals come from
# the flat reports: the input delays stand as numbers from them, and the
# output delays keep the top's own register and move by the difference of
# the two arrivals, with the max delays to those outputs raised by as much
# (scripts/handoff_reference.py, tested by tests/handoff_reference/run.sh).
handoff_flat_spef = $(word 3,$(shell grep -m1 "^top " $(FLAT_DIR)/func_$1/summary.txt 2>/dev/null))

# $(call handoff_timer_session,LEVEL,MODE,CORNER,SDC,NAME[,SPEF])
define handoff_timer_session
	@HANDOFF_CLEAR_ARCS=1 HANDOFF_SPEF=$6 HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_CORNER=$3 HANDOFF_SDC=$4 HANDOFF_OUT=$(HANDOFF_WORK)/sessions/$5 \
	  HANDOFF_SOURCE=$(handoff_dir_$1)/final.odb HANDOFF_NETLIST=$(handoff_dir_$1)/final.v MACRO_LIBS="$(call handoff_libs_$1,$3)" \
	  $(HANDOFF_TIMER) scripts/handoff_session.tcl > $(HANDOFF_WORK)/sessions/$5.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sessions/$5.log; echo "HANDOFF FAIL: session $5"; exit 1; }
	@grep -h "^session:" $(HANDOFF_WORK)/sessions/$5.log

endef

# $(call handoff_compare,CORNER)
define handoff_compare
	@[ -f "$(call handoff_flat_spef,$1)" ] || { echo "HANDOFF FAIL: no top parasitics in $(FLAT_DIR)/func_$1/summary.txt: run make flat-timing first"; exit 1; }
$(call handoff_timer_session,btb_top,func,$1,$(handoff_sdc_btb_top_func),btb_top.func.$1.refs,$(call handoff_flat_spef,$1))
	@python3 scripts/handoff_reference.py --arrivals $(HANDOFF_WORK)/sessions/btb_top.func.$1.refs/arrivals.tsv \
	  --flat $(FLAT_DIR)/func_$1 --sdc $(handoff_sdc_btb_top_func) --out $(HANDOFF_WORK)/sessions/btb_top.func.$1.compare.sdc
$(call handoff_session,btb_top,func,$1,$(HANDOFF_WORK)/sessions/btb_top.func.$1.compare.sdc,btb_top.func.$1.arcs,1,$(call handoff_flat_spef,$1))
$(call handoff_timer_session,btb_top,func,$1,$(HANDOFF_WORK)/sessions/btb_top.func.$1.compare.sdc,btb_top.func.$1.timer,$(call handoff_flat_spef,$1))

endef

handoff_comparison = python3 scripts/handoff_timing.py --sessions $(HANDOFF_WORK)/sessions --flat $(FLAT_DIR) \
  --way-view $(HANDOFF)/btb_way_slow.lib --routed $(handoff_routed) \
  --flow-spefs $(handoff_dir_btb_way)/final.spef $(handoff_dir_btb_top)/final.spef --view-spef "$(HANDOFF_WAY_VIEW_SPEF)" \
  $(if $1,--bound $1)

handoff-timing: handoff-way-views
	$(handoff_start)
	@mkdir -p $(HANDOFF_WORK)/sessions
	$(foreach corner,slow fast,$(call handoff_compare,$(corner)))
	@$(call handoff_comparison,$(HANDOFF_TIMING_BOUND)) --out $(HANDOFF)/timing_comparison.txt; status=$$?; \
	  cat $(HANDOFF)/timing_comparison.txt 2>/dev/null; exit $$status
	@$(call handoff_row,timing_comparison.txt,btb_top,timing comparison,func)

# The bound on the sessions of a hand-off that is already written.
HANDOFF_BOUND ?= 10

handoff-bound:
	@$(call handoff_comparison,$(HANDOFF_BOUND)) --out $(HANDOFF_WORK)/timing_bound.txt; status=$$?; \
	  grep -h "^HANDOFF" $(HANDOFF_WORK)/timing_bound.txt 2>/dev/null; exit $$status

# SPARE CELLS
# The spare list of each level, from its final DEF. A level that fails the
# spare check stops the hand-off.
handoff_spares_used = $(if $(and $(HANDOFF_SPARES_USED),$(filter btb_top,$1)),--used $(HANDOFF_SPARES_USED) --left $(HANDOFF)/$1_spares_left.tsv)

define handoff_spares
	@python3 scripts/spare_report.py --def $(handoff_dir_$1)/final.def --lef '$(KIT)/lef/*.lef' $(handoff_lefs_$1) \
	  --out $(HANDOFF)/$1_spares.tsv $(call handoff_spares_used,$1) || { echo "HANDOFF FAIL: spare cells of $1"; exit 1; }
	@$(call handoff_row,$1_spares.tsv,$1,spares,-)
	$(if $(call handoff_spares_used,$1),@$(call handoff_row,$1_spares_left.tsv,$1,spares left,-))

endef

handoff-spares: handoff-way-views
	$(handoff_start)
	$(foreach level,$(handoff_levels),$(call handoff_spares,$(level)))

# MASK LIST
# Each GDS layer of the top, changed or unchanged against the earlier
# release's top by layout comparison.
handoff-masks: handoff-sources
	$(handoff_start)
	@$(PYTHON_EXE) scripts/mask_list.py --gds $(handoff_dir_btb_top)/final.gds --against $(HANDOFF_MASKS_AGAINST) \
	  --layers $(KIT)/KLayout/asap7.lyp --out $(HANDOFF)/btb_top_masks.tsv > $(HANDOFF_WORK)/masks.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/masks.log; echo "HANDOFF FAIL: mask list of btb_top"; exit 1; }
	@grep -h "^MASKS" $(HANDOFF_WORK)/masks.log
	@$(call handoff_row,btb_top_masks.tsv,btb_top,mask list,-)

handoff-manifest:
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF) --rows $(HANDOFF_WORK)/rows
	@column -t -s "$$(printf '\t')" $(HANDOFF)/MANIFEST.tsv

# READ-BACK
# Each abstract is placed by the placer in an empty design of its outline,
# each Liberty is read by the timer and each constraint file is read
# against the hand-off netlist of its level. HANDOFF_DIR can name another
# folder with a manifest, such as the bad inputs below.
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_BAD := build/handoff_bad

handoff-check: $(if $(filter $(HANDOFF_BAD)/%,$(HANDOFF_DIR)),$(HANDOFF_DIR)/MANIFEST.tsv) $(KIT_STAMP)
	@python3 scripts/handoff_check.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check/$(notdir $(HANDOFF_DIR)) \
	  --placer "$(PNR_RUN)" --timer "$(HANDOFF_TIMER)" \
	  --libs "btb_way=$(KIT_SLOW_LIBS) $(handoff_srams_btb_way)" \
	  --libs "btb_top=$(KIT_SLOW_LIBS) $(handoff_srams_btb_top) $(HANDOFF_DIR)/btb_way_slow.lib" \
	  --supplies "btb_way=VDD:POWER:M6,VSS:GROUND:M6" --supplies "btb_top=VDD:POWER:M8,VDD:POWER:M9,VSS:GROUND:M8,VSS:GROUND:M9"

# BAD INPUTS
# Each must fail the read-back: constraints that name a port the partition
# does not have, and a Liberty cut off halfway. They stand on the
# partition's synthesized netlist and the kit, so they need no layout.
handoff_manifest_head = printf 'file\tlevel\tview\tcorner_or_mode\ttarget\n' > $@
handoff_manifest_line = printf '%s\t%s\t%s\t%s\t%s\n' $1 $2 $3 $4 $@ >> $@

$(HANDOFF_BAD)/sdc/MANIFEST.tsv: FORCE
	@[ -f $(btb_way_DIR)/1_synth.v ] || { echo "HANDOFF FAIL: no $(btb_way_DIR)/1_synth.v, run make synth-way"; exit 1; }
	@mkdir -p $(dir $@)
	@cp $(btb_way_DIR)/1_synth.v $(dir $@)btb_way.v
	@printf '%s\n' "# Written by the flow as a bad input for the read-back." \
	  "create_clock -name clk -period 1250 [get_ports clk]" \
	  "set_input_delay -clock clk -max 750 [get_ports {lkp_valid no_such_port}]" > $(dir $@)btb_way.func.sdc
	@$(handoff_manifest_head)
	@$(call handoff_manifest_line,btb_way.v,btb_way,netlist,-)
	@$(call handoff_manifest_line,btb_way.func.sdc,btb_way,constraints,func)

$(HANDOFF_BAD)/liberty/MANIFEST.tsv: FORCE $(KIT_STAMP)
	@mkdir -p $(dir $@)
	@lines=$$(wc -l < $(KIT)/lib/NLDM/fakeram_256x128.lib); \
	head -n $$((lines / 2)) $(KIT)/lib/NLDM/fakeram_256x128.lib > $(dir $@)fakeram_256x128.lib
	@$(handoff_manifest_head)
	@$(call handoff_manifest_line,fakeram_256x128.lib,btb_way,timing,typical)

.PHONY: $(handoff_targets)

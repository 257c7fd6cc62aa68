# OWN CHECKS ON THE 1 GHZ GRADE
# The checks of the released levels, on the grade's partition and top. Every
# output goes to GRADE_CHECKS and the hand-off to GRADE_HANDOFF, both named
# by the grade's release in grade/grade.mk. No target here builds a layout:
# a missing file fails the check.
grade_way_dir := $(btb_way_1ghz_DIR)
grade_top_dir := $(btb_top_1ghz_DIR)
grade_way_lefs := $(foreach macro,$(btb_way_1ghz_MACROS),$(KIT)/lef/$(macro).lef)
grade_top_lefs := $(foreach macro,$(btb_top_1ghz_MACROS),$(KIT)/lef/$(macro).lef) $(WAY1G_VIEWS)/btb_way.lef

# FLOORPLAN, PINS AND SCAN
# Both levels at the floorplan and on the routed layout. The partition's
# floorplan is checked with its synthesized netlist, from which its cell
# area and starting utilization are counted. Every check runs, and the
# target fails at the end if one did.
# $(call grade_floorplan,LEVEL,DIR,STAGE,DEF,MACRO LEFS,FLOW[,NETLIST])
grade_floorplan = python3 scripts/check_floorplan.py --level $1 --stage $3 --def $2/$4 $(if $7,--netlist $2/$7) \
  --lef '$(KIT)/lef/*.lef' $5 --flow $(wildcard flow/$6/*.tcl) || status=1;

grade-targets:
	@status=0; \
	$(call grade_floorplan,$(GRADE_WAY),$(grade_way_dir),floorplan,2_floorplan.def,$(grade_way_lefs),btb_way_1ghz,1_synth.v) \
	$(call grade_floorplan,$(GRADE_WAY),$(grade_way_dir),place,final.def,$(grade_way_lefs),btb_way_1ghz) \
	$(call grade_floorplan,$(GRADE_TOP),$(grade_top_dir),floorplan,2_floorplan.def,$(grade_top_lefs),btb_top_1ghz) \
	$(call grade_floorplan,$(GRADE_TOP),$(grade_top_dir),place,final.def,$(grade_top_lefs),btb_top_1ghz) \
	exit $$status

# Each must fail: the partition synthesized with its flops one size up, and
# its floorplan on a die one row taller than the fixed outline.
grade_bad := $(GRADE_CHECKS)/bad

grade-targets-bad:
	@mkdir -p $(grade_bad)
	@sed 's/^\(  *\)DFFHQNx1_ASAP7_75t_R /\1DFFHQNx2_ASAP7_75t_R /' $(grade_way_dir)/1_synth.v > $(grade_bad)/1_synth.v
	@python3 scripts/check_floorplan.py --level $(GRADE_WAY) --stage floorplan --def $(grade_way_dir)/2_floorplan.def \
	  --netlist $(grade_bad)/1_synth.v --lef '$(KIT)/lef/*.lef' $(grade_way_lefs) --flow $(wildcard flow/btb_way_1ghz/*.tcl) \
	  > $(grade_bad)/netlist.log; status=$$?; cat $(grade_bad)/netlist.log; \
	  [ $$status -ne 0 ] && grep -q "FAIL synthesized cell area" $(grade_bad)/netlist.log \
	  || { echo "FLOORPLAN FAIL: the partition with larger flops passed"; exit 1; }
	@awk '/^DIEAREA/ { $$8 = $$8 + 270 } { print }' $(grade_way_dir)/2_floorplan.def > $(grade_bad)/2_floorplan.def
	@python3 scripts/check_floorplan.py --level $(GRADE_WAY) --stage floorplan --def $(grade_bad)/2_floorplan.def \
	  --netlist $(grade_way_dir)/1_synth.v --lef '$(KIT)/lef/*.lef' $(grade_way_lefs) --flow $(wildcard flow/btb_way_1ghz/*.tcl) \
	  > $(grade_bad)/outline.log; status=$$?; cat $(grade_bad)/outline.log; \
	  [ $$status -ne 0 ] && grep -q "FAIL die .* is not the fixed" $(grade_bad)/outline.log \
	  || { echo "FLOORPLAN FAIL: the partition on a taller die passed"; exit 1; }
	@echo "FLOORPLAN PASS: both bad inputs of the grade fail"

# THRESHOLD VOLTAGES
# As make vt-final, with the LVT and RVT shares of each view.
grade-vt:
	@status=0; \
	python3 scripts/vt_report.py --level $(GRADE_WAY) --netlist $(grade_way_dir)/final.v --def $(grade_way_dir)/final.def \
	  --gds $(grade_way_dir)/final.gds --top btb_way --shares || status=1; \
	python3 scripts/vt_report.py --level $(GRADE_TOP) --netlist $(grade_top_dir)/final.v --def $(grade_top_dir)/final.def \
	  --gds $(grade_top_dir)/final.gds --top btb_top --shares || status=1; \
	exit $$status

# Copies of the partition's netlist with its LVT cells made SLVT, and with
# its RVT cells made LVT, must fail.
grade-vt-bad:
	@mkdir -p $(grade_bad)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(grade_way_dir)/final.v > $(grade_bad)/slvt.v
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_L /' $(grade_way_dir)/final.v > $(grade_bad)/lvt.v
	@python3 scripts/vt_report.py --level slvt --netlist $(grade_bad)/slvt.v --shares > $(grade_bad)/slvt.log 2>&1; status=$$?; \
	  cat $(grade_bad)/slvt.log; [ $$status -ne 0 ] && grep -q "SLVT cells" $(grade_bad)/slvt.log \
	  || { echo "VT FAIL: the netlist with SLVT cells passed"; exit 1; }
	@python3 scripts/vt_report.py --level lvt --netlist $(grade_bad)/lvt.v --shares > $(grade_bad)/lvt.log 2>&1; status=$$?; \
	  cat $(grade_bad)/lvt.log; [ $$status -ne 0 ] && grep -q "RVT share .* under" $(grade_bad)/lvt.log \
	  || { echo "VT FAIL: the netlist without RVT cells passed"; exit 1; }
	@echo "VT PASS: both bad copies of the partition's netlist fail"

# FOUR-STATE RESET CHECK
# The reset runs of the grade's testbench on the grade's sources.
grade-xcheck:
	DESIGN_JSON=designs/$(GRADE_TOP).json BENCH_SIM=other BENCH_OUT=$(GRADE_CHECKS)/xcheck \
	  bash tests/run_bench.sh +test=core_reset +test=axi_reset

# A copy of the grade's sources whose update queue count has no reset must
# fail, because upd_ready then stays unknown after the core reset.
grade_xcheck_bad := $(GRADE_CHECKS)/xcheck_bad

grade-xcheck-bad:
	@rm -rf $(grade_xcheck_bad) && mkdir -p $(grade_xcheck_bad)/src
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(grade_xcheck_bad)/src/
	@sed -i "s/^\(  *\)count <= '0;/\1count <= count;/" $(grade_xcheck_bad)/src/rtl/top/btb_update_queue.sv
	@grep -q "count <= count;" $(grade_xcheck_bad)/src/rtl/top/btb_update_queue.sv \
	  || { echo "XCHECK FAIL: the reset of the queue count was not found"; exit 1; }
	@sed 's#$(GRADE_SRC)/#$(grade_xcheck_bad)/src/#' designs/$(GRADE_TOP).json > $(grade_xcheck_bad)/design.json
	@DESIGN_JSON=$(grade_xcheck_bad)/design.json BENCH_SIM=other BENCH_OUT=$(grade_xcheck_bad)/out \
	  bash tests/run_bench.sh +test=core_reset > $(grade_xcheck_bad)/run.log 2>&1; status=$$?; cat $(grade_xcheck_bad)/run.log; \
	  [ $$status -ne 0 ] && grep -q "unknown control output" $(grade_xcheck_bad)/out/sim_test=core_reset.log \
	  || { echo "XCHECK FAIL: the queue count without reset passed"; exit 1; }
	@grep -h -m1 "unknown control output" $(grade_xcheck_bad)/out/sim_test=core_reset.log
	@echo "XCHECK PASS: the copy without the count's reset fails"

.PHONY: grade-targets grade-targets-bad grade-vt grade-vt-bad grade-xcheck grade-xcheck-bad

# SPARE CELLS
# Release 2.1's clusters at both levels, on the routed layouts, with the
# list of each level that the hand-off carries.
grade_spares := $(GRADE_CHECKS)/spares

grade-spare-check:
	@mkdir -p $(grade_spares)
	@status=0; \
	python3 scripts/spare_report.py --def $(grade_way_dir)/final.def --lef '$(KIT)/lef/*.lef' $(grade_way_lefs) \
	  --out $(grade_spares)/btb_way.tsv || status=1; \
	python3 scripts/spare_report.py --def $(grade_top_dir)/final.def --lef '$(KIT)/lef/*.lef' $(grade_top_lefs) \
	  --out $(grade_spares)/btb_top.tsv || status=1; \
	exit $$status

# Copies of the routed partition without cluster 7, and with the clock pin
# of spare flop 3 on its cluster's tie net, must each fail.
grade-spare-check-bad:
	@mkdir -p $(grade_spares)/bad
	@status=0; \
	for case in cluster:7 clock:3; do \
	  kind=$${case%%:*}; number=$${case#*:}; \
	  python3 tests/spares/bad_copy.py $(grade_way_dir)/final.def $$kind $$number $(grade_spares)/bad/$$kind.def || exit 1; \
	  python3 scripts/spare_report.py --def $(grade_spares)/bad/$$kind.def --lef '$(KIT)/lef/*.lef' $(grade_way_lefs) \
	    --out $(grade_spares)/bad/$$kind.tsv > $(grade_spares)/bad/$$kind.log 2>&1 && status=1; \
	  grep "FAIL" $(grade_spares)/bad/$$kind.log || status=1; \
	done; \
	grep -q "cluster 7 is missing" $(grade_spares)/bad/cluster.log && grep -q "spare_3_flop.*not a clock buffer\|not a clock buffer.*spare_3_flop" $(grade_spares)/bad/clock.log || status=1; \
	[ $$status -eq 0 ] && echo "SPARES PASS: both bad copies of the partition fail" || { echo "SPARES FAIL: a bad copy passed"; exit 1; }

.PHONY: grade-spare-check grade-spare-check-bad

# FLAT TIMING
# The grade's top with four copies of its partition, at both ends of the
# offset window that a chip clocked for release 1.1 may deliver: axi_clk
# 39.5 ps late and 86.3 ps early against clk at the pins. The committed
# constraints hold that window as extra uncertainty between the two clocks.
# Here the offset is applied instead, as source latency on axi_clk, and the
# uncertainty between the clocks is unset, so that each clock's own 40 ps
# setup and 10 ps hold margins apply and the window counts once. The port
# budgets on axi_clk count from a register on axi_clk, so they move with it.
# Sessions are targets of their own, so that make -j2 runs two at once.
GRADE_FLAT_DIR := $(GRADE_CHECKS)/flat
grade_offset_late := 39.5
grade_offset_early := -86.3
grade_flat_runs := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach offset,late early,$(mode)_$(corner)_$(offset))))
grade_flat_sessions := $(addprefix grade-flat-,$(grade_flat_runs))

# Without an offset, the committed constraints as they are, for the
# hand-off's comparison of the top's views with flat timing.
grade_committed_runs := func_slow func_fast
grade_committed_sessions := $(addprefix grade-committed-,$(grade_committed_runs))

# inputs
# The same default as make flat-timing: sign-off's export and extraction.
# FLAT_TOP_NETLIST and the like can name other files. The layout runs may
# rewrite these files while the sessions run, so every session of one make
# run reads the copies taken at its start, listed with their hashes in
# inputs/sources.txt.
ifeq ($(FLAT_SOURCE),flow)
grade_flat_inputs := $(grade_top_dir)/final.v $(grade_top_dir)/final.spef $(grade_way_dir)/final.v $(grade_way_dir)/final.spef
else
grade_flat_inputs := $(foreach level,$(GRADE_TOP) $(GRADE_WAY),build/signoff/$(level)/layout/final.v build/signoff/$(level)/parasitics/CORNER.spef)
endif
grade_flat_copies := $(GRADE_FLAT_DIR)/inputs

grade-flat-inputs: FLAT_TOP_NETLIST = $(word 1,$(grade_flat_inputs))
grade-flat-inputs: FLAT_TOP_SPEF = $(word 2,$(grade_flat_inputs))
grade-flat-inputs: FLAT_WAY_NETLIST = $(word 3,$(grade_flat_inputs))
grade-flat-inputs: FLAT_WAY_SPEF = $(word 4,$(grade_flat_inputs))
grade-flat-inputs:
	@rm -rf $(grade_flat_copies) && mkdir -p $(grade_flat_copies)
	@status=0; \
	for pair in top.v=$(FLAT_TOP_NETLIST) way.v=$(FLAT_WAY_NETLIST) \
	  top_SS.spef=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) top_FF.spef=$(subst CORNER,FF,$(FLAT_TOP_SPEF)) \
	  way_SS.spef=$(subst CORNER,SS,$(FLAT_WAY_SPEF)) way_FF.spef=$(subst CORNER,FF,$(FLAT_WAY_SPEF)); do \
	  copy=$${pair%%=*}; file=$${pair#*=}; \
	  if cp $$file $(grade_flat_copies)/$$copy; then \
	    echo "$$copy $$file $$(sha256sum < $(grade_flat_copies)/$$copy | cut -c1-16)" >> $(grade_flat_copies)/sources.txt; \
	  else \
	    echo "FAIL: flat timing: cannot read $$file"; status=1; \
	  fi; \
	done; \
	exit $$status
	@cat $(grade_flat_copies)/sources.txt

grade_flat_targets := $(grade_flat_sessions) $(grade_committed_sessions)
$(grade_flat_targets): FLAT_DIR = $(GRADE_FLAT_DIR)
$(grade_flat_targets): FLAT_TOP_NETLIST = $(grade_flat_copies)/top.v
$(grade_flat_targets): FLAT_TOP_SPEF = $(grade_flat_copies)/top_CORNER.spef
$(grade_flat_targets): FLAT_WAY_NETLIST = $(grade_flat_copies)/way.v
$(grade_flat_targets): FLAT_WAY_SPEF = $(grade_flat_copies)/way_CORNER.spef
$(grade_flat_targets): FLAT_FUNC_SDC = $(btb_top_1ghz_SDC)
$(grade_flat_targets): FLAT_SHIFT_SDC = $(btb_top_1ghz_SHIFT_SDC)
grade-flat-timing grade-flat-committed: FLAT_DIR = $(GRADE_FLAT_DIR)

grade_part = $(word $1,$(subst _, ,$*))

$(grade_flat_sessions): grade-flat-%: $(KIT_STAMP) grade-flat-inputs
	@rm -f $(FLAT_DIR)/$*.status
	$(call flat_session,$(call grade_part,1),$(call grade_part,2),$*,FLAT_CLOCK_OFFSET=$(grade_offset_$(call grade_part,3)) FLAT_UNSET_CROSSING_UNCERTAINTY=1)

$(grade_committed_sessions): grade-committed-%: $(KIT_STAMP) grade-flat-inputs
	@rm -f $(FLAT_DIR)/$*.status
	$(call flat_session,$(call grade_part,1),$(call grade_part,2),$*)

# A session passes only with exit 0 and its PASS line, as in make
# flat-timing, and every session runs even after one has failed. The table
# of worst slacks by mode, corner and offset follows the verdicts.
# $(call grade_verdicts,RUNS,FILE)
grade_verdicts = for run in $1; do \
	  log=$(FLAT_DIR)/$$run.log; \
	  if [ "$$(cat $(FLAT_DIR)/$$run.status 2>/dev/null)" = 0 ] && grep -q "^PASS:" $$log; then \
	    grep -h "^PASS:" $$log | sed "s/\$$/ ($$run)/"; \
	  else \
	    grep -h "^FAIL:" $$log | sed "s/\$$/ ($$run)/" | grep . || echo "FAIL: flat timing $$run: no verdict, see $$log"; \
	    status=1; \
	  fi; \
	  sed "s/^/    /" $(FLAT_DIR)/$$run.time 2>/dev/null; \
	done > $(FLAT_DIR)/$2; \
	cat $(FLAT_DIR)/$2;

grade-flat-timing: $(grade_flat_sessions)
	@status=0; \
	$(call grade_verdicts,$(grade_flat_runs),verdicts.txt) \
	python3 scripts/clock_offset.py --flat $(FLAT_DIR) --applied late=$(grade_offset_late) early=$(grade_offset_early) \
	  --out $(FLAT_DIR)/offsets.txt > $(FLAT_DIR)/offsets.log 2>&1 || status=1; \
	echo; cat $(FLAT_DIR)/offsets.log; \
	exit $$status

grade-flat-committed: $(grade_committed_sessions)
	@status=0; \
	$(call grade_verdicts,$(grade_committed_runs),verdicts_committed.txt) \
	exit $$status

# The table must fail on a copy of the summaries with a negative setup
# slack, and on one made with the uncertainty between the clocks still set.
# It takes the summaries of make grade-flat-timing and runs in a second.
grade_flat_bad := $(GRADE_CHECKS)/flat_bad

grade-flat-timing-bad:
	@rm -rf $(grade_flat_bad)
	@for run in $(grade_flat_runs); do \
	  mkdir -p $(grade_flat_bad)/$$run && cp $(GRADE_FLAT_DIR)/$$run/summary.txt $(grade_flat_bad)/$$run/ || exit 1; \
	done
	@python3 scripts/clock_offset.py --flat $(grade_flat_bad) --applied late=$(grade_offset_late) early=$(grade_offset_early) \
	  > $(grade_flat_bad)/as_is.log 2>&1 || { tail -3 $(grade_flat_bad)/as_is.log; echo "FAIL: the table fails on the summaries as they are"; exit 1; }
	@sed -i 's/^setup wns .*/setup wns    -12.5 ps  tns      -12.5 ps  over 1 endpoints/' $(grade_flat_bad)/func_slow_late/summary.txt
	@sed -i '/^crossing /d' $(grade_flat_bad)/shift_fast_early/summary.txt
	@python3 scripts/clock_offset.py --flat $(grade_flat_bad) --applied late=$(grade_offset_late) early=$(grade_offset_early) \
	  > $(grade_flat_bad)/bad.log 2>&1; status=$$?; grep "^OFFSET" $(grade_flat_bad)/bad.log; \
	  [ $$status -ne 0 ] && grep -q "^OFFSET FAIL: setup wns -12.5 ps at func slow axi_clk +39.5 ps" $(grade_flat_bad)/bad.log \
	  && grep -q "^OFFSET FAIL: .*shift_fast_early.*uncertainty between the clocks" $(grade_flat_bad)/bad.log \
	  || { echo "FAIL: the table passed a negative slack or a doubled window"; exit 1; }
	@echo "PASS: the table fails on both bad summaries"

.PHONY: grade-flat-inputs grade-flat-timing grade-flat-committed grade-flat-timing-bad $(grade_flat_sessions) $(grade_committed_sessions)

# SCAN SHIFT
# Every chain of the grade's partition, and of its top with the partition's
# netlist under each way.
grade_scan := $(GRADE_CHECKS)/scan

grade-scan-sim: $(KIT_STAMP)
	@SCAN_THREADS=$(SCAN_THREADS) SCAN_OUT=$(grade_scan) WAY_NETLIST=$(grade_way_dir)/final.v TOP_NETLIST=$(grade_top_dir)/final.v \
	  bash tests/scan/run_scan_shift.sh way top

# The top over a copy of the partition with one chain cut must fail on that
# chain.
grade-scan-sim-bad: $(KIT_STAMP)
	@mkdir -p $(grade_scan)_bad
	@SCAN_THREADS=$(SCAN_THREADS) SCAN_OUT=$(grade_scan)_bad SCAN_CUT_CHAIN=$(SCAN_CUT_CHAIN) WAY_NETLIST=$(grade_way_dir)/final.v \
	  TOP_NETLIST=$(grade_top_dir)/final.v bash tests/scan/run_scan_shift.sh bad-top > $(grade_scan)_bad/run.log 2>&1; \
	  status=$$?; cat $(grade_scan)_bad/run.log; \
	  test $$status -eq 1 && grep -q "^chain $(SCAN_CUT_CHAIN): FAIL" $(grade_scan)_bad/run.log \
	  || { echo "scan: chain $(SCAN_CUT_CHAIN) of the top over the cut partition did not fail in simulation"; exit 1; }
	@echo "scan: the top over the partition with chain $(SCAN_CUT_CHAIN) cut fails, as expected"

.PHONY: grade-scan-sim grade-scan-sim-bad

# HAND-OFF
# Both levels are the grade's, with the grade's constraints. The top's
# views are compared with the flat timing of the committed constraints.
grade_handoff_settings := HANDOFF=$(GRADE_HANDOFF) HANDOFF_WORK=$(GRADE_HANDOFF)_work \
  HANDOFF_WAY_DIR=$(grade_way_dir) HANDOFF_TOP_DIR=$(grade_top_dir) \
  HANDOFF_WAY_FLOW=flow/btb_way_1ghz HANDOFF_TOP_FLOW=flow/btb_top_1ghz \
  HANDOFF_WAY_FUNC_SDC=$(btb_way_1ghz_SDC) HANDOFF_WAY_SHIFT_SDC=$(btb_way_1ghz_SHIFT_SDC) \
  HANDOFF_TOP_FUNC_SDC=$(btb_top_1ghz_SDC) HANDOFF_TOP_SHIFT_SDC=$(btb_top_1ghz_SHIFT_SDC) \
  HANDOFF_LAYOUT_TARGETS="gds-way1g abstract-way1g gds-top1g" FLAT_DIR=$(GRADE_FLAT_DIR) \
  HANDOFF_SPARES=$(GRADE_SPARE_CELLS) $(GRADE_VIEW_SETTINGS)

grade-handoff:
	$(MAKE) --no-print-directory handoff $(grade_handoff_settings)

grade-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(grade_handoff_settings)

# Copies of the hand-off with a Liberty view cut off halfway and with
# constraints that name a port the top does not have must fail the read-back.
grade_handoff_bad := $(GRADE_HANDOFF)_bad

grade-handoff-check-bad:
	@[ -f $(GRADE_HANDOFF)/MANIFEST.tsv ] || { echo "HANDOFF FAIL: no $(GRADE_HANDOFF)/MANIFEST.tsv, run make grade-handoff"; exit 1; }
	@rm -rf $(grade_handoff_bad) && cp -r $(GRADE_HANDOFF) $(grade_handoff_bad)
	@lines=$$(wc -l < $(GRADE_HANDOFF)/btb_way_typical.lib); \
	  head -n $$((lines / 2)) $(GRADE_HANDOFF)/btb_way_typical.lib > $(grade_handoff_bad)/btb_way_typical.lib
	@echo "set_output_delay -clock clk -max 100 [get_ports no_such_port]" >> $(grade_handoff_bad)/btb_top_slow.func.sdc
	@$(MAKE) --no-print-directory handoff-check $(grade_handoff_settings) HANDOFF_DIR=$(grade_handoff_bad) \
	  > $(grade_handoff_bad).log 2>&1; status=$$?; grep "HANDOFF" $(grade_handoff_bad).log; \
	  [ $$status -ne 0 ] && grep -q "HANDOFF FAIL: .*btb_way_typical.lib.*syntax error" $(grade_handoff_bad).log \
	  && grep -q "HANDOFF FAIL: .*btb_top_slow.func.sdc.*no_such_port" $(grade_handoff_bad).log \
	  || { echo "HANDOFF FAIL: the bad copies were not both refused"; exit 1; }
	@echo "HANDOFF PASS: both bad copies of the grade's hand-off fail the read-back"

# The bound of the timing comparison on the sessions of the grade's hand-off.
# Its bad case writes the ways' views as released, from the flow's extraction
# and with no guard, and must fail the bound.
grade_handoff_unguarded := $(GRADE_HANDOFF)_unguarded

grade-handoff-bound:
	$(MAKE) --no-print-directory handoff-bound $(grade_handoff_settings)

grade-handoff-bound-bad:
	@$(MAKE) --no-print-directory handoff-timing $(grade_handoff_settings) HANDOFF=$(grade_handoff_unguarded) \
	  HANDOFF_WORK=$(grade_handoff_unguarded)_work HANDOFF_WAY_VIEW_SPEF= HANDOFF_TOP_VIEW_SPEF= HANDOFF_VIEW_GUARD= \
	  HANDOFF_TIMING_BOUND=$(HANDOFF_BOUND) > $(grade_handoff_unguarded).log 2>&1; status=$$?; \
	  grep -h "^HANDOFF" $(grade_handoff_unguarded).log; \
	  [ $$status -ne 0 ] && grep -q "^HANDOFF FAIL: timing comparison: .* more slack than flat" $(grade_handoff_unguarded).log \
	  || { echo "HANDOFF FAIL: the views as released pass the bound"; exit 1; }
	@echo "HANDOFF PASS: the views as released fail the bound of the timing comparison"

.PHONY: grade-handoff grade-handoff-check grade-handoff-check-bad grade-handoff-bound grade-handoff-bound-bad

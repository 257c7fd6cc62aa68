# FLAT TIMING
# The top with its four ways read from the one partition netlist, each way's
# parasitics placed by instance path. Every mode and corner is a session of
# its own with one corner loaded.
FLAT_DIR ?= build/flat
FLAT_THREADS := 4
flat_blocks := u_way0 u_way1 u_way2 u_way3

# inputs
# By default the layouts and parasitics that sign-off exported and extracted.
# FLAT_SOURCE=flow takes the flow's final netlists and its own extraction,
# and each variable can name another file. CORNER in a SPEF path stands for
# the corner's tag (SS or FF).
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST ?= build/btb_top/final.v
FLAT_TOP_SPEF ?= build/btb_top/final.spef
FLAT_WAY_NETLIST ?= build/btb_way/final.v
FLAT_WAY_SPEF ?= build/btb_way/final.spef
else
FLAT_TOP_NETLIST ?= build/signoff/btb_top/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/btb_top/parasitics/CORNER.spef
FLAT_WAY_NETLIST ?= build/signoff/btb_way/layout/final.v
FLAT_WAY_SPEF ?= build/signoff/btb_way/parasitics/CORNER.spef
endif

# constraints of each mode
FLAT_FUNC_SDC ?= constraints/btb_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/btb_top.shift.sdc
flat_sdc_func = $(FLAT_FUNC_SDC)
flat_sdc_shift = $(FLAT_SHIFT_SDC)

# The SRAMs have a typical view only. The top's SRAMs take their 10% derate
# from the SDC, and the session gives the partitions' SRAMs theirs.
flat_macro_libs := $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib
flat_libs_slow := $(KIT_SLOW_LIBS) $(flat_macro_libs)
flat_libs_fast := $(KIT_FAST_LIBS) $(flat_macro_libs)
flat_tag_slow := SS
flat_tag_fast := FF

# A net named like an instance is left partly annotated, because the SPEF
# reader takes its inner nodes for that instance's pins.
FLAT_UNANNOTATED_LIMIT ?= 10

# $(call flat_session,MODE,CORNER,NAME,EXTRA ENVIRONMENT)
define flat_session
	@echo "flat timing $1 $2 into $(FLAT_DIR)/$3"
	@rm -rf $(FLAT_DIR)/$3 && mkdir -p $(FLAT_DIR)
	@FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_REPORTS=$(FLAT_DIR)/$3 FLAT_TOP=btb_top FLAT_BLOCKS="$(flat_blocks)" \
	  FLAT_LIBS="$(flat_libs_$2)" FLAT_SDC=$(flat_sdc_$1) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(flat_tag_$2),$(FLAT_TOP_SPEF)) \
	  FLAT_BLOCK_NETLIST=$(FLAT_WAY_NETLIST) FLAT_BLOCK_SPEF=$(subst CORNER,$(flat_tag_$2),$(FLAT_WAY_SPEF)) \
	  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $4 \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(FLAT_DIR)/$3.time \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$3.log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$3.status
endef

# A session passes only with exit 0 and its PASS line. The verdicts go to
# verdicts.txt, and every session runs even after one has failed. The four
# summaries then give the offset between the clock pins and the least reset
# pulse that the block takes (offset.txt).
flat_runs := func_slow func_fast shift_slow shift_fast

flat-timing: $(KIT_STAMP)
	@rm -f $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).status)
	$(call flat_session,func,slow,func_slow)
	$(call flat_session,func,fast,func_fast)
	$(call flat_session,shift,slow,shift_slow)
	$(call flat_session,shift,fast,shift_fast)
	@status=0; \
	for run in $(flat_runs); do \
	  log=$(FLAT_DIR)/$$run.log; \
	  if [ "$$(cat $(FLAT_DIR)/$$run.status)" = 0 ] && grep -q "^PASS:" $$log; then \
	    grep -h "^PASS:" $$log; \
	  else \
	    grep -h "^FAIL:" $$log || echo "FAIL: flat timing $$run: no verdict, exit $$(cat $(FLAT_DIR)/$$run.status), see $$log"; \
	    status=1; \
	  fi; \
	  sed "s/^/    /" $(FLAT_DIR)/$$run.time; \
	done > $(FLAT_DIR)/verdicts.txt; \
	python3 scripts/clock_offset.py --flat $(FLAT_DIR) --out $(FLAT_DIR)/offset.txt > $(FLAT_DIR)/offset.log 2>&1 || status=1; \
	tail -1 $(FLAT_DIR)/offset.log >> $(FLAT_DIR)/verdicts.txt; \
	cat $(FLAT_DIR)/verdicts.txt; \
	exit $$status

# FAILING CASES
# The same script must fail with its FAIL line on periods cut to 75% and on
# a partition SPEF that is not there.
flat-timing-bad: $(KIT_STAMP) flat-offset-bad
	$(call flat_session,func,slow,bad_period,FLAT_PERIOD_SCALE=0.75)
	$(call flat_session,func,slow,bad_spef,FLAT_BLOCK_SPEF=$(FLAT_DIR)/missing.spef)
	@grep -h "^FAIL:.*setup wns -" $(FLAT_DIR)/bad_period.log && [ "$$(cat $(FLAT_DIR)/bad_period.status)" != 0 ] \
	  || { echo "FAIL: flat timing passed with periods cut to 75%"; exit 1; }
	@grep -h "^FAIL:.*cannot read $(FLAT_DIR)/missing.spef" $(FLAT_DIR)/bad_spef.log && [ "$$(cat $(FLAT_DIR)/bad_spef.status)" != 0 ] \
	  || { echo "FAIL: flat timing passed without the partition SPEF"; exit 1; }
	@echo "PASS: flat timing fails on both bad inputs"

# The offset must fail on a summary without the paths between the clocks.
# It takes the summaries of make flat-timing, which must pass as they are,
# and runs in a second.
flat-offset-bad:
	@rm -rf $(FLAT_DIR)/bad_offset
	@for run in $(flat_runs); do \
	  mkdir -p $(FLAT_DIR)/bad_offset/$$run && cp $(FLAT_DIR)/$$run/summary.txt $(FLAT_DIR)/bad_offset/$$run/ || exit 1; \
	done
	@python3 scripts/clock_offset.py --flat $(FLAT_DIR)/bad_offset > $(FLAT_DIR)/bad_offset.log 2>&1 \
	  || { tail -1 $(FLAT_DIR)/bad_offset.log; echo "FAIL: the offset fails on the summaries as they are"; exit 1; }
	@sed -i '/^domains /,/^$$/d' $(FLAT_DIR)/bad_offset/func_slow/summary.txt
	@python3 scripts/clock_offset.py --flat $(FLAT_DIR)/bad_offset > $(FLAT_DIR)/bad_offset.log 2>&1; status=$$?; \
	  grep -h "^OFFSET FAIL: .*no setup slack from clk to axi_clk" $(FLAT_DIR)/bad_offset.log && [ $$status != 0 ] \
	  || { echo "FAIL: the offset passed without the paths between the clocks"; exit 1; }
	@echo "PASS: the offset fails on a summary without the paths between the clocks"

.PHONY: flat-timing flat-timing-bad flat-offset-bad

# IDLE SRAM READS OF RELEASE 2.0
# The workload run of release 2.0's RTL in poppy, twice: once with the kit's
# SRAM models, which read X after an edge without enable, and once with
# models that hold the last word, as an SRAM behind a closed clock gate does.
# Every register and output pin of btb_top must agree between the two runs
# from the release of reset on.
IDLE_READ_DIR := build/idle_read
IDLE_READ_DESIGN := designs/btb_top_1ghz.json
IDLE_READ_TIMEOUT := 900
idle_read_script := tests/idle_read/idle_read.py
idle_read_cells := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
idle_read_kit := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
idle_read_held := tests/idle_read/fakeram_256x128.sv tests/idle_read/fakeram_256x64.sv

# poppy keeps to one thread, and -vcd with +vcd_arrays dumps the unpacked
# register arrays as well.
idle_read_sim = timeout $(IDLE_READ_TIMEOUT) $(SIM_RUN) --threads 1 --build-threads 1 --top btb_tb \
  +test=workload +period_ns=1.0 +vcd_arrays

# One case: folder $(1), design file $(2)
define idle_read_case
	@mkdir -p $(1)
	@python3 $(idle_read_script) files $(2) $(idle_read_kit) $(idle_read_cells) > $(1)/kit.f
	@python3 $(idle_read_script) files $(2) $(idle_read_held) $(idle_read_cells) > $(1)/held.f
	@bash tests/idle_read/registers.sh $(2) $(1)/netlist.json
	@python3 $(idle_read_script) signals $(1)/netlist.json $(1)/signals.json --top btb_top \
	  $(addprefix --exclude-src ,$(idle_read_kit))
	@for run in kit held; do \
	  $(idle_read_sim) -f $(1)/$$run.f -vcd $(1)/$$run.vcd > $(1)/$$run.log 2>&1; status=$$?; \
	  echo "IDLE READ $$run run: exit $$status, $$(grep -m1 '^BENCH \(PASS\|FAIL\)' $(1)/$$run.log || echo 'no bench result')"; \
	done
	@python3 $(idle_read_script) compare $(1)/signals.json $(1)/kit.vcd $(1)/held.vcd \
	  --kit-log $(1)/kit.log --held-log $(1)/held.log --reset rst_n --reset axi_rst_n \
	  --report $(1)/report.txt
endef

idle-read-check:
	+@$(MAKE) --no-print-directory GRADE_RELEASE=2.0 grade-src
	$(call idle_read_case,$(IDLE_READ_DIR)/good,$(IDLE_READ_DESIGN))

# A copy of the sources whose way takes the parity check of every bank into
# a lookup, not only that of the bank selected a cycle earlier, must fail. Both
# runs of the bench still pass on it: the unknown stops at ret_perr.
idle_read_bad := $(IDLE_READ_DIR)/bad

idle-read-check-bad:
	+@$(MAKE) --no-print-directory GRADE_RELEASE=2.0 grade-src
	@rm -rf $(idle_read_bad) && mkdir -p $(idle_read_bad)/src
	@cp -r build/grade/src/rtl build/grade/src/tb $(idle_read_bad)/src/
	@sed -i 's/|(read_good & l4_bank_q)/|read_good/' $(idle_read_bad)/src/rtl/way/btb_way.sv
	@grep -q "lookup_good = forward_good | |read_good;" $(idle_read_bad)/src/rtl/way/btb_way.sv \
	  || { echo "IDLE READ FAIL: the bank mask of the lookup parity was not found"; exit 1; }
	@sed 's#build/grade/src/#$(idle_read_bad)/src/#' $(IDLE_READ_DESIGN) > $(idle_read_bad)/design.json
	@$(MAKE) --no-print-directory idle-read-bad-case > $(idle_read_bad)/run.log 2>&1; status=$$?; cat $(idle_read_bad)/run.log; \
	  [ $$status -ne 0 ] && grep -q "^IDLE READ FAIL .*is unknown in the kit run" $(idle_read_bad)/run.log \
	  || { echo "IDLE READ FAIL: the copy with an unmasked lookup parity passed"; exit 1; }
	@grep -m1 "^IDLE READ FAIL .*is unknown in the kit run" $(idle_read_bad)/run.log
	@echo "IDLE READ PASS: the copy with an unmasked lookup parity fails"

idle-read-bad-case:
	$(call idle_read_case,$(idle_read_bad)/out,$(idle_read_bad)/design.json)

.PHONY: idle-read-check idle-read-check-bad idle-read-bad-case

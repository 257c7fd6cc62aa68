# SCAN SHIFT SIMULATION
# Every chain of the partition and of the top, from the newest netlist of
# each, built on four threads unless SCAN_THREADS says otherwise. The bad
# case cuts one chain in a copy of the partition's netlist and passes only
# when that chain fails.
SCAN_CUT_CHAIN ?= 3
SCAN_THREADS ?= 4

scan-sim: $(KIT_STAMP)
	@SCAN_THREADS=$(SCAN_THREADS) bash tests/scan/run_scan_shift.sh way top

scan-sim-bad: $(KIT_STAMP)
	@mkdir -p build/scan
	@SCAN_THREADS=$(SCAN_THREADS) SCAN_CUT_CHAIN=$(SCAN_CUT_CHAIN) bash tests/scan/run_scan_shift.sh bad > build/scan/bad.log 2>&1; \
	  status=$$?; cat build/scan/bad.log; \
	  test $$status -eq 1 && grep -q "^chain $(SCAN_CUT_CHAIN): FAIL" build/scan/bad.log \
	  || { echo "scan: chain $(SCAN_CUT_CHAIN) of the cut copy did not fail in simulation"; exit 1; }
	@echo "scan: the copy with chain $(SCAN_CUT_CHAIN) cut fails, as expected"

# The chains of the ECO top, with the released partition under it.
scan-sim-eco: $(KIT_STAMP)
	@SCAN_THREADS=$(SCAN_THREADS) SCAN_OUT=build/eco/scan TOP_NETLIST=build/eco/final.v bash tests/scan/run_scan_shift.sh top

.PHONY: scan-sim scan-sim-bad scan-sim-eco

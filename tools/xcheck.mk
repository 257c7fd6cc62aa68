# FOUR-STATE RESET CHECK
# The reset runs of the testbench in poppy, which keeps unknowns: the bench
# fails on any unknown control output once reset has acted.
xcheck:
	BENCH_SIM=other BENCH_OUT=build/xcheck bash tests/run_bench.sh +test=core_reset +test=axi_reset

.PHONY: xcheck

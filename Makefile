# Runs repeat exactly only at a fixed thread count.
THREADS := 8
export THREADS

include tools/tools.mk
include flow/common/stamp.mk
include flow/common/kit.mk
include flow/common/stages.mk

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

.DEFAULT_GOAL := place-way

# KIT
kit: $(KIT_STAMP)

# WAY PARTITION
include flow/btb_way/config.mk
$(eval $(call block_flow,way,btb_way))

.PHONY: kit
include flow/btb_top/top.mk
include tools/equiv.mk
include tools/xcheck.mk
include flow/btb_way/backend.mk
include flow/btb_top/backend.mk
include tests/scan/scan.mk
include tests/gate/gate.mk
include tests/stats/stats.mk
include scripts/flat_timing.mk

# THRESHOLD VOLTAGES
# No SLVT cell and at least 30% RVT, in the netlist and the latest layout of
# each level.
vt-report:
	python3 scripts/vt_report.py --level btb_way --netlist build/btb_way/1_synth.v --def build/btb_way/3_place.def
	python3 scripts/vt_report.py --level btb_top --netlist build/btb_top/1_synth.v --def build/btb_top/3_place.def

vt-final:
	python3 scripts/vt_report.py --level btb_way --netlist build/btb_way/final.v --def build/btb_way/final.def --gds build/btb_way/final.gds --top btb_way
	python3 scripts/vt_report.py --level btb_top --netlist build/btb_top/final.v --def build/btb_top/final.def --gds build/btb_top/final.gds --top btb_top

# SIGN-OFF
# make signoff builds every release but 2.2 and 2.3 from a clean checkout,
# signs off the five configurations of the 1 GHz grade (releases 2.0, 2.1
# and 2.4), compares the rebuilt layouts of releases 1.0 to 2.1 with their
# records, and runs the own checks of releases 2.1 and 2.4. make signoff-800 signs
# off the three configurations of releases 1.0 and 1.1 with their own
# checks.
signoff:
	bash scripts/signoff.sh

signoff-800:
	bash scripts/signoff_800.sh

# A copy of release 1.1's files whose GDS is release 1.0's top, which the
# ECO changed in a few cells, must fail the comparison.
rebuild-check-bad:
	@rm -rf build/rebuild_bad && mkdir -p build/rebuild_bad/eco
	@cp build/eco/final.def build/eco/1_synth.v build/rebuild_bad/eco/
	@cp build/btb_top/final.gds build/rebuild_bad/eco/final.gds
	$(PYTHON_EXE) scripts/release_hashes.py --build build/rebuild_bad --record runs/release_hashes.tsv --releases 1.1

include flow/handoff.mk
include eco/eco.mk
include eco/mo/mo.mk
include grade/grade.mk
include grade/checks.mk

# PICTURES FOR THE RECORDS
# runs/ keeps the routed layout of each level, drawn from its final DEF.
runs/btb_way_final.png: build/btb_way/final.def
	DEF=build/btb_way/final.def PICTURE=$@ RESOLUTION=0.25 MACRO_LEFS="$(KIT)/lef/fakeram_256x128.lef" \
	  $(PICTURE_RUN) flow/common/picture.tcl > build/btb_way/logs/picture_runs.log 2>&1

runs/btb_top_final.png: build/btb_top/final.def
	DEF=build/btb_top/final.def PICTURE=$@ RESOLUTION=0.6 MACRO_LEFS="$(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef build/btb_way/views/btb_way.lef" \
	  $(PICTURE_RUN) flow/common/picture.tcl > build/btb_top/logs/picture_runs.log 2>&1

pictures: runs/btb_way_final.png runs/btb_top_final.png

# CONTINUOUS INTEGRATION
# The project's test command: sign-off's function checks of both levels, the
# partition's flow through placement with its gate checks and equivalence,
# the early constraint checks of both levels and the own checks' bad inputs.
ci: kit
	bash scripts/ci.sh

.PHONY: ci pictures vt-report vt-final signoff signoff-800 rebuild-check-bad handoff
include tools/idle_read.mk
include tools/lp_equiv.mk
include tools/mo_equiv.mk

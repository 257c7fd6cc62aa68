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
# Both levels from a clean checkout to GDS, the sign-off command on each and
# the project's own checks.
signoff:
	bash scripts/signoff.sh

include flow/handoff.mk
include eco/eco.mk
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

.PHONY: ci pictures vt-report vt-final signoff handoff
include tools/idle_read.mk

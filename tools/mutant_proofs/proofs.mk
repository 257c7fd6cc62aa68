# MUTANT PROOFS OF THE TOP'S CONTROL DRAW
# Run from the project root: make -f tools/mutant_proofs/proofs.mk
# mutant-proofs, or one of mutant-proof-91-top and mutant-proof-99-pub, or
# the partition runs mutant-proof-91 and mutant-proof-99.
#
# Each proof applies the mutant's sed scripts to copies of its RTL files and
# synthesizes the mutated design as in the flow. Two jobs then run from the
# real folder of the proof, whose inputs lie one folder below. The first
# proves the netlist equal to the mutated RTL, so that the second, the
# netlist against the RTL as it is, speaks for the mutant. eqcheck exits 0
# (equivalent), 1 (not equivalent, with a trace in in/verdict.vcd) or 2 (no
# answer within the wall time). A target passes on 0 or 1 and fails on 2,
# because an undecided proof says nothing.
include tools/tools.mk
include flow/common/stamp.mk
include flow/common/kit.mk
include flow/btb_way/config.mk
include flow/btb_top/config.mk

THREADS := 4
export THREADS
MUTANT_OUT ?= build/mutant_proofs
MUTANT_WALL ?= 600

# 91 AT THE PARTITION
# The SRAMs are boxes, so their read data are free.
mutant_91_top := btb_way
mutant_91_rtl := $(btb_way_RTL)
mutant_91_mutated := $(patsubst rtl/way/btb_way.sv,$(MUTANT_OUT)/top91/rtl/btb_way.sv,$(btb_way_RTL))
mutant_91_macros := $(btb_way_MACROS)
mutant_91_sdc := $(btb_way_SDC)
mutant_91_clocks := clk
mutant_91_constants := scan_en: 0
mutant_91_resets := rst_n: 0
MUTANT_91_MODE ?= replace
MUTANT_91_RESET ?=
MUTANT_91_WALL ?= $(MUTANT_WALL)

$(MUTANT_OUT)/top91/rtl/btb_way.sv: rtl/way/btb_way.sv tools/mutant_proofs/top91.sed

# 91 AT THE TOP
# u_way1 reads its four SRAMs through renamed copies of btb_way and the SRAM
# wrapper down to the behavioural model, in the golden and in the mutant
# alike, so their data are registers. Every other SRAM stays a box, the same
# in both designs. The mutation goes into the copy of btb_way alone.
mutant_91-top_top := btb_top
mutant_91-top_models := $(addprefix $(MUTANT_OUT)/top91-top/,golden/btb_top.sv golden/btb_way_w1.sv \
  golden/btb_sram_256x128_w1.sv golden/fakeram_256x128_w1.sv)
mutant_91-top_rtl := $(filter-out rtl/top/btb_top.sv,$(sort $(btb_way_RTL) $(btb_top_RTL))) $(mutant_91-top_models)
mutant_91-top_mutated := $(patsubst $(MUTANT_OUT)/top91-top/golden/btb_way_w1.sv,$(MUTANT_OUT)/top91-top/rtl/btb_way_w1.sv,$(mutant_91-top_rtl))
mutant_91-top_macros := $(btb_way_MACROS) $(btb_top_MACROS)
mutant_91-top_sdc := $(btb_top_SDC)
mutant_91-top_script := tools/mutant_proofs/synth_models.tcl
mutant_91-top_clocks := clk, axi_clk
mutant_91-top_constants := scan_en: 0, test_mode: 0
mutant_91-top_resets := rst_n: 0, axi_rst_n: 0
# The model reads x while the SRAM is not enabled, which only an x of the
# golden that may take the netlist's value can match.
mutant_91-top_golden_x := dont_care
mutant_91-top_options := control_rule: off
mutant_91-top_memory := 24
# The check of synthesis starts from the same reset.
mutant_91-top_synth_reset := 4
MUTANT_91-top_MODE ?= reset
MUTANT_91-top_RESET ?= 4
MUTANT_91-top_WALL ?= 3600

$(MUTANT_OUT)/top91-top/golden/btb_top.sv: rtl/top/btb_top.sv tools/mutant_proofs/top91_top.sed
$(MUTANT_OUT)/top91-top/golden/btb_way_w1.sv: rtl/way/btb_way.sv tools/mutant_proofs/top91_top.sed
$(MUTANT_OUT)/top91-top/golden/btb_sram_256x128_w1.sv: rtl/common/btb_sram_256x128.sv tools/mutant_proofs/top91_top.sed
$(MUTANT_OUT)/top91-top/golden/fakeram_256x128_w1.sv: tb/models/fakeram_256x128.sv tools/mutant_proofs/top91_top.sed
$(MUTANT_OUT)/top91-top/rtl/btb_way_w1.sv: rtl/way/btb_way.sv tools/mutant_proofs/top91_top.sed tools/mutant_proofs/top91.sed

# 99 AT THE PARTITION
mutant_99_top := btb_way
mutant_99_rtl := $(btb_way_RTL)
mutant_99_mutated := $(patsubst rtl/way/btb_way_pub.sv,$(MUTANT_OUT)/top99/rtl/btb_way_pub.sv,$(btb_way_RTL))
mutant_99_macros := $(btb_way_MACROS)
mutant_99_sdc := $(btb_way_SDC)
mutant_99_clocks := clk
mutant_99_constants := scan_en: 0
mutant_99_resets := rst_n: 0
MUTANT_99_MODE ?= replace
MUTANT_99_RESET ?= 1
MUTANT_99_WALL ?= $(MUTANT_WALL)

$(MUTANT_OUT)/top99/rtl/btb_way_pub.sv: rtl/way/btb_way_pub.sv tools/mutant_proofs/top99.sed

# 99 AT THE PENDING-UPDATE BUFFER
# btb_way_pub alone, at the depth that btb_way gives it. Its inputs are free,
# which covers whatever the partition drives into it. The SDC is the
# partition's, whose lines on other ports are only warnings here.
mutant_99-pub_top := btb_way_pub
mutant_99-pub_rtl := rtl/common/btb_pkg.sv rtl/common/btb_clock_gate.sv rtl/way/btb_way_merge.sv rtl/way/btb_way_oldest.sv rtl/way/btb_way_pub.sv
mutant_99-pub_mutated := $(patsubst rtl/way/btb_way_pub.sv,$(MUTANT_OUT)/top99-pub/rtl/btb_way_pub.sv,$(mutant_99-pub_rtl))
mutant_99-pub_parameters := ENTRIES=$(or $(PUB_ENTRIES),$(shell sed -n 's/^`define BTB_PUB_ENTRIES \([0-9]*\)$$/\1/p' rtl/common/btb_pkg.sv))
mutant_99-pub_macros :=
mutant_99-pub_sdc := $(btb_way_SDC)
mutant_99-pub_clocks := clk
mutant_99-pub_constants := scan_en: 0
mutant_99-pub_resets := rst_n: 0
MUTANT_99-pub_MODE ?= reset
MUTANT_99-pub_RESET ?= 1
MUTANT_99-pub_WALL ?= 3600

$(MUTANT_OUT)/top99-pub/rtl/btb_way_pub.sv: rtl/way/btb_way_pub.sv tools/mutant_proofs/top99.sed

# MUTATED COPIES
# Each copy has one source and its sed scripts as prerequisites.
mutant_copies := $(MUTANT_OUT)/top91/rtl/btb_way.sv $(mutant_91-top_models) $(MUTANT_OUT)/top91-top/rtl/btb_way_w1.sv \
  $(MUTANT_OUT)/top99/rtl/btb_way_pub.sv $(MUTANT_OUT)/top99-pub/rtl/btb_way_pub.sv

$(mutant_copies): tools/mutant_proofs/proofs.mk
	@mkdir -p $(@D)
	@sed $(addprefix -f ,$(filter %.sed,$^)) $(filter %.sv,$^) > $@
	@! cmp -s $(filter %.sv,$^) $@ || { echo "mutant: $(filter %.sed,$^) change nothing in $(filter %.sv,$^)"; rm -f $@; exit 1; }
	@diff $(filter %.sv,$^) $@ | grep '^[<>]' || true

# PROOF
mutant_macro_libs = $(foreach macro,$(mutant_$1_macros),$(KIT)/lib/NLDM/$(macro).lib)
mutant_libs = $(realpath $(KIT_SLOW_LIBS) $(call mutant_macro_libs,$1))
mutant_ref = $(SYNTH) ref --top $(mutant_$1_top) $(addprefix -G ,$(mutant_$1_parameters)) \
  $(addprefix --lib ,$(KIT_SLOW_LIBS) $(call mutant_macro_libs,$1)) --threads $(THREADS)

# job from a template: $(call mutant_job,PROOF,GOLDEN,REPORT,MODE,RESET_CYCLES)
define mutant_job
sed -e "s|@GOLDEN@|$2|g" -e "s|@TOP@|$(mutant_$1_top)|g" \
    -e "s|@LIBERTY@|$(foreach lib,$(call mutant_libs,$1),'$(lib)',)|" -e "s|,\]|]|" \
    -e "s|@REPORT@|in/$3|" -e "s|@MODE@|$4|" -e "s|@GOLDEN_X@|$(or $(mutant_$1_golden_x),free)|" \
    -e "s|@CLOCKS@|$(mutant_$1_clocks)|" -e "s|@CONSTANTS@|$(mutant_$1_constants)|" \
    -e "$(if $5,s|@RESET@|reset: {$(mutant_$1_resets)}\nreset_cycles: $5|,/@RESET@/d)" \
    -e "$(if $(mutant_$1_options),s|@OPTIONS@|$(mutant_$1_options)|,/@OPTIONS@/d)" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(MUTANT_$1_WALL)|" -e "s|@MEMORY@|$(or $(mutant_$1_memory),8)|" \
    tools/mutant_proofs/job.yaml > $(MUTANT_OUT)/top$1/in/$3.yaml
endef

# eqcheck run in the proof's real folder: $(call mutant_run,PROOF,JOB)
define mutant_run
cd -P $(MUTANT_OUT)/top$1 && /usr/bin/time -f "elapsed %e s, peak %M kB" -o in/$2.time \
  $(EQUIV_RUN) in/$2.yaml > in/$2.log 2>&1; echo $$$$? > in/$2.exit; \
  grep -h "Found difference for\|Verdict:" in/$2.log; cat in/$2.time
endef

define mutant_rules
mutant-proof-$1: export DESIGN := $(mutant_$1_top)
mutant-proof-$1: export RESULTS := $(MUTANT_OUT)/top$1/synth
mutant-proof-$1: export REPORTS := $(MUTANT_OUT)/top$1/synth/reports
mutant-proof-$1: export SDC := $(mutant_$1_sdc)
mutant-proof-$1: export MACRO_LEFS := $(foreach macro,$(mutant_$1_macros),$(KIT)/lef/$(macro).lef)
mutant-proof-$1: export MACRO_LIBS := $(call mutant_macro_libs,$1)
mutant-proof-$1: export RTL_FILES := $(mutant_$1_mutated)
mutant-proof-$1: export RTL_PARAMETERS := $(mutant_$1_parameters)
mutant-proof-$1: $(sort $(filter $(MUTANT_OUT)/%,$(mutant_$1_rtl) $(mutant_$1_mutated))) $(KIT_STAMP)
	@rm -rf $(MUTANT_OUT)/top$1/in $(MUTANT_OUT)/top$1/stages
	@mkdir -p $(MUTANT_OUT)/top$1/in
	@echo "mutant $1: synthesis of the mutated $(mutant_$1_top)"
	@/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(MUTANT_OUT)/top$1/synth.time \
	  env EDA_NO_STAMP=1 $(SYNTH) $(or $(mutant_$1_script),$(SYNTH_SCRIPT)) > $(MUTANT_OUT)/top$1/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_OUT)/top$1/synth.log; exit 1; }
	@cat $(MUTANT_OUT)/top$1/synth.time
	@cp $(MUTANT_OUT)/top$1/synth/1_synth.v $(MUTANT_OUT)/top$1/in/net.v
	@cp -r $(MUTANT_OUT)/top$1/synth/equiv/stages $(MUTANT_OUT)/top$1/stages
	@$(call mutant_ref,$1) --findings $(MUTANT_OUT)/top$1/in/ref.findings -o $(MUTANT_OUT)/top$1/in/ref.v \
	  $(mutant_$1_rtl) > $(MUTANT_OUT)/top$1/in/ref.log 2>&1 || { tail -20 $(MUTANT_OUT)/top$1/in/ref.log; exit 1; }
	@$(call mutant_ref,$1) --findings $(MUTANT_OUT)/top$1/in/mut.findings -o $(MUTANT_OUT)/top$1/in/mut.v \
	  $(mutant_$1_mutated) > $(MUTANT_OUT)/top$1/in/mut.log 2>&1 || { tail -20 $(MUTANT_OUT)/top$1/in/mut.log; exit 1; }
	@$(call mutant_job,$1,mut,synth,replace,$(mutant_$1_synth_reset))
	@$(call mutant_job,$1,ref,verdict,$(MUTANT_$1_MODE),$(MUTANT_$1_RESET))
	@echo "mutant $1: netlist against the mutated RTL"
	@$(call mutant_run,$1,synth)
	@test "$$$$(cat $(MUTANT_OUT)/top$1/in/synth.exit)" = 0 \
	  || { echo "mutant $1: the netlist is not proved equal to the mutated RTL, see $(MUTANT_OUT)/top$1/in/synth.log"; exit 1; }
	@echo "mutant $1: netlist against the RTL as it is, mode $(MUTANT_$1_MODE)$(if $(MUTANT_$1_RESET), reset_cycles $(MUTANT_$1_RESET))"
	@$(call mutant_run,$1,verdict)
	@case $$$$(cat $(MUTANT_OUT)/top$1/in/verdict.exit) in \
	  0) echo "MUTANT $1 EQUIVALENT" ;; \
	  1) echo "MUTANT $1 NOT EQUIVALENT, trace in $(MUTANT_OUT)/top$1/in/verdict.vcd" ;; \
	  2) echo "MUTANT $1 UNDECIDED within $(MUTANT_$1_WALL) s"; exit 1 ;; \
	  *) echo "MUTANT $1: eqcheck could not run, see $(MUTANT_OUT)/top$1/in/verdict.log"; exit 1 ;; \
	esac
endef

mutant_proofs := 91 91-top 99 99-pub
$(foreach proof,$(mutant_proofs),$(eval $(call mutant_rules,$(proof))))

mutant-proofs: mutant-proof-91-top mutant-proof-99-pub

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(mutant_proofs))

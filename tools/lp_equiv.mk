# RELEASE 2.1 AGAINST RELEASE 2.0
LP_EQUIV_NEW_SRC ?= build/lp/src
LP_EQUIV_OLD_SRC ?= build/grade/src
LP_EQUIV_OUT ?= build/lp_equiv
LP_EQUIV_THREADS := 4
LP_EQUIV_WALL ?= 1800
LP_EQUIV_MEMORY ?= 16

# PROOFS
lp_equiv_proofs := sram128 sram64 way dir

lp_equiv_sram128_top := btb_sram_256x128
lp_equiv_sram128_rtl := rtl/common/btb_sram_256x128.sv rtl/common/btb_clock_gate.sv
lp_equiv_sram128_model := fakeram_256x128
lp_equiv_sram128_sdc := constraints/btb_way_1ghz.func.sdc
lp_equiv_sram128_ported := rtl/common/btb_sram_256x128.sv

lp_equiv_sram64_top := btb_sram_256x64
lp_equiv_sram64_rtl := rtl/common/btb_sram_256x64.sv rtl/common/btb_clock_gate.sv
lp_equiv_sram64_model := fakeram_256x64
lp_equiv_sram64_sdc := constraints/btb_top_1ghz.func.sdc
lp_equiv_sram64_ported := rtl/common/btb_sram_256x64.sv

lp_equiv_way_top := btb_way
lp_equiv_way_rtl := $(btb_way_RTL)
lp_equiv_way_model := fakeram_256x128
lp_equiv_way_sdc := constraints/btb_way_1ghz.func.sdc
lp_equiv_way_ported :=

lp_equiv_dir_top := btb_dir_table
lp_equiv_dir_rtl := rtl/common/btb_pkg.sv rtl/common/btb_sram_256x64.sv rtl/common/btb_clock_gate.sv rtl/top/btb_dir_table.sv
lp_equiv_dir_model := fakeram_256x64
lp_equiv_dir_sdc := constraints/btb_top_1ghz.func.sdc
lp_equiv_dir_ported :=

# The broken copy opens the gate of each 256x128 bank on writes alone.
lp_equiv_bad_top := btb_sram_256x128
lp_equiv_bad_rtl := $(lp_equiv_sram128_rtl)
lp_equiv_bad_model := fakeram_256x128
lp_equiv_bad_sdc := $(lp_equiv_sram128_sdc)
lp_equiv_bad_ported := $(lp_equiv_sram128_ported)
lp_equiv_bad_broken := rtl/common/btb_sram_256x128.sv

# SOURCES
# Release 2.0's wrappers gain an unread scan_en input, so that both designs
# have the same ports. The bridge and the reference share these copies.
lp_equiv_dir = $(LP_EQUIV_OUT)/$1
lp_equiv_old = $(foreach file,$(lp_equiv_$1_rtl),$(if $(filter $(file),$(lp_equiv_$1_ported)),$(call lp_equiv_dir,$1)/ported/$(notdir $(file)),$(LP_EQUIV_OLD_SRC)/$(file)))
lp_equiv_new = $(foreach file,$(lp_equiv_$1_rtl),$(if $(filter $(file),$(lp_equiv_$1_broken)),$(call lp_equiv_dir,$1)/broken/$(notdir $(file)),$(LP_EQUIV_NEW_SRC)/$(file)))
lp_equiv_files_old = $(call lp_equiv_old,$1) $(LP_EQUIV_OLD_SRC)/tb/models/$(lp_equiv_$1_model).sv
lp_equiv_files_bridge = $(call lp_equiv_old,$1) $(call lp_equiv_dir,$1)/bridge/$(lp_equiv_$1_model).sv
lp_equiv_files_new = $(call lp_equiv_new,$1) $(LP_EQUIV_NEW_SRC)/tb/models/$(lp_equiv_$1_model).sv

# copy through a sed script that must change it: $(call lp_equiv_edit,SCRIPT,SOURCE,COPY)
define lp_equiv_edit
mkdir -p $(dir $3) && sed -f $1 $2 > $3 && ! cmp -s $2 $3 \
  || { echo "lp-equiv: $1 changes nothing in $2"; exit 1; }
endef

# STEPS
lp_equiv_libs = $(foreach lib,$(realpath $(KIT_SLOW_LIBS)),'$(lib)',)

# reference: $(call lp_equiv_ref,PROOF,NAME)
define lp_equiv_ref
$(SYNTH) ref --top $(lp_equiv_$1_top) $(addprefix --lib ,$(KIT_SLOW_LIBS)) --threads $(LP_EQUIV_THREADS) \
  --findings $(call lp_equiv_dir,$1)/in/$2.findings -o $(call lp_equiv_dir,$1)/in/$2.v $(call lp_equiv_files_$2,$1) \
  > $(call lp_equiv_dir,$1)/in/$2.log 2>&1 || { tail -20 $(call lp_equiv_dir,$1)/in/$2.log; exit 1; }
endef

# netlist and its stages: $(call lp_equiv_synth,PROOF,NAME)
define lp_equiv_synth
echo "lp-equiv $1: synthesis of the $2 $(lp_equiv_$1_top)"; \
/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(call lp_equiv_dir,$1)/synth_$2.time \
  env EDA_NO_STAMP=1 THREADS=$(LP_EQUIV_THREADS) DESIGN=$(lp_equiv_$1_top) \
  RESULTS=$(call lp_equiv_dir,$1)/synth_$2 REPORTS=$(call lp_equiv_dir,$1)/synth_$2/reports \
  SDC=$(lp_equiv_$1_sdc) MACRO_LEFS= MACRO_LIBS= RTL_PARAMETERS= RTL_FILES="$(call lp_equiv_files_$2,$1)" \
  $(SYNTH) tools/lp_equiv/synth.tcl > $(call lp_equiv_dir,$1)/synth_$2.log 2>&1 \
  || { tail -20 $(call lp_equiv_dir,$1)/synth_$2.log; exit 1; }; \
cat $(call lp_equiv_dir,$1)/synth_$2.time; \
cp $(call lp_equiv_dir,$1)/synth_$2/1_synth.v $(call lp_equiv_dir,$1)/in/$2_net.v; \
cp -r $(call lp_equiv_dir,$1)/synth_$2/equiv/stages $(call lp_equiv_dir,$1)/stages_$2
endef

# eqcheck run in the proof's real folder: $(call lp_equiv_step,PROOF,STEP,GOLDEN,CANDIDATE,HINTS,GOLDEN_X)
define lp_equiv_step
sed -e "s|@GOLDEN@|$3|g" -e "s|@CANDIDATE@|$4|" -e "s|@TOP@|$(lp_equiv_$1_top)|g" \
    -e "s|@LIBERTY@|$(lp_equiv_libs)|" -e "s|,\]|]|" -e "s|@GOLDEN_X@|$6|" -e "s|@HINTS@|stages_$5|" \
    -e "s|@STEP@|$2|g" -e "s|@THREADS@|$(LP_EQUIV_THREADS)|" -e "s|@WALL@|$(LP_EQUIV_WALL)|" \
    -e "s|@MEMORY@|$(LP_EQUIV_MEMORY)|" tools/lp_equiv/job.yaml > $(call lp_equiv_dir,$1)/in/$2.yaml; \
echo "lp-equiv $1 $2: $4 against $3"; \
cd -P $(call lp_equiv_dir,$1) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o in/$2.time \
  $(EQUIV_RUN) in/$2.yaml > in/$2.log 2>&1; echo $$$$? > in/$2.exit; \
  grep -h "Found difference for\|Verdict:" in/$2.log; cat in/$2.time
endef

# exit of a step: $(call lp_equiv_expect,PROOF,STEP,EXIT)
define lp_equiv_expect
status=$$$$(cat $(call lp_equiv_dir,$1)/in/$2.exit); test "$$$$status" = $3 \
  || { echo "LP-EQUIV $1 $2 FAILED: eqcheck exit $$$$status, expected $3, see $(call lp_equiv_dir,$1)/in/$2.log"; exit 1; }
endef

# SOURCES, REFERENCES AND NETLISTS OF A PROOF
define lp_equiv_prepare
	@rm -rf $(call lp_equiv_dir,$1)
	@mkdir -p $(call lp_equiv_dir,$1)/in
	@$(foreach file,$(lp_equiv_$1_ported),$(call lp_equiv_edit,tools/lp_equiv/scan_port.sed,$(LP_EQUIV_OLD_SRC)/$(file),$(call lp_equiv_dir,$1)/ported/$(notdir $(file))) &&) true
	@$(foreach file,$(lp_equiv_$1_broken),$(call lp_equiv_edit,tools/lp_equiv/write_gate.sed,$(LP_EQUIV_NEW_SRC)/$(file),$(call lp_equiv_dir,$1)/broken/$(notdir $(file))) &&) true
	@$(call lp_equiv_edit,tools/lp_equiv/hold.sed,$(LP_EQUIV_OLD_SRC)/tb/models/$(lp_equiv_$1_model).sv,$(call lp_equiv_dir,$1)/bridge/$(lp_equiv_$1_model).sv)
	@$(call lp_equiv_ref,$1,old)
	@$(call lp_equiv_ref,$1,bridge)
	@$(call lp_equiv_ref,$1,new)
	@$(call lp_equiv_synth,$1,new)
endef

# PROOF
# eqcheck finds no relation between a gated model and release 2.0's model,
# whose idle read stores x, so each proof goes through a bridge: release
# 2.0's RTL with a model that keeps its last word on an idle read. The chain
# is release 2.1's netlist against its RTL and against the bridge, then the
# bridge's netlist against its RTL and against release 2.0, where an x of the
# reference may take any value. Every step must exit 0.
#
# Release 2.1's model still writes x while it is not enabled, which cannot
# happen behind the gate, so the check of its synthesis also takes an x as
# free to choose, as synthesis did.
define lp_equiv_rules
lp-equiv-$1: $(KIT_STAMP)
	@test -d $(LP_EQUIV_NEW_SRC)/rtl -a -d $(LP_EQUIV_OLD_SRC)/rtl \
	  || { echo "lp-equiv: no sources in $(LP_EQUIV_NEW_SRC) or $(LP_EQUIV_OLD_SRC)"; exit 1; }
$(call lp_equiv_prepare,$1)
	@$(call lp_equiv_synth,$1,bridge)
	@$(call lp_equiv_step,$1,new-synth,new,new_net,new,dont_care)
	@$(call lp_equiv_expect,$1,new-synth,0)
	@$(call lp_equiv_step,$1,gate,bridge,new_net,new,free)
	@$(call lp_equiv_expect,$1,gate,0)
	@$(call lp_equiv_step,$1,bridge-synth,bridge,bridge_net,bridge,free)
	@$(call lp_equiv_expect,$1,bridge-synth,0)
	@$(call lp_equiv_step,$1,verdict,old,bridge_net,bridge,dont_care)
	@$(call lp_equiv_expect,$1,verdict,0)
	@echo "LP-EQUIV $1 EQUIVALENT: release 2.1's $(lp_equiv_$1_top) against release 2.0's, scan_en held at 0"

.PHONY: lp-equiv-$1
endef

$(foreach proof,$(lp_equiv_proofs),$(eval $(call lp_equiv_rules,$(proof))))

lp-equiv: $(addprefix lp-equiv-,$(lp_equiv_proofs))

# BROKEN COPY
# The netlist must still match its own RTL, and the gate step must then find
# the difference (exit 1), since exit 2 gives no answer.
define lp_equiv_bad_rules
lp-equiv-bad: $(KIT_STAMP)
	@test -d $(LP_EQUIV_NEW_SRC)/rtl -a -d $(LP_EQUIV_OLD_SRC)/rtl \
	  || { echo "lp-equiv: no sources in $(LP_EQUIV_NEW_SRC) or $(LP_EQUIV_OLD_SRC)"; exit 1; }
$(call lp_equiv_prepare,bad)
	@diff $(LP_EQUIV_NEW_SRC)/$(lp_equiv_bad_broken) $(call lp_equiv_dir,bad)/broken/$(notdir $(lp_equiv_bad_broken)) | grep '^[<>]' || true
	@$(call lp_equiv_step,bad,new-synth,new,new_net,new,dont_care)
	@$(call lp_equiv_expect,bad,new-synth,0)
	@$(call lp_equiv_step,bad,gate,bridge,new_net,new,free)
	@$(call lp_equiv_expect,bad,gate,1)
	@echo "LP-EQUIV BAD NOT EQUIVALENT, as expected, trace in $(call lp_equiv_dir,bad)/in/gate.vcd"
endef

$(eval $(lp_equiv_bad_rules))

.PHONY: lp-equiv lp-equiv-bad

# RELEASE 2.2 AGAINST RELEASE 2.1
# Each patched module of release 2.2 is synthesized, proved equal to its own
# RTL, and then proved equal to release 2.1's RTL from reset with CTRL bit 3
# held clear: axi_wdata[3] at 0 for the register file, and the field itself
# at 0 for the update queue. Release 2.1 lacks the field's port, so a copy
# of each new module keeps the field inside: the register file's output
# becomes an internal signal, and the queue's input a constant 0.
MO_EQUIV_NEW_SRC ?= build/mo/src
MO_EQUIV_OLD_SRC ?= build/lp/src
MO_EQUIV_OUT ?= build/mo_equiv
MO_EQUIV_THREADS := 4
MO_EQUIV_WALL ?= 1800
MO_EQUIV_MEMORY ?= 16

# PROOFS
mo_equiv_proofs := csr queue

mo_equiv_csr_top := btb_csr
mo_equiv_csr_rtl := rtl/common/btb_clock_gate.sv rtl/top/btb_csr.sv
mo_equiv_csr_sdc := constraints/btb_top_1ghz.func.sdc
mo_equiv_csr_clock := axi_clk
mo_equiv_csr_reset := rst_n: 0, core_rst_n: 0
mo_equiv_csr_held := , 'axi_wdata[3]': 0
mo_equiv_csr_unset := chosen_after_reset
mo_equiv_csr_edited := rtl/top/btb_csr.sv
mo_equiv_csr_script := tools/mo_equiv/csr_port.sed

mo_equiv_queue_top := btb_update_queue
mo_equiv_queue_rtl := rtl/common/btb_pkg.sv rtl/common/btb_clock_gate.sv rtl/top/btb_recent_table.sv rtl/top/btb_insertion_policy.sv rtl/top/btb_update_queue.sv
mo_equiv_queue_sdc := constraints/btb_top_1ghz.func.sdc
mo_equiv_queue_clock := clk
mo_equiv_queue_reset := rst_n: 0
mo_equiv_queue_held :=
mo_equiv_queue_unset := fixed
mo_equiv_queue_edited := rtl/top/btb_update_queue.sv
mo_equiv_queue_script := tools/mo_equiv/tie_field.sed

# The broken copy takes the field from data bit 2, so that a CTRL write
# sets it with bit 3 clear.
mo_equiv_bad_top := btb_csr
mo_equiv_bad_rtl := $(mo_equiv_csr_rtl)
mo_equiv_bad_sdc := $(mo_equiv_csr_sdc)
mo_equiv_bad_clock := $(mo_equiv_csr_clock)
mo_equiv_bad_reset := $(mo_equiv_csr_reset)
mo_equiv_bad_held := $(mo_equiv_csr_held)
mo_equiv_bad_unset := $(mo_equiv_csr_unset)
mo_equiv_bad_edited := rtl/top/btb_csr.sv
mo_equiv_bad_script := tools/mo_equiv/csr_port.sed
mo_equiv_bad_broken := tools/mo_equiv/wrong_bit.sed

# SOURCES
mo_equiv_dir = $(MO_EQUIV_OUT)/$1
mo_equiv_new = $(foreach file,$(mo_equiv_$1_rtl),$(if $(filter $(file),$(mo_equiv_$1_edited)),$(call mo_equiv_dir,$1)/edited/$(notdir $(file)),$(MO_EQUIV_NEW_SRC)/$(file)))
mo_equiv_old = $(addprefix $(MO_EQUIV_OLD_SRC)/,$(mo_equiv_$1_rtl))
mo_equiv_libs = $(foreach lib,$(realpath $(KIT_SLOW_LIBS)),'$(lib)',)

# copy through a sed script that must change it: $(call mo_equiv_edit,SCRIPT,SOURCE,COPY)
define mo_equiv_edit
mkdir -p $(dir $3) && sed -f $1 $2 > $3 && ! cmp -s $2 $3 \
  || { echo "mo-equiv: $1 changes nothing in $2"; exit 1; }
endef

# reference: $(call mo_equiv_ref,PROOF,NAME,FILES)
define mo_equiv_ref
$(SYNTH) ref --top $(mo_equiv_$1_top) $(addprefix --lib ,$(KIT_SLOW_LIBS)) --threads $(MO_EQUIV_THREADS) \
  --findings $(call mo_equiv_dir,$1)/in/$2.findings -o $(call mo_equiv_dir,$1)/in/$2.v $3 \
  > $(call mo_equiv_dir,$1)/in/$2.log 2>&1 || { tail -20 $(call mo_equiv_dir,$1)/in/$2.log; exit 1; }
endef

# netlist of the new RTL: $(call mo_equiv_synth,PROOF)
define mo_equiv_synth
echo "mo-equiv $1: synthesis of release 2.2's $(mo_equiv_$1_top)"; \
env EDA_NO_STAMP=1 THREADS=$(MO_EQUIV_THREADS) DESIGN=$(mo_equiv_$1_top) \
  RESULTS=$(call mo_equiv_dir,$1)/synth REPORTS=$(call mo_equiv_dir,$1)/synth/reports \
  SDC=$(mo_equiv_$1_sdc) MACRO_LEFS= MACRO_LIBS= RTL_PARAMETERS= RTL_FILES="$(call mo_equiv_new,$1)" \
  $(SYNTH) tools/lp_equiv/synth.tcl > $(call mo_equiv_dir,$1)/synth.log 2>&1 \
  || { tail -20 $(call mo_equiv_dir,$1)/synth.log; exit 1; }; \
cp $(call mo_equiv_dir,$1)/synth/1_synth.v $(call mo_equiv_dir,$1)/in/new_net.v
endef

# eqcheck in the proof's real folder: $(call mo_equiv_step,PROOF,STEP,GOLDEN,MODE,HELD)
define mo_equiv_step
sed -e "s|@GOLDEN@|$3|g" -e "s|@CANDIDATE@|new_net|" -e "s|@TOP@|$(mo_equiv_$1_top)|g" \
    -e "s|@LIBERTY@|$(mo_equiv_libs)|" -e "s|,\]|]|" -e "s|@MODE@|$4|" -e "s|@CLOCK@|$(mo_equiv_$1_clock)|" \
    -e "s|@RESET@|$(mo_equiv_$1_reset)|" -e "s|@HELD@|$5|" -e "s|@UNSET@|$(mo_equiv_$1_unset)|" \
    -e "s|@STEP@|$2|g" -e "s|@THREADS@|$(MO_EQUIV_THREADS)|" -e "s|@WALL@|$(MO_EQUIV_WALL)|" \
    -e "s|@MEMORY@|$(MO_EQUIV_MEMORY)|" tools/mo_equiv/job.yaml > $(call mo_equiv_dir,$1)/in/$2.yaml; \
echo "mo-equiv $1 $2: new_net against $3"; \
cd -P $(call mo_equiv_dir,$1) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o in/$2.time \
  $(EQUIV_RUN) in/$2.yaml > in/$2.log 2>&1; echo $$$$? > in/$2.exit; \
  grep -h "Found difference for\|Verdict:" in/$2.log; cat in/$2.time
endef

# exit of a step: $(call mo_equiv_expect,PROOF,STEP,EXIT)
define mo_equiv_expect
status=$$$$(cat $(call mo_equiv_dir,$1)/in/$2.exit); test "$$$$status" = $3 \
  || { echo "MO-EQUIV $1 $2 FAILED: eqcheck exit $$$$status, expected $3, see $(call mo_equiv_dir,$1)/in/$2.log"; exit 1; }
endef

define mo_equiv_prepare
	@test -d $(MO_EQUIV_NEW_SRC)/rtl -a -d $(MO_EQUIV_OLD_SRC)/rtl \
	  || { echo "mo-equiv: no sources in $(MO_EQUIV_NEW_SRC) or $(MO_EQUIV_OLD_SRC)"; exit 1; }
	@rm -rf $(call mo_equiv_dir,$1)
	@mkdir -p $(call mo_equiv_dir,$1)/in
	@$(call mo_equiv_edit,$(mo_equiv_$1_script),$(MO_EQUIV_NEW_SRC)/$(mo_equiv_$1_edited),$(call mo_equiv_dir,$1)/edited/$(notdir $(mo_equiv_$1_edited)))
	@$(foreach script,$(mo_equiv_$1_broken),$(call mo_equiv_edit,$(script),$(call mo_equiv_dir,$1)/edited/$(notdir $(mo_equiv_$1_edited)),$(call mo_equiv_dir,$1)/edited/broken.sv) && mv $(call mo_equiv_dir,$1)/edited/broken.sv $(call mo_equiv_dir,$1)/edited/$(notdir $(mo_equiv_$1_edited)) &&) true
	@$(call mo_equiv_ref,$1,old,$(call mo_equiv_old,$1))
	@$(call mo_equiv_ref,$1,new,$(call mo_equiv_new,$1))
	@$(call mo_equiv_synth,$1)
endef

# PROOF
# The netlist against release 2.2's RTL from any start, then against
# release 2.1's RTL from reset with bit 3 held clear. Both must exit 0. The
# register file's held write data has no reset, so in its proof such
# registers start alike in both designs once the reset has run.
define mo_equiv_rules
mo-equiv-$1: $(KIT_STAMP)
$(call mo_equiv_prepare,$1)
	@$(call mo_equiv_step,$1,new-synth,new,replace,)
	@$(call mo_equiv_expect,$1,new-synth,0)
	@$(call mo_equiv_step,$1,verdict,old,reset,$(mo_equiv_$1_held))
	@$(call mo_equiv_expect,$1,verdict,0)
	@echo "MO-EQUIV $1 EQUIVALENT: release 2.2's $(mo_equiv_$1_top) against release 2.1's with CTRL bit 3 held clear"

.PHONY: mo-equiv-$1
endef

$(foreach proof,$(mo_equiv_proofs),$(eval $(call mo_equiv_rules,$(proof))))

mo-equiv: $(addprefix mo-equiv-,$(mo_equiv_proofs))

# BROKEN COPY
# The netlist must still match its own RTL, and the verdict step must then
# find the difference (exit 1), since exit 2 gives no answer.
define mo_equiv_bad_rules
mo-equiv-bad: $(KIT_STAMP)
$(call mo_equiv_prepare,bad)
	@$(call mo_equiv_step,bad,new-synth,new,replace,)
	@$(call mo_equiv_expect,bad,new-synth,0)
	@$(call mo_equiv_step,bad,verdict,old,reset,$(mo_equiv_bad_held))
	@$(call mo_equiv_expect,bad,verdict,1)
	@echo "MO-EQUIV BAD NOT EQUIVALENT, as expected, trace in $(call mo_equiv_dir,bad)/in/verdict.vcd"
endef

$(eval $(mo_equiv_bad_rules))

.PHONY: mo-equiv mo-equiv-bad

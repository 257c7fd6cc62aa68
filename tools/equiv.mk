# EQUIVALENCE OF THE WAY
# eqcheck refuses a path through a symbolic link and an input in its working
# folder. It therefore runs in the real path of the equiv folder, and every
# input lies one folder below it. Synthesis writes its inner stages to
# equiv/stages as hints.
EQUIV_THREADS := 4
EQUIV_WALL := 600

way_equiv := $(btb_way_DIR)/equiv
way_equiv_libs = $(realpath $(KIT_SLOW_LIBS) $(foreach macro,$(btb_way_MACROS),$(KIT)/lib/NLDM/$(macro).lib))

# job from the template: $(call way_equiv_job,NETLIST,FOLDER)
define way_equiv_job
sed -e "s|@NETLIST@|$1|" \
    -e "s|@LIBERTY@|$(foreach lib,$(way_equiv_libs),'$(lib)',)|" -e "s|,\]|]|" \
    -e "s|@REPORT@|$2/report.json|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
    tools/equiv_way.yaml > $(way_equiv)/$2/job.yaml
endef

# reference
# The SRAM macros come in by their Liberty, so they stay boxes compared at
# their pins. The RTL ties scan_out low and stitching rewires it, so the port
# leaves both designs.
$(way_equiv)/in/ref.v: $(btb_way_RTL) tools/equiv.mk $(KIT_STAMP)
	@mkdir -p $(@D)
	@$(SYNTH) ref --top btb_way $(addprefix --lib ,$(KIT_SLOW_LIBS) $(foreach macro,$(btb_way_MACROS),$(KIT)/lib/NLDM/$(macro).lib)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(@D)/ref.findings -o $@ $(btb_way_RTL) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# placed netlist without scan_out
$(way_equiv)/in/net.v: $(btb_way_DIR)/3_place.odb tools/equiv.mk
	@mkdir -p $(@D)
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $(btb_way_DIR)/3_place.v > $@
	@grep -q '^ wire .*scan_out;' $@ && ! grep -q '^    scan_out' $@ || { echo "equiv: scan_out is still a port of $@"; rm -f $@; exit 1; }

# proof
equiv-way: $(way_equiv)/in/ref.v $(way_equiv)/in/net.v
	@test -f $(way_equiv)/stages/hints.lec || { echo "equiv: no synthesis stages in $(way_equiv)/stages, rerun synthesis"; exit 1; }
	@$(call way_equiv_job,in/net.v,in)
	@echo "equivalence of $(btb_way_DIR)/3_place.v and the RTL of btb_way"
	@cd -P $(way_equiv) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o in/eqcheck.time \
	  $(EQUIV_RUN) in/job.yaml > in/eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict:" in/eqcheck.log; cat in/eqcheck.time; \
	  test $$status -eq 0 || { echo "equiv: eqcheck exit $$status, see $(way_equiv)/in/eqcheck.log"; exit 1; }

# broken copy
# One AND gate becomes an OR. The target passes only when eqcheck finds the
# difference (exit 1), since exit 2 gives no answer.
$(way_equiv)/bad/net.v: $(way_equiv)/in/net.v
	@mkdir -p $(@D)
	@sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $@
	@! cmp -s $< $@ || { echo "equiv: no AND2x2_ASAP7_75t_R to change in $<"; rm -f $@; exit 1; }

equiv-way-bad: $(way_equiv)/in/ref.v $(way_equiv)/bad/net.v
	@test -f $(way_equiv)/stages/hints.lec || { echo "equiv: no synthesis stages in $(way_equiv)/stages, rerun synthesis"; exit 1; }
	@$(call way_equiv_job,bad/net.v,bad)
	@echo "equivalence of a broken copy of $(btb_way_DIR)/3_place.v and the RTL of btb_way"
	@diff $(way_equiv)/in/net.v $(way_equiv)/bad/net.v | grep '^[<>]' || true
	@cd -P $(way_equiv) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o bad/eqcheck.time \
	  $(EQUIV_RUN) bad/job.yaml > bad/eqcheck.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict:" bad/eqcheck.log; cat bad/eqcheck.time; \
	  test $$status -eq 1 || { echo "equiv: eqcheck exit $$status on the broken netlist, expected 1"; exit 1; }
	@echo "equiv: the broken netlist is not equivalent, as expected"

.PHONY: equiv-way equiv-way-bad

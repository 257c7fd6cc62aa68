# EQUIVALENCE OF THE WAY
# eqcheck refuses a path through a symbolic link and an input in its working
# folder. It therefore runs in the real path of the equiv folder, and every
# input lies one folder below it. Synthesis writes its inner stages to
# equiv/stages as hints.
EQUIV_THREADS := 4
EQUIV_WALL := 600

# $(eval $(call way_equiv_targets,SUFFIX,LEVEL)) makes equiv-SUFFIX and
# equiv-SUFFIX-bad for the placed netlist of LEVEL (btb_way or the grade's
# btb_way_1ghz), against that level's RTL.
define way_equiv_targets
$1_equiv := $$($2_DIR)/equiv
$1_equiv_libs = $$(realpath $$(KIT_SLOW_LIBS) $$(foreach macro,$$($2_MACROS),$$(KIT)/lib/NLDM/$$(macro).lib))

# reference
# The SRAM macros come in by their Liberty, so they stay boxes compared at
# their pins. The RTL ties scan_out low and stitching rewires it, so the port
# leaves both designs.
$$($1_equiv)/in/ref.v: $$($2_RTL) tools/equiv.mk $$(KIT_STAMP)
	@mkdir -p $$(@D)
	@$$(SYNTH) ref --top btb_way $$(addprefix --lib ,$$(KIT_SLOW_LIBS) $$(foreach macro,$$($2_MACROS),$$(KIT)/lib/NLDM/$$(macro).lib)) \
	  --remove-port scan_out --threads $$(EQUIV_THREADS) --findings $$(@D)/ref.findings -o $$@ $$($2_RTL) \
	  > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

# placed netlist without scan_out
$$($1_equiv)/in/net.v: $$($2_DIR)/3_place.odb tools/equiv.mk
	@mkdir -p $$(@D)
	@sed -e '/^    scan_out,$$$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $$($2_DIR)/3_place.v > $$@
	@grep -q '^ wire .*scan_out;' $$@ && ! grep -q '^    scan_out' $$@ || { echo "equiv: scan_out is still a port of $$@"; rm -f $$@; exit 1; }

# proof
equiv-$1: $$($1_equiv)/in/ref.v $$($1_equiv)/in/net.v
	@test -f $$($1_equiv)/stages/hints.lec || { echo "equiv: no synthesis stages in $$($1_equiv)/stages, rerun synthesis"; exit 1; }
	@$$(call way_equiv_job,$1,in/net.v,in)
	@echo "equivalence of $$($2_DIR)/3_place.v and the RTL of $2"
	@cd -P $$($1_equiv) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o in/eqcheck.time \
	  $$(EQUIV_RUN) in/job.yaml > in/eqcheck.log 2>&1; status=$$$$?; \
	  grep -h "Verdict:" in/eqcheck.log; cat in/eqcheck.time; \
	  test $$$$status -eq 0 || { echo "equiv: eqcheck exit $$$$status, see $$($1_equiv)/in/eqcheck.log"; exit 1; }

# broken copy
# One AND gate becomes an OR. The target passes only when eqcheck finds the
# difference (exit 1), since exit 2 gives no answer.
$$($1_equiv)/bad/net.v: $$($1_equiv)/in/net.v
	@mkdir -p $$(@D)
	@sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $$< > $$@
	@! cmp -s $$< $$@ || { echo "equiv: no AND2x2_ASAP7_75t_R to change in $$<"; rm -f $$@; exit 1; }

equiv-$1-bad: $$($1_equiv)/in/ref.v $$($1_equiv)/bad/net.v
	@test -f $$($1_equiv)/stages/hints.lec || { echo "equiv: no synthesis stages in $$($1_equiv)/stages, rerun synthesis"; exit 1; }
	@$$(call way_equiv_job,$1,bad/net.v,bad)
	@echo "equivalence of a broken copy of $$($2_DIR)/3_place.v and the RTL of $2"
	@diff $$($1_equiv)/in/net.v $$($1_equiv)/bad/net.v | grep '^[<>]' || true
	@cd -P $$($1_equiv) && /usr/bin/time -f "elapsed %e s, peak %M kB" -o bad/eqcheck.time \
	  $$(EQUIV_RUN) bad/job.yaml > bad/eqcheck.log 2>&1; status=$$$$?; \
	  grep -h "Found difference for\|Verdict:" bad/eqcheck.log; cat bad/eqcheck.time; \
	  test $$$$status -eq 1 || { echo "equiv: eqcheck exit $$$$status on the broken netlist, expected 1"; exit 1; }
	@echo "equiv: the broken netlist is not equivalent, as expected"

.PHONY: equiv-$1 equiv-$1-bad
endef

# job from the template: $(call way_equiv_job,SUFFIX,NETLIST,FOLDER)
define way_equiv_job
sed -e "s|@NETLIST@|$2|" \
    -e "s|@LIBERTY@|$(foreach lib,$($1_equiv_libs),'$(lib)',)|" -e "s|,\]|]|" \
    -e "s|@REPORT@|$3/report.json|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
    tools/equiv_way.yaml > $($1_equiv)/$3/job.yaml
endef

$(eval $(call way_equiv_targets,way,btb_way))

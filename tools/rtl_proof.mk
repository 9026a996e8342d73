# ------------------------------------------------------------------------------
# rtl_proof.mk  Edited modules proved equal to their released text
# ------------------------------------------------------------------------------

# rtl_proof(module, folder, edited files, verdict): the released text of the
# module and its edited text are each proved equal to one netlist of the
# edited text, register by register. A released text without test_mode gets
# that input unread, since every edit that adds a clock gate adds the port.
# With verdict 0 both proofs must end in exit code 0; with 1 the proof of the
# released text must find a difference (exit code 1).
define rtl_proof
	@rm -rf $(2)
	@mkdir -p $(2)/in/net
	git show $(RTL_PROOF_RELEASE):rtl/$(1).v | \
	    sed '0,/^\( *\)input \( *\)clk,$$/s//&\n\1input \2test_mode,/' > $(2)/in/released_text.v
	test "$$(grep -c 'input *test_mode,' $(2)/in/released_text.v)" -eq 1
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SLOW),--lib $(lib)) -o $(2)/in/released.v \
	    $(2)/in/released_text.v > $(2)/released_ref.log 2>&1 || { tail -20 $(2)/released_ref.log; exit 1; }
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SLOW),--lib $(lib)) -o $(2)/in/edited.v \
	    $(3) > $(2)/edited_ref.log 2>&1 || { tail -20 $(2)/edited_ref.log; exit 1; }
	PROOF_TOP=$(1) PROOF_FILES="$(3)" PROOF_DIR=$(2) gatesyn tools/rtl_proof/module.tcl \
	    > $(2)/module.log 2>&1 || { tail -20 $(2)/module.log; exit 1; }
	cd $(2) && tclsh $(CURDIR)/tools/rtl_proof/job.tcl edited $(1) > edited.yaml
	cd $(2) && tclsh $(CURDIR)/tools/rtl_proof/job.tcl released $(1) > released.yaml
	cd $$(realpath $(2)) && eqcheck --config edited.yaml > edited_run.log 2>&1 \
	    || { tail -5 edited_run.log; exit 1; }
	@grep -o 'Verdict: .*' $(2)/edited.log | cut -c1-120
	status=0; cd $$(realpath $(2)) && eqcheck --config released.yaml > released_run.log 2>&1 || status=$$?; \
	    grep -o 'Verdict: .*' released.log | cut -c1-160; \
	    test $$status -eq $(4) || { tail -5 released_run.log; echo "proof of $(1) ended with exit $$status, not $(4)"; exit 1; }
endef

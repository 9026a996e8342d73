# ------------------------------------------------------------------------------
# eco_proof.mk  ECO modules proved equal to their frozen text
# ------------------------------------------------------------------------------

# eco_proof(top, folder, released files, patched files, held in patched,
# held in released, verdict, unpaired): the released and the patched text of
# a module are each proved equal to one netlist of the patched text, register
# by register, with the inputs held as name=value or bus[high:low]=value. The
# proof of the patched text must end in exit code 0. With verdict 0 the proof
# of the released text must too, and with verdict 1 it must find a
# difference. Any other exit code, no answer within the budget among them,
# fails. Registers that no compared output reads have no partner in the
# netlist, and where unpaired is given as two counts (patched, released),
# the proof fails unless exactly so many of each text are left unpaired.
eco_verdict_0 = EQUIVALENT (exit 0)
eco_verdict_1 = NOT-EQUIVALENT (exit 1)

define eco_proof
	@rm -rf $(2)
	@mkdir -p $(2)/in/net
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SLOW),--lib $(lib)) -o $(2)/in/released.v \
	    $(3) > $(2)/released_ref.log 2>&1 || { tail -20 $(2)/released_ref.log; exit 1; }
	gatesyn ref --top $(1) $(foreach lib,$(LIB_SLOW),--lib $(lib)) -o $(2)/in/patched.v \
	    $(4) > $(2)/patched_ref.log 2>&1 || { tail -20 $(2)/patched_ref.log; exit 1; }
	PROOF_TOP=$(1) PROOF_FILES="$(4)" PROOF_DIR=$(2) gatesyn tools/rtl_proof/module.tcl \
	    > $(2)/module.log 2>&1 || { tail -20 $(2)/module.log; exit 1; }
	cd $(2) && tclsh $(CURDIR)/tools/eco_proof/job.tcl patched $(1) $(foreach item,$(5),'$(item)') > patched.yaml
	cd $(2) && tclsh $(CURDIR)/tools/eco_proof/job.tcl released $(1) $(foreach item,$(6),'$(item)') > released.yaml
	status=0; cd $$(realpath $(2)) && eqcheck --config patched.yaml > patched_run.log 2>&1 || status=$$?; \
	    grep -o 'Verdict: .*' patched.log | tail -1 | cut -c1-160; \
	    test $$status -eq 0 || { tail -5 patched_run.log; echo "FAIL proof of the patched $(1) ended with exit $$status, not 0"; exit 1; }; \
	    grep -q 'Verdict: $(eco_verdict_0)' patched.log \
	        || { echo "FAIL proof of the patched $(1) gave no verdict $(eco_verdict_0)"; exit 1; }
	status=0; cd $$(realpath $(2)) && eqcheck --config released.yaml > released_run.log 2>&1 || status=$$?; \
	    grep -o 'Verdict: .*' released.log | tail -1 | cut -c1-160; \
	    test $$status -eq $(7) || { tail -5 released_run.log; echo "FAIL proof of the released $(1) ended with exit $$status, not $(7)"; exit 1; }; \
	    grep -q 'Verdict: $(eco_verdict_$(7))' released.log \
	        || { echo "FAIL proof of the released $(1) gave no verdict $(eco_verdict_$(7))"; exit 1; }
	$(if $(8),python3 tools/eco_proof/registers.py $(2) --alone $(8))
	@echo "eco proof: $(1) released text $(if $(filter 0,$(7)),equal to,differs from) the patched netlist"
endef

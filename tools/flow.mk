# ------------------------------------------------------------------------------
# flow.mk  Tool command lines of the build stages
# ------------------------------------------------------------------------------

# ==============================================================================
# Versions
# ==============================================================================

# Part of every stage digest, so that a new tool rebuilds the stages
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# ==============================================================================
# Synthesis
# ==============================================================================

# Writes 1_synth.v, the stages that guide the equivalence check, and reports
define run_synthesis
	$(FLOW_ENV) gatesyn tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/reports/synth_summary.txt
endef

# ==============================================================================
# Layout
# ==============================================================================

# run_layout(script, log): one stage script in laypnr
define run_layout
	$(FLOW_ENV) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# run_layout_check(script, log): as run_layout, but a constraint that names
# nothing stops the run (--no-guess)
define run_layout_check
	$(FLOW_ENV) CHECK_SCRIPT=$(1) laypnr -threads $(THREADS) -no_splash --no-guess -exit tools/layout_check.tcl \
	    > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@grep '^check_place' $(LOGS)/$(2).log
endef

# run_view(corner, mode): hand-off views of one corner or mode, read as
# sign-off reads the constraints, without FLOW_SCAN_FREE
define run_view
	VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEW_DIR) laypnr -threads $(THREADS) -no_splash \
	    -exit flow/views.tcl > $(LOGS)/views_$(2)_$(1).log 2>&1 || { tail -20 $(LOGS)/views_$(2)_$(1).log; exit 1; }
endef

# run_gds_merge(def, gds): cell layouts merged into the routed DEF by
# KLayout; the SRAMs have no layout in the kit and stay empty cells
define run_gds_merge
	MERGE_DEF=$(1) MERGE_GDS=$(2) MERGE_TOP=sandbar_fe MERGE_EMPTY='$(subst $() ,|,$(MACROS))' \
	    klayout -zz -r flow/merge_gds.py > $(LOGS)/7_final_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/7_final_gds.log; exit 1; }
endef

# ==============================================================================
# Equivalence
# ==============================================================================

# eqcheck_inputs(database, folder): two jobs. In rtl/ the RTL, as reference
# and without scan_out, against the synthesized netlist, with the hints of
# synthesis, which hold its stages. In layout/ the synthesized netlist against
# that of the database, both without scan_out and the layout's spare cells.
# Together they prove the layout netlist equal to the RTL. eqcheck refuses
# paths through links and inputs in its own folder, so each job runs in the
# real folder with its inputs in in/.
define eqcheck_inputs
	@rm -rf $(2)
	@mkdir -p $(2)/rtl/in $(2)/layout/in
	@echo "eqcheck: reference from the RTL"
	@gatesyn ref --top sandbar_fe $(foreach lib,$(LIB_SLOW),--lib $(lib)) -G BUFFER_CELLS=$(BUFFER_CELLS) \
	    --remove-port scan_out --findings $(2)/rtl/in/ref.findings -o $(2)/rtl/in/ref.v \
	    $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@echo "eqcheck: netlists of synthesis and of $(1)"
	@EQCHECK_DB=$(SYNTH_DIR)/1_synth.v EQCHECK_NETLIST=$(2)/rtl/in/net.v laypnr -no_splash \
	    -exit tools/eqcheck/netlist.tcl > $(2)/synth_netlist.log 2>&1 || { tail -20 $(2)/synth_netlist.log; exit 1; }
	@cp $(2)/rtl/in/net.v $(2)/layout/in/synth.v
	@EQCHECK_DB=$(1) EQCHECK_NETLIST=$(2)/layout/in/net.v laypnr -no_splash -exit tools/eqcheck/netlist.tcl \
	    > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/synth_hints $(2)/rtl/in/hints
	@cd $(2)/rtl && tclsh $(CURDIR)/tools/eqcheck/job.tcl > job.yaml
	@cd $(2)/layout && tclsh $(CURDIR)/tools/eqcheck/job_layout.tcl > job.yaml
endef

# run_eqcheck(database): the synthesized netlist against the RTL, then the
# database's netlist against the synthesized one. Only exit code 0 of both
# is a pass.
define run_eqcheck
	$(call eqcheck_inputs,$(1),$(EQCHECK_DIR))
	@echo "eqcheck: proving the synthesized netlist in $(EQCHECK_DIR)/rtl"
	@cd $$(realpath $(EQCHECK_DIR)/rtl) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: .*' $(EQCHECK_DIR)/rtl/eqcheck.log | cut -c1-200
	@echo "eqcheck: proving the netlist of $(1) in $(EQCHECK_DIR)/layout"
	@cd $$(realpath $(EQCHECK_DIR)/layout) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: .*' $(EQCHECK_DIR)/layout/eqcheck.log | cut -c1-200
endef

# run_eqcheck_failing(database, port, folder): the layout job on the netlist
# with the NOR2 or NAND2 that drives the port made the other one, by
# tests/cases/eqcheck_swap_gate.py. Passes only on exit 1 with a verdict of
# not equivalent; exit 2 (no answer) or a crash fails.
define run_eqcheck_failing
	$(call eqcheck_inputs,$(1),$(3))
	@python3 tests/cases/eqcheck_swap_gate.py $(3)/layout/in/net.v $(3)/layout/in/swapped.v $(2)
	@mv $(3)/layout/in/swapped.v $(3)/layout/in/net.v
	@echo "eqcheck: proving in $(3)/layout, expecting a difference"
	@status=0; cd $$(realpath $(3)/layout) && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    { grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 || true; }; \
	    test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.log \
	    || { tail -5 run.log; echo "eqcheck found no difference in the swapped netlist (exit $$status)"; exit 1; }
endef

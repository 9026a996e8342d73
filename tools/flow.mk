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

# Writes 1_synth.v, the stages that guide the equivalence check, and reports.
# The ECO's synthesis follows the choices of the release synthesis
# (tools/synth_like.tcl with SYNTH_LIKE).
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_ENV    ?=

define run_synthesis
	$(FLOW_ENV) $(SYNTH_ENV) gatesyn $(SYNTH_SCRIPT) > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -o 'FLOW-063.*' $(LOGS)/1_synth.log || true
	@cat $(BUILD_DIR)/reports/synth_summary.txt
endef

# run_synthesis_choices(folder, netlist): the release RTL synthesized again
# with its choices written to folder/choices.txt; fails unless the netlist
# equals the release netlist, which the choices must describe
define run_synthesis_choices
	@mkdir -p $(1)/reports
	BUILD_DIR=$(1) RTL_FILES="$(RELEASE_RTL)" SYNTH_CHOICES=$(1)/choices.txt $(FLOW_ENV) \
	    gatesyn tools/synth_like.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cmp $(1)/1_synth.v $(2) || { echo "FAIL the synthesis that wrote $(1)/choices.txt differs from $(2)"; exit 1; }
endef

# ==============================================================================
# Layout
# ==============================================================================

# Routing layers of single nets (keep_net_layers), which OpenROAD sets only
# for all signal nets at once; read by the route and ECO stages
export NET_LAYERS_TCL = tools/net_layers.tcl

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

# run_report(script, log): a report script in laypnr, with the constraints
# read as sign-off reads them, without FLOW_SCAN_FREE
define run_report
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(LOGS)/$(2).log; exit 1; }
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

# An ECO layout keeps the spare cells of its patch, names each paired spare
# flop after the synthesized flop of its register, and turns the flops whose
# stored polarity in the chain table differs from that of synthesis
eqcheck_eco_netlist = $(if $(ECO_MODE),EQCHECK_PATCH=$(ECO_PATCH) EQCHECK_PAIRING=$(ECO_PAIRING) \
                          EQCHECK_RECORD=$(REGISTER_RECORD) EQCHECK_CHAINS=$(BUILD_DIR)/scan_chains.tsv)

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
	@$(eqcheck_eco_netlist) EQCHECK_DB=$(1) EQCHECK_NETLIST=$(2)/layout/in/net.v laypnr -no_splash -exit tools/eqcheck/netlist.tcl \
	    > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	$(if $(ECO_MODE),@grep '^eqcheck netlist:' $(2)/netlist.log)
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

# run_eqcheck_swapped(database, rows, folder): the layout job of an ECO
# layout on its netlist with the nets of two patch rows swapped, by
# tests/cases/eco_swap_nets.py. Passes only on exit 1 with a verdict of not
# equivalent.
define run_eqcheck_swapped
	$(call eqcheck_inputs,$(1),$(3))
	@python3 tests/cases/eco_swap_nets.py $(ECO_PATCH) $(3)/layout/in/net.v $(3)/layout/in/swapped.v $(2)
	@mv $(3)/layout/in/swapped.v $(3)/layout/in/net.v
	@echo "eqcheck: proving in $(3)/layout, expecting a difference"
	@status=0; cd $$(realpath $(3)/layout) && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    { grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 || true; }; \
	    test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.log \
	    || { tail -5 run.log; echo "eqcheck found no difference in the swapped netlist (exit $$status)"; exit 1; }
endef

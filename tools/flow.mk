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

# run_eqcheck(database): the layout netlist against the RTL. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Only exit code 0 is a pass.
define run_eqcheck
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from the RTL"
	@gatesyn ref --top sandbar_fe $(foreach lib,$(LIB_SLOW),--lib $(lib)) -G BUFFER_CELLS=$(BUFFER_CELLS) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v \
	    $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@echo "eqcheck: netlist of $(1)"
	@EQCHECK_DB=$(1) EQCHECK_NETLIST=$(EQCHECK_DIR)/in/net.v laypnr -no_splash -exit tools/eqcheck/netlist.tcl \
	    > $(EQCHECK_DIR)/netlist.log 2>&1 || { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/synth_stages $(EQCHECK_DIR)/in/stages
	@cd $(EQCHECK_DIR) && tclsh $(CURDIR)/tools/eqcheck/job.tcl > job.yaml
	@echo "eqcheck: proving in $(EQCHECK_DIR)"
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: .*' $(EQCHECK_DIR)/eqcheck.log | cut -c1-200
endef

# ------------------------------------------------------------------------------
# checks.mk  Tool command lines of the project's own checks
# ------------------------------------------------------------------------------

# ==============================================================================
# Layout netlist
# ==============================================================================

# write_layout_netlist(database, netlist): scan ports and chains included
define write_layout_netlist
	@mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_FILE=$(2) laypnr -no_splash -exit tools/layout_netlist.tcl \
	    > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
endef

# ==============================================================================
# Simulation
# ==============================================================================

# Four states throughout. Timing checks and path delays are off, since every
# run here is zero-delay apart from the flop outputs of the cell models. A run
# that takes more than ten minutes has hung.
SIMULATE = timeout 600 poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# simulate(log, top, sources, include folders, defines, verdict): passes only
# if the run ends without $error or $fatal and the testbench has printed its
# passing verdict
define simulate
	@mkdir -p $(dir $(1))
	$(SIMULATE) --top $(2) $(addprefix +incdir+,$(4)) $(addprefix -D,$(5)) $(3) > $(1) 2>&1 \
	    || { grep -v ': warning' $(1) | tail -20; exit 1; }
	@grep -E '^pass ' $(1) || true
	@grep -q '$(6)' $(1) || { echo "$(2) ended without its verdict ($(1))"; exit 1; }
	@echo "$(1): $$(grep '$(6)' $(1))"
endef

# simulate_failing(log, top, sources, include folders, defines, verdict):
# passes only if the testbench itself ends the run with its failing verdict,
# not on a compile error or a time-out
define simulate_failing
	@mkdir -p $(dir $(1))
	status=0; $(SIMULATE) --top $(2) $(addprefix +incdir+,$(4)) $(addprefix -D,$(5)) $(3) \
	    > $(1) 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '$(6)' $(1); then \
	        grep -m3 '^FAIL' $(1); \
	    else \
	        grep -v ': warning' $(1) | tail -20; \
	        echo "$(2) did not fail as expected (exit $$status, $(1))"; exit 1; \
	    fi
endef

# ==============================================================================
# View check
# ==============================================================================

# time_view(mode, corner, block Liberty, folder): port slacks of the flat
# routed netlist (flat) or of the one-instance wrapper around the block's
# Liberty cell (wrapper), written to FOLDER/MODE_CORNER.txt
define time_view
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(3) CHECK_DIR=$(4) CHECK_DUMP=$(4)/$(1)_$(2).txt \
	    VIEW_DIR=$(VIEW_DIR) laypnr -threads $(THREADS) -no_splash -exit scripts/view_timing.tcl \
	    > $(4)/$(1)_$(2).log 2>&1 || { tail -20 $(4)/$(1)_$(2).log; exit 1; }
endef

# write_mixed_view(folder): the fast Liberty view written in a session that
# reads the slow libraries after the fast ones, so that the slow delays win
define write_mixed_view
	VIEW_CORNER=fast VIEW_MODE=func VIEW_DIR=$(1) LIB_FAST='$(LIB_FAST) $(LIB_SLOW)' \
	    laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl > $(1)/views.log 2>&1 \
	    || { tail -20 $(1)/views.log; exit 1; }
endef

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

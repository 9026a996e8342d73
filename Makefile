# ------------------------------------------------------------------------------
# Makefile  Build stages of the sandbar_fe block
# ------------------------------------------------------------------------------

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# ==============================================================================
# Stage contract
# ==============================================================================

# Each layout stage is a Tcl script under flow/, run by the place and route
# tool from this folder. It takes the variables below from the environment,
# reads the database of the stage before it from BUILD_DIR and writes its own:
#
#   floorplan  flow/floorplan.tcl  1_synth.v        2_floorplan.odb
#   pdn        flow/pdn.tcl        2_floorplan.odb  3_pdn.odb
#   place      flow/place.tcl      3_pdn.odb        4_place.odb  4_place.def
#
# floorplan.tcl sources flow/scan_swap.tcl once macros, pins and taps are in.
# place.tcl sources flow/scan_stitch.tcl after a first global placement, then
# repairs and legalizes. The library lists hold the SRAM views last.

export OUTLINE      ?= base
export BUILD_DIR    ?= build/$(OUTLINE)
export BUFFER_CELLS ?= 64
export THREADS      ?= 4

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_SLOW      = $(call kit_libs,SS)
export LIB_FAST      = $(call kit_libs,FF)
export LIB_TYPICAL   = $(call kit_libs,TT)
export RC_TCL        = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules

export SDC_FUNC      = constraints/sandbar_fe_func.sdc
export SDC_SHIFT     = constraints/sandbar_fe_shift.sdc
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
endif
export RTL_FILES

# Synthesis and layout read the functional constraints with scan_en and
# test_mode free, which this variable asks for. Sign-off reads the same file
# without it, so it is set on those command lines alone and never exported.
FLOW_ENV = FLOW_SCAN_FREE=1

MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64

# kit_libs(corner): RVT, LVT and SLVT cells, then the SRAMs
kit_libs = $(foreach vt,RVT LVT SLVT,\
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

LOGS        = $(BUILD_DIR)/logs
STAMPS      = $(BUILD_DIR)/stamps
EQCHECK_DIR = $(BUILD_DIR)/eqcheck
SYNTH_DIR   = $(if $(filter base,$(OUTLINE)),$(BUILD_DIR),$(dir $(BUILD_DIR))base)

include tools/flow.mk

# ==============================================================================
# Stage inputs
# ==============================================================================

# A stage is redone when the content of its inputs changes, not their dates,
# since every checkout lays the files anew. Each stage depends on a stamp
# that holds a digest of its inputs and settings and is rewritten only when
# that digest changes.

SETTINGS         = $(OUTLINE) $(BUFFER_CELLS) $(LIB_SLOW) $(LIB_FAST) $(LIB_TYPICAL) $(TOOL_VERSIONS)
SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl $(PIN_TABLE) $(SDC_FUNC)
PDN_INPUTS       = flow/pdn.tcl flow/outline.tcl
PLACE_INPUTS     = flow/place.tcl flow/scan_stitch.tcl flow/picture.tcl signoff/sandbar_fe.limits.toml $(SDC_FUNC)
PIN_TABLE        = flow/pin_order.csv

# stamp(files): rewrites the stamp only when the digest of the files and
# settings changes
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo "$(SETTINGS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==============================================================================
# Stages
# ==============================================================================

.DEFAULT_GOAL = place

.PHONY: synth floorplan pdn place
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/4_place.odb

# The reduced outline keeps the base netlist
ifeq ($(OUTLINE),base)
$(STAMPS)/1_synth: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth
	$(run_synthesis)
else
$(BUILD_DIR)/1_synth.v: FORCE
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=$(SYNTH_DIR) synth
	@mkdir -p $(@D)
	cmp -s $(SYNTH_DIR)/1_synth.v $@ || cp $(SYNTH_DIR)/1_synth.v $@
endif

$(STAMPS)/2_floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

$(STAMPS)/3_pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(PDN_INPUTS))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run_layout,flow/pdn.tcl,3_pdn)

$(STAMPS)/4_place: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(PLACE_INPUTS))

$(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.def &: $(STAMPS)/4_place
	$(call run_layout,flow/place.tcl,4_place)

# ==============================================================================
# Checks
# ==============================================================================

# The flow through placement fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin
.PHONY: ci-flow eqcheck early
ci-flow: $(BUILD_DIR)/4_place.odb
	$(call run_layout_check,flow/check_place.tcl,4_place_check)

# The last netlist of the flow against the RTL
eqcheck: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/1_synth.v
	$(call run_eqcheck,$<)

# Constraints and taps of the placed design at every mode and corner
early: $(BUILD_DIR)/4_place.def
	signoff run signoff/sandbar_fe.toml -D outline=$(OUTLINE) --early $<

# Floorplan and scan targets of the placed design, and the same check seen to
# fail on a layout with planted faults
.PHONY: check-floorplan
check-floorplan: $(BUILD_DIR)/4_place.def
	python3 scripts/check_floorplan.py $<
	status=0; python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(LOGS)/floorplan_bad.log || status=$$?; \
	    test $$status -eq 1 || { echo "floorplan check passed a bad layout (exit $$status)"; exit 1; }

# Sign-off of the sources: lock, design rules, testbench and mutants
.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/sandbar_fe.toml --only $(CI_CHECKS) --out build/ci/signoff_function

CI_CHECKS ?= lock,design,bench

# Model checks of the credit protocol and the matcher pipeline, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:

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
#   cts        flow/cts.tcl        4_place.odb      5_cts.odb    5_cts.def
#   route      flow/route.tcl      5_cts.odb        6_route.odb  6_route.def
#   eco        flow/eco.tcl        6_route.odb      6_eco.odb    6_eco.def
#   final      flow/final.tcl      6_eco.odb        7_final.odb  7_final.def
#                                                   7_final.v    7_final_ss.spef
#                                                   7_final_ff.spef
#
# The GDS is merged from 7_final.def by flow/merge_gds.py in KLayout, and
# flow/views.tcl writes the hand-off views from 7_final.odb, one corner or
# mode a session.
#
# floorplan.tcl sources flow/scan_swap.tcl once macros, pins and taps are in.
# place.tcl sources flow/scan_stitch.tcl after a first global placement, then
# legalizes and repairs. The library lists hold the SRAM views last.
#
# The reduced outline is built from the base outline's routed netlist and
# places, with its logic frozen (FROZEN_LOGIC).

export OUTLINE      ?= base
export BUILD_DIR    ?= build/$(OUTLINE)
export BUFFER_CELLS ?= 48
export THREADS      ?= 8

# A build folder under build/eco/ holds a layout of release 1.3, the metal-only
# ECO of release 1.2 (section ECO below)
ECO_MODE := $(if $(filter build/eco/%,$(BUILD_DIR)),1,)
ECO_SRC   = build/eco/src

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
RELEASE_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
# The RTL of the build folder's release, unless given on the command line. A
# value from the environment is that of a calling make and is set again.
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(if $(ECO_MODE),$(addprefix $(ECO_SRC)/,$(RELEASE_RTL)),$(RELEASE_RTL))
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
SYNTH_DIR   = $(if $(ECO_MODE),build/eco/synth,$(if $(filter base,$(OUTLINE)),$(BUILD_DIR),$(dir $(BUILD_DIR))base))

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
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl flow/gate_test.tcl $(PIN_TABLE) $(SDC_FUNC)
PDN_INPUTS       = flow/pdn.tcl flow/outline.tcl
PLACE_INPUTS     = flow/place.tcl flow/dont_use.tcl flow/place_start.tcl flow/spares.tcl flow/scan_stitch.tcl flow/gate_split.tcl flow/picture.tcl signoff/sandbar_fe.limits.toml $(SDC_FUNC) \
                   $(REGISTER_RECORD)
PIN_TABLE        = flow/pin_order.csv
REPORT_INPUTS    = flow/stage_report.tcl flow/clock_report.tcl flow/dont_use.tcl
CTS_INPUTS       = flow/cts.tcl $(REPORT_INPUTS) $(SDC_FUNC)
ROUTE_INPUTS     = flow/route.tcl flow/north_ports.tcl $(NET_LAYERS_TCL) $(REPORT_INPUTS) $(SDC_FUNC)
ECO_INPUTS       = flow/eco.tcl flow/north_ports.tcl $(NET_LAYERS_TCL) $(REPORT_INPUTS) $(SDC_FUNC)
FINAL_INPUTS     = flow/final.tcl flow/picture.tcl flow/congestion.tcl $(REPORT_INPUTS) \
                   signoff/sandbar_fe.limits.toml $(SDC_FUNC)
GDS_INPUTS       = flow/merge_gds.py
VIEWS_INPUTS     = flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)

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

# The reduced outline keeps the base netlist, and the ECO layouts take the
# patched RTL's
ifeq ($(BUILD_DIR),$(SYNTH_DIR))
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

# The reduced outline is a late change of the base outline: it starts from
# the base outline's routed netlist, keeps its logic and scan chains, and
# starts placement from its places
ifneq ($(ECO_MODE),)
else ifeq ($(OUTLINE),base)
export NETLIST      = $(BUILD_DIR)/1_synth.v
export FROZEN_LOGIC = 0
export SCAN_ORDER   =
export PLACE_START  =
else
export NETLIST      = $(SYNTH_DIR)/7_final.v
export FROZEN_LOGIC = 1
export SCAN_ORDER   = $(SYNTH_DIR)/scan_chains.tsv
export PLACE_START  = $(SYNTH_DIR)/7_final.def

$(NETLIST) $(PLACE_START) &: FORCE
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=$(SYNTH_DIR) final

$(SCAN_ORDER): $(NETLIST)
endif

# Synthesis writes the stored polarity of every register beside its netlist,
# and the chain table carries it
export REGISTER_RECORD = $(SYNTH_DIR)/reports/registers.txt

$(REGISTER_RECORD): $(BUILD_DIR)/1_synth.v

$(STAMPS)/2_floorplan: $(BUILD_DIR)/1_synth.v $(NETLIST) FORCE
	$(call stamp,$< $(NETLIST) $(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

$(STAMPS)/3_pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(PDN_INPUTS))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run_layout,flow/pdn.tcl,3_pdn)

# Scan order of the base outline: location (serpentine by place, the order of
# release 1.2) or branch (each clock gate's flops in one run)
export SCAN_GROUP ?= location
$(STAMPS)/4_place: private SETTINGS += $(SCAN_GROUP)

$(STAMPS)/4_place: $(BUILD_DIR)/3_pdn.odb $(SCAN_ORDER) $(PLACE_START) $(REGISTER_RECORD) FORCE
	$(call stamp,$< $(SCAN_ORDER) $(PLACE_START) $(PLACE_INPUTS))

$(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.def &: $(STAMPS)/4_place
	$(call run_layout,flow/place.tcl,4_place)

# ==============================================================================
# Back end: clock trees, routing, GDS and hand-off views
# ==============================================================================

export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Hand-off views of one outline: models and constraints written from the
# routed database, and copies of its GDS, netlist and parasitics
VIEW_DIR    = $(BUILD_DIR)/views
VIEW_MODELS = $(addprefix $(VIEW_DIR)/,sandbar_fe_ss.lib sandbar_fe_ff.lib sandbar_fe.lef \
                                       sandbar_fe_func.sdc sandbar_fe_shift.sdc)
VIEW_COPIES = $(addprefix $(VIEW_DIR)/,sandbar_fe.gds sandbar_fe.v sandbar_fe_ss.spef sandbar_fe_ff.spef)
VIEWS       = $(VIEW_MODELS) $(VIEW_COPIES)

.PHONY: cts route eco final views views-outline
cts:   $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco:   $(BUILD_DIR)/6_eco.odb
final: $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.gds

# Views of both outlines
views:
	for outline in base reduced; do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline BUILD_DIR=build/$$outline views-outline; \
	done

views-outline: $(VIEWS)

$(STAMPS)/5_cts: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$< $(CTS_INPUTS))

$(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts.def &: $(STAMPS)/5_cts
	$(call run_layout,flow/cts.tcl,5_cts)

$(STAMPS)/6_route: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(ROUTE_INPUTS))

$(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.def &: $(STAMPS)/6_route
	$(call run_layout,flow/route.tcl,6_route)

ifeq ($(ECO_MODE),)
$(STAMPS)/6_eco: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,$< $(ECO_INPUTS))

$(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco.def &: $(STAMPS)/6_eco
	$(call run_layout,flow/eco.tcl,6_eco)
endif

$(STAMPS)/7_final: $(BUILD_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(FINAL_INPUTS))

$(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.def $(BUILD_DIR)/7_final.v &: $(STAMPS)/7_final
	$(call run_layout,flow/final.tcl,7_final)

$(STAMPS)/7_final_gds: $(BUILD_DIR)/7_final.def FORCE
	$(call stamp,$< $(GDS_INPUTS))

$(BUILD_DIR)/7_final.gds: $(STAMPS)/7_final_gds
	$(call run_gds_merge,$(BUILD_DIR)/7_final.def,$@)

$(STAMPS)/views: $(BUILD_DIR)/7_final.odb FORCE
	$(call stamp,$< $(VIEWS_INPUTS))

$(VIEW_MODELS) &: $(STAMPS)/views
	$(call run_view,slow,func)
	$(call run_view,fast,func)
	$(call run_view,slow,shift)

$(VIEW_DIR)/sandbar_fe.gds: $(BUILD_DIR)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sandbar_fe.v: $(BUILD_DIR)/7_final.v
	@mkdir -p $(@D)
	cp $< $@

# final.tcl writes both parasitics files with the database
$(VIEW_DIR)/sandbar_fe_ss.spef $(VIEW_DIR)/sandbar_fe_ff.spef: $(VIEW_DIR)/sandbar_fe_%.spef: $(BUILD_DIR)/7_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/7_final_$*.spef $@

# ==============================================================================
# ECO: release 1.3, LINK_OFF in metal only
# ==============================================================================

# Release 1.3 adds LINK_OFF to both release 1.2 layouts with their spare cells
# alone. The frozen sources stay as they are: the RTL, bench and model patches
# of eco/ are applied to a copy, whose synthesized netlist the equivalence
# checks read but which is not laid out. The layouts of release 1.3 are built
# in build/eco/base and build/eco/reduced:
#
#   eco-src   scripts/eco_src.py      rtl/ tb/ model/ + eco/*.patch  build/eco/src
#   synth     tools/synth.tcl         build/eco/src/rtl              build/eco/synth/1_synth.v
#   eco       flow/eco_metal.tcl      release 1.2 7_final.def        6_eco_route.def
#             scripts/eco_splice.py   7_final.def + 6_eco_route.def  6_eco.def
#             flow/eco_read.tcl       6_eco.def                      6_eco.odb
#   final     flow/final.tcl and the release 1.2 stages after it
ECO_PATCHES    = eco/link_off_rtl.patch eco/link_off_bench.patch
ECO_SRC_INPUTS = scripts/eco_src.py design.json $(ECO_PATCHES) $(sort $(shell find rtl tb model -type f))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json

build/eco/stamps/src: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: build/eco/stamps/src
	python3 scripts/eco_src.py $(addprefix --patch ,$(ECO_PATCHES)) --out $(ECO_SRC) > build/eco/src.log \
	    || { cat build/eco/src.log; exit 1; }
	@tail -1 build/eco/src.log

eco-synth: eco-src
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=build/eco/synth synth

# The patch table, pairing list and scan hops of eco/, written anew from the
# release 1.2 layouts by scripts/eco_patch.py. The masks of links 2, 7 and 8
# keep out of spare clusters 28 and 46, where routes of earlier plans of the
# patch missed setup at SS on the stage_open paths (link 0 through cluster 28
# by 13.8 ps).
ECO_AVOID       = 2:28,8:28,8:46,7:28
ECO_PATCH_FILES = eco/link_off_patch.tsv eco/link_off_pairing.tsv eco/link_off_scan_hops.tsv

.PHONY: eco-patch
eco-patch: build/base/7_final.def build/reduced/7_final.def
	@mkdir -p build/eco/patch/logs
	for outline in base reduced; do \
	    ECO_DB=build/$$outline/7_final.odb ECO_SLACKS=build/eco/patch/slacks_$$outline.tsv \
	        $(MAKE) --no-print-directory BUILD_DIR=build/eco/patch eco-slacks; \
	done
	python3 scripts/eco_patch.py --netlist build/base/7_final.v --def build/base/7_final.def \
	    --record build/base/reports/registers.txt --other-netlist build/reduced/7_final.v \
	    --other-def build/reduced/7_final.def --chains build/base/scan_chains.tsv \
	    --slacks build/eco/patch/slacks_base.tsv --other-slacks build/eco/patch/slacks_reduced.tsv --avoid=$(ECO_AVOID) \
	    --patch eco/link_off_patch.tsv --pairing eco/link_off_pairing.tsv --hops eco/link_off_scan_hops.tsv

.PHONY: eco-slacks
eco-slacks:
	$(call run_layout,flow/eco_slacks.tcl,eco_slacks)

# The patched RTL is synthesized as the release RTL was, operator by operator
# and with the stored polarity of every register that both hold, so that the
# equivalence checks pair the ECO layouts with it register by register. The
# choices come from the release RTL synthesized again, which must give the
# release netlist unchanged.
ECO_CHOICES = build/eco/choices/choices.txt

build/eco/stamps/choices: build/base/1_synth.v FORCE
	@mkdir -p $(@D)
	@{ echo "$(SETTINGS)"; sha256sum $(RELEASE_RTL) $(SDC_FUNC) tools/synth.tcl tools/synth_like.tcl $<; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHOICES): build/eco/stamps/choices
	$(call run_synthesis_choices,$(@D),build/base/1_synth.v)

ifneq ($(BUILD_DIR),build/base)
build/base/1_synth.v: FORCE
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=build/base $@
endif

ifneq ($(ECO_MODE),)
EQCHECK_STAGE = 7_final
SYNTH_SCRIPT  = tools/synth_like.tcl
SYNTH_ENV     = SYNTH_LIKE=$(ECO_CHOICES)
SYNTH_INPUTS += tools/synth_like.tcl $(ECO_CHOICES)

$(STAMPS)/1_synth: $(ECO_SRC)/design.json $(ECO_CHOICES)

# The start is the outline's release 1.2 layout as make rebuilds it from the
# frozen sources, identified by the final DEF digests of run 14
export ECO_START    = build/$(OUTLINE)/7_final.def
export ECO_PATCH    = eco/link_off_patch.tsv
export ECO_SCRATCH  = $(BUILD_DIR)/6_eco_route.def
export ECO_CHANGED  = $(BUILD_DIR)/6_eco_nets.txt
export ECO_DRC      = $(BUILD_DIR)/6_eco_drc.rpt
export ECO_LAYERS  ?= M2-M7
ECO_DIGEST_base     = ab1c3a2528a3bec4b000691fb368c746
ECO_DIGEST_reduced  = 4ed047a9c1bfca4c14f50add242c5e8e
ECO_STAGE_INPUTS    = flow/eco_metal.tcl flow/eco_read.tcl scripts/eco_splice.py $(ECO_PATCH)
$(STAMPS)/6_eco: private SETTINGS += $(ECO_LAYERS)

$(STAMPS)/6_eco: $(ECO_START) FORCE
	$(call stamp,$< $(ECO_STAGE_INPUTS))

$(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco.def &: $(STAMPS)/6_eco
	@digest=$$(md5sum < $(ECO_START) | cut -c1-32); test "$$digest" = "$(ECO_DIGEST_$(OUTLINE))" \
	    || { echo "FAIL $(ECO_START) has digest $$digest, not that of release 1.2 ($(ECO_DIGEST_$(OUTLINE)))"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	@date +%s > $(LOGS)/6_eco.time
	$(call run_layout,flow/eco_metal.tcl,6_eco_route)
	@grep '^eco:' $(LOGS)/6_eco_route.log
	python3 scripts/eco_splice.py --released $(ECO_START) --routed $(ECO_SCRATCH) --changed $(ECO_CHANGED) \
	    --out $(BUILD_DIR)/6_eco.def
	$(call run_layout,flow/eco_read.tcl,6_eco)
	@date +%s >> $(LOGS)/6_eco.time
	@awk 'NR == 1 { start = $$1 } NR == 2 { print "eco stage: " $$1 - start " s" }' $(LOGS)/6_eco.time
endif

# Setup at SS and hold at FF of an ECO layout in both modes, overall, on the
# worst path through the patch's spare cells and into the scan hops that it
# cuts: one corner and mode a session, with the constraints as sign-off reads
# them
.PHONY: eco-timing
eco-timing: $(BUILD_DIR)/7_final.odb
	@mkdir -p $(BUILD_DIR)/reports
	for run in func:slow func:fast shift:slow shift:fast; do \
	    ECO_MODE_NAME=$${run%:*} ECO_CORNER=$${run#*:} ECO_REPORT=$(BUILD_DIR)/reports/eco_timing_$${run%:*}_$${run#*:}.txt \
	        $(MAKE) --no-print-directory eco-timing-run || exit 1; \
	done
	cat $(BUILD_DIR)/reports/eco_timing_*.txt > $(BUILD_DIR)/reports/eco_timing.txt
	cat $(BUILD_DIR)/reports/eco_timing.txt

.PHONY: eco-timing-run
eco-timing-run:
	$(call run_report,flow/eco_timing.tcl,eco_timing_$(ECO_MODE_NAME)_$(ECO_CORNER))

# The ECO layout's LEF abstract against the pins of its release 1.2 layout
.PHONY: eco-lef-pins
eco-lef-pins: $(VIEW_DIR)/sandbar_fe.lef build/$(OUTLINE)/7_final.def
	python3 scripts/check_views.py pins --lef $< --def build/$(OUTLINE)/7_final.def

# Both ECO layouts through the hand-off views
.PHONY: eco-views
eco-views:
	for outline in base reduced; do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline BUILD_DIR=build/eco/$$outline views-outline; \
	done

build/eco/reduced/%.def: FORCE
	$(MAKE) --no-print-directory OUTLINE=reduced BUILD_DIR=build/eco/reduced $@

build/eco/base/%.def: FORCE
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=build/eco/base $@

# Sign-off of both routed outlines: for each, the project's own scripts and
# then the command, and after the pair the pin and spare comparisons of the
# two. Every layout is judged even when one fails. The reduced outline has a
# configuration of its own, which compares its logic with the base layout.
# The ECO layouts of release 1.3 start from the release 1.2 layouts, which
# this RTL no longer builds, so signoff-eco runs only at that release's
# commit; each ECO layout has a configuration whose frozen table is its
# release 1.2 layout, and the reduced ECO layout's logic is compared with the
# base ECO layout by an own frozen run (eco-logic).
RELEASE_OWN     = scan-sim scan-sim-bad xcheck xcheck-bad check-targets check-targets-bad \
                  check-views-outline check-views-bad eqcheck-final eqcheck-final-bad retimed-list \
                  rtl-proof rtl-proof-bad check-spares-bad gating-report-bad \
                  check-short-edges check-short-edges-bad
ECO_OWN         = scan-sim scan-sim-bad xcheck check-targets check-views-outline eco-lef-pins \
                  eqcheck-final eco-eqcheck-bad eco-masks
SIGNOFF_OWN    ?= $(if $(ECO_MODE),$(ECO_OWN),$(RELEASE_OWN))
SIGNOFF_OUT    ?= build/signoff/$(if $(ECO_MODE),eco_,)$(OUTLINE)
SIGNOFF_FLAGS  ?=
SIGNOFF_CONFIG  = signoff/sandbar_fe$(if $(filter reduced,$(OUTLINE)),-reduced,)$(if $(ECO_MODE),-eco,).toml
SIGNOFF_START   = $(if $(ECO_MODE),build/$(OUTLINE)/7_final.def,$(if $(filter reduced,$(OUTLINE)),build/base/7_final.def,))

.PHONY: signoff signoff-release signoff-eco signoff-outline signoff-run eco-logic
signoff: signoff-release

signoff-release:
	status=0; \
	for outline in base reduced; do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline BUILD_DIR=build/$$outline CHECK_STAGE=7_final \
	        signoff-outline || status=1; \
	done; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	for outline in base reduced; do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline BUILD_DIR=build/eco/$$outline CHECK_STAGE=7_final \
	        signoff-outline || status=1; \
	done; \
	$(MAKE) --no-print-directory PIN_BASE=build/eco/base PIN_REDUCED=build/eco/reduced check-pins || status=1; \
	$(MAKE) --no-print-directory PIN_BASE=build/eco/base PIN_REDUCED=build/eco/reduced check-spares || status=1; \
	$(MAKE) --no-print-directory eco-logic || status=1; \
	$(MAKE) --no-print-directory eco-masks-bad eco-rtl-proof eco-rtl-proof-bad || status=1; \
	exit $$status

# The reduced ECO layout keeps the logic and pin order of the base ECO layout
eco-logic: build/eco/base/7_final.def build/eco/reduced/7_final.def
	signoff run signoff/sandbar_fe-reduced-eco-logic.toml --only frozen --out build/signoff/eco_logic

signoff-outline: $(SIGNOFF_OWN) signoff-run

signoff-run: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/7_final.gds $(VIEWS) $(SIGNOFF_START)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# ==============================================================================
# Checks
# ==============================================================================

# The flow through placement fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin
.PHONY: ci-flow eqcheck early
ci-flow: $(BUILD_DIR)/4_place.odb
	$(call run_layout_check,flow/check_place.tcl,4_place_check)

# The last netlist of the flow against the RTL: the placed one in CI, the
# final one with EQCHECK_STAGE=7_final
EQCHECK_STAGE ?= 4_place

eqcheck: $(BUILD_DIR)/$(EQCHECK_STAGE).odb $(BUILD_DIR)/1_synth.v
	$(call run_eqcheck,$<)

# The final netlist against the RTL, which the rtl check of sign-off leaves
# to random cycles for registers that store the complement
.PHONY: eqcheck-final
eqcheck-final:
	$(MAKE) --no-print-directory EQCHECK_STAGE=7_final eqcheck

# The same proof seen to fail on a copy of the final netlist with the NOR2
# that drives s_axi_bvalid made a NAND2
.PHONY: eqcheck-final-bad
eqcheck-final-bad: $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/1_synth.v
	$(call run_eqcheck_failing,$<,s_axi_bvalid,$(BUILD_DIR)/eqcheck_bad)

# Modules whose registers the rtl check of sign-off cannot pair, written anew
# from the register record and compared with the committed list; and the
# comparison seen to fail on the record with the polarity of one register of
# the AXI slave, which holds none, flipped
RETIMED_LIST = signoff/sandbar_fe.retimed.toml
RETIMED_DIR  = $(BUILD_DIR)/retimed

.PHONY: retimed-list
retimed-list: $(REGISTER_RECORD)
	@mkdir -p $(RETIMED_DIR)
	python3 scripts/retimed_list.py --record $< --out $(RETIMED_DIR)/sandbar_fe.retimed.toml
	python3 scripts/retimed_list.py --record $< --out $(RETIMED_LIST) --check
	awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^u_axi_slave\./ && $$2 == "kept" { $$5 = ($$5 == "same" ? "inverted" : "same"); done = 1 } { print }' \
	    $< > $(RETIMED_DIR)/flipped.txt
	status=0; python3 scripts/retimed_list.py --record $(RETIMED_DIR)/flipped.txt --out $(RETIMED_LIST) --check \
	    > $(RETIMED_DIR)/flipped.log || status=$$?; \
	    test $$status -eq 1 || { cat $(RETIMED_DIR)/flipped.log; echo "retimed list matched a flipped record (exit $$status)"; exit 1; }

# Modules edited for the clock gating of release 1.2, each proved equal to
# its release 1.1 text register by register with test_mode at 0, and the
# proof seen to fail on counter gates that the reset does not open
RTL_PROOF_RELEASE = 9eb71f0
RTL_PROOF_DIR     = $(BUILD_DIR)/rtl_proof

include tools/rtl_proof.mk

.PHONY: rtl-proof rtl-proof-bad
rtl-proof:
	$(call rtl_proof,csr_block,$(RTL_PROOF_DIR)/csr_block,rtl/csr_block.v rtl/clock_gate.v,0)

rtl-proof-bad:
	rm -rf $(RTL_PROOF_DIR)/bad_text
	mkdir -p $(RTL_PROOF_DIR)/bad_text
	cp --parents rtl/csr_block.v $(RTL_PROOF_DIR)/bad_text
	patch -s -p1 -d $(RTL_PROOF_DIR)/bad_text < tests/cases/rtl_proof_gate_without_reset.patch
	$(call rtl_proof,csr_block,$(RTL_PROOF_DIR)/csr_block_bad,$(RTL_PROOF_DIR)/bad_text/rtl/csr_block.v rtl/clock_gate.v,1)

# Constraints and taps of the placed design at every mode and corner
early: $(BUILD_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Floorplan and scan targets of the placed design, and the same check seen to
# fail on a layout with planted faults
.PHONY: check-floorplan
check-floorplan: $(BUILD_DIR)/4_place.def
	python3 scripts/check_floorplan.py $<
	status=0; python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(LOGS)/floorplan_bad.log || status=$$?; \
	    test $$status -eq 1 || { echo "floorplan check passed a bad layout (exit $$status)"; exit 1; }

# Sign-off of the sources: lock, design rules, testbench, mutants and
# coverage (coverage from RTL freeze on)
.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/sandbar_fe.toml --only $(CI_CHECKS) --out build/ci/signoff_function

CI_CHECKS ?= lock,design,bench,mutants,coverage

# The same for the patched copy of release 1.3 (at that release's commit)
.PHONY: ci-signoff-eco
ci-signoff-eco: eco-src
	signoff run signoff/sandbar_fe-eco.toml --only $(CI_ECO_CHECKS) --out build/ci/signoff_eco

CI_ECO_CHECKS ?= design,bench,coverage

# ==============================================================================
# Own checks: scan shift, four-state reset, targets
# ==============================================================================

include tools/checks.mk

CELL_MODELS  = $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(foreach flavor,R L SL,$(BUILD_DIR)/cell_models/$(group)_$(flavor).v))
MACRO_MODELS = $(foreach macro,$(MACROS),model/macros/$(macro).v)

$(CELL_MODELS) &: scripts/cell_models.sh
	scripts/cell_models.sh $(BUILD_DIR)/cell_models

# Stage whose layout the scan and target checks read
CHECK_STAGE ?= 4_place

# Reset value of every flop against the RTL, then scan shift through every
# chain; and the same run seen to fail on a swapped hop in the chain file, on
# a cut chain and on a flop given the other stored polarity
.PHONY: scan-sim scan-sim-bad
SCAN_DIR         = $(BUILD_DIR)/scan_sim
SCAN_NETLIST     = $(SCAN_DIR)/$(CHECK_STAGE).v
SCAN_RESET       = $(SCAN_DIR)/reset/rtl.log
SCAN_SOURCES     = tests/scan/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
SCAN_RTL_SOURCES = tests/scan/scan_reset_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(BUILD_DIR)/cell_models/SEQ_R.v
SCAN_CASES       = scan_swapped_hop scan_cut_chain scan_flipped_polarity
SCAN_TABLE       = python3 scripts/scan_table.py chains --chains $(BUILD_DIR)/scan_chains.tsv \
                       --netlist $(SCAN_NETLIST) --record $(REGISTER_RECORD) --reset-log $(SCAN_RESET)

$(SCAN_NETLIST): $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(call write_layout_netlist,$<,$@)

# Every register of the record shown by name after the same reset in the RTL
$(SCAN_RESET): $(REGISTER_RECORD) $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_table.py registers --record $< --out $(@D) > $(@D)/registers.log \
	    || { cat $(@D)/registers.log; exit 1; }
	$(call simulate,$@,scan_reset_tb,$(SCAN_RTL_SOURCES),$(@D) tests/scan,BUFFER_CELLS=$(BUFFER_CELLS),scan reset: [0-9]* registers shown)

scan-sim: $(SCAN_NETLIST) $(SCAN_RESET) $(CELL_MODELS)
	$(SCAN_TABLE) --out $(SCAN_DIR)/chains > $(SCAN_DIR)/table.log || { cat $(SCAN_DIR)/table.log; exit 1; }
	$(call simulate,$(SCAN_DIR)/chains/run.log,scan_shift_tb,$(SCAN_DIR)/chains/netlist.v $(SCAN_SOURCES),$(SCAN_DIR)/chains tests/scan,,scan shift: all)
	@grep '^reset:' $(SCAN_DIR)/chains/run.log

scan-sim-bad: $(addprefix scan-case-,$(SCAN_CASES))

scan-case-%: tests/cases/%.txt $(SCAN_NETLIST) $(SCAN_RESET) $(CELL_MODELS)
	$(SCAN_TABLE) --faults $< --out $(SCAN_DIR)/$* > $(SCAN_DIR)/$*.log || { cat $(SCAN_DIR)/$*.log; exit 1; }
	@grep '^fault' $(SCAN_DIR)/$*.log
	$(call simulate_failing,$(SCAN_DIR)/$*/run.log,scan_shift_tb,$(SCAN_DIR)/$*/netlist.v $(SCAN_SOURCES),$(SCAN_DIR)/$* tests/scan,,scan shift: [0-9]* checks failed)

# No control output unknown after reset, in the RTL and the synthesized
# netlist, and the RTL run seen to fail with one register left out of reset
.PHONY: xcheck xcheck-bad
XCHECK_DIR     = $(BUILD_DIR)/xcheck
XCHECK_SOURCES = tests/xcheck/xcheck_tb.sv $(MACRO_MODELS)

xcheck: $(BUILD_DIR)/1_synth.v $(CELL_MODELS)
	$(call simulate,$(XCHECK_DIR)/rtl.log,xcheck_tb,$(XCHECK_SOURCES) $(RTL_FILES) $(BUILD_DIR)/cell_models/SEQ_R.v,,BUFFER_CELLS=$(BUFFER_CELLS),xcheck: control outputs known)
	$(call simulate,$(XCHECK_DIR)/netlist.log,xcheck_tb,$(XCHECK_SOURCES) $< $(CELL_MODELS),,,xcheck: control outputs known)

xcheck-bad: $(CELL_MODELS)
	rm -rf $(XCHECK_DIR)/bad
	mkdir -p $(XCHECK_DIR)/bad
	cp --parents $(RTL_FILES) $(XCHECK_DIR)/bad
	patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/xcheck_bvalid_no_reset.patch
	$(call simulate_failing,$(XCHECK_DIR)/bad/rtl.log,xcheck_tb,$(XCHECK_SOURCES) $(addprefix $(XCHECK_DIR)/bad/,$(RTL_FILES)) $(BUILD_DIR)/cell_models/SEQ_R.v,,BUFFER_CELLS=$(BUFFER_CELLS),xcheck: [0-9]* checks failed)

# SLVT share and utilization of the layout, and the same check seen to fail
# on a placement with too many SLVT cells
.PHONY: check-targets check-targets-bad
check-targets: $(BUILD_DIR)/$(CHECK_STAGE).def
	python3 scripts/check_targets.py $<

check-targets-bad:
	@mkdir -p $(BUILD_DIR)/targets
	status=0; python3 scripts/check_targets.py tests/cases/targets_slvt_bad.def > $(BUILD_DIR)/targets/bad.log || status=$$?; \
	    grep '^FAIL' $(BUILD_DIR)/targets/bad.log; \
	    test $$status -eq 1 || { cat $(BUILD_DIR)/targets/bad.log; echo "target check passed a bad placement (exit $$status)"; exit 1; }

# ==============================================================================
# Clock gating report
# ==============================================================================

# Gating coverage of the final netlist, clock edges removed on the sign-off
# workload and power by class; and the same script seen to fail on a flop
# clocked from an undriven net and on activity without the gate's output
.PHONY: gating-report gating-report-bad
GATING_REPORT = python3 scripts/gating_report.py
GATING_DIR    = $(BUILD_DIR)/reports

gating-report: $(BUILD_DIR)/7_final.v
	@mkdir -p $(GATING_DIR)
	$(GATING_REPORT) $< --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	    --power $(SIGNOFF_OUT)/power/instances.tsv --out $(GATING_DIR)/gating.txt

gating-report-bad:
	@mkdir -p $(GATING_DIR)
	status=0; $(GATING_REPORT) tests/cases/gating_untraced_clock.v > $(GATING_DIR)/gating_bad_clock.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(GATING_DIR)/gating_bad_clock.log; \
	    test $$status -eq 1 && grep -q '^FAIL .* not traced to a clock port' $(GATING_DIR)/gating_bad_clock.log \
	    || { cat $(GATING_DIR)/gating_bad_clock.log; echo "gating report passed an untraced flop clock (exit $$status)"; exit 1; }
	status=0; $(GATING_REPORT) tests/cases/gating_gated_clock.v --activity tests/cases/gating_no_gclk.tcl \
	    > $(GATING_DIR)/gating_bad_activity.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(GATING_DIR)/gating_bad_activity.log; \
	    test $$status -eq 1 && grep -q '^FAIL .* no GCLK rate' $(GATING_DIR)/gating_bad_activity.log \
	    || { cat $(GATING_DIR)/gating_bad_activity.log; echo "gating report passed activity without a gate's output (exit $$status)"; exit 1; }

# Where the hold buffers of the final netlist end, and how many stand on scan
# hops between flops of the same or of different clock branches; and the same
# script seen to fail on a hold buffer that drives nothing
.PHONY: hold-report hold-report-bad
HOLD_REPORT = python3 scripts/hold_report.py

hold-report: $(BUILD_DIR)/7_final.v
	@mkdir -p $(GATING_DIR)
	$(HOLD_REPORT) $< > $(GATING_DIR)/hold.txt
	cat $(GATING_DIR)/hold.txt

hold-report-bad:
	@mkdir -p $(GATING_DIR)
	status=0; $(HOLD_REPORT) tests/cases/hold_dangling.v > $(GATING_DIR)/hold_bad.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(GATING_DIR)/hold_bad.log; \
	    test $$status -eq 1 && grep -q '^FAIL .* drives nothing' $(GATING_DIR)/hold_bad.log \
	    || { cat $(GATING_DIR)/hold_bad.log; echo "hold report passed a hold buffer without loads (exit $$status)"; exit 1; }

# ==============================================================================
# Short-edge gaps of M8 and M9
# ==============================================================================

# Every gap at an M8 or M9 edge shorter than 120 nm in the final GDS, over the
# whole die and from corner to corner, against the spacing that the kit's deck
# gives for the two edges' lengths; seen to fail on a layout of known gaps and
# on one without M9
.PHONY: check-short-edges check-short-edges-bad
SHORT_EDGES     = klayout -zz -r scripts/check_short_edges.py
SHORT_EDGES_BAD = build/short_edges_bad

check-short-edges: $(BUILD_DIR)/7_final.gds
	$(SHORT_EDGES) -rd gds=$< -rd top=sandbar_fe -rd out=$(BUILD_DIR)/reports/short_edges.txt

check-short-edges-bad:
	klayout -zz -r tests/cases/short_edges_cases.py -rd out=$(SHORT_EDGES_BAD)
	status=0; $(SHORT_EDGES) -rd gds=$(SHORT_EDGES_BAD)/cases.gds -rd top=cases \
	    > $(SHORT_EDGES_BAD)/cases.log 2>&1 || status=$$?; \
	    cat $(SHORT_EDGES_BAD)/cases.log; \
	    test $$status -eq 1 || { echo "short-edge check passed known gaps (exit $$status)"; exit 1; }
	awk '/^FAIL .* gap /{print $$2, $$4}' $(SHORT_EDGES_BAD)/cases.log | sort \
	    | diff - tests/cases/short_edges_cases.txt \
	    || { echo "short-edge check: gaps differ from tests/cases/short_edges_cases.txt"; exit 1; }
	status=0; $(SHORT_EDGES) -rd gds=$(SHORT_EDGES_BAD)/no_m9.gds -rd top=cases \
	    > $(SHORT_EDGES_BAD)/no_m9.log 2>&1 || status=$$?; \
	    cat $(SHORT_EDGES_BAD)/no_m9.log; \
	    test $$status -eq 1 && grep -q '^FAIL short-edge gaps: M9 .* not in the layout' $(SHORT_EDGES_BAD)/no_m9.log \
	    || { echo "short-edge check passed a layout without M9 (exit $$status)"; exit 1; }

# ==============================================================================
# View check: Liberty and LEF views against the routed layout
# ==============================================================================

# Port slacks of each corner's Liberty view, timed in a one-instance wrapper
# under the hand-off constraints, against flat timing of the routed netlist
# with its parasitics; the registers that the hand-off shift constraints leave
# without a clock; and the abstract's pins against the final DEF
.PHONY: check-views check-views-outline check-views-bad
VIEW_CHECK_DIR = $(BUILD_DIR)/view_check
CHECK_VIEWS    = python3 scripts/check_views.py

# view_timing(corner, Liberty, folder): flat and wrapper timing of a corner
define view_timing
	$(call time_view,flat,$(1),,$(3))
	$(CHECK_VIEWS) sdc --sdc $(VIEW_DIR)/sandbar_fe_func.sdc --check $(3) --corner $(1)
	$(call time_view,wrapper,$(1),$(2),$(3))
endef

# shift_clocks(SDC, folder): registers of the routed netlist without a clock
# under shift constraints. It runs in OpenROAD, whose timer (OpenSTA) is the
# one that integrators use. That timer stops the rising edge at a clock gate
# whose test enable is held at 1, where the router's timer does not.
define shift_clocks
	CHECK_MODE=shift CHECK_CORNER=ss CHECK_SDC=$(1) CHECK_DIR=$(2) CHECK_DUMP=$(2)/shift_ss.txt \
	    VIEW_DIR=$(VIEW_DIR) openroad -threads $(THREADS) -no_splash -exit scripts/view_timing.tcl \
	    > $(2)/shift_ss.log 2>&1 || { tail -20 $(2)/shift_ss.log; exit 1; }
endef

check-views:
	status=0; \
	for outline in base reduced; do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline BUILD_DIR=build/$$outline check-views-outline || status=1; \
	done; \
	exit $$status

check-views-outline: $(VIEWS) $(BUILD_DIR)/7_final.def
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	$(CHECK_VIEWS) prepare --netlist $(VIEW_DIR)/sandbar_fe.v --sdc $(VIEW_DIR)/sandbar_fe_func.sdc \
	    --liberty $(VIEW_DIR)/sandbar_fe_ss.lib --liberty $(VIEW_DIR)/sandbar_fe_ff.lib --out $(VIEW_CHECK_DIR)
	$(call view_timing,ss,$(VIEW_DIR)/sandbar_fe_ss.lib,$(VIEW_CHECK_DIR))
	$(call view_timing,ff,$(VIEW_DIR)/sandbar_fe_ff.lib,$(VIEW_CHECK_DIR))
	$(call shift_clocks,$(VIEW_DIR)/sandbar_fe_shift.sdc,$(VIEW_CHECK_DIR))
	status=0; \
	$(CHECK_VIEWS) timing --outline $(OUTLINE) --netlist $(VIEW_DIR)/sandbar_fe.v \
	    --sdc $(VIEW_DIR)/sandbar_fe_func.sdc --check $(VIEW_CHECK_DIR) ss ff || status=1; \
	$(CHECK_VIEWS) clocks --outline $(OUTLINE) --dump $(VIEW_CHECK_DIR)/shift_ss.txt || status=1; \
	$(CHECK_VIEWS) pins --lef $(VIEW_DIR)/sandbar_fe.lef --def $(BUILD_DIR)/7_final.def || status=1; \
	exit $$status

# The same check seen to fail on a fast view written with the slow libraries
# loaded, where hold at FF must differ, on the shift constraints with test_mode
# held at 1 as in release 1.1, where the registers behind every clock gate
# lose their clock, and on the abstract with one pin moved by 0.432 um (nine
# M5 tracks)
VIEW_BAD_DIR = $(BUILD_DIR)/view_check_bad

check-views-bad: $(VIEWS) $(BUILD_DIR)/7_final.def
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)
	$(call write_mixed_view,$(VIEW_BAD_DIR))
	$(CHECK_VIEWS) prepare --netlist $(VIEW_DIR)/sandbar_fe.v --sdc $(VIEW_DIR)/sandbar_fe_func.sdc \
	    --liberty $(VIEW_BAD_DIR)/sandbar_fe_ff.lib --out $(VIEW_BAD_DIR)
	$(call view_timing,ff,$(VIEW_BAD_DIR)/sandbar_fe_ff.lib,$(VIEW_BAD_DIR))
	status=0; $(CHECK_VIEWS) timing --outline $(OUTLINE) --netlist $(VIEW_DIR)/sandbar_fe.v \
	    --sdc $(VIEW_DIR)/sandbar_fe_func.sdc --check $(VIEW_BAD_DIR) ff > $(VIEW_BAD_DIR)/timing.log || status=$$?; \
	    grep '^view timing' $(VIEW_BAD_DIR)/timing.log; \
	    test $$status -eq 1 && grep -q '^view timing .* ff: .* [1-9][0-9]* hold beyond .*FAIL$$' $(VIEW_BAD_DIR)/timing.log \
	    || { cat $(VIEW_BAD_DIR)/timing.log; echo "view check passed a fast view timed with slow delays (exit $$status)"; exit 1; }
	{ cat $(VIEW_DIR)/sandbar_fe_shift.sdc; echo 'set_case_analysis 1 [get_ports {test_mode}]'; } \
	    > $(VIEW_BAD_DIR)/sandbar_fe_shift_test_held.sdc
	$(call shift_clocks,$(VIEW_BAD_DIR)/sandbar_fe_shift_test_held.sdc,$(VIEW_BAD_DIR))
	status=0; $(CHECK_VIEWS) clocks --outline $(OUTLINE) --dump $(VIEW_BAD_DIR)/shift_ss.txt \
	    > $(VIEW_BAD_DIR)/clocks.log || status=$$?; \
	    grep '^view clocks' $(VIEW_BAD_DIR)/clocks.log; \
	    test $$status -eq 1 && grep -q '^view clocks .* [1-9][0-9]* without a clock: FAIL$$' $(VIEW_BAD_DIR)/clocks.log \
	    || { cat $(VIEW_BAD_DIR)/clocks.log; echo "view check passed shift constraints with test_mode held at 1 (exit $$status)"; exit 1; }
	awk '$$1 == "PIN" && $$2 == "rx_data[0]" { moved = 1 } $$1 == "END" { moved = 0 } \
	     moved && $$1 == "RECT" { $$2 += 0.432; $$4 += 0.432 } { print }' \
	    $(VIEW_DIR)/sandbar_fe.lef > $(VIEW_BAD_DIR)/sandbar_fe_moved.lef
	status=0; $(CHECK_VIEWS) pins --lef $(VIEW_BAD_DIR)/sandbar_fe_moved.lef --def $(BUILD_DIR)/7_final.def \
	    > $(VIEW_BAD_DIR)/pins.log || status=$$?; \
	    grep '^FAIL' $(VIEW_BAD_DIR)/pins.log; \
	    test $$status -eq 1 && test "$$(grep -c '^FAIL' $(VIEW_BAD_DIR)/pins.log)" -eq 1 \
	        && grep -q '^FAIL pin rx_data\[0\] shapes differ' $(VIEW_BAD_DIR)/pins.log \
	    || { cat $(VIEW_BAD_DIR)/pins.log; echo "view check passed an abstract with a moved pin (exit $$status)"; exit 1; }

# Small copies of the layout pictures for the README and run records
# (ImageMagick's convert)
PICTURE_STAGE ?= 4_place
PICTURE_NAME   = $(if $(ECO_MODE),eco_,)$(OUTLINE)_$(PICTURE_STAGE)
.PHONY: pictures
pictures: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	mkdir -p doc/images
	convert $(BUILD_DIR)/$(PICTURE_STAGE).png -resize 900x -colors 32 -strip doc/images/$(PICTURE_NAME).png
	if [ -f $(BUILD_DIR)/$(PICTURE_STAGE)_congestion.png ]; then \
	    convert $(BUILD_DIR)/$(PICTURE_STAGE)_congestion.png -resize 900x -colors 32 -strip \
	        doc/images/$(PICTURE_NAME)_congestion.png; \
	fi

# Every landing: the sources' sign-off, the flow through placement and the
# checks of the placed design
.PHONY: ci
ci:
	scripts/ci_checks.sh

# Pins of the two outlines as handed off: south, east and west identical,
# north in order and at the same distance from the moved edge; seen to fail
# on a moved pin
PIN_STAGE ?= 7_final
.PHONY: check-pins
PIN_BASE    ?= build/base
PIN_REDUCED ?= build/reduced
check-pins: $(PIN_BASE)/$(PIN_STAGE).def $(PIN_REDUCED)/$(PIN_STAGE).def
	python3 scripts/compare_pins.py $^
	status=0; python3 scripts/compare_pins.py tests/cases/pins_base.def tests/cases/pins_reduced_moved.def \
	    > build/pins_bad.log || status=$$?; \
	    test $$status -eq 1 || { cat build/pins_bad.log; echo "pin comparison passed moved pins (exit $$status)"; exit 1; }

build/reduced/%.def: FORCE
	$(MAKE) --no-print-directory OUTLINE=reduced BUILD_DIR=build/reduced $@

build/base/%.def: FORCE
	$(MAKE) --no-print-directory OUTLINE=base BUILD_DIR=build/base $@

# Spare cells of the two outlines as handed off: the same instances and
# masters, fixed, at 0.8% to 1.5% of the standard cells; seen to fail on a
# reduced layout that lost, changed and freed a spare cell, and on a DEF cut
# short in its components
SPARE_REPORT = python3 scripts/spare_report.py $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS))

.PHONY: check-spares check-spares-bad
check-spares: $(PIN_BASE)/$(PIN_STAGE).def $(PIN_REDUCED)/$(PIN_STAGE).def
	$(SPARE_REPORT) $^

check-spares-bad:
	@mkdir -p $(BUILD_DIR)/spares_bad
	status=0; $(SPARE_REPORT) tests/cases/spares_base.def tests/cases/spares_reduced_bad.def \
	    > $(BUILD_DIR)/spares_bad/compare.log || status=$$?; \
	    grep '^FAIL' $(BUILD_DIR)/spares_bad/compare.log; \
	    test $$status -eq 1 && grep -q '^FAIL .*missing, such as spare_0_nor_1$$' $(BUILD_DIR)/spares_bad/compare.log \
	        && grep -q '^FAIL .*spare_0_inv is INVx2' $(BUILD_DIR)/spares_bad/compare.log \
	        && grep -q '^FAIL .*not fixed, such as spare_1_buf$$' $(BUILD_DIR)/spares_bad/compare.log \
	    || { cat $(BUILD_DIR)/spares_bad/compare.log; echo "spare check passed changed spares (exit $$status)"; exit 1; }
	sed '/spare_1_mux/q' tests/cases/spares_reduced_bad.def > $(BUILD_DIR)/spares_bad/cut.def
	status=0; $(SPARE_REPORT) $(BUILD_DIR)/spares_bad/cut.def > $(BUILD_DIR)/spares_bad/cut.log || status=$$?; \
	    grep '^FAIL' $(BUILD_DIR)/spares_bad/cut.log; \
	    test $$status -eq 1 && grep -q '^FAIL cannot read' $(BUILD_DIR)/spares_bad/cut.log \
	    || { cat $(BUILD_DIR)/spares_bad/cut.log; echo "spare check passed a DEF cut short (exit $$status)"; exit 1; }

# ==============================================================================
# ECO checks: chain table, scan shift and equivalence of release 1.3
# ==============================================================================

# The ECO layouts keep the release 1.2 flops and chains, with each paired
# spare flop put into the chain between the two flops of its scan hop. The
# reduced outline keeps the base chain order, so the same hops apply.
ECO_PAIRING = eco/link_off_pairing.tsv
ECO_HOPS    = eco/link_off_scan_hops.tsv

# The failing case of the equivalence check swaps the first loads of the
# masks of links 0 and 1
ECO_SWAPPED = link_off_0 link_off_1

ifneq ($(ECO_MODE),)
$(BUILD_DIR)/scan_chains.tsv: build/$(OUTLINE)/scan_chains.tsv $(ECO_HOPS) $(ECO_PAIRING) scripts/eco_chains.py
	@mkdir -p $(@D)
	python3 scripts/eco_chains.py --release $< --hops $(ECO_HOPS) --pairing $(ECO_PAIRING) --out $@

# Scan shift and reset values with each paired spare flop standing for its
# register; the failing cases add a paired flop given the other stored
# polarity and a hop whose neighbours are not adjacent
SCAN_TABLE += --pairing $(ECO_PAIRING)

scan-sim $(addprefix scan-case-,$(SCAN_CASES) scan_flipped_spare): $(BUILD_DIR)/scan_chains.tsv
scan-sim-bad: scan-case-scan_flipped_spare eco-chains-bad

# Equivalence of the ECO layout with the patched synthesis, and the same job
# seen to fail on the netlist with two patch connections swapped
eqcheck: $(BUILD_DIR)/scan_chains.tsv

.PHONY: eco-eqcheck-bad
eco-eqcheck-bad: $(BUILD_DIR)/$(EQCHECK_STAGE).odb $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/scan_chains.tsv
	$(call run_eqcheck_swapped,$<,$(ECO_SWAPPED),$(BUILD_DIR)/eqcheck_bad)

# The chain table seen to fail on a hop whose position is one off
.PHONY: eco-chains-bad
ECO_CHAINS_BAD = $(BUILD_DIR)/eco_chains_bad

eco-chains-bad:
	@mkdir -p $(ECO_CHAINS_BAD)
	awk -F '\t' -v OFS='\t' '!done && $$1 !~ /^#/ { $$2 += 1; done = 1 } { print }' $(ECO_HOPS) \
	    > $(ECO_CHAINS_BAD)/hops.tsv
	status=0; python3 scripts/eco_chains.py --release build/$(OUTLINE)/scan_chains.tsv --hops $(ECO_CHAINS_BAD)/hops.tsv \
	    --pairing $(ECO_PAIRING) --out $(ECO_CHAINS_BAD)/scan_chains.tsv > $(ECO_CHAINS_BAD)/run.log || status=$$?; \
	    grep '^FAIL' $(ECO_CHAINS_BAD)/run.log; \
	    test $$status -eq 1 && grep -q '^FAIL .* are not adjacent at chain' $(ECO_CHAINS_BAD)/run.log \
	    || { cat $(ECO_CHAINS_BAD)/run.log; echo "chain table took a hop one position off (exit $$status)"; exit 1; }
endif

# ==============================================================================
# ECO RTL proofs
# ==============================================================================

# Modules that release 1.3 edits, each proved equal to its release 1.2 text
# register by register. link_selector is compared with link_off held at 0,
# on a released text that gets the input unread. csr_block is compared inside
# csr_block_common, which leaves out cfg_link_off and bit 25 of the read data.
# The registers that only those outputs read stay unpaired: link_off[11:0],
# link_cfg[15], read_data[25] and bit 25 of the six link_count words, 20 in
# the patched text and 7 in the released one. The failing cases take the
# patched texts with LINK_OFF made wrong: a write of bit 25 that also clears
# CREDIT_EN, and a link that is open only while LINK_OFF is set.
ECO_PROOF_DIR    = build/eco/rtl_proof
ECO_PROOF_COMMON = tests/cases/csr_block_common.v

include tools/eco_proof.mk

# selector_text(folder): release 1.2 link_selector with link_off unread
define selector_text
	@mkdir -p $(1)
	sed '/^\( *\)input \( *\)\[11:0\] \( *\)credit_enable,$$/a\    input  [11:0]      link_off,' \
	    rtl/link_selector.v > $(1)/link_selector.v
	test "$$(grep -c 'input *\[11:0\] *link_off,' $(1)/link_selector.v)" -eq 1
endef

.PHONY: eco-rtl-proof eco-rtl-proof-bad
eco-rtl-proof: eco-src
	$(call selector_text,$(ECO_PROOF_DIR)/released)
	$(call eco_proof,link_selector,$(ECO_PROOF_DIR)/link_selector,$(ECO_PROOF_DIR)/released/link_selector.v,\
	    $(ECO_SRC)/rtl/link_selector.v,,link_off[11:0]=0,0,0 0)
	$(call eco_proof,csr_block_common,$(ECO_PROOF_DIR)/csr_block,\
	    $(ECO_PROOF_COMMON) rtl/csr_block.v rtl/clock_gate.v,\
	    $(ECO_PROOF_COMMON) $(ECO_SRC)/rtl/csr_block.v $(ECO_SRC)/rtl/clock_gate.v,test_mode=0,test_mode=0,0,20 7)

eco-rtl-proof-bad: eco-src
	$(call selector_text,$(ECO_PROOF_DIR)/released)
	rm -rf $(ECO_PROOF_DIR)/bad_text
	mkdir -p $(ECO_PROOF_DIR)/bad_text/rtl
	cp $(ECO_SRC)/rtl/link_selector.v $(ECO_SRC)/rtl/csr_block.v $(ECO_PROOF_DIR)/bad_text/rtl
	patch -s -p1 -F 0 -d $(ECO_PROOF_DIR)/bad_text < tests/cases/link_off_open_inverted.patch
	patch -s -p1 -F 0 -d $(ECO_PROOF_DIR)/bad_text < tests/cases/link_off_clears_credit.patch
	$(call eco_proof,link_selector,$(ECO_PROOF_DIR)/link_selector_bad,$(ECO_PROOF_DIR)/released/link_selector.v,\
	    $(ECO_PROOF_DIR)/bad_text/rtl/link_selector.v,,link_off[11:0]=0,1)
	$(call eco_proof,csr_block_common,$(ECO_PROOF_DIR)/csr_block_bad,\
	    $(ECO_PROOF_COMMON) rtl/csr_block.v rtl/clock_gate.v,\
	    $(ECO_PROOF_COMMON) $(ECO_PROOF_DIR)/bad_text/rtl/csr_block.v $(ECO_SRC)/rtl/clock_gate.v,test_mode=0,test_mode=0,1)

# ==============================================================================
# Mask report
# ==============================================================================

# Layers that differ between an outline's release 1.2 GDS and its release 1.3
# GDS, found by XOR in KLayout. They are the masks of the re-spin.
MASK_DIFF   = klayout -zz -r scripts/mask_diff.py -rd threads=$(THREADS)
MASK_MAP    = -rd map=$(KLAYOUT_TECH) -rd extra=$(MASK_EXTRA)
MASK_BEFORE = build/$(OUTLINE)/7_final.gds
MASK_AFTER  = build/eco/$(OUTLINE)/7_final.gds
MASK_DIR    = build/eco/$(OUTLINE)/masks
MASK_CASES  = build/eco/masks_bad

# The GDS merge writes the DEF's placement blockages on 31/0, which the kit's
# map does not name. No mask is made from that layer, so it is reported apart
# from the mask layers.
MASK_EXTRA  = 31/0:PLACEMENT_BLK

# Picture of the changed metal for the run records
.PHONY: eco-picture
eco-picture: $(MASK_BEFORE) $(MASK_AFTER) scripts/patch_picture.py
	@mkdir -p $(MASK_DIR)
	klayout -zz -r scripts/patch_picture.py -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) \
	    -rd out=$(MASK_DIR)/patch.png
	convert $(MASK_DIR)/patch.png -resize 900x -colors 16 -strip doc/images/eco_$(OUTLINE)_patch.png

.PHONY: eco-masks eco-masks-bad
eco-masks: $(MASK_BEFORE) $(MASK_AFTER) scripts/mask_diff.py
	$(MASK_DIFF) $(MASK_MAP) -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) -rd out=$(MASK_DIR)

# mask_failing(case, options, message, fault): the report of good.gds against
# the case must exit 1 and show its FAIL line
define mask_failing
	status=0; $(MASK_DIFF) -rd before=$(MASK_CASES)/good.gds $(2) -rd out=$(MASK_CASES)/$(1) \
	    > $(MASK_CASES)/$(1).log 2>&1 || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL $(3)' $(MASK_CASES)/$(1).log \
	    || { cat $(MASK_CASES)/$(1).log; echo "mask report passed $(4) (exit $$status)"; exit 1; }
endef

# The same report seen to fail on a GDS cut short, a layer map cut short, a
# layer that neither the map nor MASK_EXTRA names, an extra layer that the
# map names, and another top cell. It must also find the one M3 box that
# added.gds adds.
eco-masks-bad: tests/cases/mask_layouts.py scripts/mask_diff.py
	rm -rf $(MASK_CASES)
	python3 tests/cases/mask_layouts.py $(MASK_CASES) $(KLAYOUT_TECH)
	$(call mask_failing,cut,$(MASK_MAP) -rd after=$(MASK_CASES)/cut.gds,cannot read .*/cut.gds: ,a cut GDS)
	$(call mask_failing,broken,-rd map=$(MASK_CASES)/broken.lyt -rd after=$(MASK_CASES)/good.gds,cannot read layer map ,a cut map)
	$(call mask_failing,unnamed,$(MASK_MAP) -rd after=$(MASK_CASES)/unnamed.gds,.* do not name 63/0 ,an unnamed layer)
	$(call mask_failing,hidden,-rd map=$(KLAYOUT_TECH) -rd extra=30/0:M3 -rd after=$(MASK_CASES)/good.gds,extra layer 30/0:M3 is M3 ,M3 as an extra)
	$(call mask_failing,renamed,$(MASK_MAP) -rd after=$(MASK_CASES)/renamed.gds,top cell sandbar_fe_eco ,another top cell)
	$(MASK_DIFF) $(MASK_MAP) -rd before=$(MASK_CASES)/good.gds -rd after=$(MASK_CASES)/added.gds -rd out=$(MASK_CASES)/added \
	    > $(MASK_CASES)/added.log 2>&1 || { cat $(MASK_CASES)/added.log; exit 1; }
	awk '$$1 == "M3" && $$3 == "30/0" && $$7 == 1 && $$10 == "differs" { box = 1 } \
	     /^differing layers \(1\): M3 drawing 30\/0$$/ { listed = 1 } END { exit !(box && listed) }' $(MASK_CASES)/added.log \
	    || { cat $(MASK_CASES)/added.log; echo "mask report missed the added M3 box"; exit 1; }
	@grep '^M3 drawing\|^differing' $(MASK_CASES)/added.log

# Model checks of the credit protocol and the matcher pipeline, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:

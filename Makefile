# ===========================================================================
# Makefile  snowdrift-smp build
# ===========================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4

# Synthesis and layout repeat exactly only at one thread count, so theirs is
# fixed; THREADS serves sign-off runs, simulation and equivalence.
FLOW_THREADS := 8
BUILD   := build
SLICE   := $(BUILD)/smp_slice

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Every RTL file is read, the package first; synthesis builds only what
# smp_slice instantiates.
SLICE_RTL    := rtl/smp_pkg.sv $(filter-out rtl/smp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC    ?= sdc/smp_slice_func.sdc

# Layout scripts that every stage sources besides its own: the level's
# settings and the steps that both levels share. Scan stages also source
# SCAN_TCL.
SLICE_SETTINGS := flow/settings.tcl
SHARED_TCL     := flow/common.tcl flow/checks.tcl
SCAN_TCL       := flow/scan_common.tcl
LAYOUT_TCL     := $(SLICE_SETTINGS) $(SHARED_TCL)

include tools/tools.mk

# ---------------------------------------------------------------------------
# Stage inputs by content
# ---------------------------------------------------------------------------
# A stage runs again only when the digest of its inputs changes, so a file
# that is touched or written again alike rebuilds nothing. $(1) holds the
# settings that the stage takes from make.
define update_digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The digest rule and the run of one layout stage of either level. The run
# writes the checkpoint and prints the stage's report, where it has one.
# $(call layout_stage,design,folder,sdc,stage,checkpoint,script,inputs,report)
define layout_stage
$(2)/.digest/$(4): $(7) FORCE
	$$(update_digest)

$(2)/$(5).odb: $(2)/.digest/$(4)
	@mkdir -p $(2)/logs
	@echo "layout: $(6)"
	@DESIGN=$(1) BUILD_DIR=$(2) SDC_FILE=$(3) SLICE_VIEWS=$$(SLICE_VIEWS) THREADS=$$(FLOW_THREADS) \
	  $$(LAYOUT) $(6) > $(2)/logs/$(5).log 2>&1 || { tail -n 40 $(2)/logs/$(5).log; exit 1; }
	$(if $(8),@cat $(2)/reports/$(8))
endef

.PHONY: all synth floorplan pdn scan place cts groute route eco final equivalence early function function_slice function_top test test_function test_layout clean FORCE
FORCE:

all: place

# ---------------------------------------------------------------------------
# Slice: synthesis
# ---------------------------------------------------------------------------
synth: $(SLICE)/1_synth.v

$(SLICE)/.digest/synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call update_digest,$(SYNTH_SETTINGS))

$(SLICE)/1_synth.v: $(SLICE)/.digest/synth
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	@echo "synthesis: smp_slice"
	@DESIGN=smp_slice SYNTH_DIR=$(SLICE) REPORT_DIR=$(SLICE)/reports SDC_FILE=$(SLICE_SDC) \
	  RTL_FILES="$(SLICE_RTL)" THREADS=$(FLOW_THREADS) \
	  $(SYNTHESIZE) > $(SLICE)/logs/1_synth.log 2>&1 || { tail -n 40 $(SLICE)/logs/1_synth.log; exit 1; }
	@cat $(SLICE)/reports/1_synth_vt.rpt

# ---------------------------------------------------------------------------
# Slice: floorplan, power grid, scan, placement
# ---------------------------------------------------------------------------
floorplan: $(SLICE)/2_floorplan.odb
pdn:       $(SLICE)/3_pdn.odb
scan:      $(SLICE)/4_scan.odb
place:     $(SLICE)/5_place.odb
cts:       $(SLICE)/6_cts.odb
groute:    $(SLICE)/7_groute.odb
route:     $(SLICE)/7_route.odb
eco:       $(SLICE)/8_eco.odb
final:     $(SLICE)/9_final.odb

# $(call slice_stage,stage,checkpoint,inputs,report) runs flow/STAGE.tcl on
# the previous checkpoint and any other inputs.
slice_stage = $(eval $(call layout_stage,smp_slice,$(SLICE),$(SLICE_SDC),$(1),$(2),flow/$(1).tcl,\
  $(3) flow/$(1).tcl $(LAYOUT_TCL) $(SLICE_SDC),$(4)))

$(call slice_stage,floorplan,2_floorplan,$(SLICE)/1_synth.v,2_floorplan_size.rpt)
$(call slice_stage,pdn,3_pdn,$(SLICE)/2_floorplan.odb,)
$(call slice_stage,scan,4_scan,$(SLICE)/3_pdn.odb $(SCAN_TCL),4_scan.rpt)
$(call slice_stage,place,5_place,$(SLICE)/4_scan.odb,5_place_summary.rpt)
$(call slice_stage,cts,6_cts,$(SLICE)/5_place.odb flow/settings_route.tcl flow/clock_common.tcl,6_cts_summary.rpt)
$(call slice_stage,groute,7_groute,$(SLICE)/6_cts.odb flow/settings_route.tcl flow/route_common.tcl $(LAYOUT_HOOKS),7_groute_summary.rpt)
$(call slice_stage,route,7_route,$(SLICE)/7_groute.odb flow/settings_route.tcl flow/route_common.tcl,7_route_summary.rpt)
$(call slice_stage,eco,8_eco,$(SLICE)/7_route.odb flow/settings_route.tcl flow/route_common.tcl $(LAYOUT_HOOKS),8_eco_summary.rpt)
$(eval $(call layout_stage,smp_slice,$(SLICE),$(SLICE_SDC),final,9_final,flow/final.tcl,$(SLICE)/8_eco.odb flow/final.tcl,))

# ---------------------------------------------------------------------------
# Slice: equivalence and early sign-off
# ---------------------------------------------------------------------------
# EQ_STAGE=synth proves the synthesized netlist, else the placed one.
EQ_STAGE ?= place
EQ_NETLIST := $(if $(filter synth,$(EQ_STAGE)),$(SLICE)/1_synth.v,$(SLICE)/5_place.v)

equivalence: $(if $(filter synth,$(EQ_STAGE)),$(SLICE)/1_synth.v,$(SLICE)/5_place.odb)
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	@DESIGN=smp_slice RTL_FILES="$(SLICE_RTL)" THREADS=$(THREADS) \
	  $(EQUIVALENCE) $(EQ_NETLIST) $(SLICE)/1_synth_stages $(SLICE)/equivalence_$(EQ_STAGE)

EARLY_OUT ?= $(BUILD)/signoff/smp_slice.early

early: $(SLICE)/5_place.odb
	signoff run signoff/smp_slice.toml --early $(SLICE)/5_place.def --out $(EARLY_OUT) -j $(THREADS)

# ---------------------------------------------------------------------------
# Function: lock, design, benches and mutants of both levels
# ---------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants

function: function_slice function_top

function_slice:
	signoff run signoff/smp_slice.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/smp_slice.function -j $(THREADS)

function_top:
	signoff run signoff/smp_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/smp_top.function -j $(THREADS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Two branches run side by side. One runs the benches, mutants and coverage
# of both levels under sign-off, and the slice bench with its RTL at 1 ps
# and 1 us. The other, one step at a time since its
# steps share checkpoints, takes both levels through placement with their
# stage checks, equivalence of the placed slice, the early sign-off and the
# floorplan targets with the cases that must fail them, then both levels to
# GDS and the netlist simulations of the final netlists. The target checks
# then read the routed layouts and the benches' figures.
CI_FUNCTION_OUT := $(BUILD)/signoff

test: test_function test_layout
	$(MAKE) targets_slice targets_top targets_cases SLICE_DB=$(SLICE)/9_final.odb \
	  SLICE_BENCH_REPORT=$(CI_FUNCTION_OUT)/smp_slice.function/report.json \
	  TOP_BENCH_REPORT=$(CI_FUNCTION_OUT)/smp_top.function/report.json

test_function: function coverage_slice coverage_top bench_time_unit bench_unit_case

test_layout:
	$(MAKE) -j1 place equivalence early top_place top_early check_floorplan check_floorplan_cases top_check_floorplan
	$(MAKE) -j1 layout_all
	$(MAKE) -j1 scan_shift_slice scan_shift_top scan_shift_cases four_state_slice four_state_top four_state_cases \
	  gds_case SLICE_DB=$(SLICE)/9_final.odb

clean:
	rm -rf $(SLICE)

-include mk/*.mk

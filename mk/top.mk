# ===========================================================================
# top.mk  Top-level flow through placement, and the floorplan checks
# ===========================================================================

TOP         := $(BUILD)/smp_top
TOP_SDC     ?= sdc/smp_top_func.sdc
TOP_RTL     := rtl/smp_pkg.sv $(filter-out rtl/smp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SETTINGS := flow/top_settings.tcl
TOP_TCL      := $(TOP_SETTINGS) $(SHARED_TCL)
SLICE_VIEWS  ?= $(TOP)/slice
SLICE_DB     ?= $(SLICE)/5_place.odb

# Every top stage reads the slice's abstract and slow timing view.
SLICE_VIEW_FILES := $(SLICE_VIEWS)/smp_slice.lef $(SLICE_VIEWS)/smp_slice_slow.lib

# $(call top_stage,stage,checkpoint,inputs,report) runs flow/top_STAGE.tcl
# on the previous checkpoint and any other inputs.
top_stage = $(eval $(call layout_stage,smp_top,$(TOP),$(TOP_SDC),$(1),$(2),flow/top_$(1).tcl,\
  $(3) flow/top_$(1).tcl $(TOP_TCL) $(TOP_SDC) $(SLICE_VIEW_FILES),$(4)))

.PHONY: top_synth top_abstract top_floorplan top_pdn top_scan top_place top_cts top_groute top_route top_eco top_final top_early \
        check_floorplan top_check_floorplan check_floorplan_cases

# ---------------------------------------------------------------------------
# Top: synthesis, slices as black boxes
# ---------------------------------------------------------------------------
top_synth: $(TOP)/1_synth.v

$(TOP)/.digest/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call update_digest,$(SYNTH_SETTINGS))

$(TOP)/1_synth.v: $(TOP)/.digest/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "synthesis: smp_top"
	@DESIGN=smp_top SYNTH_DIR=$(TOP) REPORT_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) \
	  RTL_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=smp_slice MACROS= THREADS=$(FLOW_THREADS) \
	  $(SYNTHESIZE) > $(TOP)/logs/1_synth.log 2>&1 || { tail -n 40 $(TOP)/logs/1_synth.log; exit 1; }
	@test "$$(grep -c '^ *smp_slice ' $@)" -eq 8 || { echo "Error: the netlist does not hold the 8 slices as black boxes"; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Slice abstract and timing views
# ---------------------------------------------------------------------------
top_abstract: $(SLICE_VIEW_FILES)

$(TOP)/.digest/abstract: $(SLICE_DB) flow/top_abstract.tcl $(SLICE_SDC) FORCE
	$(update_digest)

# One session a corner, so that each view keeps its own corner's delays
$(SLICE_VIEW_FILES) &: $(TOP)/.digest/abstract
	@mkdir -p $(TOP)/logs $(SLICE_VIEWS)
	@for corner in SS TT FF; do \
	  echo "layout: flow/top_abstract.tcl at $$corner"; \
	  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_DB=$(SLICE_DB) SLICE_SDC=$(SLICE_SDC) SLICE_CORNER=$$corner THREADS=$(FLOW_THREADS) \
	    $(LAYOUT) flow/top_abstract.tcl > $(TOP)/logs/1_abstract_$$corner.log 2>&1 || { tail -n 40 $(TOP)/logs/1_abstract_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Top: floorplan, power grid, scan, placement
# ---------------------------------------------------------------------------
top_floorplan: $(TOP)/2_floorplan.odb
top_pdn:       $(TOP)/3_pdn.odb
top_scan:      $(TOP)/4_scan.odb
top_place:     $(TOP)/5_place.odb
top_cts:       $(TOP)/6_cts.odb
top_groute:    $(TOP)/7_groute.odb
top_route:     $(TOP)/7_route.odb
top_eco:       $(TOP)/8_eco.odb
top_final:     $(TOP)/9_final.odb

$(call top_stage,floorplan,2_floorplan,$(TOP)/1_synth.v,2_floorplan_size.rpt)
$(call top_stage,pdn,3_pdn,$(TOP)/2_floorplan.odb,)
$(call top_stage,scan,4_scan,$(TOP)/3_pdn.odb $(SCAN_TCL),4_scan.rpt)
$(call top_stage,place,5_place,$(TOP)/4_scan.odb,5_place_summary.rpt)
$(call top_stage,cts,6_cts,$(TOP)/5_place.odb flow/top_settings_route.tcl flow/route_common.tcl flow/top_clock_tree.tcl flow/top_scan_order.tcl $(SCAN_TCL),6_cts_summary.rpt)

# Routing runs the same scripts as the slice's, with the top's settings.
top_route_stage = $(eval $(call layout_stage,smp_top,$(TOP),$(TOP_SDC),$(1),$(2),flow/$(1).tcl,\
  $(3) flow/$(1).tcl flow/route_common.tcl flow/top_settings_route.tcl $(TOP_TCL) $(TOP_SDC) $(SLICE_VIEW_FILES),$(4)))

$(call top_stage,groute,7_groute,$(TOP)/6_cts.odb flow/route_common.tcl flow/top_settings_route.tcl $(LAYOUT_HOOKS),7_groute_summary.rpt)
$(call top_route_stage,route,7_route,$(TOP)/7_groute.odb,7_route_summary.rpt)
$(call top_stage,eco,8_eco,$(TOP)/7_route.odb flow/route_common.tcl flow/top_settings_route.tcl flow/top_clock_tree.tcl $(TOP_HOOKS),8_eco_summary.rpt)
$(eval $(call layout_stage,smp_top,$(TOP),$(TOP_SDC),final,9_final,flow/final.tcl,$(TOP)/8_eco.odb flow/final.tcl,))

# ---------------------------------------------------------------------------
# Early sign-off of the top
# ---------------------------------------------------------------------------
TOP_EARLY_OUT ?= $(BUILD)/signoff/smp_top.early

top_early: $(TOP)/5_place.odb
	signoff run signoff/smp_top.toml --early $(TOP)/5_place.def --out $(TOP_EARLY_OUT) -j $(THREADS)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
CHECK_STAGE ?= place

# $(call floorplan_check,level,def,settings,case)
define floorplan_check
	DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(TOP)/checks SDC_FILE=$(if $(filter smp_top,$(1)),$(TOP_SDC),$(SLICE_SDC)) \
	  SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(THREADS) CHECK_DEF=$(2) CHECK_STAGE=$(CHECK_STAGE) CHECK_SETTINGS=$(3) CHECK_CASE=$(4) \
	  $(LAYOUT) tests/check_floorplan.tcl
endef

check_floorplan: $(SLICE)/5_place.odb
	@mkdir -p $(TOP)/checks
	@$(call floorplan_check,smp_slice,$(SLICE)/5_place.def,$(SLICE_SETTINGS),) > $(TOP)/checks/slice.log 2>&1; \
	  status=$$?; sed -n '/^Floorplan targets/,$$p' $(TOP)/checks/slice.log; exit $$status

top_check_floorplan: $(TOP)/5_place.odb
	@mkdir -p $(TOP)/checks
	@$(call floorplan_check,smp_top,$(TOP)/5_place.def,$(TOP_SETTINGS),) > $(TOP)/checks/top.log 2>&1; \
	  status=$$?; sed -n '/^Floorplan targets/,$$p' $(TOP)/checks/top.log; exit $$status

# Each case breaks the placed slice or its settings, and the check must
# fail on the item that the case is named after.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check_floorplan_cases: $(SLICE)/5_place.odb
	@mkdir -p $(TOP)/checks
	@for case in $(FLOORPLAN_CASES); do \
	  item=$$(basename $$case .tcl | sed 's/^floorplan_//'); \
	  log=$(TOP)/checks/case_$$item.log; \
	  if $(call floorplan_check,smp_slice,$(SLICE)/5_place.def,$(SLICE_SETTINGS),$$case) > $$log 2>&1; then \
	    echo "FAIL  $$case: the check passed a broken layout"; exit 1; \
	  elif grep -q "^  FAIL  $$item " $$log; then \
	    echo "PASS  $$case: the check failed on $$item"; \
	  else \
	    echo "FAIL  $$case: the check did not fail on $$item"; tail -n 20 $$log; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Layout pictures for the documents
# ---------------------------------------------------------------------------
.PHONY: pictures

pictures: $(SLICE)/5_place.odb $(TOP)/5_place.odb $(SLICE_GDS) $(TOP)/9_final.gds
	@mkdir -p doc/images
	@$(call gds_picture,$(SLICE_GDS),doc/images/smp_slice_final.png,--width 800)
	@$(call gds_picture,$(TOP)/9_final.gds,doc/images/smp_top_final.png,--width 1600 --depth 1)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS= DEF_FILE=$(SLICE)/5_place.def RESOLUTION=0.25 \
	  IMAGE_FILE=doc/images/smp_slice_place.png QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS=$(SLICE_VIEWS)/smp_slice.lef DEF_FILE=$(TOP)/5_place.def RESOLUTION=0.6 \
	  IMAGE_FILE=doc/images/smp_top_place.png QT_QPA_PLATFORM=offscreen $(PICTURE) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS=$(SLICE_VIEWS)/smp_slice.lef DEF_FILE=$(TOP)/9_final.def RESOLUTION=0.6 \
	  IMAGE_FILE=doc/images/smp_top_clock.png QT_QPA_PLATFORM=offscreen $(PICTURE) flow/clock_picture.tcl

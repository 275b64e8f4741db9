# ===========================================================================
# targets.mk  Targets that sign-off does not measure
# ===========================================================================

TARGETS := $(BUILD)/targets

# The final layout of each level, and the sign-off runs whose parasitics and
# bench figures are read. Any database, DEF or netlist can stand in.
SLICE_TARGET_DESIGN ?= $(SLICE)/9_final.odb
TOP_TARGET_DESIGN   ?= $(BUILD)/smp_top/9_final.odb
SLICE_SIGNOFF       ?= $(BUILD)/signoff/smp_slice
TOP_SIGNOFF         ?= $(BUILD)/signoff/smp_top
SLICE_BENCH_REPORT  ?= $(SLICE_SIGNOFF)/report.json
TOP_BENCH_REPORT    ?= $(TOP_SIGNOFF)/report.json

SLICE_TARGETS := target_slvt_share_slice target_slice_utilization target_clock_slew_slice target_bench_figures_slice
TOP_TARGETS   := target_slvt_share_top target_channel_width target_clock_slew_top target_bench_figures_top \
                 target_hold_buffers target_release_pins

.PHONY: targets_slice targets_top targets_cases $(SLICE_TARGETS) $(TOP_TARGETS)

# Every check of a level runs, and the level fails if any of them does.
targets_slice:
	@$(MAKE) --no-print-directory -k $(SLICE_TARGETS)

targets_top:
	@$(MAKE) --no-print-directory -k $(TOP_TARGETS)

# $(call target_check,check,level,input,signoff)
target_check = LAYOUT="$(LAYOUT)" SLICE_VIEWS=$(SLICE_VIEWS) SIGNOFF_DIR=$(4) \
  tests/targets/run.sh $(1) $(2) $(3) $(TARGETS)/$(2)

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
target_slvt_share_slice:
	@$(call target_check,slvt_share,smp_slice,$(SLICE_TARGET_DESIGN),$(SLICE_SIGNOFF))

target_slice_utilization:
	@$(call target_check,slice_utilization,smp_slice,$(SLICE_TARGET_DESIGN),$(SLICE_SIGNOFF))

target_clock_slew_slice:
	@$(call target_check,clock_slew,smp_slice,$(SLICE_TARGET_DESIGN),$(SLICE_SIGNOFF))

target_bench_figures_slice:
	@$(call target_check,bench_figures,smp_slice,$(SLICE_BENCH_REPORT),$(SLICE_SIGNOFF))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
target_slvt_share_top:
	@$(call target_check,slvt_share,smp_top,$(TOP_TARGET_DESIGN),$(TOP_SIGNOFF))

target_channel_width:
	@$(call target_check,channel_width,smp_top,$(TOP_TARGET_DESIGN),$(TOP_SIGNOFF))

target_clock_slew_top:
	@$(call target_check,clock_slew,smp_top,$(TOP_TARGET_DESIGN),$(TOP_SIGNOFF))

target_bench_figures_top:
	@$(call target_check,bench_figures,smp_top,$(TOP_BENCH_REPORT),$(TOP_SIGNOFF))

target_hold_buffers:
	@$(call target_check,hold_buffers,smp_top,$(TOP_TARGET_DESIGN),$(TOP_SIGNOFF))

target_release_pins:
	@$(call target_check,release_pins,smp_top,$(TOP_TARGET_DESIGN),$(TOP_SIGNOFF))

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# The slice cases break the slice's layout and the top cases the top's
# layout and bench report, so they follow the variables above.
targets_cases:
	@LAYOUT="$(LAYOUT)" SLICE_VIEWS=$(SLICE_VIEWS) SIGNOFF_DIR= \
	  SLICE_TARGET_DESIGN=$(SLICE_TARGET_DESIGN) TOP_TARGET_DESIGN=$(TOP_TARGET_DESIGN) TOP_BENCH_REPORT=$(TOP_BENCH_REPORT) \
	  tests/targets/cases.sh $(TARGETS)/cases

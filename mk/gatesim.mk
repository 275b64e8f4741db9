# ===========================================================================
# gatesim.mk  Scan shift and four-state reset simulations of the netlists
# ===========================================================================

GATESIM_SLICE_NETLIST ?= $(BUILD)/smp_slice/9_final.v
GATESIM_TOP_NETLIST   ?= $(BUILD)/smp_top/9_final.v
GATESIM_SLICE_CHAINS  ?= $(BUILD)/smp_slice/4_scan_chains.tsv
GATESIM_TOP_CHAINS    ?= $(BUILD)/smp_top/6_cts_scan_chains.tsv
SCAN_SHIFT_DIR        ?= $(BUILD)/scan_shift
FOUR_STATE_DIR        ?= $(BUILD)/four_state

.PHONY: netlist_sims scan_shift_slice scan_shift_top scan_shift_cases \
        four_state_slice four_state_top four_state_cases

# Both checks on both levels, and the cases that must fail them
netlist_sims: scan_shift_slice scan_shift_top four_state_slice four_state_top scan_shift_cases four_state_cases

# ---------------------------------------------------------------------------
# Cell and bank models
# ---------------------------------------------------------------------------
# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so copies of those models under their names stand in, made in
# the build folder at run time.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(PLATFORM_DIR)/verilog/stdcell/empty.v
BANK_MODELS     := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

gatesim_models = $(1)/cells/asap7_R.v $(1)/cells/asap7_L.v $(1)/cells/asap7_SL.v $(BANK_MODELS)

%/cells/asap7_R.v %/cells/asap7_L.v %/cells/asap7_SL.v: $(KIT_CELL_MODELS)
	@mkdir -p $*/cells
	@cat $(KIT_CELL_MODELS) > $*/cells/asap7_R.v
	@for flavour in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $*/cells/asap7_R.v > $*/cells/asap7_$$flavour.v; \
	done

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# $(call scan_shift_run,level,folder,case)
scan_shift_run = OUT_DIR=$(2) \
  SLICE_NETLIST=$(GATESIM_SLICE_NETLIST) SLICE_CHAINS=$(GATESIM_SLICE_CHAINS) \
  TOP_NETLIST=$(GATESIM_TOP_NETLIST) TOP_CHAINS=$(GATESIM_TOP_CHAINS) \
  MODELS="$(call gatesim_models,$(SCAN_SHIFT_DIR))" \
  SIM_COMMAND="$(call gatesim,scan_shift_tb,$(2)/files.f)" \
  bash tests/scan_shift/scan_shift.sh $(1) $(3)

scan_shift_slice: $(call gatesim_models,$(SCAN_SHIFT_DIR))
	@$(call scan_shift_run,smp_slice,$(SCAN_SHIFT_DIR)/slice,)

scan_shift_top: $(call gatesim_models,$(SCAN_SHIFT_DIR))
	@$(call scan_shift_run,smp_top,$(SCAN_SHIFT_DIR)/top,)

# Two links crossed in a copy of each level's netlist must fail the chain
# check, a late scan_en must fail scan_en_settled, and a reset pulse in
# mid-shift must fail resets_held.
scan_shift_cases: $(call gatesim_models,$(SCAN_SHIFT_DIR))
	@$(call scan_shift_run,smp_slice,$(SCAN_SHIFT_DIR)/slice_swapped,swapped)
	@$(call scan_shift_run,smp_top,$(SCAN_SHIFT_DIR)/top_swapped,swapped)
	@$(call scan_shift_run,smp_slice,$(SCAN_SHIFT_DIR)/slice_scan_en_late,scan_en_late)
	@$(call scan_shift_run,smp_top,$(SCAN_SHIFT_DIR)/top_scan_en_late,scan_en_late)
	@$(call scan_shift_run,smp_slice,$(SCAN_SHIFT_DIR)/slice_reset_pulse,reset_pulse)
	@$(call scan_shift_run,smp_top,$(SCAN_SHIFT_DIR)/top_reset_pulse,reset_pulse)

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
# $(call four_state_run,level,folder,case)
four_state_run = OUT_DIR=$(2) \
  SLICE_NETLIST=$(GATESIM_SLICE_NETLIST) TOP_NETLIST=$(GATESIM_TOP_NETLIST) \
  MODELS="$(call gatesim_models,$(FOUR_STATE_DIR))" \
  SIM_COMMAND="$(call gatesim,four_state_$(1:smp_%=%)_tb,$(2)/files.f)" \
  bash tests/four_state/four_state.sh $(1) $(3)

four_state_slice: $(call gatesim_models,$(FOUR_STATE_DIR))
	@$(call four_state_run,smp_slice,$(FOUR_STATE_DIR)/slice,)

four_state_top: $(call gatesim_models,$(FOUR_STATE_DIR))
	@$(call four_state_run,smp_top,$(FOUR_STATE_DIR)/top,)

# A core reset that no clock edge sees must fail the check on rst_n's outputs.
four_state_cases: $(call gatesim_models,$(FOUR_STATE_DIR))
	@$(call four_state_run,smp_slice,$(FOUR_STATE_DIR)/slice_short_reset,short_reset)
	@$(call four_state_run,smp_top,$(FOUR_STATE_DIR)/top_short_reset,short_reset)

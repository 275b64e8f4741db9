# ===========================================================================
# flat.mk  Flat timing of the top with its eight slices
# ===========================================================================

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
FLAT_STAGE   ?= final
FLAT_DIR     ?= $(BUILD)/flat/$(FLAT_STAGE)
FLAT_MODES   ?= func shift bist
FLAT_CORNERS ?= SS FF
FLAT_PATHS   ?= 5
# Hold slack that the fast corner must keep, in ps; other corners keep 0
FLAT_HOLD_MARGIN_FF ?= 5

FLAT_TOP   := smp_top
FLAT_SLICE := smp_slice

FLAT_SDC_func  ?= sdc/smp_top_func.sdc
FLAT_SDC_shift ?= sdc/smp_top_shift.sdc
FLAT_SDC_bist  ?= sdc/smp_top_bist.sdc

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------
# The final stage times the whole sign-off runs' netlists with their
# extracted parasitics and propagated clocks. The placed stage serves before
# the levels are routed, with estimated wires and ideal clocks. CORNER in a
# parasitics path stands for the corner of the run.
FLAT_TOP_OUT   ?= $(BUILD)/signoff/smp_top
FLAT_SLICE_OUT ?= $(BUILD)/signoff/smp_slice
FLAT_ESTIMATES ?= $(BUILD)/flat/estimated

ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP_OUT)/parasitics/CORNER.spef
FLAT_SLICE_SPEF    ?= $(FLAT_SLICE_OUT)/parasitics/CORNER.spef
FLAT_CLOCKS        ?= propagated
FLAT_PARASITICS    ?= extracted
else ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST   ?= $(BUILD)/smp_top/5_place.v
FLAT_SLICE_NETLIST ?= $(BUILD)/smp_slice/5_place.v
FLAT_TOP_SPEF      ?= $(FLAT_ESTIMATES)/smp_top.spef
FLAT_SLICE_SPEF    ?= $(FLAT_ESTIMATES)/smp_slice.spef
FLAT_CLOCKS        ?= ideal
FLAT_PARASITICS    ?= estimated
else
$(error FLAT_STAGE is final or placed, not $(FLAT_STAGE))
endif

# The whole sign-off runs are started by hand, so a missing output stops
# here with the way to make it.
$(FLAT_TOP_OUT)/% $(FLAT_SLICE_OUT)/%:
	@echo "$@ is missing. The whole sign-off run of its level writes it."
	@exit 1

# Wires estimated from the placed database beside each netlist. The
# netlist stands for the database, so that this rule never starts a layout
# stage.
$(FLAT_ESTIMATES)/smp_top.spef: $(FLAT_TOP_NETLIST) tests/flat_timing/estimate.tcl
	@mkdir -p $(@D)
	@ESTIMATE_DB=$(<:.v=.odb) ESTIMATE_SPEF=$@ THREADS=$(THREADS) \
	  $(LAYOUT) tests/flat_timing/estimate.tcl > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

$(FLAT_ESTIMATES)/smp_slice.spef: $(FLAT_SLICE_NETLIST) tests/flat_timing/estimate.tcl
	@mkdir -p $(@D)
	@ESTIMATE_DB=$(<:.v=.odb) ESTIMATE_SPEF=$@ THREADS=$(THREADS) \
	  $(LAYOUT) tests/flat_timing/estimate.tcl > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

# ---------------------------------------------------------------------------
# One session for each mode and corner
# ---------------------------------------------------------------------------
# $(call flat_run,mode,corner)
define flat_run
$(FLAT_DIR)/$(1)/$(2)/summary.tsv: tests/flat_timing/flat_timing.tcl $(FLAT_SDC_$(1)) \
    $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(subst CORNER,$(2),$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF))
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) at $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(FLAT_SLICE_SPEF)) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_PATHS=$(FLAT_PATHS) \
	  FLAT_HOLD_MARGIN=$(if $(filter FF,$(2)),$(FLAT_HOLD_MARGIN_FF),0) \
	  FLAT_REPORTS=$$(@D) THREADS=$(THREADS) \
	  $(LAYOUT) tests/flat_timing/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 || { tail -n 30 $$(@D)/flat_timing.log; exit 1; }
	@test -s $$@ || { echo "flat timing: $(1) at $(2) wrote no summary"; tail -n 30 $$(@D)/flat_timing.log; exit 1; }
endef

FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)/summary.tsv))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

.PHONY: flat_timing flat_timing_case flat_timing_hold_case

# Sessions run one after another, so that THREADS holds under make -j.
.NOTPARALLEL: flat_timing

flat_timing: $(FLAT_SUMMARIES)
	@tclsh tests/flat_timing/summarize.tcl $(FLAT_DIR) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# ---------------------------------------------------------------------------
# Case that must fail on slack
# ---------------------------------------------------------------------------
# The top's functional constraints with the core clock at FLAT_CASE_PERIOD
# ps. The run must end with negative setup slack, and the target passes
# only then.
FLAT_CASE_DIR    ?= $(FLAT_DIR)/case
FLAT_CASE_PERIOD ?= 500
FLAT_CASE_SDC    := $(FLAT_CASE_DIR)/smp_top_func_tight.sdc

flat_timing_case:
	@mkdir -p $(FLAT_CASE_DIR)
	@sed -E 's/^(create_clock -name clk +-period )1000 /\1$(FLAT_CASE_PERIOD) /' sdc/smp_top_func.sdc > $(FLAT_CASE_SDC)
	@grep -Eq '^create_clock -name clk +-period $(FLAT_CASE_PERIOD) ' $(FLAT_CASE_SDC) || \
	  { echo "FAIL  flat_timing_case: no 1000 ps core clock to tighten in sdc/smp_top_func.sdc"; exit 1; }
	@rm -rf $(FLAT_CASE_DIR)/func
	@if $(MAKE) --no-print-directory flat_timing FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_CASE_DIR) \
	    FLAT_MODES=func FLAT_CORNERS=SS FLAT_SDC_func=$(FLAT_CASE_SDC) > $(FLAT_CASE_DIR)/make.log 2>&1; then \
	  cat $(FLAT_CASE_DIR)/make.log; \
	  echo "FAIL  flat_timing_case: flat timing passed a $(FLAT_CASE_PERIOD) ps core clock"; exit 1; \
	elif awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } \
	    NR == 2 && $$column["verdict"] == "FAIL" && $$column["reasons"] ~ /setup/ && $$column["setup_wns"] < 0 { found = 1 } \
	    END { exit !found }' $(FLAT_CASE_DIR)/func/SS/summary.tsv 2>/dev/null; then \
	  grep -E '^(func|FLAT)' $(FLAT_CASE_DIR)/make.log; \
	  echo "PASS  flat_timing_case: flat timing failed on setup slack at a $(FLAT_CASE_PERIOD) ps core clock"; \
	else \
	  tail -n 30 $(FLAT_CASE_DIR)/make.log; \
	  echo "FAIL  flat_timing_case: flat timing failed, but not on setup slack"; exit 1; \
	fi

# The same run of func at FF with a hold margin over any hold slack of the
# design must fail on hold, which shows that the margin is applied.
FLAT_HOLD_CASE_DIR    ?= $(FLAT_DIR)/hold_case
FLAT_HOLD_CASE_MARGIN ?= 500

flat_timing_hold_case:
	@mkdir -p $(FLAT_HOLD_CASE_DIR)
	@rm -rf $(FLAT_HOLD_CASE_DIR)/func
	@if $(MAKE) --no-print-directory flat_timing FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_HOLD_CASE_DIR) \
	    FLAT_MODES=func FLAT_CORNERS=FF FLAT_HOLD_MARGIN_FF=$(FLAT_HOLD_CASE_MARGIN) > $(FLAT_HOLD_CASE_DIR)/make.log 2>&1; then \
	  cat $(FLAT_HOLD_CASE_DIR)/make.log; \
	  echo "FAIL  flat_timing_hold_case: flat timing passed with $(FLAT_HOLD_CASE_MARGIN) ps of hold margin at FF"; exit 1; \
	elif awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } \
	    NR == 2 && $$column["verdict"] == "FAIL" && $$column["reasons"] ~ /hold/ { found = 1 } \
	    END { exit !found }' $(FLAT_HOLD_CASE_DIR)/func/FF/summary.tsv 2>/dev/null; then \
	  grep -E '^(func|FLAT)' $(FLAT_HOLD_CASE_DIR)/make.log; \
	  echo "PASS  flat_timing_hold_case: flat timing failed on hold with $(FLAT_HOLD_CASE_MARGIN) ps of margin at FF"; \
	else \
	  tail -n 30 $(FLAT_HOLD_CASE_DIR)/make.log; \
	  echo "FAIL  flat_timing_hold_case: flat timing failed, but not on hold"; exit 1; \
	fi


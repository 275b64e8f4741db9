# ===========================================================================
# power.mk  Full-load, idle and two-of-eight power, and bank power
# ===========================================================================

POWER_DIR ?= $(or $(BUILD),build)/power

# Netlists and parasitics of sign-off's runs. Before routing, POWER_STAGE=placed
# takes the placed netlists without SPEF, so the figures carry pin loads alone.
POWER_STAGE ?= final
ifeq ($(POWER_STAGE),placed)
POWER_TOP_NETLIST     ?= $(or $(BUILD),build)/smp_top/5_place.v
POWER_SLICE_NETLIST   ?= $(or $(BUILD),build)/smp_slice/5_place.v
POWER_TOP_SPEF        ?=
POWER_SLICE_SPEF      ?=
endif
POWER_SIGNOFF         ?= $(or $(BUILD),build)/signoff
POWER_TOP_NETLIST     ?= $(POWER_SIGNOFF)/smp_top/layout/final.v
POWER_SLICE_NETLIST   ?= $(POWER_SIGNOFF)/smp_slice/layout/final.v
POWER_TOP_SPEF        ?= $(POWER_SIGNOFF)/smp_top/parasitics/TT.spef
POWER_SLICE_SPEF      ?= $(POWER_SIGNOFF)/smp_slice/parasitics/TT.spef
POWER_TOP_REGISTERS   ?= $(or $(BUILD),build)/smp_top/1_synth.registers.tsv
POWER_SLICE_REGISTERS ?= $(or $(BUILD),build)/smp_slice/1_synth.registers.tsv
POWER_SDC             ?= sdc/smp_top_func.sdc
POWER_CORNER          ?= TT

# ---------------------------------------------------------------------------
# Windows, limits and bank power
# ---------------------------------------------------------------------------
# The first window is full load, the window of sign-off's power check, which
# the [power] table of the top's sign-off configuration gives. It must lie
# inside the phase that the workload run marks with two figures. The partial
# loads run between two figures that their runs print. The limits are shares
# of full load.
POWER_WINDOWS             := workload idle two_of_eight
POWER_TOP_CONFIG          ?= signoff/smp_top.toml
POWER_SLICE_CONFIG        ?= signoff/smp_slice.toml
POWER_PHASE               := full_load_from_ns full_load_to_ns
POWER_WINDOW_workload      = --config $(POWER_TOP_CONFIG) --phase $(POWER_PHASE)
POWER_WINDOW_idle          = --figures idle_from_ns idle_to_ns
POWER_WINDOW_two_of_eight  = --figures busy_from_ns busy_to_ns
POWER_LIMITS              := idle 15 two_of_eight 40
POWER_MACRO_MW            := fakeram7_256x32=1.5 fakeram_256x64=2.5
POWER_MACRO_LIBS          := $(foreach macro,fakeram7_256x32 fakeram_256x64,$(macro)=$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
POWER_CASE_FILE           := tests/cases/power_idle_full_load.tsv
POWER_WINDOW_CASE         := tests/cases/power_window_outside.toml
POWER_BANK_CASE           := tests/cases/power_bank_full_duty.toml

POWER_SOURCES := designs/smp_top.json tests/power/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.sv)
POWER_NETLISTS := $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(POWER_TOP_REGISTERS) $(POWER_SLICE_REGISTERS)

.PHONY: power_figures power_case power_banks

# ---------------------------------------------------------------------------
# RTL activity
# ---------------------------------------------------------------------------
# The top bench as sign-off lists it, the cell and bank models, and the
# window tracer as a second root
$(POWER_DIR)/files.f: $(POWER_SOURCES)
	@mkdir -p $(@D)
	@{ ls tb/models/*.sv; \
	   python3 -c 'import json; d = json.load(open("designs/smp_top.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	   echo tests/power/activity_window.sv; } > $@

$(POWER_DIR)/obj/activity: $(POWER_DIR)/files.f
	@echo "simulation: building the top bench with activity tracing"
	$(ACTIVITY_BUILD) --timescale 1ns/1ps -Itb -Imodel -Irtl -f $< --Mdir $(POWER_DIR)/obj -o activity \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

# A first run gives the window, a second traces it and stops at its end.
# $(call trace_window,binary,folder,run,window arguments,trace)
define trace_window
	@echo "simulation: $(3) run"
	@$(1) +test=$(3) +period_ns=1 > $(2)/$(3).bench.log 2>&1 || true
	@grep -qx "BENCH PASS" $(2)/$(3).bench.log || { tail -n 20 $(2)/$(3).bench.log; echo "Error: the $(3) run failed"; exit 1; }
	@python3 tests/power/window.py --log $(2)/$(3).bench.log $(4) > $(2)/$(3).window
	@read from to < $(2)/$(3).window; \
	echo "simulation: $(3) traced from $$from ns to $$to ns"; \
	$(1) +test=$(3) +period_ns=1 +activity=$(5) +activity_from_ns=$$from +activity_to_ns=$$to \
	  > $(2)/$(3).trace.log 2>&1 || { tail -n 20 $(2)/$(3).trace.log; rm -f $(5); exit 1; }
	@grep -q "^ACTIVITY window_ns" $(2)/$(3).trace.log || { echo "Error: the $(3) trace has no window"; rm -f $(5); exit 1; }
endef

$(POWER_DIR)/%.rtl.saif: $(POWER_DIR)/obj/activity $(POWER_TOP_CONFIG) tests/power/window.py
	$(call trace_window,$(POWER_DIR)/obj/activity,$(POWER_DIR),$*,$(POWER_WINDOW_$*),$@)

# ---------------------------------------------------------------------------
# Activity on the netlists
# ---------------------------------------------------------------------------
# The digest changes with the netlists' names as well as their contents.
$(POWER_DIR)/.digest/netlists: $(POWER_NETLISTS) FORCE
	$(call update_digest,$(POWER_NETLISTS))

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.rtl.saif $(POWER_DIR)/.digest/netlists tests/power/activity_map.py
	@echo "activity: $* on $(POWER_TOP_NETLIST) and $(POWER_SLICE_NETLIST)"
	@python3 tests/power/activity_map.py --rtl-saif $< \
	  --from-ns $$(awk '$$1 == "ACTIVITY" { print $$3 }' $(POWER_DIR)/$*.trace.log) \
	  --top-netlist $(POWER_TOP_NETLIST) --top-registers $(POWER_TOP_REGISTERS) \
	  --slice-netlist $(POWER_SLICE_NETLIST) --slice-registers $(POWER_SLICE_REGISTERS) \
	  --bank-duty $(POWER_DIR)/$*.banks.tsv $(addprefix --macro-mw ,$(POWER_MACRO_MW)) \
	  --output $@ > $(POWER_DIR)/$*.map.log 2>&1 || { cat $(POWER_DIR)/$*.map.log; rm -f $@; exit 1; }
	@sed -n '/^registers/p; /^top input/p' $(POWER_DIR)/$*.map.log

.SECONDARY: $(POWER_WINDOWS:%=$(POWER_DIR)/%.rtl.saif) $(POWER_WINDOWS:%=$(POWER_DIR)/%.saif)

# ---------------------------------------------------------------------------
# Bank power of the slice
# ---------------------------------------------------------------------------
# The slice's sign-off power comes from its own bench, so the duty of its
# banks is traced in that bench's workload over the window of the slice's
# sign-off configuration, and held against the bank power given there.
POWER_SLICE_DIR     := $(POWER_DIR)/slice
POWER_SLICE_SOURCES := designs/smp_slice.json tests/power/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)

$(POWER_SLICE_DIR)/files.f: $(POWER_SLICE_SOURCES)
	@mkdir -p $(@D)
	@{ ls tb/models/*.sv; \
	   python3 -c 'import json; d = json.load(open("designs/smp_slice.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	   echo tests/power/activity_window.sv; } > $@

$(POWER_SLICE_DIR)/obj/activity: $(POWER_SLICE_DIR)/files.f
	@echo "simulation: building the slice bench with activity tracing"
	$(ACTIVITY_BUILD) --timescale 1ns/1ps -DACTIVITY_SCOPE=smp_slice_tb.dut -Itb -Imodel -Irtl -f $< \
	  --Mdir $(POWER_SLICE_DIR)/obj -o activity > $(POWER_SLICE_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_SLICE_DIR)/build.log; exit 1; }

$(POWER_SLICE_DIR)/workload.rtl.saif: $(POWER_SLICE_DIR)/obj/activity $(POWER_SLICE_CONFIG) tests/power/window.py
	$(call trace_window,$(POWER_SLICE_DIR)/obj/activity,$(POWER_SLICE_DIR),workload,--config $(POWER_SLICE_CONFIG) --phase $(POWER_PHASE),$@)

# $(call bank_power,configuration)
define bank_power
	python3 tests/power/bank_duty.py --rtl-saif $(POWER_SLICE_DIR)/workload.rtl.saif \
	  --from-ns $$(awk '$$1 == "ACTIVITY" { print $$3 }' $(POWER_SLICE_DIR)/workload.trace.log) \
	  --slice-netlist $(POWER_SLICE_NETLIST) --bank-duty $(POWER_SLICE_DIR)/workload.banks.tsv \
	  $(addprefix --macro-mw ,$(POWER_MACRO_MW)) $(addprefix --liberty ,$(POWER_MACRO_LIBS)) --config $(1)
endef

power_banks: $(POWER_SLICE_DIR)/workload.rtl.saif $(POWER_SLICE_NETLIST) tests/power/bank_duty.py
	@$(call bank_power,$(POWER_SLICE_CONFIG))

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# $(call power_run,output folder,case file)
define power_run
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) POWER_DIR=$(POWER_DIR) POWER_OUT=$(1) POWER_CASE=$(2) \
	  POWER_CORNER=$(POWER_CORNER) POWER_WINDOWS="$(POWER_WINDOWS)" POWER_LIMITS="$(POWER_LIMITS)" \
	  POWER_SDC=$(POWER_SDC) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_SLICE_NETLIST=$(POWER_SLICE_NETLIST) \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) \
	  $(LAYOUT) tests/power/power.tcl
endef

power_figures: $(POWER_WINDOWS:%=$(POWER_DIR)/%.saif) tests/power/power.tcl
	@$(call power_run,$(POWER_DIR),) > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  sed -n '/^bank enable duty/,$$p' $(POWER_DIR)/workload.map.log; \
	  sed -n '/^Note:/p; /^Standard-cell power/,$$p' $(POWER_DIR)/power.log; exit $$status

# The idle window given full-load activity must fail its limit, a full-load
# window that reaches into the first loads must be refused, and so must bank
# power at full duty.
power_case: $(POWER_WINDOWS:%=$(POWER_DIR)/%.saif) tests/power/power.tcl $(POWER_CASE_FILE) \
  $(POWER_SLICE_DIR)/workload.rtl.saif $(POWER_WINDOW_CASE) $(POWER_BANK_CASE)
	@mkdir -p $(POWER_DIR)/case
	@if python3 tests/power/window.py --log $(POWER_DIR)/workload.bench.log --config $(POWER_WINDOW_CASE) \
	  --phase $(POWER_PHASE) > $(POWER_DIR)/case/window.log 2>&1; then \
	  echo "FAIL  $(POWER_WINDOW_CASE): the window check took a window outside the full-load phase"; exit 1; \
	elif grep -q "^Error: the window .* is not inside the phase" $(POWER_DIR)/case/window.log; then \
	  echo "PASS  $(POWER_WINDOW_CASE): the window check refused it"; sed -n '/^Error/p' $(POWER_DIR)/case/window.log; \
	else \
	  echo "FAIL  $(POWER_WINDOW_CASE): the window check failed for another reason"; cat $(POWER_DIR)/case/window.log; exit 1; \
	fi
	@if $(call bank_power,$(POWER_BANK_CASE)) > $(POWER_DIR)/case/banks.log 2>&1; then \
	  echo "FAIL  $(POWER_BANK_CASE): the bank check took bank power at full duty"; exit 1; \
	elif grep -q "^Error: .* gives macro_mw\..* mW, measured" $(POWER_DIR)/case/banks.log; then \
	  echo "PASS  $(POWER_BANK_CASE): the bank check refused it"; sed -n '/^Error/p' $(POWER_DIR)/case/banks.log; \
	else \
	  echo "FAIL  $(POWER_BANK_CASE): the bank check failed for another reason"; tail -n 20 $(POWER_DIR)/case/banks.log; exit 1; \
	fi
	@if $(call power_run,$(POWER_DIR)/case,$(POWER_CASE_FILE)) > $(POWER_DIR)/case/power.log 2>&1; then \
	  echo "FAIL  $(POWER_CASE_FILE): the check passed full-load activity as idle"; exit 1; \
	elif grep -q "^idle .* FAIL *$$" $(POWER_DIR)/case/power.log; then \
	  echo "PASS  $(POWER_CASE_FILE): the check failed on the idle window"; \
	  grep "^idle " $(POWER_DIR)/case/power.log; \
	else \
	  echo "FAIL  $(POWER_CASE_FILE): the check did not fail on the idle window"; tail -n 20 $(POWER_DIR)/case/power.log; exit 1; \
	fi

# ===========================================================================
# bench_units.mk  Slice bench with the RTL at other time units
# ===========================================================================

UNITS_DIR   ?= $(or $(BUILD),build)/bench_units
UNITS_TEST  := +test=ring +period_ns=1

UNITS_SOURCES := designs/smp_slice.json tb/smp_slice_tb.sv $(wildcard rtl/*.sv tb/models/*.sv model/*.sv)

# Cases of bench_unit_case, each in tests/cases/, with the block whose
# assertion it breaks and that assertion's message
UNITS_CASES := ring_stop_request_moves slice_regs_response_moves

UNITS_BLOCK_ring_stop_request_moves     := ring stop
UNITS_MESSAGE_ring_stop_request_moves   := ring stop request fields changed while regs_req was raised
UNITS_BLOCK_slice_regs_response_moves   := slice register
UNITS_MESSAGE_slice_regs_response_moves := register response changed while ring_ack was raised

UNITS_CASE_BENCHES := $(UNITS_CASES:%=$(UNITS_DIR)/us/%/obj/bench)

.PHONY: bench_time_unit bench_unit_case

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------
# $(call units_files,RTL folder) lists the cell and bank models, the slice
# as the design lists it, read from the given folder, and the bench.
define units_files
	@mkdir -p $(@D)
	@{ ls tb/models/*.sv; \
	   python3 -c 'import json; d = json.load(open("designs/smp_slice.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	   | sed 's|^rtl/|$(1)/|'; } > $@
endef

# $(call units_build,time unit,RTL folder,target name)
define units_build
	@echo "simulation: building the slice bench with the RTL at $(1)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call bench_build,$(1),tb model $(2),$<,$(@D)) \
	  > $(@D)/../build.log 2>&1 || { tail -n 30 $(@D)/../build.log; echo "FAIL  $(3): the slice bench did not build"; exit 1; }
endef

$(UNITS_DIR)/ps/files.f: $(UNITS_SOURCES)
	$(call units_files,rtl)

$(UNITS_DIR)/ps/obj/bench: $(UNITS_DIR)/ps/files.f
	$(call units_build,1ps,rtl,bench_time_unit)

# Each case takes its own copy of the RTL with its patch applied
$(UNITS_CASES:%=$(UNITS_DIR)/us/%/rtl/.patched): $(UNITS_DIR)/us/%/rtl/.patched: $(UNITS_SOURCES) tests/cases/%.patch
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp rtl/*.sv $(@D)/
	@patch -s -p2 -d $(@D) < tests/cases/$*.patch || { echo "FAIL  bench_unit_case: tests/cases/$*.patch does not apply"; exit 1; }
	@touch $@

$(UNITS_CASES:%=$(UNITS_DIR)/us/%/files.f): $(UNITS_DIR)/us/%/files.f: $(UNITS_DIR)/us/%/rtl/.patched
	$(call units_files,$(UNITS_DIR)/us/$*/rtl)

$(UNITS_CASE_BENCHES): $(UNITS_DIR)/us/%/obj/bench: $(UNITS_DIR)/us/%/files.f
	$(call units_build,1us,$(UNITS_DIR)/us/$*/rtl,bench_unit_case)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# $(call units_run,folder,start) runs the ring test from one start. A run
# passes when it prints BENCH PASS, with no error and a clean exit.
define units_run
	$(1)/obj/bench $(UNITS_TEST) $(BENCH_START_$(2)) > $(1)/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1)/$(2).log && ! grep -q "$(BENCH_ERROR)\|BENCH FAIL" $(1)/$(2).log; \
	then echo "  $(2)  pass"; \
	else echo "  $(2)  fail (exit $$status): $$(grep -m1 "$(BENCH_ERROR)\|BENCH FAIL\|ERROR" $(1)/$(2).log)"; failed="$$failed $(2)"; fi;
endef

# Every start must pass with the RTL at 1 ps, since each assertion must stay
# off until the first reset of its slice has acted.
bench_time_unit: $(UNITS_DIR)/ps/obj/bench
	@echo "simulation: ring test with the RTL at 1 ps from $(words $(BENCH_STARTS)) starts"
	@failed=""; \
	$(foreach start,$(BENCH_STARTS),$(call units_run,$(UNITS_DIR)/ps,$(start))) \
	if [ -z "$$failed" ]; then echo "PASS  bench_time_unit: every start passed"; \
	else echo "FAIL  bench_time_unit: failed from$$failed"; exit 1; fi

# $(call units_case,case) runs the ring test on the case's RTL from every
# start, and counts the case as missed unless each run stops on the block's
# assertion.
define units_case
	echo "simulation: ring test with the RTL at 1 us and tests/cases/$(1).patch"; \
	$(foreach start,$(BENCH_STARTS),$(call units_run,$(UNITS_DIR)/us/$(1),$(start))) \
	starts=""; \
	for start in $(BENCH_STARTS); do \
	  grep -q "$(BENCH_ERROR).*$(UNITS_MESSAGE_$(1))" $(UNITS_DIR)/us/$(1)/$$start.log || starts="$$starts $$start"; \
	done; \
	if [ -z "$$starts" ]; then echo "PASS  bench_unit_case: the $(UNITS_BLOCK_$(1)) assertion fired from every start"; \
	else echo "FAIL  bench_unit_case: no $(UNITS_BLOCK_$(1)) assertion from$$starts"; missed="$$missed $(1)"; fi;
endef

# With a response or request loaded while its handshake is raised, every
# start must stop on that block's assertion, at 1 us as well.
bench_unit_case: $(UNITS_CASE_BENCHES)
	@missed=""; \
	$(foreach case,$(UNITS_CASES),$(call units_case,$(case))) \
	[ -z "$$missed" ] || exit 1

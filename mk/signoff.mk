# ===========================================================================
# signoff.mk  Both levels from RTL to GDS, sign-off and own checks
# ===========================================================================

SIGNOFF_DIR ?= $(BUILD)/signoff

.PHONY: signoff layout_all own_checks bump_sources

# The slice is built and signed off first; the top is placed on the routed
# slice's views.
layout_all:
	$(MAKE) final slice_gds
	$(MAKE) top_final top_gds SLICE_DB=$(SLICE)/9_final.odb
	$(MAKE) bump_sources SLICE_DB=$(SLICE)/9_final.odb

# The top's supply feed points follow its power grid; the committed file is
# written again, so a change shows in the checkout.
bump_sources: $(BUILD)/smp_top/3_pdn.odb
	python3 flow/bump_sources.py $(BUILD)/smp_top/reports/3_pdn_bumps.csv signoff/smp_top.bumps.toml

own_checks:
	$(MAKE) targets_slice targets_top targets_cases
	$(MAKE) scan_shift_slice scan_shift_top scan_shift_cases
	$(MAKE) four_state_slice four_state_top four_state_cases
	$(MAKE) bench_time_unit bench_unit_case
	$(MAKE) flat_timing flat_timing_case flat_timing_hold_case
	$(MAKE) power_figures power_banks power_case
	$(MAKE) gds_case SLICE_DB=$(SLICE)/9_final.odb

# SIGNOFF_FLAGS passes more options to both whole runs: --release for the
# release bars, --record to renew runs/signoff.csv. The hand-off views are
# built before the top's run, which holds the committed views equal to them.
SIGNOFF_FLAGS ?=

signoff: layout_all
	$(MAKE) handoff
	signoff run signoff/smp_slice.toml --out $(SIGNOFF_DIR)/smp_slice -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/smp_top.toml --out $(SIGNOFF_DIR)/smp_top -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) own_checks

# ---------------------------------------------------------------------------
# Static IR maps from the sign-off runs
# ---------------------------------------------------------------------------
.PHONY: ir_pictures

ir_pictures:
	@mkdir -p doc/images
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_DIR)/smp_slice/ir/VDD.voltage.csv doc/images/smp_slice_ir_vdd.png 0.7 --width 480
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_DIR)/smp_slice/ir/VSS.voltage.csv doc/images/smp_slice_ir_vss.png 0.7 --ground --width 480
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_DIR)/smp_top/ir/VDD.voltage.csv doc/images/smp_top_ir_vdd.png 0.7 --step 2 --width 1600
	$(PYTHON_EXE) flow/ir_picture.py $(SIGNOFF_DIR)/smp_top/ir/VSS.voltage.csv doc/images/smp_top_ir_vss.png 0.7 --ground --step 2 --width 1600

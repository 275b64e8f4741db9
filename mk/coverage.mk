# ===========================================================================
# coverage.mk  Line and branch coverage of both levels
# ===========================================================================

.PHONY: coverage coverage_slice coverage_top

coverage: coverage_slice coverage_top

coverage_slice:
	signoff run signoff/smp_slice.toml --only coverage --out $(BUILD)/coverage/slice -j $(THREADS)

coverage_top:
	signoff run signoff/smp_top.toml --only coverage --out $(BUILD)/coverage/top -j $(THREADS)

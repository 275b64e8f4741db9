# ===========================================================================
# eco.mk  Release 1.1 late change on the routed release 1.0 top
# ===========================================================================

ECO         := $(BUILD)/smp_top_eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(ECO_SRC)/rtl/smp_pkg.sv $(filter-out $(ECO_SRC)/rtl/smp_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_BENCH   := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(shell find tb -type f -name '*.sv*'))

.PHONY: eco_sources eco_synth eco_layout eco_gds eco_all

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# rtl/ and tb/ stay as release 1.0 has them. The change is applied to a copy,
# which the ECO's synthesis, sign-off and bench read.
eco_sources: $(ECO_SRC)/.patched

$(ECO)/.digest/sources: $(wildcard rtl/*.sv) $(shell find tb -type f) $(ECO_PATCHES) FORCE
	$(update_digest)

$(ECO_SRC)/.patched: $(ECO)/.digest/sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  echo "patch: $$file"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; \
	done
	@touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/.patched ;

# ===========================================================================
# top_eco.mk  Release 1.1 late change on the routed release 1.0 top
# ===========================================================================

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(ECO_SRC)/rtl/smp_pkg.sv $(filter-out $(ECO_SRC)/rtl/smp_pkg.sv,$(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_BENCH   := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(shell find tb -type f -name '*.sv*'))

.PHONY: eco_sources eco_synth eco_layout eco_gds

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# rtl/ and tb/ stay as release 1.0 has them. The change is applied to a copy,
# which the ECO's synthesis, sign-off and bench read.
eco_sources: $(ECO_SRC)/.patched

$(ECO)/.digest/sources: $(wildcard rtl/*.sv) $(sort $(shell find tb -type f)) $(ECO_PATCHES) FORCE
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

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The reference for the ECO's equivalence check. The layout does not take
# this netlist: the ECO edits the release 1.0 top by script.
eco_synth: $(ECO)/1_synth.v

$(ECO)/.digest/synth: $(ECO_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call update_digest,$(SYNTH_SETTINGS))

$(ECO)/1_synth.v: $(ECO)/.digest/synth
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "synthesis: smp_top with the ECO's RTL"
	@DESIGN=smp_top SYNTH_DIR=$(ECO) REPORT_DIR=$(ECO)/reports SDC_FILE=$(TOP_SDC) \
	  RTL_FILES="$(ECO_RTL)" SYNTH_BLACKBOXES=smp_slice MACROS= THREADS=$(FLOW_THREADS) \
	  $(SYNTHESIZE) > $(ECO)/logs/1_synth.log 2>&1 || { tail -n 40 $(ECO)/logs/1_synth.log; exit 1; }
	@test "$$(grep -c '^ *smp_slice ' $@)" -eq 8 || { echo "Error: the netlist does not hold the 8 slices as black boxes"; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Layout change on the routed release 1.0 top
# ---------------------------------------------------------------------------
# The start is the release 1.0 top's final database, built as before on the
# routed slice.
ECO_START := $(TOP)/9_final.odb

eco_layout: $(ECO)/9_final.odb

$(eval $(call layout_stage,smp_top,$(ECO),$(TOP_SDC),eco_tap,9_final,flow/top_eco_tap.tcl,\
  $(ECO_START) flow/top_eco_tap.tcl flow/route_common.tcl flow/top_settings_route.tcl $(TOP_TCL) $(TOP_SDC) $(SLICE_VIEW_FILES) $(ECO_HOOKS),9_eco_change.rpt))

$(ECO)/9_final.odb: export ECO_START := $(ECO_START)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
ECO_GDS := $(ECO)/9_final.gds

eco_gds: $(ECO_GDS)

$(ECO_GDS): $(ECO)/9_final.odb $(SLICE_GDS) $(GDS_SLICE_LEF) flow/merge_gds.py
	@echo "gds: smp_top from $(ECO)/9_final.def"
	@set -o pipefail; \
	  $(call merge_gds,$(ECO)/9_final.def,$@,smp_top,$(GDS_KIT_LEFS) $(GDS_SLICE_LEF),$(GDS_KIT_FILES) $(SLICE_GDS),$(GDS_ABSTRACT)) \
	  | tee $(@:.gds=_gds.log)

# ---------------------------------------------------------------------------
# Picture of the rerouted nets, before and after
# ---------------------------------------------------------------------------
.PHONY: eco_picture

eco_picture: $(ECO)/9_final.odb
	@mkdir -p doc/images
	python3 flow/eco_picture.py $(TOP)/9_final.def $(ECO)/9_final.def $(ECO)/reports/9_eco_change.rpt \
	  doc/images/smp_top_eco_tap.png $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --scale 30

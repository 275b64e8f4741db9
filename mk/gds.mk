# ===========================================================================
# gds.mk  GDS of both levels and pictures drawn from it
# ===========================================================================

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LYT    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
GDS_KIT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_KIT_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BANK_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The kit ships no layout for the banks. The merge draws them as their LEF
# outlines and lists them, and fails on any other master without a layout.
GDS_ABSTRACT ?= $(MACROS)

# $(call merge_gds,def,gds,design,lefs,gds files,abstract masters)
merge_gds = $(GDS_PYTHON) flow/merge_gds.py $(1) $(2) $(3) --lyt $(GDS_LYT) \
  $(addprefix --lef ,$(4)) $(addprefix --gds ,$(5)) $(addprefix --abstract ,$(6))

# $(call gds_picture,gds,png,options)
gds_picture = $(GDS_PYTHON) flow/gds_picture.py $(1) $(2) --lyt $(GDS_LYT) $(3)

.PHONY: gds slice_gds top_gds gds_pictures gds_trial gds_case

# ---------------------------------------------------------------------------
# Hand-off GDS of both levels
# ---------------------------------------------------------------------------
# Each level streams the DEF of its final checkpoint. The top takes the
# slice's own GDS, held to the abstract that the top was placed with.
GDS_SLICE_DEF ?= $(SLICE)/9_final.def
GDS_TOP_DEF   ?= $(BUILD)/smp_top/9_final.def
GDS_SLICE_LEF ?= $(or $(SLICE_VIEWS),$(BUILD)/smp_top/slice)/smp_slice.lef
SLICE_GDS     := $(GDS_SLICE_DEF:.def=.gds)
TOP_GDS       := $(GDS_TOP_DEF:.def=.gds)

gds:       $(SLICE_GDS) $(TOP_GDS)
slice_gds: $(SLICE_GDS)
top_gds:   $(TOP_GDS)

$(SLICE_GDS): $(GDS_SLICE_DEF:.def=.odb) flow/merge_gds.py
	@echo "gds: smp_slice from $(GDS_SLICE_DEF)"
	@set -o pipefail; \
	  $(call merge_gds,$(GDS_SLICE_DEF),$@,smp_slice,$(GDS_KIT_LEFS) $(GDS_BANK_LEFS),$(GDS_KIT_FILES),$(GDS_ABSTRACT)) \
	  | tee $(@:.gds=_gds.log)

$(TOP_GDS): $(GDS_TOP_DEF:.def=.odb) $(SLICE_GDS) $(GDS_SLICE_LEF) flow/merge_gds.py
	@echo "gds: smp_top from $(GDS_TOP_DEF)"
	@set -o pipefail; \
	  $(call merge_gds,$(GDS_TOP_DEF),$@,smp_top,$(GDS_KIT_LEFS) $(GDS_SLICE_LEF),$(GDS_KIT_FILES) $(SLICE_GDS),$(GDS_ABSTRACT)) \
	  | tee $(@:.gds=_gds.log)

# Wiring and outlines only, since the cells' own layers hide the wiring at
# this scale. The top draws each slice as a frame.
gds_pictures: $(SLICE_GDS) $(TOP_GDS)
	@$(call gds_picture,$(SLICE_GDS),$(SLICE_GDS:.gds=.png),--width 800)
	@$(call gds_picture,$(TOP_GDS),$(TOP_GDS:.gds=.png),--width 1600 --depth 1)

# ---------------------------------------------------------------------------
# Trial on earlier checkpoints
# ---------------------------------------------------------------------------
GDS_TRIAL       := $(BUILD)/gds_trial
GDS_TRIAL_STAGE ?= 5_place
GDS_TRIAL_SLICE := $(SLICE)/$(GDS_TRIAL_STAGE).def
GDS_TRIAL_TOP   := $(BUILD)/smp_top/$(GDS_TRIAL_STAGE).def

gds_trial: $(GDS_TRIAL_SLICE:.def=.odb) $(GDS_TRIAL_TOP:.def=.odb) $(GDS_SLICE_LEF)
	@mkdir -p $(GDS_TRIAL)
	@set -o pipefail; \
	  $(call merge_gds,$(GDS_TRIAL_SLICE),$(GDS_TRIAL)/smp_slice.gds,smp_slice,$(GDS_KIT_LEFS) $(GDS_BANK_LEFS),$(GDS_KIT_FILES),$(GDS_ABSTRACT)) \
	  | tee $(GDS_TRIAL)/smp_slice_gds.log
	@set -o pipefail; \
	  $(call merge_gds,$(GDS_TRIAL_TOP),$(GDS_TRIAL)/smp_top.gds,smp_top,$(GDS_KIT_LEFS) $(GDS_SLICE_LEF),$(GDS_KIT_FILES) $(GDS_TRIAL)/smp_slice.gds,$(GDS_ABSTRACT)) \
	  | tee $(GDS_TRIAL)/smp_top_gds.log
	@$(call gds_picture,$(GDS_TRIAL)/smp_slice.gds,$(GDS_TRIAL)/smp_slice.png,--width 800)
	@$(call gds_picture,$(GDS_TRIAL)/smp_top.gds,$(GDS_TRIAL)/smp_top.png,--width 1600 --depth 1)

# ---------------------------------------------------------------------------
# Inputs that the merge must refuse
# ---------------------------------------------------------------------------
# Each case passes only when the merge fails, names the cell at fault and
# writes no GDS:
#   cell   the kit's R library without one cell that the slice places
#   stub   a bank whose only layout is an empty cell, not allowed abstract
#   block  the top without the slice's GDS
GDS_CASE      := $(GDS_TRIAL)/case
GDS_CASE_CELL ?= TAPCELL_ASAP7_75t_R
GDS_CASE_BANK ?= fakeram7_256x32
GDS_CASE_R    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# $(call gds_case,name,cell,merge command)
define gds_case
	@rm -f $(GDS_CASE)/$(1).gds
	@if $(3) > $(GDS_CASE)/$(1).log 2>&1; then echo "gds_case $(1): FAIL, the merge passed"; exit 1; fi
	@grep '^Error: .*\b$(2)\b' $(GDS_CASE)/$(1).log || { tail -n 20 $(GDS_CASE)/$(1).log; echo "gds_case $(1): FAIL, no error names $(2)"; exit 1; }
	@test ! -e $(GDS_CASE)/$(1).gds || { echo "gds_case $(1): FAIL, a GDS was written"; exit 1; }
	@echo "gds_case $(1): refused, as it must be"
endef

gds_case: $(GDS_TRIAL_SLICE:.def=.odb) $(GDS_TRIAL_TOP:.def=.odb) $(GDS_SLICE_LEF)
	@mkdir -p $(GDS_CASE)
	@$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_cell(layout.cell_by_name(sys.argv[2])); layout.write(sys.argv[3])' \
	  $(GDS_CASE_R) $(GDS_CASE_CELL) $(GDS_CASE)/without_cell.gds
	@$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	  layout.create_cell(sys.argv[1]); layout.write(sys.argv[2])' \
	  $(GDS_CASE_BANK) $(GDS_CASE)/bank_stub.gds
	$(call gds_case,cell,$(GDS_CASE_CELL),$(call merge_gds,$(GDS_TRIAL_SLICE),$(GDS_CASE)/cell.gds,smp_slice,\
	  $(GDS_KIT_LEFS) $(GDS_BANK_LEFS),$(filter-out $(GDS_CASE_R),$(GDS_KIT_FILES)) $(GDS_CASE)/without_cell.gds,$(GDS_ABSTRACT)))
	$(call gds_case,stub,$(GDS_CASE_BANK),$(call merge_gds,$(GDS_TRIAL_SLICE),$(GDS_CASE)/stub.gds,smp_slice,\
	  $(GDS_KIT_LEFS) $(GDS_BANK_LEFS),$(GDS_KIT_FILES) $(GDS_CASE)/bank_stub.gds,$(filter-out $(GDS_CASE_BANK),$(GDS_ABSTRACT))))
	$(call gds_case,block,smp_slice,$(call merge_gds,$(GDS_TRIAL_TOP),$(GDS_CASE)/block.gds,smp_top,\
	  $(GDS_KIT_LEFS) $(GDS_SLICE_LEF),$(GDS_KIT_FILES),$(GDS_ABSTRACT)))

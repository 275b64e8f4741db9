# ===========================================================================
# hold.mk  Hold buffers by class of the path they serve
# ===========================================================================

# Any level's routed database with its extraction and the clock tree
# stage's DEF, which tells the stages' buffers apart
HOLD_LEVEL   ?= smp_top
HOLD_BUILD   ?= $(BUILD)/$(HOLD_LEVEL)
HOLD_DB      ?= $(HOLD_BUILD)/9_final.odb
HOLD_SPEF    ?= $(HOLD_BUILD)/8_eco.spef
HOLD_CTS_DEF ?= $(HOLD_BUILD)/6_cts.def
HOLD_DIR     ?= $(BUILD)/hold/$(HOLD_LEVEL)
HOLD_TITLE   ?= Hold buffers of $(HOLD_LEVEL)

.PHONY: hold_classes

hold_classes:
	@mkdir -p $(HOLD_DIR)
	DESIGN=$(HOLD_LEVEL) BUILD_DIR=$(HOLD_DIR) SDC_FILE=$(if $(filter smp_top,$(HOLD_LEVEL)),$(TOP_SDC),$(SLICE_SDC)) \
	  SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(FLOW_THREADS) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_CTS_DEF=$(HOLD_CTS_DEF) HOLD_OUT=$(HOLD_DIR)/hold_paths.tsv \
	  $(LAYOUT) flow/hold_paths.tcl > $(HOLD_DIR)/hold_paths.log 2>&1 || { tail -n 20 $(HOLD_DIR)/hold_paths.log; exit 1; }
	python3 flow/hold_classes.py $(HOLD_DIR)/hold_paths.tsv --level $(if $(filter smp_top,$(HOLD_LEVEL)),top,slice) \
	  --title "$(HOLD_TITLE)" --worst $(HOLD_DIR)/worst.txt > $(HOLD_DIR)/hold_classes.rst
	DESIGN=$(HOLD_LEVEL) BUILD_DIR=$(HOLD_DIR) SDC_FILE=$(if $(filter smp_top,$(HOLD_LEVEL)),$(TOP_SDC),$(SLICE_SDC)) \
	  SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(FLOW_THREADS) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_CTS_DEF=$(HOLD_CTS_DEF) HOLD_OUT=$(HOLD_DIR)/worst.rpt HOLD_WORST=$(HOLD_DIR)/worst.txt \
	  $(LAYOUT) flow/hold_paths.tcl > $(HOLD_DIR)/worst.log 2>&1 || { tail -n 20 $(HOLD_DIR)/worst.log; exit 1; }
	@cat $(HOLD_DIR)/hold_classes.rst

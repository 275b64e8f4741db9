# ===========================================================================
# handoff.mk  Hand-off views of both levels for chip integration
# ===========================================================================

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff.work
HANDOFF_RUN  ?= unrecorded

# The top is timed with the slice views that it was placed and routed with.
HANDOFF_SLICE_VIEWS ?= $(BUILD)/smp_top/slice

HANDOFF_LEVELS := smp_slice smp_top
HANDOFF_MODES  := func shift bist
HANDOFF_ROLES  := slow typical fast
HANDOFF_CORNER_slow    := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast    := FF

# ---------------------------------------------------------------------------
# Sources of each level
# ---------------------------------------------------------------------------
# The netlist and DEF are taken from beside each database.
HANDOFF_DB_smp_slice  ?= $(SLICE)/9_final.odb
HANDOFF_DB_smp_top    ?= $(BUILD)/smp_top/9_final.odb
HANDOFF_GDS_smp_slice ?= $(SLICE)/9_final.gds
HANDOFF_GDS_smp_top   ?= $(BUILD)/smp_top/9_final.gds

# The slice's abstract stage writes its three corners together and names
# the LEF and the slow view as its targets.
HANDOFF_BLOCKS_smp_slice :=
HANDOFF_BLOCKS_smp_top   := $(HANDOFF_SLICE_VIEWS)/smp_slice.lef $(HANDOFF_SLICE_VIEWS)/smp_slice_slow.lib

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF)/$(level),.gds .odb .def .v .lef \
    $(foreach role,$(HANDOFF_ROLES),_$(role).lib _$(role).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff handoff_files views

# The top is built on the routed slice, as in the full layout run.
handoff:
	$(MAKE) handoff_files SLICE_DB=$(SLICE)/9_final.odb

handoff_files: $(HANDOFF)/manifest.txt

# ---------------------------------------------------------------------------
# Layout, netlist and GDS
# ---------------------------------------------------------------------------
# $(call handoff_copies,level)
define handoff_copies
$(HANDOFF)/$(1).odb: $(HANDOFF_DB_$(1))
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1).def: $(HANDOFF_DB_$(1))
	@mkdir -p $(HANDOFF)
	cp $$(<:.odb=.def) $$@

$(HANDOFF)/$(1).v: $(HANDOFF_DB_$(1))
	@mkdir -p $(HANDOFF)
	cp $$(<:.odb=.v) $$@

$(HANDOFF)/$(1).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $(HANDOFF)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# ---------------------------------------------------------------------------
# Timing views, parasitics and abstract
# ---------------------------------------------------------------------------
# One session a corner, so that each view keeps its own corner's delays. The
# slow session also writes the abstract.
# $(call handoff_views,level,role)
define handoff_views
$(HANDOFF)/$(1)_$(2).lib $(HANDOFF)/$(1)_$(2).spef $(HANDOFF_WORK)/$(1)_arrival_$(2).tsv $(if $(filter slow,$(2)),$(HANDOFF)/$(1).lef) &: \
  $(HANDOFF_DB_$(1)) flow/handoff_views.tcl sdc/$(1)_func.sdc $(HANDOFF_BLOCKS_$(1))
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	@echo "layout: flow/handoff_views.tcl, $(1) at $(HANDOFF_CORNER_$(2))"
	@DESIGN=$(1) HANDOFF_STEP=views HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) HANDOFF_DB=$(HANDOFF_DB_$(1)) \
	  HANDOFF_SDC=sdc/$(1)_func.sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	  SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) THREADS=$(FLOW_THREADS) \
	  $$(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/$(1)_views_$(2).log 2>&1 \
	  || { tail -n 40 $(HANDOFF_WORK)/logs/$(1)_views_$(2).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_views,$(level),$(role)))))

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------
# The mode files are written as sign-off applies them, with the clock
# arrivals of the three view sessions, and read back on the layout.
# $(call handoff_constraints,level)
define handoff_constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode).sdc) &: \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(1)_$(mode).sdc) $(HANDOFF_DB_$(1)) flow/handoff_views.tcl \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_WORK)/$(1)_arrival_$(role).tsv) $(HANDOFF_BLOCKS_$(1))
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	@echo "layout: flow/handoff_views.tcl, $(1) constraints"
	@DESIGN=$(1) HANDOFF_STEP=constraints HANDOFF_CORNER=SS HANDOFF_DB=$(HANDOFF_DB_$(1)) \
	  HANDOFF_SDC_DIR=sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	  SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) THREADS=$(FLOW_THREADS) \
	  $$(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/$(1)_constraints.log 2>&1 \
	  || { tail -n 40 $(HANDOFF_WORK)/logs/$(1)_constraints.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
# Written on every call, since the commit and the state of the checkout
# change without any file here changing.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) FORCE
	@rm -f $@
	@set -eo pipefail; \
	  commit=$$(git rev-parse HEAD); \
	  changes=$$(git status --porcelain | wc -l); \
	  { printf '%-8s %s\n' commit "$$commit"; \
	    if [ "$$changes" -eq 0 ]; then printf '%-8s %s\n' tree clean; \
	    else printf '%-8s %s\n' tree "$$changes paths changed or untracked"; fi; \
	    printf '%-8s %s\n' run '$(HANDOFF_RUN)'; \
	    echo; \
	    printf '%-24s %12s  %s\n' file bytes sha256; \
	    for file in $(HANDOFF_FILES); do \
	      printf '%-24s %12s  %s\n' "$$(basename $$file)" "$$(stat -c %s $$file)" "$$(sha256sum < $$file | cut -c1-64)"; \
	    done; } > $@.new
	@mv $@.new $@
	@cat $@

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# The top's abstract, timing views and mode constraints are committed under
# views/, as integration reads them first. Sign-off holds the committed
# files equal to the ones that make handoff has just built; this target
# writes them again from that build.
VIEW_FILES := smp_top.lef $(foreach role,$(HANDOFF_ROLES),smp_top_$(role).lib) \
  $(foreach mode,$(HANDOFF_MODES),smp_top_$(mode).sdc)

views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/

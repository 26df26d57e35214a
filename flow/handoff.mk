# ============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back check
# ============================================================================

HANDOFF_DIR      = build/handoff
HANDOFF_TILE_DIR = $(HANDOFF_DIR)/mxu_tile
HANDOFF_TOP_DIR  = $(HANDOFF_DIR)/mxu_top
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MANIFEST = $(HANDOFF_DIR)/MANIFEST.txt

STA            ?= sta
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SIGNOFF = $(TOP_SIGNOFF)
HANDOFF_TILE_SIGNOFF = build/signoff_tile_final
# The constraints are read back with the sign-off's own parasitics, so that
# only the constraints differ. On release 2.0's layout the worst slacks and
# reference arrivals then agree within 0.5 ps.
SDC_TOLERANCE_PS ?= 5
CHECK_TIMEOUT  ?= 1200
CHECK_THREADS  ?= 4

# The parasitics of the hand-off are the whole sign-offs' extraction, in
# which the vias have resistance, so that the files, the top's views and the
# resolved constraints agree with the figures that were signed off. The
# tile's views stay those that the top was laid out and signed off with.
$(HANDOFF_TILE_SIGNOFF)/parasitics/%.spef:
	@echo "$@ is missing: the hand-off needs the whole sign-off of the tile (make signoff-tile)"; false

# ============================================================================
# Files
# ============================================================================

# Each file is a copy of a final database or view, and keeps the make step
# that built it for the manifest. A copy is compared on every run, because a
# source can change its path or content without being newer than the copy.
HANDOFF_FILES =

# $(call handoff_copy,DESTINATION,SOURCE,STEP)
define handoff_copy
HANDOFF_FILES += $(1)
handoff_step.$(1) := $(3)
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }
endef

# The standard cells are read from the copies whose clock gates pass the
# clock in shift mode, as the sign-off reads them.
handoff_std_libs = $(call timing_libs,$(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(TOP_FAST_LIBS),$(TILE_TYPICAL_LIBS))))
handoff_top_libs = $(call handoff_std_libs,$(1)) $(SRAM_LIBS) $(HANDOFF_TILE_DIR)/mxu_tile_$(1).lib

# The mode constraints take their port budgets from the layout's mean clock
# arrival through the sign-off command's SDC helper. The hand-off gets each
# mode at each corner with the reference registers written out, so that it
# reads without the helper.
# $(call handoff_sdc,LEVEL,MODE,CORNER,LIBS,FINAL DATABASE AND PARASITICS)
define handoff_sdc
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc
handoff_step.$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc := resolve_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc scripts/resolve_sdc.tcl $(5) $(filter $(HANDOFF_DIR)/%,$(4)) | $(filter-out $(HANDOFF_DIR)/%,$(4))
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	RESOLVE_CORNER=$(3) RESOLVE_LIBS="$(4)" RESOLVE_DB=$(word 1,$(5)) RESOLVE_DESIGN=$(1) \
	  RESOLVE_SPEF=$(word 2,$(5)) RESOLVE_SDC=$$< RESOLVE_OUT=$$@ \
	  $(call layout,scripts/resolve_sdc.tcl,$(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).sdc.log)
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TILE_DIR)/mxu_tile.gds,$(TILE_GDS),gds-tile))
$(eval $(call handoff_copy,$(HANDOFF_TILE_DIR)/mxu_tile.lef,$(TILE_LEF),views-tile SS))
$(eval $(call handoff_copy,$(HANDOFF_TILE_DIR)/mxu_tile.v,$(TILE_DIR)/12_final.v,stage 12_final))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TILE_DIR)/mxu_tile_$(corner).lib,$(TILE_VIEWS)/mxu_tile_$(corner).lib,views-tile $(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TILE_DIR)/mxu_tile_$(corner).spef,$(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef,signoff-tile)))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,mxu_tile,$(mode),$(corner),$(call handoff_std_libs,$(corner)),$(TILE_DIR)/12_final.odb $(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef))))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/mxu_top.gds,$(TOP_GDS),gds-top))
$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/mxu_top.lef,$(TOP_VIEW_LEF),views-top SS))
$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/mxu_top.v,$(TOP_FINAL_V),stage 12_final))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/mxu_top_$(corner).lib,$(TOP_VIEWS)/mxu_top_$(corner).lib,views-top $(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/mxu_top_$(corner).spef,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef,signoff-top)))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,mxu_top,$(mode),$(corner),$(call handoff_top_libs,$(corner)),$(TOP_BUILD)/12_final.odb $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef))))

# ============================================================================
# Manifest
# ============================================================================

# The extraction rules of the kit hold a single process corner, so the
# sign-off's parasitics are one extraction under each corner's name. The
# manifest says so.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@{ printf '%s\n' 'Orchid-MXU hand-off' '' \
	    "commit  $$(git describe --always --dirty)" '' \
	    'The parasitics of SS, TT and FF are the sign-off'"'"'s extraction, one for' \
	    'all three, because the kit'"'"'s extraction rules hold a single process' \
	    'corner. The files of a level are therefore equal. The top'"'"'s timing views' \
	    'are written from them, and the tile'"'"'s views are those that the top was' \
	    'laid out and signed off with.' ''; \
	  printf '%-28s %-18s %s\n' file step sha256; \
	  $(foreach file,$(HANDOFF_FILES),printf '%-28s %-18s %s\n' '$(patsubst $(HANDOFF_DIR)/%,%,$(file))' \
	    '$(handoff_step.$(file))' "$$(sha256sum $(file) | cut -d ' ' -f 1)";) \
	} > $@.new && mv $@.new $@
	@cat $@

.PHONY: handoff
handoff: views-tile views-top $(HANDOFF_MANIFEST)

# ============================================================================
# Read-back check
# ============================================================================

HANDOFF_CHECK = $(HANDOFF_DIR)/check

# A step passes when its session exits cleanly and its fresh report ends in
# CHECK PASS.
# $(call handoff_step_result,REPORT)
handoff_step_result = { cat $(1) && tail -n 1 $(1) | grep -qx 'CHECK PASS'; } || status=1;

# $(call handoff_timing,CORNER)
define handoff_timing
	rm -f $(HANDOFF_CHECK)/timing_$(1).txt; \
	CHECK_CORNER=$(1) CHECK_LIBS="$(call handoff_std_libs,$(1))" \
	  CHECK_VIEW=$(HANDOFF_TOP_DIR)/mxu_top_$(1).lib CHECK_TILE_VIEW=$(HANDOFF_TILE_DIR)/mxu_tile_$(1).lib \
	  CHECK_NETLIST=$(HANDOFF_TOP_DIR)/mxu_top.v CHECK_FACTS=$(HANDOFF_SIGNOFF)/timing/func/$(1)/sta.tsv \
	  CHECK_WORK=$(HANDOFF_CHECK) CHECK_REPORT=$(HANDOFF_CHECK)/timing_$(1).txt \
	  timeout $(CHECK_TIMEOUT) $(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_handoff_timing.tcl \
	  > $(HANDOFF_CHECK)/timing_$(1).log 2>&1 || status=1; \
	$(call handoff_step_result,$(HANDOFF_CHECK)/timing_$(1).txt)
endef

# $(call handoff_parasitics,LEVEL,CORNER,LIBS)
define handoff_parasitics
	rm -f $(HANDOFF_CHECK)/parasitics_$(1)_$(2).txt; \
	CHECK_LEVEL=$(1) CHECK_LIBS="$(3)" CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef CHECK_REPORT=$(HANDOFF_CHECK)/parasitics_$(1)_$(2).txt \
	  timeout $(CHECK_TIMEOUT) $(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_handoff_spef.tcl \
	  > $(HANDOFF_CHECK)/parasitics_$(1)_$(2).log 2>&1 || status=1; \
	$(call handoff_step_result,$(HANDOFF_CHECK)/parasitics_$(1)_$(2).txt)
endef

# $(call handoff_constraints,LEVEL,MODE,CORNER,LIBS,SIGN-OFF FOLDER)
define handoff_constraints
	rm -f $(HANDOFF_CHECK)/constraints_$(1)_$(2)_$(3).txt; \
	CHECK_LEVEL=$(1) CHECK_LIBS="$(4)" CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  CHECK_SPEF=$(5)/parasitics/$(3).spef CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	  CHECK_FACTS=$(5)/timing/$(2)/$(3)/sta.tsv CHECK_TOLERANCE_PS=$(SDC_TOLERANCE_PS) \
	  CHECK_REPORT=$(HANDOFF_CHECK)/constraints_$(1)_$(2)_$(3).txt \
	  timeout $(CHECK_TIMEOUT) $(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_handoff_sdc.tcl \
	  > $(HANDOFF_CHECK)/constraints_$(1)_$(2)_$(3).log 2>&1 || status=1; \
	$(call handoff_step_result,$(HANDOFF_CHECK)/constraints_$(1)_$(2)_$(3).txt)
endef

# Every step runs, and the target fails if any step failed.
.PHONY: check-handoff
check-handoff: handoff | $(call timing_libs,$(SLOW_LIBS) $(TOP_FAST_LIBS) $(TILE_TYPICAL_LIBS))
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	rm -f $(HANDOFF_CHECK)/layout.txt; \
	$(HANDOFF_PYTHON) scripts/check_handoff.py \
	  --lef $(HANDOFF_TOP_DIR)/mxu_top.lef --netlist $(HANDOFF_TOP_DIR)/mxu_top.v \
	  --gds $(HANDOFF_TOP_DIR)/mxu_top.gds --tile-lef $(HANDOFF_TILE_DIR)/mxu_tile.lef \
	  --tile-netlist $(HANDOFF_TILE_DIR)/mxu_tile.v --tile-gds $(HANDOFF_TILE_DIR)/mxu_tile.gds \
	  > $(HANDOFF_CHECK)/layout.txt 2>&1 || status=1; \
	$(call handoff_step_result,$(HANDOFF_CHECK)/layout.txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(corner))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,mxu_tile,$(corner),$(call handoff_std_libs,$(corner)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,mxu_top,$(corner),$(call handoff_top_libs,$(corner)))) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,mxu_tile,$(mode),$(corner),$(call handoff_std_libs,$(corner)),$(HANDOFF_TILE_SIGNOFF)))) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,mxu_top,$(mode),$(corner),$(call handoff_top_libs,$(corner)),$(HANDOFF_SIGNOFF)))) \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL"; exit 1; fi; \
	echo "check-handoff: PASS"

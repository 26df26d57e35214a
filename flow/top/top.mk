# ============================================================================
# top.mk
# Synthesis, layout to placement and sign-off runs of the top
# ============================================================================

TOP_BUILD = build/top
TOP_FILES = $(call json_files,designs/mxu_top.json)
TOP_SDC   = constraints/mxu_top_func.sdc

SRAM_LIBS = $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ============================================================================
# Tile views
# ============================================================================

# Until the tile's placed database exists, the top is planned against the
# tile's ports on its planned outline and a view of its synthesized netlist.
# Views once written from the placed tile stay in use while the tile's own
# flow rewrites its database.
TILE_PLACED      = build/tile/7_detail.odb
TILE_OUTLINE_LEF = $(TOP_BUILD)/tile_outline/mxu_tile.lef
TILE_OUTLINE_LIB = $(TOP_BUILD)/tile_outline/mxu_tile_ss.lib
TILE_PLACED_LEF  = $(TOP_BUILD)/tile_views/mxu_tile.lef
TILE_PLACED_LIB  = $(TOP_BUILD)/tile_views/mxu_tile_ss.lib
TILE_VIEW_LIBS   = $(foreach corner,ss tt ff,$(TOP_BUILD)/tile_views/mxu_tile_$(corner).lib)

$(TILE_OUTLINE_LEF) $(TILE_OUTLINE_LIB) &: flow/top/tile_outline.tcl $(TILE_NETLIST)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LIBS="$(SLOW_LIBS)" TILE_NETLIST=$(TILE_NETLIST) \
	  TILE_LEF=$(TILE_OUTLINE_LEF) TILE_LIB=$(TILE_OUTLINE_LIB) \
	  $(call layout,flow/top/tile_outline.tcl,$(@D)/tile_outline.log)

# One session for each corner, because a session with several corners gives
# every view the slow clock-to-output. The abstract comes with the slow view.
corner_libs = $(call kit_libs,$(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF)))

$(TOP_BUILD)/tile_views/mxu_tile_%.lib: flow/top/tile_views.tcl $(wildcard $(TILE_PLACED)) \
                                        | $(call corner_libs,ss) $(call corner_libs,tt) $(call corner_libs,ff)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_LIBS="$(call corner_libs,$*)" LAYOUT_INPUT=$(TILE_PLACED) \
	  TILE_CORNER=$* TILE_LEF=$(TILE_PLACED_LEF) TILE_LIB=$@ \
	  $(call layout,flow/top/tile_views.tcl,$(@D)/tile_views_$*.log)

$(TILE_PLACED_LEF): $(TILE_PLACED_LIB)

tile_placed  = $(wildcard $(TILE_PLACED) $(TILE_PLACED_LEF))
TOP_TILE_LEF = $(if $(tile_placed),$(TILE_PLACED_LEF),$(TILE_OUTLINE_LEF))
TOP_TILE_LIB = $(if $(tile_placed),$(TILE_PLACED_LIB),$(TILE_OUTLINE_LIB))

.PHONY: tile-views
tile-views: $(if $(tile_placed),$(TILE_VIEW_LIBS),$(TILE_OUTLINE_LIB))

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a hardened block. It stays a black box, and its timing view
# makes it a library cell, which is written without parameters.
TOP_SYNTH   = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/mxu_top.v

$(TOP_SYNTH)/inputs.hash: $(TOP_FILES) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(filter-out FORCE,$^),ACC_ENTRIES=64 blackbox=mxu_tile)

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_top,$(TOP_SYNTH),$(TOP_FILES),$(TOP_SDC),ACC_ENTRIES=64,mxu_tile,$(SRAM_LIBS) $(TOP_TILE_LIB))
	python3 scripts/vt_share.py $@ > $(TOP_SYNTH)/vt_share.txt

.PHONY: synth-top
synth-top: $(TOP_NETLIST)
	@grep -i -E 'cells|area|slack' $(TOP_SYNTH)/results.txt || true
	@cat $(TOP_SYNTH)/vt_share.txt

# ============================================================================
# Layout to placement
# ============================================================================

TOP_COMMON = flow/common/open_stage.tcl flow/common/report_stage.tcl $(TOP_SDC) tools/tools.mk \
             $(TOP_TILE_LEF) $(TOP_TILE_LIB)

top_layout = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_DIR=$(TOP_BUILD) \
	LAYOUT_TOP=mxu_top \
	LAYOUT_SDC=$(TOP_SDC) \
	LAYOUT_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB)" \
	LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)"

# $(call top_stage,STAGE,PREVIOUS_OUTPUT,EXTRA_SCRIPTS)
define top_stage
$(TOP_BUILD)/$(1).hash: $(2) flow/top/$(1).tcl $(3) $(TOP_COMMON) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^),THREADS=$(THREADS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(top_layout) LAYOUT_STAGE=$(1) LAYOUT_INPUT=$(2) \
	  $$(call layout,flow/top/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)
	@cat $(TOP_BUILD)/reports/$(1).txt
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST),flow/top/pins.tcl flow/top/pdn.tcl))
$(eval $(call top_stage,2_scan_swap,$(TOP_BUILD)/1_floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_place_initial,$(TOP_BUILD)/2_scan_swap.odb,flow/top/pins.tcl flow/top/regions.tcl))
$(eval $(call top_stage,4_scan_stitch,$(TOP_BUILD)/3_place_initial.odb,flow/common/scan_stitch.tcl))
$(eval $(call top_stage,5_place,$(TOP_BUILD)/4_scan_stitch.odb))
$(eval $(call top_stage,6_repair,$(TOP_BUILD)/5_place.odb))
$(eval $(call top_stage,7_detail,$(TOP_BUILD)/6_repair.odb))

$(TOP_BUILD)/reports/7_detail.png: $(TOP_BUILD)/7_detail.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)" \
	  IMAGE_DEF=$(TOP_BUILD)/7_detail.def IMAGE_PNG=$@ \
	  timeout 600 openroad -threads $(THREADS) -no_splash -exit flow/top/image.tcl \
	  > $(TOP_BUILD)/logs/image.log 2>&1

.PHONY: floorplan-top place-top image-top
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
place-top: $(TOP_BUILD)/7_detail.odb
	@column -t -s $$'\t' $(TOP_BUILD)/reports/summary.tsv
image-top: $(TOP_BUILD)/reports/7_detail.png

# ============================================================================
# Sign-off
# ============================================================================

# Early runs take the tile's views that the top is laid out against, since
# the tile's final views come only with its routed layout.
top_tile_views = -D tile=$(patsubst %/,%,$(dir $(TOP_TILE_LEF)))

.PHONY: signoff-top-validate signoff-top-design signoff-top-early-synth signoff-top-early
signoff-top-validate:
	signoff validate signoff/mxu_top.toml

signoff-top-design:
	signoff run signoff/mxu_top.toml --only lock,design --out build/signoff_top_design

signoff-top-early-synth: $(TOP_NETLIST) tile-views
	signoff run signoff/mxu_top.toml $(top_tile_views) --early $(TOP_NETLIST) \
	  --out build/signoff_top_early_synth

signoff-top-early: $(TOP_BUILD)/7_detail.odb tile-views
	signoff run signoff/mxu_top.toml $(top_tile_views) --early $(TOP_BUILD)/7_detail.def \
	  --out build/signoff_top_early

# ============================================================================
# top.mk
# Synthesis, layout, GDS, checks and sign-off of the top
# ============================================================================

TOP_BUILD = build/top

# The top's synthesis and layout run at its own fixed thread count, which is
# part of every stage's hash.
$(TOP_BUILD)/%: LAYOUT_THREADS = $(TOP_THREADS)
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

# The tile's hand-off views replace both as soon as they exist. They are
# taken as plain files through a stamp of their content, so that the top
# never starts a run of the tile's own flow.
TILE_FINAL_DIR  = build/tile/views
TILE_FINAL_LEF  = $(TILE_FINAL_DIR)/mxu_tile.lef
TILE_FINAL_LIBS = $(foreach corner,SS TT FF,$(TILE_FINAL_DIR)/mxu_tile_$(corner).lib)
TILE_FINAL_GDS  = build/tile/mxu_tile.gds
TILE_FINAL_DB   = build/tile/12_final.odb
TILE_STAMP      = $(TOP_BUILD)/tile_final.hash
tile_final      = $(filter $(words $(TILE_FINAL_LEF) $(TILE_FINAL_LIBS)),$(words $(wildcard $(TILE_FINAL_LEF) $(TILE_FINAL_LIBS))))

$(TILE_STAMP): FORCE
	$(call hash_inputs,$(wildcard $(TILE_FINAL_LEF) $(TILE_FINAL_LIBS) $(TILE_FINAL_GDS) $(TILE_FINAL_DB)))

ifneq ($(tile_final),)
TOP_TILE_LEF     = $(TILE_FINAL_LEF)
TOP_TILE_LIB     = $(TILE_FINAL_DIR)/mxu_tile_SS.lib
TOP_TILE_LIB_FF  = $(TILE_FINAL_DIR)/mxu_tile_FF.lib
TOP_TILE_DEPENDS = $(TILE_STAMP)
else
TOP_TILE_LEF     = $(if $(tile_placed),$(TILE_PLACED_LEF),$(TILE_OUTLINE_LEF))
TOP_TILE_LIB     = $(if $(tile_placed),$(TILE_PLACED_LIB),$(TILE_OUTLINE_LIB))
TOP_TILE_LIB_FF  = $(if $(tile_placed),$(TOP_BUILD)/tile_views/mxu_tile_ff.lib,$(TILE_OUTLINE_LIB))
TOP_TILE_DEPENDS = $(TOP_TILE_LEF) $(TOP_TILE_LIB)
endif

.PHONY: tile-views
tile-views: $(if $(tile_final),$(TILE_STAMP),$(if $(tile_placed),$(TILE_VIEW_LIBS),$(TILE_OUTLINE_LIB)))

# ============================================================================
# Synthesis
# ============================================================================

# The tile is a hardened block. It stays a black box, and its timing view
# makes it a library cell, which is written without parameters. The top
# takes the RTL's own ACC_ENTRIES, as the tile does.
TOP_SYNTH   = $(TOP_BUILD)/synth

# Modules placed east of the macro cluster keep their borders in synthesis.
TOP_KEPT = gather_east link_rx slice_write_east
TOP_NETLIST = $(TOP_SYNTH)/mxu_top.v

$(TOP_SYNTH)/inputs.hash: $(TOP_FILES) $(TOP_SDC) $(TOP_TILE_DEPENDS) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(filter-out FORCE,$^),blackbox=mxu_tile kept=$(TOP_KEPT))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_top,$(TOP_SYNTH),$(TOP_FILES),$(TOP_SDC),,mxu_tile,$(SRAM_LIBS) $(TOP_TILE_LIB),$(TOP_KEPT))
	python3 scripts/vt_share.py $@ > $(TOP_SYNTH)/vt_share.txt

.PHONY: synth-top
synth-top: $(TOP_NETLIST)
	@grep -i -E 'cells|area|slack' $(TOP_SYNTH)/results.txt || true
	@cat $(TOP_SYNTH)/vt_share.txt

# ============================================================================
# Layout to placement
# ============================================================================

# The kit ships its SIMPLE RVT FF Liberty twice, as 211120 and as 250407
# with the same content, and the second copy is left out.
TOP_FAST_LIBS = $(filter-out %_250407.lib,$(FAST_LIBS))

TOP_COMMON = flow/common/open_stage.tcl flow/common/report_stage.tcl $(TOP_SDC) tools/tools.mk \
             $(TOP_TILE_DEPENDS)

top_layout = \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_DIR=$(TOP_BUILD) \
	LAYOUT_TOP=mxu_top \
	LAYOUT_SDC=$(TOP_SDC) \
	LAYOUT_LIBS="$(SLOW_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB)" \
	LAYOUT_FAST_LIBS="$(TOP_FAST_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB_FF)" \
	LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)"

# $(call top_stage,STAGE,PREVIOUS_OUTPUT,EXTRA_SCRIPTS)
define top_stage
$(TOP_BUILD)/$(1).hash: $(2) flow/top/$(1).tcl $(3) $(TOP_COMMON) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^),THREADS=$(TOP_THREADS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$$(top_layout) LAYOUT_STAGE=$(1) LAYOUT_INPUT=$(2) \
	  $$(call layout,flow/top/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)
	@cat $(TOP_BUILD)/reports/$(1).txt
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST),flow/top/pins.tcl flow/top/pdn.tcl))
$(eval $(call top_stage,2_scan_swap,$(TOP_BUILD)/1_floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_place_initial,$(TOP_BUILD)/2_scan_swap.odb,flow/top/pins.tcl flow/top/regions.tcl flow/top/zones.tcl))
$(eval $(call top_stage,4_scan_stitch,$(TOP_BUILD)/3_place_initial.odb,flow/common/scan_stitch.tcl flow/top/scan_enable.tcl flow/top/zones.tcl))
$(eval $(call top_stage,5_place,$(TOP_BUILD)/4_scan_stitch.odb))
$(eval $(call top_stage,6_repair,$(TOP_BUILD)/5_place.odb))
$(eval $(call top_stage,7_detail,$(TOP_BUILD)/6_repair.odb,flow/top/link_region.tcl flow/top/zones.tcl))

# ============================================================================
# Layout from the clock tree to GDS
# ============================================================================

TOP_CORNERS = flow/top/route_settings.tcl flow/top/open_corners.tcl flow/top/report_corners.tcl \
              flow/top/link_region.tcl flow/top/zones.tcl tools/layout_hooks.tcl

$(eval $(call top_stage,8_cts,$(TOP_BUILD)/7_detail.odb,$(TOP_CORNERS)))
$(eval $(call top_stage,9_global_route,$(TOP_BUILD)/8_cts.odb,$(TOP_CORNERS)))
$(eval $(call top_stage,10_detail_route,$(TOP_BUILD)/9_global_route.odb,$(TOP_CORNERS)))
$(eval $(call top_stage,10_eco,$(TOP_BUILD)/10_detail_route.odb,$(TOP_CORNERS)))
$(eval $(call top_stage,11_fill,$(TOP_BUILD)/10_eco.odb,$(TOP_CORNERS)))
$(eval $(call top_stage,12_final,$(TOP_BUILD)/11_fill.odb,$(TOP_CORNERS)))

$(TOP_BUILD)/8_cts.hash: | $(TOP_FAST_LIBS) tile-final-views

# Planning views of the tile serve the top up to placement. A top routed for
# hand-off needs the tile's own hand-off views, which make finds when it
# starts, so the clock tree stage stops without them.
.PHONY: tile-final-views
tile-final-views:
	@$(if $(tile_final),:,echo "the tile's hand-off views are missing: make tile first"; false)

$(TOP_BUILD)/12_final.def $(TOP_BUILD)/12_final.v $(TOP_BUILD)/12_final.spef: $(TOP_BUILD)/12_final.odb ;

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
# GDS and picture
# ============================================================================

# The kit's staging macros have no layout, so they stay empty cells in the
# GDS and sign-off takes them as black boxes. KLayout finds relative LEF and
# GDS paths from the DEF's folder, so every path is made absolute.
TOP_GDS  = $(TOP_BUILD)/mxu_top.gds
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_GDS): $(TOP_BUILD)/12_final.def scripts/merge_top_gds.py $(TOP_TILE_DEPENDS)
	timeout 900 $(KLAYOUT) -zz -r scripts/merge_top_gds.py \
	  -rd def_file=$< -rd out=$@ -rd top=mxu_top -rd empty=fakeram_ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF))" \
	  -rd gds="$(abspath $(CELL_GDS) $(TILE_FINAL_GDS))" \
	  > $(TOP_BUILD)/logs/merge_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/merge_gds.log; false; }

$(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.def flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF)" \
	  IMAGE_DEF=$< IMAGE_PNG=$@ \
	  timeout 600 $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/top/image.tcl \
	  > $(TOP_BUILD)/logs/image_$*.log 2>&1

# Floorplan picture of the final top for the README: tiles, labelled
# staging macros, registers by module, pins, routing left out.
runs/top_layout.png: $(TOP_BUILD)/12_final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $@ \
	  $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF) > $(TOP_BUILD)/logs/picture_runs.log 2>&1

.PHONY: route-top gds-top
route-top: $(TOP_BUILD)/12_final.odb
	@column -t -s $$'\t' $(TOP_BUILD)/reports/corners.tsv
gds-top: $(TOP_GDS) $(TOP_BUILD)/reports/12_final.png

# ============================================================================
# Hand-off views
# ============================================================================

# One session for each corner, as for the tile, from constraints without
# drivers, loads, uncertainty or derates. The abstract comes with the slow
# view. The parasitics are the whole sign-off's extraction of the final top.
# The layout's own extraction gives the vias no resistance (the kit's LEF
# has none), so views written from it had the clock 15 to 19 ps early at the
# link input registers, and their hold arcs were out of the hand-off check's
# tolerance.
TOP_SIGNOFF  = build/signoff_top_full
TOP_VIEWS    = $(TOP_BUILD)/views
TOP_VIEW_LEF = $(TOP_VIEWS)/mxu_top.lef
TOP_VIEW_SDC = constraints/mxu_top_view.sdc
top_view_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS) $(SRAM_LIBS) $(TILE_FINAL_DIR)/mxu_tile_SS.lib,$(if $(filter FF,$(1)),$(TOP_FAST_LIBS) $(SRAM_LIBS) $(TILE_FINAL_DIR)/mxu_tile_FF.lib,$(TILE_TYPICAL_LIBS) $(SRAM_LIBS) $(TILE_FINAL_DIR)/mxu_tile_TT.lib))

$(TOP_VIEWS)/mxu_top_%.lib: $(TOP_BUILD)/12_final.odb $(TOP_SIGNOFF)/parasitics/%.spef flow/top/views.tcl \
                            $(TOP_VIEW_SDC) | $(SLOW_LIBS) $(TOP_FAST_LIBS) $(TILE_TYPICAL_LIBS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_INPUT=$(TOP_BUILD)/12_final.odb VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef VIEW_LIBS="$(call top_view_libs,$*)" \
	  VIEW_LEF=$(if $(filter SS,$*),$(TOP_VIEW_LEF)) \
	  $(call layout,flow/top/views.tcl,$(TOP_BUILD)/logs/views_$*.log)

$(TOP_VIEW_LEF): $(TOP_VIEWS)/mxu_top_SS.lib

$(TOP_SIGNOFF)/parasitics/%.spef:
	@echo "$@ is missing: the views need the whole sign-off of the top (make signoff-top)"; false

.PHONY: views-top
views-top: $(TOP_VIEW_LEF) $(foreach corner,SS TT FF,$(TOP_VIEWS)/mxu_top_$(corner).lib)

# ============================================================================
# Checks of the final top
# ============================================================================

TOP_FINAL_DB   = $(TOP_BUILD)/12_final.odb
TOP_FINAL_V    = $(TOP_BUILD)/12_final.v
TOP_FINAL_SPEF = $(TOP_BUILD)/12_final.spef
TOP_SHIFT_SDC  = constraints/mxu_top_shift.sdc
TOP_REPORTS    = $(TOP_BUILD)/reports

top_corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB),$(TOP_FAST_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB_FF))
# Flat timing reads the copies whose clock gates pass the clock in shift mode.
flat_corner_libs = $(call timing_libs,$(if $(filter SS,$(1)),$(SLOW_LIBS),$(TOP_FAST_LIBS))) $(SRAM_LIBS)

.PHONY: check-top check-top-vt check-top-channels check-top-crossings check-top-clock check-top-flat
check-top: check-top-floorplan check-top-vt check-top-channels check-top-crossings check-top-clock check-top-flat \
           check-top-scan check-top-reset

# Floorplan targets of the specification on the final top, and with
# TOP_CHECK_DB on any database of the flow.
TOP_CHECK_DB ?= $(TOP_FINAL_DB)

.PHONY: check-top-floorplan
check-top-floorplan: $(TOP_CHECK_DB)
	CHECK_DB=$(TOP_CHECK_DB) CHECK_REPORT=$(TOP_REPORTS)/check_floorplan.txt \
	  $(call layout,scripts/check_top_floorplan.tcl,$(TOP_BUILD)/logs/check_floorplan.log); \
	  status=$$?; cat $(TOP_REPORTS)/check_floorplan.txt; exit $$status

check-top-vt: $(TOP_FINAL_V)
	python3 scripts/vt_share.py $< | tee $(TOP_REPORTS)/vt_share.txt; exit $${PIPESTATUS[0]}

check-top-channels: $(TOP_FINAL_DB)
	CHECK_DB=$< CHANNEL_REPORT=$(TOP_REPORTS)/channels.txt \
	  $(call layout,scripts/top_channels.tcl,$(TOP_BUILD)/logs/channels.log); \
	  status=$$?; cat $(TOP_REPORTS)/channels.txt; exit $$status

# Nets across each full-height staging macro, on the final top and, as
# check-top-placed-crossings, on the placed top before the clock tree.
check-top-crossings: $(TOP_FINAL_DB)
	CHECK_DB=$< CROSSING_REPORT=$(TOP_REPORTS)/crossings.txt \
	  $(call layout,scripts/count_crossings.tcl,$(TOP_BUILD)/logs/crossings.log); \
	  status=$$?; cat $(TOP_REPORTS)/crossings.txt; exit $$status

.PHONY: check-top-placed-crossings
check-top-placed-crossings: $(TOP_BUILD)/7_detail.odb
	CHECK_DB=$< CROSSING_REPORT=$(TOP_REPORTS)/crossings_placed.txt \
	  $(call layout,scripts/count_crossings.tcl,$(TOP_BUILD)/logs/crossings_placed.log); \
	  status=$$?; cat $(TOP_REPORTS)/crossings_placed.txt; exit $$status

check-top-clock: $(TOP_FINAL_DB) | $(TOP_FAST_LIBS)
	status=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(call top_corner_libs,SS)"; else libs="$(call top_corner_libs,FF)"; fi; \
	  CHECK_DB=$(TOP_FINAL_DB) CHECK_SPEF=$(TOP_FINAL_SPEF) CLOCK_SDC=$(TOP_SDC) \
	    CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_TILE_VIEW=$(TILE_FINAL_DIR)/mxu_tile_$$corner.lib \
	    CLOCK_REPORT=$(TOP_REPORTS)/clock_$$corner.txt \
	    $(call layout,scripts/top_clock.tcl,$(TOP_BUILD)/logs/clock_$$corner.log) || status=1; \
	  cat $(TOP_REPORTS)/clock_$$corner.txt; \
	done; exit $$status

# Flat timing reads the tile's own final netlist and parasitics, one
# session for each mode and corner.
TILE_FINAL_NETLIST = build/tile/12_final.v
TILE_FINAL_SPEF    = build/tile/12_final.spef

check-top-flat: $(TOP_FINAL_DB) | $(call timing_libs,$(SLOW_LIBS) $(TOP_FAST_LIBS))
	status=0; \
	for run in "func SS $(TOP_SDC)" "func FF $(TOP_SDC)" "shift SS $(TOP_SHIFT_SDC)" "shift FF $(TOP_SHIFT_SDC)"; do \
	  set -- $$run; \
	  if [ $$2 = SS ]; then libs="$(call flat_corner_libs,SS)"; else libs="$(call flat_corner_libs,FF)"; fi; \
	  FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_SDC=$$3 FLAT_LIBS="$$libs" \
	    FLAT_TOP_V=$(TOP_FINAL_V) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
	    FLAT_TILE_V=$(TILE_FINAL_NETLIST) FLAT_TILE_SPEF=$(TILE_FINAL_SPEF) \
	    FLAT_REPORT=$(TOP_REPORTS)/flat_$$1_$$2.txt \
	    $(call layout,scripts/top_flat_timing.tcl,$(TOP_BUILD)/logs/flat_$$1_$$2.log) || status=1; \
	  head -n 8 $(TOP_REPORTS)/flat_$$1_$$2.txt; \
	done; exit $$status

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

# Whole runs of the final top. DRC takes most of the time at this size, so
# it runs on its own once the rest passes.
TOP_SIGNOFF_CHECKS = lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen \
                     placement macros grid routing antenna power ir lvs corners parasitics slack clocks \
                     electrical sdc constrained exceptions rebuilt levels goals faults record
TOP_SIGNOFF_TIMEOUT ?= 7200
# The fault check builds one bench a job, each of up to 4.9 GiB, beside the
# sign-off command's own 9.6 GiB (release 1.3's run record), so the top's
# fourteen faults get six jobs at most on a machine of 47 GiB.
TOP_SIGNOFF_JOBS = $(if $(filter-out 1 2 3 4 5 6,$(THREADS)),6,$(THREADS))
signoff_top = timeout $(TOP_SIGNOFF_TIMEOUT) signoff run signoff/mxu_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-top signoff-top-nodrc signoff-top-drc signoff-top-timing
signoff-top: $(TOP_GDS)
	$(signoff_top) --out $(TOP_SIGNOFF)

signoff-top-nodrc: $(TOP_GDS)
	$(signoff_top) --only $(subst $(space),$(comma),$(strip $(TOP_SIGNOFF_CHECKS))) --out build/signoff_top_nodrc

signoff-top-drc: $(TOP_GDS)
	$(signoff_top) --only drc --out build/signoff_top_drc

signoff-top-timing: $(TOP_FINAL_DB)
	$(signoff_top) --only slack,clocks,electrical --out build/signoff_top_timing

# Scan shift and reset simulations
include flow/top/checks.mk

# Equivalence with the release that this top derives from
include flow/top/equivalence.mk

# Picture of the global-route demand
include flow/top/route_map.mk

# ============================================================================
# Makefile
# Builds, lays out and checks the Orchid-MXU levels
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS      ?= 6
TILE_THREADS := 6
TOP_THREADS  := 4
FLOW_HOME    ?= /opt/orfs/flow
KLAYOUT      ?= klayout
PYTHON_EXE   ?= python3
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

.PHONY: FORCE
FORCE:

# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns when the content of an input changes and
# not when only its date does.
# $(call hash_inputs,FILES,SETTINGS)
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ============================================================================
# Kit
# ============================================================================

KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
LIB_DIR    = build/synth/lib

# Run-time copies of the Liberty files, unpacked. RVT comes first, because
# the first file sets the units.
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),\
	$(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))))

SLOW_LIBS  = $(call kit_libs,SS)
FAST_LIBS  = $(call kit_libs,FF)
SYNTH_LIBS = $(SLOW_LIBS)

$(LIB_DIR)/%.lib: | $(LIB_DIR)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; \
	 else cp $(KIT_LIB_DIR)/$*.lib $@; fi

$(LIB_DIR):
	mkdir -p $@

# Copies for the project's own timing checks. The kit's clock gates pass the
# clock only when their enable or test enable is not held, so with scan_en
# held high in shift mode OpenSTA gives their registers no clock at all. The
# copies drop that condition from the gates' clock arcs, so that every
# register is clocked in both modes; all other cells are unchanged.
TIMING_LIB_DIR = build/timing/lib
timing_libs = $(patsubst $(LIB_DIR)/%,$(TIMING_LIB_DIR)/%,$(1))

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.new) )); \
	 case $* in *SEQ*) [ $$removed -gt 0 ] || { echo "$@: no clock gate condition found"; rm $@.new; exit 1; };; \
	   *) [ $$removed -eq 0 ] || { echo "$@: $$removed lines removed outside the sequential cells"; rm $@.new; exit 1; };; esac; \
	 mv $@.new $@; echo "$@: $$removed clock gate conditions removed"

.PHONY: libs
libs: $(SLOW_LIBS) $(FAST_LIBS)

# ============================================================================
# Tile synthesis
# ============================================================================

TILE_FILES       = $(call json_files,designs/mxu_tile.json)
TILE_SDC         = constraints/mxu_tile_func.sdc

TILE_SYNTH       = build/synth/mxu_tile
TILE_NETLIST     = $(TILE_SYNTH)/mxu_tile.v

# The tile is built with the RTL's own parameter values.
$(TILE_SYNTH)/inputs.hash: $(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(TILE_NETLIST): $(TILE_SYNTH)/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_tile,$(TILE_SYNTH),$(TILE_FILES),$(TILE_SDC))
	python3 scripts/vt_share.py $@ > $(TILE_SYNTH)/vt_share.txt

.PHONY: synth-tile
synth-tile: $(TILE_NETLIST)
	@grep -i -E 'cells|area|slack' $(TILE_SYNTH)/results.txt || true
	@cat $(TILE_SYNTH)/vt_share.txt

# Trial sizes of the register file, one folder each (make synth-tile-trial
# ACC_ENTRIES=80). The default of the parameter stays in the RTL.
ACC_ENTRIES ?= 64
TRIAL_SYNTH  = build/synth/mxu_tile_acc$(ACC_ENTRIES)

build/synth/mxu_tile_acc%/inputs.hash: $(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(filter-out FORCE,$^),ACC_ENTRIES=$*)

build/synth/mxu_tile_acc%/mxu_tile.v: build/synth/mxu_tile_acc%/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_tile,$(@D),$(TILE_FILES),$(TILE_SDC),ACC_ENTRIES=$*)
	python3 scripts/vt_share.py $@ > $(@D)/vt_share.txt

.PHONY: synth-tile-trial
synth-tile-trial: $(TRIAL_SYNTH)/mxu_tile.v
	@grep -i -E 'cells|area|slack' $(TRIAL_SYNTH)/results.txt || true
	@cat $(TRIAL_SYNTH)/vt_share.txt

# ============================================================================
# Tile layout to placement
# ============================================================================

TILE_DIR    = build/tile
TILE_COMMON = flow/tile/settings.tcl flow/common/open_stage.tcl flow/common/report_stage.tcl \
              $(TILE_SDC) tools/tools.mk

# Paths for the stage scripts. Settings of the tile itself are in
# flow/tile/settings.tcl.
$(TILE_DIR)/%: export LAYOUT_TOP     = mxu_tile
$(TILE_DIR)/%: export LAYOUT_DIR     = $(TILE_DIR)
$(TILE_DIR)/%: export LAYOUT_SDC     = $(TILE_SDC)
$(TILE_DIR)/%: export LAYOUT_LIBS    = $(SLOW_LIBS)
$(TILE_DIR)/%: export LAYOUT_LEFS    = $(TECH_LEF) $(CELL_LEFS)
$(TILE_DIR)/%: export PLATFORM_DIR  := $(PLATFORM_DIR)

# The tile's synthesis and layout run at its own fixed thread count, which
# is part of every stage's hash.
$(TILE_SYNTH)/%: LAYOUT_THREADS = $(TILE_THREADS)
$(TILE_DIR)/%: LAYOUT_THREADS = $(TILE_THREADS)

# $(call tile_stage,STAGE,PREVIOUS_OUTPUT,EXTRA_SCRIPTS)
define tile_stage
$(TILE_DIR)/$(1).hash: $(2) flow/tile/$(1).tcl $(3) $(TILE_COMMON) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^),THREADS=$(TILE_THREADS))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).hash | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	LAYOUT_STAGE=$(1) LAYOUT_INPUT=$(2) $$(call layout,flow/tile/$(1).tcl,$(TILE_DIR)/logs/$(1).log)
	@cat $(TILE_DIR)/reports/$(1).txt
endef

$(eval $(call tile_stage,1_floorplan,$(TILE_NETLIST),flow/tile/pdn.tcl flow/tile/pins.tcl))
$(eval $(call tile_stage,2_scan_swap,$(TILE_DIR)/1_floorplan.odb,flow/common/scan_swap.tcl))
$(eval $(call tile_stage,3_place_initial,$(TILE_DIR)/2_scan_swap.odb))
$(eval $(call tile_stage,4_scan_stitch,$(TILE_DIR)/3_place_initial.odb,flow/common/scan_stitch.tcl))
$(eval $(call tile_stage,5_place,$(TILE_DIR)/4_scan_stitch.odb))
$(eval $(call tile_stage,6_repair,$(TILE_DIR)/5_place.odb))
$(eval $(call tile_stage,7_detail,$(TILE_DIR)/6_repair.odb))

# ============================================================================
# Tile layout from the clock tree to GDS
# ============================================================================

# The kit ships its SIMPLE RVT FF Liberty twice, as 211120 and as 250407
# with the same content, and the second copy is left out.
TILE_FAST_LIBS    = $(filter-out %_250407.lib,$(FAST_LIBS))
TILE_TYPICAL_LIBS = $(filter-out %_250407.lib,$(call kit_libs,TT))
TILE_CORNERS      = flow/tile/route_settings.tcl flow/tile/open_corners.tcl flow/tile/report_corners.tcl \
                    tools/layout_hooks.tcl

$(TILE_DIR)/%: export LAYOUT_FAST_LIBS = $(TILE_FAST_LIBS)

$(eval $(call tile_stage,8_cts,$(TILE_DIR)/7_detail.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,9_global_route,$(TILE_DIR)/8_cts.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,10_detail_route,$(TILE_DIR)/9_global_route.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,11_fill,$(TILE_DIR)/10_detail_route.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,12_final,$(TILE_DIR)/11_fill.odb,$(TILE_CORNERS)))

$(TILE_DIR)/12_final.def $(TILE_DIR)/12_final.v: $(TILE_DIR)/12_final.odb

# The GDS merges the final DEF with the kit's cell layouts.
TILE_GDS = $(TILE_DIR)/mxu_tile.gds
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_GDS): $(TILE_DIR)/12_final.def scripts/merge_gds.py
	timeout 900 $(KLAYOUT) -zz -r scripts/merge_gds.py \
	  -rd def_file=$< -rd out=$@ -rd top=mxu_tile \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(CELL_GDS)" \
	  > $(TILE_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/merge_gds.log; false; }

# A picture of the tile from a DEF, for the records.
$(TILE_DIR)/reports/%.png: $(TILE_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  timeout 600 $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

# ============================================================================
# Tile views
# ============================================================================

# The top places the tile from these files. Each timing view is written in
# a session with its own corner alone.
TILE_VIEWS    = $(TILE_DIR)/views
TILE_LEF      = $(TILE_VIEWS)/mxu_tile.lef
TILE_LIBERTY  = $(foreach corner,SS FF TT,$(TILE_VIEWS)/mxu_tile_$(corner).lib)
TILE_VIEW_SDC = constraints/mxu_tile_view.sdc

tile_view_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(TILE_FAST_LIBS),$(TILE_TYPICAL_LIBS)))

$(TILE_VIEWS)/mxu_tile_%.lib: $(TILE_DIR)/12_final.odb flow/tile/views.tcl $(TILE_VIEW_SDC) | $(SLOW_LIBS) $(TILE_FAST_LIBS) $(TILE_TYPICAL_LIBS)
	@mkdir -p $(@D)
	LAYOUT_INPUT=$(TILE_DIR)/12_final.odb VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(TILE_VIEW_SDC) \
	  VIEW_SPEF=$(TILE_DIR)/12_final.spef VIEW_LIBS="$(call tile_view_libs,$*)" \
	  VIEW_LEF=$(if $(filter SS,$*),$(TILE_LEF)) \
	  $(call layout,flow/tile/views.tcl,$(TILE_DIR)/logs/views_$*.log)

$(TILE_LEF): $(TILE_VIEWS)/mxu_tile_SS.lib

.PHONY: views-tile
views-tile: $(TILE_LEF) $(TILE_LIBERTY)

.PHONY: route-tile gds-tile
route-tile: $(TILE_DIR)/10_detail_route.odb
	@column -t -s $$'\t' $(TILE_DIR)/reports/corners.tsv
gds-tile: $(TILE_GDS)

.PHONY: floorplan-tile place-tile
floorplan-tile: $(TILE_DIR)/1_floorplan.odb
place-tile: $(TILE_DIR)/7_detail.odb
	@column -t -s $$'\t' $(TILE_DIR)/reports/summary.tsv

# ============================================================================
# Tile checks
# ============================================================================

.PHONY: check-tile-floorplan
TILE_CHECK_DB ?= $(TILE_DIR)/7_detail.odb

check-tile-floorplan: $(TILE_DIR)/7_detail.odb
	CHECK_DB=$(TILE_CHECK_DB) \
	  $(call layout,scripts/check_tile_floorplan.tcl,$(TILE_DIR)/logs/check_floorplan.log) ; \
	  status=$$?; cat $(TILE_DIR)/reports/check_floorplan.txt; exit $$status

# Checks of the final layout: floorplan and chains, SLVT share, scan shift
# and reset of the netlist, clock skew and insertion delay.
TILE_FINAL_DB = $(TILE_DIR)/12_final.odb
TILE_FINAL_V  = $(TILE_DIR)/12_final.v
TILE_SIM      = $(TILE_DIR)/sim
CELL_MODELS   = $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS    = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)

# The kit models RVT cells only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones renamed, primitives included.
$(TILE_SIM)/cells_%.v: $(RVT_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\baltos_/altos_$*_/g' $^ > $@

# $(call tile_file_list,LIST,NETLIST,BENCH)
define tile_file_list
	@mkdir -p $(dir $(1))
	printf '%s\n' $(RVT_MODELS) $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v \
	  $(CELL_MODELS)/empty.v $(2) $(3) > $(1)
endef

TILE_SCAN_NETLIST  ?= $(TILE_FINAL_V)
TILE_RESET_NETLIST ?= $(TILE_FINAL_V)

.PHONY: check-tile check-tile-final check-tile-scan check-tile-reset check-tile-vt check-tile-clock
check-tile: check-tile-final check-tile-vt check-tile-scan check-tile-reset check-tile-clock

check-tile-final: $(TILE_FINAL_DB)
	$(MAKE) check-tile-floorplan TILE_CHECK_DB=$(TILE_FINAL_DB)

check-tile-vt: $(TILE_FINAL_V)
	python3 scripts/vt_share.py $< | tee $(TILE_DIR)/reports/vt_share.txt; exit $${PIPESTATUS[0]}

check-tile-scan: $(TILE_SCAN_NETLIST) $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v check-tile-final
	$(call tile_file_list,$(TILE_SIM)/scan.f,$(TILE_SCAN_NETLIST),scripts/tile_scan_tb.sv)
	$(call gate_simulation,$(TILE_SIM)/scan.f,tile_scan_tb,$(TILE_SIM)/scan.log)
	python3 scripts/check_scan_log.py $(TILE_SIM)/scan.log $(TILE_DIR)/reports/check_floorplan.txt \
	  --top mxu_tile --netlist $(TILE_SCAN_NETLIST) --clock clk \
	  | tee $(TILE_DIR)/reports/check_scan.txt; exit $${PIPESTATUS[0]}

check-tile-reset: $(TILE_RESET_NETLIST) $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v
	$(call tile_file_list,$(TILE_SIM)/reset.f,$(TILE_RESET_NETLIST),scripts/tile_reset_tb.sv)
	$(call gate_simulation,$(TILE_SIM)/reset.f,tile_reset_tb,$(TILE_SIM)/reset.log)
	grep -E '^UNKNOWN' $(TILE_SIM)/reset.log | tee $(TILE_DIR)/reports/check_reset.txt; exit $${PIPESTATUS[0]}

# $(call tile_clock,CORNER,LIBS)
define tile_clock
	CHECK_DB=$(TILE_FINAL_DB) CHECK_SPEF=$(TILE_DIR)/12_final.spef CLOCK_SDC=$(TILE_SDC) \
	  CLOCK_CORNER=$(1) CLOCK_LIBS="$(2)" CLOCK_REPORT=$(TILE_DIR)/reports/clock_$(1).txt \
	  $(call layout,scripts/tile_clock.tcl,$(TILE_DIR)/logs/clock_$(1).log); \
	  status=$$?; cat $(TILE_DIR)/reports/clock_$(1).txt; exit $$status
endef

check-tile-clock: $(TILE_FINAL_DB) | $(SLOW_LIBS) $(TILE_FAST_LIBS)
	$(call tile_clock,SS,$(SLOW_LIBS))
	$(call tile_clock,FF,$(TILE_FAST_LIBS))

# Equivalence of a tile netlist with the RTL, with scan_en held low and the
# scan outputs taken off both. The checker works in the real folder, with its
# inputs one folder below.
# $(call tile_equivalence,NETLIST,WORK_DIR)
define tile_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(call reference,mxu_tile,$(2)/in/reference.v,$(TILE_FILES),,scan_out)
	python3 flow/common/drop_ports.py scan_out < $(1) > $(2)/in/netlist.v
	cp -r $(TILE_SYNTH)/stages $(2)/in/stages
	$(call equivalence_job,$(2)/job.yaml,mxu_tile,in/reference.v,in/netlist.v,in/stages,'clk',scan_en: 0)
	$(call equivalence,$(2),job.yaml)
endef

.PHONY: equiv-tile equiv-tile-placed
equiv-tile: $(TILE_NETLIST)
	$(call tile_equivalence,$(TILE_NETLIST),$(TILE_DIR)/equivalence)

equiv-tile-placed: $(TILE_DIR)/7_detail.odb
	$(call tile_equivalence,$(TILE_DIR)/7_detail.v,$(TILE_DIR)/equivalence_placed)

# ============================================================================
# Tile sign-off
# ============================================================================

# SIGNOFF_FLAGS passes options to every whole run, such as --record for the
# release run that renews runs/signoff.csv.
SIGNOFF_TIMEOUT ?= 3600
SIGNOFF_FLAGS   ?=
signoff_tile = timeout $(SIGNOFF_TIMEOUT) signoff run signoff/mxu_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-tile-validate signoff-tile-design signoff-tile-bench signoff-tile-early
signoff-tile-validate:
	signoff validate signoff/mxu_tile.toml

signoff-tile-design:
	$(signoff_tile) --only lock,design --out build/signoff_tile_design

signoff-tile-bench:
	$(signoff_tile) --only bench --out build/signoff_tile_bench

signoff-tile-early: $(TILE_DIR)/7_detail.odb
	$(signoff_tile) --early $(TILE_DIR)/7_detail.def --out build/signoff_tile_early

# The whole sign-off of the final tile, and its layout groups alone for a
# new layout of the same RTL.
.PHONY: tile signoff-tile signoff-tile-layout
tile: $(TILE_GDS) views-tile check-tile

signoff-tile: tile
	$(signoff_tile) --out build/signoff_tile_final

signoff-tile-layout: tile
	$(signoff_tile) --only timing,layout,decks,equiv --out build/signoff_tile_layout

# ============================================================================
# Top
# ============================================================================

-include flow/top/top.mk

# ============================================================================
# Whole sign-off
# ============================================================================

# Every level from a clean checkout to GDS, the sign-off command on the tile
# and then on the top, and the project's own checks of both. Every step is
# tried, and the target fails if any step failed.
SIGNOFF_STEPS = signoff-tile check-tile signoff-top check-top

.PHONY: signoff
signoff:
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); echo "signoff: $$step started $$(date -u +%FT%TZ)"; \
	  if $(MAKE) --no-print-directory $$step; then result=passed; \
	  else result=failed; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

include ci.mk
include flow/handoff.mk

# ============================================================================
# relu.mk
# Per-channel ReLU as an ECO on the routed top
# ============================================================================

# The frozen RTL, model and bench are copied and patched here, and the ECO's
# layout starts from the top's final database.
RELU_BUILD   = build/eco_relu
RELU_SRC     = $(RELU_BUILD)/src
RELU_PATCHES = eco/relu_rtl.patch eco/relu_model.patch eco/relu_bench.patch
RELU_FILES   = $(call json_files,designs/mxu_top_relu.json)

# ============================================================================
# Patched copy
# ============================================================================

$(RELU_SRC)/inputs.hash: $(TOP_FILES) model/mxu_model.sv tb/mxu_top_tb.sv $(RELU_PATCHES) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^))

$(RELU_SRC)/patched: $(RELU_SRC)/inputs.hash
	rm -rf $(RELU_SRC)/rtl $(RELU_SRC)/model $(RELU_SRC)/tb
	mkdir -p $(RELU_SRC)/rtl $(RELU_SRC)/model $(RELU_SRC)/tb
	cp $(TOP_FILES) $(RELU_SRC)/rtl/
	cp model/mxu_model.sv $(RELU_SRC)/model/
	cp tb/mxu_top_tb.sv $(RELU_SRC)/tb/
	for patch in $(RELU_PATCHES); do patch -d $(RELU_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(RELU_FILES): $(RELU_SRC)/patched ;

.PHONY: relu-src
relu-src: $(RELU_SRC)/patched

# One deliberate fault of eco/faults/, planted in the patched copy for the
# sign-off's check of faults: make relu-fault FAULT=eco/faults/NAME.patch.
# The copy's input hash is removed, so that the next relu-src lays a clean
# copy again.
.PHONY: relu-fault
relu-fault: $(RELU_SRC)/patched
	@test -f "$(FAULT)" || { echo "relu-fault: FAULT names no patch"; exit 1; }
	patch -d $(RELU_SRC) -p1 --no-backup-if-mismatch < $(FAULT)
	rm -f $(RELU_SRC)/inputs.hash $(RELU_SRC)/patched

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The ECO's own netlist is the reference of its equivalence check. It is
# built exactly as the top's, against the same tile views.
RELU_SYNTH   = $(RELU_BUILD)/synth
RELU_NETLIST = $(RELU_SYNTH)/mxu_top.v

$(RELU_SYNTH)/%: LAYOUT_THREADS = $(TOP_THREADS)

$(RELU_SYNTH)/inputs.hash: $(RELU_SRC)/patched $(TOP_SDC) $(TOP_TILE_DEPENDS) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(RELU_FILES) $(filter-out FORCE $(RELU_SRC)/patched,$^),blackbox=mxu_tile)

$(RELU_NETLIST): $(RELU_SYNTH)/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_top,$(RELU_SYNTH),$(RELU_FILES),$(TOP_SDC),,mxu_tile,$(SRAM_LIBS) $(TOP_TILE_LIB))
	python3 scripts/vt_share.py $@ > $(RELU_SYNTH)/vt_share.txt

.PHONY: synth-relu
synth-relu: $(RELU_NETLIST)
	@grep -i -E 'cells|area|slack' $(RELU_SYNTH)/results.txt || true

# ============================================================================
# ECO on the routed top
# ============================================================================

# The ECO stage edits, places and routes the top's final database in one
# session, so that the router follows every edit. The top's final stage
# script then writes the ECO's database, DEF, netlist and parasitics.
RELU_STAGES = flow/eco/relu_eco.tcl flow/eco/relu_netlist.tcl

$(RELU_BUILD)/%: LAYOUT_THREADS = $(TOP_THREADS)

relu_layout = $(top_layout) LAYOUT_DIR=$(RELU_BUILD)

$(RELU_BUILD)/1_eco.hash: $(TOP_BUILD)/12_final.odb $(RELU_STAGES) $(TOP_CORNERS) $(TOP_COMMON) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^),THREADS=$(TOP_THREADS))

$(RELU_BUILD)/1_eco.odb: $(RELU_BUILD)/1_eco.hash | $(SLOW_LIBS) $(TOP_FAST_LIBS)
	@mkdir -p $(RELU_BUILD)/logs $(RELU_BUILD)/reports
	$(relu_layout) LAYOUT_STAGE=1_eco LAYOUT_INPUT=$(TOP_BUILD)/12_final.odb \
	  $(call layout,flow/eco/relu_eco.tcl,$(RELU_BUILD)/logs/1_eco.log)
	@cat $(RELU_BUILD)/reports/1_eco.txt

$(RELU_BUILD)/12_final.hash: $(RELU_BUILD)/1_eco.odb flow/top/12_final.tcl $(TOP_CORNERS) $(TOP_COMMON) FORCE
	$(call hash_inputs,$(filter-out FORCE,$^),THREADS=$(TOP_THREADS))

$(RELU_BUILD)/12_final.odb: $(RELU_BUILD)/12_final.hash | $(SLOW_LIBS) $(TOP_FAST_LIBS)
	$(relu_layout) LAYOUT_STAGE=12_final LAYOUT_INPUT=$(RELU_BUILD)/1_eco.odb \
	  $(call layout,flow/top/12_final.tcl,$(RELU_BUILD)/logs/12_final.log)
	@cat $(RELU_BUILD)/reports/12_final.txt

$(RELU_BUILD)/12_final.def $(RELU_BUILD)/12_final.v $(RELU_BUILD)/12_final.spef: $(RELU_BUILD)/12_final.odb ;

.PHONY: eco-relu
eco-relu: $(RELU_BUILD)/12_final.odb

# ============================================================================
# GDS and views of the ECO
# ============================================================================

RELU_GDS    = $(RELU_BUILD)/mxu_top.gds
RELU_VIEWS  = $(RELU_BUILD)/views
RELU_LEF    = $(RELU_VIEWS)/mxu_top.lef
RELU_FINAL  = $(RELU_BUILD)/12_final

$(RELU_GDS): $(RELU_FINAL).def scripts/merge_top_gds.py $(TOP_TILE_DEPENDS)
	timeout 900 $(KLAYOUT) -zz -r scripts/merge_top_gds.py \
	  -rd def_file=$< -rd out=$@ -rd top=mxu_top -rd empty=fakeram_ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF))" \
	  -rd gds="$(abspath $(CELL_GDS) $(TILE_FINAL_GDS))" \
	  > $(RELU_BUILD)/logs/merge_gds.log 2>&1 || { tail -n 20 $(RELU_BUILD)/logs/merge_gds.log; false; }

# One session for each corner, as for the top.
$(RELU_VIEWS)/mxu_top_%.lib: $(RELU_FINAL).odb flow/top/views.tcl $(TOP_VIEW_SDC) \
                             | $(SLOW_LIBS) $(TOP_FAST_LIBS) $(TILE_TYPICAL_LIBS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_INPUT=$(RELU_FINAL).odb VIEW_CORNER=$* VIEW_DIR=$(@D) \
	  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(RELU_FINAL).spef VIEW_LIBS="$(call top_view_libs,$*)" \
	  VIEW_LEF=$(if $(filter SS,$*),$(RELU_LEF)) \
	  $(call layout,flow/top/views.tcl,$(RELU_BUILD)/logs/views_$*.log)

$(RELU_LEF): $(RELU_VIEWS)/mxu_top_SS.lib

.PHONY: gds-relu views-relu
gds-relu: $(RELU_GDS)
views-relu: $(RELU_LEF) $(foreach corner,SS TT FF,$(RELU_VIEWS)/mxu_top_$(corner).lib)

# ============================================================================
# Checks of the ECO's layout
# ============================================================================

# The top's own checks, run on the ECO's files. The ECO's database is taken
# as it is, so these never start a layout run.
relu_checks = $(MAKE) --no-print-directory TOP_BUILD=$(RELU_BUILD) \
	-o $(RELU_FINAL).odb -o $(RELU_FINAL).v -o $(RELU_FINAL).def -o $(RELU_FINAL).spef

.PHONY: check-relu check-relu-floorplan
check-relu: $(RELU_FINAL).odb check-relu-floorplan
	$(relu_checks) check-top

check-relu-floorplan: $(RELU_FINAL).odb
	CHECK_DB=$(RELU_FINAL).odb CHECK_REPORT=$(RELU_BUILD)/reports/check_floorplan.txt \
	  $(call layout,scripts/check_top_floorplan.tcl,$(RELU_BUILD)/logs/check_floorplan.log); \
	  status=$$?; cat $(RELU_BUILD)/reports/check_floorplan.txt; exit $$status

# ============================================================================
# Sign-off of the ECO
# ============================================================================

# Each deliberate fault compiles the bench in a job of its own, at up to
# 4.9 GB a compile, so the ECO's sign-off takes at most 6 jobs. At THREADS=10
# the fault check's compiles exhausted the 47 GB of memory and the kernel
# stopped the run. At six jobs the release run of release 1.3 peaked at
# 41.2 GB in all, with six compiles and the sign-off command's own 9.6 GB,
# so a seventh compile would leave no margin.
RELU_SIGNOFF_JOBS = $(shell n=$(THREADS); echo $$(( n < 6 ? n : 6 )))
signoff_relu = timeout $(TOP_SIGNOFF_TIMEOUT) signoff run signoff/mxu_top_relu.toml -j $(RELU_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-relu signoff-relu-nodrc signoff-relu-drc signoff-relu-bench
signoff-relu: $(RELU_GDS) $(RELU_NETLIST) relu-src
	$(signoff_relu) --out build/signoff_relu_full

signoff-relu-nodrc: $(RELU_GDS) $(RELU_NETLIST) relu-src
	$(signoff_relu) --only $(subst $(space),$(comma),$(strip $(TOP_SIGNOFF_CHECKS))) --out build/signoff_relu_nodrc

signoff-relu-drc: $(RELU_GDS)
	$(signoff_relu) --only drc --out build/signoff_relu_drc

signoff-relu-bench: relu-src
	$(signoff_relu) --only lock,design,bench --out build/signoff_relu_bench

# Floorplan picture of the ECO's top for the README, drawn as the top's.
runs/top_layout_relu.png: $(RELU_FINAL).def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $@ \
	  $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_LEF) > $(RELU_BUILD)/logs/picture_runs.log 2>&1

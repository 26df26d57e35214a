# ============================================================================
# ci.mk
# Checks run on every landing
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Up to five steps run side by side with three threads each, which fills
# the machine: the two bench builds, then the checks of the placed tile and
# the top's floorplan. The steps take CI_THREADS as THREADS.
CI_DIR           = build/ci_steps
CI_JOBS         ?= 5
CI_THREADS      ?= 3
CI_STEP_TIMEOUT ?= 1800

# Mutants and coverage join the bench runs: the bench passes, and the RTL
# is frozen.
CI_EXTRA_CHECKS ?= mutants,coverage
CI_CHECKS        = lock,design,bench$(if $(CI_EXTRA_CHECKS),$(comma)$(CI_EXTRA_CHECKS))

CI_STEPS = tile-signoff top-signoff tile-place tile-placed tile-floorplan tile-equivalence \
           tile-early top-floorplan top-floorplan-check top-early top-place top-crossings

# Each step after the tile's placement takes the placed database as it is.
# Marking it old keeps parallel steps from walking the stage hashes at once.
CI_PLACED = -o $(TILE_DIR)/7_detail.odb

# $(call ci_step,NAME,COMMANDS)
# Runs a step with its output in its own log and records the result and the
# time taken. The log's end is shown when the step fails.
define ci_step
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if ( timeout $(CI_STEP_TIMEOUT) bash -c '$(2)' ) > $(CI_DIR)/$(1).log 2>&1; \
	then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%s\t%s\t%s\n' $(1) $$result $$seconds > $(CI_DIR)/$(1).status; \
	echo "ci: $(1) $$result in $$seconds s"; \
	if [ $$result = failed ]; then tail -n 30 $(CI_DIR)/$(1).log; false; fi
endef

# ============================================================================
# Entry
# ============================================================================

# Every step is tried, and one that could not start for a failed step before
# it counts as failed.
.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps THREADS=$(CI_THREADS)
	@failed=0; \
	printf '%-22s %-8s %s\n' step result seconds; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_DIR)/$$step.status ]; then printf '%s\tfailed\tnot run\n' $$step > $(CI_DIR)/$$step.status; fi; \
	  IFS=$$'\t' read -r name result seconds < $(CI_DIR)/$$step.status; \
	  printf '%-22s %-8s %s\n' "$$name" "$$result" "$$seconds"; \
	  [ "$$result" = passed ] || failed=1; \
	done; \
	exit $$failed

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Programs that come with the machine, for the CI script to look for.
.PHONY: ci-programs
ci-programs:
	@echo $(TOOL_PROGRAMS) $(OPENROAD) verilator signoff

# ============================================================================
# Bench and design
# ============================================================================

.PHONY: ci-tile-signoff ci-top-signoff
ci-tile-signoff:
	$(call ci_step,tile-signoff,signoff run signoff/mxu_tile.toml --only $(CI_CHECKS) \
	  -j $(THREADS) --out build/ci_tile_signoff)

ci-top-signoff:
	$(call ci_step,top-signoff,signoff run signoff/mxu_top.toml --only $(CI_CHECKS) \
	  -j $(THREADS) --out build/ci_top_signoff)

# ============================================================================
# Tile to placement
# ============================================================================

.PHONY: ci-tile-place ci-tile-placed ci-tile-floorplan ci-tile-equivalence ci-tile-early
ci-tile-place:
	$(call ci_step,tile-place,$(MAKE) --no-print-directory place-tile)

# Constraints, legal placement and supplies, in both modes.
CI_PLACED_DIR = build/ci_tile_placed

ci-tile-placed: ci-tile-place
	$(call ci_step,tile-placed,mkdir -p $(CI_PLACED_DIR) && status=0 && \
	  for mode in func shift; do \
	    CHECK_DB=$(TILE_DIR)/7_detail.odb CHECK_SDC=constraints/mxu_tile_$$mode.sdc \
	    CHECK_REPORT=$(CI_PLACED_DIR)/$$mode.txt LAYOUT_LIBS="$(SLOW_LIBS)" \
	    $(call layout,scripts/check_placed.tcl,$(CI_PLACED_DIR)/$$mode.log) || status=1; \
	    cat $(CI_PLACED_DIR)/$$mode.txt || status=1; \
	  done && exit $$status)

ci-tile-floorplan: ci-tile-place
	$(call ci_step,tile-floorplan,$(MAKE) --no-print-directory $(CI_PLACED) check-tile-floorplan)

ci-tile-equivalence: ci-tile-place
	$(call ci_step,tile-equivalence,$(MAKE) --no-print-directory $(CI_PLACED) equiv-tile-placed && \
	  grep -h Verdict $(TILE_DIR)/equivalence_placed/equivalence.log)

ci-tile-early: ci-tile-place
	$(call ci_step,tile-early,signoff run signoff/mxu_tile.toml --early $(TILE_DIR)/7_detail.def \
	  -j $(THREADS) --out build/ci_tile_early)

# ============================================================================
# Top floorplan
# ============================================================================

# The top is synthesized and floorplanned against the views of the tile
# that was just placed.
.PHONY: ci-top-floorplan ci-top-floorplan-check ci-top-early
ci-top-floorplan: ci-tile-place
	$(call ci_step,top-floorplan,$(MAKE) --no-print-directory $(CI_PLACED) floorplan-top)

CI_TOP_FLOORPLAN_DIR = build/ci_top_floorplan

ci-top-floorplan-check: ci-top-floorplan
	$(call ci_step,top-floorplan-check,mkdir -p $(CI_TOP_FLOORPLAN_DIR) && \
	  CHECK_DB=$(TOP_BUILD)/1_floorplan.odb CHECK_REPORT=$(CI_TOP_FLOORPLAN_DIR)/check_floorplan.txt \
	  $(call layout,scripts/check_top_floorplan.tcl,$(CI_TOP_FLOORPLAN_DIR)/check_floorplan.log); \
	  status=$$?; cat $(CI_TOP_FLOORPLAN_DIR)/check_floorplan.txt && exit $$status)

# The top is placed in full, after the early run so that no two makes work
# in its build folder at once, and the nets across each staging macro are
# counted on its placed database.
.PHONY: ci-top-place ci-top-crossings
ci-top-place: ci-top-early
	$(call ci_step,top-place,$(MAKE) --no-print-directory $(CI_PLACED) place-top)

ci-top-crossings: ci-top-place
	$(call ci_step,top-crossings,$(MAKE) --no-print-directory $(CI_PLACED) -o $(TOP_BUILD)/7_detail.odb \
	  check-top-placed-crossings)

ci-top-early: ci-top-floorplan
	$(call ci_step,top-early,$(MAKE) --no-print-directory $(CI_PLACED) ci-top-early-run)

# The tile's views are found when make starts, so this runs in a make of its
# own after the tile is placed.
.PHONY: ci-top-early-run
ci-top-early-run: tile-views
	signoff run signoff/mxu_top.toml $(top_tile_views) --early $(TOP_NETLIST) \
	  -j $(THREADS) --out build/ci_top_early

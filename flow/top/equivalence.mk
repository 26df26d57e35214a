# ============================================================================
# equivalence.mk
# Top against release 1.2's patched RTL
# ============================================================================

EQUIV_BUILD   = build/equiv_release
EQUIV_RELEASE = bef294f
EQUIV_ECO     = eco/relu_rtl.patch
EQUIV_BOXES   = mxu_tile fakeram_256x128 fakeram_256x64
EQUIV_VIEW    = $(EQUIV_BUILD)/view
EQUIV_BYPASS  = flow/top/east_copy_bypass.patch
EQUIV_COPY    = u_slice_write_east
EQUIV_SCRATCH = $(EQUIV_BUILD)/scratch

# Release files in the release's own order
EQUIV_RELEASE_FILES = $(shell git show $(EQUIV_RELEASE):designs/mxu_top.json | \
	python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))')

# ============================================================================
# Derivative under check
# ============================================================================

# The east copy of the slice write state has no reset, and until its first
# load it drives the east tiles with other values than the slice engine
# does, so no proof that pairs registers by name can cover it. The check
# therefore runs on a view of the project's RTL in which tiles 2, 3, 6 and 7
# take the slice engine's own signals, and the copy is left to the testbench.
# EQUIV_SOURCE can name a scratch copy of the view instead.
EQUIV_SOURCE ?= $(EQUIV_VIEW)

EQUIV_FILES   = $(addprefix $(EQUIV_SOURCE)/,$(TOP_FILES))
EQUIV_NETLIST = $(EQUIV_SOURCE)/synth/mxu_top.v
EQUIV_RUN     = $(if $(filter $(EQUIV_VIEW),$(EQUIV_SOURCE)),$(EQUIV_BUILD),$(EQUIV_SOURCE))

# The view's hierarchy is kept as the top's is, less the copy that it drops.
EQUIV_KEPT = $(filter-out slice_write_east,$(TOP_KEPT))

# View
$(addprefix $(EQUIV_VIEW)/,$(TOP_FILES)) &: $(TOP_FILES) $(EQUIV_BYPASS)
	rm -rf $(EQUIV_VIEW)/rtl
	mkdir -p $(EQUIV_VIEW)
	cp --parents $(TOP_FILES) $(EQUIV_VIEW)/
	patch -d $(EQUIV_VIEW) -p1 --fuzz=0 --no-backup-if-mismatch < $(EQUIV_BYPASS)

# Synthesis
$(EQUIV_SOURCE)/synth/%: LAYOUT_THREADS = $(TOP_THREADS)

# The tile's view is hashed by content and is no prerequisite, so that this
# synthesis never starts a run of the tile's own flow.
$(EQUIV_SOURCE)/synth/inputs.hash: $(EQUIV_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call hash_inputs,$(filter-out FORCE,$^) $(TOP_TILE_LIB),blackbox=mxu_tile kept=$(EQUIV_KEPT))

$(EQUIV_NETLIST): $(EQUIV_SOURCE)/synth/inputs.hash | $(SLOW_LIBS)
	$(call synthesize,mxu_top,$(@D),$(EQUIV_FILES),$(TOP_SDC),,mxu_tile,$(SRAM_LIBS) $(TOP_TILE_LIB),$(EQUIV_KEPT))

EQUIV_CHECK  = $(EQUIV_RUN)/check
EQUIV_NAMES  = $(EQUIV_RUN)/names
EQUIV_REPORT = $(EQUIV_RUN)/report.txt

# ============================================================================
# Check
# ============================================================================

# The staging macros and the tile are library cells on both sides. The
# libraries are private to the check, so that a synthesis made for it does
# not read them twice.
equiv-top-release: private SYNTH_LIBS       = $(SLOW_LIBS) $(SRAM_LIBS) $(TOP_TILE_LIB)
equiv-top-release: private THREADS          = $(TOP_THREADS)
equiv-top-release: private EQUIVALENCE_WALL = 900

.PHONY: equiv-top-release
equiv-top-release: $(EQUIV_NETLIST) | $(SLOW_LIBS)
	@test -f $(dir $(EQUIV_NETLIST))inputs.hash || { echo "$(EQUIV_NETLIST) has no record of its inputs"; exit 1; }
	@stale=$$(sha256sum $(EQUIV_FILES) | grep -v -x -F -f $(dir $(EQUIV_NETLIST))inputs.hash); \
	 if [ -n "$$stale" ]; then echo "$(EQUIV_NETLIST) was not synthesized from these files:"; \
	   echo "$$stale" | sed 's/^[0-9a-f]* */  /'; exit 1; fi

# Release RTL
	rm -rf $(EQUIV_RUN)/release $(EQUIV_CHECK) $(EQUIV_NAMES) $(EQUIV_REPORT)
	mkdir -p $(EQUIV_CHECK)/in $(EQUIV_NAMES)
	@test -n "$(EQUIV_RELEASE_FILES)" || { echo "no file list at $(EQUIV_RELEASE)"; exit 1; }
	for file in $(EQUIV_RELEASE_FILES); do \
	  mkdir -p $(EQUIV_RUN)/release/$$(dirname $$file) && \
	  git show $(EQUIV_RELEASE):$$file > $(EQUIV_RUN)/release/$$file || exit 1; \
	done
	git show $(EQUIV_RELEASE):$(EQUIV_ECO) | patch -d $(EQUIV_RUN)/release -p1 --no-backup-if-mismatch

# References
	$(call reference,mxu_top,$(EQUIV_CHECK)/in/reference.v,$(addprefix $(EQUIV_RUN)/release/,$(EQUIV_RELEASE_FILES)),,scan_out)
	$(call reference,mxu_top,$(EQUIV_NAMES)/derivative.v,$(EQUIV_FILES),,scan_out)
	$(call reference,mxu_top,$(EQUIV_NAMES)/project.v,$(TOP_FILES),,scan_out)
	python3 flow/top/register_map.py $(EQUIV_CHECK)/in/reference.v $(EQUIV_NAMES)/derivative.v $(EQUIV_NETLIST) \
	  --table $(EQUIV_NAMES)/registers.txt --project $(EQUIV_NAMES)/project.v \
	  --left-out $(EQUIV_NAMES)/left_out.txt > $(EQUIV_NAMES)/summary.txt

# Netlist and job
	python3 flow/common/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_CHECK)/in/netlist.v
	cp -r $(dir $(EQUIV_NETLIST))stages $(EQUIV_CHECK)/in/stages
	$(call equivalence_job_clocks,$(EQUIV_CHECK)/job.yaml,mxu_top,in/reference.v,in/netlist.v,in/stages,'clk' 'ring_clk',scan_en: 0)

# Check and report
	@start=$$(date +%s); \
	 ( $(call equivalence,$(EQUIV_CHECK),job.yaml) ); status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -eq 0 ]; then verdict=PASS; proved="the derivative less the east copy's use, equal to the release"; \
	 else verdict="FAIL (checker exit $$status)"; proved="nothing, because the checker did not pass"; fi; \
	 others=$$(grep -v '^$(EQUIV_COPY)\.' $(EQUIV_NAMES)/left_out.txt | cut -d ' ' -f 1 | paste -s -d ' '); \
	 fault=$$(cat $(EQUIV_SOURCE)/fault.txt 2>/dev/null); \
	 { echo "Derivative top against release 1.2's patched RTL"; \
	   echo; \
	   printf '%-14s %s\n' \
	     Verdict "$$verdict after $$seconds s" \
	     Reference "$(EQUIV_RELEASE):designs/mxu_top.json, $(words $(EQUIV_RELEASE_FILES)) files, with $(EQUIV_ECO)" \
	     Derivative "$(EQUIV_NETLIST), synthesized from $(words $(EQUIV_FILES)) files in $(EQUIV_SOURCE)" \
	     View "the project's RTL with $(EQUIV_BYPASS), in which tiles 2, 3, 6 and 7 take the slice engine's signals and $(EQUIV_COPY) is removed"; \
	   [ -z "$$fault" ] || printf '%-14s %s\n' Fault "$$fault, laid on top of the view"; \
	   printf '%-14s %s\n' \
	     Boxes "$$(for box in $(EQUIV_BOXES); do printf '%s x%s, ' $$box $$(grep -c -E "^\s*$$box\s" $(EQUIV_CHECK)/in/reference.v); done)compared at their pins" \
	     Clocks "clk, ring_clk" \
	     Held "scan_en = 0" \
	     Removed "scan_out, from the reference and from a copy of the netlist" \
	     Unchecked "glitches on clocks and resets, clock domain crossings, scan connections, the inside of the boxes, timing"; \
	   echo; echo "Checker"; \
	   $(call equivalence_result,$(EQUIV_CHECK)) | sed 's/^/  /'; \
	   for waves in $(EQUIV_CHECK)/*.vcd; do [ -f $$waves ] && echo "  Waves of the difference in $$waves"; done; \
	   echo; echo "Coverage"; \
	   printf '  %-12s %s\n' \
	     Proved "$$proved" \
	     Testbench "$(EQUIV_COPY), by the locked testbench alone, with these registers:"; \
	   { echo "register bits"; grep '^$(EQUIV_COPY)\.' $(EQUIV_NAMES)/left_out.txt | sed 's/^$(EQUIV_COPY)\.//'; } \
	     | column -t -R 2 | sed 's/^/                 /'; \
	   [ -z "$$others" ] || printf '  %-12s %s\n' "Also absent" "$$others, which the view lacks and nothing covers"; \
	   printf '  %-12s %s\n' \
	     Elsewhere "the top's netlist against the project's RTL, by the sign-off command's equivalence check, not here"; \
	   echo; echo "Registers (table in $(EQUIV_NAMES)/registers.txt)"; \
	   sed 's/^/  /' $(EQUIV_NAMES)/summary.txt; \
	 } > $(EQUIV_REPORT); \
	 cat $(EQUIV_REPORT); exit $$status

# ============================================================================
# Scratch copy with a fault
# ============================================================================

# Lays the view with one deliberate fault, for a run of the check against
# it: make equiv-release-scratch FAULT=faults/NAME.patch, then make
# equiv-top-release EQUIV_SOURCE=build/equiv_release/scratch.
.PHONY: equiv-release-scratch
equiv-release-scratch: $(addprefix $(EQUIV_VIEW)/,$(TOP_FILES))
	@test -f "$(FAULT)" || { echo "equiv-release-scratch: FAULT names no patch"; exit 1; }
	rm -rf $(EQUIV_SCRATCH)/rtl $(EQUIV_SCRATCH)/fault.txt
	mkdir -p $(EQUIV_SCRATCH)
	cp -r $(EQUIV_VIEW)/rtl $(EQUIV_SCRATCH)/
	patch -d $(EQUIV_SCRATCH) -p1 --no-backup-if-mismatch < $(FAULT)
	echo "$(FAULT)" > $(EQUIV_SCRATCH)/fault.txt

# ============================================================================
# checks.mk
# Scan shift and reset simulations of the routed top
# ============================================================================

TOP_SIM            = $(TOP_BUILD)/sim
TOP_SCAN_NETLIST  ?= $(TOP_FINAL_V)
TOP_RESET_NETLIST ?= $(TOP_FINAL_V)
TOP_TILE_NETLIST  ?= $(TILE_FINAL_NETLIST)
SRAM_MODELS        = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

# Each tile instance runs from the tile's own routed netlist. Both netlists
# are copied first and read as plain files, so that a check never starts a
# layout run and a layout run that rewrites them meanwhile cannot mix two
# versions into one result.
# $(call top_sim_inputs,NAME,TOP_NETLIST,BENCH)
define top_sim_inputs
	@mkdir -p $(TOP_SIM) $(TOP_REPORTS)
	cp $(2) $(TOP_SIM)/$(1)_mxu_top.v
	cp $(TOP_TILE_NETLIST) $(TOP_SIM)/$(1)_mxu_tile.v
	printf '%s\n' $(RVT_MODELS) $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v $(CELL_MODELS)/empty.v \
	  $(SRAM_MODELS) $(TOP_SIM)/$(1)_mxu_tile.v $(TOP_SIM)/$(1)_mxu_top.v $(3) > $(TOP_SIM)/$(1).f
endef

.PHONY: check-top-scan check-top-reset

# The expected length and polarity of each chain are traced through both
# netlists. The comparison runs even when the simulation fails, so that the
# report always names the chains at fault.
check-top-scan: $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v
	$(call top_sim_inputs,scan,$(TOP_SCAN_NETLIST),scripts/top_scan_tb.sv)
	$(call gate_simulation,$(TOP_SIM)/scan.f,top_scan_tb,$(TOP_SIM)/scan.log); simulation=$$?; \
	  python3 scripts/check_scan_log.py $(TOP_SIM)/scan.log --top mxu_top \
	    --netlist $(TOP_SIM)/scan_mxu_top.v --netlist $(TOP_SIM)/scan_mxu_tile.v \
	    --clock clk --clock 15=ring_clk \
	    | tee $(TOP_REPORTS)/check_scan.txt; \
	  check=$${PIPESTATUS[0]}; [ $$simulation -eq 0 ] && [ $$check -eq 0 ]

check-top-reset: $(TILE_SIM)/cells_L.v $(TILE_SIM)/cells_SL.v
	$(call top_sim_inputs,reset,$(TOP_RESET_NETLIST),scripts/top_reset_tb.sv)
	$(call gate_simulation,$(TOP_SIM)/reset.f,top_reset_tb,$(TOP_SIM)/reset.log); simulation=$$?; \
	  grep -E '^(UNKNOWN|CREDITS)' $(TOP_SIM)/reset.log | tee $(TOP_REPORTS)/check_reset.txt; \
	  found=$${PIPESTATUS[0]}; [ $$simulation -eq 0 ] && [ $$found -eq 0 ]

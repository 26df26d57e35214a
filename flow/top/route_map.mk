# ============================================================================
# route_map.mk
# Picture of the top's global route demand
# ============================================================================

TOP_GUIDES    = $(TOP_BUILD)/reports/9_global_route.guide
TOP_ROUTE_MAP = $(TOP_BUILD)/reports/route_map.png
TOP_ROUTE_TXT = $(TOP_BUILD)/reports/route_map.txt

# The global route stage writes its DEF beside its database.
$(TOP_BUILD)/9_global_route.def: $(TOP_BUILD)/9_global_route.odb ;

$(TOP_GUIDES): $(TOP_BUILD)/9_global_route.odb flow/top/route_guides.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	GUIDE_DB=$< GUIDE_FILE=$@ \
	  $(call layout,flow/top/route_guides.tcl,$(TOP_BUILD)/logs/route_guides.log)

$(TOP_ROUTE_MAP) $(TOP_ROUTE_TXT) &: $(TOP_GUIDES) $(TOP_BUILD)/9_global_route.def scripts/route_map.py
	$(PYTHON_EXE) scripts/route_map.py $(TOP_GUIDES) $(TOP_BUILD)/9_global_route.def \
	  $(TOP_ROUTE_MAP) $(TOP_ROUTE_TXT) $(TECH_LEF) $(SRAM_LEFS) $(TOP_TILE_LEF)

runs/top_route_map.png: $(TOP_ROUTE_MAP)
	cp $< $@

.PHONY: route-map-top
route-map-top: $(TOP_ROUTE_MAP)
	@sed '/^Demand across/,$$d' $(TOP_ROUTE_TXT)

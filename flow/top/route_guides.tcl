# ============================================================================
# route_guides.tcl
# Global route guides of a routed database
# ============================================================================

read_db $::env(GUIDE_DB)
write_guides $::env(GUIDE_FILE)

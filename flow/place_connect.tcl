# ============================================================================
# place_connect.tcl          supply pins of cells added in placement
# ============================================================================

# Repair and tie cells are added after the grid was built, so their supply pins
# are joined to the global nets again before the placed database is written.
global_connect

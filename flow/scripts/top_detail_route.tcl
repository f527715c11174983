# database after every pass
# The router writes its routing after each pass, so that a pass's
# violations can be read while the route goes on.
file mkdir $::env(RESULTS_DIR)/drt_snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/drt_snapshots

# database after every pass
# The top's detailed route outlasts a working session, so the router writes
# its routing after each pass, and make top-route-resume goes on from the
# last one.
file mkdir $::env(RESULTS_DIR)/drt_snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/drt_snapshots

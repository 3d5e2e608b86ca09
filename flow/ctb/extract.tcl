# =============================================================================
# extract.tcl : parasitics of a routed stage, one file a corner
# =============================================================================

source flow/ctb/setup.tcl
source flow/lib/stage.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the stage that needs it reads the files
set stage $::env(FLOW_EXTRACT_STAGE)
read_db $build_dir/$stage.odb
extract_corners $build_dir/$stage

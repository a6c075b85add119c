source flow/load.tcl
set mode $::env(MODE)
read_views {slow typical fast}
read_design final.odb

# CONSTRAINTS
# The constraints measure clock arrivals as they are read, so the built tree and the extracted
# parasitics come first, as at the finish stage. The one extraction serves every corner. The
# early derate on the partition views is a margin of the top's hold repair, not a constraint,
# and is left out.
set ::clock_tree_built 1
foreach corner {slow typical fast} {
    read_spef -corner $corner $out/final.spef
}
unset -nocomplain block_early_derate
read_constraints $mode

write_sdc -no_timestamp $::env(VIEW_DIR)/${design}_$mode.sdc

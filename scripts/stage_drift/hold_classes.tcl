# Extra-margin classes of a stage database
# Writes the instances that the tree and global-route repairs give extra hold
# margin (tap links and macros), as flow/cts_repair.tcl writes them, for a run
# kept before the stages wrote the list themselves.
set stage_input $::env(CLASS_DB)
source flow/open.tcl
set ::clock_tree_built 1
read_constraints $sdc(func)
write_hold_classes [cross_tap_scan_captures] $::env(CLASS_OUT)

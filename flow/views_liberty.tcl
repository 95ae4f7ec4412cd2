# MPATX timing model, one mode at one corner

# Load only this corner's libraries. With several corners in the session,
# a fast-corner model takes the slow clock-to-output, which hides hold
# misses at the top. The flow lists only the slow and fast corners, and the
# typical libraries differ from the slow ones only in their process code.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $::env(VIEWS_DIR)
set library_corners {}
source flow/setup.tcl
set libraries [corner_libraries [expr {$corner eq "fast" ? "fast" : "slow"}]]
if {$corner eq "typical"} {
  set libraries [string map {_SS_ _TT_} $libraries]
}
foreach file $libraries {
  read_liberty $file
}

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_spef $out_dir/mpatx_$corner.spef

# Read the mode's constraints without set_driving_cell once the wires are
# known. A driving cell on the clock port adds its delay to every arc of
# the model, and the top would then read hold at the block's ports as
# better than it is.
read_sdc $::env(TIMING_SDC_DIR)/mpatx_$mode.sdc
set_propagated_clock [all_clocks]
puts "views: $mode at $corner, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Write the model
write_timing_model -library_name mpatx_${mode}_$corner -cell_name mpatx $out_dir/mpatx_${mode}_$corner.lib

# MPATX constraints for integration, one mode

# Load both corners, as the final stages time them
set library_corners {slow fast}
source flow/setup.tcl
set mode $::env(VIEW_MODE)
set out_dir $::env(VIEWS_DIR)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1

# Read the extracted wires before the constraints, since the port budgets
# count from the register nearest the mean clock arrival
foreach corner $library_corners {
  read_spef -corner $corner $out_dir/mpatx_$corner.spef
}
read_sdc $::env(TIMING_SDC_DIR)/mpatx_$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints with every number resolved
set body $out_dir/mpatx_$mode.sdc.body
write_sdc -digits 4 $body
set file [open $body]
set text [read $file]
close $file
file delete $body

set sdc [open $out_dir/mpatx_$mode.sdc w]
puts $sdc "# MPATX constraints, $mode mode, for integration"
puts $sdc "#"
puts $sdc "# Written by write_sdc from constraints/mpatx_$mode.sdc, read on the final"
puts $sdc "# database with its extracted wires at the slow and fast corners. The port"
puts $sdc "# budgets count from the register clock pin that at_mean_arrival chose on"
puts $sdc "# that layout, which stands below as -reference_pin, so the file needs no"
puts $sdc "# helper procs. It must be written again whenever the layout changes."
puts $sdc "#"
puts $sdc "# The set_driving_cell lines were taken out before reading. The chip's own"
puts $sdc "# cells drive these ports, and a driving cell names the slow corner's"
puts $sdc "# library, which stops the file loading at the other corners."
puts $sdc ""
puts $sdc "set_cmd_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
puts "views: wrote $out_dir/mpatx_$mode.sdc"

# MPATX repair on the routed database

# Load the routed database in the functional mode, which holds every path
# of the BIST and capture modes but the scan outputs
set library_corners {slow fast}
source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/mpatx_func.sdc
load_wire_values
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3-M7 0.0

# Parasitics of the routed wires at both corners
proc read_extracted {out_dir} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $out_dir/eco.spef
  write_spef $spef
  foreach corner $::library_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
read_extracted $out_dir
puts "eco: before, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_check_types -max_slew -violators

# Repair what only the extracted wires show. The functional mode holds
# scan_en at 0 by case analysis, so the case is lifted for the design
# repair, as repair_scan_enable does. The repair keeps 15% of each slew
# limit in hand, because this extraction found fewer slew misses than
# sign-off did, the worst of them 15% over the limit (r06).
set before [instance_names]
global_route -start_incremental

protect_scan_enable 0
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 15
read_sdc constraints/mpatx_func.sdc
set_propagated_clock [all_clocks]
puts "scan_en: [protect_scan_enable 1] buffers and inverters kept"
# Repair setup on the cells of failing paths alone. Sizing every cell on
# routed wires reroutes thousands of nets, and lost setup in r08.
repair_timing -setup -setup_margin 2 -few_cells
set before_hold [instance_names]
repair_timing -hold -hold_margin 2
write_new_instances $before_hold $out_dir/hold_inserted_eco.txt {^hold\d+$}
write_new_instances $before $out_dir/eco_inserted.txt {.*}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt

# Detailed routing of what changed
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
read_extracted $out_dir
puts "eco: round 1, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Further rounds on the failing paths alone while the routed setup stays
# under 4 ps, which leaves room for sign-off's own extraction (2.3 ps less
# in r07). The hold buffers of the first round and their rerouted nets can
# take setup below zero (r08).
set round 1
while {[sta::worst_slack -max] < 4.0 && $round < 4} {
  incr round
  global_route -start_incremental
  repair_timing -setup -setup_margin 6 -few_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_eco.rpt
  file delete $out_dir/route_drc.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
  read_extracted $out_dir
  puts "eco: round $round, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# Router markers, antenna violations and nets left without wire, as the
# route stage counts them
set markers 0
set file [open $out_dir/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $out_dir/route_counts.txt w]
puts $report "router_violations $markers"
puts $report "antenna_violations $antennas"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $report "unrouted $name"
}
close $report
puts [read [open $out_dir/route_counts.txt]]

puts "eco: after, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
report_check_types -max_slew -violators

set bare [bare_ports]
puts "eco: [llength $bare] ports without their own buffer [lrange $bare 0 9]"

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

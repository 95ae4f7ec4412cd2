# MPATX routing

set library_corners {slow fast}
source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/mpatx_func.sdc
load_wire_values
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
add_mode mbist
add_mode capture
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*]

# Signals and clocks stop at M7; M8 and M9 carry only the power mesh
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave a little room on M2 for pin access. The overflow lay at the inner
# corner and beside the context banks, where larger margins left too few
# tracks.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3-M7 0.0

# Global route, and stop while any overflow remains. The congestion report
# also lists gcell edges that are exactly full; only those whose usage is
# over their capacity count.
proc overflow_count {report} {
  set count 0
  set full 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr edges
      }
      if {[regexp {capacity:\s*(\d+)\s+usage:\s*(\d+)} $line -> capacity usage]} {
        if {$usage > $capacity} {
          incr count
        } else {
          incr full
        }
      }
    }
    close $file
  }
  if {$edges != $count + $full} {
    error "route: $edges edges in [file tail $report], but capacity and usage read for [expr {$count + $full}]"
  }
  puts "route: $full gcell edges of [file tail $report] are full, $count over capacity"
  return $count
}

# A global route that stores no congestion markers writes those of the
# route before it into its report (GRT-1279), so the markers are cleared
# before each route
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Markers in the router's report
proc marker_count {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
# Route every net, and where overflow remains, again with more rip-up
# passes, and last with the M2 tracks held back for pin access given up.
# Returns the overflow.
proc full_route {report} {
  set overflow 1
  foreach {passes m2} {100 0.1 300 0.1 100 0.0} {
    set_global_routing_layer_adjustment M2 $m2
    file delete $report
    clear_route_markers
    global_route -congestion_iterations $passes -congestion_report_file $report
    set overflow [overflow_count $report]
    puts "route: $overflow congested gcell edges after a full global route of $passes passes, M2 margin $m2"
    if {$overflow == 0} {
      break
    }
  }
  return $overflow
}
file delete $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
set overflow [full_route $out_dir/congestion.rpt]
if {$overflow > 0} {
  write_db $out_dir/global_route_failed.odb
  error "route: global route overflows on $overflow gcell edges"
}

# Repair at global-route parasitics: setup in the functional, BIST and
# capture modes, hold in those, then hold with shift mode added, each
# repair seeing every mode loaded so far. The first hold list takes in the
# hold buffers that the setup repair adds to keep hold. Slew misses that
# only the extracted wires show are left to the repair on the routed
# database (flow/eco.tcl).
estimate_parasitics -global_routing
refresh_constraints
set before [instance_names]
repair_design -case_ports
repair_scan_enable
repair_timing -setup
repair_timing -hold -hold_margin 5
write_new_instances $before $out_dir/hold_inserted_func.txt {^hold\d+$}
add_mode shift
estimate_parasitics -global_routing
set before [instance_names]

# scan_en is timed in shift, so open its tree to the hold repair. The delay
# buffers that go in front of its SE pins then join the kept tree.
protect_scan_enable 0
repair_timing -hold -hold_margin 5
puts "scan_en: [protect_scan_enable 1] buffers and inverters kept"
write_new_instances $before $out_dir/hold_inserted_shift.txt {^hold\d+$}
detailed_placement

# Win back the setup that the hold buffers and their legalization took, on
# the cells of the failing paths alone. Without this repair the hold
# buffers took setup below the detailed-route gate in r08.
estimate_parasitics -global_routing
repair_timing -setup -few_cells
detailed_placement
check_placement -verbose


# Route the repair's changes. Where the incremental update leaves overflow,
# route every net again, which spreads the wires round the new cells.
clear_route_markers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
set overflow [overflow_count $out_dir/congestion_repair.rpt]
puts "route: $overflow congested gcell edges after the incremental update"
if {$overflow > 0} {
  set overflow [full_route $out_dir/congestion_repair.rpt]
}
if {$overflow > 0} {
  write_db $out_dir/global_route_failed.odb
  error "route: global route overflows on $overflow gcell edges after repair"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $out_dir/global_route.odb

# Route in detail only when setup is within 5% of the period. A learning
# run sets ROUTE_SETUP_GATE to 0 to route a layout that misses by more, and
# the miss is printed.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $setup_floor} {
  set message "route: setup WNS [format %.1f $setup_wns] ps at global route, below [format %.1f $setup_floor] ps"
  if {[info exists ::env(ROUTE_SETUP_GATE)] && $::env(ROUTE_SETUP_GATE) == 0} {
    puts "$message; routed anyway, since ROUTE_SETUP_GATE is 0"
  } else {
    error "$message; no detailed route"
  }
}

# Antenna repair on the global routes
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

# Detailed route
file delete $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# Router markers, antenna violations and nets left without wire
set markers [marker_count $out_dir/route_drc.rpt]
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

write_db $out_dir/route.odb
write_def $out_dir/route.def

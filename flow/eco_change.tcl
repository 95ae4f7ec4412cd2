# MPATX functional change on the routed database

# Load the frozen routed database in the functional mode at both corners
set library_corners {slow fast}
source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
source $::env(EDIT_HOOKS)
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
set block [ord::get_db_block]

# Parasitics of the routed wires at both corners
proc read_extracted {out_dir} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $out_dir/change.spef
  write_spef $spef
  foreach corner $::library_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
proc report_slack {label} {
  puts "eco_change: $label, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
read_extracted $out_dir
report_slack "frozen layout"
set frozen_slack [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]

# Record every start cell with its cell and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take the change from the difference to the scan netlist of the changed
# RTL. Cells that still serve stay, and new ones land near their loads.
edit_session_open
set changed_nets [edit_take_netlist $::env(TARGET)]
puts "eco_change: $changed_nets nets with other pins"

# Hold every start cell where it is, so that only new cells are placed
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend added [$inst getName]
  }
}
puts "eco_change: [llength $added] cells added"

# Repair what the change slows. A hold margin just under zero keeps the
# repair from padding endpoints that the change does not reach.
set before [instance_names]
repair_design -slew_margin 15
repair_timing -setup -setup_margin 2
set before_hold [instance_names]
repair_timing -hold -hold_margin -0.001
write_new_instances $before_hold $out_dir/hold_inserted_change.txt {^hold\d+$}
write_new_instances $before $out_dir/repair_inserted.txt {.*}

# Place and route what changed
set result [edit_place_and_route $out_dir/route_drc.rpt]
puts "eco_change: placed and routed, $result"
global_route -end_incremental -congestion_report_file $out_dir/congestion_change.rpt
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
read_extracted $out_dir
report_slack "after the change"

# Repair setup where the change left it below the frozen layout's, on the
# new cells alone. Start cells are held by dont_touch for these rounds, so
# that no start cell is resized or moved.
set frozen_setup [dict get $frozen_slack setup]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set round 0
while {[sta::worst_slack -max] < $frozen_setup && $round < 3} {
  incr round
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  edit_session_open
  repair_timing -setup -setup_margin [expr {$frozen_setup + 1.0}]
  set result [edit_place_and_route $out_dir/route_drc.rpt]
  puts "eco_change: setup round $round, $result"
  global_route -end_incremental -congestion_report_file $out_dir/congestion_change.rpt
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_extracted $out_dir
  report_slack "setup round $round"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# Compare every cell with its start. Fillers are all taken out for the
# change and placed again by the fill stage.
set moved {}
set resized {}
set removed {}
set fillers_removed 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lindex $entry 0] in $fill_cells} {
      incr fillers_removed
    } else {
      lappend removed $name
    }
    continue
  }
  lassign $entry master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added [$inst getName]
  }
}

# Router markers, antennas and nets left without wire
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Write the counts, with the names of added, resized, moved and removed cells
set report [open $out_dir/change_counts.txt w]
puts $report "nets_changed $changed_nets"
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_removed [llength $removed]"
puts $report "fillers_removed $fillers_removed"
puts $report "router_violations $markers"
puts $report "antenna_violations $antennas"
puts $report "unrouted_nets [llength $unrouted]"
puts $report "frozen_setup_ps [format %.1f [dict get $frozen_slack setup]]"
puts $report "frozen_hold_ps [format %.1f [dict get $frozen_slack hold]]"
puts $report "setup_ps [format %.1f [sta::worst_slack -max]]"
puts $report "hold_ps [format %.1f [sta::worst_slack -min]]"
foreach {kind names} [list added $added resized $resized moved $moved removed $removed unrouted $unrouted] {
  foreach name [lsort $names] {
    puts $report "$kind $name"
  }
}
close $report
puts "eco_change: [llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed, $fillers_removed fillers taken out, $markers router markers, $antennas antenna violations, [llength $unrouted] unrouted"

write_db $out_dir/change.odb
write_def $out_dir/change.def

# MPATX metal-only change on the spare fabric

set library_corners {slow fast}
source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
source $::env(EDIT_HOOKS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/mpatx_func.sdc
load_wire_values
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed wires at both corners
proc read_extracted {out_dir} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $out_dir/metal.spef
  write_spef $spef
  foreach corner $::library_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
proc report_slack {label} {
  puts "metal: $label, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
read_extracted $out_dir
report_slack "release 1.2 layout"
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]

# Record every start cell with its cell and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record a signature of each signal net's wire, to count the nets that the
# router touches
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_wires [$net getName] [wire_shapes $net]
}

# Hold every cell, fillers and decap cells too
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
edit_session_open
# Move each pin of the edit list to its new net
set edits [open $::env(METAL_EDITS)]
set changed_nets {}
set used_cells {}
set count 0
foreach line [split [read $edits] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name pin from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal: no pin $name/$pin"
  }
  set now [$term getNet]
  set now_name [expr {$now eq "NULL" ? "-" : [$now getName]}]
  if {$now_name ne $from} {
    error "metal: $name/$pin is on $now_name, the edit list says $from"
  }
  set net [$block findNet $to]
  if {$net eq "NULL"} {
    if {![string match metal_* $to]} {
      error "metal: net $to does not exist, and only metal_* nets are new"
    }
    set net [odb::dbNet_create $block $to]
    $net setSigType SIGNAL
  }
  # Nets under dont_touch, such as the scan enable tree, are freed for the one edit
  set held [list]
  foreach touched [list $now $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  if {$now ne "NULL"} {
    $term disconnect
    lappend changed_nets $from
  }
  $term connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
  lappend changed_nets $to
  if {[string match spare_* $name] && $name ni $used_cells} {
    lappend used_cells $name
  }
  incr count
}
close $edits
set changed_nets [lsort -unique $changed_nets]
puts "metal: $count pins moved, [llength $used_cells] spare cells used, [llength $changed_nets] nets changed"

# Keep repairs off every cell once the pins are moved
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}

# Keep the changed nets on the layers of a metal-only change
edit_keep_layers [lmap name $changed_nets {get_nets $name}] $signal_layers

# Time the mapping on the global routes, ahead of detailed routing
set global [edit_route_global]
puts "metal: global routes, $global"
report_slack "mapping on global routes"
# Report the worst paths through each changed net
proc report_changed_paths {file nets} {
  sta::redirect_file_begin $file
  foreach name $nets {
    if {[string match spare_*_lo* $name] || [string match spare_*_hi $name]} {
      continue
    }
    puts "# through $name"
    report_checks -through [get_nets $name] -path_delay max -format full_clock_expanded -digits 1 -fields {slew cap fanout}
    report_checks -through [get_nets $name] -path_delay min -format full_clock_expanded -digits 1 -fields {slew cap fanout}
  }
  sta::redirect_file_end
}
report_changed_paths $out_dir/paths_global.txt $changed_nets

# Route the changed nets in detail, on M2 and above
set result [edit_place_and_route $out_dir/route_drc.rpt]
puts "metal: routed, $result"
global_route -end_incremental -congestion_report_file $out_dir/congestion_metal.rpt
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus $placement
  }
}
read_extracted $out_dir
report_slack "after the change"
report_changed_paths $out_dir/paths_routed.txt $changed_nets

# Clock arrival at each sink of the new flop's leaf, latest at SS and earliest at FF
set skew [open $out_dir/metal_skew.txt w]
puts $skew "sink\tlatest_ss_ps\tearliest_ff_ps"
foreach name $used_cells {
  set clock_term [[$block findInst $name] findITerm CLK]
  if {$clock_term eq "NULL"} {
    continue
  }
  foreach term [[$clock_term getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    puts $skew "[get_full_name $pin]\t[format %.1f [get_property $pin arrival_max_rise]]\t[format %.1f [get_property $pin arrival_min_rise]]"
  }
}
close $skew

# Compare every start cell with its start
set moved {}
set resized {}
set removed {}
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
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

# Nets whose wire changed, and the wire of each layer on them
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $shapes} {
    continue
  }
  lappend rerouted $name
}
foreach name [dict keys $start_wires] {
  if {[$block findNet $name] eq "NULL"} {
    lappend rerouted $name
  }
}

# Router markers, antennas, opens and nets left without wire
set markers [edit_check_routing $out_dir/route_check.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set wiring_faults [edit_check_wiring]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Write the counts
set report [open $out_dir/metal_counts.txt w]
puts $report "pins_moved $count"
puts $report "spare_cells_used [llength $used_cells]"
puts $report "nets_changed [llength $changed_nets]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "cells_added [llength $added]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_removed [llength $removed]"
puts $report "router_violations $markers"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring_faults"
puts $report "unrouted_nets [llength $unrouted]"
puts $report "start_setup_ps [format %.1f $start_setup]"
puts $report "start_hold_ps [format %.1f $start_hold]"
puts $report "setup_ps [format %.1f [sta::worst_slack -max]]"
puts $report "hold_ps [format %.1f [sta::worst_slack -min]]"
foreach name $used_cells {
  puts $report "used $name"
}
foreach {kind names} [list added $added resized $resized moved $moved removed $removed unrouted $unrouted rerouted $rerouted] {
  foreach name [lsort $names] {
    puts $report "$kind $name"
  }
}
close $report
puts [exec head -30 $out_dir/metal_counts.txt]

write_db $out_dir/metal.odb
write_def $out_dir/metal.def

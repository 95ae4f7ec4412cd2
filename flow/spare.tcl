# MPATX spare-cell fabric on the routed database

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
  set spef $out_dir/spare.spef
  write_spef $spef
  foreach corner $::library_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
proc report_slack {label} {
  puts "spare: $label, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
read_extracted $out_dir
report_slack "release 1.1 layout"
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]

# Record every start cell with its cell and place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take out the filler, which the fill stage puts back around the new cells
remove_fillers

# Hold every start cell where it is. The edit session legalizes the rows
# once the filler is out, and moved 3,670 cells that were not held.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
edit_session_open

# Place the spare cells of the plan where it puts them, and hold them there
set plan [open $::env(SPARE_PLAN)]
set spares {}
set tie_nets {}
foreach line [split [read $plan] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields kind name master x y orient
      set orientation [dict get {N R0 FS MX} $orient]
      place_inst -name $name -cell $master -location [list $x $y] -orientation $orientation -status LOCKED
      lappend spares $name
    }
    net {
      lassign $fields kind name driver pin
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      [[$block findInst $driver] findITerm $pin] connect $net
      lappend tie_nets $name
    }
    pin {
      lassign $fields kind name inst pin
      [[$block findInst $inst] findITerm $pin] connect [$block findNet $name]
    }
  }
}
close $plan
global_connect
puts "spare: [llength $spares] spare and tie cells placed, [llength $tie_nets] tie nets"

# Keep the repairs of the router's session off the spares, whose outputs
# have no load
foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}

# Route the tie nets
set result [edit_place_and_route $out_dir/route_drc.rpt]
puts "spare: routed, $result"
global_route -end_incremental -congestion_report_file $out_dir/congestion_spare.rpt
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}
foreach name $spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
read_extracted $out_dir
report_slack "with the spare cells"

# Compare every start cell with its start. Fillers were all taken out.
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

# Write the counts, with the names of cells that are not spares
set report [open $out_dir/spare_counts.txt w]
puts $report "cells_added [llength $added]"
puts $report "spare_cells [llength $spares]"
puts $report "tie_nets [llength $tie_nets]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_removed [llength $removed]"
puts $report "fillers_removed $fillers_removed"
puts $report "router_violations $markers"
puts $report "antenna_violations $antennas"
puts $report "unrouted_nets [llength $unrouted]"
puts $report "start_setup_ps [format %.1f $start_setup]"
puts $report "start_hold_ps [format %.1f $start_hold]"
puts $report "setup_ps [format %.1f [sta::worst_slack -max]]"
puts $report "hold_ps [format %.1f [sta::worst_slack -min]]"
foreach name [lsort $added] {
  if {$name ni $spares} {
    puts $report "added $name"
  }
}
foreach {kind names} [list resized $resized moved $moved removed $removed unrouted $unrouted] {
  foreach name [lsort $names] {
    puts $report "$kind $name"
  }
}
close $report
puts [read [open $out_dir/spare_counts.txt]]

write_db $out_dir/spare.odb
write_def $out_dir/spare.def

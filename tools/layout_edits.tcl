# Layout tool edit hooks

# Open an edit session on the routed database. The session ends with
# global_route -end_incremental.
proc edit_session_open {} {
  follow_edits
}

# Make the design take on a netlist: registers, macros and ports get its
# signals, cells that still serve stay, and new cells land near their loads
proc edit_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Place the changed cells, route the changed nets through detailed routing
# and extract; returns overflow, violations, setup and hold
proc edit_place_and_route {drc_report} {
  return [follow_edits -detailed -route_args [list -output_drc $drc_report]]
}

# Count the routing rule violations of the design as it stands, without
# routing; returns the count and writes each with its box to the report
proc edit_check_routing {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  set count 0
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Keep nets on a range of routing layers, such as M2-M7, in the routes that
# follow
proc edit_keep_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Place the changed cells and route the changed nets globally, without
# detailed routing; returns overflow, setup and hold on the global routes
proc edit_route_global {} {
  return [follow_edits]
}

# Count the opens, dead ends and loops of the wiring by metal alone
proc edit_check_wiring {} {
  return [check_wiring]
}

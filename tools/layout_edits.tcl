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

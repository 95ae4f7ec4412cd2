# MPATX decoupling cells in the free sites

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
source $::env(EDIT_HOOKS)
read_db $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Place the decap cells of the plan
set plan [open $::env(DECAP_PLAN)]
set decaps {}
foreach line [split [read $plan] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "decap"} {
    continue
  }
  lassign $fields kind name master x y orient
  place_inst -name $name -cell $master -location [list $x $y] -orientation [dict get {N R0 FS MX} $orient] -status PLACED
  lappend decaps $name
}
close $plan
global_connect
puts "decap: [llength $decaps] decap cells placed"

# Check the rules against the routed wires, and take out every decap under
# a violation
set violations [edit_check_routing $out_dir/decap_drc.rpt]
puts "decap: $violations rule violations with the decap cells in place"
set removed {}
if {$violations > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out_dir/decap_drc.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    foreach name $decaps {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] <= $x1 * $dbu && [$box xMax] >= $x0 * $dbu && [$box yMin] <= $y1 * $dbu && [$box yMax] >= $y0 * $dbu} {
        lappend removed $name
        odb::dbInst_destroy $inst
      }
    }
  }
  close $file
  set violations [edit_check_routing $out_dir/decap_drc_after.rpt]
  puts "decap: [llength $removed] decap cells taken out, $violations rule violations left"
}

set report [open $out_dir/decap_counts.txt w]
puts $report "decaps_planned [llength $decaps]"
puts $report "decaps_removed [llength $removed]"
puts $report "decaps_placed [expr {[llength $decaps] - [llength $removed]}]"
puts $report "router_violations $violations"
foreach name $removed {
  puts $report "removed $name"
}
close $report

write_db $out_dir/decap.odb
write_def $out_dir/decap.def

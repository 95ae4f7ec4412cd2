# MPATX scan netlist of the change

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)

# Changed netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design mpatx

set db [ord::get_db]
set block [ord::get_db_block]

# Read the frozen layout's scan map
set entries {}
set stream [open $::env(SCAN_MAP)]
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "instance\t*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "eco_target: scan map line is not seven fields: $line"
  }
  lappend entries $fields
}
close $stream

# Give each register and clock gate the frozen layout's cell. Synthesis
# keeps register names, so they pair by name; a name that the change
# takes away or brings must be listed in the ECO's frozen exceptions.
set swapped 0
set missing {}
foreach entry $entries {
  lassign $entry name master pin
  if {$pin ne "-" || [string match scan_lockup_* $name] || [string match scan_out_gate_* $name] || [string match scan_out* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "eco_target: $swapped registers and clock gates take the layout's cell, [llength $missing] of the layout's are gone"
foreach name $missing {
  puts "eco_target: gone $name"
}

# Output net of a cell pin or the net of a port
proc source_net {kind source source_pin} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $source] getNet]
  }
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    error "eco_target: scan source $source is not in the netlist"
  }
  set term [$inst findITerm $source_pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_scan_[$inst getName]_$source_pin"]
    $term connect $net
  }
  return $net
}

# Create the lockup latches and scan output gates
foreach entry $entries {
  lassign $entry name master pin
  if {([string match scan_lockup_* $name] || [string match scan_out_gate_* $name]) && [$block findInst $name] eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [expr {[string match scan_lockup_* $name] ? "Q" : "Y"}]
    [$inst findITerm $output] connect [odb::dbNet_create $block "${name}_eco_out"]
  }
}

# Connect every traced scan pin to its source. A source behind an odd
# number of inverters would need an inverter here, and the stitching makes
# none.
set connected 0
foreach entry $entries {
  lassign $entry name master pin kind source source_pin inverted
  if {$pin eq "-" || $kind eq "-"} {
    continue
  }
  if {$inverted} {
    error "eco_target: $name/$pin is fed through an odd number of inverters"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_target: scan element $name is not in the netlist"
  }
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect [source_net $kind $source $source_pin]
  incr connected
}

# Drive the scan outputs from their gates in place of the RTL's tie
set outputs 0
foreach entry $entries {
  lassign $entry name master pin kind source source_pin inverted
  if {$master ne "-" || ![string match scan_out* $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach term [$net getITerms] {
    set driver [$term getInst]
    $term disconnect
    if {[llength [lmap t [$driver getITerms] { expr {[$t getNet] ne "NULL" && [$t isOutputSignal] ? 1 : [continue]} }]] == 0} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [$block findInst $source]
  set gate_net [[$gate findITerm $source_pin] getNet]
  foreach term [$gate_net getITerms] {
    if {[$term getInst] eq $gate} {
      $term disconnect
    }
  }
  [$gate findITerm $source_pin] connect $net
  if {[llength [$gate_net getITerms]] == 0 && [llength [$gate_net getBTerms]] == 0} {
    odb::dbNet_destroy $gate_net
  }
  incr outputs
}
puts "eco_target: $connected scan pins connected, $outputs scan outputs driven"

write_verilog $out_dir/target.v

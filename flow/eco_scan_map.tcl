# MPATX scan map of the frozen layout

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]

# Follow a net back through buffers and inverters to the cell or port that
# drives it. Hold, repair and tree buffers sit between the elements of a
# chain, and the netlist of the change has none of them.
proc source_of {net} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] {} $inverted]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "eco_scan_map: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list cell [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

# Record sequential cells and clock gates with their kind
set map [open $out_dir/scan_map.tsv w]
puts $map "# Scan elements of the frozen layout, written by flow/eco_scan_map.tcl"
puts $map [join {instance master pin kind source source_pin inverted} \t]
set elements 0
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || ![$master isSequential] && ![string match ICG* [$master getName]]} {
    continue
  }
  puts $map [join [list $name [$master getName] - cell - - 0] \t]
  incr elements

  # Trace the scan inputs of each scan flop and lockup latch
  set pins {}
  if {[string match SDF* [$master getName]]} {
    set pins {SI SE}
  } elseif {[string match scan_lockup_* $name]} {
    set pins {D CLK}
    incr latches
  }
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_scan_map: $name/$pin is not connected"
    }
    lassign [source_of $net] kind source source_pin inverted
    puts $map [join [list $name [$master getName] $pin $kind $source $source_pin $inverted] \t]
  }
}

# Trace the gates that hold the scan outputs low outside test
foreach inst [$block getInsts] {
  if {![string match scan_out_gate_* [$inst getName]]} {
    continue
  }
  foreach pin {A B} {
    lassign [source_of [[$inst findITerm $pin] getNet]] kind source source_pin inverted
    puts $map [join [list [$inst getName] [[$inst getMaster] getName] $pin $kind $source $source_pin $inverted] \t]
  }
}

# Trace the chain ends at the scan outputs
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  lassign [source_of [$bterm getNet]] kind source source_pin inverted
  puts $map [join [list [$bterm getName] - - $kind $source $source_pin $inverted] \t]
  incr outputs
}
close $map
puts "eco_scan_map: $elements sequential cells and clock gates, $latches lockup latches, $outputs scan outputs"

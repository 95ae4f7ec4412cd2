# MPATX clock tree taps

# Netlist helpers
proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc term_point {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Follow a net up through buffers to the clk port. Nets behind a clock gate
# or on the tck tree are no taps for the SRAM clocks.
proc on_clk_trunk {net} {
  while {1} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "clk"}]
    }
    set term [driver_term $net]
    if {$term eq "" || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
}

# Tap nets: nets of the clk tree that its own buffers drive, each with its
# driver and its latency at the fast corner
proc clk_tap_nets {tree_buffer} {
  set tap_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {CLOCK SIGNAL}} {
      continue
    }
    set term [driver_term $net]
    if {$term eq "" || [[[$term getInst] getMaster] getName] ne $tree_buffer} {
      continue
    }
    if {[on_clk_trunk $net]} {
      lappend tap_nets [list $net $term [clock_latency [get_pins [pin_name $term]] fast]]
    }
  }
  return $tap_nets
}

# Clock pins of the clk registers that paths from the inputs end at and
# paths to the outputs start from, as the flow's timing report counts them
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk tck}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  dict values $found
}

# Root of a clock net: the port or the clock gate above its buffers
proc tree_root {net} {
  while {1} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set term [driver_term $net]
    if {$term eq ""} {
      return ""
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Move the port registers whose clock arrives further than the limit from
# the mean, at either corner, to the nearby leaf of the same tree or gated
# branch whose registers arrive nearest the mean. Leaves keep within the
# fanout limit.
proc balance_port_registers {limit reach tree_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set means [dict create]
  foreach corner $::library_corners {
    dict set means $corner [register_latency clk $corner]
  }

  # Leaves: nets that a tree buffer drives and whose loads are registers
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {CLOCK SIGNAL}} {
      continue
    }
    set term [driver_term $net]
    if {$term eq "" || [[[$term getInst] getMaster] getName] ne $tree_buffer} {
      continue
    }
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set offsets [dict create]
    foreach corner $::library_corners {
      if {[catch {clock_latency [get_pins [pin_name [lindex $sinks 0]]] $corner} latency]} {
        break
      }
      dict set offsets $corner [expr {$latency - [dict get $means $corner]}]
    }
    if {[dict size $offsets] == [llength $::library_corners]} {
      lappend leaves [list $net [term_point $term] [llength $sinks] $offsets [tree_root $net]]
    }
  }

  set moved 0
  foreach pin [port_register_pins] {
    set worst 0.0
    foreach corner $::library_corners {
      set offset [expr {[clock_latency $pin $corner] - [dict get $means $corner]}]
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$worst <= $limit} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set root [tree_root [$term getNet]]
    lassign [term_point $term] x y
    set best ""
    set best_offset $worst
    foreach leaf $leaves {
      lassign $leaf net point count offsets leaf_root
      lassign $point leaf_x leaf_y
      if {$leaf_root ne $root || $count >= 32 || (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) > $reach} {
        continue
      }
      set offset [tcl::mathfunc::max {*}[lmap corner $::library_corners { expr {abs([dict get $offsets $corner])} }]]
      if {$offset < $best_offset} {
        set best $leaf
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      puts "clock: [get_full_name $pin] [format %.1f $worst] ps from the mean, no leaf of its tree within $reach um is nearer"
      continue
    }
    $term disconnect
    $term connect [lindex $best 0]
    set index [lsearch -exact $leaves $best]
    lset leaves $index 2 [expr {[lindex $best 2] + 1}]
    puts "clock: [get_full_name $pin] moved from [format %.1f $worst] ps to a leaf [format %.1f $best_offset] ps from the mean"
    incr moved
  }
  estimate_parasitics -placement
  return $moved
}

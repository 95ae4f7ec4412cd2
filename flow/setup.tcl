# Libraries and settings shared by the stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Physical views, read once by the stage that starts from the netlist
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef

# Libraries, every threshold flavour, macro last. Every stage times the slow
# corner. The stages from the clock tree on set library_corners to
# {slow fast} before sourcing this file, for hold at the fast corner. The
# SRAM has only a typical view, which serves both corners.
if {![info exists library_corners]} {
  set library_corners {slow}
}
proc corner_libraries {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $flavour $process]
    }
  }
  lappend files $::lib_dir/fakeram_256x64.lib
}
if {[llength $library_corners] > 1} {
  define_corners {*}$library_corners
}
foreach corner $library_corners {
  set corner_option [expr {[llength $library_corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [corner_libraries $corner] {
    read_liberty {*}$corner_option $file
  }
}

# Modes. The functional mode takes the corners' own scenes; add_mode gives
# another mode a scene at each corner, so that the repairs see every mode
# at once and each mode keeps its own constraints. Reading a second SDC into
# one mode would keep the first one's exceptions and disabled arcs.
set_mode func
set loaded_modes {func}
proc add_mode {mode} {
  set_mode $mode
  foreach corner $::library_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
  read_sdc constraints/mpatx_$mode.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  lappend ::loaded_modes $mode
  set_mode func
}

# Read every loaded mode's constraints again. The port budgets count from a
# register whose clock latency is nearest the mean, so they are read again
# once the wires are estimated or extracted, as sign-off reads them.
proc refresh_constraints {} {
  foreach mode $::loaded_modes {
    set_mode $mode
    read_sdc constraints/mpatx_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Routing layers; M8 and M9 carry only the power mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Cells that repair and placement leave alone
# The smallest drive strengths crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates come only from the netlist and the swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Floorplan shape
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_master fakeram_256x64
# Two rows between stacked macros. Abutted, the lowest read-data pin of the
# upper macro lay 48 nm above the lower one's M4 obstruction, and the router
# left a spacing fault at every such pin.
set macro_row_gap 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set target_utilization 0.57

# Load wire values once the layers are known. The platform leaves M8 and M9
# without resistance, which stops the drop analysis.
proc load_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Filler cells for the empty sites after routing, in each threshold
# flavour, since the filler beside a cell must carry its implant. Decap
# cells stay out, since those placed after routing can break spacing to the
# wires.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Instances by name, to tell what a repair added
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Write the instances that are not in an earlier set, one a line, or only
# those whose names match a pattern
proc write_new_instances {before path {pattern .}} {
  set file [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp $pattern [$inst getName]]} {
      puts $file "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $file
  puts "[file tail $path]: $count instances"
  return $count
}

# Clock latency of a pin at one corner, midway between its early and late
# arrival, as the constraints take it for the registers
proc clock_latency {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Mean clock latency of a clock's registers, macros and clock gates aside
proc register_latency {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    lappend latencies [clock_latency $pin $corner $clock]
  }
  mean $latencies
}

# Buffers and inverters of the scan_en tree, from the port to the pins
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet scan_en]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $nets $cells
}

proc protect_scan_enable {value} {
  lassign [scan_enable_tree] nets cells
  foreach object [concat $nets $cells] {
    if {[string match port_buffer_* [$object getName]]} {
      continue
    }
    $object setDoNotTouch $value
  }
  return [llength $cells]
}

# Buffer scan_en for slew. Outside shift its case analysis holds the net
# constant, so no repair sees a slew on it and the timing repair rebuilds
# its tree from weak inverters. The case is lifted in the functional mode
# for this repair alone, and the tree is then kept from later repairs. Only
# the shift-mode hold repairs open it again.
proc repair_scan_enable {} {
  protect_scan_enable 0
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design -case_ports -slew_margin 40
  refresh_constraints
  puts "scan_en: [protect_scan_enable 1] buffers and inverters kept"
}

# Port buffers. Every signal port gets one buffer of its own beside its pin,
# between the pin and the logic, and the repairs keep it. The clock ports
# feed their trees' own root buffers.
set port_buffer_master BUFx4f_ASAP7_75t_L
proc buffer_ports_at_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_master]
  set core [$block getCoreArea]
  set added 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$name in {clk tck} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set buffered 1
    foreach term [$net getITerms] {
      if {![string match port_buffer_* [[$term getInst] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }

    # Insert the buffer on the pin's side of the net. The port keeps its
    # net, which bears its name in the netlist, and the cells move to a new
    # one behind the buffer.
    set stem [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master port_buffer_$stem]
    set inner [odb::dbNet_create $block port_net_$stem]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }

    # Place it at the pin, inside the core
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
  }
  puts "port buffers: $added inserted"
  return $added
}

# Ports whose net meets a cell other than a buffer. The hold repair puts
# its delay buffers on some input nets ahead of the port buffer.
proc bare_ports {} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getName] in {clk tck} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        lappend bare [$port getName]
        break
      }
    }
  }
  return $bare
}

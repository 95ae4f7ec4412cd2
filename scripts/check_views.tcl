# MPATX hand-off views read back

set part $::env(VIEW_CHECK)
set views $::env(VIEWS_DIR)
set netlist $views/mpatx.v
set port m_axis_tvalid

proc report {message} {
  puts "views-check: $message"
}

# Run a load, print what it printed, and fail on any warning or error
proc load_clean {what command} {
  set result [with_output_to_variable text $command]
  puts -nonewline $text
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} "$text\n$result" line]} {
    error "$what: $line"
  }
}

# Port bits of the block, from the header of its netlist
proc netlist_ports {path} {
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend names $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend names "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return [lsort $names]
}

# Cell libraries of one corner, as the timing models were made. The flow's
# settings are loaded here alone, because in sta they open the mode func,
# which times nothing until a scene is defined for it.
proc corner_files {corner} {
  set ::library_corners {}
  uplevel #0 source flow/setup.tcl
  set files [corner_libraries [expr {$corner eq "fast" ? "fast" : "slow"}]]
  if {$corner eq "typical"} {
    set files [string map {_SS_ _TT_} $files]
  }
  return $files
}

# Worst slack of the paths that find_timing_paths returns, or an error
proc worst_slack {what args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    error "$what: no path found"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  format %.1f $worst
}

switch $part {
  abstract {
    # Read the technology and the abstract in the layout tool
    set library_corners {}
    source flow/setup.tcl
    load_clean "technology LEF" [list read_lef [lindex $lef_files 0]]
    load_clean $::env(VIEW_LEF) [list read_lef $::env(VIEW_LEF)]
    set master [[ord::get_db] findMaster mpatx]
    if {$master eq "NULL"} {
      error "$::env(VIEW_LEF) has no macro mpatx"
    }
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # Take the outline that the final DEF gives
    set file [open $::env(VIEW_DEF)]
    while {[gets $file line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
      }
      if {[regexp {^DIEAREA (.*);} $line -> corners]} {
        break
      }
    }
    close $file
    set numbers [regexp -all -inline -- {-?\d+} $corners]
    set die {}
    foreach {x y} $numbers {
      lappend die [list [expr {$x * $dbu / $def_units}] [expr {$y * $dbu / $def_units}]]
    }
    set outline [odb::newSetFromRect 0 0 0 0]
    set heights [lsort -integer -unique [lmap point $die {lindex $point 1}]]
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
      set crossings {}
      foreach start $die end [concat [lrange $die 1 end] [lrange $die 0 0]] {
        lassign $start x1 y1
        lassign $end x2 y2
        if {$x1 == $x2 && min($y1, $y2) <= $low && max($y1, $y2) >= $high} {
          lappend crossings $x1
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        set outline [odb::orSet $outline [odb::newSetFromRect $left $low $right $high]]
      }
    }

    # Gather the obstructions and the pin shapes by layer
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict set obstructions $layer [expr {[dict exists $obstructions $layer] ? [odb::orSet [dict get $obstructions $layer] $shape] : $shape}]
    }
    set clearances [dict create]
    set pins {}
    set supply_layers {}
    foreach term [$master getMTerms] {
      lappend pins [$term getName]
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set reach [expr {2 * [[$tech findLayer $layer] getPitch]}]
          set shape [odb::newSetFromRect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
          dict set clearances $layer [expr {[dict exists $clearances $layer] ? [odb::orSet [dict get $clearances $layer] $shape] : $shape}]
          if {[$term getSigType] in {POWER GROUND}} {
            dict set supply_layers "[$term getName] $layer" 1
          }
        }
      }
    }

    # Print the outline that the first metal's obstruction draws, and
    # compare it with the DEF's
    if {![dict exists $obstructions M1]} {
      error "no M1 obstruction"
    }
    foreach polygon [odb::getPolygons [dict get $obstructions M1]] {
      set points [lmap point [odb::getPoints $polygon] {format (%.3f,%.3f) [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]}]
      report "abstract outline on M1: [join $points { }] um"
    }
    set polygons [llength [odb::getPolygons [dict get $obstructions M1]]]
    set extra [llength [odb::getRectangles [odb::subtractSet [dict get $obstructions M1] $outline]]]
    set missing [llength [odb::getRectangles [odb::subtractSet $outline [dict get $obstructions M1]]]]
    if {$polygons != 1 || $extra || $missing} {
      error "the M1 obstruction is not the DEF's outline: $polygons polygons, $extra pieces outside it, $missing pieces of it uncovered"
    }

    # Check every routing layer: nothing outside the outline, and nothing of
    # it open but near a pin
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {![dict exists $obstructions $layer]} {
        error "no $layer obstruction"
      }
      set shape [dict get $obstructions $layer]
      set outside [llength [odb::getRectangles [odb::subtractSet $shape $outline]]]
      set open [odb::subtractSet $outline $shape]
      if {[dict exists $clearances $layer]} {
        set open [odb::subtractSet $open [dict get $clearances $layer]]
      }
      set open [llength [odb::getRectangles $open]]
      if {$outside || $open} {
        error "the $layer obstruction has $outside pieces outside the outline and $open open pieces away from pins"
      }
    }
    report "abstract obstructions on M1 to M9 cover the outline, open only at pins, and stay inside it"

    # Compare the pins with the netlist's ports
    set ports [netlist_ports $netlist]
    set signals [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]]
    if {$signals ne $ports} {
      error "the abstract's [llength $signals] signal pins differ from the netlist's [llength $ports] ports"
    }
    if {[lsort [dict keys $supply_layers]] ne {{VDD M9} {VSS M9}}} {
      error "supply pins on [dict keys $supply_layers], expected VDD and VSS on M9 alone"
    }
    report "abstract pins: [llength $pins] ([llength $signals] signal, VDD and VSS on M9), the netlist's ports"
    report "abstract size [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}] um"
  }

  design {
    # Read the netlist and one corner's parasitics, then each mode's
    # constraints in a mode of their own
    set corner $::env(VIEW_CORNER)
    set libraries [corner_files $corner]
    foreach file $libraries {
      read_liberty $file
    }
    read_verilog $netlist
    link_design mpatx
    report "netlist linked at $corner: [llength [get_cells *]] instances"
    load_clean "$corner parasitics" [list read_spef -name $corner $views/mpatx_$corner.spef]
    set sdc_dir [expr {[info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : $views}]
    foreach mode $::env(VIEW_MODES) {
      set_mode $mode
      define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
      load_clean "$mode constraints" [list read_sdc -mode $mode $sdc_dir/mpatx_$mode.sdc]
      set scene ${mode}_$corner
      set slack [worst_slack "$port in $mode at $corner" -to [get_ports $port] -scenes $scene]
      set setup [worst_slack "setup in $mode at $corner" -path_delay max -scenes $scene]
      set hold [worst_slack "hold in $mode at $corner" -path_delay min -scenes $scene]
      report "netlist $mode $corner: $port slack $slack ps, worst setup $setup ps, hold $hold ps"
    }
  }

  supply {
    # Link the netlist with supply pins
    foreach file [corner_files slow] {
      read_liberty $file
    }
    read_verilog $views/mpatx_pg.v
    link_design mpatx
    foreach net {VDD VSS} {
      set count [llength [get_pins -quiet -of_objects [get_nets $net]]]
      if {!$count} {
        error "$net reaches no pin in mpatx_pg.v"
      }
      report "supply netlist: $net reaches $count pins"
    }
  }

  model {
    # Instantiate the model in a small top and time one output port
    set model $::env(VIEW_MODEL)
    regexp {mpatx_(\w+?)_(slow|typical|fast)\.lib$} [file tail $model] -> mode corner
    load_clean $model [list read_liberty $model]
    set library [get_name [get_libs [file rootname [file tail $model]]]]
    if {![llength [get_lib_cells -quiet $library/mpatx]]} {
      error "$model has no cell mpatx"
    }
    set names [lmap pin [get_lib_pins $library/mpatx/*] {get_name $pin}]
    set pins {}
    foreach name $names {
      # Skip a bus, since its bits stand in the list too
      if {[string first "\[" $name] < 0 && [lsearch -glob $names "$name\\\[*"] >= 0} {
        continue
      }
      lappend pins $name
    }
    set pins [lsort $pins]
    set ports [netlist_ports $netlist]
    if {$pins ne $ports} {
      error "$model: the model's [llength $pins] pins differ from the netlist's [llength $ports] ports"
    }

    set top $::env(VIEW_CHECK_DIR)/views_top.v
    set file [open $top w]
    puts $file "module views_top (clk, $port);"
    puts $file "  input clk;"
    puts $file "  output $port;"
    puts $file "  mpatx u_block (.clk(clk), .$port\($port\));"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design -no_black_boxes views_top

    # Clock the top at the mode's period and give the port the block's
    # budget, both as the mode's written constraints hold them
    set file [open $views/mpatx_$mode.sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^create_clock -name clk -period ([0-9.]+)} $text -> period]
        || ![regexp -line "^set_output_delay (\[0-9.\]+) .*-max .*\\\[get_ports \\{$port\\}\\\]" $text -> budget]} {
      error "$views/mpatx_$mode.sdc: no clk period or $port budget"
    }
    create_clock -name clk -period $period [get_ports clk]
    set_output_delay -clock clk -max $budget [get_ports $port]
    set slack [worst_slack "$port through the $mode $corner model" -to [get_ports $port]]
    report "model $mode $corner: [llength $pins] pins, linked in views_top, clk [format %g $period] ps, $port budget [format %g $budget] ps, slack $slack ps"
  }

  default {
    error "unknown part $part"
  }
}

# MPATX static IR drop by mode

# Inputs and mode settings
set project [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting IR_MODE shift]
set def_file [setting IR_DEF $project/build/place/place.def]
set bumps_file [setting IR_BUMPS $project/signoff/mpatx.bumps.toml]
set out_dir [setting IR_OUT [pwd]]
set spef_file [setting IR_SPEF ""]

# Scan shift runs both clocks at 250 MHz with every net toggling in a quarter
# of the cycles. The SRAM wrappers stop the macros' clocks and enables while
# scan_en is 1, so the macros draw only leakage. Full-rate traffic is
# estimated with a fifth of the cycles on data and 2.5 mW on every SRAM.
switch -- $mode {
  shift {
    set activity 0.25
    set sram_mw 0.0
    set limit_pct 3.0
  }
  func {
    set activity 0.2
    set sram_mw 2.5
    set limit_pct 2.4
  }
  default {
    error "shift_ir: IR_MODE is shift or func, not $mode"
  }
}
foreach file [list $def_file $bumps_file] {
  if {![file readable $file]} {
    error "shift_ir: cannot read $file"
  }
}
file mkdir $out_dir
puts "shift_ir: mode $mode, [file tail $def_file], sources from [file tail $bumps_file]"

# Kit views at the typical corner, as sign-off's drop check uses
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Supply voltage of the typical corner
set liberty [open $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
set text [read $liberty]
close $liberty
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply_volts]} {
  error "shift_ir: no VDD voltage_map in the typical SEQ library"
}
puts "shift_ir: supply [format %.3f $supply_volts] V, limit [format %.1f $limit_pct]% per rail"

# Design and constraints of the mode
read_def $def_file
read_sdc $project/constraints/mpatx_$mode.sdc

# The shift constraints time scan_en, so hold it at 1 here, as the tester
# does through a shift: every clock gate then passes the shift clock
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "shift_ir: $unplaced instances are not placed"
}

# Load wire values. M8 and M9 get sign-off's 0.4 ohm a square, above the
# extraction rules' value, so that the drop matches sign-off's check.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Set the switching activity on every driver. The SRAMs' clock pins are
# tied off, because the timer takes a clock pin's activity from its clock
# whatever set_power_activity says, and their outputs hold.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 20} {
  error "shift_ir: expected 20 SRAM macros, found [llength $srams]"
}
set_power_activity -input -activity $activity
set drivers [get_pins -of_objects [get_cells *] -filter "direction == output"]
set_power_activity -pins $drivers -activity $activity
puts "shift_ir: activity $activity on [llength $drivers] driver pins and the inputs"
foreach inst $srams {
  set pins [get_pins -of_objects [sta::find_instance [$inst getName]]]
  set_case_analysis 0 [get_pins $pins -filter "direction == input"]
  set_power_activity -pins $pins -activity 0
}

# Check that the SRAMs are down to leakage before their own power is added
set scene [sta::cmd_scene]
set sram_leakage_mw 0.0
foreach inst $srams {
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  set dynamic [expr {[lindex $power 0] + [lindex $power 1]}]
  if {$dynamic > 1e-9} {
    error "shift_ir: [$inst getName] still draws [format %.3g [expr {$dynamic * 1e3}]] mW of dynamic power"
  }
  set sram_leakage_mw [expr {$sram_leakage_mw + 1e3 * [lindex $power 2]}]
}
if {$sram_mw > 0} {
  foreach inst $srams {
    psm::set_inst_power $inst $scene [expr {$sram_mw * 1e-3}]
  }
}
set design_mw 0.0
foreach inst [sta::network_leaf_instances] {
  set design_mw [expr {$design_mw + 1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
}
set total_mw [expr {$design_mw + [llength $srams] * $sram_mw}]
puts "shift_ir: power [format %.2f $total_mw] mW: cells and SRAM leakage [format %.2f $design_mw] mW (SRAM leakage [format %.2f $sram_leakage_mw] mW), SRAMs [format %.2f [expr {[llength $srams] * $sram_mw}]] mW"
report_power

# Read the feed points, one ["layer", x, y] a line under sources.NET
proc read_sources {path} {
  set sources [dict create]
  set net ""
  set number 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> name]} {
      set net $name
      dict set sources $net {}
    } elseif {$net ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\],?$} $line -> layer x y]} {
      dict lappend sources $net [list $layer $x $y]
    } elseif {$net ne "" && $line eq "\]"} {
      set net ""
    } elseif {$net ne "" || [regexp {^sources} $line]} {
      close $stream
      error "shift_ir: $path line $number is not a feed point: $line"
    }
  }
  close $stream
  if {$net ne ""} {
    error "shift_ir: $path ends inside sources.$net"
  }
  return $sources
}
set sources [read_sources $bumps_file]

# Each feed point is a square as wide as the straps under it
proc strap_width {net layer} {
  if {[info exists ::strap_widths($net,$layer)]} {
    return $::strap_widths($net,$layer)
  }
  set block [ord::get_db_block]
  set widest 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        set widest [expr {max($widest, min([$box getDX], [$box getDY]))}]
      }
    }
  }
  if {!$widest} {
    error "shift_ir: $net has no straps on $layer"
  }
  set ::strap_widths($net,$layer) [expr {double($widest) / [$block getDbUnitsPerMicron]}]
  return $::strap_widths($net,$layer)
}

# Solve each rail from its own bumps
set failed 0
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
    error "shift_ir: $bumps_file has no sources.$net"
  }
  set rail_volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc_file $out_dir/$mode.$net.vsrc
  set vsrc [open $vsrc_file w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    puts $vsrc "$x, $y, [strap_width $net $layer], $rail_volts"
  }
  close $vsrc
  puts "shift_ir: $net from [llength [dict get $sources $net]] feed points"

  set_pdnsim_net_voltage -net $net -voltage $rail_volts
  set voltage_file $out_dir/$mode.$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file \
    -enable_em -em_outfile $out_dir/$mode.$net.current.csv

  # Take the worst drop at any instance supply pin
  set stream [open $voltage_file]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "shift_ir: unexpected header in $voltage_file: $header"
  }
  set worst -1.0
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $stream
      error "shift_ir: unparsed line in $voltage_file: $line"
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {abs($volts - $rail_volts)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance at ($x, $y)"
    }
  }
  close $stream
  if {!$rows} {
    error "shift_ir: $voltage_file has no instance voltages"
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "shift_ir: %s %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%) at %s: %s" \
    $mode $net [expr {$worst * 1e3}] $percent $supply_volts $limit_pct $worst_at $verdict]
  set report [open $out_dir/$mode.$net.txt w]
  puts $report "mode $mode"
  puts $report "net $net"
  puts $report "power_mw [format %.3f $total_mw]"
  puts $report "feed_points [llength [dict get $sources $net]]"
  puts $report "drop_mv [format %.3f [expr {$worst * 1e3}]]"
  puts $report "drop_pct [format %.3f $percent]"
  puts $report "worst_at $worst_at"
  close $report
  if {$verdict ne "pass"} {
    set failed 1
  }
}

if {$failed} {
  puts "shift_ir: FAIL, the drop is over [format %.1f $limit_pct]% on a rail"
  exit 1
}
puts "shift_ir: pass"

# MPATX port paths

# For every signal port: its buffer, the worst path between pin and
# register in the functional and capture modes, the cells on it, the
# distance from pin to register and the register's clock arrival against
# the mean, on the extracted final layout
set library_corners {slow fast}
source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
load_wire_values
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $out_dir/port_paths.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $out_dir/port_paths.tsv w]
puts $report [join {mode port direction buffer slack_ps cells register distance_um clock_offset_ps} \t]
foreach mode {func capture} {
  read_sdc constraints/mpatx_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $library_corners {
    read_spef -corner $corner $out_dir/port_paths.spef
  }
  set mean [mean_clock_arrival clk slow]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$name in {clk tck} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sta_port [get_ports $name]
    if {[$port getIoType] eq "INPUT"} {
      set paths [find_timing_paths -from $sta_port -path_delay max]
    } else {
      set paths [find_timing_paths -to $sta_port -path_delay max]
    }
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend cells [regsub {_ASAP7_75t_.*} [get_property [get_cells -of_objects $pin] ref_name] ""]
      }
    }
    set end [expr {[$port getIoType] eq "INPUT" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set register [get_cells -of_objects $end]
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
    set offset ""
    if {$clock_pin ne "" && ![catch {clock_latency $clock_pin slow} latency]} {
      set offset [format %.1f [expr {$latency - $mean}]]
    }
    set box [[sta::sta_to_db_inst $register] getBBox]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
    set buffered yes
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        set buffered no
      }
    }
    puts $report [join [list $mode $name [string tolower [$port getIoType]] $buffered [format %.1f [get_property $path slack]] \
      [join $cells ,] [get_full_name $register] [format %.1f $distance] $offset] \t]
  }
}
close $report
file delete $out_dir/port_paths.spef
puts "port_paths: wrote $out_dir/port_paths.tsv"

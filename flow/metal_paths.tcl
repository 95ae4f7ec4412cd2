# Paths through the nets of the metal-only change, in one mode

set library_corners {slow fast}
source flow/setup.tcl
set mode $::env(MODE)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
load_wire_values

# Extracted wires at both corners, then the mode's constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
foreach corner $library_corners {
  read_spef -corner $corner $spef
}
file delete $spef
read_sdc constraints/mpatx_$mode.sdc
set_propagated_clock [all_clocks]

# Pins that the edit list moves, tie nets and the clock aside
set pins {}
set edits [open $::env(METAL_EDITS)]
foreach line [split [read $edits] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] instance pin from to
  if {[regexp {^spare_c[0-9]+_(lo[01]|hi)$} $to] || [string match clknet_* $to]} {
    continue
  }
  lappend pins "$instance/$pin"
}
close $edits

# Worst setup and hold path through each pin at each corner
set report [open $::env(REPORT) w]
puts $report "mode\tcorner\tcheck\tpin\tslack_ps\tstart\tend"
foreach name $pins {
  foreach corner $library_corners {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through [get_pins $name] -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report "$mode\t$corner\t$check\t$name\tunconstrained\t-\t-"
        continue
      }
      set path [lindex $paths 0]
      set slack [format %.1f [expr {[$path slack] * 1e12}]]
      puts $report "$mode\t$corner\t$check\t$name\t$slack\t[get_full_name [$path startpoint]]\t[get_full_name [$path endpoint]]"
    }
  }
}
close $report
puts [exec cat $::env(REPORT)]

# MPATX placement

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_IN)
read_sdc constraints/mpatx_func.sdc
load_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set arm_width [expr {$width / 2}]
set arm_height [expr {double([$die yMax]) / $dbu / 2}]

# SRAM wrappers. The registers and clock gates of each wrapper, and the
# logic that feeds only them (input mux, collar compare), go into the channel
# beside its macro's pin edge, which the two macros of a mirrored pair share.
# Combinational cells have no hierarchical names after flat synthesis, so
# they are found by tracing back from the wrapper's own pins.
set wrapper_depth 2
set wrapper_members [dict create]
set wrapper_macros [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set wrapper_macros [regsub {\.u_macro$} $name ""] $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix [list [regsub {\.[^.]*$} $name ""] [regsub {\.[^.]*\.[^.]*$} $name ""]] {
    if {[dict exists $wrapper_macros $prefix] && ![[$inst getMaster] isBlock]} {
      dict lappend wrapper_members $prefix $inst
      break
    }
  }
}

# Add drivers whose every load already belongs to the wrapper, a few levels
# back, so that nothing the rest of the design shares is pulled in
proc exclusive_drivers {members depth} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set frontier $members
  for {set level 0} {$level < $depth} {incr level} {
    set added {}
    foreach inst $frontier {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[dict exists $inside $driver] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set exclusive 1
          foreach out [$driver getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$out getNet] getBTerms]]} {
              set exclusive 0
            }
            foreach load [[$out getNet] getITerms] {
              if {$load ne $out && ![dict exists $inside [$load getInst]]} {
                set exclusive 0
              }
            }
          }
          if {$exclusive} {
            dict set inside $driver 1
            lappend added $driver
          }
        }
      }
    }
    set frontier $added
  }
  dict keys $inside
}

# The channel of a macro: the gap to its partner on the pin side, less ten
# rows at each end. The placer keeps other cells out of a region, so these
# gaps between the macro rows leave room for the buffers of the buses that
# run to all the wrappers.
set channel_inset 2.7
proc pin_channel {macro macros} {
  set box [$macro getBBox]
  set east [expr {[$macro getOrient] eq "MY"}]
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] != [$box yMin]} {
      continue
    }
    if {$east && [$other_box xMin] >= [$box xMax]} {
      set candidate [list [$box xMax] [$other_box xMin]]
    } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
      set candidate [list [$other_box xMax] [$box xMin]]
    } else {
      continue
    }
    if {$gap eq "" || [lindex $candidate 1] - [lindex $candidate 0] < [lindex $gap 1] - [lindex $gap 0]} {
      set gap $candidate
    }
  }
  if {$gap eq ""} {
    error "place: macro [$macro getName] has no partner facing its pins"
  }
  set inset [expr {round($::channel_inset * [[ord::get_db_block] getDbUnitsPerMicron])}]
  list [lindex $gap 0] [expr {[$box yMin] + $inset}] [lindex $gap 1] [expr {[$box yMax] - $inset}]
}

set channel_groups [dict create]
set all_macros [dict values $wrapper_macros]
dict for {prefix macro} $wrapper_macros {
  if {![dict exists $wrapper_members $prefix]} {
    error "place: no cells found for the wrapper of [$macro getName]"
  }
  set members [concat $macro [dict get $wrapper_members $prefix]]
  set members [lsearch -all -inline -not -exact [exclusive_drivers $members $wrapper_depth] $macro]
  set channel [pin_channel $macro $all_macros]
  if {![dict exists $channel_groups $channel]} {
    set index [dict size $channel_groups]
    set region [odb::dbRegion_create $block sram_channel_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$channel
    dict set channel_groups $channel [odb::dbGroup_create $region sram_channel_$index]
  }
  set group [dict get $channel_groups $channel]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: wrapper $prefix, [llength $members] cells in [$group getName]"
}

# Keep each synchronizer's hop from its first stage to its second as
# synthesized, so that no repair buffers it: the scan stitching checks that
# the first stage feeds its second alone
proc hold_synchronizer_hops {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.(meta|request)\$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    $net setDoNotTouch $value
    foreach term [$net getITerms] {
      set load [$term getInst]
      if {$load ne $inst && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        $load setDoNotTouch $value
        [[$load findITerm Y] getNet] setDoNotTouch $value
      }
    }
  }
}
hold_synchronizer_hops 1

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location, once the cells have their rough places
hold_synchronizer_hops 0
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# Take out the placer's buffers, whose trees follow its rough places, and
# buffer the nets again from the stitched placement
set before [instance_names]
remove_buffers

# Buffer every signal port at its pin, so that no port meets logic
buffer_ports_at_pins
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement

# Repair again the nets that the annealing stretched
estimate_parasitics -placement
repair_design -case_ports

# Repair setup with ideal clocks, then legalize what moved. Capture mode
# adds the paths to the scan outputs, which scan_mode blocks in function.
repair_timing -setup
read_sdc constraints/mpatx_capture.sdc
estimate_parasitics -placement
repair_timing -setup
read_sdc constraints/mpatx_func.sdc

# Build the scan_en tree once the timing repair is done
estimate_parasitics -placement
repair_scan_enable
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Hold buffers that the setup repair added to keep hold
write_new_instances $before $out_dir/hold_inserted_func.txt {^hold\d+$}
report_worst_slack -max
report_tns

# Cell counts without taps and macros
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $out_dir/place_counts.txt w]
puts $report "placed_cells $cells"
puts $report "placed_cell_area_um2 [format %.1f $cell_area]"
close $report
puts "place: $cells cells, [format %.1f $cell_area] um2"

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

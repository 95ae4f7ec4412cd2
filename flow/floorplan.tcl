# MPATX floorplan

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)

# Netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design mpatx
read_sdc constraints/mpatx_func.sdc
load_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells, the scan swap's growth and the macros
set cell_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
puts "floorplan: [llength $macros] macros, cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2"

# Macro order: context banks, then snapshot banks, each by the indices in its path
set ranked {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match *context* $name]} {
    set unit 0
  } elseif {[string match *snapshot* $name]} {
    set unit 1
  } else {
    error "floorplan: macro $name belongs to no known unit"
  }
  set key [format %d $unit]
  foreach {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] {
    append key [format .%03d $index]
  }
  lappend ranked [list $key $inst]
}
set ranked [lsort -index 0 $ranked]
puts "floorplan: macro order [lmap entry $ranked { lindex $entry 0 }]"
set context [lmap entry [lrange $ranked 0 3] { lindex $entry 1 }]
set snapshot [lmap entry [lrange $ranked 4 end] { lindex $entry 1 }]
if {[llength $context] != 4 || [llength $snapshot] != 16} {
  error "floorplan: expected 4 context and 16 snapshot macros"
}

# Slots by row, south to north. The context banks take the east end of the
# second row, next to the corner where the planner sits. The east pair of
# each upper row stays free for logic beside the corner.
set slots [list \
  [lrange $snapshot 0 5] \
  [concat [lrange $snapshot 6 7] $context] \
  [lrange $snapshot 8 11] \
  [lrange $snapshot 12 15]]
set channel_nominal 12.0
set channel_least 10.0
set strip_min 14.0
set halo 1.08
set row_least 5.0

# Lay out the L for a given u: outline, rows, tracks, macros and taps. Four
# rows of three mirrored pairs must fit the western arm with channels of
# 12 um, or no less than 10 um where the arm is narrower, the rows apart by
# macro_row_gap and the two lower ones within the southern arm's height,
# with a strip of at least 14 um under and
# over the stack so that its rows get taps. The pins lie on the west edge in
# R0, so the west macro of each pair is MY.
proc lay_out {u} {
  global width height arm_width arm_height outline south_strip north_strip
  global macro_width macro_height pair_pitch channel channel_nominal channel_least
  global strip_min slots site platform tap_master tap_distance halo row_least macro_row_gap
  set width [expr {4 * $u}]
  set height [expr {3 * $u}]
  set arm_width [expr {2 * $u}]
  set arm_height [expr {1.5 * $u}]
  set channel [expr {min($channel_nominal, floor(($arm_width - 6 * $macro_width) / 3 / 0.048) * 0.048)}]
  set pair_pitch [expr {2 * $macro_width + $channel}]
  set south_strip [expr {floor(($arm_height - 2 * $macro_height - $macro_row_gap) / 2.16) * 2.16}]
  set north_strip [expr {$height - $south_strip - 4 * $macro_height - 3 * $macro_row_gap}]
  if {$channel < $channel_least} {
    error "floorplan: the western arm is [format %.2f $arm_width] um wide, which leaves channels of [format %.2f $channel] um between the macros"
  }
  if {$south_strip < $strip_min || $north_strip < $strip_min} {
    error "floorplan: 3u = [format %.2f $height] um leaves strips of [format %.2f $south_strip] and [format %.2f $north_strip] um around four macro rows"
  }

  # Start the rows one row inside the south and north edges. A rail on the
  # die's edge would put half its width, and the grid's ends above it,
  # outside the die.
  set outline [list 0 0 $width 0 $width $arm_height $arm_width $arm_height $arm_width $height 0 $height]
  set bottom $::row_height
  set top [expr {$height - $::row_height}]
  set core_outline [list 0 $bottom $width $bottom $width $arm_height $arm_width $arm_height $arm_width $top 0 $top]
  initialize_floorplan -die_area $outline -core_area $core_outline -site $site
  source $platform/openRoad/make_tracks.tcl

  # Stop the top row of the southern arm at the corner. Its upper rail lies on
  # the inner edge of the L, where the grid builder draws no rail.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {round($arm_height * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == $edge && [$box xMax] > round($arm_width * $dbu)} {
      set name [$row getName]
      set row_site [$row getSite]
      set origin [$row getOrigin]
      set orient [$row getOrient]
      set sites [expr {(round($arm_width * $dbu) - [lindex $origin 0]) / [$row_site getWidth]}]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
  }

  foreach inst [concat {*}$slots] {
    $inst setPlacementStatus NONE
  }
  set row 0
  foreach members $slots {
    set y [expr {$south_strip + $row * ($macro_height + $macro_row_gap)}]
    set column 0
    foreach inst $members {
      set pair [expr {$column / 2}]
      if {$column % 2 == 0} {
        set x [expr {$pair * $pair_pitch}]
        set orient MY
      } else {
        set x [expr {$pair * $pair_pitch + $macro_width + $channel}]
        set orient R0
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      incr column
    }
    incr row
  }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $row_least
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      lappend taps $inst
    }
  }
  return $taps
}

# Round u up so that 2u falls on the site grid and 1.5u on the row grid
proc round_u {content} {
  global target_utilization
  set u [expr {sqrt($content / $target_utilization / 9.0)}]
  expr {ceil($u / 0.54 - 1e-9) * 0.54}
}

# Size the L so that cells, taps and macros fill 57% of it (9u^2 = A / 0.57).
# The first layout, without taps, counts the taps for the second.
set content [expr {$cell_area + $scan_growth + $macro_area}]
set u [round_u $content]
set taps [lay_out $u]
set content [expr {$content + [llength $taps] * $tap_area}]
foreach inst $taps {
  odb::dbInst_destroy $inst
}
set u [round_u $content]
set taps [lay_out $u]
puts "floorplan: content [format %.1f $content] um2, u = [format %.2f $u] um, [llength $taps] taps"

# Keep the global placer off the macros and their halos, which have no
# rows. The channels between the pairs keep their rows, with a tap at each
# end, for the wrappers' logic beside the macro pins. The blockages are soft
# because the taps at the row ends touch them.
foreach inst [concat {*}$slots] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $margin)}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  $blockage setSoft
}

# Keep the placer off the inner corner of the L, where the wires between
# the two arms turn and the router overflowed with the corner full of cells.
set corner_keepout 10.0
set keepout [expr {round($corner_keepout * $dbu)}]
set corner_x [expr {round($arm_width * $dbu)}]
set corner_y [expr {round($arm_height * $dbu)}]
[odb::dbBlockage_create $block [expr {$corner_x - $keepout}] [expr {$corner_y - $keepout}] [expr {$corner_x + $keepout}] $corner_y] setSoft
[odb::dbBlockage_create $block [expr {$corner_x - $keepout}] $corner_y $corner_x [expr {$corner_y + $keepout}]] setSoft

# Pins, spread over their stretch of edge in bus order, each on a free track
proc pin_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc place_pin_group {patterns layers edge from to} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $patterns"
  }
  set names [pin_order $names]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::width $position] }
      north { set location [list $position $::height] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  puts "floorplan: [llength $names] pins on the $edge edge from [format %.1f $from] to [format %.1f $to] on $layers"
}

# The segment input and retransmit pins face the strips under and over the
# macro stack, where their registers sit, and alternate between M4 and M6 to
# fit the strips' height. clk and rst_n sit at the corner's height on M6,
# above the macros that touch the west edge.
set corner_gap 2.0
set pin_margin 0.5
place_pin_group {s_axis_*} {M4 M6} west $pin_margin [expr {$south_strip - $halo}]
place_pin_group {clk rst_n} M6 west [expr {$arm_height - $corner_gap}] [expr {$arm_height + $corner_gap}]
place_pin_group {rtx_*} {M4 M6} west [expr {$height - $north_strip + $halo}] [expr {$height - $pin_margin}]
place_pin_group {m_axis_*} M4 east $corner_gap [expr {$arm_height - $corner_gap}]
place_pin_group {scan_* tck tms tdi tdo trst_n} M5 north $corner_gap [expr {$arm_width - $corner_gap}]

# Report the outline and the content
set tap_count [llength $taps]
set placed_tap_area [expr {$tap_count * $tap_area}]
set core_area [expr {9 * $u * $u}]
set utilization [expr {($cell_area + $scan_growth + $placed_tap_area + $macro_area) / $core_area}]
set report [open $out_dir/floorplan.txt w]
puts $report "u_um [format %.2f $u]"
puts $report "outline_um [lmap value $outline { format %.2f $value }]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "taps $tap_count"
puts $report "tap_area_um2 [format %.1f $placed_tap_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "south_strip_um [format %.2f $south_strip]"
puts $report "north_strip_um [format %.2f $north_strip]"
puts $report "channel_um [format %.3f $channel]"
puts $report "utilization_pct [format %.2f [expr {100 * $utilization}]]"
close $report
puts [read [open $out_dir/floorplan.txt]]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def

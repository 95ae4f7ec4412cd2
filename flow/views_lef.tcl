# MPATX abstract view

read_db $::env(STAGE_IN)
set out_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set supply_layer M9

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_text {box} {
  lassign $box left bottom right top
  return "RECT [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
}

# Cut the die polygon into slabs between its vertices' heights, one
# rectangle for each pair of vertical edges that spans the slab
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $start x1 y1
  lassign $end x2 y2
  if {$x1 == $x2} {
    lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set outline [odb::newSetFromRect 0 0 0 0]
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set crossings {}
  foreach edge $edges {
    lassign $edge x bottom top
    if {$bottom <= $low && $top >= $high} {
      lappend crossings $x
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set outline [odb::orSet $outline [odb::newSetFromRect $left $low $right $high]]
  }
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set corners {}
foreach point $points {
  lassign $point x y
  lappend corners "([microns $x], [microns $y])"
}
puts "views: outline [join $corners { }] um"

# Collect the signal pins as placed, and every pin shape by layer
set pin_shapes [dict create]
set signal_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_shapes $layer $rect
    }
  }
  lappend signal_pins [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
}

# Put a supply pin at each bump feed point that sign-off uses: a square of
# strap width on the rail's top strap
proc strap_under {net x y} {
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $::supply_layer} {
        continue
      }
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "no $net $::supply_layer strap under the feed point ([microns $x], [microns $y])"
}
set supply_shapes {VDD {} VSS {}}
set file [open $::env(BUMPS)]
set rail ""
foreach line [split [read $file] \n] {
  regexp {^sources\.(\w+)} $line -> rail
  if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {$layer ne $supply_layer || ![dict exists $supply_shapes $rail]} {
      error "unexpected feed point in $::env(BUMPS): $line"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lassign [strap_under $rail $x $y] left bottom right top
    set half [expr {($right - $left) / 2}]
    set rect [list $left [expr {max($bottom, $y - $half)}] $right [expr {min($top, $y + $half)}]]
    dict lappend supply_shapes $rail $rect
    dict lappend pin_shapes $supply_layer $rect
  }
}
close $file
foreach rail {VDD VSS} {
  if {![llength [dict get $supply_shapes $rail]]} {
    error "$::env(BUMPS) gives no feed point for $rail"
  }
  puts "views: $rail [llength [dict get $supply_shapes $rail]] feed points on $supply_layer"
}

# Obstruct the whole outline on every routing layer, less a pitch of
# clearance round each pin on that layer, so that the top's router reaches
# the pins only from outside the block and never crosses the L
set obstructions [dict create]
foreach layer $routing_layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set shape $outline
  if {[dict exists $pin_shapes $layer]} {
    foreach rect [dict get $pin_shapes $layer] {
      lassign $rect left bottom right top
      set clearance [odb::newSetFromRect [expr {$left - $pitch}] [expr {$bottom - $pitch}] [expr {$right + $pitch}] [expr {$top + $pitch}]]
      set shape [odb::subtractSet $shape $clearance]
    }
  }
  dict set obstructions $layer [lmap rect [odb::getRectangles $shape] {list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
}

# Write the abstract
set lef [open $out_dir/mpatx.lef w]
puts $lef "# MPATX abstract, from the final database"
puts $lef "#"
puts $lef "# The block is an L, the bounding box without its northeast quarter. The"
puts $lef "# ASAP7 technology LEF has no OVERLAP layer, so SIZE gives only the bounding"
puts $lef "# box ([microns $width] by [microns $height] um) and the L is drawn by the obstructions on"
puts $lef "# $routing_layers, which leave the quarter free."
puts $lef ""
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO mpatx"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN mpatx 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
foreach pin $signal_pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_text $rect]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
foreach {rail use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $rail"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_layer ;"
  foreach rect [dict get $supply_shapes $rail] {
    puts $lef "        [rect_text $rect]"
  }
  puts $lef "    END"
  puts $lef "  END $rail"
}
puts $lef "  OBS"
foreach layer $routing_layers {
  puts $lef "    LAYER $layer ;"
  foreach rect [dict get $obstructions $layer] {
    puts $lef "      [rect_text $rect]"
  }
}
puts $lef "  END"
puts $lef "END mpatx"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: wrote $out_dir/mpatx.lef, [llength $signal_pins] signal pins and 2 supply pins"

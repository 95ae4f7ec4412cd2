# MPATX scan chain stitching

# Targets and cells. The lockup latch is transparent while its clock is low,
# so it holds the launching flop's old bit through the high phase.
set scan_chain_count 24
set scan_chain_limit 1000
set scan_balance_pct 2.0
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R

set scan_db [ord::get_db]
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_dir $::env(STAGE_DIR)
foreach name [list $scan_lockup_master $scan_gate_master] {
  if {[$scan_db findMaster $name] eq "NULL"} {
    error "scan_stitch: no master $name"
  }
}

# Follow a clock net up through buffers and clock gates. The result is the
# branch (the clock gate or the port that drives the net directly), the root
# port and whether the clock arrives inverted.
proc scan_clock_source {net} {
  global scan_clock_cache
  if {[info exists scan_clock_cache($net)]} {
    return $scan_clock_cache($net)
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set name [[lindex $ports 0] getName]
    set result [list $name $name 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [scan_clock_source [[$inst findITerm CLK] getNet]] branch root inverted
      set result [list [$inst getName] $root $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      lassign [scan_clock_source [[$inst findITerm A] getNet]] branch root inverted
      if {$kind eq "INV" || $kind eq "CKINV"} {
        set inverted [expr {!$inverted}]
      }
      set result [list $branch $root $inverted]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  set scan_clock_cache($net) $result
  return $result
}

# Collect the scan flops and the sequential cells left out
set scan_flops [dict create]
set scan_nonscan {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^SDF([HL])x} $name -> edge]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    lassign [scan_clock_source [[$inst findITerm CLK] getNet]] branch root inverted
    set rising [expr {($edge eq "H") != $inverted}]
    lassign [$inst getLocation] x y
    dict set scan_flops [$inst getName] [list $inst $branch $root [expr {$rising ? "rise" : "fall"}] $x $y]
  } elseif {[$master isBlock]} {
    continue
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    if {[regexp {^DFFASRHQN|^ASYNC} $name]} {
      set reason "asynchronous reset, which no scan flop of the kit has"
    } else {
      set reason "no scan twin for $name"
    }
    lappend scan_nonscan [list [$inst getName] $name $reason]
  }
}
set scan_total [dict size $scan_flops]
if {$scan_total == 0} {
  error "scan_stitch: no scan flops"
}
puts "scan_stitch: $scan_total scan flops, [llength $scan_nonscan] sequential cells without scan"

# Pair the stages of each sync_2ff (meta, q) and reset_sync (request, rst)
set scan_base [dict create]
dict for {name entry} $scan_flops {
  dict set scan_base [regsub {\$.*$} $name ""] $name
}
set scan_second_of [dict create]
dict for {base name} $scan_base {
  if {![regexp {^(.*)\.(meta|request)$} $base -> prefix stage]} {
    continue
  }
  set last [expr {$stage eq "meta" ? "q" : "rst"}]
  if {![dict exists $scan_base $prefix.$last]} {
    error "scan_stitch: synchronizer $prefix has no stage $last"
  }
  set second [dict get $scan_base $prefix.$last]
  if {[lindex [dict get $scan_flops $name] 1] ne [lindex [dict get $scan_flops $second] 1]} {
    error "scan_stitch: synchronizer $prefix has its stages on two clock branches"
  }

  # Confirm that the first stage feeds the second alone, at most through a
  # buffer or an inverter
  set second_inst [lindex [dict get $scan_flops $second] 0]
  set first_inst [lindex [dict get $scan_flops $name] 0]
  foreach term [[[$first_inst findITerm QN] getNet] getITerms] {
    set load [$term getInst]
    if {$load eq $first_inst || ($load eq $second_inst && [[$term getMTerm] getName] eq "D")} {
      continue
    }
    set through [expr {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] ? [[$load findITerm Y] getNet] : "NULL"}]
    if {$through eq "NULL" || [llength [$through getITerms]] != 2 ||
        [lsearch -exact [lmap other [$through getITerms] { $other getInst }] $second_inst] < 0} {
      error "scan_stitch: synchronizer stage $name drives [$load getName] besides its second stage"
    }
  }
  dict set scan_second_of $name $second
}
puts "scan_stitch: [dict size $scan_second_of] synchronizers"

# Pin centre of a scan port
proc scan_pin_center {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the flops that may end a chain near each scan pin: lone rising-edge
# flops, never a synchronizer stage. The search reaches past the limit, so
# that a miss is measured and reported rather than found empty.
# A last flop drives a single load besides the scan output gate. Where its
# output fans out further, the repair puts the gate behind that net's
# buffers, which take much of the output budget.
set scan_end_limit_um 30.0
set scan_end_search [expr {round(3 * $scan_end_limit_um * $scan_dbu)}]
set scan_second_flops [dict values $scan_second_of]
set scan_pins {}
set scan_pin_xy [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    lappend scan_pins $pin
    dict set scan_pin_xy $pin [scan_pin_center $pin]
  }
}
set pin_xs [lmap pin $scan_pins { lindex [dict get $scan_pin_xy $pin] 0 }]
set pin_ys [lmap pin $scan_pins { lindex [dict get $scan_pin_xy $pin] 1 }]
set pin_x_min [expr {[tcl::mathfunc::min {*}$pin_xs] - $scan_end_search}]
set pin_x_max [expr {[tcl::mathfunc::max {*}$pin_xs] + $scan_end_search}]
set pin_y_min [expr {[tcl::mathfunc::min {*}$pin_ys] - $scan_end_search}]
set pin_y_max [expr {[tcl::mathfunc::max {*}$pin_ys] + $scan_end_search}]
set scan_candidates [dict create]
foreach pin $scan_pins {
  dict set scan_candidates $pin {}
}
dict for {name entry} $scan_flops {
  lassign $entry inst branch root edge x y
  if {$edge ne "rise" || [dict exists $scan_second_of $name] || [lsearch -exact $scan_second_flops $name] >= 0} {
    continue
  }
  # Chains start and end on clk flops, since the scan ports' budgets count
  # against clk: a TAP flop there would put scan_in or scan_out on a tck
  # path that needs an exception of its own
  if {$root ne "clk"} {
    continue
  }
  if {$x < $pin_x_min || $x > $pin_x_max || $y < $pin_y_min || $y > $pin_y_max} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1}]
  foreach pin $scan_pins {
    if {$loads > 1 && [string match scan_out* $pin]} {
      continue
    }
    lassign [dict get $scan_pin_xy $pin] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $scan_end_search} {
      dict lappend scan_candidates $pin [list $distance $name]
    }
  }
}
set scan_distances {}
foreach pin $scan_pins {
  set sorted [lsort -integer -index 0 [dict get $scan_candidates $pin]]
  if {![llength $sorted]} {
    error "scan_stitch: no flop to end a chain within [expr {3 * $scan_end_limit_um}] um of $pin"
  }
  dict set scan_candidates $pin $sorted
  lappend scan_distances {*}[lmap candidate $sorted { lindex $candidate 0 }]
}

# Match every pin to a flop of its own by augmenting paths, using only the
# candidates up to a given distance
proc scan_end_augment {pin threshold} {
  global scan_candidates scan_end_owner scan_end_visited
  foreach candidate [dict get $scan_candidates $pin] {
    lassign $candidate distance name
    if {$distance > $threshold} {
      break
    }
    if {[dict exists $scan_end_visited $name]} {
      continue
    }
    dict set scan_end_visited $name 1
    if {![dict exists $scan_end_owner $name] || [scan_end_augment [dict get $scan_end_owner $name] $threshold]} {
      dict set scan_end_owner $name $pin
      return 1
    }
  }
  return 0
}

proc scan_end_match {threshold} {
  global scan_pins scan_end_owner scan_end_visited
  set scan_end_owner [dict create]
  foreach pin $scan_pins {
    set scan_end_visited [dict create]
    if {![scan_end_augment $pin $threshold]} {
      return 0
    }
  }
  return 1
}

# Search for the least distance at which every pin gets its own end flop
set scan_distances [lsort -integer -unique $scan_distances]
set low 0
set high [expr {[llength $scan_distances] - 1}]
if {![scan_end_match [lindex $scan_distances $high]]} {
  error "scan_stitch: too few flops within [expr {3 * $scan_end_limit_um}] um of the scan pins to end every chain"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[scan_end_match [lindex $scan_distances $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
scan_end_match [lindex $scan_distances $low]
set scan_end_of [dict create]
dict for {name pin} $scan_end_owner {
  dict set scan_end_of $pin $name
}
puts "scan_stitch: chain ends matched to their pins within [format %.1f [expr {double([lindex $scan_distances $low]) / $scan_dbu}]] um"

# Distance along a serpentine over the die, in bands from the north edge
set scan_band_um 5.0
set scan_die [$scan_block getDieArea]
set scan_width [$scan_die xMax]
set scan_top [$scan_die yMax]
set scan_band [expr {round($scan_band_um * $scan_dbu)}]

proc scan_path_position {x y} {
  global scan_width scan_top scan_band
  set band [expr {($scan_top - $y) / $scan_band}]
  if {$band % 2 == 0} {
    return [expr {$band * $scan_width + $x}]
  }
  return [expr {$band * $scan_width + $scan_width - $x}]
}

# Group the units by clock branch along the serpentine. A unit is a flop, or
# a synchronizer with its stages in order.
set scan_groups [dict create]
dict for {name entry} $scan_flops {
  if {[lsearch -exact $scan_second_flops $name] >= 0 || [dict exists $scan_end_owner $name]} {
    continue
  }
  lassign $entry inst branch root edge x y
  set unit [list $name]
  if {[dict exists $scan_second_of $name]} {
    lappend unit [dict get $scan_second_of $name]
  }
  dict lappend scan_groups $branch [list [scan_path_position $x $y] $x $y $unit]
}

set scan_keyed {}
dict for {branch units} $scan_groups {
  set units [lsort -integer -index 0 $units]
  set median [lindex $units [expr {[llength $units] / 2}] 0]
  lappend scan_keyed [list $median $branch $units]
}
set scan_keyed [lsort -integer -index 0 $scan_keyed]
puts "scan_stitch: [llength $scan_keyed] clock branches"

# Cut the sequence into chain bodies of equal length, less the two end flops
# of each chain. A synchronizer stays whole, so a body may take one flop more.
set scan_body_total [expr {$scan_total - 2 * $scan_chain_count}]
set scan_chains {}
set chain {}
set flops_done 0
foreach entry $scan_keyed {
  lassign $entry median branch units
  foreach unit $units {
    set chain_index [llength $scan_chains]
    set target [expr {($chain_index + 1) * $scan_body_total / $scan_chain_count}]
    lappend chain [list $branch {*}[lrange $unit 1 3]]
    incr flops_done [llength [lindex $unit 3]]
    if {$flops_done >= $target && $chain_index < $scan_chain_count - 1} {
      lappend scan_chains $chain
      set chain {}
    }
  }
}
lappend scan_chains $chain

# Order each chain from its first end flop out through its body and back to
# its last. The runs of one branch stay whole, and the runs nearest the ends
# go first and last in turn.
set scan_ordered {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set ends {}
  foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set name [dict get $scan_end_of $pin]
    lassign [dict get $scan_flops $name] inst branch root edge x y
    lappend ends [list $branch $x $y [list $name]]
  }
  lassign $ends head tail
  lassign $head branch in_x in_y
  lassign $tail branch out_x out_y
  set pin_x [expr {($in_x + $out_x) / 2}]
  set pin_y [expr {($in_y + $out_y) / 2}]

  set runs {}
  set run {}
  set run_branch ""
  foreach unit [lindex $scan_chains $index] {
    set branch [lindex $unit 0]
    if {$branch ne $run_branch && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_branch $branch
    lappend run $unit
  }
  lappend runs $run

  set ranked {}
  foreach run $runs {
    set nearest inf
    foreach unit $run {
      lassign $unit branch x y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend ranked [list $nearest $run]
  }
  set ranked [lsort -real -index 0 $ranked]
  set outward {}
  set inward {}
  set rank 0
  foreach entry $ranked {
    if {$rank % 2 == 0} {
      lappend outward [lindex $entry 1]
    } else {
      set inward [linsert $inward 0 [lindex $entry 1]]
    }
    incr rank
  }

  # Enter each run from the end nearer the last position
  set here_x $in_x
  set here_y $in_y
  set ordered [list $head]
  foreach run [concat $outward $inward] {
    lassign [lindex $run 0] branch first_x first_y
    lassign [lindex $run end] branch last_x last_y
    if {abs($last_x - $here_x) + abs($last_y - $here_y) < abs($first_x - $here_x) + abs($first_y - $here_y)} {
      set run [lreverse $run]
    }

    # Keep falling-edge flops off the ends of a run, so that every branch
    # change lies between rising-edge flops and gets its latch
    if {[llength $run] > 2} {
      foreach {end inner} {0 1 end end-1} {
        set flop [lindex $run $end 3 0]
        if {[lindex [dict get $scan_flops $flop] 3] eq "fall"} {
          set moved [lindex $run $end]
          lset run $end [lindex $run $inner]
          lset run $inner $moved
        }
      }
    }
    foreach unit $run {
      lappend ordered $unit
    }
    lassign [lindex $run end] branch here_x here_y
  }
  lappend ordered $tail
  lappend scan_ordered $ordered
}

# Remove a cell whose outputs drive nothing any more, and then its drivers
# that are left without loads in turn
proc scan_remove_unloaded {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && ![llength [$net getBTerms]]} {
      if {$driver ne ""} {
        scan_remove_unloaded $driver
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Output net of a pin, made if the pin has none
proc scan_output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    $term connect $net
  }
  return $net
}

# Stitch SI to the previous element, with a lockup latch on the source's
# clock at every change of clock branch between rising-edge flops. A hop to
# or from a falling-edge flop has half a cycle of margin, and a latch ahead
# of one would race it. The scan output is gated with scan_mode, so that it
# stays 0 in function as in the RTL.
set scan_lockup [$scan_db findMaster $scan_lockup_master]
set scan_gate [$scan_db findMaster $scan_gate_master]
set scan_mode_net [[$scan_block findBTerm scan_mode] getNet]
set scan_rows {}
set scan_latches 0
set scan_half_cycle_hops 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_term [$scan_block findBTerm "scan_in\[$index\]"]
  set previous_net [$in_term getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
    $in_term connect $previous_net
  }
  set previous ""
  set position 0
  set polarity 0
  foreach unit [lindex $scan_ordered $index] {
    foreach name [lindex $unit 3] {
      lassign [dict get $scan_flops $name] inst branch root edge x y
      if {$previous ne ""} {
        lassign [dict get $scan_flops $previous] previous_inst previous_branch previous_root previous_edge previous_x previous_y
        if {$branch ne $previous_branch} {
          if {$edge eq "rise" && $previous_edge eq "rise"} {
            incr scan_latches
            set latch [odb::dbInst_create $scan_block $scan_lockup "scan_lockup_${index}_$position"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $scan_block "scan_lockup_${index}_${position}_q"]
            [$latch findITerm Q] connect $previous_net
            set latch_x [expr {($x + $previous_x) / 2}]
            set latch_y [expr {($y + $previous_y) / 2}]
            $latch setLocation $latch_x $latch_y
            $latch setPlacementStatus PLACED
            lappend scan_rows [list $index $position [$latch getName] $scan_lockup_master latch 0 $polarity $previous_branch $previous_root $latch_x $latch_y]
            incr position
          } else {
            incr scan_half_cycle_hops
          }
        }
      }
      [$inst findITerm SI] connect $previous_net
      lappend scan_rows [list $index $position $name [[$inst getMaster] getName] $edge 1 $polarity $branch $root $x $y]
      set polarity [expr {!$polarity}]
      incr position
      set previous_net [scan_output_net $inst QN]
      set previous $name
    }
  }

  set out_term [$scan_block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $scan_block "scan_out\[$index\]"]
    $out_term connect $out_net
  }
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      $term disconnect
      scan_remove_unloaded $driver
    }
  }
  set gate [odb::dbInst_create $scan_block $scan_gate "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [scan_pin_center "scan_out\[$index\]"] out_x out_y
  $gate setLocation $out_x [expr {$out_y - round(2.0 * $scan_dbu)}]
  $gate setPlacementStatus PLACED
}

# Check every flop once, and each synchronizer's first stage followed by its
# second in the same chain
set seen [dict create]
set lengths [lrepeat $scan_chain_count 0]
set row_count [llength $scan_rows]
for {set row_index 0} {$row_index < $row_count} {incr row_index} {
  lassign [lindex $scan_rows $row_index] index position name master edge
  if {$edge eq "latch"} {
    continue
  }
  if {[dict exists $seen $name]} {
    error "scan_stitch: $name is stitched twice"
  }
  dict set seen $name 1
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
  if {[dict exists $scan_second_of $name]} {
    lassign [lindex $scan_rows [expr {$row_index + 1}]] next_index next_position next_name
    if {$next_index != $index || $next_name ne [dict get $scan_second_of $name]} {
      error "scan_stitch: synchronizer stage $name is not followed by its second stage"
    }
  }
}
if {[dict size $seen] != $scan_total} {
  error "scan_stitch: [dict size $seen] of $scan_total flops stitched"
}

# Estimate the wire between elements, and measure each chain's first and
# last flop from its pins
set hop_wire 0
set pin_wire 0
set head_worst 0
set head_worst_chain 0
set tail_worst 0
set tail_worst_chain 0
for {set row_index 0} {$row_index < $row_count} {incr row_index} {
  lassign [lindex $scan_rows $row_index] index position name master edge inverting polarity branch root x y
  lassign [lindex $scan_rows [expr {$row_index + 1}]] next_index next_position next_name next_master next_edge next_inverting next_polarity next_branch next_root next_x next_y
  if {$position == 0} {
    lassign [scan_pin_center "scan_in\[$index\]"] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set pin_wire [expr {$pin_wire + $distance}]
    if {$distance > $head_worst} {
      set head_worst $distance
      set head_worst_chain $index
    }
  }
  if {$next_index eq $index} {
    set hop_wire [expr {$hop_wire + abs($next_x - $x) + abs($next_y - $y)}]
  } else {
    lassign [scan_pin_center "scan_out\[$index\]"] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set pin_wire [expr {$pin_wire + $distance}]
    if {$distance > $tail_worst} {
      set tail_worst $distance
      set tail_worst_chain $index
    }
  }
}
set head_worst_um [expr {double($head_worst) / $scan_dbu}]
set tail_worst_um [expr {double($tail_worst) / $scan_dbu}]

# Summarize, then stop on missed targets
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
set file [open $scan_dir/scan_stitch.txt w]
puts $file "chains $scan_chain_count"
puts $file "scan_flops $scan_total"
puts $file "shortest_chain $shortest"
puts $file "longest_chain $longest"
puts $file "imbalance_pct [format %.2f $imbalance]"
puts $file "lockup_latches $scan_latches"
puts $file "half_cycle_hops $scan_half_cycle_hops"
puts $file "clock_branches [llength $scan_keyed]"
puts $file "synchronizers [dict size $scan_second_of]"
puts $file "hop_wire_um [format %.0f [expr {double($hop_wire) / $scan_dbu}]]"
puts $file "pin_wire_um [format %.0f [expr {double($pin_wire) / $scan_dbu}]]"
puts $file "end_limit_um [format %.1f $scan_end_limit_um]"
puts $file "farthest_head_um [format %.1f $head_worst_um] chain $head_worst_chain"
puts $file "farthest_tail_um [format %.1f $tail_worst_um] chain $tail_worst_chain"
close $file
puts "scan_stitch: $scan_chain_count chains of $shortest to $longest flops, imbalance [format %.2f $imbalance]%, $scan_latches lockup latches, $scan_half_cycle_hops half-cycle hops"
puts "scan_stitch: wire estimate [format %.0f [expr {double($hop_wire) / $scan_dbu}]] um between elements, [format %.0f [expr {double($pin_wire) / $scan_dbu}]] um to the pins"
puts "scan_stitch: farthest first flop [format %.1f $head_worst_um] um from scan_in\[$head_worst_chain\], farthest last flop [format %.1f $tail_worst_um] um from scan_out\[$tail_worst_chain\]"
if {$longest > $scan_chain_limit || $imbalance > $scan_balance_pct} {
  error "scan_stitch: chains miss the targets (at most $scan_chain_limit flops, within $scan_balance_pct%)"
}
if {max($head_worst_um, $tail_worst_um) > $scan_end_limit_um} {
  error "scan_stitch: a chain ends more than $scan_end_limit_um um from its scan pin"
}

# Connect the supplies of the new cells
global_connect

# Write the chain list, scan input side first, and the cells left out
set file [open $scan_dir/scan_chains.tsv w]
puts $file "# Scan chains, written by flow/scan_stitch.tcl"
puts $file "# polarity: 1 where the element holds the complement of the bit that entered at scan_in"
puts $file [join {chain position instance master edge inverting polarity branch domain x_um y_um} \t]
foreach row $scan_rows {
  lassign $row index position name master edge inverting polarity branch root x y
  puts $file [join [list $index $position $name $master $edge $inverting $polarity $branch $root \
    [format %.3f [expr {double($x) / $scan_dbu}]] [format %.3f [expr {double($y) / $scan_dbu}]]] \t]
}
close $file

set file [open $scan_dir/scan_nonscan.tsv w]
puts $file "# Sequential cells outside the scan chains, written by flow/scan_stitch.tcl"
puts $file [join {instance master reason} \t]
foreach entry $scan_nonscan {
  puts $file [join $entry \t]
}
close $file

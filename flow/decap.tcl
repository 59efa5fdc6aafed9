set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(DECAP_CELL)]
set decap_width [$master getWidth]
set pitch [expr {round($::env(DECAP_PITCH) * $dbu)}]
# the placer's site grid starts at the core, also in rows cut short beside a macro
set origin [[$block getCoreArea] xMin]

# The partial blockages beside the pin edges have done their work in global placement, and the legalizer
# has kept them empty. They are removed, and their rows take decap at a closer pitch, because the windows
# beside a pin edge find little free room anywhere else.
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
puts "decap: [llength $strips] partial blockages removed"
set strip_pitch [expr {round($::env(DECAP_STRIP_PITCH) * $dbu)}]

# what the rows already hold: cells, srams with their halos, and blockages
set taken [dict create]
set rows [$block getRows]
set row_bottoms [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
set row_height [[[lindex $rows 0] getSite] getHeight]
proc add_taken {x_low y_low x_high y_high} {
  upvar taken taken row_bottoms row_bottoms row_height row_height
  foreach bottom $row_bottoms {
    if {$bottom + $row_height > $y_low && $bottom < $y_high} {
      dict lappend taken $bottom [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set margin [expr {max([$halo xMin], [$halo yMin])}]
    add_taken [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  } elseif {[[$inst getMaster] isBlock]} {
    add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# soft blockages (the macro placer leaves some around the srams) bind only global placement
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# one decap cell in each stretch of a row, in the first free gap; the stretches shift from row to row
# so that no window lines up with their edges
set count 0
set missed 0
set row_index 0
foreach row $rows {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
  set spans {}
  foreach strip $strips {
    lassign $strip x_low y_low x_high y_high
    if {$y_low < [$box yMax] && $y_high > [$box yMin] && $x_low < [$box xMax] && $x_high > [$box xMin]} {
      lappend spans [list [expr {max($x_low, [$box xMin])}] [expr {min($x_high, [$box xMax])}] $strip_pitch]
    }
  }
  lappend spans [list [$box xMin] [$box xMax] $pitch]
  foreach span $spans {
    lassign $span span_low span_high span_pitch
    set shift [expr {($row_index * 7 % 11) * $span_pitch / 11}]
    for {set start [expr {$span_low - $shift}]} {$start < $span_high} {incr start $span_pitch} {
      set x [expr {max($start, $span_low)}]
      set end [expr {min($start + $span_pitch, $span_high)}]
      set placed 0
      while {$x + $decap_width <= $end} {
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        set blocker ""
        foreach interval $intervals {
          lassign $interval low high
          if {$low < $x + $decap_width && $high > $x} {
            set blocker $high
            break
          }
          if {$low >= $x + $decap_width} {
            break
          }
        }
        if {$blocker eq ""} {
          if {$x + $decap_width > $end} {
            break
          }
          set inst [odb::dbInst_create $block $master decap_[incr count]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus PLACED
          set intervals [lsort -integer -index 0 [concat $intervals [list [list $x [expr {$x + $decap_width}]]]]]
          dict lappend taken [$box yMin] [list $x [expr {$x + $decap_width}]]
          set placed 1
          break
        }
        set x $blocker
      }
      if {!$placed && $span_pitch == $pitch && $end - max($start, $span_low) >= $pitch / 2} {
        incr missed
      }
    }
  }
  incr row_index
}
puts "decap: $count cells of $::env(DECAP_CELL), $missed stretches full"

# Windows whose stretches the placement left mostly full, such as those at the clock trunk's taps, can
# stay under the share. Every free gap in their bins then takes decap. Bins and windows are those of
# the final check, with half a point of margin.
set bin [expr {20 * $dbu}]
set target [expr {$::env(DECAP_MIN_SHARE) + 0.005}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin])}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlap {x_low y_low x_high y_high box} {
  lassign $box box_x_low box_y_low box_x_high box_y_high
  set dx [expr {min($x_high, $box_x_high) - max($x_low, $box_x_low)}]
  set dy [expr {min($y_high, $box_y_high) - max($y_low, $box_y_low)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set row_area [dict create]
foreach row $rows {
  set box [$row getBBox]
  for {set x [expr {([$box xMin] / $bin) * $bin}]} {$x < [$box xMax]} {incr x $bin} {
    set x_low [expr {max($x, [$box xMin])}]
    set x_high [expr {min($x + $bin, [$box xMax])}]
    set area [expr {double($x_high - $x_low) * $row_height}]
    foreach keep_out $keep_outs {
      set area [expr {$area - [overlap $x_low [$box yMin] $x_high [$box yMax] $keep_out]}]
    }
    if {$area > 0} {
      dict incr row_area "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]" [expr {round($area)}]
    }
  }
}
set decap_area [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict incr decap_area "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [expr {[$box dx] * [$box dy]}]
  }
}
set core [$block getCoreArea]
set full_window [expr {100.0 * 100.0 * $dbu * $dbu}]
set short_bins [dict create]
for {set i 0} {$i + 5 <= [$core xMax] / $bin + 1} {incr i} {
  for {set j 0} {$j + 5 <= [$core yMax] / $bin + 1} {incr j} {
    set rows_here 0.0
    set decap_here 0.0
    for {set a $i} {$a < $i + 5} {incr a} {
      for {set b $j} {$b < $j + 5} {incr b} {
        if {[dict exists $row_area $a,$b]} {
          set rows_here [expr {$rows_here + [dict get $row_area $a,$b]}]
        }
        if {[dict exists $decap_area $a,$b]} {
          set decap_here [expr {$decap_here + [dict get $decap_area $a,$b]}]
        }
      }
    }
    if {$rows_here >= $::env(DECAP_WINDOW_ROWS) * $full_window && $decap_here < $target * $rows_here} {
      for {set a $i} {$a < $i + 5} {incr a} {
        for {set b $j} {$b < $j + 5} {incr b} {
          dict set short_bins $a,$b 1
        }
      }
    }
  }
}

set added 0
foreach row $rows {
  set box [$row getBBox]
  set y_bin [expr {[$box yMin] / $bin}]
  set site_width [[$row getSite] getWidth]
  set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
  lappend intervals [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach interval $intervals {
    lassign $interval low high
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    while {$x + $decap_width <= min($low, [$box xMax])} {
      if {[dict exists $short_bins [expr {$x / $bin}],$y_bin]} {
        set inst [odb::dbInst_create $block $master decap_top_[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
      }
      incr x $decap_width
    }
    set x [expr {max($x, $high)}]
  }
}
global_connect
puts "decap: [dict size $short_bins] bins of windows under [format %.1f [expr {100.0 * $target}]] %, $added more cells there"

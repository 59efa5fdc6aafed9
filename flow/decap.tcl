set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(DECAP_CELL)]
set decap_width [$master getWidth]
set pitch [expr {round($::env(DECAP_PITCH) * $dbu)}]
# the placer's site grid starts at the core, also in rows cut short beside a macro
set origin [[$block getCoreArea] xMin]

# Decap goes in twice. Before the clock tree, one cell in each stretch of every row is placed and fixed,
# so that the tree's buffers, pads and gates and the repairs cannot fill a window first. After the global
# route, windows that are still short take decap in every free gap.
set stage $::decap_stage
if {$stage ni {reserve complete}} {
  error "decap: no stage named $stage"
}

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
# soft blockages (the macro placer leaves some around the srams) bind only global placement, and the
# partial ones beside the pin edges are removed below
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  add_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

if {$stage eq "reserve"} {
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
  global_connect
  return
}

# Windows whose stretches the placement left mostly full, such as those at the clock trunk's taps, can
# stay under the share. Every free gap in their bins then takes decap. Windows are those of the decap
# check (100 um, moved in steps of 10 um), with a point of margin for the decap that the eco removes.
set bin [expr {10 * $dbu}]
set span [expr {100 / 10}]
set target [expr {$::env(DECAP_MIN_SHARE) + 0.01}]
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

set core [$block getCoreArea]
set bins_x [expr {[$core xMax] / $bin + 1}]
set bins_y [expr {[$core yMax] / $bin + 1}]
array unset row_area
array unset decap_area
foreach row $rows {
  set box [$row getBBox]
  set y_bin [expr {[$box yMin] / $bin}]
  for {set x [expr {([$box xMin] / $bin) * $bin}]} {$x < [$box xMax]} {incr x $bin} {
    set x_low [expr {max($x, [$box xMin])}]
    set x_high [expr {min($x + $bin, [$box xMax])}]
    set area [expr {double($x_high - $x_low) * $row_height}]
    foreach keep_out $keep_outs {
      set area [expr {$area - [overlap $x_low [$box yMin] $x_high [$box yMax] $keep_out]}]
    }
    if {$area > 0} {
      set key [expr {$x / $bin}],$y_bin
      set row_area($key) [expr {([info exists row_area($key)] ? $row_area($key) : 0.0) + $area}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    set decap_area($key) [expr {([info exists decap_area($key)] ? $decap_area($key) : 0.0) + double([$box dx]) * [$box dy]}]
  }
}

# sums over the bins below and left of each corner, so that every window is four lookups
for {set i 0} {$i <= $bins_x} {incr i} {
  set row_sum(0,$i) 0.0
  set decap_sum(0,$i) 0.0
}
for {set j 1} {$j <= $bins_y} {incr j} {
  set row_line 0.0
  set decap_line 0.0
  set row_sum($j,0) 0.0
  set decap_sum($j,0) 0.0
  for {set i 1} {$i <= $bins_x} {incr i} {
    set key [expr {$i - 1}],[expr {$j - 1}]
    if {[info exists row_area($key)]} {
      set row_line [expr {$row_line + $row_area($key)}]
    }
    if {[info exists decap_area($key)]} {
      set decap_line [expr {$decap_line + $decap_area($key)}]
    }
    set row_sum($j,$i) [expr {$row_sum([expr {$j - 1}],$i) + $row_line}]
    set decap_sum($j,$i) [expr {$decap_sum([expr {$j - 1}],$i) + $decap_line}]
  }
}
set full_window [expr {100.0 * 100.0 * $dbu * $dbu}]
array unset short_bins
set short_windows 0
for {set i 0} {$i + $span <= $bins_x} {incr i} {
  for {set j 0} {$j + $span <= $bins_y} {incr j} {
    set i1 [expr {$i + $span}]
    set j1 [expr {$j + $span}]
    set rows_here [expr {$row_sum($j1,$i1) - $row_sum($j,$i1) - $row_sum($j1,$i) + $row_sum($j,$i)}]
    if {$rows_here < $::env(DECAP_WINDOW_ROWS) * $full_window} {
      continue
    }
    set decap_here [expr {$decap_sum($j1,$i1) - $decap_sum($j,$i1) - $decap_sum($j1,$i) + $decap_sum($j,$i)}]
    if {$decap_here < $target * $rows_here} {
      incr short_windows
      for {set a $i} {$a < $i1} {incr a} {
        for {set b $j} {$b < $j1} {incr b} {
          set short_bins($a,$b) 1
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
      if {[info exists short_bins([expr {$x / $bin}],$y_bin)]} {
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
puts "decap: $short_windows windows under [format %.1f [expr {100.0 * $target}]] %, $added more cells in their [array size short_bins] bins"

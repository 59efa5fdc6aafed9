if {[catch {read_db $::env(FINAL_CHECK_INPUT)} message]} {
  puts "MISS cannot read the final database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set misses {}

# rows outside the srams, their halos and the hard keep-outs, in bins of 20 um
set bin [expr {20 * $dbu}]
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
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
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
set samples {}
set row_index 0
foreach row [$block getRows] {
  incr row_index
  set box [$row getBBox]
  for {set x [expr {([$box xMin] / $bin) * $bin}]} {$x < [$box xMax]} {incr x $bin} {
    set x_low [expr {max($x, [$box xMin])}]
    set x_high [expr {min($x + $bin, [$box xMax])}]
    set area [overlap $x_low [$box yMin] $x_high [$box yMax] [list $x_low [$box yMin] $x_high [$box yMax]]]
    foreach keep_out $keep_outs {
      set area [expr {$area - [overlap $x_low [$box yMin] $x_high [$box yMax] $keep_out]}]
    }
    if {$area > 0} {
      dict incr row_area "[expr {$x / $bin}],[expr {[$box yMin] / $bin}]" [expr {round($area)}]
      if {$row_index % 4 == 0} {
        lappend samples [list [expr {($x_low + $x_high) / 2}] [$box yMin]]
      }
    }
  }
}

# decap area over row area in every window of 100 x 100 um, moved in steps of one bin
set decap_area [dict create]
set decap_total 0.0
set groups [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[regexp -nocase {decap} [[$inst getMaster] getName]]} {
    set area [expr {double([$box dx]) * [$box dy]}]
    dict incr decap_area "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [expr {round($area)}]
    set decap_total [expr {$decap_total + $area}]
  } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x_low y_low x_high y_high
      dict set groups $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set bins_x [expr {[$core xMax] / $bin + 1}]
set bins_y [expr {[$core yMax] / $bin + 1}]
set worst 1.0
set worst_place {}
set windows 0
set short 0
set full_window [expr {100.0 * 100.0 * $dbu * $dbu}]
for {set i 0} {$i + 5 <= $bins_x} {incr i} {
  for {set j 0} {$j + 5 <= $bins_y} {incr j} {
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
    if {$rows_here < $::env(DECAP_WINDOW_ROWS) * $full_window} {
      continue
    }
    incr windows
    set share [expr {$decap_here / $rows_here}]
    if {$share < $::env(DECAP_MIN_SHARE)} {
      incr short
    }
    if {$share < $worst} {
      set worst $share
      set worst_place [list [expr {$i * 20}] [expr {$j * 20}]]
    }
  }
}
set total_rows [tcl::mathop::+ 0.0 {*}[dict values $row_area]]
puts [format "final_checks: decap %.0f um2, %.2f %% of the row area; lowest window %.2f %% at %s um, %d of %d windows under %.1f %%" \
  [expr {$decap_total / $dbu / $dbu}] [expr {100.0 * $decap_total / $total_rows}] [expr {100.0 * $worst}] $worst_place \
  $short $windows [expr {100.0 * $::env(DECAP_MIN_SHARE)}]]
if {$short > 0} {
  lappend misses "$short windows of logic hold under [expr {100.0 * $::env(DECAP_MIN_SHARE)}] % decap"
}

# the farthest row site from the far corner of a spare group's outline, on every fourth row
# This is a quick look after the route that takes every group as it stands; check-spares judges whole groups.
set farthest 0.0
set farthest_place {}
foreach sample $samples {
  lassign $sample x y
  set nearest inf
  dict for {group box} $groups {
    lassign $box x_low y_low x_high y_high
    set distance [expr {hypot(max(abs($x - $x_low), abs($x - $x_high)), max(abs($y - $y_low), abs($y - $y_high)))}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_place [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
set farthest [expr {$farthest / $dbu}]
puts [format "final_checks: %d spare groups, farthest row site %.1f um from a group's outline, at %s um" \
  [dict size $groups] $farthest $farthest_place]
if {[dict size $groups] == 0 || $farthest > $::env(SPARE_REACH)} {
  lappend misses [format "a row site lies %.1f um from the nearest spare group's outline" $farthest]
}

# spares stay off the scan chains
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match spare_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        lappend misses "spare [$inst getName] is wired to [$net getName]"
      }
    }
  }
}

# a net named as an instance loses its wires in a SPEF reader, which takes its nodes for the instance's pins
set named_alike {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend named_alike [$net getName]
  }
}
if {[llength $named_alike] > 0} {
  lappend misses "[llength $named_alike] nets carry the name of an instance, such as [lindex $named_alike 0]"
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "final_checks: decap and spare targets met"
exit 0

set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

# design
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
if {![info exists ::env(CHECK_INPUT)] || ![file readable $::env(CHECK_INPUT)]} {
  puts "MISS no readable database or DEF in CHECK_INPUT"
  exit 1
}
set input $::env(CHECK_INPUT)
if {[catch {
  if {[file extension $input] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
    if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
      set macros $::env(CHECK_MACROS)
    }
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    read_def $input
  } else {
    read_db $input
  }
} message] || [ord::get_db_block] eq "NULL"} {
  puts "MISS cannot read $input: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the rows' extent, which a DEF and a database give alike
set core_x0 inf
set core_y0 inf
set core_x1 -inf
set core_y1 -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
if {$core_x0 == inf} {
  puts "MISS the design has no rows"
  exit 1
}

set minimum_pct [expr {[info exists ::env(DECAP_MIN_PCT)] ? $::env(DECAP_MIN_PCT) : 4.0}]
set window [expr {100 * $dbu}]
set bin [expr {10 * $dbu}]
set columns [expr {int(ceil(double($core_x1 - $core_x0) / $bin))}]
set rows_of_bins [expr {int(ceil(double($core_y1 - $core_y0) / $bin))}]

# area of a box split over the bins that it covers
proc spread {name x0 y0 x1 y1} {
  global core_x0 core_y0 bin columns rows_of_bins
  upvar #0 $name grid
  set first_column [expr {max(0, ($x0 - $core_x0) / $bin)}]
  set last_column [expr {min($columns - 1, ($x1 - 1 - $core_x0) / $bin)}]
  set first_row [expr {max(0, ($y0 - $core_y0) / $bin)}]
  set last_row [expr {min($rows_of_bins - 1, ($y1 - 1 - $core_y0) / $bin)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bottom [expr {max($y0, $core_y0 + $row * $bin)}]
    set top [expr {min($y1, $core_y0 + ($row + 1) * $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {max($x0, $core_x0 + $column * $bin)}]
      set right [expr {min($x1, $core_x0 + ($column + 1) * $bin)}]
      if {$right > $left && $top > $bottom} {
        set key "$column,$row"
        set grid($key) [expr {[info exists grid($key)] ? $grid($key) + double($right - $left) * ($top - $bottom) : double($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

# keep-outs: macros with their halos, and hard blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set across 0
  set along 0
  if {$halo ne "NULL"} {
    set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    set x_halo [expr {max([$halo xMin], [$halo xMax])}]
    set y_halo [expr {max([$halo yMin], [$halo yMax])}]
    set across [expr {$turned ? $y_halo : $x_halo}]
    set along [expr {$turned ? $x_halo : $y_halo}]
  }
  lappend keep_outs [list [expr {[$box xMin] - $across}] [expr {[$box yMin] - $along}] \
    [expr {[$box xMax] + $across}] [expr {[$box yMax] + $along}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free row area: each row less the keep-outs that meet it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} {
      continue
    }
    set remaining {}
    foreach piece $pieces {
      lassign $piece left right
      if {$kx1 <= $left || $kx0 >= $right} {
        lappend remaining $piece
        continue
      }
      if {$kx0 > $left} {
        lappend remaining [list $left $kx0]
      }
      if {$kx1 < $right} {
        lappend remaining [list $kx1 $right]
      }
    }
    set pieces $remaining
  }
  foreach piece $pieces {
    lassign $piece left right
    spread row_bins $left [$box yMin] $right [$box yMax]
    set row_area [expr {$row_area + double($right - $left) * [$box dy]}]
  }
}

# decap cells, by the kit's name
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    miss "decap [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  spread decap_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr decap_count
  set decap_area [expr {$decap_area + double([$box getDX]) * [$box getDY]}]
}
if {$row_area == 0} {
  puts "MISS the design has no free row area"
  exit 1
}
puts [format "decap cells: %d, %.0f um2, %.2f%% of %.0f um2 free row area" \
  $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $row_area}] [expr {$row_area / $dbu / $dbu}]]
if {$decap_count == 0} {
  miss "no decap cell (sg13g2_decap_*) is placed"
}

# windows of 100 x 100 um at steps of one bin
# a window holds logic when at least half of its area is free row area
set span [expr {$window / $bin}]
set results {}
set skipped 0
for {set row 0} {$row + $span <= $rows_of_bins} {incr row} {
  for {set column 0} {$column + $span <= $columns} {incr column} {
    set rows_in 0.0
    set decap_in 0.0
    for {set j $row} {$j < $row + $span} {incr j} {
      for {set i $column} {$i < $column + $span} {incr i} {
        if {[info exists row_bins($i,$j)]} {
          set rows_in [expr {$rows_in + $row_bins($i,$j)}]
        }
        if {[info exists decap_bins($i,$j)]} {
          set decap_in [expr {$decap_in + $decap_bins($i,$j)}]
        }
      }
    }
    if {$rows_in < 0.5 * $window * $window} {
      incr skipped
      continue
    }
    lappend results [list [expr {100.0 * $decap_in / $rows_in}] $column $row $rows_in]
  }
}
if {[llength $results] == 0} {
  puts "MISS no window holds logic"
  exit 1
}
set results [lsort -real -index 0 $results]
set below 0
foreach result $results {
  if {[lindex $result 0] < $minimum_pct} {
    incr below
  }
}
puts "windows of 100 um at 10 um steps: [llength $results] hold logic, $skipped do not, $below under $minimum_pct%"
foreach result [lrange $results 0 4] {
  lassign $result pct column row rows_in
  set x [expr {($core_x0 + $column * $bin) / double($dbu)}]
  set y [expr {($core_y0 + $row * $bin) / double($dbu)}]
  puts [format "  window at (%.0f, %.0f) um: decap %.2f%% of %.0f um2 of rows" $x $y $pct [expr {$rows_in / $dbu / $dbu}]]
}
if {$below > 0} {
  miss [format "%d windows hold less than %s%% decap, the worst %.2f%%" $below $minimum_pct [lindex $results 0 0]]
}

if {$misses > 0} {
  puts "check_decap: $misses misses"
  exit 1
}
puts "check_decap: every window of logic holds at least $minimum_pct% decap"
exit 0

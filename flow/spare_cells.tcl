set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach $::env(SPARE_GRID_REACH)

# logic regions between the bank columns, and the height of the rows
set columns {}
set column_banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank} [$inst getName]]} {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    dict lappend column_banks [lindex $columns end] [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set edges [list [$core xMin]]
foreach column [lsort -integer -index 0 -unique $columns] {
  lappend edges {*}$column
}
lappend edges [$core xMax]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]

# regions: the full height between the columns, and the empty slots of a column that holds fewer
# banks than the others
set areas {}
foreach {low high} $edges {
  lappend areas [list $low $high $rows_bottom $rows_top]
}
set full_column [tcl::mathfunc::max {*}[lmap {column stack} $column_banks {llength $stack}]]
foreach column [lsort -integer -index 0 -unique $columns] {
  set stack [lsort -integer -index 0 [dict get $column_banks $column]]
  if {[llength $stack] == $full_column} {
    continue
  }
  set bottom $rows_bottom
  foreach bank [concat $stack [list [list $rows_top $rows_top]]] {
    lappend areas [list {*}$column $bottom [lindex $bank 0]]
    set bottom [lindex $bank 1]
  }
}

# a grid of groups in each region, spaced so that every row site is within reach of one
# the pitch keeps a fifth of the reach in hand for the width of a group and the legalizer
set points {}
foreach area $areas {
  lassign $area low high bottom top
  set width [expr {double($high - $low) / $dbu}]
  set height [expr {double($top - $bottom) / $dbu}]
  if {$width < $::env(LOGIC_REGION_MIN) || $height < $::env(LOGIC_REGION_MIN)} {
    continue
  }
  set columns_here [expr {int(ceil($width / $reach))}]
  set half_x [expr {$width / $columns_here / 2.0}]
  set pitch_y [expr {2.0 * sqrt(0.64 * $reach * $reach - $half_x * $half_x)}]
  set rows_here [expr {int(ceil($height / $pitch_y))}]
  for {set i 0} {$i < $columns_here} {incr i} {
    for {set j 0} {$j < $rows_here} {incr j} {
      lappend points [list [expr {double($low) / $dbu + (2 * $i + 1) * $half_x}] \
        [expr {double($bottom) / $dbu + ($j + 0.5) * $height / $rows_here}]]
    }
  }
}

# A macro other than a bank in an empty slot, such as the carrier table, takes a group at each corner
# outside its halo, because the groups planned on it are legalized away and the corridors at its ends
# would be out of reach.
set group_width 0.0
foreach master_name [concat sg13g2_tielo sg13g2_tiehi $::env(SPARE_CELLS)] {
  set group_width [expr {$group_width + double([[$db findMaster $master_name] getWidth]) / $dbu}]
}
set slot_areas [lrange $areas [expr {[llength $edges] / 2}] end]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [regexp {gen_bank} [$inst getName]] || [$inst getHalo] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $slot_areas {
    lassign $area low high bottom top
    if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      set margin [expr {double(max([[$inst getHalo] xMin], [[$inst getHalo] yMin])) / $dbu}]
      set west [expr {double([$box xMin]) / $dbu - $margin - $group_width}]
      set east [expr {double([$box xMax]) / $dbu + $margin}]
      set south [expr {double([$box yMin]) / $dbu}]
      set north [expr {double([$box yMax]) / $dbu - double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
      lappend points [list $west $south] [list $east $south] [list $west $north] [list $east $north]
    }
  }
}

# A group planned inside a placement region may be legalized out of it and spread along a row
# outside, which left the region's corner out of reach (460-full-7). Such a group stays, and two more
# stand just outside the region's west and east sides at its height.
set regions [expr {[info exists ::env(PLACEMENT_REGIONS)] ? $::env(PLACEMENT_REGIONS) : {}}]
set side_points {}
foreach point $points {
  lassign $point x y
  foreach {name pattern x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      foreach side [list [list [expr {$x0 - $group_width - 2.0}] $y] [list [expr {$x1 + 2.0}] $y]] {
        if {$side ni $side_points} {
          lappend side_points $side
        }
      }
      puts [format "spare_cells: a group planned at (%.1f, %.1f) um in region %s gains two beside the region" $x $y $name]
    }
  }
}
lappend points {*}$side_points

# each group: the gates, a flop and a buffer, every input tied
set group 0
set fixed {}
foreach point $points {
  lassign $point x y
  incr group
  set low_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  set offset 0.0
  foreach master_name [concat sg13g2_tielo sg13g2_tiehi $::env(SPARE_CELLS)] {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_[llength [$block getInsts]]]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + double([$master getWidth]) / $dbu}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$master_name eq "sg13g2_tielo" && $pin eq "L_LO"} {
        $iterm connect $low_net
      } elseif {$master_name eq "sg13g2_tiehi" && $pin eq "L_HI"} {
        $iterm connect $high_net
      } elseif {[$iterm isInputSignal] && $pin eq "RESET_B"} {
        $iterm connect $high_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    if {![$master isSequential]} {
      lappend fixed $inst
    }
  }
}

# the flop stays free, because a held flop stops later clock steps
detailed_placement
foreach inst $fixed {
  $inst setDoNotTouch 1
}
global_connect
puts "spare_cells: $group groups of [llength $::env(SPARE_CELLS)] cells"

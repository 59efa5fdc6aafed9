set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# banks stand on the rows, between the supply bars
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set rows_y [expr {double($rows_bottom) / $dbu}]
set rows_height [expr {double($rows_top - $rows_bottom) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# odb keeps a halo as a box in the master's frame, so a halo is alike on opposite sides
proc set_halo {inst side_x side_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getHalo]
  if {$box ne "NULL"} {
    odb::dbBox_destroy $box
  }
  if {[$inst getOrient] in {R90 R270}} {
    lassign [list $side_y $side_x] side_x side_y
  }
  set x [expr {round($side_x * $dbu)}]
  set y [expr {round($side_y * $dbu)}]
  odb::dbBox_create $inst $x $y $x $y
}

proc keep_out {x_low y_low x_high y_high {max_density 0}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x_low $y_low $x_high $y_high]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# srams by master, and the column and row of each bank in the grid of four columns and three rows
set bank_master [$db findMaster [setting BANK_MASTER RM_IHPSG13_1P_2048x64_c2_bm_bist]]
set table_master [$db findMaster [setting TABLE_MASTER RM_IHPSG13_1P_1024x64_c2_bm_bist]]
set slots [setting BANK_SLOTS {1 0 2 0 1 1 2 1 1 2 2 2 3 0 4 0 3 1 4 1 3 2 4 2}]
set numbers {}
for {set number 0} {$number < [llength $slots] / 2} {incr number} {
  lappend numbers $number
}
set banks [dict create]
set tables {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
      error "macros: no bank number in [$inst getName]"
    }
    dict set banks $number $inst
  } elseif {[$inst getMaster] eq $table_master} {
    lappend tables $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne $numbers || [llength $tables] != 1} {
  error "macros: expected banks 0 to [lindex $numbers end] and one carrier table"
}
set bank_width [expr {double([$bank_master getHeight]) / $dbu}]
set bank_height [expr {double([$bank_master getWidth]) / $dbu}]
set table_width [expr {double([$table_master getHeight]) / $dbu}]
set table_height [expr {double([$table_master getWidth]) / $dbu}]

# logic regions share the width left by the srams as the plan has them (for popa_rcr 490, 160, 160
# and 70 um); the table takes its column out of the west region's share where it stands there
set halo $::env(MACRO_HALO)
set column_width [expr {$bank_width + 2 * $halo}]
set table_place [setting TABLE_PLACE west]
set planned [setting REGION_SHARES {west 490 channel_1 160 channel_2 160 east 70}]
set table_column [expr {$table_place eq "west" ? $table_width + $halo : 0.0}]
set free_width [expr {$core_width - 4 * $column_width - $table_column}]
set shares [dict create]
dict for {region share} $planned {
  dict set shares $region [expr {$region eq "west" && $table_place eq "west" ? $share - $table_column : $share}]
}
set share_sum [tcl::mathop::+ {*}[dict values $shares]]
array set width {west 0.0 channel_1 0.0 channel_2 0.0 east 0.0}
dict for {region share} $shares {
  set width($region) [expr {$free_width * $share / $share_sum}]
}
if {$table_place eq "west"} {
  set width(west) [expr {$width(west) + $table_column}]
}

# column edges, west to east, at the halo boundaries
set column_x(1) [expr {$core_x + $width(west)}]
set column_x(2) [expr {$column_x(1) + $column_width + $width(channel_1)}]
set column_x(3) [expr {$column_x(2) + $column_width}]
set column_x(4) [expr {$column_x(3) + $column_width + $width(channel_2)}]
puts [format "macros: west column %.1f, channel 1 %.1f, channel 2 %.1f, east band %.1f um" \
  $width(west) $width(channel_1) $width(channel_2) $width(east)]

# banks: pair p is banks 2p and 2p+1, facing each other across a channel, one pair a row
# the outer rows stand flush with the supply bars and get no halo north and south, which pdngen would
# read as a cut through the bars, so blockages keep the rest of each corridor free
set row_y(0) $rows_y
set row_y(2) [expr {$rows_y + $rows_height - $bank_height}]
set row_y(1) [expr {$rows_y + round(($rows_height - $bank_height) / 2.0 / $row_height) * $row_height}]
set corridor [expr {max($row_y(1) - $row_y(0), $row_y(2) - $row_y(1)) - $bank_height}]
set row_halo [expr {ceil($corridor / 2 / 0.005) * 0.005}]
array set column_banks {1 {} 2 {} 3 {} 4 {}}
array set bank_row {}
dict for {number inst} $banks {
  lassign [lrange $slots [expr {2 * $number}] [expr {2 * $number + 1}]] column row
  set orient [expr {$column % 2 == 1 ? "R90" : "R270"}]
  set x [expr {$core_x + [snap [expr {$column_x($column) + $halo - $core_x}] $site_width]}]
  place_sram $inst $x $row_y($row) $orient
  set_halo $inst $halo [expr {$row == 1 ? $row_halo : 0}]
  set column_banks($column) [concat $column_banks($column) $inst]
  set bank_row($inst) $row
}

# carrier table in the south of the west column, flush with the core, pins east; or in the empty middle
# slot of column 1, at the set distance from the core's west edge, centred between the banks
set table [lindex $tables 0]
if {$table_place eq "west"} {
  place_sram $table $core_x $rows_y R90
} else {
  set table_x [expr {$core_x + [snap [setting TABLE_OFFSET 0] $site_width]}]
  set slot_low [expr {$row_y(0) + $bank_height}]
  set table_y [expr {$slot_low + round(($row_y(2) - $slot_low - $table_height) / 2.0 / $row_height) * $row_height}]
  place_sram $table $table_x $table_y R90
}
set_halo $table $halo 0

# corridors between srams stacked in neighbouring rows carry wires only, and so does half a corridor
# above the table
set halo_dbu [expr {round($halo * $dbu)}]
foreach column {1 2 3 4} {
  set stack [lsort -integer -index 1 [lmap inst $column_banks($column) {list $inst [[$inst getBBox] yMin]}]]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set lower_inst [lindex $stack $i-1 0]
    set upper_inst [lindex $stack $i 0]
    set lower [$lower_inst getBBox]
    set upper [$upper_inst getBBox]
    if {$bank_row($upper_inst) - $bank_row($lower_inst) == 1} {
      keep_out [expr {[$lower xMin] - $halo_dbu}] [$lower yMax] [expr {[$lower xMax] + $halo_dbu}] [$upper yMin]
    }
  }
}
set box [$table getBBox]
if {$table_place eq "west"} {
  keep_out [$box xMin] [$box yMax] [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + round($row_halo * $dbu)}]
} else {
  # the gaps between the table and the banks above and below it are corridors too
  set row_halo_dbu [expr {round($row_halo * $dbu)}]
  keep_out [expr {[$box xMin] - $halo_dbu}] [expr {round($slot_low * $dbu)}] [expr {[$box xMax] + $halo_dbu}] [$box yMin]
  keep_out [expr {[$box xMin] - $halo_dbu}] [$box yMax] [expr {[$box xMax] + $halo_dbu}] [expr {round($row_y(2) * $dbu)}]
}

# a bank beside an empty slot of its column keeps half a corridor free towards the slot, as the banks
# of the middle row do with their halo
foreach column {1 2 3 4} {
  foreach inst $column_banks($column) {
    set box [$inst getBBox]
    set row $bank_row($inst)
    set neighbours [lmap other $column_banks($column) {expr {$bank_row($other)}}]
    if {$row == 0 && 1 ni $neighbours} {
      keep_out [expr {[$box xMin] - $halo_dbu}] [$box yMax] [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + round($row_halo * $dbu)}]
    } elseif {$row == 2 && 1 ni $neighbours} {
      keep_out [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - round($row_halo * $dbu)}] [expr {[$box xMax] + $halo_dbu}] [$box yMin]
    }
  }
}

# a partial blockage beside every pin edge keeps global placement from packing it. The legalizer counts
# it as full, so the strip stays empty until decap.tcl removes it and fills it with decap.
set strip_width [expr {round(20.0 * $dbu)}]
set strip_density 50
foreach inst [concat [dict values $banks] $tables] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    set x_low [expr {[$box xMax] + $halo_dbu}]
    set x_high [expr {$x_low + $strip_width}]
  } else {
    set x_high [expr {[$box xMin] - $halo_dbu}]
    set x_low [expr {$x_high - $strip_width}]
  }
  keep_out $x_low [$box yMin] $x_high [$box yMax] $strip_density
}

# an illegal macro stops the flow here
foreach inst [concat [dict values $banks] $tables] {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] leaves the core"
  }
  if {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] || [$box yMin] % [[ord::get_db_tech] getManufacturingGrid]} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  foreach other [concat [dict values $banks] $tables] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

# the placeable utilization that this netlist will have, for the floorplan's derivation
set row_area 0.0
set hard_boxes {}
foreach inst [concat [dict values $banks] $tables] {
  set box [$inst getBBox]
  lappend hard_boxes [list [expr {[$box xMin] - $halo_dbu}] [$box yMin] [expr {[$box xMax] + $halo_dbu}] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach hard $hard_boxes {
    lassign $hard x_low y_low x_high y_high
    set dx [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
    set dy [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set row_area [expr {$row_area + $area}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$db findMaster [regsub {_df} [$master getName] {_sdf}]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set growth $::env(PLACEMENT_AREA_GROWTH)
puts [format "macros: rows outside the srams, halos and keep-outs %.0f um2; cells with scan flops %.0f um2 x %s = %.1f%% placeable" \
  [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $growth [expr {100.0 * $cell_area * $growth / $row_area}]]

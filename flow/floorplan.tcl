set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# standard-cell area with every flop at its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros($master) $inst
    continue
  }
  set twin [$db findMaster [regsub {_df} [$master getName] {_sdf}]]
  if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# macro sizes as placed, turned by 90 degrees
set bank_master [$db findMaster [setting BANK_MASTER RM_IHPSG13_1P_2048x64_c2_bm_bist]]
set table_master [$db findMaster [setting TABLE_MASTER RM_IHPSG13_1P_1024x64_c2_bm_bist]]
foreach master [list $bank_master $table_master] {
  if {$master eq "NULL" || ![info exists macros($master)]} {
    error "floorplan: the netlist lacks an SRAM of the plan"
  }
}
set bank_count [llength $macros($bank_master)]
set table_count [llength $macros($table_master)]
set planned_banks [expr {[llength [setting BANK_SLOTS {1 0 2 0 1 1 2 1 1 2 2 2 3 0 4 0 3 1 4 1 3 2 4 2}]] / 2}]
if {$bank_count != $planned_banks || $table_count != 1} {
  error "floorplan: expected $planned_banks banks and 1 carrier table, found $bank_count and $table_count"
}
set bank_width [expr {double([$bank_master getHeight]) / $dbu}]
set bank_height [expr {double([$bank_master getWidth]) / $dbu}]
set table_width [expr {double([$table_master getHeight]) / $dbu}]
set table_height [expr {double([$table_master getWidth]) / $dbu}]

# rows: three banks a column, with a corridor between stacked banks
set halo $::env(MACRO_HALO)
set corridor $::env(BANK_CORRIDOR)
set rows_height [snap_up [expr {3 * $bank_height + 2 * $corridor}] $row_height]
set bar_zone [snap_up $::env(SUPPLY_BAR_ZONE) $row_height]
set core_height [expr {$rows_height + 2 * $bar_zone}]

# width: the rows left over by four bank columns and the table must hold the cells at the target
set utilization [expr {$::env(PLACEABLE_UTILIZATION) / 100.0}]
set column_width [expr {$bank_width + 2 * $halo}]
set table_blocked [expr {($table_width + $halo) * ($table_height + $corridor / 2.0)}]
set growth $::env(PLACEMENT_AREA_GROWTH)
set placeable [expr {$cell_area * $growth / $utilization}]
set table_place [setting TABLE_PLACE west]
if {$table_place eq "west"} {
  set core_width [snap_up [expr {($placeable + $table_blocked) / $rows_height + 4 * $column_width}] $site_width]
} else {
  # the table stands in an empty bank slot, so the banks and the planned widths of the channels and
  # the band set the width, and the utilization follows from it
  set region_width [tcl::mathop::+ {*}[dict values [setting REGION_SHARES {}]]]
  set core_width [snap_up [expr {4 * $column_width + $region_width}] $site_width]
}

set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
set derived_die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

puts "floorplan: cell area with $flop_count scan flops [format %.0f $cell_area] um2"
puts "floorplan: placeable rows [format %.0f $cell_area] x $growth after placement / [format %.2f $utilization] = [format %.0f $placeable] um2"
puts "floorplan: rows 3 x [format %.2f $bank_height] + 2 x $corridor = [format %.2f $rows_height] um high, core [format %.2f $core_height] um with the supply bars"
if {$table_place eq "west"} {
  puts "floorplan: core width ([format %.0f $placeable] + [format %.0f $table_blocked]) / [format %.2f $rows_height] + 4 x [format %.2f $column_width] = [format %.2f $core_width] um"
} else {
  puts "floorplan: core width 4 x [format %.2f $column_width] + [format %.2f $region_width] of channels and band = [format %.2f $core_width] um"
}
puts "floorplan: this netlist would give a die of [format %.2f [lindex $derived_die 2]] x [format %.2f [lindex $derived_die 3]] um"

# The outline was fixed at the RTL freeze and is taken as committed (DIE_AREA, CORE_AREA), whatever
# the netlist gives; the figures above are for comparison only.
set die_area $::env(DIE_AREA)
set core_area $::env(CORE_AREA)
if {[llength $die_area] != 4 || [llength $core_area] != 4} {
  error "floorplan: DIE_AREA and CORE_AREA must each be four numbers"
}
set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]
set core_height [expr {[lindex $core_area 3] - [lindex $core_area 1]}]
if {abs($core_height - ($rows_height + 2 * $bar_zone)) > 0.001} {
  error "floorplan: the committed core is [format %.2f $core_height] um high, but the bank rows and supply bars need [format %.2f [expr {$rows_height + 2 * $bar_zone}]] um"
}
puts "floorplan: die [format %.2f [lindex $die_area 2]] x [format %.2f [lindex $die_area 3]] um (committed), aspect [format %.3f [expr {[lindex $die_area 2] / [lindex $die_area 3]}]]"

set region_count [expr {$table_place eq "west" ? 4 : [dict size [setting REGION_SHARES {}]]}]
set table_column [expr {$table_place eq "west" ? $table_width + $halo : 0.0}]
if {$core_width - 4 * $column_width - $table_column < $region_count * $::env(LOGIC_REGION_MIN)} {
  error "floorplan: the logic regions would be narrower than $::env(LOGIC_REGION_MIN) um"
}

initialize_floorplan -site [$site getName] -die_area $die_area -core_area $core_area

# no rows under the supply bars along the north and south edges
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] + round($bar_zone * $dbu) || [$box yMax] > [$core yMax] - round($bar_zone * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# six pins a rail, at a sixth, a half and five sixths of the width, on the ends of the nearest straps
set die [$block getDieArea]
set pin_depth [expr {round(10.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox yMin] == [$die yMin] \
          && [$sbox yMax] == [$die yMax]} {
        lappend straps $sbox
      }
    }
  }
  if {[llength $straps] < 3} {
    error "supply_pins: $net_name has [llength $straps] straps across the die"
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach share {1 3 5} {
    set target [expr {[$die xMin] + $share * [$die dx] / 6.0}]
    set nearest [lindex [lsort -real -index 0 [lmap sbox $straps {
      list [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2.0 - $target)}] $sbox
    }]] 0 1]
    set layer [$nearest getTechLayer]
    foreach {y_low y_high} [list [$die yMin] [expr {[$die yMin] + $pin_depth}] \
        [expr {[$die yMax] - $pin_depth}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$nearest xMin] $y_low [$nearest xMax] $y_high
      $bpin setPlacementStatus FIRM
    }
  }
}

# both rails, fed only from those pins
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS_DIR)/2_4_pdn_$net_name.rpt
}

source $::env(FLOW_DIR)/regions.tcl

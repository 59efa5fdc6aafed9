set block [ord::get_db_block]

# the tree is free again for the router's antenna repair, the trunk stays held
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match clock_root* [[$iterm getInst] getName]] \
        && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# spare groups and their tie nets join the global routes
global_route -start_incremental
source $::env(FLOW_DIR)/spare_cells.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt

set ::decap_stage complete
source $::env(FLOW_DIR)/decap.tcl

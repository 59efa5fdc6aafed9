source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

source $::env(FLOW_DIR)/extraction.tcl
set_cut_resistances
set eco_dir $::env(OBJECTS_DIR)/metal_eco
file mkdir $eco_dir

# the change of release 1.1, as pins that leave one net for another (instance, pin, old net, new net)
# The request and tag synchronizers take their reset pins from the tie cells of mbist_done_tag and
# mbist_done, a few microns away, and the done clear takes the inverted request that the state
# logic already has. The IDCODE's bits 28 and 29 trade their capture gates.
set changes {
  {_057824_ A_N _006049_ net4913}
  {u_mbist.u_sync_request.meta$_DFF_PP0_ RESET_B net10874 net1632}
  {u_mbist.u_sync_request.q$_DFF_PP0_ RESET_B net10874 net1632}
  {u_mbist.u_sync_tag.meta$_DFF_PP0_ RESET_B net10945 net1631}
  {u_mbist.u_sync_tag.q$_DFF_PP0_ RESET_B net10945 net1631}
  {_048304_ A u_tap.data_shift[29] u_tap.data_shift[30]}
  {_080840_ B u_tap.data_shift[28] u_tap.data_shift[29]}
  {_084137_ A2 u_tap.data_shift[29] u_tap.data_shift[28]}
  {_084137_ B1 u_tap.data_shift[30] u_tap.data_shift[29]}
  {u_tap.data_shift[28]$_DFFE_PN0P_ D _038631_ _038633_}
  {u_tap.data_shift[29]$_DFFE_PN0P_ D _038633_ _038631_}
}

# every pin must stand where release 1.0 has it, or the start is not release 1.0
set cells_before [llength [$block getInsts]]
set moves {}
foreach change $changes {
  lassign $change inst_name pin_name old_name new_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$block findNet [string map {[ \\[ ] \\]} $old_name]]
  set new_net [$block findNet [string map {[ \\[ ] \\]} $new_name]]
  if {$iterm eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL"} {
    error "metal eco: $inst_name/$pin_name, $old_name or $new_name not found"
  }
  if {[$iterm getNet] ne $old_net} {
    error "metal eco: $inst_name/$pin_name is on [[$iterm getNet] getName], not on $old_name"
  }
  lappend moves [list $iterm $old_net $new_net]
}

# the nets routed again stay below TopMetal1, which holds the supply pins and is kept as it was
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  if {$layer ne "TopMetal1"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# A net that loses a pin is routed anew, since its old wire still reaches that pin. A net that only
# gains pins keeps its wire and is joined to them.
set touched {}
set losing {}
foreach move $moves {
  lassign $move iterm old_net new_net
  $iterm disconnect
  $iterm connect $new_net
  lappend touched $old_net $new_net
  lappend losing $old_net
  puts "metal eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old_net getName] to [$new_net getName]"
}
set touched [lsort -unique $touched]
set losing [lsort -unique $losing]
puts "metal eco: nets that only gain pins: [lmap net $touched {expr {$net in $losing ? [continue] : [$net getName]}}]"
foreach net $losing {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $moves] pins moved, [llength $losing] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
puts "metal eco: $antenna_nets nets break the antenna rule"

# written before the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb

if {[llength [$block getInsts]] != $cells_before} {
  error "metal eco: the instance count changed from $cells_before to [llength [$block getInsts]]"
}
# TopMetal1 holds the supply pins and stays as it was, so no rerouted net may reach it
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "metal eco: [$net getName] has no wire after the route"
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isViaBox]} {
      continue
    } elseif {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] eq "TopMetal1"} {
      error "metal eco: [$net getName] was routed on TopMetal1"
    }
  }
}


# timing of the changed layout with the flow's constraints and the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
extract_nominal $eco_dir/nominal.spef
foreach {corner scale} $::env(CORNER_CAP_SCALE) {
  if {$corner in $::env(CORNERS)} {
    scale_spef $eco_dir/nominal.spef $scale $eco_dir/$corner.spef
    read_spef -corner $corner $eco_dir/$corner.spef
  }
}
foreach {delay scene} {max slow min fast} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] 0]
  puts [format "metal eco: worst %s slack %.3f ns at %s (%s)" $delay [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]] $scene]
}
foreach move $moves {
  lassign $move iterm old_net new_net
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "metal eco: %s setup %.3f hold %.3f ns" [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_check_types -max_slew -max_capacitance -violators

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/extraction.tcl
set_cut_resistances
set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir

# one extraction, read at each corner with that corner's capacitance
proc extract_corners {eco_dir} {
  extract_nominal $eco_dir/nominal.spef
  foreach {corner scale} $::env(CORNER_CAP_SCALE) {
    if {$corner in $::env(CORNERS)} {
      scale_spef $eco_dir/nominal.spef $scale $eco_dir/$corner.spef
      read_spef -corner $corner $eco_dir/$corner.spef
    }
  }
}

# ends under the margin at the fast corner, worst first
proc hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -scenes fast] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lsort -real -index 0 $ends]
}

proc setup_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -scenes slow] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lsort -real -index 0 $ends]
}

# the next stronger cell of the same function, four or else two times the drive
proc stronger_cell {inst} {
  if {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive]} {
    foreach factor {4 2} {
      set candidate [[ord::get_db] findMaster ${family}_[expr {$drive * $factor}]]
      if {$candidate ne "NULL" && [$candidate getName] ni $::env(DONT_USE_CELLS)} {
        return $candidate
      }
    }
  }
  return ""
}

# Long routes can leave a weak driver near the slew or capacitance limit, which the repair at global
# routing did not see. Each signal driver whose output switches slower than the set slew at the slow
# corner takes the stronger cell, or a buffer at its output where the library has none.
proc weak_drivers {} {
  set weak {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew < $::env(ECO_DRIVE_SLEW)} {
        continue
      }
      lappend weak [list $inst [stronger_cell $inst] $slew $net]
    }
  }

  # drivers over their capacitance limit at the slow corner, from the report itself
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -scenes slow -no_line_splits
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    if {[lsearch -exact -index 0 $weak $inst] >= 0} {
      continue
    }
    set iterm [$inst findITerm $port]
    set slew [get_property [get_pins $name/$port] slew_max]
    lappend weak [list $inst [stronger_cell $inst] $slew [$iterm getNet]]
  }
  return $weak
}

proc report_corners {label} {
  set hold [lindex [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay min -group_path_count 1 -scenes fast] {
    list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
  }]] 0]
  set setup [lindex [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay max -group_path_count 1 -scenes slow] {
    list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
  }]] 0]
  puts [format "eco: %s, hold %.3f ns at %s (fast), setup %.3f ns at %s (slow)" $label {*}$hold {*}$setup]
}

# the flow's constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
extract_corners $eco_dir
report_corners "routed database"

set margin $::env(ECO_HOLD_MARGIN)
set delay_cells $::env(ECO_HOLD_CELLS)
set setup_floor $::env(ECO_SETUP_FLOOR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set fill_masters $::env(FILL_CELLS)
set decap_master $::env(DECAP_CELL)
set added {}
set kept_back {}
set removed_decap 0
set written 0
for {set eco_round 1} {$eco_round <= $::env(ECO_ROUNDS)} {incr eco_round} {
  set ends {}
  foreach end [hold_ends $margin] {
    if {[lindex $end 1] ni $kept_back} {
      lappend ends $end
    }
  }
  puts "eco: round $eco_round, [llength $ends] ends under a hold slack of $margin ns"
  foreach end [lrange $ends 0 9] {
    puts [format "eco:   %.3f %s" {*}$end]
  }
  set late_ends [setup_ends $setup_margin]
  puts "eco: round $eco_round, [llength $late_ends] ends under a setup slack of $setup_margin ns"
  foreach end [lrange $late_ends 0 9] {
    puts [format "eco:   %.3f %s" {*}$end]
  }
  set weak [weak_drivers]
  puts "eco: round $eco_round, [llength $weak] drivers over an output slew of $::env(ECO_DRIVE_SLEW) ns or their capacitance limit"
  if {[llength $ends] == 0 && [llength $late_ends] == 0 && [llength $weak] == 0} {
    break
  }

  # fill cells make way for the new cells
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  puts "eco: $fillers fill cells removed"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Setup is repaired by sizing alone. On the worst path to each late end, a cell whose output
  # switches slower than the set slew takes the cell of four (or else two) times its drive. A resized
  # cell may move in the legalization below, so all its nets are routed again.
  set touched_nets {}
  set new_cells {}
  foreach end $late_ends {
    set path_end [lindex [find_timing_paths -to [get_pins [lindex $end 1]] -path_delay max -scenes slow] 0]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(ECO_RESIZE_SLEW)} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || $inst in $new_cells} {
        continue
      }
      set stronger [stronger_cell $inst]
      if {$stronger eq ""} {
        continue
      }
      puts [format "eco:   %s from %s to %s (slew %.2f ns)" [$inst getName] [[$inst getMaster] getName] \
        [$stronger getName] [get_property $pin slew_max]]
      $inst swapMaster $stronger
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend touched_nets [$iterm getNet]
        }
      }
    }
  }
  puts "eco: [llength $new_cells] cells resized for setup"

  foreach entry $weak {
    lassign $entry inst stronger slew net
    if {$inst in $new_cells} {
      continue
    }
    if {$stronger eq ""} {
      set number [llength $new_cells]
      set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_DRIVE_BUFFER) \
        -buffer_name eco_drive_$number -net_name eco_drive_net_$number]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      $buffer_inst setLocation {*}[$inst getLocation]
      $buffer_inst setPlacementStatus PLACED
      puts [format "eco:   %s (%s) drives through %s (slew %.2f ns)" [$inst getName] [[$inst getMaster] getName] \
        [$buffer_inst getName] $slew]
      lappend new_cells $buffer_inst
      lappend touched_nets $net [[$buffer_inst findITerm X] getNet]
      continue
    }
    puts [format "eco:   %s from %s to %s for its drive (slew %.2f ns)" [$inst getName] [[$inst getMaster] getName] \
      [$stronger getName] $slew]
    $inst swapMaster $stronger
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }

  # a delay cell at each end, longer ones for the ends that still miss, as long as setup keeps its margin
  for {set step 0} {$step < [llength $delay_cells] && [llength $ends] > 0} {incr step} {
    set cell [lindex $delay_cells $step]
    foreach end $ends {
      lassign $end slack pin_name
      set pin [get_pins -quiet $pin_name]
      set port [expr {$pin eq "" ? [get_ports $pin_name] : ""}]
      if {[get_property [expr {$pin eq "" ? $port : $pin}] slack_max] < $setup_floor} {
        lappend kept_back $pin_name
        continue
      }
      set number [llength $added]
      # an output port takes its delay cell on the whole net, at the port
      if {$port ne ""} {
        set bterm [$block findBTerm $pin_name]
        set old_net [$bterm getNet]
        if {[llength [$old_net getITerms]] != 1} {
          error "eco: $pin_name shares its net with other loads, so its delay cell would delay them too"
        }
        set buffer [insert_buffer -net [$old_net getName] -buffer_cell $cell \
          -buffer_name eco_hold_$number -net_name eco_hold_net_$number]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set found 1
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set old_net [[sta::sta_to_db_pin $pin] getNet]
        set buffer [insert_buffer -load_pins $pin -buffer_cell $cell \
          -buffer_name eco_hold_$number -net_name eco_hold_net_$number]
        # at the pin itself, because a macro's location is its corner, up to 780 um from the pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      }
      set inst [$block findInst [get_full_name $buffer]]
      if {!$found} {
        error "eco: $pin_name has no shape to place its delay cell at"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      lappend new_cells $inst
      lappend touched_nets $old_net [[$inst findITerm X] getNet]
    }
    set ends {}
    foreach end [hold_ends $margin] {
      if {[lindex $end 1] ni $kept_back} {
        lappend ends $end
      }
    }
    puts "eco: $cell, [llength $new_cells] delay cells, [llength $ends] ends still under $margin ns"
  }
  if {[llength $kept_back] > 0} {
    puts "eco: [llength [lsort -unique $kept_back]] ends left alone, because their setup slack is under $setup_floor ns:\
      [lrange [lsort -unique $kept_back] 0 9]"
  }
  if {[llength $new_cells] == 0} {
    filler_placement $fill_masters
    global_route -end_incremental
    break
  }

  # Decap cells next to a new cell give way, because the rows beside the pin edges are full and
  # the legalizer would carry the cell hundreds of microns away otherwise.
  set clearance [expr {round($::env(ECO_DECAP_CLEARANCE) * $dbu)}]
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne $decap_master} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      if {abs($other_x - $x) <= $clearance && abs($other_y - $y) <= $clearance} {
        odb::dbInst_destroy $other
        incr removed_decap
      }
    }
  }
  puts "eco: $removed_decap decap cells removed so far"

  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $fill_masters
  global_connect

  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  }

  # written before the extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set written 1
  extract_corners $eco_dir
  report_corners "after eco round $eco_round"
}
if {!$written} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
puts "eco: [llength $added] delay cells in all, [llength [hold_ends 0.0]] ends miss hold at the fast corner"
report_check_types -max_slew -max_capacitance -violators

# the sram inputs on their own
set sram_slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_min]
      if {$slack < 1e20} {
        lappend sram_slacks [list $slack [get_full_name $pin]]
      }
    }
  }
}
set sram_slacks [lsort -real -index 0 $sram_slacks]
set under 0
foreach entry $sram_slacks {
  if {[lindex $entry 0] < $margin} {
    incr under
  }
}
puts [format "eco: sram inputs, worst hold %.3f ns at %s, %d of %d under %s ns" {*}[lindex $sram_slacks 0] \
  $under [llength $sram_slacks] $margin]

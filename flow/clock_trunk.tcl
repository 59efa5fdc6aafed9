set ::decap_stage reserve
source $::env(FLOW_DIR)/decap.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a net never takes its driver's name, because the SPEF reader then takes its nodes for the
# instance's pins and leaves the net without wires
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# logic regions: the core edges and the channels between bank columns, west to east, and a column
# that holds fewer banks than the others, whose empty slot is logic
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_bank} [$inst getName]]} {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    dict incr column_count [lindex $columns end]
  }
}
set columns [lsort -integer -index 0 -unique $columns]
set full_column [tcl::mathfunc::max {*}[dict values $column_count]]
set edges [list [$core xMin]]
foreach column $columns {
  lappend edges {*}$column
}
lappend edges [$core xMax]
set ::regions {}
foreach {low high} $edges {
  if {[microns [expr {$high - $low}]] >= $::env(LOGIC_REGION_MIN)} {
    lappend ::regions [list $low $high]
  }
}
set slots {}
foreach column $columns {
  if {[dict get $column_count $column] < $full_column} {
    lappend ::regions $column
    lappend slots $column
  }
}
set ::regions [lsort -integer -index 0 $::regions]
set ::region_names [expr {[info exists ::env(CLOCK_REGIONS)] && $::env(CLOCK_REGIONS) ne "" ? $::env(CLOCK_REGIONS) \
  : {west channel_1 channel_2 east}}]
if {[llength $::regions] != [llength $::region_names]} {
  error "clock_trunk: found [llength $::regions] logic regions, not [llength $::region_names]"
}

proc region_of {inst} {
  global regions region_names
  lassign [$inst getLocation] x
  set best 0
  set distance inf
  foreach region $regions name $region_names {
    lassign $region low high
    set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $name
    }
  }
  return $best
}

# clock gates of the srams beside the srams' clock pins
set macro_gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  foreach load [[$gated getNet] getITerms] {
    set macro [$load getInst]
    if {[[$macro getMaster] isBlock]} {
      set pin [[$macro findITerm A_CLK] getBBox]
      set macro_box [$macro getBBox]
      set gap [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
      if {[$pin xMin] + [$pin xMax] > [$macro_box xMin] + [$macro_box xMax]} {
        set x [expr {[$macro_box xMax] + $gap}]
      } else {
        set x [expr {[$macro_box xMin] - $gap - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x [$pin yMin]
      lappend macro_gates $inst
      break
    }
  }
}
puts "clock_trunk: [llength $macro_gates] sram clock gates beside their clock pins"

# The trunk runs at the height of the clock pin. A copy whose registers spread over more than the set
# height stands on the trunk, because its tree then starts where the spines start and is no longer
# a second tree behind the branch to the gates.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set gate_spread [expr {round($::env(CLOCK_GATE_SPREAD) * $dbu)}]
set gates_on_trunk 0

# other clock gates: a copy in each further region that holds some of their registers, each copy
# at the middle of its registers, so that no gated tree crosses a bank column
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || $inst in $macro_gates} {
    continue
  }
  set loads [dict create]
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend loads [region_of [$load getInst]] $load
    }
  }
  set home [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region list} $loads {llength $list}]] 0]
  set gates [list $inst [dict get $loads $home]]
  dict for {region list} $loads {
    if {$region eq $home} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[[$gated getNet] getName]_$region"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $list {
      $load disconnect
      $load connect $clone_net
    }
    lappend gates $clone $list
    puts "clock_trunk: [$clone getName] takes [llength $list] registers in $region"
  }
  foreach {gate list} $gates {
    set x_sum 0.0
    set y_sum 0.0
    set heights {}
    foreach load $list {
      lassign [[$load getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend heights $y
    }
    set y [expr {round($y_sum / [llength $list])}]
    if {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights] > $gate_spread} {
      set y [expr {round($trunk_y * $dbu)}]
      incr gates_on_trunk
    }
    $gate setLocation [expr {round($x_sum / [llength $list])}] $y
    $gate setPlacementStatus PLACED
  }
}
puts "clock_trunk: $gates_on_trunk clock gates on the trunk"

# sinks of clk by region: registers to the spine, clock gates to the gate branch
set clock_net [[$block findBTerm clk] getNet]
foreach name $::region_names {
  set spine_sinks($name) {}
  set gate_sinks($name) {}
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gate_sinks([region_of $inst]) $iterm
  } else {
    lappend spine_sinks([region_of $inst]) $iterm
  }
}

# trunk from the clock pin east across the block, one tap a region
# An empty bank slot takes its spine and gate branch from the trunk stage before it instead of a stage
# of its own, because every stage in the chain delays the east band, which sets the target of the pads.
set trunk_net [add_clock_buffer clock_root sg13g2_buf_16 [expr {[microns [$core xMin]] + 4}] $trunk_y $clock_net]
set tree_nets {}
foreach name $::region_names region $::regions {
  lassign $region low high
  set x [microns [expr {($low + $high) / 2}]]
  if {$region ni $slots} {
    set trunk_net [add_clock_buffer clock_trunk_$name sg13g2_buf_16 $x $trunk_y $trunk_net]
  }
  if {[llength $spine_sinks($name)] > 0} {
    set spine_net [add_clock_buffer clock_spine_$name sg13g2_buf_8 $x $trunk_y $trunk_net]
    foreach iterm $spine_sinks($name) {
      $iterm disconnect
      $iterm connect $spine_net
    }
    lappend tree_nets [$spine_net getName]
  }
  if {[llength $gate_sinks($name)] > 0} {
    set gate_net [add_clock_buffer clock_gates_$name sg13g2_buf_8 $x $trunk_y $trunk_net]
    foreach iterm $gate_sinks($name) {
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend tree_nets [$gate_net getName]
  }
  puts "clock_trunk: $name at x [format %.1f $x] um, [llength $spine_sinks($name)] registers, [llength $gate_sinks($name)] clock gates"
}
set_dont_touch [get_cells {clock_root clock_trunk_*}]
set_dont_touch [get_nets {clock_root_net clock_trunk_*_net}]

# gated nets of more than the two sram clock pins get trees of their own
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL" && [llength [[$gated getNet] getITerms]] > 3} {
    lappend tree_nets [[$gated getNet] getName]
  }
}

# tck from its pin on the south edge
# the flow clones the clock inverters after this hook, so the inverted branch of the falling-edge
# registers keeps its own inverter and gets no tree
lappend tree_nets [[[$block findBTerm tck] getNet] getName]
global_connect

# the tree builder takes the nets below the trunk, with the fanout limit of the library
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST)]
puts "clock_trunk: trees on [llength $tree_nets] nets"

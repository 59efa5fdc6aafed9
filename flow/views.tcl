set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set capacitance_scale [dict get $::env(CORNER_CAP_SCALE) $corner]
set work $views/work

# one corner a session, because a view written with several loaded takes the slow clock-to-output
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]

# the kit's extraction at this corner's capacitance
source $::env(FLOW_DIR)/extraction.tcl
set_cut_resistances
extract_nominal $work/nominal_$corner.spef
scale_spef $work/nominal_$corner.spef $capacitance_scale $views/$::env(DESIGN_NAME)_$corner.spef
file delete $work/nominal_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# constraints of the main mode, without the driving cells of the ports
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $work/written_$corner.sdc
set input [open $work/written_$corner.sdc]
set output [open $work/timing_model_$corner.sdc w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
puts "views: $dropped set_driving_cell lines left out of the timing model's constraints"
read_sdc $work/timing_model_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model leaves out the exceptions that end in -to, so trst_n would keep a recovery check at the
# falling-edge tdo flops and a setup and hold check at its clk synchronizer, both cut in the block's
# constraints. Their check arcs are disabled instead, for the model alone.
set falling_tap [all_registers -fall_clock tck]
set trst_sync [get_cells -hierarchical *u_sync_trst_n.meta\$_DFF_P_]
if {[llength $falling_tap] == 0 || [llength $trst_sync] != 1} {
  error "views: [llength $falling_tap] falling-edge tck registers and [llength $trst_sync] trst_n synchronizers"
}
set_disable_timing -from CLK -to RESET_B $falling_tap
set_disable_timing -from CLK -to D $trst_sync
puts "views: trst_n checks disabled at [join [lmap cell [concat $falling_tap $trst_sync] {get_full_name $cell}] {, }]"
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner ne $::env(VIEW_MAIN_CORNER)} {
  exit
}

# abstract, netlist and spare map once
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# the netlist keeps the supply pins and the decap cells for the chip's netlist compare; the fill cells hold no devices
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/$::env(DESIGN_NAME).v

# spare map, with the state of each cell
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set member([$inst getName]) $group
  }
}
if {[dict size $groups] == 0} {
  error "views: no spare groups in the database"
}
set declared [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
foreach name $declared {
  if {![info exists member($name)]} {
    error "views: SPARE_USED names $name, which is no spare cell"
  }
}

# A cell is used when it is declared, when an input leaves the supplies and tie nets, or when it drives
# a pin outside its group. A group is split when its outline exceeds twice its cells' summed width, as
# in check-spares.
proc spare_used {inst group} {
  global member
  set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set drivers {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [[[$driver getInst] getMaster] getName]
        }
      }
      if {[llength $drivers] != 1 || ![string match sg13g2_tie* $drivers] || [llength [$net getBTerms]] > 0} {
        return 1
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach load [$net getITerms] {
        set other [[$load getInst] getName]
        if {$load ne $iterm && [$load isInputSignal] && !($tie && [info exists member($other)] && $member($other) eq $group)} {
          return 1
        }
      }
    }
  }
  return 0
}

set kinds {^sg13g2_tielo ^sg13g2_tiehi ^sg13g2_nand ^sg13g2_nor ^sg13g2_inv ^sg13g2_mux {^sg13g2_s?dfr} ^sg13g2_buf}
set counts [dict create whole 0 used 0 split 0 partial 0]
set map [open $views/$::env(DESIGN_NAME)_spares.txt w]
puts $map "# group instance cell x_um y_um orientation state (whole, used, split, partial)"
foreach group [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $group]
  set used {}
  set width 0
  set masters {}
  set xs {}
  set ys {}
  set placed 1
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      set placed 0
    }
    if {[$inst getName] in $declared || [spare_used $inst $group]} {
      lappend used $inst
    }
    set width [expr {$width + [[$inst getMaster] getWidth]}]
    lappend masters [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set split [expr {$spread > 2 * $width}]
  set complete 1
  foreach pattern $kinds {
    if {[lsearch -regexp $masters $pattern] < 0} {
      set complete 0
    }
  }
  if {$split} {
    set state split
  } elseif {[llength $used] > 0 || !$complete || !$placed} {
    set state partial
  } else {
    set state whole
  }
  if {[llength $used] > 0} {
    dict incr counts used
  }
  dict incr counts $state
  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts $map [format "%d %s %s %.3f %.3f %s %s" $group [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [expr {$inst in $used ? "used" : $state}]]
  }
}
close $map
puts "views: [dict size $groups] spare groups in $views/$::env(DESIGN_NAME)_spares.txt, [dict get $counts whole] whole,\
  [dict get $counts used] with used cells, [dict get $counts split] split"

# The repair builds the scan_en tree from the weakest cells, which leaves slow edges at its far sinks.
# Each driver in the tree whose output slew is over the limit takes the next stronger cell, in rounds.
proc scan_enable_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set master [[$inst getMaster] getName]
    if {$output ne "NULL" && [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      lappend drivers $inst {*}[scan_enable_drivers [$output getNet]]
    }
  }
  return $drivers
}

set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]

# With SCAN_ENABLE_GATE_BRANCH, the clock gates' test enables leave the flops' tree for a branch of their
# own, a strong buffer at the pin and one for each logic region at the middle of its gates. The gates
# sample scan_en on their early clock at the function period, at up to 1.8 mm from the pin.
proc scan_enable_gate_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm GCLK] ne "NULL"} {
      lappend pins $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      lappend pins {*}[scan_enable_gate_pins [$output getNet]]
    }
  }
  return $pins
}

proc scan_enable_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

if {[info exists ::env(SCAN_ENABLE_GATE_BRANCH)] && $::env(SCAN_ENABLE_GATE_BRANCH)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gate_pins [scan_enable_gate_pins $scan_net]
  set by_region [dict create]
  foreach iterm $gate_pins {
    dict lappend by_region [region_of [$iterm getInst]] $iterm
  }
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {max([$pin_box yMin], [$core yMin]) + round(12.0 * $dbu)}]
  set root_net [scan_enable_buffer scan_enable_gates sg13g2_buf_16 $root_x $root_y $scan_net]
  dict for {region pins} $by_region {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set region_net [scan_enable_buffer scan_enable_gates_$region sg13g2_buf_8 \
      [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}] $root_net]
    foreach iterm $pins {
      set gate [$iterm getInst]
      set held [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $iterm disconnect
      $iterm connect $region_net
      $gate setDoNotTouch $held
    }
    puts "scan_enable: [llength $pins] clock gates of $region on their own branch"
  }

  # buffers of the flops' tree left without loads
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [scan_enable_drivers $scan_net] {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
        break
      }
    }
  }
}

set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set worst 0.0
  foreach inst [scan_enable_drivers $scan_net] {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set slew [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    set master [[$inst getMaster] getName]
    if {$slew > $::env(SCAN_ENABLE_SLEW) && [dict exists $stronger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr resized
    }
  }
  puts "scan_enable: round $round, worst driver slew [format %.3f $worst] ns, $resized cells resized"
  if {$resized == 0} {
    break
  }
}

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

set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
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

set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

# design
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
if {![info exists ::env(CHECK_INPUT)] || ![file readable $::env(CHECK_INPUT)]} {
  puts "MISS no readable database or DEF in CHECK_INPUT"
  exit 1
}
set input $::env(CHECK_INPUT)
if {[catch {
  if {[file extension $input] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
    if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
      set macros $::env(CHECK_MACROS)
    }
    foreach macro $macros {
      read_lef $platform/lef/$macro.lef
    }
    read_def $input
  } else {
    read_db $input
  }
} message] || [ord::get_db_block] eq "NULL"} {
  puts "MISS cannot read $input: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_um [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 150.0}]

# spare groups by name: spare_GROUP_CELL, the group being all but the last field
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[^_]+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set member([$inst getName]) $group
  }
}
if {[dict size $groups] == 0} {
  puts "MISS no spare cells (no instance named spare_GROUP_CELL)"
  exit 1
}

# cells that a change has connected
set declared [dict create]
foreach name [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}] {
  if {![info exists member($name)]} {
    miss "SPARE_USED names $name, which is no spare cell of the design"
  }
  dict set declared $name 1
}
puts "spare cells declared used: [expr {[dict size $declared] ? [join [dict keys $declared] { }] : {none}}]"

# kinds of cell that a group must hold
set kinds {
  tie-low {^sg13g2_tielo} tie-high {^sg13g2_tiehi} nand {^sg13g2_nand} nor {^sg13g2_nor} inverter {^sg13g2_inv}
  mux {^sg13g2_mux} flop {^sg13g2_s?dfr} buffer {^sg13g2_buf}
}

proc tie_net {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$drivers == 1 && [llength [$net getBTerms]] == 0}]
}

# The flow lines a group up in one row, and the legalizer spread no group of the release 1.0 layout
# beyond 45.4 um, so an outline over twice the cells' summed width means that a cell has left its group.
set spread_factor 2.0

set boxes {}
set cell_count 0
set loads 0
set whole 0
set used_groups 0
set split_groups 0
set other_groups 0
set spreads {}
set not_whole {}
dict for {group insts} $groups {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set width 0
  set found {}
  set reasons {}
  set used_cells {}
  set faulty_cells {}

  # the group's own tie nets
  set ties {}
  foreach inst $insts {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ties [[$iterm getNet] getName]
        }
      }
    }
  }

  foreach inst $insts {
    incr cell_count
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set width [expr {$width + [[$inst getMaster] getWidth]}]
    foreach {kind pattern} $kinds {
      if {[regexp $pattern $master]} {
        lappend found $kind
      }
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      miss "spare $name is not placed"
      lappend faulty_cells $name
      continue
    }
    set box [$inst getBBox]
    lappend cell_boxes($group) [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]

    # inputs on the group's ties or a supply, outputs on no chain, port or load
    set uses {}
    set faulty 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          miss "spare $name input $pin is open"
          set faulty 1
        } elseif {[$net getSigType] in {POWER GROUND} || [$net getName] in $ties} {
          continue
        } elseif {[tie_net $net]} {
          if {![dict exists $declared $name]} {
            miss "spare $name input $pin is tied outside its group (on [$net getName])"
            set faulty 1
          }
        } else {
          lappend uses "input $pin is not tied (on [$net getName])"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} {
            continue
          }
          set other [[$load getInst] getName]
          if {[string match sg13g2_tie* $master] && [info exists member($other)] && $member($other) eq $group} {
            continue
          }
          set load_pin [[$load getMTerm] getName]
          if {$load_pin in {SCD SCE}} {
            miss "spare $name drives scan pin $load_pin of $other"
            set faulty 1
          }
          incr loads
          lappend uses "drives $other/$load_pin"
        }
        if {[llength [$net getBTerms]] > 0} {
          miss "spare $name drives port [[lindex [$net getBTerms] 0] getName]"
          set faulty 1
        }
      }
    }

    # a declared cell must be used, and a used cell must be declared
    if {[dict exists $declared $name]} {
      if {[llength $uses] == 0} {
        miss "spare $name is declared in SPARE_USED but is not used (inputs tied, output unloaded)"
      }
      lappend used_cells $name
    } else {
      foreach use $uses {
        miss "spare $name $use, and SPARE_USED does not name it"
      }
      if {[llength $uses] > 0} {
        set faulty 1
      }
    }
    if {$faulty} {
      lappend faulty_cells $name
    }
  }

  foreach {kind pattern} $kinds {
    if {$kind ni $found} {
      miss "spare group $group has no $kind"
      lappend reasons "no $kind"
    }
  }
  if {[llength $faulty_cells] > 0} {
    lappend reasons "fault ([join $faulty_cells {, }])"
  }
  if {[llength $used_cells] > 0} {
    lappend reasons "used ([join $used_cells {, }])"
    incr used_groups
  }
  set split 0
  if {$x0 != inf} {
    set spread [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
    set bound [expr {$spread_factor * $width / $dbu}]
    lappend spreads [list $spread $bound $group]
    set split [expr {$spread > $bound}]
    if {$split} {
      lappend reasons [format "split (outline %.1f x %.1f um from (%.1f, %.1f) um, over %.1f um)" \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $bound]
      incr split_groups
    }
  }
  if {[llength $reasons] == 0} {
    incr whole
    lappend boxes [list $group $x0 $y0 $x1 $y1]
  } else {
    if {[llength $used_cells] == 0 && !$split} {
      incr other_groups
    }
    lappend not_whole $group
    set why($group) [join $reasons "; "]
  }
}

# group spread, against the bound
set spreads [lsort -real -index 0 $spreads]
set compact {}
set bounds {}
foreach entry $spreads {
  lassign $entry spread bound group
  if {$spread <= $bound} {
    lappend compact $entry
  }
  lappend bounds [format %.1f $bound]
}
set bounds [lsort -real -unique $bounds]
puts [format "spare group outlines (larger side): smallest %.1f um, median %.1f um, widest within the bound %s, bound %s um" \
  [lindex $spreads 0 0] [lindex $spreads [expr {[llength $spreads] / 2}] 0] \
  [expr {[llength $compact] ? [format "%.1f um (group %s)" [lindex $compact end 0] [lindex $compact end 2]] : "none"}] \
  [join $bounds " to "]]
puts [format "spare groups: %d with %d cells, %d whole, %d used, %d split, %d not whole for a fault; %d loads on spare outputs" \
  [dict size $groups] $cell_count $whole $used_groups $split_groups $other_groups $loads]
set not_whole [lsort -dictionary $not_whole]
foreach group $not_whole {
  puts "spare group $group is not whole: $why($group)"
}
if {$whole == 0} {
  puts "MISS no whole spare group"
  exit 1
}

# distance from row sites to the far corner of the nearest whole group's box, so that every cell of the group is within reach
# sites are taken every step along each row's centre line, and judged with half a step added
set step [expr {2 * $dbu}]
set bin [expr {round($reach_um * $dbu)}]
foreach box $boxes {
  lassign $box group x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend nearby($i,$j) $box
    }
  }
}

proc distance {x y box} {
  lassign $box group x0 y0 x1 y1
  set far [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
  set near [expr {hypot($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0), $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0))}]
  return [list $far $near]
}

# nearest group: the bins around the point first, all groups when none is near
proc nearest {x y} {
  global bin nearby boxes
  set best inf
  set best_near inf
  set i [expr {$x / $bin}]
  set j [expr {$y / $bin}]
  set candidates {}
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {[info exists nearby([expr {$i + $di}],[expr {$j + $dj}])]} {
        lappend candidates {*}$nearby([expr {$i + $di}],[expr {$j + $dj}])
      }
    }
  }
  foreach pass {near all} {
    foreach box $candidates {
      lassign [distance $x $y $box] far near
      set best [expr {min($best, $far)}]
      set best_near [expr {min($best_near, $near)}]
    }
    if {$best <= $bin} {
      break
    }
    set candidates $boxes
  }
  return [list $best $best_near]
}

set worst 0.0
set worst_near 0.0
set worst_at {}
set far_sites {}
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    incr sites
    lassign [nearest $x $y] d near
    set worst_near [expr {max($worst_near, $near)}]
    if {$d + $step / 2.0 > $reach_um * $dbu} {
      lappend far_sites [list $x $y]
    }
    if {$d > $worst} {
      set worst $d
      set worst_at [list $x $y]
    }
  }
}
if {$sites == 0} {
  puts "MISS the design has no rows"
  exit 1
}
set worst_um [expr {$worst / $dbu}]
puts [format "row sites sampled every %.0f um: %d, farthest %.1f um from a whole spare group at (%.1f, %.1f) um, %d beyond %.0f um" \
  [expr {double($step) / $dbu}] $sites $worst_um [expr {[lindex $worst_at 0] / double($dbu)}] \
  [expr {[lindex $worst_at 1] / double($dbu)}] [llength $far_sites] $reach_um]
puts [format "farthest row site from the nearest cell of a whole group: %.1f um" [expr {$worst_near / $dbu}]]

# far sites, and the groups that are not whole but would have served them
if {[llength $far_sites] > 0} {
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  set served [dict create]
  foreach site $far_sites {
    lassign $site x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
    foreach group $not_whole {
      if {![info exists cell_boxes($group)]} {
        continue
      }
      foreach box $cell_boxes($group) {
        if {[lindex [distance $x $y $box] 1] <= $reach_um * $dbu} {
          dict incr served $group
          break
        }
      }
    }
  }
  puts [format "row sites beyond reach lie within x %.1f to %.1f um, y %.1f to %.1f um" [expr {$x_low / $dbu}] \
    [expr {$x_high / $dbu}] [expr {$y_low / $dbu}] [expr {$y_high / $dbu}]]
  dict for {group count} $served {
    puts "$count of them lie within $reach_um um of a cell of spare group $group, which is not whole: $why($group)"
  }
  miss [format "%d sampled row sites lie beyond %.0f um of a whole spare group, the farthest %.1f um" \
    [llength $far_sites] $reach_um $worst_um]
}

if {$misses > 0} {
  puts "check_spares: $misses misses"
  exit 1
}
puts "check_spares: every row site lies within $reach_um um of a whole spare group, every spare tied off the scan chains or declared used"
exit 0

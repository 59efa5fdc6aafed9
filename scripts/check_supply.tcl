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
set die [$block getDieArea]
set width [$die dx]

proc microns {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# the die edge that a box touches, or none
proc edge {box} {
  global die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# supply pins
foreach rail {VDD VSS} {
  set bterm [$block findBTerm $rail]
  set net [$block findNet $rail]
  if {$bterm eq "NULL" || $net eq "NULL"} {
    miss "$rail has no port or no net"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $sbox
      }
    }
  }
  set pins {north {} south {}}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [edge $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {$layer ne "TopMetal1"} {
        miss "$rail pin at x [microns $x] um is on $layer, not TopMetal1"
      }
      if {$side ni {north south}} {
        miss "$rail pin at x [microns $x] um touches no north or south edge ($side)"
        continue
      }
      set fed 0
      foreach sbox $straps {
        if {[$sbox xMin] <= [$box xMin] && [$sbox xMax] >= [$box xMax] && [$sbox yMin] <= [$box yMax] && [$sbox yMax] >= [$box yMin]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        miss "$rail pin at x [microns $x] um on the $side edge lies on no TopMetal1 strap of $rail"
      }
      dict lappend pins $side $x
    }
  }

  # a pin counts as near its place within 2% of the width, about one strap pitch
  foreach side {north south} {
    set xs [lsort -real [dict get $pins $side]]
    if {[llength $xs] != 3} {
      miss "$rail has [llength $xs] pins on the $side edge, not 3"
      continue
    }
    set offsets {}
    foreach x $xs share {1 3 5} {
      set offset [expr {$x - [$die xMin] - $share * $width / 6.0}]
      lappend offsets [microns $offset]
      if {abs($offset) > 0.02 * $width} {
        miss "$rail pin at x [microns $x] um on the $side edge is [microns $offset] um from $share/6 of the width"
      }
    }
    puts "$rail $side pins at x [join [lmap x $xs {microns $x}] {, }] um, offsets from 1/6, 1/2, 5/6: [join $offsets {, }] um"
  }
}

# nothing drawn on TopMetal2
set top_layers {TopMetal2 TopVia2}
proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}
set special_shapes 0
set signal_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [via_layers $via]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $top_layers} {
          incr special_shapes
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layers [via_layers [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layers [via_layers [$decoder getVia]]
    } else {
      set layers [list [[$decoder getLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $top_layers} {
        incr signal_shapes
        break
      }
    }
  }
}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $top_layers} {
        incr pin_shapes
      }
    }
  }
}
set fill_shapes 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $top_layers} {
    incr fill_shapes
  }
}

# cells whose own geometry reaches TopMetal2
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
set cell_masters {}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} {
      lappend cell_masters [$master getName]
      break
    }
  }
}
puts "TopMetal2 and TopVia2: $special_shapes supply shapes, $signal_shapes signal wire steps, $pin_shapes pin shapes, $fill_shapes fill shapes, [llength $cell_masters] cell masters"
if {$special_shapes + $signal_shapes + $pin_shapes + $fill_shapes > 0} {
  miss "[expr {$special_shapes + $signal_shapes + $pin_shapes + $fill_shapes}] shapes on TopMetal2 or TopVia2"
}
if {[llength $cell_masters] > 0} {
  miss "cells with geometry on TopMetal2: [join $cell_masters {, }]"
}

# signal pins by side
set counts {west 0 east 0 south 0}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$name ni {VDD VSS}} {
      miss "supply port $name is not VDD or VSS"
    }
    continue
  }
  incr signals
  if {[regexp {^(clk|rst_n|in_.*)$} $name]} {
    set expected west
  } elseif {[regexp {^out_} $name]} {
    set expected east
  } elseif {[regexp {^(tck|tms|tdi|trst_n|tdo|tdo_en|scan_.*)$} $name]} {
    set expected south
  } else {
    miss "port $name has no side in the floorplan"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    miss "port $name has no pin shape"
    continue
  }
  foreach box $boxes {
    set side [edge $box]
    if {$side ne $expected} {
      miss "port $name has a pin on the $side edge, not $expected"
    }
  }
  dict incr counts $expected
}
puts "signal ports: $signals, west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]"

if {$misses > 0} {
  puts "check_supply: $misses misses"
  exit 1
}
puts "check_supply: supply pins, TopMetal2 and pin sides met"
exit 0

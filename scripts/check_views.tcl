set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

# inputs
foreach name {CHECK_INPUT CHECK_LEF CHECK_PORTS} {
  if {![info exists ::env($name)]} {
    puts "MISS $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_INPUT)]} {
  puts "MISS cannot read $::env(CHECK_INPUT)"
  exit 1
}
if {[catch {read_db $::env(CHECK_INPUT)} message] || [ord::get_db_block] eq "NULL"} {
  puts "MISS cannot read $::env(CHECK_INPUT): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc side {box} {
  global die_box
  lassign $box x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  set sides {}
  if {$x0 == $dx0} { lappend sides west }
  if {$x1 == $dx1} { lappend sides east }
  if {$y0 == $dy0} { lappend sides south }
  if {$y1 == $dy1} { lappend sides north }
  return [join $sides +]
}

# block terminals: direction, use and every pin shape
set database [dict create]
set ports [open $::env(CHECK_PORTS).part w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set use [string map {POWER power GROUND ground CLOCK signal SIGNAL signal} [$bterm getSigType]]
  dict set database $name [list [$bterm getIoType] $use [lsort $shapes]]
  if {$use eq "signal"} {
    puts $ports "$name\t[string tolower [$bterm getIoType]]"
  }
}
close $ports
file rename -force $::env(CHECK_PORTS).part $::env(CHECK_PORTS)

# lef: outline and pins
if {![file readable $::env(CHECK_LEF)]} {
  puts "MISS cannot read $::env(CHECK_LEF)"
  exit 1
}
set lef [open $::env(CHECK_LEF)]
set size ""
set pins [dict create]
set pin ""
set layer ""
set section ""
set number {-?[0-9]+(?:\.[0-9]+)?}
set line_number 0
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
while {[gets $lef line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {$section eq "obs"} {
    if {$line eq "END"} {
      set section ""
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> obs_layer] && $obs_layer eq "TopMetal2"} {
      miss "obstruction on TopMetal2 (line $line_number)"
    }
    continue
  }
  if {$pin eq ""} {
    if {[regexp "^SIZE\\s+($number)\\s+BY\\s+($number)\\s*;" $line -> width height]} {
      set size [list [to_dbu $width] [to_dbu $height]]
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      dict set pins $pin [list "" "" {}]
    } elseif {$line eq "OBS"} {
      set section obs
    }
    continue
  }
  if {[regexp {^END\s+(\S+)$} $line -> ending] && $ending eq $pin} {
    set pin ""
  } elseif {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $direction]
  } elseif {[regexp {^USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [string tolower $use]]
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp "^RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;" $line -> x0 y0 x1 y1]} {
    set entry [dict get $pins $pin]
    set shapes [lindex $entry 2]
    lappend shapes [list $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    dict set pins $pin [lreplace $entry 2 2 $shapes]
  } elseif {$line in {PORT END} || [regexp {^(ANTENNA\S+|SHAPE)\s} $line]} {
  } else {
    miss "unparsed line $line_number in pin $pin: $line"
  }
}
close $lef
if {$pin ne ""} {
  miss "pin $pin has no END"
}
if {$section ne ""} {
  miss "OBS has no END"
}

# outline
if {$size eq ""} {
  miss "no SIZE in the LEF"
} elseif {$size ne [list [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]} {
  miss "LEF SIZE $size (dbu) is not the die $die_box"
} else {
  puts [format "outline: SIZE %.3f BY %.3f um equals the die" [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}]]
}

# pins both ways
set sides [dict create]
foreach name [lsort [dict keys $database]] {
  if {![dict exists $pins $name]} {
    miss "database terminal $name is not a LEF pin"
    continue
  }
  lassign [dict get $database $name] direction use shapes
  lassign [dict get $pins $name] lef_direction lef_use lef_shapes
  if {$lef_direction ne $direction} {
    miss "$name: direction $lef_direction in the LEF, $direction in the database"
  }
  if {$lef_use ne $use && !($use eq "signal" && $lef_use in {signal clock})} {
    miss "$name: use $lef_use in the LEF, $use in the database"
  }
  set lef_shapes [lsort $lef_shapes]
  if {[llength $shapes] == 0} {
    miss "$name: no shape in the database"
  }
  if {$lef_shapes ne $shapes} {
    miss "$name: shapes differ, LEF {$lef_shapes} against database {$shapes}"
  }
  foreach shape $shapes {
    set where [side [lrange $shape 1 4]]
    if {$where eq ""} {
      miss "$name: shape $shape is not on the die edge"
    }
    dict incr sides "[lindex $shape 0] $where"
  }
}
foreach name [lsort [dict keys $pins]] {
  if {![dict exists $database $name]} {
    miss "LEF pin $name is not a terminal of the database"
  }
}

# supply pins: six a rail on TopMetal1, three on each of the north and south edges, nothing on TopMetal2
foreach rail {VDD VSS} {
  if {![dict exists $pins $rail]} {
    miss "no $rail pin in the LEF"
    continue
  }
  set shapes [lindex [dict get $pins $rail] 2]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set north 0
  set south 0
  foreach shape $shapes {
    switch [side [lrange $shape 1 4]] {
      north { incr north }
      south { incr south }
    }
  }
  if {[llength $shapes] != 6 || $layers ne "TopMetal1" || $north != 3 || $south != 3} {
    miss "$rail: [llength $shapes] shapes on $layers, $north north and $south south, expected 6 on TopMetal1, 3 and 3"
  } else {
    puts "supply: $rail has 6 shapes on TopMetal1, 3 north and 3 south"
  }
}
dict for {name entry} $pins {
  foreach shape [lindex $entry 2] {
    if {[lindex $shape 0] eq "TopMetal2"} {
      miss "$name has a shape on TopMetal2"
    }
  }
}

dict for {where count} $sides {
  puts "shapes: $count on $where"
}
puts "pins: [dict size $database] terminals in the database, [dict size $pins] pins in the LEF"
if {$misses} {
  puts "VIEWS LEF FAIL: $misses misses"
  exit 1
}
puts "VIEWS LEF PASS"

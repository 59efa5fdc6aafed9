set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# slow corner libraries and the design
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set macros [setting CHECK_MACROS {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}]
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc [setting CHECK_SDC $project/constraints/func.sdc]
set spef [setting CHECK_SPEF ""]
if {![info exists ::env(CHECK_INPUT)] || ![file readable $::env(CHECK_INPUT)]} {
  puts "MISS no readable database or DEF in CHECK_INPUT"
  exit 1
}
set input $::env(CHECK_INPUT)
if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
  }
  if {[file extension $input] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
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

# constraints with the tree's own latency
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  puts "MISS cannot read $sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
  if {![file readable $spef] || [catch {read_spef $spef} message]} {
    puts "MISS cannot read $spef"
    exit 1
  }

  # every driven net must carry parasitics, because a name that the reader cannot match leaves its net bare
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set bare {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      if {$section eq "partially unannotated"} {
        set partial $count
      }
    } elseif {[string trim $line] eq "" || ($section eq "partially unannotated" && [string match "  *" $line])} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      # outputs that drive nothing, such as those of spare cells, have nothing to annotate
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] == 1 ? [[sta::sta_to_db_pin $pin] getNet] : "NULL"}]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$section eq "partially unannotated" || [llength $pin] != 1 || $loads > 0} {
        lappend bare $name
      }
    } else {
      puts "MISS cannot parse the parasitic annotation report: $line"
      exit 1
    }
  }
  if {$section eq "" || [llength $bare] > 0} {
    puts "MISS [llength $bare] driven nets lack parasitics from $spef ($partial partly), such as [join [lrange $bare 0 4] {, }]"
    exit 1
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the kit's layer RC"
}
puts "slow corner 1.08 V 125 C, propagated clocks, [file tail $sdc], parasitics $parasitics"

set insertion_max [setting CLOCK_INSERTION_MAX_NS 3.0]
set skew_max [setting CLOCK_SKEW_MAX_NS 0.6]

proc compare_pins {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

# sinks: register clock pins and both clock pins of every macro
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name {A_CLK A_BIST_CLK} {
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] == 0} {
        miss "macro [$inst getName] has no $pin_name pin"
      } else {
        lappend sinks $pin
      }
    }
  }
}
set sinks [lsort -unique -command compare_pins $sinks]
if {[llength $sinks] == 0} {
  puts "MISS no register or macro clock pin found"
  exit 1
}

# clock edges at the source, by name
foreach clock [all_clocks] {
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  set edge_time([get_name $clock],rise) [lindex $waveform 0]
  set edge_time([get_name $clock],fall) [lindex $waveform 1]
}

# insertion of the edge that each sink acts on
# the rise and fall arrivals come in the order of the source edges behind them, so their order tells an inverted branch
set tied 0
set untreed 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[llength $clocks] == 0} {
    set driver_masters [lmap other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      expr {[$other isOutputSignal] ? [[[$other getInst] getMaster] getName] : [continue]}
    }]
    if {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [string match sg13g2_tie* [lindex $driver_masters 0]])} {
      incr tied
    } else {
      miss "sink $name has no clock"
    }
    continue
  }
  if {[llength $clocks] > 1} {
    miss "sink $name is reached by [join $clocks { and }]"
    continue
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    incr untreed
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    miss "sink $name has no arrival ($rise, $fall)"
    continue
  }
  set clock [lindex $clocks 0]
  set active [expr {[regexp {_N$} [get_name $pin]] ? "fall" : "rise"}]
  set inverted [expr {$fall < $rise}]
  if {$active eq "rise"} {
    set arrival $rise
    set source [expr {$inverted ? "fall" : "rise"}]
  } else {
    set arrival $fall
    set source [expr {$inverted ? "rise" : "fall"}]
  }
  lappend insertion($clock) [list [expr {$arrival - $edge_time($clock,$source)}] $name]
}
if {$untreed > 0} {
  miss "$untreed sinks hang on a clock port's net with no tree"
}

foreach clock [lsort [array names insertion]] {
  set sorted [lsort -real -index 0 $insertion($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limits %s and %s ns)" \
    $clock [llength $sorted] $earliest $latest $skew $insertion_max $skew_max]
  foreach entry [lreverse [lrange $sorted end-4 end]] {
    puts [format "  latest   %.3f ns  %s" {*}$entry]
  }
  foreach entry [lrange $sorted 0 2] {
    puts [format "  earliest %.3f ns  %s" {*}$entry]
  }
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $insertion_max} {
      incr over
    }
  }
  if {$over > 0} {
    miss [format "%s: %d sinks over %s ns of insertion, the latest %.3f ns at %s" $clock $over $insertion_max $latest $latest_pin]
  }
  if {$skew > $skew_max} {
    miss [format "%s: skew %.3f ns over %s ns (%s to %s)" $clock $skew $skew_max $earliest_pin $latest_pin]
  }
}
foreach clock {clk tck} {
  if {![info exists insertion($clock)]} {
    miss "no sink of $clock was timed"
  }
}
puts "unclocked sinks with a tied clock pin: $tied"

if {$misses > 0} {
  puts "check_clock: $misses misses"
  exit 1
}
puts "check_clock: insertion and skew met on every clock"
exit 0

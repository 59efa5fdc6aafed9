set out $::env(POWER_DIR)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The flow's tree builder names its buffers clkbuf_, and the trunk and the repair of the tree add their own.
set tree_pattern {^(clkbuf_|clock_pad_|clock_trunk_|clock_spine_|clock_gates_)}
set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp $tree_pattern [$inst getName]]} {
    incr tree_cells
  }
}
set tree_built [expr {$tree_cells > 0}]

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# constraints
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# activity of the nets
# The simulator writes the nets of the netlist's top and stops at the cells, while the reader takes
# the pins of leaf cells alone. Each pin is therefore given the activity of its net in a second file.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc saif_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

set source [open $::env(POWER_SAIF)]
set header {}
set path {}
set activity [dict create]
while {[gets $source line] >= 0} {
  if {[regexp {^\(INSTANCE (\S+)$} $line -> instance]} {
    lappend path [plain $instance]
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[llength $path] == 0 && [regexp {^\((DURATION|TIMESCALE|DIVIDER|SAIFVERSION|DIRECTION) } $line]} {
    lappend header $line
  } elseif {[join $path /] eq $::env(POWER_SAIF_SCOPE) && [regexp {^\((\S+) (\(T0 .*\))\)$} $line -> net states]} {
    dict set activity [plain $net] $states
  }
}
close $source
if {[dict size $activity] == 0} {
  error "power estimate: no nets of $::env(POWER_SAIF_SCOPE) in $::env(POWER_SAIF)"
}

set pin_saif $out/pins.saif
set target [open $pin_saif w]
puts $target "(SAIFILE"
puts $target [join $header \n]
foreach instance [split $::env(POWER_SAIF_SCOPE) /] {
  puts $target "(INSTANCE [saif_name $instance]"
}
set pins 0
set found 0
puts $target "(NET"
foreach bterm [$block getBTerms] {
  incr pins
  set net [plain [[$bterm getNet] getName]]
  if {[dict exists $activity $net]} {
    incr found
    puts $target "([saif_name [$bterm getName]] [dict get $activity $net])"
  }
}
puts $target ")"
foreach inst [$block getInsts] {
  set lines {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [plain [$net getName]]
    if {[dict exists $activity $name]} {
      incr found
      lappend lines "([saif_name [[$iterm getMTerm] getName]] [dict get $activity $name])"
    }
  }
  if {[llength $lines] > 0} {
    puts $target "(INSTANCE [saif_name [plain [$inst getName]]]\n(NET\n[join $lines \n]\n)\n)"
  }
}
foreach instance [split $::env(POWER_SAIF_SCOPE) /] {
  puts $target ")"
}
puts $target ")"
close $target

read_saif -scope $::env(POWER_SAIF_SCOPE) $pin_saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated]} {
  error "power estimate: no count of the pins annotated from $pin_saif"
}
set share [expr {double($annotated) / $pins}]
puts [format "power estimate: %d of %d ports and connected signal pins (%.1f%%) have their activity from the simulation (%d on a simulated net)" \
  $annotated $pins [expr {100.0 * $share}] $found]
if {$share < 0.9} {
  error "power estimate: under 90% of the pins have an activity from the simulation"
}

# per instance
set scene [sta::cmd_scene]
set table [open $out/instances.tsv.part w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set sums [dict create all {0 0 0 0} tree {0 0 0 0}]
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set power [sta::instance_power $cell $scene]
  puts $table [join [concat [list $name [get_property $cell ref_name]] $power] \t]
  set groups {all}
  if {[regexp $tree_pattern $name]} {
    lappend groups tree
  }
  foreach group $groups {
    dict set sums $group [lmap sum [dict get $sums $group] value $power {expr {$sum + $value}}]
  }
}
close $table
file rename -force $out/instances.tsv.part $out/instances.tsv

report_power

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

lassign [dict get $sums all] internal switching leakage total
lassign [dict get $sums tree] tree_internal tree_switching tree_leakage tree_total
puts "power estimate: $::env(POWER_DB), parasitics $parasitics, activity of the whole workload from $::env(POWER_SAIF)"
puts "power estimate: internal [milliwatts $internal] mW, switching [milliwatts $switching] mW, leakage [milliwatts $leakage] mW"
if {$tree_built} {
  puts "power estimate: $tree_cells clock tree cells take [milliwatts $tree_total] mW, the rest [milliwatts [expr {$total - $tree_total}]] mW"
} else {
  puts "power estimate: no clock tree in the database, so the clock nets are ideal and the tree's power is missing"
}
puts "POWER ESTIMATE [milliwatts $total] mW"

# every signal pin stands where release 1.1 has it, so that the chip drops the block in unchanged
set block [ord::get_db_block]
set listed {}
set list_file [open $::env(PIN_LIST)]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [string match "port\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] port layer x y width height side
  if {[$block findBTerm $port] eq "NULL"} {
    error "pins: $port of the pin list is not a port of the design"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend listed $port
}
close $list_file

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "pins: port [$bterm getName] is not on the pin list"
  }
}
puts "pins: [llength $listed] ports placed from the pin list"

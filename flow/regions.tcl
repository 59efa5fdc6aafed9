# placement regions: each entry of PLACEMENT_REGIONS is a name, an instance pattern and a box in um;
# the matching instances must be placed inside the box, other cells may share it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entries [expr {[info exists ::env(PLACEMENT_REGIONS)] ? $::env(PLACEMENT_REGIONS) : {}}]
if {[llength $entries] % 6 != 0} {
  error "regions: PLACEMENT_REGIONS takes a name, a pattern and four coordinates for each region"
}
foreach {name pattern x_low y_low x_high y_high} $entries {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: no instance matches $pattern"
  }
  puts "regions: $name holds $members instances in ($x_low, $y_low) to ($x_high, $y_high) um"
}

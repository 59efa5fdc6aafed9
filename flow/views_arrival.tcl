# The port budgets count from the mean clock arrival at the registers, which the liberty cannot carry.
# It is read in a session of its own from the timing model's constraints, because a driving cell once
# read stays on the clock ports, and the chip's own clock driver is not the block's.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

set constraints $views/work/timing_model_$corner.sdc
set input [open $constraints]
if {[string first set_driving_cell [read $input]] >= 0} {
  error "views: $constraints still sets a driving cell"
}
close $input
set ::clock_tree_built 1
read_sdc $constraints
# the mean arrival comes from sign-off's constraint helper, which the constraints themselves source
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set arrival [open $views/$::env(DESIGN_NAME)_${corner}_arrival.txt w]
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean <= 0} {
    error "views: no clock arrival at the registers of [get_name $clock]"
  }
  puts $arrival [format "%s %.4f" [get_name $clock] $mean]
}
close $arrival

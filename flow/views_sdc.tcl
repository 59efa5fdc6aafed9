# one mode a session, read as sign-off reads it and written back with every value resolved,
# so that the chip can read it without the project's files or helpers
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUTPUT)

set written [open $::env(VIEW_SDC_OUTPUT)]
set text [read $written]
close $written
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
  if {[string first $command $text] < 0} {
    error "views: the written constraints of $::env(VIEW_MODE) hold no $command"
  }
}
if {[string first /opt/ $text] >= 0} {
  error "views: the written constraints of $::env(VIEW_MODE) name a file of the machine"
}
puts "views: $::env(VIEW_MODE) constraints written to $::env(VIEW_SDC_OUTPUT)"

# Functional constraints for the timing models, without clock drivers or
# output loads
# write_timing_model counts the driving cell of a clock port into every
# arc (about 25 ps), which a top would read as hold margin that it does
# not have, so the clock ports get no driver. The data inputs keep theirs:
# the setup and hold values are scalars, and without the driver's slew
# at the port buffer they came out about 6 ps optimistic against the
# block, which the model check showed at every input group.
# set_load is skipped. write_timing_model takes the port loads off before
# it builds its clock-to-output tables, but with the SPEF already read
# that change is not timed, so each table entry held the 5 fF of the
# constraints on top of its own load (15 ps at tx3_tvalid).
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {
  set data [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $data ? $port : [continue]}
  }]
  if {[llength $ports] > 0} {
    views_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
proc set_load {args} {}
source constraints/rem_func.sdc
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load

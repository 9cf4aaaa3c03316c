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

# Clock pin slew
# The clk pin drives the root buffer at the pin itself, whose delay
# follows the slew there, and write_timing_model reads a pin without a
# driver as a sharp edge. Without this the model's clk latency at SS was
# 4.5 ps short of the block's and its input setup values up to 7.5 ps
# pessimistic (runs record 18_release_1_1_candidate). The values are the
# slew that the constraints' BUFx4_ASAP7_75t_L gives at the pin of the
# routed block. csr_clk drives a long net, whose own delay sets the slew
# at its first buffer, and keeps no transition.
set_input_transition [dict get {slow 16.2 fast 9.0} $::env(VIEWS_CORNER)] [get_ports clk]

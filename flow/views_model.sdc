# Functional constraints for the timing models, without input drivers
# or output loads
# write_timing_model counts the driving cell of the clock port into every
# arc (about 25 ps), which a top would read as hold margin that it does
# not have. The top applies its own drivers, so set_driving_cell is
# skipped while the functional constraints are read.
# set_load is skipped as well. write_timing_model takes the port loads
# off before it builds its clock-to-output tables, but with the SPEF
# already read that change is not timed, so each table entry held the
# 5 fF of the constraints on top of its own load (15 ps at tx3_tvalid).
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source constraints/rem_func.sdc
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load

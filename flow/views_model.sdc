# Functional constraints for the timing models, without input drivers
# write_timing_model counts the driving cell of the clock port into every
# arc (about 25 ps), which a top would read as hold margin that it does
# not have. The top applies its own drivers, so set_driving_cell is
# skipped while the functional constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/rem_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

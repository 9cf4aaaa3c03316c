# Detailed routing

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 5_1_global_route.odb 1

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REM_BUILD)/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "detail_route: the database has no global routes"
}
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 4 \
  -or_seed 1 \
  -verbose 1

check_antennas -report_file $reports/5_2_antenna.rpt
save_stage 5_2_route.odb

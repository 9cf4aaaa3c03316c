# Fill and the final database

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/rvt_libs.tcl
open_stage $::env(FINAL_IN).odb 1

# Fill cells only; decap cells added after routing can break spacing
# to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

save_stage 6_final.odb
write_def $::env(REM_BUILD)/6_final.def
write_verilog $::env(REM_BUILD)/6_final.v

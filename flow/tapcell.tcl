# Well taps and end caps

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 2_1_floorplan.odb

# Rows under the macros and within 2 um of them are cut first.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage 2_2_tapcell.odb

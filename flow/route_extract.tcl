# Parasitics of the routed database for the ECO stage

source $::env(REM_ROOT)/flow/setup.tcl
read_db $::env(REM_BUILD)/5_2_route.odb

# ASAP7 ships one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REM_BUILD)/5_2_route.spef

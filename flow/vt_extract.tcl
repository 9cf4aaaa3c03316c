# Parasitics of the ECO-routed database for the threshold-voltage swap

source $::env(REM_ROOT)/flow/setup.tcl
read_db $::env(REM_BUILD)/5_3_eco.odb

# ASAP7 ships one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REM_BUILD)/5_3_eco.spef

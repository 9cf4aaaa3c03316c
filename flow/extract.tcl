# Parasitics of a routed database
# EXTRACT_STEM names the database and the SPEF written beside it.

source $::env(REM_ROOT)/flow/setup.tcl
read_db $::env(REM_BUILD)/$::env(EXTRACT_STEM).odb

# ASAP7 ships one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REM_BUILD)/$::env(EXTRACT_STEM).spef

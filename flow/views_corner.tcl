# Parasitics and timing model of one corner

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Liberty of this corner only
# With several corners loaded, write_timing_model gives the fast model the
# slow clock-to-output, which hides hold misses at the top.
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(VIEWS_DATABASE)

# Parasitics
# ASAP7 ships a single extraction rule set, so the slow and the fast SPEF
# come from the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rem_top_$corner.spef
read_spef $views/rem_top_$corner.spef

# Timing model
# write_timing_model leaves the derates of the constraints out, so the
# model carries no OCV of its own. model-check measures what that costs
# at the ports.
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/flow/views_model.sdc
write_timing_model -library_name rem_top_func_$corner -cell_name rem_top $views/rem_top_func_$corner.lib

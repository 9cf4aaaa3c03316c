# Session setup shared by the stages after synthesis

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Corners
# The macros have a typical view only; it serves every corner. A stage
# can set ::stage_corners before this file to add the typical corner.
if {![info exists ::stage_corners]} {
  set ::stage_corners {slow SS fast FF}
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners {*}[dict keys $::stage_corners]
foreach {corner tag} $::stage_corners {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_nldm_*.lib*]] {
      if {[info exists ::stage_seq_dir] && [string match *_SEQ_* [file tail $lib]]} {
        set lib $::stage_seq_dir/[file tail $lib]
      }
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
}

proc open_stage {database {clock_tree 0} {spef ""}} {
  read_db $::env(REM_BUILD)/$database
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock nets above the leaves are estimated on M5 rather than with the
  # platform's average, which is about 2.7 times M5's resistance; leaf
  # nets take the signal value.
  set_wire_rc -clock -layer M5
  # The extraction goes in before the constraints: they pick the
  # register nearest the mean arrival as the reference of every port
  # budget when they are read, as sign-off does on its own extraction.
  # Read first, on the routed pilot of release 1.1 they picked one
  # 19 ps later than the extracted mean (runs record
  # 17_clock_tree_second_attempt).
  if {$spef ne ""} {
    foreach corner [dict keys $::stage_corners] {
      read_spef -corner $corner $spef
    }
  }
  # With a built tree the port budgets count from the mean arrival.
  set ::clock_tree_built $clock_tree
  read_sdc $::env(REM_ROOT)/constraints/rem_flow.sdc
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc save_stage {database} {
  write_db $::env(REM_BUILD)/$database
}

proc find_instance {path} {
  set block [ord::get_db_block]
  foreach name [list $path [string map {. /} $path]] {
    set instance [$block findInst $name]
    if {$instance ne "NULL"} {
      return $instance
    }
  }
  error "no instance $path in the netlist"
}

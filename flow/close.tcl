# Closing check and repair of the routed database
# check: one mode's sign-off constraints at SS, TT and FF on the
#   database's extraction; writes the worst slack of each corner, the
#   endpoints under the targets and the ten worst paths by group.
# repair: hold under the aim and setup under zero, on the flow
#   constraints (scan_en free, so both modes) at the three corners; the
#   new cells are legalized with every other cell locked and the
#   changed nets lose their wires for eco_route.tcl. Hold is read on
#   the database's extraction and mended with delay cells in front of
#   each endpoint, not by repair_timing, which times on placement
#   estimates.
# CLOSE_STEM names the database and its SPEF, CLOSE_OUT the output (a
# summary file for check, a database for repair).

set ::stage_corners {slow SS typ TT fast FF}
# Sequential views without the condition on the clock gates' falling
# arc, as sign-off reads them: with the condition, a gate whose SE is
# held at 1 in shift mode passes no edge, and the registers behind it
# go untimed.
set ::stage_seq_dir $::env(REM_BUILD)/close_lib
source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/rvt_libs.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
source $::env(REM_ROOT)/flow/eco_common.tcl
source $::env(REM_ROOT)/flow/vt_cells.tcl

set phase $::env(CLOSE_PHASE)
set stem $::env(CLOSE_STEM)
set reports $::env(REM_BUILD)/reports
set corners {slow SS typ TT fast FF}

# Targets
# Hold +5 ps is the margin that the block keeps for flat timing at the
# chip. The repair aims 3 ps above it, for the placement estimates of
# the new cells' nets, which their route changes.
set hold_target 5.0
set setup_target 0.0
set hold_aim 8.0
set setup_aim 2.0
set setup_repair_margin 10.0

# Delay cells for hold, with the least delay that each added at FF in
# front of a staging slot register of the release build (runs record
# 24_release_1_2); at SS and TT they add more.
set hold_cells {HB1xp67_ASAP7_75t_L 10.0 HB2xp67_ASAP7_75t_L 16.0 HB3xp67_ASAP7_75t_L 22.0 HB4xp67_ASAP7_75t_L 30.0}
# Margin that a cell's delay keeps over the miss, for the new wires
set hold_cell_margin 2.0

if {$phase eq "check"} {
  set mode $::env(CLOSE_MODE)
  read_db $::env(REM_BUILD)/$stem.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(REM_BUILD)/$stem.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(REM_ROOT)/constraints/rem_$mode.sdc
  set_propagated_clock [all_clocks]

  # Endpoints under a target as {slack endpoint startpoint}, read at once:
  # the next search frees the paths that this one returned.
  proc misses {delay corner target} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                       [get_full_name [get_property $path startpoint]]]
    }
    return [lsort -real -index 0 $found]
  }

  set lines {}
  foreach {corner tag} $corners {
    set setup [worst max $corner]
    set hold [worst min $corner]
    set setup_misses [misses max $corner $setup_target]
    set hold_misses [misses min $corner $hold_target]
    lappend lines [format "%s %s setup %.2f %d hold %.2f %d" $mode $tag $setup \
                     [llength $setup_misses] $hold [llength $hold_misses]]
    foreach {kind found} [list setup $setup_misses hold $hold_misses] {
      foreach miss [lrange $found 0 19] {
        lassign $miss slack endpoint startpoint
        lappend lines [format "  %s %s %.2f %s from %s" $tag $kind $slack $endpoint $startpoint]
      }
    }
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end \
      > $reports/${stem}_${mode}_${tag}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end \
      > $reports/${stem}_${mode}_${tag}_hold.rpt
  }
  set summary [open $::env(CLOSE_OUT) w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
} elseif {$phase eq "repair"} {
  open_stage $stem.odb 1 $::env(REM_BUILD)/$stem.spef
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  lassign [cell_snapshot $block] placed masters
  puts [format "close: before, setup %.2f ps at SS, hold %.2f / %.2f / %.2f ps at SS / TT / FF (flow constraints)" \
    [worst max slow] [worst min slow] [worst min typ] [worst min fast]]

  # Hold misses on the extraction, before any change
  # repair_timing re-estimates every net from placement once it runs, so
  # a miss that the routed wires make does not show to it: on the
  # release build its hold repair read -1.22 ps at FF as +8.25 ps and
  # inserted nothing, three rounds running (runs record 24_release_1_2).
  # Each miss is read here with its setup slack at SS and mended below.
  set hold_misses [dict create]
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_aim \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $hold_misses $name] || $slack < [lindex [dict get $hold_misses $name] 0]} {
        dict set hold_misses $name [list $slack $corner]
      }
    }
  }
  dict for {name miss} $hold_misses {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
    dict set hold_misses $name [list {*}$miss [expr {$path eq "" ? "" : [get_property $path slack]}]]
  }

  global_route -start_incremental

  # Setup, first by swaps in place up to the aim: the swapped cells
  # count as unchanged, so that their nets keep their wires. Only a miss
  # that the swaps leave is sized and buffered. Those nets are judged on
  # placement estimates until they are routed, hence a margin above the
  # aim; a path that passes is not touched, since its new route can
  # lose what the estimate gained (a pin swap on the tx0_tready path
  # read +13 ps on estimates and -19 ps once routed, runs record
  # 23_eco_desc_drop). Pin swaps are left out for the same reason.
  foreach line [swap_setup_paths $setup_aim close] {
    lassign $line name master
    dict set masters $name $master
  }
  if {[worst max slow] < $setup_target} {
    repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
      -skip_pin_swap
    puts [format "close: setup after repair %.2f ps at SS" [worst max slow]]
  }

  # Hold: delay cells in front of each endpoint under the aim
  # The smallest cell whose delay covers the miss and the margin, or a
  # chain of the largest; none where setup at SS (about twice the FF
  # delay) would fall under its aim. The next round's check reads the
  # result on the new extraction.
  allow_hold_cells
  set inserted 0
  set left {}
  dict for {name miss} $hold_misses {
    lassign $miss slack corner setup
    set need [expr {$hold_aim - $slack + $hold_cell_margin}]
    set chain {}
    while {$need > 0} {
      set pick ""
      foreach {cell delay} $hold_cells {
        if {$delay >= $need} {
          set pick $cell
          break
        }
      }
      if {$pick eq ""} {
        set pick $cell
      }
      lappend chain $pick
      set need [expr {$need - [dict get $hold_cells $pick]}]
    }
    set cost [tcl::mathop::+ {*}[lmap cell $chain {expr {2.0 * [dict get $hold_cells $cell]}}]]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || $setup eq "" || $setup - $cost < $setup_aim || [llength $chain] > 3} {
      lappend left [format "%s %.2f ps at %s, setup %s" $name $slack $corner $setup]
      continue
    }
    foreach cell $chain {
      set index 0
      while {[$block findInst close_hold_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell [get_full_name [lindex [get_lib_cells */$cell] 0]] -load_pins $pin \
        -buffer_name close_hold_$index -net_name close_hold_net_$index
      incr inserted
    }
  }
  puts [format "close: %d hold misses under %.1f ps, %d delay cells inserted, %d left" \
    [dict size $hold_misses] $hold_aim $inserted [llength $left]]
  foreach line $left {
    puts "close: hold left $line"
  }

  legalize_new $block $masters
  global_connect
  changed_wires_out $block $placed $masters $reports/${stem}_congestion.rpt
  puts [format "close: after, setup %.2f ps at SS, hold %.2f / %.2f / %.2f ps at SS / TT / FF on estimates" \
    [worst max slow] [worst min slow] [worst min typ] [worst min fast]]
  write_db $::env(REM_BUILD)/$::env(CLOSE_OUT)
} else {
  error "close: unknown phase $phase"
}

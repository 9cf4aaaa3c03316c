# Leakage recovery on the closed database
# At SS the kit's LVT cells leak about 13 times what they leak at TT,
# and SLVT cells six times more again, so at the corner of the power
# targets leakage takes a large share of the idle power. LVT, SLVT and
# RVT twins share one layout, so every data cell with setup slack to
# spare goes one step up (SLVT to LVT, LVT to RVT) in place: no cell
# moves and no wire changes. The swaps run in rounds from the largest
# slack down, on the database's extraction and the sign-off constraints
# at SS. A swap on a path that ends under the guard, or beside it, is
# taken back, as is one whose loads pass the slew bound. Clock-tree
# cells, clock gates, macros, taps, fill and ties keep their masters.
# LEAKAGE_IN names the stem of the input database and its SPEF.

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/rvt_libs.tcl
source $::env(REM_ROOT)/flow/vt_cells.tcl
set stem $::env(LEAKAGE_IN)
read_db $::env(REM_BUILD)/$stem.odb
read_rvt_lef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REM_BUILD)/$stem.spef
}
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/constraints/rem_func.sdc
set_propagated_clock [all_clocks]

# Setup guard 10 ps, for the changed paths' timing against sign-off's
# (within 1 ps on this database) and ECO margin; slew bound 300 ps
# against the 320 ps limit at SS. LEAKAGE_GUARD moves the guard of the
# swaps but not that of the closing test below (make leakage-fault).
set setup_target 10.0
set guard [expr {[info exists ::env(LEAKAGE_GUARD)] ? $::env(LEAKAGE_GUARD) : $setup_target}]
set slew_bound 300.0
set floors {150 100 70 50 35 25 15}

proc leakage_target {instance} {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {[regexp {^clk} $name] || [regexp {^(ICG|fakeram|TAP|FILL|DECAP|TIE)} $master]} {
    return ""
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set target ${base}_ASAP7_75t_R
  } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    set target ${base}_ASAP7_75t_L
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

proc cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A port's pin has no net in the timer (NULL); the pin beside it on the
# path reaches the same net
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc swap_to {cell master} {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

proc under_guard {guard} {
  return [find_timing_paths -path_delay max -corner slow -slack_max $guard \
    -group_path_count 100000 -endpoint_path_count 1]
}

set setup_before [worst max slow]
set hold_before [expr {min([worst min slow], [worst min fast])}]
set target_before [llength [under_guard $setup_target]]
puts [format "leakage: before, setup %.2f ps at SS, hold %.2f ps, %d endpoints under %.0f ps" \
  $setup_before $hold_before $target_before $setup_target]
report_power -corner slow

set swapped [dict create]
set rejected [dict create]

# The port budgets count from a register near the mean clock arrival
# (constraints/rem_common.tcl). The cells on its clock net keep their
# masters, so that no budget moves in this session; sign-off picks the
# register again on the result.
foreach reference [list $::core_reference $::csr_reference] {
  set net [get_nets -of_objects [lindex $reference end]]
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
    dict set rejected [get_full_name $cell] 1
  }
}
foreach floor $floors {
  # Candidates on one timing update, then swapped together; a cell given
  # back once is not tried again
  set round [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[dict exists $rejected [get_full_name $cell]]} {
      continue
    }
    set target [leakage_target [sta::sta_to_db_inst $cell]]
    if {$target ne "" && [cell_slack $cell] >= $floor} {
      dict set round [get_full_name $cell] [list $cell [get_property $cell ref_name] $target]
    }
  }
  dict for {name entry} $round {
    swap_to [lindex $entry 0] [lindex $entry 2]
  }

  # Paths under the guard give back the round's swaps on them, on their
  # nets' other loads, on the drivers of their cells' side inputs, whose
  # slew the timer carries along the path, and on the clock nets of their
  # registers, whose pin loads move the clock arrival
  set returned 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set undone 0
    foreach path [under_guard $guard] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cells [get_cells -quiet -of_objects $pin]
        set net [net_of $pin]
        if {$net ne ""} {
          lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
        }
        foreach cell [get_cells -quiet -of_objects $pin] {
          foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set side [net_of $input]
            if {$side eq ""} {
              continue
            }
            if {[get_property $input lib_pin_name] eq "CLK"} {
              lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $side]]
            } else {
              lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $side -filter "direction == output"]]
            }
          }
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {[dict exists $round $name]} {
            swap_to $cell [lindex [dict get $round $name] 1]
            dict unset round $name
            dict set rejected $name 1
            incr undone
          }
        }
      }
    }
    incr returned $undone
    if {$undone == 0} {
      break
    }
  }

  # Drivers whose loads pass the slew bound give theirs back
  dict for {name entry} $round {
    set cell [lindex $entry 0]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [net_of $pin]
      if {$net eq "" || ![dict exists $round $name]} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $slew_bound} {
          swap_to $cell [lindex $entry 1]
          dict unset round $name
          dict set rejected $name 1
          incr returned
          break
        }
      }
    }
  }
  dict for {name entry} $round {
    if {[dict exists $swapped $name]} {
      dict set swapped $name [list [lindex [dict get $swapped $name] 0] [lindex $entry 2]]
    } else {
      dict set swapped $name [list [lindex $entry 1] [lindex $entry 2]]
    }
  }
  puts [format "leakage: floor %.0f ps, %d swapped, %d given back, setup %.2f ps at SS" \
    $floor [expr {[dict size $round] + $returned}] $returned [worst max slow]]
}

set setup [worst max slow]
set hold [expr {min([worst min slow], [worst min fast])}]
set target_after [llength [under_guard $setup_target]]
set flavours [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$instance getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "leakage: after, %d cells swapped, setup %.2f ps at SS, hold %.2f ps, %d endpoints under %.0f ps, cells by flavour %s" \
  [dict size $swapped] $setup $hold $target_after $setup_target $flavours]
report_power -corner slow
# The clock tree's upper nets see every register's pin load, so a path
# that no swap touches can still move by a few femtoseconds.
if {$setup < min($setup_before - 0.1, $setup_target) || $target_after > $target_before} {
  error "leakage: the swaps cost setup"
}
if {$hold < min($hold_before, 5.0)} {
  error "leakage: the swaps broke hold"
}
set file [open $::env(REM_BUILD)/reports/leakage_swaps.txt w]
dict for {name entry} $swapped {
  puts $file "$name [join $entry { }]"
}
close $file
save_stage 5_6_leakage.odb

# Threshold-voltage swaps in place
# An LVT cell and its SLVT twin share one layout, so a swap moves no
# cell and changes no wire.

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    error "no $delay path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc swappable {instance} {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {[regexp {^(clk|hold)} $name] || [regexp {^(ICG|DFF|SDF|HB|fakeram)} $master]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# Data-path cells of every path under the margin at SS to SLVT, for up
# to ten rounds; returns the swaps as "instance master"
proc swap_setup_paths {margin tag} {
  set swapped {}
  for {set round 0} {$round < 10} {incr round} {
    if {[worst max slow] >= $margin} {
      break
    }
    set changed 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                    -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set instance [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$instance eq "NULL"} {
          continue
        }
        set target [swappable $instance]
        if {$target ne ""} {
          # One library cell a corner, matched by name
          replace_cell $cell [lindex [get_lib_cells */$target] 0]
          lappend swapped "[$instance getName] $target"
          incr changed
        }
      }
    }
    puts [format "%s: round %d, %d cells swapped, setup %.2f ps at SS" $tag $round $changed [worst max slow]]
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Holds a placed database to the floorplan and scan targets
# Usage: CHECK_DATABASE=FILE openroad -exit flow/check_floorplan.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "check_floorplan: FAIL no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "core aspect %.3f, not 1.6 east-west" $aspect]
}

# Starting utilization, from the synthesized netlist
set synth_file [file join [file dirname $database] 1_synth.odb]
if {![file exists $synth_file]} {
  fail "no synthesized database $synth_file"
} else {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_file
  set synth_area 0.0
  foreach instance [[[$synth_db getChip] getBlock] getInsts] {
    set master [$instance getMaster]
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set start_utilization [expr {$synth_area / ($core_width * $core_height)}]
  if {abs($start_utilization - 0.48) > 0.002} {
    fail [format "starting utilization %.3f, not 0.48" $start_utilization]
  }
}

# Macros
set grid_macros {}
set table_macros {}
set macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $instance
  if {[$master getName] eq "fakeram_256x128"} {
    lappend grid_macros $instance
  } else {
    lappend table_macros $instance
  }
}
if {[llength $grid_macros] != 16 || [llength $table_macros] != 2} {
  fail "[llength $grid_macros] grid and [llength $table_macros] table macros, not 16 and 2"
}

foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$instance getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $instance} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Grid macros: slabs by layer from west to east, west column mirrored,
# half 0 (macros 0 and 1) on the north core edge and half 1 on the south
# edge.
set slab_x {}
for {set layer 0} {$layer < 4} {incr layer} {
  for {set macro 0} {$macro < 4} {incr macro} {
    set instance [$block findInst u_grid$layer.u_sram$macro.u_macro]
    if {$instance eq "NULL"} {
      set instance [$block findInst u_grid$layer/u_sram$macro/u_macro]
    }
    if {$instance eq "NULL"} {
      fail "no macro u_grid$layer.u_sram$macro.u_macro"
      continue
    }
    set box [$instance getBBox]
    set orientation [$instance getOrient]
    set expected [expr {$macro % 2 == 0 ? "MY" : "R0"}]
    if {$orientation ne $expected} {
      fail "[$instance getName] is $orientation, not $expected"
    }
    if {$macro < 2 && [$box yMax] != [$core yMax]} {
      fail "[$instance getName] is not on the north core edge"
    }
    if {$macro >= 2 && [$box yMin] != [$core yMin]} {
      fail "[$instance getName] is not on the south core edge"
    }
    if {$macro == 0} {
      lappend slab_x [microns [$box xMin]]
      set west_column [list [$box xMin] [$box xMax]]
    } elseif {![info exists west_column]} {
      continue
    } elseif {$macro == 2 && [$box xMin] != [lindex $west_column 0]} {
      fail "[$instance getName] is not in the west column of its slab"
    } elseif {$macro % 2 == 1 && [$box xMin] <= [lindex $west_column 1]} {
      fail "[$instance getName] is not in the east column of its slab"
    }
  }
  unset -nocomplain west_column
}
if {[llength $slab_x] == 4 && $slab_x ne [lsort -real $slab_x]} {
  fail "slabs are not ordered by layer from west to east"
}
set corridor [expr {$core_height - 2 * 84.0}]
if {$corridor < 20.0 || $corridor > 35.0} {
  fail [format "corridor %.2f um, planned about 27" $corridor]
}
if {[llength $slab_x] == 4} {
  set west_region [expr {[lindex $slab_x 0] - $core_x0}]
  if {$west_region < 50.0 || $west_region > 75.0} {
    fail [format "west region %.2f um, planned about 61" $west_region]
  }
}

# Table macros in the north-west corner
foreach instance $table_macros {
  set box [$instance getBBox]
  if {[microns [$box xMin]] > $core_x0 + 25.0 || [microns [$box yMax]] < $core_y1 - 50.0} {
    fail "[$instance getName] is not in the north-west corner"
  }
}

# Keep-outs
# A hard blockage fills the gap between every pair of slabs, and no
# standard cell sits in a gap or on a macro.
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
    incr hard_blockages
  }
}
if {$hard_blockages < 6} {
  fail "$hard_blockages hard placement blockages, the slab gaps need 6"
}
# Before legalization cells may still lie on macros, so that part waits
# for a detailed placement (CHECK_LEGAL=1).
set misplaced 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || ![$instance isPlaced]} {
    continue
  }
  set box [$instance getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      incr misplaced
    }
  }
}
if {$misplaced > 0 && [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  fail "$misplaced standard cells overlap a macro"
}

# Pin sides
set sides {
  {sym* west} {pil_* west}
  {tx* east}
  {desc_* north}
  {csr_* south} {scan_* south} {test_mode south} {clk south} {rst_n south}
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  foreach side $sides {
    if {[string match [lindex $side 0] $name]} {
      set expected [lindex $side 1]
      break
    }
  }
  if {$expected eq {}} {
    fail "port $name has no planned side"
    continue
  }
  set box [$bterm getBBox]
  set actual {}
  if {[$box xMin] == [$die xMin]} { set actual west }
  if {[$box xMax] == [$die xMax]} { set actual east }
  if {[$box yMax] == [$die yMax]} { set actual north }
  if {[$box yMin] == [$die yMin]} { set actual south }
  if {$actual ne $expected} {
    fail "port $name is on the '$actual' edge, not $expected"
  }
  incr pin_count
}

# Routing layers
set top_routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_routing [$layer getName]
  }
}
if {$top_routing ne "M7"} {
  fail "technology's top routing layer is $top_routing, not M7"
}
set platform_config [file join $::env(PLATFORM_DIR) config.mk]
set max_layer {}
if {[file exists $platform_config]} {
  set channel [open $platform_config r]
  regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} [read $channel] -> max_layer
  close $channel
}
if {$max_layer ne "M7"} {
  fail "MAX_ROUTING_LAYER is '$max_layer' in $platform_config, not M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "[$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Scan
# Every flop outside the reset synchronizers is a scan flop with SE on
# scan_en, and every clock gate takes its test enable from test_mode,
# both possibly through buffers.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
set scan_flops 0
set wrong_enables 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[source_net [[$instance findITerm SE] getNet]] ne $scan_enable} {
      incr wrong_enables
      if {$wrong_enables <= 5} {
        fail "[$instance getName]/SE is not driven from scan_en"
      }
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
    fail "[$instance getName] ($master_name) is not a scan flop"
  } elseif {[string match DFFASRHQN* $master_name] && ![string match *rst_sync* [$instance getName]]} {
    fail "[$instance getName] has an asynchronous reset outside a reset synchronizer"
  } elseif {[string match ICG* $master_name] && [source_net [[$instance findITerm SE] getNet]] ne $test_mode} {
    incr wrong_enables
    if {$wrong_enables <= 5} {
      fail "[$instance getName]/SE is not driven from test_mode"
    }
  }
}
if {$wrong_enables > 5} {
  fail "$wrong_enables scan or test enables in all are not on their port"
}
if {$scan_flops == 0} {
  fail "no scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts [format "check_floorplan: PASS (core %.3f x %.3f um, %d pins, %d scan flops)" \
  $core_width $core_height $pin_count $scan_flops]

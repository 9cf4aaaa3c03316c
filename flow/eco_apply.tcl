# Functional ECO on the routed base database
# The edits of flow/eco_import.py are made with the incremental global
# route watching, the new cells are legalized with every base cell
# locked, timing is repaired locally, and every net whose pins changed
# loses its wire for eco_route.tcl. ECO_BASE names the base database and
# its SPEF, ECO_EDITS the edit script, ECO_OUT the output database.

source $::env(REM_ROOT)/flow/setup.tcl
source $::env(REM_ROOT)/flow/hold_cells.tcl
source $::env(REM_ROOT)/flow/eco_common.tcl
read_db $::env(ECO_BASE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner [dict keys $::stage_corners] {
  read_spef -corner $corner $::env(ECO_BASE).spef
}
set ::clock_tree_built 1
read_sdc $::env(REM_ROOT)/constraints/rem_flow.sdc
set_propagated_clock [all_clocks]
foreach pattern $::env(DONT_USE_CELLS) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REM_BUILD)/reports
file mkdir $reports
lassign [cell_snapshot $block] placed masters
report_worst_slack -max
report_worst_slack -min

# Edits
set ::eco_touched [dict create]
proc touched {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}
proc eco_instance {master name} {
  set instance [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$instance eq "NULL"} {
    error "eco_apply: cannot create $name"
  }
}
proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "eco_apply: cannot create net $name"
  }
}
proc eco_iterm {instance pin} {
  set found [$::block findInst $instance]
  if {$found eq "NULL"} {
    error "eco_apply: no instance $instance"
  }
  return [$found findITerm $pin]
}
proc eco_connect {instance pin net} {
  set target [$::block findNet $net]
  if {$target eq "NULL"} {
    error "eco_apply: no net $net"
  }
  [eco_iterm $instance $pin] connect $target
  touched $target
}
proc eco_disconnect {instance pin net} {
  set iterm [eco_iterm $instance $pin]
  if {[[$iterm getNet] getName] ne $net} {
    error "eco_apply: $instance/$pin is not on $net"
  }
  touched [$iterm getNet]
  $iterm disconnect
}
proc eco_remove {instance} {
  set found [$::block findInst $instance]
  foreach iterm [$found getITerms] {
    touched [$iterm getNet]
  }
  odb::dbInst_destroy $found
}
proc eco_remove_net {net} {
  dict unset ::eco_touched $net
  odb::dbNet_destroy [$::block findNet $net]
}
# A cell renamed in place keeps its place and master, so its nets keep
# their wires.
proc eco_rename {instance name} {
  set found [$::block findInst $instance]
  if {$found eq "NULL" || ![$found rename $name]} {
    error "eco_apply: cannot rename $instance to $name"
  }
  foreach table {::placed ::masters} {
    if {[dict exists [set $table] $instance]} {
      dict set $table $name [dict get [set $table] $instance]
    }
  }
}
proc eco_place {instance x y} {
  set found [$::block findInst $instance]
  $found setLocation $x $y
  $found setPlacementStatus PLACED
}

global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
legalize_new $block $masters
report_worst_slack -max
report_worst_slack -min

# Hold of the new paths
# The base nets keep their extraction and the new ones have none yet,
# so this repair is a first pass; the closing stage repairs setup and
# hold again on the routed block's own extraction. The repair covers
# every endpoint under the margin, those of the base included: at 12 ps
# it placed 190 hold cells and the routed block read -1.0 ps of setup on
# the read path, at 8 ps 22 cells with two new registers at +4.8 ps of
# hold, which the closing stage repairs (runs record 23_eco_desc_drop).
allow_hold_cells
repair_timing -hold -hold_margin 8 -setup_margin 2 -max_buffer_percent 2 -skip_buffer_removal
legalize_new $block $masters
global_connect

# Wires of the changed nets out: the nets of new, resized and moved
# cells, and the nets that the edits gave or took a pin
set changed [changed_wires_out $block $placed $masters $reports/7_1_congestion.rpt]
set destroyed 0
dict for {name value} $::eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_apply: $changed changed nets, [dict size $::eco_touched] nets touched by the edits, $destroyed more wires removed"
write_db $::env(REM_BUILD)/$::env(ECO_OUT)

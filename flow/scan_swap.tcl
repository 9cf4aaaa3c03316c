# Scan flops and clock-gate test enables

source $::env(REM_ROOT)/flow/setup.tcl
open_stage 2_2_tapcell.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  error "scan_swap: scan_en or test_mode missing"
}

# Tie cells for the scan inputs
# Stitching after placement replaces these. One tie cell serves 32 flops,
# which keeps the count of tie cells low without one huge net.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_group 32
set tie_count 0
set tie_net NULL

proc next_tie_net {} {
  global block tie_master tie_count tie_net
  set name scan_si_tie_$tie_count
  set tie [odb::dbInst_create $block $tie_master $name]
  set tie_net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L] connect $tie_net
  incr tie_count
}

# Flop swap
# The scan twin of DFFHQNx<n> is SDFHx<n>, with the same QN output. The
# pin lists differ, so each flop is rebuilt under its own name.
set swapped 0
set flops {}
foreach instance [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$instance getMaster] getName] -> drive flavour]} {
    lappend flops [list $instance SDFHx${drive}_ASAP7_75t_$flavour]
  }
}
foreach flop $flops {
  lassign $flop instance scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }
  set name [$instance getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$instance findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$swapped % $tie_group == 0} {
    next_tie_net
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $tie_count tie cells"

# Clock-gate test enables
# Synthesis ties SE of the gates that it infers low. In shift mode every
# gate must be open, so SE goes to test_mode as in rem_clock_gate.
set moved 0
foreach instance [$block getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} {
    continue
  }
  set test_enable [$instance findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $test_mode} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net ne "NULL" && !$tied} {
    error "scan_swap: [$instance getName]/SE is on [$net getName], neither test_mode nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $test_mode
  incr moved
}
puts "scan_swap: $moved clock gates moved to test_mode"

# Left over
set plain 0
foreach instance [$block getInsts] {
  if {[string match DFFHQN* [[$instance getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain DFFHQN flops left"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
save_stage 2_3_scan.odb

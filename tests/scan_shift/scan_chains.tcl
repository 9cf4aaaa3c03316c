# Scan chain trace and netlist for the shift simulation

source $::env(REM_ROOT)/flow/setup.tcl
read_db $::env(SCAN_DATABASE)

set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
set core_chains 16
set csr_chain 16
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
  puts "scan_chains: FAIL $message"
}

# Netlist
# Taps, fillers and decaps have no signal pins and stay out of it.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/rem_top.v

# Cell classes
# Buffers, delay cells and inverters are the only cells allowed between
# a scan output and the next scan input. ASAP7 has no separate delay
# cells; the hold buffers are the HB cells.
proc polarity {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return 1
  }
  return -1
}

proc output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and scan outputs reachable from a net
# Each reached end is {SI flop parity cells} or {PORT name parity cells},
# with the count of buffers and inverters passed. The walk ignores every
# other sink, so the functional fanout of a scan flop and its output
# ports do not count.
proc scan_ends {net} {
  set ends {}
  set pending [list [list $net 0 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity cells
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend ends [list PORT [$bterm getName] $parity $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master_name [[$instance getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name]} {
        if {$pin eq "SI"} {
          lappend ends [list SI $instance $parity $cells]
        }
        continue
      }
      set inverts [polarity $master_name]
      if {$inverts >= 0} {
        lappend pending [list [output_net $instance] [expr {$parity ^ $inverts}] [expr {$cells + 1}]]
      }
    }
  }
  return $ends
}

# Clock source of a flop
# The walk goes back from the clock pin through clock gates, buffers and
# inverters to an input port, and notes an odd count of inverters.
proc clock_source {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$parity ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inverts [polarity $master_name]
    if {$inverts < 0} {
      return {}
    }
    set parity [expr {$parity ^ $inverts}]
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Scan flops
set scan_flops {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    lappend scan_flops $instance
  }
}
# Storage outside the chains
# Only a reset synchronizer's flops may stay out of scan. Such a flop has
# an asynchronous pin that a raw reset port drives through buffers and
# inverters; every other storage cell is a functional register that the
# chains cannot load or capture.
set reset_ports {rst_n csr_rst_n}

proc input_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [polarity [[$driver getMaster] getName]] < 0} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set other_flops 0
set functional_outside 0
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  incr other_flops
  set from_reset_port 0
  foreach pin {RESETN SETN} {
    set iterm [$instance findITerm $pin]
    if {$iterm ne "NULL" && [input_port [$iterm getNet]] in $reset_ports} {
      set from_reset_port 1
    }
  }
  if {!$from_reset_port} {
    incr functional_outside
    fail "[$instance getName] ($master_name) is a storage cell outside the chains and no reset synchronizer's flop"
  }
}
puts "scan_chains: [llength $scan_flops] scan flops, $other_flops storage cells outside scan,\
  $functional_outside of them functional"

# Chains
# A chain is followed hop by hop from its input port. Every hop must end
# at exactly one scan input, and the last at the chain's own output port.
set chain_of [dict create]
set chain_count 0
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parity 0
  set between 0
  set domains {}
  set complete 0
  set where "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set ends [scan_ends $net]
    if {[llength $ends] == 0} {
      fail "chain $chain is broken after $where (net [$net getName] reaches no scan input)"
      break
    }
    if {[llength $ends] > 1} {
      fail "chain $chain branches after $where to [llength $ends] scan inputs or ports"
      break
    }
    lassign [lindex $ends 0] kind object hop_parity hop_cells
    set parity [expr {$parity ^ $hop_parity}]
    incr between $hop_cells
    if {$kind eq "PORT"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      } else {
        set complete 1
      }
      break
    }
    set name [$object getName]
    if {[dict exists $chain_of $name]} {
      fail "chain $chain reaches $name, which is already on chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    incr length
    set parity [expr {$parity ^ 1}]
    set domain [clock_source [[$object findITerm CLK] getNet]]
    if {$domain eq ""} {
      set domain none
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set where $name
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain is broken at $name (QN unconnected)"
    }
  }

  set expected [expr {$chain == $csr_chain ? "csr_clk" : "clk"}]
  if {[llength $domains] > 1} {
    fail "chain $chain mixes clock domains: [join $domains {, }]"
  } elseif {$complete && $domains ne [list $expected]} {
    fail "chain $chain is clocked by '[join $domains]', not $expected"
  }
  puts [format "scan_chains: chain %2d  %-7s %5d flops  %4d buffers or inverters  parity %d  %s" $chain \
    [join $domains /] $length $between $parity [expr {$complete ? "complete" : "BROKEN"}]]
  lappend chains [list $chain [lindex $domains 0] $length $parity $complete]
}

if {$chain_count != $core_chains + 1} {
  fail "$chain_count chains, expected [expr {$core_chains + 1}]"
}

# The log names the first ten flops on no chain, the file names all.
set unchained 0
set unchained_file [open $out_dir/unchained.txt w]
foreach instance $scan_flops {
  if {![dict exists $chain_of [$instance getName]]} {
    incr unchained
    puts $unchained_file [$instance getName]
    if {$unchained <= 10} {
      fail "[$instance getName] is on no chain"
    }
  }
}
close $unchained_file
if {$unchained > 10} {
  fail "[expr {$unchained - 10}] more scan flops are on no chain"
}

# Testbench inputs
# The chain table gives each chain's length and parity to the testbench;
# the port file declares and connects every port of the block.
set table [open $out_dir/chains.txt w]
foreach item $chains {
  lassign $item chain domain length parity complete
  puts $table "$chain [expr {$domain eq {csr_clk} ? 1 : 0}] $length $parity"
}
close $table

set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
  dict set directions $name [$bterm getIoType]
}
set ports [open $out_dir/ports.svh w]
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $directions $name] eq "INPUT"} {
    puts $ports "  logic ${range}$name = '0;"
  } else {
    puts $ports "  wire ${range}$name;"
  }
  lappend connections "    .$name\($name\)"
}
puts $ports "  [$block getName] dut (\n[join $connections ",\n"]\n  );"
close $ports

if {[llength $errors] > 0} {
  puts "scan_chains: FAIL [llength $errors] faults in the chain structure"
  exit 1
}
puts "scan_chains: PASS $chain_count chains, [llength $scan_flops] scan flops"

# Plants a deliberate fault: one scan input in a copy of the database is tied low, which cuts its chain

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# The first scan flop whose SI is driven by a cell, so that the cut falls
# inside a chain rather than at its input port.
set victim NULL
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  set net [[$instance findITerm SI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set victim $instance
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL"} {
  error "scan_chain_cut: no scan flop with a driven SI"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_chain_cut_tie]
set tie_net [odb::dbNet_create $block scan_chain_cut_tie_net]
[$tie findITerm L] connect $tie_net
set si [$victim findITerm SI]
$si disconnect
$si connect $tie_net
puts "scan_chain_cut: SI of [$victim getName] tied low"

write_db $::env(FAULT_OUTPUT)

# Plants a deliberate fault: one scan enable in a copy of the database is tied low, so that flop captures D in shift

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

# The first scan flop whose QN feeds the SI of another, so that the
# fault sits inside a chain and its chain still traces as complete.
set victim NULL
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  set net [[$instance findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set victim $instance
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL"} {
  error "scan_enable_cut: no scan flop that feeds another's SI"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_cut_tie]
set tie_net [odb::dbNet_create $block scan_enable_cut_tie_net]
[$tie findITerm L] connect $tie_net
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $tie_net
puts "scan_enable_cut: SE of [$victim getName] tied low"

write_db $::env(FAULT_OUTPUT)

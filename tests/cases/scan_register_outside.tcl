# Plants a deliberate fault: a functional register outside the chains in a copy of the database, a plain flop beside the first scan flop on that flop's clock and data

read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

set model NULL
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    set model $instance
    break
  }
}
if {$model eq "NULL"} {
  error "scan_register_outside: no scan flop"
}

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] scan_register_outside_flop]
foreach pin {CLK D} {
  [$flop findITerm $pin] connect [[$model findITerm $pin] getNet]
}
lassign [$model getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
puts "scan_register_outside: [$flop getName] on the clock and data of [$model getName]"

write_db $::env(FAULT_OUTPUT)

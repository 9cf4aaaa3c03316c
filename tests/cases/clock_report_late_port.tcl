# Port register clocked late: eight buffers in front of the clock pin of the register behind desc_valid
# Usage: CASE_SOURCE=ODB CASE_OUTPUT=ODB PLATFORM_DIR=DIR openroad -exit tests/cases/clock_report_late_port.tcl
# The clock pin of that register is written to CASE_OUTPUT.pin.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Register behind the port
set register ""
foreach endpoint [get_fanout -from [get_ports desc_valid] -endpoints_only -flat] {
  if {[get_pins -quiet [get_full_name [$endpoint instance]]/CLK] ne ""} {
    set register [$endpoint instance]
    break
  }
}
if {$register eq ""} {
  error "no register with a CLK pin behind desc_valid"
}
set flop [sta::sta_to_db_inst $register]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]

# Buffer chain on its clock pin
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location [$flop getLocation]
$clock_pin disconnect
set net $clock_net
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master case_late_clock_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_late_clock_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_db $::env(CASE_OUTPUT)
set channel [open $::env(CASE_OUTPUT).pin w]
puts $channel "[get_full_name $register]/CLK"
close $channel
puts "clock_report_late_port: [get_full_name $register]/CLK behind 8 buffers"

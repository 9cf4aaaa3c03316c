# Synthesis of an ECO's hand-written correction (yosys -c)
# Environment: ECO_FIX_RTL, ECO_FIX_TOP, ECO_FIX_NETLIST, PLATFORM_DIR.
# Mapped to the base's LVT cells with its dont-use list, flat, with no
# constants left for tie cells.
yosys -import
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  if {[llength $found] != 1} {
    error "eco_fix: no single $group LVT library in $lib_dir"
  }
  lappend libraries -liberty [lindex $found 0]
}
read_verilog -sv $::env(ECO_FIX_RTL)
synth -flatten -top $::env(ECO_FIX_TOP)
abc {*}$libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_FIX_NETLIST)

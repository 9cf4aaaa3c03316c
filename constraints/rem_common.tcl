# Constraints shared by every mode, in ps and fF
# The mode file sets clk_period, csr_clk_period, budget_mode (func or
# shift) and case_value (0, 1, or empty to leave the test controls free).

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register-port clock
create_clock -name csr_clk -period $csr_clk_period [get_ports csr_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
if {$case_value ne {}} {
  # Test controls are held per mode: 0 in functional mode, 1 in scan shift.
  set_case_analysis $case_value [get_ports test_mode]
  # Scan enable follows test_mode in each mode, as above.
  set_case_analysis $case_value [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
# The macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set csr_reference [at_mean_arrival csr_clk]

proc port_budget {reference max_in max_out inputs outputs} {
  if {[llength $inputs] > 0} {
    set_input_delay {*}$reference -max $max_in $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$reference -max $max_out $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# In shift mode every port gets 30% of its clock period.
proc budget {mode functional period} {
  if {$mode eq "shift"} {
    return [expr {ceil(0.3 * $period)}]
  }
  return $functional
}

# Descriptor stream
port_budget $core_reference [budget $budget_mode 420 $clk_period] [budget $budget_mode 420 $clk_period] \
  [get_ports {desc_data[*] desc_valid}] [get_ports desc_ready]

# Layer streams
port_budget $core_reference [budget $budget_mode 380 $clk_period] [budget $budget_mode 380 $clk_period] \
  [get_ports {sym*_data[*] sym*_valid sym*_last}] [get_ports sym*_ready]

# Pilot stream
port_budget $core_reference [budget $budget_mode 380 $clk_period] [budget $budget_mode 380 $clk_period] \
  [get_ports {pil_data[*] pil_valid pil_last}] [get_ports pil_ready]

# Transform outputs and start request
port_budget $core_reference [budget $budget_mode 425 $clk_period] [budget $budget_mode 425 $clk_period] \
  [get_ports {tx*_tready tx_start}] [get_ports {tx*_tdata[*] tx*_tvalid tx*_tlast tx*_tuser[*] tx_pending}]

# Register port
port_budget $csr_reference [budget $budget_mode 4000 $csr_clk_period] [budget $budget_mode 4000 $csr_clk_period] \
  [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] [get_ports {csr_ack csr_rdata[*] csr_err}]

# Scan and test controls
# Chains 0 to 15 run on clk, chain 16 on csr_clk.
set scan_core_budget [expr {ceil(0.3 * $clk_period)}]
set scan_csr_budget [expr {ceil(0.3 * $csr_clk_period)}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
port_budget $core_reference $scan_core_budget $scan_core_budget $core_scan_in $core_scan_out
port_budget $csr_reference $scan_csr_budget $scan_csr_budget \
  [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# scan_en and test_mode reach the flops and clock gates of both domains.
# Sign-off holds them constant in every mode; the flow leaves them free,
# and then each domain times them against its own clock.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max $scan_core_budget $test_controls
set_input_delay {*}$core_reference -min 0 $test_controls
if {$case_value eq {}} {
  set_input_delay {*}$csr_reference -max $scan_csr_budget -add_delay $test_controls
  set_input_delay {*}$csr_reference -min 0 -add_delay $test_controls
  # The clk-based delay of the free test controls does not apply to
  # csr_clk registers, which have their own delay above.
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks csr_clk]
  # Nor does their csr_clk-based delay apply to clk registers.
  set_false_path -from [get_clocks csr_clk] -through $test_controls -to [get_clocks clk]
  # The test controls change only with the clocks stopped or in shift
  # mode at 10 ns, so the flow gives them ten cycles for setup rather
  # than closing a 10,000-load net at the core period.
  set_multicycle_path -setup 10 -from $test_controls
  # Their hold check stays on the launch edge.
  set_multicycle_path -hold 9 -from $test_controls
}

# Raw resets
# Both enter only through their reset synchronizers, which are clocked by
# the domain that each reset belongs to.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$csr_reference 0 [get_ports csr_rst_n]

# rst_n is asynchronous to clk and reaches only the asynchronous pins of
# rem_reset_sync, whose two flops retime its release. Its path is
# therefore bounded to one core period instead of timed against clk, and
# it takes no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# csr_rst_n enters its own rem_reset_sync on csr_clk in the same way.
set_max_delay 943 -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports csr_rst_n]

# Crossings between clk and csr_clk
# The register port crosses as a four-phase level handshake. The request
# and acknowledge levels each pass a two-flop rem_sync, and the address,
# write data, write enable and response are held stable in registers
# until the other side has seen the level. A held bus must settle before
# the level behind it is synchronized, so every crossing is bounded to
# one core period instead of timed as a synchronous path.
# Request, address and write data into the core
set_max_delay 943 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# Acknowledge and response back to the register port
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# No hold check across the asynchronous clocks, because the receiving
# flop either sees a level through a synchronizer or samples a bus that
# is held stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

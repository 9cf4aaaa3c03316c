# Synthesis with clock gates inferred ahead of flop mapping

# Yosys keeps a Tcl command that exists before 'yosys -import', so this
# wrapper stays in place when the stock script maps the flops. SE is tied
# low here; scan_swap.tcl moves it to test_mode.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

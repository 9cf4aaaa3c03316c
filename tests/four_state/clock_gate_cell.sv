// Functional model of the kit clock gate for Icarus (latch_posedge_precontrol in the Liberty)
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // An unknown latch passes no clock. A 0-to-x edge would clock the flops behind the gate in
  // simulation, and so hide a gate that stays shut through reset in silicon.
  assign GCLK = CLK & (enable_latch === 1'b1);

  // every gate must pass the clock while the testbench holds rst_n
  always @(posedge CLK) begin
    if (rem_four_state_tb.gates_must_open && enable_latch !== 1'b1) begin
      rem_four_state_tb.gate_shut($sformatf("%m"));
    end
  end

endmodule

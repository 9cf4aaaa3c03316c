// Grid of one layer: two halves of two 256x128 macros each, one write port and one read port.
// Half h is u_sram(2h) for words 0 to 255 and u_sram(2h+1) for words 256 to 511. The write side and the
// read side always work on different halves, so every macro sees at most one of them in a cycle.
// gr_data is registered behind the read multiplexer and is valid two cycles after gr_en.
module rem_grid (
  input  logic         clk,
  input  logic         rst,

  input  logic         gw_en,
  input  logic         gw_half,
  input  logic [8:0]   gw_addr,
  input  logic [127:0] gw_data,

  input  logic         gr_en,
  input  logic         gr_half,
  input  logic [8:0]   gr_addr,
  output logic [127:0] gr_data
);

  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   macro_enable;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_rdata [4];
  logic [3:0]   read_select;

  // macro selects
  for (genvar m = 0; m < 4; m++) begin : g_select
    assign write_hit[m] = gw_en && gw_half == m[1] && gw_addr[8] == m[0];
    assign read_hit[m] = gr_en && gr_half == m[1] && gr_addr[8] == m[0];
    assign macro_enable[m] = write_hit[m] || read_hit[m];
    assign macro_addr[m] = write_hit[m] ? gw_addr[7:0] : gr_addr[7:0];
  end

  // macros
  rem_sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (write_hit[0]),
    .addr  (macro_addr[0]),
    .wdata (gw_data),
    .rdata (macro_rdata[0])
  );

  rem_sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (write_hit[1]),
    .addr  (macro_addr[1]),
    .wdata (gw_data),
    .rdata (macro_rdata[1])
  );

  rem_sram_256x128 u_sram2 (
    .clk   (clk),
    .ce    (macro_enable[2]),
    .we    (write_hit[2]),
    .addr  (macro_addr[2]),
    .wdata (gw_data),
    .rdata (macro_rdata[2])
  );

  rem_sram_256x128 u_sram3 (
    .clk   (clk),
    .ce    (macro_enable[3]),
    .we    (write_hit[3]),
    .addr  (macro_addr[3]),
    .wdata (gw_data),
    .rdata (macro_rdata[3])
  );

  // read multiplexer, one-hot so that each bit is a plain AND-OR
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    gr_data <= ({128{read_select[0]}} & macro_rdata[0])
             | ({128{read_select[1]}} & macro_rdata[1])
             | ({128{read_select[2]}} & macro_rdata[2])
             | ({128{read_select[3]}} & macro_rdata[3]);
  end

  // The half control never lets a lane write the half that is being read.
  write_read_apart : assert property (@(posedge clk) disable iff (rst) (write_hit & read_hit) == 4'b0);

endmodule

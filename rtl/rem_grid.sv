// Grid of one layer: two halves of two 256x128 macros each, one write port and one read port.
// Half h is u_sram(2h) for words 0 to 255 and u_sram(2h+1) for words 256 to 511. The write side and the
// read side always work on different halves, so every macro sees at most one of them in a cycle.
// Every macro pin is driven by its own input register, which is also the transport stage that carries a
// write from the lane to the macro rows, so a write reaches its macro one cycle after gw_en and write_done
// marks the cycle in which word 409 is written. Read data passes a row register per half (the 2:1 choice
// between the macros of that half, placed beside its row) and then the half select into gr_data, which is
// valid four cycles after gr_en.
module rem_grid (
  input  logic         clk,
  input  logic         rst,

  input  logic         gw_en,
  input  logic         gw_half,
  input  logic [8:0]   gw_addr,
  input  logic [127:0] gw_data,
  input  logic         gw_last,
  output logic         write_active,
  output logic         write_done,

  input  logic         gr_en,
  input  logic         gr_half,
  input  logic [8:0]   gr_addr,
  output logic [127:0] gr_data
);

  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [4];
  logic [3:0]   macro_read;
  logic [3:0]   rdata_valid;
  logic [127:0] row_data [2];
  logic         row_half;

  // macro selects
  for (genvar m = 0; m < 4; m++) begin : g_select
    assign write_hit[m] = gw_en && gw_half == m[1] && gw_addr[8] == m[0];
    assign read_hit[m] = gr_en && gr_half == m[1] && gr_addr[8] == m[0];
  end

  // write transport and macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
      write_active <= 1'b0;
      write_done <= 1'b0;
    end else begin
      macro_ce <= write_hit | read_hit;
      macro_we <= write_hit;
      write_active <= gw_en;
      write_done <= gw_en && gw_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_hit[m] || read_hit[m]) begin
        macro_addr[m] <= write_hit[m] ? gw_addr[7:0] : gr_addr[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gw_en) begin
      macro_wdata <= gw_data;
    end
  end

  // macros
  rem_sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0])
  );

  rem_sram_256x128 u_sram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1])
  );

  rem_sram_256x128 u_sram2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[2])
  );

  rem_sram_256x128 u_sram3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[3])
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= '0;
      rdata_valid <= '0;
      row_half <= 1'b0;
    end else begin
      macro_read <= read_hit;
      rdata_valid <= macro_read;
      row_half <= rdata_valid[2] || rdata_valid[3];
    end
  end

  // row registers, one per half
  for (genvar h = 0; h < 2; h++) begin : g_row
    always_ff @(posedge clk) begin
      if (rdata_valid[2*h] || rdata_valid[2*h+1]) begin
        row_data[h] <= rdata_valid[2*h+1] ? macro_rdata[2*h+1] : macro_rdata[2*h];
      end
    end
  end

  // half select
  always_ff @(posedge clk) begin
    gr_data <= row_half ? row_data[1] : row_data[0];
  end

  // The half control never lets a lane write the half that is being read.
  write_read_apart : assert property (@(posedge clk) disable iff (rst) (write_hit & read_hit) == 4'b0);

endmodule

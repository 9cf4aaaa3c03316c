module rem_top (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // descriptors
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // layer streams
  input  logic [127:0] sym0_data,
  input  logic         sym0_valid,
  input  logic         sym0_last,
  output logic         sym0_ready,
  input  logic [127:0] sym1_data,
  input  logic         sym1_valid,
  input  logic         sym1_last,
  output logic         sym1_ready,
  input  logic [127:0] sym2_data,
  input  logic         sym2_valid,
  input  logic         sym2_last,
  output logic         sym2_ready,
  input  logic [127:0] sym3_data,
  input  logic         sym3_valid,
  input  logic         sym3_last,
  output logic         sym3_ready,

  // pilot stream
  input  logic [255:0] pil_data,
  input  logic         pil_valid,
  input  logic         pil_last,
  output logic         pil_ready,

  // transform outputs
  output logic [127:0] tx0_tdata,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,
  output logic         tx0_tlast,
  output logic [7:0]   tx0_tuser,
  output logic [127:0] tx1_tdata,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,
  output logic         tx1_tlast,
  output logic [7:0]   tx1_tuser,
  output logic [127:0] tx2_tdata,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,
  output logic         tx2_tlast,
  output logic [7:0]   tx2_tuser,
  output logic [127:0] tx3_tdata,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,
  output logic         tx3_tlast,
  output logic [7:0]   tx3_tuser,

  // transform start request
  input  logic         tx_start,
  output logic         tx_pending,

  // register port
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_err,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int P = rem_pkg::POSITIONS;
  localparam int L = rem_pkg::LAYERS;

  // resets
  logic rst;
  logic csr_rst;

  rem_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  rem_reset_sync u_csr_rst_sync (
    .clk      (csr_clk),
    .rst_n_in (csr_rst_n),
    .rst      (csr_rst)
  );

  // unit signals
  logic               desc_enable;
  logic               expander_enable;
  logic               prefix_enable;
  logic               pilot_enable;
  logic [3:0]         lane_enable;
  logic [3:0]         read_enable;
  logic               cfg_enable;
  logic [3:0]         grid_write_active;
  logic [3:0]         grid_transport_active;
  logic [3:0]         grid_read_active;
  logic               gclk_front;
  logic [3:0]         gclk_lane;
  logic [3:0]         gclk_read;
  logic               gclk_cfg;
  logic [3:0]         gclk_grid;

  logic               cs_valid;
  logic [3:0]         cs_cell;
  logic [3:0]         cs_symbol;
  logic               cs_bank;
  logic [3:0]         cs_flags;
  logic [5:0]         cs_count;
  logic               alloc_rd_en;
  logic [5:0]         alloc_rd_index;
  logic [63:0]        alloc_rd_data;
  logic               cs_release;
  logic [24:0]        bitmap_in_use;
  logic               desc_error;
  logic [1:0]         held_count;

  logic [3:0]         cfg_cell;
  logic               cfg_bank;
  logic [95:0]        cfg_data;
  logic               bm_req;
  logic               bm_we;
  logic [6:0]         bm_entry;
  logic [63:0]        bm_wdata;
  logic               bm_done;
  logic               bm_refused;
  logic [63:0]        bm_rdata;

  logic               half_free;
  logic               half_index;
  logic               half_claim;
  logic [3:0]         claim_cell;
  logic [3:0]         claim_symbol;

  logic               e_valid;
  logic               e_ready;
  logic [L*P*2-1:0]   e_code;
  logic               e_first;
  logic               e_last;
  logic [9:0]         e_index;
  logic               e_half;
  logic               pilot_overflow;

  logic               win_valid;
  logic [L*P*2-1:0]   win_code;
  logic [L*P*3-1:0]   win_data_index;
  logic [L*4-1:0]     win_data_count;
  logic [L*P*4-1:0]   win_pilot_index;
  logic [4:0]         win_pilot_count;
  logic               win_first;
  logic               win_last;
  logic [9:0]         win_index;
  logic               win_half;
  logic [3:0]         lane_ready;
  logic               pilot_ready;
  logic               win_take;
  logic [255:0]       pil_window;
  logic               pil_error;

  logic [3:0]         gw_en;
  logic [3:0]         gw_half;
  logic [35:0]        gw_addr;
  logic [511:0]       gw_data;
  logic [3:0]         gw_last;
  logic [3:0]         write_done;
  logic [3:0]         sym_error;

  logic [3:0]         gr_en;
  logic [3:0]         gr_half;
  logic [35:0]        gr_addr;
  logic [511:0]       gr_data;
  logic [511:0]       tx_tdata;
  logic [3:0]         tx_tvalid;
  logic [3:0]         tx_tlast;
  logic [31:0]        tx_tuser;
  logic [3:0]         read_status;

  // root clock gates, all open during reset
  rem_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (desc_enable | expander_enable | prefix_enable | pilot_enable | bm_req | rst),
    .test_enable (test_mode),
    .gclk        (gclk_front)
  );

  rem_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (lane_enable[0] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_lane[0])
  );

  rem_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (lane_enable[1] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_lane[1])
  );

  rem_clock_gate u_gate_lane2 (
    .clk         (clk),
    .enable      (lane_enable[2] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_lane[2])
  );

  rem_clock_gate u_gate_lane3 (
    .clk         (clk),
    .enable      (lane_enable[3] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_lane[3])
  );

  rem_clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (read_enable[0] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_read[0])
  );

  rem_clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (read_enable[1] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_read[1])
  );

  rem_clock_gate u_gate_read2 (
    .clk         (clk),
    .enable      (read_enable[2] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_read[2])
  );

  rem_clock_gate u_gate_read3 (
    .clk         (clk),
    .enable      (read_enable[3] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_read[3])
  );

  rem_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (cfg_enable | rst),
    .test_enable (test_mode),
    .gclk        (gclk_cfg)
  );

  rem_clock_gate u_gate_grid0 (
    .clk         (clk),
    .enable      (grid_write_active[0] | grid_transport_active[0] | grid_read_active[0] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_grid[0])
  );

  rem_clock_gate u_gate_grid1 (
    .clk         (clk),
    .enable      (grid_write_active[1] | grid_transport_active[1] | grid_read_active[1] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_grid[1])
  );

  rem_clock_gate u_gate_grid2 (
    .clk         (clk),
    .enable      (grid_write_active[2] | grid_transport_active[2] | grid_read_active[2] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_grid[2])
  );

  rem_clock_gate u_gate_grid3 (
    .clk         (clk),
    .enable      (grid_write_active[3] | grid_transport_active[3] | grid_read_active[3] | rst),
    .test_enable (test_mode),
    .gclk        (gclk_grid[3])
  );

  // front end
  rem_desc_table u_desc_table (
    .clk            (clk),
    .gclk           (gclk_front),
    .rst            (rst),
    .clock_enable   (desc_enable),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .cs_valid       (cs_valid),
    .cs_cell        (cs_cell),
    .cs_symbol      (cs_symbol),
    .cs_bank        (cs_bank),
    .cs_flags       (cs_flags),
    .cs_count       (cs_count),
    .alloc_rd_en    (alloc_rd_en),
    .alloc_rd_index (alloc_rd_index),
    .alloc_rd_data  (alloc_rd_data),
    .cs_release     (cs_release),
    .bitmap_in_use  (bitmap_in_use),
    .desc_error     (desc_error),
    .held_count     (held_count)
  );

  rem_expander u_expander (
    .clk            (clk),
    .gclk           (gclk_front),
    .rst            (rst),
    .clock_enable   (expander_enable),
    .cs_valid       (cs_valid),
    .cs_cell        (cs_cell),
    .cs_symbol      (cs_symbol),
    .cs_bank        (cs_bank),
    .cs_flags       (cs_flags),
    .cs_count       (cs_count),
    .alloc_rd_en    (alloc_rd_en),
    .alloc_rd_index (alloc_rd_index),
    .alloc_rd_data  (alloc_rd_data),
    .cs_release     (cs_release),
    .bitmap_in_use  (bitmap_in_use),
    .cfg_cell       (cfg_cell),
    .cfg_bank       (cfg_bank),
    .cfg_data       (cfg_data),
    .half_free      (half_free),
    .half_index     (half_index),
    .half_claim     (half_claim),
    .claim_cell     (claim_cell),
    .claim_symbol   (claim_symbol),
    .bm_req         (bm_req),
    .bm_we          (bm_we),
    .bm_entry       (bm_entry),
    .bm_wdata       (bm_wdata),
    .bm_done        (bm_done),
    .bm_refused     (bm_refused),
    .bm_rdata       (bm_rdata),
    .e_valid        (e_valid),
    .e_ready        (e_ready),
    .e_code         (e_code),
    .e_first        (e_first),
    .e_last         (e_last),
    .e_index        (e_index),
    .e_half         (e_half)
  );

  rem_prefix u_prefix (
    .clk             (clk),
    .gclk            (gclk_front),
    .rst             (rst),
    .clock_enable    (prefix_enable),
    .e_valid         (e_valid),
    .e_ready         (e_ready),
    .e_code          (e_code),
    .e_first         (e_first),
    .e_last          (e_last),
    .e_index         (e_index),
    .e_half          (e_half),
    .pilot_overflow  (pilot_overflow),
    .win_valid       (win_valid),
    .win_code        (win_code),
    .win_data_index  (win_data_index),
    .win_data_count  (win_data_count),
    .win_pilot_index (win_pilot_index),
    .win_pilot_count (win_pilot_count),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_index       (win_index),
    .win_half        (win_half),
    .lane_ready      (lane_ready),
    .pilot_ready     (pilot_ready),
    .win_take        (win_take)
  );

  rem_pilot_stage u_pilot_stage (
    .clk             (clk),
    .gclk            (gclk_front),
    .rst             (rst),
    .clock_enable    (pilot_enable),
    .pil_data        (pil_data),
    .pil_valid       (pil_valid),
    .pil_last        (pil_last),
    .pil_ready       (pil_ready),
    .win_valid       (win_valid),
    .win_take        (win_take),
    .win_pilot_count (win_pilot_count),
    .win_first       (win_first),
    .win_last        (win_last),
    .pilot_ready     (pilot_ready),
    .pil_window      (pil_window),
    .pil_error       (pil_error)
  );

  // lanes and grids

  rem_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk             (clk),
    .gclk            (gclk_lane[0]),
    .rst             (rst),
    .clock_enable    (lane_enable[0]),
    .symL_data       (sym0_data),
    .symL_valid      (sym0_valid),
    .symL_last       (sym0_last),
    .symL_ready      (sym0_ready),
    .win_valid       (win_valid),
    .win_take        (win_take),
    .win_code        (win_code[0*P*2 +: P*2]),
    .win_data_index  (win_data_index[0*P*3 +: P*3]),
    .win_data_count  (win_data_count[0*4 +: 4]),
    .win_pilot_index (win_pilot_index[0*P*4 +: P*4]),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_index       (win_index),
    .win_half        (win_half),
    .lane_ready      (lane_ready[0]),
    .pil_window      (pil_window),
    .gw_en           (gw_en[0]),
    .gw_half         (gw_half[0]),
    .gw_addr         (gw_addr[0*9 +: 9]),
    .gw_data         (gw_data[0*128 +: 128]),
    .gw_last         (gw_last[0]),
    .grid_active     (grid_write_active[0]),
    .sym_error       (sym_error[0])
  );

  rem_grid u_grid0 (
    .clk          (gclk_grid[0]),
    .rst          (rst),
    .gw_en        (gw_en[0]),
    .gw_half      (gw_half[0]),
    .gw_addr      (gw_addr[0*9 +: 9]),
    .gw_data      (gw_data[0*128 +: 128]),
    .gw_last      (gw_last[0]),
    .write_active (grid_transport_active[0]),
    .write_done   (write_done[0]),
    .gr_en        (gr_en[0]),
    .gr_half      (gr_half[0]),
    .gr_addr      (gr_addr[0*9 +: 9]),
    .gr_data      (gr_data[0*128 +: 128])
  );

  rem_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk             (clk),
    .gclk            (gclk_lane[1]),
    .rst             (rst),
    .clock_enable    (lane_enable[1]),
    .symL_data       (sym1_data),
    .symL_valid      (sym1_valid),
    .symL_last       (sym1_last),
    .symL_ready      (sym1_ready),
    .win_valid       (win_valid),
    .win_take        (win_take),
    .win_code        (win_code[1*P*2 +: P*2]),
    .win_data_index  (win_data_index[1*P*3 +: P*3]),
    .win_data_count  (win_data_count[1*4 +: 4]),
    .win_pilot_index (win_pilot_index[1*P*4 +: P*4]),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_index       (win_index),
    .win_half        (win_half),
    .lane_ready      (lane_ready[1]),
    .pil_window      (pil_window),
    .gw_en           (gw_en[1]),
    .gw_half         (gw_half[1]),
    .gw_addr         (gw_addr[1*9 +: 9]),
    .gw_data         (gw_data[1*128 +: 128]),
    .gw_last         (gw_last[1]),
    .grid_active     (grid_write_active[1]),
    .sym_error       (sym_error[1])
  );

  rem_grid u_grid1 (
    .clk          (gclk_grid[1]),
    .rst          (rst),
    .gw_en        (gw_en[1]),
    .gw_half      (gw_half[1]),
    .gw_addr      (gw_addr[1*9 +: 9]),
    .gw_data      (gw_data[1*128 +: 128]),
    .gw_last      (gw_last[1]),
    .write_active (grid_transport_active[1]),
    .write_done   (write_done[1]),
    .gr_en        (gr_en[1]),
    .gr_half      (gr_half[1]),
    .gr_addr      (gr_addr[1*9 +: 9]),
    .gr_data      (gr_data[1*128 +: 128])
  );

  rem_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk             (clk),
    .gclk            (gclk_lane[2]),
    .rst             (rst),
    .clock_enable    (lane_enable[2]),
    .symL_data       (sym2_data),
    .symL_valid      (sym2_valid),
    .symL_last       (sym2_last),
    .symL_ready      (sym2_ready),
    .win_valid       (win_valid),
    .win_take        (win_take),
    .win_code        (win_code[2*P*2 +: P*2]),
    .win_data_index  (win_data_index[2*P*3 +: P*3]),
    .win_data_count  (win_data_count[2*4 +: 4]),
    .win_pilot_index (win_pilot_index[2*P*4 +: P*4]),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_index       (win_index),
    .win_half        (win_half),
    .lane_ready      (lane_ready[2]),
    .pil_window      (pil_window),
    .gw_en           (gw_en[2]),
    .gw_half         (gw_half[2]),
    .gw_addr         (gw_addr[2*9 +: 9]),
    .gw_data         (gw_data[2*128 +: 128]),
    .gw_last         (gw_last[2]),
    .grid_active     (grid_write_active[2]),
    .sym_error       (sym_error[2])
  );

  rem_grid u_grid2 (
    .clk          (gclk_grid[2]),
    .rst          (rst),
    .gw_en        (gw_en[2]),
    .gw_half      (gw_half[2]),
    .gw_addr      (gw_addr[2*9 +: 9]),
    .gw_data      (gw_data[2*128 +: 128]),
    .gw_last      (gw_last[2]),
    .write_active (grid_transport_active[2]),
    .write_done   (write_done[2]),
    .gr_en        (gr_en[2]),
    .gr_half      (gr_half[2]),
    .gr_addr      (gr_addr[2*9 +: 9]),
    .gr_data      (gr_data[2*128 +: 128])
  );

  rem_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk             (clk),
    .gclk            (gclk_lane[3]),
    .rst             (rst),
    .clock_enable    (lane_enable[3]),
    .symL_data       (sym3_data),
    .symL_valid      (sym3_valid),
    .symL_last       (sym3_last),
    .symL_ready      (sym3_ready),
    .win_valid       (win_valid),
    .win_take        (win_take),
    .win_code        (win_code[3*P*2 +: P*2]),
    .win_data_index  (win_data_index[3*P*3 +: P*3]),
    .win_data_count  (win_data_count[3*4 +: 4]),
    .win_pilot_index (win_pilot_index[3*P*4 +: P*4]),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_index       (win_index),
    .win_half        (win_half),
    .lane_ready      (lane_ready[3]),
    .pil_window      (pil_window),
    .gw_en           (gw_en[3]),
    .gw_half         (gw_half[3]),
    .gw_addr         (gw_addr[3*9 +: 9]),
    .gw_data         (gw_data[3*128 +: 128]),
    .gw_last         (gw_last[3]),
    .grid_active     (grid_write_active[3]),
    .sym_error       (sym_error[3])
  );

  rem_grid u_grid3 (
    .clk          (gclk_grid[3]),
    .rst          (rst),
    .gw_en        (gw_en[3]),
    .gw_half      (gw_half[3]),
    .gw_addr      (gw_addr[3*9 +: 9]),
    .gw_data      (gw_data[3*128 +: 128]),
    .gw_last      (gw_last[3]),
    .write_active (grid_transport_active[3]),
    .write_done   (write_done[3]),
    .gr_en        (gr_en[3]),
    .gr_half      (gr_half[3]),
    .gr_addr      (gr_addr[3*9 +: 9]),
    .gr_data      (gr_data[3*128 +: 128])
  );

  // read sequencer
  rem_reader u_reader (
    .clk              (clk),
    .gclk             (gclk_read),
    .rst              (rst),
    .clock_enable     (read_enable),
    .grid_read_active (grid_read_active),
    .half_free        (half_free),
    .half_index       (half_index),
    .half_claim       (half_claim),
    .claim_cell       (claim_cell),
    .claim_symbol     (claim_symbol),
    .write_done       (write_done),
    .gr_en            (gr_en),
    .gr_half          (gr_half),
    .gr_addr          (gr_addr),
    .gr_data          (gr_data),
    .tx_tdata         (tx_tdata),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        ({tx3_tready, tx2_tready, tx1_tready, tx0_tready}),
    .tx_tlast         (tx_tlast),
    .tx_tuser         (tx_tuser),
    .tx_start         (tx_start),
    .tx_pending       (tx_pending),
    .status           (read_status)
  );

  assign tx0_tdata = tx_tdata[127:0];
  assign tx1_tdata = tx_tdata[255:128];
  assign tx2_tdata = tx_tdata[383:256];
  assign tx3_tdata = tx_tdata[511:384];
  assign {tx3_tvalid, tx2_tvalid, tx1_tvalid, tx0_tvalid} = tx_tvalid;
  assign {tx3_tlast, tx2_tlast, tx1_tlast, tx0_tlast} = tx_tlast;
  assign tx0_tuser = tx_tuser[7:0];
  assign tx1_tuser = tx_tuser[15:8];
  assign tx2_tuser = tx_tuser[23:16];
  assign tx3_tuser = tx_tuser[31:24];

  // register port
  rem_csr u_csr (
    .clk            (clk),
    .gclk           (gclk_cfg),
    .rst            (rst),
    .clock_enable   (cfg_enable),
    .csr_clk        (csr_clk),
    .csr_rst        (csr_rst),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .csr_err        (csr_err),
    .cfg_cell       (cfg_cell),
    .cfg_bank       (cfg_bank),
    .cfg_data       (cfg_data),
    .bm_req         (bm_req),
    .bm_we          (bm_we),
    .bm_entry       (bm_entry),
    .bm_wdata       (bm_wdata),
    .bm_done        (bm_done),
    .bm_refused     (bm_refused),
    .bm_rdata       (bm_rdata),
    .status         ({read_status, held_count}),
    .sym_error      (sym_error),
    .pil_error      (pil_error),
    .desc_error     (desc_error),
    .pilot_overflow (pilot_overflow)
  );

  // scan, until the chains are stitched
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^{scan_in, scan_en};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

// Register port and configuration registers.
// A request is taken on csr_clk and handed to the core as a level (port_request) through a synchronizer,
// with address and data held still until the core's acknowledge (core_ack) comes back the same way.
// The core side decodes and executes it in a few cycles, holding its response until the request falls,
// so a core reset drops the acknowledge and a request that is still raised runs once after the reset.
module rem_csr (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  output logic        clock_enable,

  input  logic        csr_clk,
  input  logic        csr_rst,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  input  logic [3:0]  cfg_cell,
  input  logic        cfg_bank,
  output logic [95:0] cfg_data,

  output logic        bm_req,
  output logic        bm_we,
  output logic [6:0]  bm_entry,
  output logic [63:0] bm_wdata,
  input  logic        bm_done,
  input  logic        bm_refused,
  input  logic [63:0] bm_rdata,

  input  logic [5:0]  status,
  input  logic [3:0]  sym_error,
  input  logic        pil_error,
  input  logic        desc_error,
  input  logic        pilot_overflow
);

  localparam logic [31:0] ID_VALUE = 32'h5245_4D01;
  localparam logic [31:0] CFG0_FIELDS = 32'hF1FF_0F11;
  localparam logic [31:0] CFG1_FIELDS = 32'hF1FF_01FF;
  localparam logic [31:0] CFG2_FIELDS = 32'h0FFF_0FFF;
  localparam int BANKS = 32;

  // ---------------------------------------------------------------------------------------------
  // register port side (csr_clk)

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_WAIT = 2'd1,
    PORT_DONE = 2'd2
  } port_state_t;

  port_state_t port_state;
  logic        req_seen;
  logic        port_request;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        ack_seen;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  rem_sync #(.WIDTH(1)) u_ack_sync (
    .clk (csr_clk),
    .rst (csr_rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= csr_req;
    end
  end

  // handshake
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      port_state <= PORT_IDLE;
      port_request <= 1'b0;
      port_we <= 1'b0;
      port_addr <= '0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      csr_err <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          // The core must have dropped the acknowledge of the previous request first.
          if (req_seen && !ack_seen) begin
            port_we <= csr_we;
            port_addr <= csr_addr;
            port_request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            csr_rdata <= core_rdata;
            csr_err <= core_err;
            csr_ack <= 1'b1;
            port_request <= 1'b0;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            csr_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge csr_clk) begin
    if (port_state == PORT_IDLE && req_seen && !ack_seen) begin
      port_wdata <= csr_wdata;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // core side (clk)

  typedef enum logic [2:0] {
    CORE_IDLE    = 3'd0,
    CORE_DECODE  = 3'd1,
    CORE_EXECUTE = 3'd2,
    CORE_TABLE   = 3'd3,
    CORE_ACK     = 3'd4
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        abandoned;
  logic        cmd_we;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        hit_id;
  logic        hit_param;
  logic        hit_status;
  logic        hit_error;
  logic        hit_cfg;
  logic        hit_bitmap;
  logic [4:0]  cfg_index;
  logic [1:0]  cfg_register;
  logic [6:0]  error_flags;
  logic [6:0]  error_clear;
  logic [31:0] holding;
  logic [31:0] read_value;
  logic        read_error;
  logic        table_access;
  logic        finish;

  rem_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (port_request),
    .q   (request_seen)
  );

  // command capture and decode
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_we <= 1'b0;
      cmd_addr <= '0;
    end else if (core_state == CORE_IDLE && request_seen) begin
      cmd_we <= port_we;
      cmd_addr <= port_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      cmd_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_id <= 1'b0;
      hit_param <= 1'b0;
      hit_status <= 1'b0;
      hit_error <= 1'b0;
      hit_cfg <= 1'b0;
      hit_bitmap <= 1'b0;
      cfg_index <= '0;
      cfg_register <= '0;
    end else if (core_state == CORE_DECODE) begin
      hit_id <= cmd_addr == 12'h000;
      hit_param <= cmd_addr == 12'h001;
      hit_status <= cmd_addr == 12'h002;
      hit_error <= cmd_addr == 12'h003;
      hit_cfg <= cmd_addr[11:7] == 5'b00010 && cmd_addr[1:0] != 2'd3;
      hit_bitmap <= cmd_addr[11:8] == 4'h4;
      cfg_index <= cmd_addr[6:2];
      cfg_register <= cmd_addr[1:0];
    end
  end

  assign table_access = hit_bitmap && (!cmd_we || cmd_addr[0]);
  assign finish = (core_state == CORE_EXECUTE && !table_access) || (core_state == CORE_TABLE && bm_done);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_seen) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_EXECUTE;
        end
        CORE_ACK: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (finish) begin
            // A request dropped by csr_rst while it ran is finished but never acknowledged.
            if (abandoned || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end else if (core_state == CORE_EXECUTE) begin
            core_state <= CORE_TABLE;
          end
        end
      endcase
      if (core_state != CORE_IDLE && core_state != CORE_ACK && !request_seen) begin
        abandoned <= 1'b1;
      end
    end
  end

  // Response, held while core_ack is high. It has no reset, so that a core reset cannot change it
  // while the register port side is taking it.
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE && !table_access) begin
      core_rdata <= read_value;
      core_err <= read_error;
    end else if (core_state == CORE_TABLE && bm_done) begin
      core_rdata <= cmd_we ? 32'd0 : (cmd_addr[0] ? bm_rdata[63:32] : bm_rdata[31:0]);
      core_err <= bm_refused;
    end
  end

  // bitmap table port
  assign bm_req = core_state == CORE_TABLE;
  assign bm_we = cmd_we;
  assign bm_entry = cmd_addr[7:1];
  assign bm_wdata = {cmd_wdata, holding};

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= '0;
    end else if (core_state == CORE_EXECUTE && hit_bitmap && cmd_we && !cmd_addr[0]) begin
      holding <= cmd_wdata;
    end
  end

  // ERROR, sticky, write one to clear
  assign error_clear = (core_state == CORE_EXECUTE && hit_error && cmd_we) ? cmd_wdata[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {pilot_overflow, desc_error, pil_error, sym_error};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // configuration banks (gclk)

  logic [31:0] cfg0 [BANKS];
  logic [31:0] cfg1 [BANKS];
  logic [31:0] cfg2 [BANKS];
  logic [31:0] cfg_value;
  logic [BANKS-1:0] cfg_load [3];
  logic [4:0]  cfg_select;
  logic [95:0] bank_value;

  assign clock_enable = core_state == CORE_EXECUTE && cmd_we && hit_cfg;

  // The reset is folded into the load, so that each stored bit needs one multiplexer and no reset gate.
  assign cfg_value = rst ? 32'd0 : cmd_wdata;

  for (genvar r = 0; r < 3; r++) begin : g_load
    for (genvar i = 0; i < BANKS; i++) begin : g_bank
      assign cfg_load[r][i] = rst || (clock_enable && cfg_register == 2'(r) && cfg_index == 5'(i));
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    always_ff @(posedge gclk) begin
      if (cfg_load[0][i]) begin
        cfg0[i] <= cfg_value & CFG0_FIELDS;
      end
      if (cfg_load[1][i]) begin
        cfg1[i] <= cfg_value & CFG1_FIELDS;
      end
      if (cfg_load[2][i]) begin
        cfg2[i] <= cfg_value & CFG2_FIELDS;
      end
    end
  end

  // Both bank multiplexers are AND-OR over a decoded select, about half the cells of a mux tree.
  assign cfg_select = {cfg_cell, cfg_bank};

  always_comb begin
    cfg_data = '0;
    bank_value = '0;
    for (int i = 0; i < BANKS; i++) begin
      cfg_data |= {96{cfg_select == 5'(i)}} & {cfg2[i], cfg1[i], cfg0[i]};
      bank_value |= {96{cfg_index == 5'(i)}} & {cfg2[i], cfg1[i], cfg0[i]};
    end
  end

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (cmd_we) begin
      read_error = !(hit_id || hit_param || hit_status || hit_error || hit_cfg || hit_bitmap);
    end else if (hit_id) begin
      read_value = ID_VALUE;
    end else if (hit_param) begin
      read_value = 32'(rem_pkg::POSITIONS);
    end else if (hit_status) begin
      read_value = {26'd0, status};
    end else if (hit_error) begin
      read_value = {25'd0, error_flags};
    end else if (hit_cfg) begin
      case (cfg_register)
        2'd0: read_value = bank_value[31:0];
        2'd1: read_value = bank_value[63:32];
        default: read_value = bank_value[95:64];
      endcase
    end else begin
      read_error = !hit_bitmap;
    end
  end

endmodule

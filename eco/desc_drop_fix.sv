// DESC_DROP ECO: correction of the register port's read path
//
// Synthesis maps the whole read multiplexer anew for the patched RTL, so
// its cone shares few nets with the base's. This correction keeps the
// base's next state of core_rdata and core_err and changes it only where
// the patched RTL reads otherwise: a read of DESC_DROP (0x004), the two ID
// bits that change, and an access to 0x004, which is no longer an error.
// The import checks it against the patched netlist, and sign-off's equiv
// proves the result. Register inputs are their QN outputs (SDFHx1 has no Q).
//
// Exact over every state, reachable or not: the decodes are the base's
// registered hits, in the priority of the patched read multiplexer.
module rem_eco1_fix (
  input  logic [31:0] base_rdata,
  input  logic        base_err,
  input  logic [2:0]  core_state_n,
  input  logic [11:0] cmd_addr_n,
  input  logic        cmd_we_n,
  input  logic        hit_id_n,
  input  logic        hit_param_n,
  input  logic        hit_status_n,
  input  logic        hit_error_n,
  input  logic        hit_bitmap_n,
  input  logic        error_desc_n,
  input  logic [2:0]  drop_cause_n,
  input  logic [5:0]  drop_index_n,
  input  logic [3:0]  drop_cell_n,
  output logic [31:0] rdata_next,
  output logic        err_next
);

  logic        execute;
  logic        at_desc_drop;
  logic        read_id;
  logic        read_desc_drop;
  logic [31:0] drop_value;

  // core_state == CORE_EXECUTE (3'd2)
  assign execute = core_state_n[0] && !core_state_n[1] && core_state_n[2];
  assign at_desc_drop = ~cmd_addr_n == 12'h004;

  // reads, outside a table access (hit_bitmap on a read)
  assign read_id = execute && hit_bitmap_n && cmd_we_n && !hit_id_n;
  assign read_desc_drop = execute && hit_bitmap_n && cmd_we_n && hit_id_n && hit_param_n && hit_status_n
                        && hit_error_n && at_desc_drop;

  assign drop_value = {16'd0, ~drop_cell_n, 2'd0, ~drop_index_n, ~drop_cause_n, 1'b1} & {32{!error_desc_n}};

  // ID 0x52454D01 becomes 0x52454D02
  always_comb begin
    rdata_next = base_rdata;
    if (read_desc_drop) begin
      rdata_next = drop_value;
    end else if (read_id) begin
      rdata_next[1:0] = 2'b10;
    end
  end

  // 0x004 is no longer an unmapped address: neither its read nor its write
  // is an error
  assign err_next = base_err && !(execute && at_desc_drop && (!cmd_we_n || hit_bitmap_n));

endmodule

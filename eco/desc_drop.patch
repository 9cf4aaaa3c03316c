diff --git a/design.json b/design.json
index 3112e5a..af21731 100644
--- a/design.json
+++ b/design.json
@@ -61,6 +61,7 @@
       "+test=errors",
       "+test=directed",
       "+test=registers",
+      "+test=desc_drop",
       "+test=reset_core",
       "+test=reset_csr",
       "+test=reset_both"
diff --git a/model/rem_model.sv b/model/rem_model.sv
index bd79711..ac442b2 100644
--- a/model/rem_model.sv
+++ b/model/rem_model.sv
@@ -12,11 +12,12 @@ package rem_model;
   localparam int WORD_PILOT_LIMIT = 16;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h5245_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5245_4D02;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PARAM = 12'h001;
   localparam logic [11:0] ADDR_STATUS = 12'h002;
   localparam logic [11:0] ADDR_ERROR = 12'h003;
+  localparam logic [11:0] ADDR_DESC_DROP = 12'h004;
   localparam logic [11:0] ADDR_CFG = 12'h100;
   localparam logic [11:0] ADDR_BITMAP = 12'h400;
   localparam int CELLS = 16;
@@ -30,6 +31,15 @@ package rem_model;
   localparam int ERR_OVERFLOW = 6;
   localparam logic [31:0] ERROR_MASK = 32'h0000_007F;
 
+  // DESC_DROP causes, lowest first
+  localparam int CAUSE_NOT_HEADER = 1;
+  localparam int CAUSE_TYPE_BIT = 2;
+  localparam int CAUSE_REVERSED = 3;
+  localparam int CAUSE_RANGE = 4;
+  localparam int CAUSE_ORDER = 5;
+  localparam int CAUSE_BITMAP = 6;
+  localparam logic [31:0] DESC_DROP_MASK = 32'h0000_F3FF;
+
   typedef enum logic [1:0] {
     CODE_EMPTY,
     CODE_DATA,
@@ -43,6 +53,7 @@ package rem_model;
     REG_PARAM,
     REG_STATUS,
     REG_ERROR,
+    REG_DESC_DROP,
     REG_CFG,
     REG_BITMAP
   } reg_kind_e;
@@ -81,6 +92,12 @@ package rem_model;
     bit bitmap_en;
   } alloc_t;
 
+  typedef struct {
+    int cause;
+    int index;
+    int cell_number;
+  } drop_t;
+
   // descriptor encoding
   function automatic logic [63:0] header_word(header_t h);
     logic [63:0] w;
@@ -135,6 +152,53 @@ package rem_model;
     return a;
   endfunction
 
+  // descriptor checks
+  function automatic int drop_cause(logic [63:0] w, int previous_last);
+    alloc_t a;
+    a = alloc_fields(w);
+    if (w[63]) return CAUSE_TYPE_BIT;
+    if (a.first_rb > a.last_rb) return CAUSE_REVERSED;
+    if (a.last_rb > RBS - 1) return CAUSE_RANGE;
+    if (a.first_rb <= previous_last) return CAUSE_ORDER;
+    if (a.bitmap_en && a.bitmap > BITMAPS - 1) return CAUSE_BITMAP;
+    return 0;
+  endfunction
+
+  function automatic logic [31:0] drop_word(drop_t d);
+    logic [31:0] w;
+    w = '0;
+    w[0] = 1'b1;
+    w[3:1] = d.cause[2:0];
+    if (d.cause != CAUSE_NOT_HEADER) begin
+      w[9:4] = d.index[5:0];
+      w[15:12] = d.cell_number[3:0];
+    end
+    return w;
+  endfunction
+
+  // One core cycle of ERROR and DESC_DROP. The clear acts before the event, so an event
+  // that meets its clear stays set and a drop in the cycle of the clear is the first after it.
+  function automatic bit [6:0] error_next(bit [6:0] error, bit [6:0] events, bit [6:0] clear);
+    return (error & ~clear) | events;
+  endfunction
+
+  function automatic logic [31:0] desc_drop_next(logic [31:0] value, bit clear, bit drop,
+                                                 logic [31:0] word);
+    if (clear) value = '0;
+    if (drop && !value[0]) value = word;
+    return value;
+  endfunction
+
+  // A read of DESC_DROP can find the first drop of the cell-symbols still in flight once the
+  // register is clear, and never a later one.
+  function automatic bit desc_drop_allowed(logic [31:0] value, logic [31:0] held, bit held_known,
+                                           logic [31:0] in_flight, bit in_flight_known);
+    if ((value & ~DESC_DROP_MASK) != 0) return 0;
+    if (!held_known || !in_flight_known) return 1;
+    if (held[0]) return value == held;
+    return value == 0 || (in_flight[0] && value == in_flight);
+  endfunction
+
   // configuration registers
   function automatic logic [31:0] cfg_mask(int index);
     case (index)
@@ -201,6 +265,7 @@ package rem_model;
     if (addr == ADDR_PARAM) return REG_PARAM;
     if (addr == ADDR_STATUS) return REG_STATUS;
     if (addr == ADDR_ERROR) return REG_ERROR;
+    if (addr == ADDR_DESC_DROP) return REG_DESC_DROP;
     if (addr >= ADDR_CFG && addr < ADDR_CFG + 12'(8 * CELLS)) begin
       cell_number = int'(addr - ADDR_CFG) / 8;
       bank = (int'(addr - ADDR_CFG) / 4) % 2;
@@ -260,8 +325,8 @@ package rem_model;
     endfunction
   endclass
 
-  // Register state as software sees it. STATUS and ERROR depend on timing and are
-  // judged by the testbench.
+  // Register state as software sees it. STATUS, ERROR and DESC_DROP depend on timing and
+  // are judged by the testbench, which feeds DESC_DROP the drops of finished cell-symbols.
   class rem_registers;
     logic [31:0] cfg[CELLS][BANKS][3];
     logic [63:0] bitmap[BITMAP_ENTRIES];
@@ -269,6 +334,8 @@ package rem_model;
     logic [31:0] hold;
     bit          hold_known;
     int          positions;
+    logic [31:0] desc_drop;
+    bit          desc_drop_known;
 
     function new(int positions);
       this.positions = positions;
@@ -281,6 +348,17 @@ package rem_model;
       foreach (cfg[c, b, i]) cfg[c][b][i] = '0;
       hold = '0;
       hold_known = 0;
+      desc_drop = '0;
+      desc_drop_known = 1;
+    endfunction
+
+    function void dropped(drop_t d);
+      desc_drop = desc_drop_next(desc_drop, 0, 1, drop_word(d));
+    endfunction
+
+    // A clear met drops whose order against it is not known.
+    function void desc_drop_lost();
+      desc_drop_known = 0;
     endfunction
 
     function bank_t bank(int cell_number, int b);
@@ -311,6 +389,7 @@ package rem_model;
         REG_PARAM: value = 32'(positions);
         REG_STATUS: care = 32'hFFFF_FFC0;
         REG_ERROR: care = ~ERROR_MASK;
+        REG_DESC_DROP: care = ~DESC_DROP_MASK;
         REG_CFG: value = cfg[c][b][i];
         REG_BITMAP: begin
           if (bitmap_known[i]) value = b ? bitmap[i][63:32] : bitmap[i][31:0];
@@ -328,6 +407,10 @@ package rem_model;
       kind = decode(addr, c, b, i);
       err = 0;
       case (kind)
+        REG_ERROR: begin
+          desc_drop = desc_drop_next(desc_drop, data[ERR_DESC], 0, '0);
+          if (data[ERR_DESC]) desc_drop_known = 1;
+        end
         REG_CFG: cfg[c][b][i] = data & cfg_mask(i);
         REG_BITMAP: begin
           if (b == 0) begin
@@ -356,6 +439,7 @@ package rem_model;
     bank_t       cfg;
     logic [63:0] bitmap[BITMAPS * 5];
     bit [6:0]    errors;
+    drop_t       drops[$];
 
     code_e       codes[LAYERS][SUBCARRIERS];
     int          data_count[LAYERS];
@@ -389,13 +473,15 @@ package rem_model;
     endfunction
 
     // Descriptor checks. words holds any stray words before the header, the header and
-    // exactly count words after it.
+    // exactly count words after it. drops lists the dropped words in stream order.
     function void parse();
       int position;
       int previous_last;
       position = 0;
+      drops.delete();
       while (position < words.size() && !words[position][63]) begin
         errors[ERR_DESC] = 1;
+        drops.push_back('{cause: CAUSE_NOT_HEADER, index: 0, cell_number: 0});
         position++;
       end
       header = header_fields(words[position]);
@@ -404,17 +490,15 @@ package rem_model;
       previous_last = -1;
       for (int n = 0; n < header.count; n++) begin
         logic [63:0] w;
-        alloc_t a;
-        bit fail;
+        int cause;
         w = words[position + n];
-        a = alloc_fields(w);
-        fail = w[63] || a.first_rb > a.last_rb || a.last_rb > RBS - 1 ||
-               a.first_rb <= previous_last || (a.bitmap_en && a.bitmap > BITMAPS - 1);
-        if (fail) begin
+        cause = drop_cause(w, previous_last);
+        if (cause != 0) begin
           errors[ERR_DESC] = 1;
+          drops.push_back('{cause: cause, index: n, cell_number: header.cell_number});
         end else begin
-          allocs.push_back(a);
-          previous_last = a.last_rb;
+          allocs.push_back(alloc_fields(w));
+          previous_last = allocs[$].last_rb;
         end
       end
     endfunction
diff --git a/rtl/rem_csr.sv b/rtl/rem_csr.sv
index 03303d1..1312a27 100644
--- a/rtl/rem_csr.sv
+++ b/rtl/rem_csr.sv
@@ -35,10 +35,15 @@ module rem_csr (
   input  logic [3:0]  sym_error,
   input  logic        pil_error,
   input  logic        desc_error,
-  input  logic        pilot_overflow
+  input  logic        pilot_overflow,
+
+  output logic        drop_held,
+  input  logic [2:0]  drop_cause,
+  input  logic [5:0]  drop_index,
+  input  logic [3:0]  drop_cell
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5245_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5245_4D02;
   localparam logic [31:0] CFG0_FIELDS = 32'hF1FF_0F11;
   localparam logic [31:0] CFG1_FIELDS = 32'hF1FF_01FF;
   localparam logic [31:0] CFG2_FIELDS = 32'h0FFF_0FFF;
@@ -148,10 +153,12 @@ module rem_csr (
   logic        hit_error;
   logic        hit_cfg;
   logic        hit_bitmap;
+  logic        hit_desc_drop;
   logic [4:0]  cfg_index;
   logic [1:0]  cfg_register;
   logic [6:0]  error_flags;
   logic [6:0]  error_clear;
+  logic        desc_clear_next;
   logic [31:0] holding;
   logic [31:0] read_value;
   logic        read_error;
@@ -204,6 +211,9 @@ module rem_csr (
     end
   end
 
+  // decoded in place, so that the register adds no decode flop
+  assign hit_desc_drop = cmd_addr == 12'h004;
+
   assign table_access = hit_bitmap && (!cmd_we || cmd_addr[0]);
   assign finish = (core_state == CORE_EXECUTE && !table_access) || (core_state == CORE_TABLE && bm_done);
 
@@ -287,12 +297,27 @@ module rem_csr (
     end
   end
 
+  // DESC_DROP hold
+  // A drop reaches ERROR.desc through desc_error one cycle later, so the hold is taken from the state
+  // that the drop will meet there: the next value of the bit and a clear that executes in the next
+  // cycle, decoded now from the command.
+  assign desc_clear_next = core_state == CORE_DECODE && cmd_we && cmd_addr == 12'h003 && cmd_wdata[5];
+  assign drop_held = ((error_flags[5] && !error_clear[5]) || desc_error) && !desc_clear_next;
+
   // ---------------------------------------------------------------------------------------------
   // configuration banks (gclk)
 
-  logic [31:0] cfg0 [BANKS];
-  logic [31:0] cfg1 [BANKS];
-  logic [31:0] cfg2 [BANKS];
+  // Stored under the names that synthesis gives the base's banks, so
+  // that the ECO keeps every configuration register: two words of 16
+  // banks per register, each bank its field bits packed low to high.
+  // Sign-off pairs registers with the RTL by name.
+  localparam int CFG0_BITS = $countones(CFG0_FIELDS);
+  localparam int CFG1_BITS = $countones(CFG1_FIELDS);
+  localparam int CFG2_BITS = $countones(CFG2_FIELDS);
+
+  logic [16*CFG0_BITS-1:0] \cfg0[0] , \cfg0[1] ;
+  logic [16*CFG1_BITS-1:0] \cfg1[0] , \cfg1[1] ;
+  logic [16*CFG2_BITS-1:0] \cfg2[0] , \cfg2[1] ;
   logic [31:0] cfg_value;
   logic [BANKS-1:0] cfg_load [3];
   logic [4:0]  cfg_select;
@@ -309,16 +334,62 @@ module rem_csr (
     end
   end
 
-  for (genvar i = 0; i < BANKS; i++) begin : g_bank
+  // Field bits packed low and back, one pair per register; the check
+  // below ties them to the field masks.
+  function automatic logic [CFG0_BITS-1:0] pack0(logic [31:0] v);
+    return {v[31:28], v[24:16], v[11:8], v[4], v[0]};
+  endfunction
+
+  function automatic logic [CFG1_BITS-1:0] pack1(logic [31:0] v);
+    return {v[31:28], v[24:16], v[8:0]};
+  endfunction
+
+  function automatic logic [CFG2_BITS-1:0] pack2(logic [31:0] v);
+    return {v[27:16], v[11:0]};
+  endfunction
+
+  function automatic logic [31:0] unpack0(logic [CFG0_BITS-1:0] p);
+    return {p[18:15], 3'd0, p[14:6], 4'd0, p[5:2], 3'd0, p[1], 3'd0, p[0]};
+  endfunction
+
+  function automatic logic [31:0] unpack1(logic [CFG1_BITS-1:0] p);
+    return {p[21:18], 3'd0, p[17:9], 7'd0, p[8:0]};
+  endfunction
+
+  function automatic logic [31:0] unpack2(logic [CFG2_BITS-1:0] p);
+    return {4'd0, p[23:12], 4'd0, p[11:0]};
+  endfunction
+
+  if (unpack0(pack0('1)) != CFG0_FIELDS || unpack1(pack1('1)) != CFG1_FIELDS || unpack2(pack2('1)) != CFG2_FIELDS)
+    begin : g_fields_check
+    $error("rem_csr: field packing does not match the field masks");
+  end
+
+  // one bank's three registers
+  function automatic logic [95:0] bank_fields(logic [CFG0_BITS-1:0] p0, logic [CFG1_BITS-1:0] p1,
+                                              logic [CFG2_BITS-1:0] p2);
+    return {unpack2(p2), unpack1(p1), unpack0(p0)};
+  endfunction
+
+  for (genvar i = 0; i < 16; i++) begin : g_bank
     always_ff @(posedge gclk) begin
       if (cfg_load[0][i]) begin
-        cfg0[i] <= cfg_value & CFG0_FIELDS;
+        \cfg0[0] [i*CFG0_BITS +: CFG0_BITS] <= pack0(cfg_value);
+      end
+      if (cfg_load[0][i+16]) begin
+        \cfg0[1] [i*CFG0_BITS +: CFG0_BITS] <= pack0(cfg_value);
       end
       if (cfg_load[1][i]) begin
-        cfg1[i] <= cfg_value & CFG1_FIELDS;
+        \cfg1[0] [i*CFG1_BITS +: CFG1_BITS] <= pack1(cfg_value);
+      end
+      if (cfg_load[1][i+16]) begin
+        \cfg1[1] [i*CFG1_BITS +: CFG1_BITS] <= pack1(cfg_value);
       end
       if (cfg_load[2][i]) begin
-        cfg2[i] <= cfg_value & CFG2_FIELDS;
+        \cfg2[0] [i*CFG2_BITS +: CFG2_BITS] <= pack2(cfg_value);
+      end
+      if (cfg_load[2][i+16]) begin
+        \cfg2[1] [i*CFG2_BITS +: CFG2_BITS] <= pack2(cfg_value);
       end
     end
   end
@@ -329,9 +400,15 @@ module rem_csr (
   always_comb begin
     cfg_data = '0;
     bank_value = '0;
-    for (int i = 0; i < BANKS; i++) begin
-      cfg_data |= {96{cfg_select == 5'(i)}} & {cfg2[i], cfg1[i], cfg0[i]};
-      bank_value |= {96{cfg_index == 5'(i)}} & {cfg2[i], cfg1[i], cfg0[i]};
+    for (int i = 0; i < 16; i++) begin
+      cfg_data |= {96{cfg_select == 5'(i)}} & bank_fields(\cfg0[0] [i*CFG0_BITS +: CFG0_BITS],
+          \cfg1[0] [i*CFG1_BITS +: CFG1_BITS], \cfg2[0] [i*CFG2_BITS +: CFG2_BITS]);
+      cfg_data |= {96{cfg_select == 5'(i + 16)}} & bank_fields(\cfg0[1] [i*CFG0_BITS +: CFG0_BITS],
+          \cfg1[1] [i*CFG1_BITS +: CFG1_BITS], \cfg2[1] [i*CFG2_BITS +: CFG2_BITS]);
+      bank_value |= {96{cfg_index == 5'(i)}} & bank_fields(\cfg0[0] [i*CFG0_BITS +: CFG0_BITS],
+          \cfg1[0] [i*CFG1_BITS +: CFG1_BITS], \cfg2[0] [i*CFG2_BITS +: CFG2_BITS]);
+      bank_value |= {96{cfg_index == 5'(i + 16)}} & bank_fields(\cfg0[1] [i*CFG0_BITS +: CFG0_BITS],
+          \cfg1[1] [i*CFG1_BITS +: CFG1_BITS], \cfg2[1] [i*CFG2_BITS +: CFG2_BITS]);
     end
   end
 
@@ -340,7 +417,7 @@ module rem_csr (
     read_value = 32'd0;
     read_error = 1'b0;
     if (cmd_we) begin
-      read_error = !(hit_id || hit_param || hit_status || hit_error || hit_cfg || hit_bitmap);
+      read_error = !(hit_id || hit_param || hit_status || hit_error || hit_desc_drop || hit_cfg || hit_bitmap);
     end else if (hit_id) begin
       read_value = ID_VALUE;
     end else if (hit_param) begin
@@ -349,6 +426,8 @@ module rem_csr (
       read_value = {26'd0, status};
     end else if (hit_error) begin
       read_value = {25'd0, error_flags};
+    end else if (hit_desc_drop) begin
+      read_value = {16'd0, drop_cell, 2'd0, drop_index, drop_cause, 1'b1} & {32{error_flags[5]}};
     end else if (hit_cfg) begin
       case (cfg_register)
         2'd0: read_value = bank_value[31:0];
diff --git a/rtl/rem_desc_table.sv b/rtl/rem_desc_table.sv
index 60476c5..ca24320 100644
--- a/rtl/rem_desc_table.sv
+++ b/rtl/rem_desc_table.sv
@@ -28,6 +28,10 @@ module rem_desc_table
 
   output logic [24:0] bitmap_in_use,
   output logic        desc_error,
+  input  logic        drop_held,
+  output logic [2:0]  drop_cause,
+  output logic [5:0]  drop_index,
+  output logic [3:0]  drop_cell,
   output logic [1:0]  held_count
 );
 
@@ -47,6 +51,7 @@ module rem_desc_table
 
   // check state of the cell-symbol being filled
   logic [5:0]  remaining;
+  logic [5:0]  capture_index;
   logic [8:0]  prev_last_rb;
   logic        prev_valid;
 
@@ -70,6 +75,10 @@ module rem_desc_table
   logic [8:0]  last_rb;
   logic [4:0]  bitmap;
   logic        bitmap_en;
+  logic        order_bad;
+  logic        range_bad;
+  logic        overlap_bad;
+  logic        bitmap_bad;
   logic        alloc_bad;
   logic        expect_header;
   logic        last_of_symbol;
@@ -83,11 +92,11 @@ module rem_desc_table
   assign expect_header = (remaining == 6'd0);
   assign last_of_symbol = (remaining == 6'd1);
 
-  assign alloc_bad = is_header
-                   | (first_rb > last_rb)
-                   | (last_rb > LAST_RB)
-                   | (prev_valid & (first_rb <= prev_last_rb))
-                   | (bitmap_en & (bitmap > LAST_BITMAP));
+  assign order_bad = first_rb > last_rb;
+  assign range_bad = last_rb > LAST_RB;
+  assign overlap_bad = prev_valid & (first_rb <= prev_last_rb);
+  assign bitmap_bad = bitmap_en & (bitmap > LAST_BITMAP);
+  assign alloc_bad = is_header | order_bad | range_bad | overlap_bad | bitmap_bad;
 
   // actions on the captured descriptor
   logic open_header;
@@ -146,6 +155,43 @@ module rem_desc_table
     end
   end
 
+  always_ff @(posedge gclk) begin
+    if (open_header) begin
+      capture_index <= 6'd0;
+    end else if (write_alloc | (drop & ~expect_header)) begin
+      capture_index <= capture_index + 6'd1;
+    end
+  end
+
+  // first drop record, lowest cause first
+  logic [2:0] cause;
+
+  always_comb begin
+    if (expect_header) begin
+      cause = 3'd1;
+    end else if (is_header) begin
+      cause = 3'd2;
+    end else if (order_bad) begin
+      cause = 3'd3;
+    end else if (range_bad) begin
+      cause = 3'd4;
+    end else if (overlap_bad) begin
+      cause = 3'd5;
+    end else begin
+      cause = 3'd6;
+    end
+  end
+
+  // The record has no reset and is never cleared here. The register port shows it only while
+  // ERROR.desc is set, and drop_held keeps it while that bit holds an earlier drop.
+  always_ff @(posedge gclk) begin
+    if (drop & ~drop_held) begin
+      drop_cause <= cause;
+      drop_index <= expect_header ? 6'd0 : capture_index;
+      drop_cell <= expect_header ? 4'd0 : header_cell[fill_half];
+    end
+  end
+
   // half states
   always_comb begin
     for (int h = 0; h < 2; h++) begin
diff --git a/rtl/rem_top.sv b/rtl/rem_top.sv
index a9bcfb3..d74a535 100644
--- a/rtl/rem_top.sv
+++ b/rtl/rem_top.sv
@@ -124,6 +124,10 @@ module rem_top (
   logic               cs_release;
   logic [24:0]        bitmap_in_use;
   logic               desc_error;
+  logic               drop_held;
+  logic [2:0]         drop_cause;
+  logic [5:0]         drop_index;
+  logic [3:0]         drop_cell;
   logic [1:0]         held_count;
 
   logic [3:0]         cfg_cell;
@@ -306,6 +310,10 @@ module rem_top (
     .cs_release     (cs_release),
     .bitmap_in_use  (bitmap_in_use),
     .desc_error     (desc_error),
+    .drop_held      (drop_held),
+    .drop_cause     (drop_cause),
+    .drop_index     (drop_index),
+    .drop_cell      (drop_cell),
     .held_count     (held_count)
   );
 
@@ -657,7 +665,11 @@ module rem_top (
     .sym_error      (sym_error),
     .pil_error      (pil_error),
     .desc_error     (desc_error),
-    .pilot_overflow (pilot_overflow)
+    .pilot_overflow (pilot_overflow),
+    .drop_held      (drop_held),
+    .drop_cause     (drop_cause),
+    .drop_index     (drop_index),
+    .drop_cell      (drop_cell)
   );
 
   // scan, until the chains are stitched
diff --git a/tb/rem_tb.sv b/tb/rem_tb.sv
index 29bb47e..05b672e 100644
--- a/tb/rem_tb.sv
+++ b/tb/rem_tb.sv
@@ -222,6 +222,9 @@ module rem_tb;
   endclass
 
   beat_queue source_queue[SOURCES];
+  beat_queue held_descriptors;
+  bit        timed_pending;
+  longint    timed_cycle;
   beat_t source_beat[SOURCES];
   bit    source_valid[SOURCES];
   bit    source_moved[SOURCES];
@@ -276,6 +279,8 @@ module rem_tb;
       source_valid[s] = 0;
       source_moved[s] = 0;
     end
+    held_descriptors.clear();
+    timed_pending = 0;
     sent.delete();
     started = 0;
     start_cycle.delete();
@@ -364,6 +369,10 @@ module rem_tb;
       if (out_index[l] < lowest) lowest = out_index[l];
     while (done < lowest) begin
       err_certain |= sent[done].errors & ~cleared_mask[done];
+      if (sent[done].drops.size() > 0) begin
+        if (cleared_mask[done][ERR_DESC]) registers.desc_drop_lost();
+        else foreach (sent[done].drops[n]) registers.dropped(sent[done].drops[n]);
+      end
       done++;
       checked_total++;
     end
@@ -434,6 +443,10 @@ module rem_tb;
     source_moved[PILOT_SOURCE] = pil_valid && pil_ready === 1'b1;
     source_moved[DESC_SOURCE] = desc_valid && desc_ready === 1'b1;
     if (source_moved[DESC_SOURCE] && source_beat[DESC_SOURCE].first) header_cycle.push_back(cycle);
+    if (source_moved[DESC_SOURCE] && timed_pending) begin
+      timed_cycle = cycle;
+      timed_pending = 0;
+    end
 
     // AXI4-Stream rules
     for (int l = 0; l < LAYERS; l++) begin
@@ -733,15 +746,31 @@ module rem_tb;
     return bits;
   endfunction
 
+  // First drop of the cell-symbols in flight, unknown once a clear has met one of them.
+  function automatic bit drop_in_flight(output logic [31:0] word);
+    word = '0;
+    for (int n = done; n < sent.size(); n++)
+      if (sent[n].drops.size() > 0) begin
+        word = drop_word(sent[n].drops[0]);
+        return !cleared_mask[n][ERR_DESC];
+      end
+    return 1;
+  endfunction
+
   task automatic csr_read_check(logic [11:0] addr, output logic [31:0] value);
     csr_result_t r;
     logic [31:0] expect_value, care;
     bit expect_err;
     bit [6:0] required, allowed;
     int epoch;
+    logic [31:0] held_before, flight_before, flight_after;
+    bit held_known_before, flight_known_before, flight_known_after;
     epoch = core_epoch;
     required = err_certain;
     allowed = err_certain | err_pending();
+    held_before = registers.desc_drop;
+    held_known_before = registers.desc_drop_known;
+    flight_known_before = drop_in_flight(flight_before);
     csr_access(0, addr, '0, r);
     value = r.rdata;
     if (r.aborted) fail($sformatf("read of %h was abandoned", addr));
@@ -757,6 +786,14 @@ module rem_tb;
       if ((required & ~r.rdata[6:0]) != 0 || (r.rdata[6:0] & ~allowed) != 0)
         fail($sformatf("ERROR reads %h, must hold %h and may hold %h", r.rdata, required, allowed));
     end
+    if (addr == ADDR_DESC_DROP) begin
+      flight_known_after = drop_in_flight(flight_after);
+      if (!desc_drop_allowed(r.rdata, held_before, held_known_before, flight_before, flight_known_before) &&
+          !desc_drop_allowed(r.rdata, registers.desc_drop, registers.desc_drop_known, flight_after,
+                             flight_known_after))
+        fail($sformatf("DESC_DROP reads %h, the model holds %h with %h in flight", r.rdata,
+                       registers.desc_drop, flight_after));
+    end
     if (addr == ADDR_STATUS) begin
       if (r.rdata[1:0] > 2 || r.rdata[3:2] > 2)
         fail($sformatf("STATUS reads %h, a count above two", r.rdata));
@@ -798,7 +835,8 @@ module rem_tb;
     repeat (n) @(posedge csr_clk);
   endtask
 
-  function automatic void send(cell_symbol cs);
+  // The last held descriptor words wait for release_held, which the meet sweep times.
+  function automatic void send(cell_symbol cs, int held = 0);
     int index;
     index = sent.size();
     sent.push_back(cs);
@@ -809,7 +847,8 @@ module rem_tb;
       b.last = 0;
       b.cs = index;
       b.first = n == 0;
-      source_queue[DESC_SOURCE].push(b);
+      if (n >= cs.words.size() - held) held_descriptors.push(b);
+      else source_queue[DESC_SOURCE].push(b);
     end
     for (int l = 0; l < LAYERS; l++)
       foreach (cs.layer_beats[l][n]) begin
@@ -830,6 +869,11 @@ module rem_tb;
     end
   endfunction
 
+  function automatic void release_held();
+    while (held_descriptors.size() > 0) source_queue[DESC_SOURCE].push(held_descriptors.pop());
+    timed_pending = 1;
+  endfunction
+
   function automatic bit sources_empty();
     for (int s = 0; s < SOURCES; s++)
       if (source_queue[s].size() > 0 || source_valid[s]) return 0;
@@ -1656,6 +1700,340 @@ module rem_tb;
     check_error('0, "review case d");
   endtask
 
+  // DESC_DROP value built from the field table, apart from the model's own encoding
+  function automatic logic [31:0] drop_fields(int cause, int index, int cell_number);
+    return {16'h0, 4'(cell_number), 2'b00, 6'(index), 3'(cause), 1'b1};
+  endfunction
+
+  function automatic logic [63:0] rb_word(int first_rb, int last_rb, int bitmap = 0, bit bitmap_en = 0);
+    return alloc_word(allocation(first_rb, last_rb, 3, 0, 0, bitmap, bitmap_en));
+  endfunction
+
+  // With nothing in flight, ERROR.desc and DESC_DROP must both describe exactly this drop.
+  task automatic expect_drop(logic [31:0] word, string where);
+    logic [11:0] addresses[2] = '{ADDR_ERROR, ADDR_DESC_DROP};
+    logic [31:0] values[2];
+    if (registers.desc_drop !== word || !registers.desc_drop_known)
+      fail($sformatf("model: %s: DESC_DROP %h, expected %h", where, registers.desc_drop, word));
+    foreach (addresses[n]) csr_read_check(addresses[n], values[n]);
+    if (values[1] !== word) fail($sformatf("%s: DESC_DROP reads %h, expected %h", where, values[1], word));
+    if (values[0][6:0] !== 7'(word[0]) << ERR_DESC)
+      fail($sformatf("%s: ERROR reads %h with DESC_DROP %h", where, values[0], values[1]));
+  endtask
+
+  // A cell-symbol of raw descriptor words and the first drop that DESC_DROP must hold
+  class drop_example;
+    int          cell_number;
+    int          stray;
+    logic [63:0] words[$];
+    logic [31:0] word;
+    string       where;
+  endclass
+
+  drop_example examples[$];
+
+  function automatic void example(string where, int cell_number, logic [63:0] words[$], logic [31:0] word,
+                                  int stray = 0);
+    drop_example e;
+    e = new;
+    e.where = where;
+    e.cell_number = cell_number;
+    e.words = words;
+    e.word = word;
+    e.stray = stray;
+    examples.push_back(e);
+  endfunction
+
+  // Each example alone, drained, read and then cleared by ERROR.desc alone.
+  task automatic run_examples();
+    alloc_t none[$];
+    cell_symbol cs;
+    foreach (examples[n]) begin
+      cs = stim.make_raw(examples[n].cell_number, rng.below(14), 0, 4'b0000, none, examples[n].words,
+                         examples[n].stray);
+      if (cs.drops.size() == 0 || drop_word(cs.drops[0]) !== examples[n].word)
+        fail($sformatf("model: %s: first drop %h, expected %h", examples[n].where,
+                       cs.drops.size() ? drop_word(cs.drops[0]) : 32'h0, examples[n].word));
+      send(cs);
+      wait_drained();
+      for (int step = 0; step < 2; step++) begin
+        expect_drop(step ? 32'h0 : examples[n].word, step ? {examples[n].where, ", cleared"} : examples[n].where);
+        if (!step) csr_write(ADDR_ERROR, 32'h20);
+      end
+    end
+    examples.delete();
+  endtask
+
+  // The csr_clk edge now is taken once csr_req, which moves delay_ns after an edge, would
+  // change 0.40 to 0.44 ns after a clk edge, in a clk cycle of the given parity. Every trial
+  // of a sweep then sees one phase, so the synchronizers give the same cycle every time.
+  real clk_rise_ns;
+
+  initial forever begin
+    @(posedge clk);
+    clk_rise_ns = $realtime;
+  end
+
+  task automatic csr_align(real delay_ns, int parity);
+    real phase;
+    do begin
+      @(posedge csr_clk);
+      #(0.001);
+      phase = $realtime - 0.001 + delay_ns - clk_rise_ns;
+      phase = phase - period_ns * $floor(phase / period_ns);
+    end while (phase < 0.40 || phase >= 0.44 || cycle % 2 != parity);
+  endtask
+
+  localparam int CLEAR_DELAY = 3;
+  int meet_ack_x;
+
+  // One trial of a meet sweep. The clear of ERROR.desc has csr_req rise CLEAR_DELAY csr_clk
+  // cycles after the reference edge, and the failing descriptor is offered offset clk cycles
+  // after it. With prior, an earlier drop is held when the clear comes. x is the cycle of the
+  // failing descriptor's handshake counted from the reference edge.
+  task automatic meet_trial(bit stray, bit prior, int offset, int parity, output int x, output bit kept);
+    alloc_t none[$];
+    logic [63:0] failing[$];
+    cell_symbol cs;
+    csr_result_t r;
+    longint reference;
+    logic [31:0] held, word, drop_before, drop_meet, drop_after, values[2];
+    bit [6:0] error_held, error_before, error_meet, error_after;
+    logic [11:0] addresses[2] = '{ADDR_ERROR, ADDR_DESC_DROP};
+
+    // clean start, then the prior drop and the held descriptor
+    csr_write(ADDR_ERROR, 32'h20);
+    if (stray) begin
+      cs = stim.make_raw(rng.below(CELLS), 0, 0, 4'b0000, none, failing, 1 + prior);
+      send(cs, 2);
+      word = drop_fields(CAUSE_NOT_HEADER, 0, 0);
+    end else begin
+      failing.push_back(rb_word(200, 300));
+      cs = stim.make_raw(13, 0, 0, 4'b0000, none, failing, prior);
+      send(cs, 1);
+      word = drop_fields(CAUSE_RANGE, 0, 13);
+    end
+    held = prior ? drop_fields(CAUSE_NOT_HEADER, 0, 0) : '0;
+    while (source_queue[DESC_SOURCE].size() > 0 || source_valid[DESC_SOURCE]) @(posedge clk);
+    cycles(40);
+    r.rdata = '0;
+    for (int reads = 0; prior && reads < 6 && r.rdata !== held; reads++) csr_access(0, ADDR_DESC_DROP, '0, r);
+    if (prior && r.rdata !== held) fail($sformatf("meet trial: the held drop reads %h, expected %h", r.rdata, held));
+
+    // clear and descriptor at a fixed phase
+    csr_align(CLEAR_DELAY * csr_period_ns + 2.0, parity);
+    reference = cycle;
+    fork
+      begin
+        csr_cycles(CLEAR_DELAY);
+        csr_write(ADDR_ERROR, 32'h20);
+      end
+      begin
+        cycles(offset);
+        release_held();
+      end
+    join
+    wait_drained();
+    x = int'(timed_cycle - reference);
+    meet_ack_x = int'(csr_ack_cycle - reference);
+
+    // the outcome of each order, from the model
+    error_held = 7'(prior) << ERR_DESC;
+    error_before = error_next(error_next(error_held, 7'h20, '0), '0, 7'h20);
+    error_meet = error_next(error_held, 7'h20, 7'h20);
+    error_after = error_next(error_next(error_held, '0, 7'h20), 7'h20, '0);
+    drop_before = desc_drop_next(desc_drop_next(held, 0, 1, word), 1, 0, '0);
+    drop_meet = desc_drop_next(held, 1, 1, word);
+    drop_after = desc_drop_next(desc_drop_next(held, 1, 0, '0), 0, 1, word);
+    if (error_meet !== error_after || drop_meet !== drop_after)
+      fail("model: a drop that meets the clear is not kept");
+
+    foreach (addresses[n]) begin
+      csr_access(0, addresses[n], '0, r);
+      values[n] = r.rdata;
+    end
+    if (values[0] === 32'(error_after) && values[1] === drop_after) kept = 1;
+    else if (values[0] === 32'(error_before) && values[1] === drop_before) kept = 0;
+    else
+      fail($sformatf("meet trial x %0d: ERROR %h and DESC_DROP %h, expected %h and %h (kept) or %h and %h",
+                     x, values[0], values[1], error_after, drop_after, error_before, drop_before));
+    if (!kept && timed_cycle > csr_ack_cycle)
+      fail($sformatf("meet trial x %0d: descriptor taken after csr_ack, yet its drop was cleared", x));
+    note($sformatf("meet trial: offset %0d, parity %0d, %s, taken at x %0d, %s", offset, parity,
+                   prior ? "drop held" : "none held", x, kept ? "kept" : "cleared"));
+
+    // the model takes the outcome
+    err_certain[ERR_DESC] = kept;
+    registers.desc_drop = values[1];
+    registers.desc_drop_known = 1;
+  endtask
+
+  // Sweeps the failing descriptor across the clear. A coarse pass with a held drop finds
+  // where the outcome turns and a bisection narrows it to one cycle, whose two sides are
+  // then tried without a held drop too. The port need not take a descriptor in every
+  // cycle, so a trial that misses its cycle is tried again from a reference of the other
+  // parity and then from the cycle before.
+  task automatic meet_sweep(bit stray, string name);
+    int outcome[int];
+    int attempts[int];
+    int x, offset, parity, target, key, cleared_at, kept_at, last_cleared[2], first_kept[2];
+    bit prior, kept, coarse;
+    cleared_at = -1;
+    kept_at = 1000;
+    offset = 0;
+    parity = 0;
+    prior = 1;
+    coarse = 1;
+    forever begin
+      meet_trial(stray, prior, offset, parity, x, kept);
+      outcome[2 * x + prior] = kept;
+      if (prior && kept && x < kept_at) kept_at = x;
+      if (prior && !kept && x > cleared_at && x < kept_at) cleared_at = x;
+      if (coarse && !kept && offset < 72) begin
+        offset += 8;
+        continue;
+      end
+      coarse = 0;
+      if (cleared_at < 0 || kept_at == 1000)
+        fail($sformatf("%s: the sweep does not cross the clear (cleared at x %0d, kept at x %0d)", name,
+                       cleared_at, kept_at));
+
+      // next cycle to try
+      if (kept_at - cleared_at > 1) begin
+        target = (cleared_at + kept_at) / 2;
+        prior = 1;
+      end else if (!outcome.exists(2 * cleared_at)) begin
+        target = cleared_at;
+        prior = 0;
+      end else if (!outcome.exists(2 * kept_at)) begin
+        target = kept_at;
+        prior = 0;
+      end else begin
+        break;
+      end
+      key = 2 * target + prior;
+      if (attempts[key] == 4) fail($sformatf("%s: no trial took its descriptor at x %0d", name, target));
+      parity = attempts[key] % 2;
+      offset = target - attempts[key] / 2;
+      attempts[key]++;
+    end
+
+    // one turn, in the same cycle with and without a held drop
+    for (int held = 0; held < 2; held++) begin
+      last_cleared[held] = -1000;
+      first_kept[held] = 1000;
+      foreach (outcome[at])
+        if (at % 2 == held) begin
+          if (outcome[at] && at / 2 < first_kept[held]) first_kept[held] = at / 2;
+          if (!outcome[at] && at / 2 > last_cleared[held]) last_cleared[held] = at / 2;
+        end
+      if (last_cleared[held] != cleared_at || first_kept[held] != kept_at)
+        fail($sformatf("%s: %s, drops are cleared up to x %0d and kept from x %0d, not %0d and %0d", name,
+                       held ? "with a drop held" : "with none held", last_cleared[held], first_kept[held],
+                       cleared_at, kept_at));
+    end
+    note($sformatf("%s: drops from x %0d on are kept, csr_req rises at x %0.1f and csr_ack at x %0d",
+                   name, kept_at, (CLEAR_DELAY * csr_period_ns + 2.0) / period_ns, meet_ack_x));
+  endtask
+
+  // DESC_DROP: causes 1 to 6 and their order, the fields, the first drop held, the clear,
+  // the ignored write, rst_n, and drops that meet the clear of ERROR.desc
+  task automatic test_desc_drop();
+    logic [63:0] words[$];
+    alloc_t allocs[$];
+    bit rbs[RBS];
+    max_cycles = 200000;
+    start_run();
+    set_traffic(100, 100);
+    start_mode = 0;
+    stim.random_bitmap(rbs);
+    program_bitmap(24, rbs);
+
+    // after reset, and the ignored write
+    csr_read(ADDR_ID);
+    csr_write(ADDR_DESC_DROP, 32'hFFFF_FFFF);
+    expect_drop('0, "after reset and a write to DESC_DROP");
+
+    // the example of the register description
+    example("example", 3, '{rb_word(0, 9), rb_word(5, 20), rb_word(30, 40), rb_word(50, 300)}, 32'h301B);
+
+    // high index and cell, then cause 1, which reads index and cell as zero
+    words.delete();
+    for (int n = 0; n < 62; n++) words.push_back(rb_word(n, n));
+    words.push_back(rb_word(70, 80, 31, 1));
+    example("index 62", 15, words, drop_fields(CAUSE_BITMAP, 62, 15));
+    example("words before a header", 9, '{rb_word(0, 272)}, drop_fields(CAUSE_NOT_HEADER, 0, 0), 2);
+
+    // cause 2 over 3, 4 and 6, and alone
+    example("cause 2 with 3, 4 and 6", 2, '{rb_word(300, 280, 30, 1) | 64'h8000_0000_0000_0000, rb_word(0, 272)},
+            drop_fields(CAUSE_TYPE_BIT, 0, 2));
+    example("cause 2", 1,
+            '{rb_word(0, 10), header_word('{cell_number: 1, symbol: 2, count: 0, bank: 0, dmrs: 0, ptrs: 0,
+                                            csirs: 0, ssb: 0}), rb_word(20, 30)},
+            drop_fields(CAUSE_TYPE_BIT, 1, 1));
+
+    // cause 3 over 5 and 6, and alone
+    example("cause 3 with 5 and 6", 4, '{rb_word(0, 100), rb_word(50, 40, 31, 1), rb_word(101, 272)},
+            drop_fields(CAUSE_REVERSED, 1, 4));
+    example("cause 3", 0, '{rb_word(120, 110), rb_word(0, 50)}, drop_fields(CAUSE_REVERSED, 0, 0));
+
+    // cause 4 over 5 and 6, and one past the band
+    example("cause 4 with 5 and 6", 5, '{rb_word(0, 100), rb_word(90, 300, 25, 1)}, drop_fields(CAUSE_RANGE, 1, 5));
+    example("cause 4", 6, '{rb_word(200, 273), rb_word(0, 272)}, drop_fields(CAUSE_RANGE, 0, 6));
+
+    // Cause 5 over 6 on a touching neighbour, then at index 33 against the last accepted
+    // allocation. A dropped allocation must not move that limit, which the grid of the
+    // third one shows.
+    example("cause 5 with 6", 7, '{rb_word(0, 100), rb_word(100, 120, 28, 1)}, drop_fields(CAUSE_ORDER, 1, 7));
+    words.delete();
+    for (int n = 0; n < 33; n++) words.push_back(rb_word(2 * n, 2 * n));
+    words.push_back(rb_word(64, 70, 27, 0));
+    words.push_back(rb_word(65, 70));
+    example("cause 5 at index 33", 10, words, drop_fields(CAUSE_ORDER, 33, 10));
+    example("limit after a drop", 8, '{rb_word(0, 50), rb_word(60, 55), rb_word(52, 58), rb_word(57, 60)},
+            drop_fields(CAUSE_REVERSED, 1, 8));
+
+    // cause 6, next to bitmap 24 and a bitmap index that does not apply
+    example("cause 6", 11, '{rb_word(0, 20, 24, 1), rb_word(21, 40, 31, 0), rb_word(41, 60, 25, 1)},
+            drop_fields(CAUSE_BITMAP, 2, 11));
+    run_examples();
+
+    // The first drop is held under traffic while later ones come, ignores writes to 0x004
+    // and clears of other ERROR bits, and gives way to a new drop after the clear.
+    program_bank(12, 0, stim.random_bank());
+    stim.full_band(3, 0, allocs);
+    send(stim.make(12, 3, 0, 4'b0010, allocs));
+    allocs.delete();
+    send(stim.make_raw(13, 4, 0, 4'b0000, allocs, '{rb_word(0, 10), rb_word(5, 6), rb_word(20, 30),
+                                                    rb_word(25, 300)}));
+    send(stim.make_raw(14, 5, 0, 4'b0000, allocs, '{rb_word(10, 5)}, 1));
+    while (!drained()) csr_read(ADDR_DESC_DROP);
+    csr_write(ADDR_DESC_DROP, 32'hFFFF_FFFF);
+    csr_write(ADDR_DESC_DROP, 32'h0);
+    csr_write(ADDR_ERROR, 32'hFFFF_FFDF);
+    send(stim.make_raw(6, 6, 0, 4'b0000, allocs, '{rb_word(100, 90)}, 1));
+    wait_drained();
+    expect_drop(drop_fields(CAUSE_ORDER, 1, 13), "held");
+    csr_write(ADDR_ERROR, 32'h20);
+    send(stim.make_raw(12, 7, 0, 4'b0000, allocs, '{rb_word(0, 272), rb_word(100, 200)}));
+    wait_drained();
+    expect_drop(drop_fields(CAUSE_ORDER, 1, 12), "after the clear");
+
+    // rst_n clears it
+    core_reset();
+    wait_core_release();
+    expect_drop('0, "after rst_n");
+    example("after rst_n", 9, '{rb_word(5, 3)}, drop_fields(CAUSE_REVERSED, 0, 9));
+    run_examples();
+
+    // drops that meet the clear
+    for (int stray = 0; stray < 2; stray++) meet_sweep(stray, stray ? "word before a header" : "allocation drop");
+    csr_write(ADDR_ERROR, 32'h20);
+    send(stim.realistic(2, 1, 0, MIX_RANDOM));
+    wait_drained();
+    check_error('0, "desc_drop");
+  endtask
+
   // register map, bank switch, bitmap refusal and the slow requester
   task automatic test_registers();
     bank_t banks[4];
@@ -1664,6 +2042,7 @@ module rem_tb;
     logic [31:0] value;
     csr_result_t r;
     int index_used, index_free, index_off;
+    logic [11:0] read_only[4] = '{ADDR_ID, ADDR_PARAM, ADDR_STATUS, ADDR_DESC_DROP};
     max_cycles = 150000;
     start_run();
 
@@ -1672,6 +2051,7 @@ module rem_tb;
     csr_read(ADDR_PARAM);
     csr_read(ADDR_STATUS);
     csr_read(ADDR_ERROR);
+    csr_read(ADDR_DESC_DROP);
     for (int c = 0; c < CELLS; c++)
       for (int b = 0; b < BANKS; b++)
         for (int i = 0; i < 4; i++) begin
@@ -1693,10 +2073,14 @@ module rem_tb;
     csr_read(12'h3FF);
     csr_read(12'h500);
     csr_read(12'hFFF);
-    for (int n = 0; n < 3; n++) begin
-      csr_access(1, 12'(n), 32'hFFFF_FFFF, r);
-      if (r.err) report($sformatf("write to read-only %h answered with csr_err", n));
-      csr_read(12'(n));
+    foreach (read_only[n]) begin
+      csr_access(1, read_only[n], 32'hFFFF_FFFF, r);
+      if (r.err) report($sformatf("write to read-only %h answered with csr_err", read_only[n]));
+      csr_read(read_only[n]);
+    end
+    for (int addr = 5; addr < 8; addr++) begin
+      csr_write(12'(addr), 32'hFFFF_FFFF);
+      csr_read(12'(addr));
     end
     for (int e = 0; e < BITMAP_ENTRIES; e += 9) begin
       csr_write(bitmap_addr(e, 0), rng.word32());
@@ -1713,10 +2097,13 @@ module rem_tb;
     wait_drained();
     csr_read_check(ADDR_ERROR, value);
     if (value != 32'h20) fail($sformatf("ERROR reads %h, expected 20", value));
+    csr_read(ADDR_DESC_DROP);
     csr_write(ADDR_ERROR, 32'hFFFF_FF9F);
     csr_read(ADDR_ERROR);
+    csr_read(ADDR_DESC_DROP);
     csr_write(ADDR_ERROR, 32'h20);
     check_error('0, "after write one to clear");
+    csr_read(ADDR_DESC_DROP);
 
     // bank switch under full traffic
     for (int c = 0; c < 4; c++) begin
@@ -2048,6 +2435,7 @@ module rem_tb;
       "errors": test_errors();
       "directed": test_directed();
       "registers": test_registers();
+      "desc_drop": test_desc_drop();
       "reset_core": test_reset_core();
       "reset_csr": test_reset_csr();
       "reset_both": test_reset_both();
@@ -2100,6 +2488,7 @@ module rem_tb;
       tx_tready[l] = 0;
     end
     foreach (source_queue[s]) source_queue[s] = new;
+    held_descriptors = new;
     core_flush();
     apply_source_pins();
     #(0.001);

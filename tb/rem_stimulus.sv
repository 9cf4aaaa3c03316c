// Cell-symbol and configuration generators for the testbench
package rem_stimulus;
  import rem_model::*;

  typedef enum int {
    MIX_REALISTIC,
    MIX_RANDOM,
    FULL_RANK4,
    FULL_RANK2,
    FULL_DATA
  } mix_e;

  class stimulus;
    rem_rng rng;
    rem_registers registers;
    int next_id;
    int bitmaps_ready[$];

    function new(rem_rng rng, rem_registers registers);
      this.rng = rng;
      this.registers = registers;
      next_id = 0;
    endfunction

    // configuration
    function bank_t random_bank();
      bank_t b;
      int first_bit;
      b.dmrs_type = rng.chance(50);
      b.ptrs_k4 = rng.chance(50);
      b.ptrs_offset = rng.below(12);
      b.ssb_first_rb = rng.below(RBS - 19);
      b.ssb_layers = 4'b0001 << rng.below(LAYERS);
      b.csi_first_rb = rng.below(200);
      b.csi_last_rb = b.csi_first_rb + rng.below(RBS - b.csi_first_rb);
      b.nzp_layers = rng.chance(50) ? 4'b0011 << (2 * rng.below(2)) : 4'b0001 << rng.below(LAYERS);
      first_bit = rng.below(12);
      b.nzp_mask = 12'b1 << first_bit;
      b.zp_mask = 12'b11 << ((first_bit + 2 + rng.below(8)) % 11);
      b.zp_mask = b.zp_mask & ~b.nzp_mask;
      return b;
    endfunction

    function void random_bitmap(output bit rbs[RBS]);
      int density;
      density = rng.between(5, 40);
      foreach (rbs[rb]) rbs[rb] = rng.chance(density);
    endfunction

    // allocations
    function void full_band(int layers, int nodata, output alloc_t allocs[$]);
      alloc_t a;
      allocs.delete();
      a.first_rb = 0;
      a.last_rb = RBS - 1;
      a.layers = layers;
      a.nodata = nodata;
      a.ptrs_en = 0;
      a.bitmap = 0;
      a.bitmap_en = 0;
      allocs.push_back(a);
    endfunction

    // A data symbol: four layers over the whole band in a few contiguous allocations.
    function void data_allocs(output alloc_t allocs[$]);
      int pieces, rb;
      allocs.delete();
      pieces = rng.between(1, 4);
      rb = 0;
      for (int n = 0; n < pieces; n++) begin
        alloc_t a;
        a.first_rb = rb;
        a.last_rb = n == pieces - 1 ? RBS - 1 : rb + rng.between(20, 60);
        a.layers = 3;
        a.nodata = 0;
        a.ptrs_en = rng.chance(70);
        a.bitmap = 0;
        a.bitmap_en = 0;
        allocs.push_back(a);
        rb = a.last_rb + 1;
      end
    endfunction

    function void random_allocs(mix_e mix, output alloc_t allocs[$]);
      int pieces, rb;
      allocs.delete();
      pieces = mix == MIX_REALISTIC ? rng.between(1, 6) : rng.between(1, 12);
      rb = rng.chance(70) ? 0 : rng.below(8);
      for (int n = 0; n < pieces && rb < RBS; n++) begin
        alloc_t a;
        int remaining, width;
        remaining = RBS - rb;
        width = n == pieces - 1 ? remaining : rng.between(1, (2 * remaining) / (pieces - n));
        if (width > remaining) width = remaining;
        a.first_rb = rb;
        a.last_rb = rb + width - 1;
        if (mix == MIX_REALISTIC) a.layers = rng.chance(80) ? 3 : rng.below(4);
        else a.layers = rng.below(4);
        a.nodata = rng.below(4);
        a.ptrs_en = rng.chance(40);
        a.bitmap_en = bitmaps_ready.size() > 0 && rng.chance(25);
        a.bitmap = bitmaps_ready.size() > 0 ? bitmaps_ready[rng.below(bitmaps_ready.size())] : 0;
        allocs.push_back(a);
        rb = a.last_rb + 1;
        if (rng.chance(mix == MIX_REALISTIC ? 20 : 40)) rb += rng.between(1, 6);
      end
    endfunction

    // One cell-symbol. stray is a number of allocation words sent where a header is
    // expected, extra holds raw descriptor words appended after the allocations.
    function cell_symbol make(int cell_number, int symbol, int bank, bit [3:0] flags, alloc_t allocs[$],
                              int stray = 0);
      logic [63:0] extra[$];
      return make_raw(cell_number, symbol, bank, flags, allocs, extra, stray);
    endfunction

    function cell_symbol make_raw(int cell_number, int symbol, int bank, bit [3:0] flags,
                                  alloc_t allocs[$], logic [63:0] extra[$], int stray = 0);
      cell_symbol cs;
      header_t h;
      cs = new(next_id);
      next_id++;
      repeat (stray) begin
        alloc_t a;
        a.first_rb = rng.below(RBS);
        a.last_rb = a.first_rb;
        a.layers = 0;
        a.nodata = 0;
        a.ptrs_en = 0;
        a.bitmap = 0;
        a.bitmap_en = 0;
        cs.words.push_back(alloc_word(a) | {1'b0, 63'(rng.next()) & 63'h0000_0CC0_0000_F000});
      end
      h.cell_number = cell_number;
      h.symbol = symbol;
      h.count = allocs.size() + extra.size();
      h.bank = bank;
      h.dmrs = flags[0];
      h.ptrs = flags[1];
      h.csirs = flags[2];
      h.ssb = flags[3];
      cs.words.push_back(header_word(h) | (64'(rng.next()) & 64'h0000_0000_FF0E_C000));
      foreach (allocs[n]) cs.words.push_back(alloc_word(allocs[n]) | reserved_noise());
      foreach (extra[n]) cs.words.push_back(extra[n]);
      cs.build(registers.bank(cell_number, bank), registers, rng);
      return cs;
    endfunction

    // Random values in the reserved allocation bits, which the block ignores.
    function logic [63:0] reserved_noise();
      if (!rng.chance(30)) return '0;
      return 64'(rng.next()) & 64'h7FFC_0E00_FE00_FE00 & ~64'h0003_F000_0000_0000;
    endfunction

    // Flags of a symbol in a realistic slot: DMRS in symbols 2 and 11, PTRS elsewhere,
    // CSI-RS now and then, SSB on a few cells in symbols 4 to 7.
    function bit [3:0] realistic_flags(int cell_number, int symbol);
      bit [3:0] f;
      f = '0;
      if (symbol == 2 || symbol == 11) f[0] = 1;
      else f[1] = rng.chance(60);
      if (!f[0] && (symbol == 5 || symbol == 12 || rng.chance(10))) f[2] = 1;
      if (cell_number % 4 == 1 && symbol >= 4 && symbol <= 7) f[3] = 1;
      return f;
    endfunction

    function cell_symbol realistic(int cell_number, int symbol, int bank, mix_e mix);
      cell_symbol cs;
      alloc_t allocs[$];
      bit [3:0] flags;
      case (mix)
        FULL_RANK4: begin
          full_band(3, 0, allocs);
          flags = '0;
        end
        FULL_RANK2: begin
          full_band(1, rng.below(4), allocs);
          flags = rng.chance(50) ? 4'b0001 : 4'b0000;
        end
        FULL_DATA: begin
          data_allocs(allocs);
          flags = 4'b0010;
        end
        MIX_REALISTIC: begin
          random_allocs(mix, allocs);
          flags = realistic_flags(cell_number, symbol);
        end
        default: begin
          random_allocs(mix, allocs);
          flags = 4'(rng.below(16));
        end
      endcase
      cs = make(cell_number, symbol, bank, flags, allocs);
      // Sixteen pilots per word are the configuration's limit, not the generator's.
      if (cs.overflow) begin
        flags[3] = 0;
        flags[2] = 0;
        next_id--;
        cs = make(cell_number, symbol, bank, flags, allocs);
      end
      return cs;
    endfunction
  endclass

endpackage

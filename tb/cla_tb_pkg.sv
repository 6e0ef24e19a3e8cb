// ===========================================================================
// cla_tb_pkg.sv  Stimulus hash, checksum and register map
// ===========================================================================

`timescale 1ns/1ps

package cla_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDRESS_CTRL        = 12'h000;
  localparam bit [11:0] ADDRESS_LAYER       = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS      = 12'h008;
  localparam bit [11:0] ADDRESS_IRQ_STATUS  = 12'h00C;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE  = 12'h010;
  localparam bit [11:0] ADDRESS_TAG_ERRORS  = 12'h014;
  localparam bit [11:0] ADDRESS_LAYERS_DONE = 12'h018;

  localparam bit [31:0] MASK_CTRL           = 32'h0000_0001;
  localparam bit [31:0] MASK_LAYER          = 32'h003F_07FF;
  localparam bit [31:0] MASK_IRQ            = 32'h0000_0003;

  localparam bit [31:0] STATUS_LAYER_OPEN   = 32'h0000_0001;
  localparam bit [31:0] STATUS_ASLEEP       = 32'h0000_0002;
  localparam bit [31:0] STATUS_DRAIN_BUSY   = 32'h0000_0004;
  localparam bit [31:0] STATUS_ROW          = 32'h07FF_0000;

  localparam bit [31:0] IRQ_LAYER_DONE      = 32'h0000_0001;
  localparam bit [31:0] IRQ_TAG_ERROR       = 32'h0000_0002;

  localparam bit [1:0]  RESPONSE_OKAY       = 2'd0;
  localparam bit [1:0]  RESPONSE_SLVERR     = 2'd2;

  // ==========================================================================
  // Stimulus and checksum
  // ==========================================================================

  function automatic bit [31:0] stimulus_hash(bit [31:0] seed, bit [31:0] index);
    bit [31:0] x;
    x = seed ^ (index * 32'h9E37_79B1);
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [31:0] checksum_weight(int column, int channel);
    bit [31:0] weight;
    weight = 32'(1 + column + 128 * channel);
    return weight;
  endfunction

  function automatic bit [31:0] layer_word(int height, int passes);
    bit [31:0] word;
    word = 32'd0;
    word[10:0] = 11'(height - 1);
    word[21:16] = 6'(passes - 1);
    return word;
  endfunction

  function automatic bit register_mapped(bit [11:0] address);
    return address[11:2] <= 10'd6;
  endfunction

  function automatic bit [31:0] strobe_merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged;
    merged = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i])
        merged[8*i +: 8] = data[8*i +: 8];
    end
    return merged;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // The bench draws from its own generator so that every simulator sees
  // the same stimulus for a given seed.
  function automatic bit [31:0] random_step(bit [31:0] state);
    bit [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5679 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage

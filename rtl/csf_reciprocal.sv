module csf_reciprocal (
  input  logic        gclk_s2,
  input  logic        gclk_s3,
  input  logic        gclk_s4,
  input  logic [22:0] s1_fraction,
  output logic [23:0] s4_reciprocal
);

  function automatic logic [256*10-1:0] seed_table();
    logic [256*10-1:0] table_bits;
    for (int i = 0; i < 256; i++) begin
      table_bits[10*i +: 10] = 10'((1 << 19) / (513 + 2 * i));
    end
    return table_bits;
  endfunction

  localparam logic [256*10-1:0] SEED = seed_table();

  // stage 2: seed lookup
  logic [9:0]  s2_seed;
  logic [23:0] s2_mantissa;

  always_ff @(posedge gclk_s2) begin
    s2_seed <= SEED[10*s1_fraction[22:15] +: 10];
    s2_mantissa <= {1'b1, s1_fraction};
  end

  // stage 3: product with the seed
  // The correction 2^34 - P is kept as the complement of P plus a flag for
  // P[8:0] == 0, so stage 4 folds the increment into its multiplier.
  logic [33:0] seed_product;
  logic [9:0]  s3_seed;
  logic [24:0] s3_correction;
  logic        s3_round_up;

  assign seed_product = 34'(s2_mantissa) * 34'(s2_seed);

  always_ff @(posedge gclk_s3) begin
    s3_seed <= s2_seed;
    s3_correction <= ~seed_product[33:9];
    s3_round_up <= seed_product[8:0] == 9'd0;
  end

  // stage 4: refined reciprocal
  logic [33:0] refined;

  assign refined = 34'(s3_seed) * 34'(s3_correction) + (s3_round_up ? 34'(s3_seed) : 34'd0);

  always_ff @(posedge gclk_s4) begin
    s4_reciprocal <= 24'(refined >> 10);
  end

endmodule

module csf_compare_reduce #(
  parameter int TAP_LANES = 16
) (
  input  logic                    clk,
  input  logic                    core_reset_n,

  input  logic                    x_valid,
  input  logic [TAP_LANES*16-1:0] x_texel,
  input  logic [TAP_LANES-1:0]    x_mask,
  input  logic [15:0]             x_ref,
  input  logic [7:0]              x_fx,
  input  logic [7:0]              x_fy,
  input  logic                    x_half,
  input  logic                    x_first,
  input  logic                    x_last,
  input  logic                    x_null,
  input  logic [15:0]             x_tag,

  output logic                    r_valid,
  output logic [31:0]             r_data
);

  localparam int GROUPS = TAP_LANES / 4;

  // factor = floor((65535 * S + 294912) / 589824) for S up to 589824, computed as
  // (S * SCALE + OFFSET) >> SHIFT, with the constants checked exhaustively over that range
  localparam logic [31:0] SCALE = 32'hE38D_5555;
  localparam logic [35:0] OFFSET = 36'h4_0003_0000;
  localparam int SHIFT = 35;

  // stage 16: compare and weight per lane
  logic                    s16_valid;
  logic [TAP_LANES*17-1:0] s16_term;
  logic                    s16_first;
  logic                    s16_last;
  logic [15:0]             s16_tag;

  logic [8:0] fx_low;
  logic [8:0] fy_low;

  assign fx_low = 9'd256 - {1'b0, x_fx};
  assign fy_low = 9'd256 - {1'b0, x_fy};

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_term
    logic [4:0]  tap;
    logic [1:0]  column;
    logic [2:0]  row;
    logic [8:0]  column_weight;
    logic [8:0]  row_weight;
    logic [16:0] weight;
    logic        lit;

    assign tap = 5'(lane) + (x_half ? 5'(TAP_LANES) : 5'd0);
    assign column = tap[1:0];
    assign row = tap[4:2];

    always_comb begin
      case (column)
        2'd0: column_weight = fx_low;
        2'd3: column_weight = {1'b0, x_fx};
        default: column_weight = 9'd256;
      endcase
    end

    always_comb begin
      case (row)
        3'd0: row_weight = fy_low;
        3'd3: row_weight = {1'b0, x_fy};
        default: row_weight = 9'd256;
      endcase
    end

    assign weight = 17'(column_weight * row_weight);
    assign lit = x_mask[lane] & (x_null | (x_ref <= x_texel[16*lane +: 16]));

    always_ff @(posedge clk) begin
      s16_term[17*lane +: 17] <= lit ? weight : 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s16_valid <= 1'b0;
    end else begin
      s16_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    s16_first <= x_first;
    s16_last <= x_last;
    s16_tag <= x_tag;
  end

  // stage 17: sums of four lanes
  logic                 s17_valid;
  logic [GROUPS*19-1:0] s17_part;
  logic                 s17_first;
  logic                 s17_last;
  logic [15:0]          s17_tag;

  for (genvar group = 0; group < GROUPS; group++) begin : g_part
    logic [18:0] pair_low;
    logic [18:0] pair_high;

    assign pair_low = 19'(s16_term[17*(4*group) +: 17]) + 19'(s16_term[17*(4*group+1) +: 17]);
    assign pair_high = 19'(s16_term[17*(4*group+2) +: 17]) + 19'(s16_term[17*(4*group+3) +: 17]);

    always_ff @(posedge clk) begin
      s17_part[19*group +: 19] <= pair_low + pair_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s17_valid <= 1'b0;
    end else begin
      s17_valid <= s16_valid;
    end
  end

  always_ff @(posedge clk) begin
    s17_first <= s16_first;
    s17_last <= s16_last;
    s17_tag <= s16_tag;
  end

  // stage 18: pass sum and accumulation over the passes of a lookup
  logic [19:0] pass_sum;
  logic [19:0] accumulator;
  logic        s18_valid;
  logic [15:0] s18_tag;

  always_comb begin
    pass_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      pass_sum = pass_sum + 20'(s17_part[19*group +: 19]);
    end
  end

  always_ff @(posedge clk) begin
    if (s17_valid) begin
      accumulator <= (s17_first ? 20'd0 : accumulator) + pass_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s18_valid <= 1'b0;
    end else begin
      s18_valid <= s17_valid & s17_last;
    end
  end

  always_ff @(posedge clk) begin
    s18_tag <= s17_tag;
  end

  // stage 19: scale and round
  logic [15:0] factor;

  assign factor = 16'((52'(accumulator) * 52'(SCALE) + 52'(OFFSET)) >> SHIFT);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s18_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= {s18_tag, factor};
  end

endmodule

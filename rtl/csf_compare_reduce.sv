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

  // stage 17: compare per lane, and the weights of the outer columns and rows with
  // their four corner products
  logic                 s17_valid;
  logic [TAP_LANES-1:0] s17_lit;
  logic [8:0]           s17_column [4];
  logic [8:0]           s17_row [4];
  logic [16:0]          s17_corner [4];
  logic                 s17_half;
  logic                 s17_first;
  logic                 s17_last;
  logic [15:0]          s17_tag;

  logic [8:0] column_weight [4];
  logic [8:0] row_weight [4];

  assign column_weight[0] = 9'd256 - {1'b0, x_fx};
  assign column_weight[1] = 9'd256;
  assign column_weight[2] = 9'd256;
  assign column_weight[3] = {1'b0, x_fx};
  assign row_weight[0] = 9'd256 - {1'b0, x_fy};
  assign row_weight[1] = 9'd256;
  assign row_weight[2] = 9'd256;
  assign row_weight[3] = {1'b0, x_fy};

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lit
    always_ff @(posedge clk) begin
      s17_lit[lane] <= x_mask[lane] & (x_null | (x_ref <= x_texel[16*lane +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      s17_column[k] <= column_weight[k];
      s17_row[k] <= row_weight[k];
    end
    s17_corner[0] <= 17'(column_weight[0] * row_weight[0]);
    s17_corner[1] <= 17'(column_weight[3] * row_weight[0]);
    s17_corner[2] <= 17'(column_weight[0] * row_weight[3]);
    s17_corner[3] <= 17'(column_weight[3] * row_weight[3]);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s17_valid <= 1'b0;
    end else begin
      s17_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    s17_half <= x_half;
    s17_first <= x_first;
    s17_last <= x_last;
    s17_tag <= x_tag;
  end

  // stage 18: weights of the lit taps, summed in groups of four lanes
  logic                 s18_valid;
  logic [GROUPS*19-1:0] s18_part;
  logic                 s18_first;
  logic                 s18_last;
  logic [15:0]          s18_tag;
  logic [TAP_LANES*17-1:0] term;

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_term
    logic [3:0]  tap;
    logic [1:0]  column;
    logic [1:0]  row;
    logic        outer_column;
    logic        outer_row;
    logic [16:0] weight;

    assign tap = 4'(lane) + (s17_half ? 4'(TAP_LANES) : 4'd0);
    assign column = tap[1:0];
    assign row = tap[3:2];
    assign outer_column = column == 2'd0 || column == 2'd3;
    assign outer_row = row == 2'd0 || row == 2'd3;

    always_comb begin
      if (outer_column && outer_row) begin
        weight = s17_corner[{row[0], column[0]}];
      end else if (outer_column) begin
        weight = {s17_column[column], 8'd0};
      end else if (outer_row) begin
        weight = {s17_row[row], 8'd0};
      end else begin
        weight = 17'h1_0000;
      end
    end

    assign term[17*lane +: 17] = s17_lit[lane] ? weight : 17'd0;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_part
    logic [18:0] pair_low;
    logic [18:0] pair_high;

    assign pair_low = 19'(term[17*(4*group) +: 17]) + 19'(term[17*(4*group+1) +: 17]);
    assign pair_high = 19'(term[17*(4*group+2) +: 17]) + 19'(term[17*(4*group+3) +: 17]);

    always_ff @(posedge clk) begin
      s18_part[19*group +: 19] <= pair_low + pair_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s18_valid <= 1'b0;
    end else begin
      s18_valid <= s17_valid;
    end
  end

  always_ff @(posedge clk) begin
    s18_first <= s17_first;
    s18_last <= s17_last;
    s18_tag <= s17_tag;
  end

  // stage 19: pass sum and accumulation over the passes of a lookup
  logic [19:0] pass_sum;
  logic [19:0] accumulator;
  logic        s19_valid;
  logic [15:0] s19_tag;

  always_comb begin
    pass_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      pass_sum = pass_sum + 20'(s18_part[19*group +: 19]);
    end
  end

  always_ff @(posedge clk) begin
    if (s18_valid) begin
      accumulator <= (s18_first ? 20'd0 : accumulator) + pass_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s19_valid <= 1'b0;
    end else begin
      s19_valid <= s18_valid & s18_last;
    end
  end

  always_ff @(posedge clk) begin
    s19_tag <= s18_tag;
  end

  // stage 20: the scale product in two halves
  logic        s20_valid;
  logic [35:0] s20_low;
  logic [35:0] s20_high;
  logic [15:0] s20_tag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s20_valid <= 1'b0;
    end else begin
      s20_valid <= s19_valid;
    end
  end

  always_ff @(posedge clk) begin
    s20_low <= 36'(accumulator) * 36'(SCALE[15:0]);
    s20_high <= 36'(accumulator) * 36'(SCALE[31:16]);
    s20_tag <= s19_tag;
  end

  // stage 21: rounding
  logic [15:0] factor;

  assign factor = 16'(({s20_high, 16'd0} + 52'(s20_low) + 52'(OFFSET)) >> SHIFT);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s20_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= {s20_tag, factor};
  end

endmodule

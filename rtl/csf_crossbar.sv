module csf_crossbar #(
  parameter int TAP_LANES = 16
) (
  input  logic                   clk,
  input  logic                   core_reset_n,

  input  logic                   issue_valid,
  input  logic [TAP_LANES*5-1:0] issue_sel,
  input  logic [TAP_LANES-1:0]   issue_mask,
  input  logic [15:0]            issue_ref,
  input  logic [7:0]             issue_fx,
  input  logic [7:0]             issue_fy,
  input  logic                   issue_half,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  logic                   issue_null,
  input  logic [15:0]            issue_tag,

  input  logic [8*64-1:0]        rd,

  output logic                   x_valid,
  output logic [TAP_LANES*16-1:0] x_texel,
  output logic [TAP_LANES-1:0]   x_mask,
  output logic [15:0]            x_ref,
  output logic [7:0]             x_fx,
  output logic [7:0]             x_fy,
  output logic                   x_half,
  output logic                   x_first,
  output logic                   x_last,
  output logic                   x_null,
  output logic [15:0]            x_tag
);

  localparam int SOURCES = 32;

  // payload at stage 13
  logic                   s13_valid;
  logic [TAP_LANES*5-1:0] s13_sel;
  logic [TAP_LANES-1:0]   s13_mask;
  logic [15:0]            s13_ref;
  logic [7:0]             s13_fx;
  logic [7:0]             s13_fy;
  logic                   s13_half;
  logic                   s13_first;
  logic                   s13_last;
  logic                   s13_null;
  logic [15:0]            s13_tag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s13_valid <= 1'b0;
    end else begin
      s13_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s13_sel <= issue_sel;
    s13_mask <= issue_mask;
    s13_ref <= issue_ref;
    s13_fx <= issue_fx;
    s13_fy <= issue_fy;
    s13_half <= issue_half;
    s13_first <= issue_first;
    s13_last <= issue_last;
    s13_null <= issue_null;
    s13_tag <= issue_tag;
  end

  // payload at stage 14, beside the read-data registers
  logic                   s14_valid;
  logic [TAP_LANES*5-1:0] s14_sel;
  logic [TAP_LANES-1:0]   s14_mask;
  logic [15:0]            s14_ref;
  logic [7:0]             s14_fx;
  logic [7:0]             s14_fy;
  logic                   s14_half;
  logic                   s14_first;
  logic                   s14_last;
  logic                   s14_null;
  logic [15:0]            s14_tag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= s13_valid;
    end
  end

  always_ff @(posedge clk) begin
    s14_sel <= s13_sel;
    s14_mask <= s13_mask;
    s14_ref <= s13_ref;
    s14_fx <= s13_fx;
    s14_fy <= s13_fy;
    s14_half <= s13_half;
    s14_first <= s13_first;
    s14_last <= s13_last;
    s14_null <= s13_null;
    s14_tag <= s13_tag;
  end

  // slot multiplexers
  // read data passes only an AND gate and a balanced OR tree, because it arrives late over the
  // long wires from the banks, and the select decode runs from the local stage-14 registers
  logic [TAP_LANES*16-1:0] slot_texel;

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane
    logic [SOURCES-1:0] source_hit;

    for (genvar source = 0; source < SOURCES; source++) begin : g_decode
      assign source_hit[source] = s14_sel[5*lane +: 5] == 5'(source);
    end

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      logic [SOURCES-1:0] gated;

      for (genvar source = 0; source < SOURCES; source++) begin : g_gate
        assign gated[source] = rd[16*source + bit_index] & source_hit[source];
      end

      assign slot_texel[16*lane + bit_index] = |gated;
    end
  end

  // tap-slot registers, stage 15
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= s14_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_texel <= slot_texel;
    x_mask <= s14_mask;
    x_ref <= s14_ref;
    x_fx <= s14_fx;
    x_fy <= s14_fy;
    x_half <= s14_half;
    x_first <= s14_first;
    x_last <= s14_last;
    x_null <= s14_null;
    x_tag <= s14_tag;
  end

endmodule

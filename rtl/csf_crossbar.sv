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

  // payload at stage 14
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
      s14_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s14_sel <= issue_sel;
    s14_mask <= issue_mask;
    s14_ref <= issue_ref;
    s14_fx <= issue_fx;
    s14_fy <= issue_fy;
    s14_half <= issue_half;
    s14_first <= issue_first;
    s14_last <= issue_last;
    s14_null <= issue_null;
    s14_tag <= issue_tag;
  end

  // payload at stage 15, beside the read-data registers
  logic                   s15_valid;
  logic [TAP_LANES*5-1:0] s15_sel;
  logic [TAP_LANES-1:0]   s15_mask;
  logic [15:0]            s15_ref;
  logic [7:0]             s15_fx;
  logic [7:0]             s15_fy;
  logic                   s15_half;
  logic                   s15_first;
  logic                   s15_last;
  logic                   s15_null;
  logic [15:0]            s15_tag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      s15_valid <= 1'b0;
    end else begin
      s15_valid <= s14_valid;
    end
  end

  always_ff @(posedge clk) begin
    s15_sel <= s14_sel;
    s15_mask <= s14_mask;
    s15_ref <= s14_ref;
    s15_fx <= s14_fx;
    s15_fy <= s14_fy;
    s15_half <= s14_half;
    s15_first <= s14_first;
    s15_last <= s14_last;
    s15_null <= s14_null;
    s15_tag <= s14_tag;
  end

  // slot multiplexers
  // read data passes only an AND gate and a balanced OR tree, because it arrives late over the
  // long wires from the banks, and the select decode runs from the local stage-15 registers
  logic [TAP_LANES*16-1:0] slot_texel;

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane
    logic [SOURCES-1:0] source_hit;

    for (genvar source = 0; source < SOURCES; source++) begin : g_decode
      assign source_hit[source] = s15_sel[5*lane +: 5] == 5'(source);
    end

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      logic [SOURCES-1:0] gated;

      for (genvar source = 0; source < SOURCES; source++) begin : g_gate
        assign gated[source] = rd[16*source + bit_index] & source_hit[source];
      end

      assign slot_texel[16*lane + bit_index] = |gated;
    end
  end

  // tap-slot registers, stage 16
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= s15_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_texel <= slot_texel;
    x_mask <= s15_mask;
    x_ref <= s15_ref;
    x_fx <= s15_fx;
    x_fy <= s15_fy;
    x_half <= s15_half;
    x_first <= s15_first;
    x_last <= s15_last;
    x_null <= s15_null;
    x_tag <= s15_tag;
  end

endmodule

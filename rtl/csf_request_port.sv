module csf_request_port
  import csf_pkg::*;
#(
  parameter int TAP_LANES = 16
) (
  input  logic            clk,
  input  logic            gclk_s1,
  input  logic            core_reset_n,
  input  logic            core_running,
  input  logic            advance,

  input  logic            req_valid,
  output logic            req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            res_fire,

  input  logic [8*32-1:0] desc_depth_a,
  input  logic [8*32-1:0] desc_depth_b,
  input  logic [8*16-1:0] desc_bias,
  input  logic [8*4-1:0]  desc_face_log2,
  input  logic [7:0]      desc_enable,

  output logic            s1_valid,
  output logic [31:0]     s1_x,
  output logic [31:0]     s1_y,
  output logic [31:0]     s1_z,
  output logic [2:0]      s1_light,
  output logic [15:0]     s1_tag,
  output logic [31:0]     s1_depth_a,
  output logic [31:0]     s1_depth_b,
  output logic [15:0]     s1_bias,
  output logic [3:0]      s1_log2,
  output logic            s1_enable
);

  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);

  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  light;
    logic [31:0] z;
    logic [31:0] y;
    logic [31:0] x;
    logic [31:0] depth_a;
    logic [31:0] depth_b;
    logic [15:0] bias;
    logic [3:0]  log2;
    logic        enable;
  } request_t;

  logic accept;

  assign accept = req_valid & req_ready;

  // request with its light's descriptor
  request_t incoming;
  logic [2:0] light;

  assign light = req_data[98:96];

  always_comb begin
    incoming.tag = req_data[127:112];
    incoming.light = light;
    incoming.z = req_data[95:64];
    incoming.y = req_data[63:32];
    incoming.x = req_data[31:0];
    incoming.depth_a = desc_depth_a[32*light +: 32];
    incoming.depth_b = desc_depth_b[32*light +: 32];
    incoming.bias = desc_bias[16*light +: 16];
    incoming.log2 = desc_face_log2[4*light +: 4];
    incoming.enable = desc_enable[light];
  end

  // skid register
  // A request accepted while stage 1 holds waits here, and stage 1 takes
  // it at its next edge ahead of any new request.
  request_t skid;
  logic skid_valid;
  logic skid_valid_next;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~advance;
    end else begin
      skid_valid_next = accept & ~advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

  // lookup credits
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  assign credits_next = credits + CREDIT_BITS'(accept) - CREDIT_BITS'(res_fire);

  // room for another lookup, worked out for each value of accept and res_fire so that
  // the two late port inputs only select it
  logic [3:0] room;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      room[index] = CREDIT_BITS'(credits + CREDIT_BITS'(index / 2) - CREDIT_BITS'(index % 2)) < CREDIT_BITS'(RESULT_DEPTH);
    end
  end

  // acceptance pacing
  // At 8 lanes stage 10 retires at most one lookup every second cycle.
  // req_ready is dropped for the cycle after each accepting edge to match.
  localparam logic PACED = TAP_LANES == 8;

  logic pause;

  assign pause = PACED & accept;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credits <= '0;
      req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      req_ready <= core_running & ~skid_valid_next & ~pause & room[{accept, res_fire}];
    end
  end

  // stage 1
  request_t stage;

  always_ff @(posedge gclk_s1) begin
    if (!core_reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge gclk_s1) begin
    if (skid_valid) begin
      stage <= skid;
    end else begin
      stage <= incoming;
    end
  end

  assign s1_x = stage.x;
  assign s1_y = stage.y;
  assign s1_z = stage.z;
  assign s1_light = stage.light;
  assign s1_tag = stage.tag;
  assign s1_depth_a = stage.depth_a;
  assign s1_depth_b = stage.depth_b;
  assign s1_bias = stage.bias;
  assign s1_log2 = stage.log2;
  assign s1_enable = stage.enable;

endmodule

module csf_front_gates (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        stall_q,
  input  logic        seq_hold,
  input  logic [9:1]  stage_valid,
  output logic [10:1] gclk_stage,
  output logic        advance
);

  // hold chain
  // A stage holds only while it carries a lookup and the next stage holds.
  // An empty stage keeps loading, which closes bubbles in front of a stall.
  logic [10:1] hold;

  assign hold[10] = stall_q | seq_hold;

  for (genvar stage = 9; stage >= 1; stage--) begin : g_hold
    assign hold[stage] = stage_valid[stage] & hold[stage + 1];
  end

  assign advance = ~hold[1];

  // stage clock gates
  for (genvar stage = 1; stage <= 10; stage++) begin : g_gate
    csf_clock_gate u_gate (
      .clk         (clk),
      .enable      (~hold[stage] | ~core_reset_n),
      .test_enable (scan_en),
      .gclk        (gclk_stage[stage])
    );
  end

endmodule

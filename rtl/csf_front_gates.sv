module csf_front_gates (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        stall_next,
  input  logic        stall_q,
  input  logic        seq_hold,
  input  logic [9:1]  stage_valid,
  output logic [10:1] gclk_stage,
  output logic        gclk_pass,
  output logic        advance
);

  // stall copy
  // The clock gates take their own register of the tag stage's stall decision. The tag
  // stage's register drives the wide park-or-current selects through a long buffer chain,
  // and the gates open early on the clock tree, so an enable behind that chain missed
  // setup by 326 ps after the tree was built. Hierarchical synthesis keeps this copy apart
  // from the tag stage's register, which it always equals (a_stall_copy).
  logic gate_stall_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      gate_stall_q <= 1'b0;
    end else begin
      gate_stall_q <= stall_next;
    end
  end

  // hold chain
  // A stage holds only while it carries a lookup and the next stage holds.
  // An empty stage keeps loading, which closes bubbles in front of a stall.
  logic [10:1] hold;

  assign hold[10] = gate_stall_q | seq_hold;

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

  // pass clock gate, for the sequencer's pass registers and the tag stage's compare stage
  csf_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (~gate_stall_q | ~core_reset_n),
    .test_enable (scan_en),
    .gclk        (gclk_pass)
  );

  a_stall_copy: assert property (@(posedge clk) disable iff (!core_reset_n)
    gate_stall_q == stall_q);

endmodule

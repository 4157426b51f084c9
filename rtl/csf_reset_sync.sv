module csf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic reset_early_n,
  output logic reset_n
);

  logic sync_first;
  logic sync_second;
  logic reset_q;

  // two-stage synchronizer
  always_ff @(posedge clk) begin
    sync_first <= rst_n_in;
    sync_second <= sync_first;
  end

  // the logic resets one edge after the ready flops, so no port accepts a transfer into a resetting unit
  always_ff @(posedge clk) begin
    reset_q <= sync_second;
  end

  // scan mode drives the resets from the pin so that they are controllable
  assign reset_early_n = scan_mode ? rst_n_in : sync_second;
  assign reset_n = scan_mode ? rst_n_in : reset_q;

endmodule

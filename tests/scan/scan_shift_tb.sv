module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chain lengths and flop checks, written from the chain list at run time
  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 2.5;
  localparam int EXTRA_BITS = 64;
  localparam int SEED = 1;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + EXTRA_BITS;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [19:0]  fill_req_tile;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  malbork_csf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift period, in phase
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    aclk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    aclk = 1'b0;
  end

  logic sent [CHAIN_COUNT][SHIFT_CYCLES];
  int first_error [CHAIN_COUNT];
  int first_flop_error [CHAIN_COUNT];
  int errors = 0;
  int random_state = SEED;

  // Each flop inverts, as SDFH has only QN. After k edges, flop p of a chain holds
  // bit k-1-p inverted p times and shows it on QN inverted once more.
  function automatic logic expected_qn(int chain, int position, int edges);
    return sent[chain][edges - 1 - position] ^ (position % 2 == 0);
  endfunction

  task automatic check_flop(int chain, int position, logic value, string name);
    logic expected;
    expected = expected_qn(chain, position, SHIFT_CYCLES);
    if (value !== expected && first_flop_error[chain] < 0) begin
      first_flop_error[chain] = position;
      errors = errors + 1;
      $display("SCAN SHIFT FAIL chain %0d flop %0d (%s) holds %b after %0d shifts, expected %b",
        chain, position, name, value, SHIFT_CYCLES, expected);
    end
  endtask

  initial begin
    int index;
    logic expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_error[chain] = -1;
      first_flop_error[chain] = -1;
      sent[chain][0] = $random(random_state);
      scan_in[chain] = sent[chain][0];
    end

    // Inputs change and scan_out is compared half a period after each rising edge. After
    // k edges, a chain of length n shows bit k-n, inverted when n is odd.
    for (int edges = 1; edges <= SHIFT_CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        index = edges - chain_length(chain);
        if (index >= 0 && first_error[chain] < 0) begin
          expected = sent[chain][index] ^ (chain_length(chain) % 2 == 1);
          if (scan_out[chain] !== expected) begin
            first_error[chain] = index;
            errors = errors + 1;
            $display("SCAN SHIFT FAIL chain %0d (%0d flops): bit %0d came out as %b, expected %b",
              chain, chain_length(chain), index, scan_out[chain], expected);
          end
        end
      end

      // Every logic cone follows the flops, so simulation time grows with the transitions
      // in the chains. The stream changes on one bit in eight on average to keep the run short.
      if (edges < SHIFT_CYCLES) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          sent[chain][edges] = sent[chain][edges - 1] ^ ($random(random_state) % 8 == 0);
          scan_in[chain] = sent[chain][edges];
        end
      end
    end

    // every flop against its place in the chain list
    check_flops();

    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, longest %0d flops, %0d bits through each",
        CHAIN_COUNT, LONGEST_CHAIN, SHIFT_CYCLES);
    end
    $finish;
  end

endmodule

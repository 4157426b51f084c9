module csf_xprop_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime HALF_PERIOD = 0.4545;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 50;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam logic [7:0] TEST_ADDRESS = 8'h34;
  localparam logic [31:0] TEST_DATA = 32'h4049_0FDB;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int clk_edges = 0;
  int aclk_edges = 0;

  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [19:0]  fill_req_tile;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  // clocks
  // both clocks change in one process so that flops of either domain sample values from before the edge
  always begin
    #(HALF_PERIOD);
    clk_edges = clk_edges + 1;
    clk = 1'b1;
    aclk = clk_edges[0];
    if (clk_edges[0]) begin
      aclk_edges = aclk_edges + 1;
    end
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  task automatic fail(input string what);
    $display("RESET X FAIL %s at %0.3f ns", what, $realtime);
    $finish;
  endtask

  // neighbour readies, random in every cycle
  int seed = 17;

  always @(negedge clk) begin
    res_ready = 1'($random(seed));
    fill_req_ready = 1'($random(seed));
    s_axi_bready = 1'($random(seed));
    s_axi_rready = 1'($random(seed));
  end

  // control outputs
  // readies load 0 at edge 3 of the reset and valids at edge 4, with edge 1 the first edge that samples
  // the pin low, and both pins are low from time 0
  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      if ($isunknown(req_ready)) fail("req_ready unknown");
      if ($isunknown(fill_ready)) fail("fill_ready unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown");
    end
    if (clk_edges >= 4) begin
      if ($isunknown(res_valid)) fail("res_valid unknown");
      if ($isunknown(fill_req_valid)) fail("fill_req_valid unknown");
    end
    if (aclk_edges >= 3) begin
      if ($isunknown(s_axi_awready)) fail("s_axi_awready unknown");
      if ($isunknown(s_axi_wready)) fail("s_axi_wready unknown");
      if ($isunknown(s_axi_arready)) fail("s_axi_arready unknown");
    end
    if (aclk_edges >= 4) begin
      if ($isunknown(s_axi_bvalid)) fail("s_axi_bvalid unknown");
      if ($isunknown(s_axi_rvalid)) fail("s_axi_rvalid unknown");
    end
  end

  // register access
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic address_open;
    logic data_open;
    int waited;

    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_open = 1'b1;
    data_open = 1'b1;
    waited = 0;
    while (address_open || data_open) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready) begin
        address_open = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_open = 1'b0;
      end
      @(negedge clk);
      if (!address_open) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (!data_open) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT) fail("write address or data not accepted");
    end

    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if ($isunknown(s_axi_bresp)) fail("s_axi_bresp unknown");
        if (s_axi_bresp != 2'b00) fail("s_axi_bresp not OKAY");
        break;
      end
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT) fail("no write response");
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;

    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_arready) begin
        break;
      end
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT) fail("read address not accepted");
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;

    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if ($isunknown(s_axi_rresp)) fail("s_axi_rresp unknown");
        if (s_axi_rresp != 2'b00) fail("s_axi_rresp not OKAY");
        data = s_axi_rdata;
        break;
      end
      waited = waited + 1;
      if (waited > HANDSHAKE_LIMIT) fail("no read data");
    end
  endtask

  // stimulus
  // data inputs stay unknown whenever their valid is low, which the handshake rules allow
  logic [31:0] read_data;

  initial begin
    req_valid = 1'b0;
    req_data = 'x;
    fill_valid = 1'b0;
    fill_data = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    wait (clk_edges == CORE_RESET_CYCLES && aclk_edges == AXI_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    axi_write(TEST_ADDRESS, TEST_DATA);
    axi_read(TEST_ADDRESS, read_data);
    if ($isunknown(read_data)) fail("s_axi_rdata unknown");
    if (read_data != TEST_DATA) fail($sformatf("s_axi_rdata 0x%08h, expected 0x%08h", read_data, TEST_DATA));

    repeat (TAIL_CYCLES) @(negedge clk);
    $display("RESET X PASS after %0d clk cycles", clk_edges);
    $finish;
  end

endmodule

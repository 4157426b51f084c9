module csf_bank (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ce_d,
  input  logic        we_d,
  input  logic [7:0]  addr_d,
  input  logic [63:0] wdata_d,
  output logic [63:0] rdata_q
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] sram_rdata;

  // pin registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce_d;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we_d;
    addr_q <= addr_d;
    wdata_q <= wdata_d;
  end

  csf_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (sram_rdata)
  );

  // read-data register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  // the macro output is only defined after a read, so it is captured then
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= sram_rdata;
    end
  end

endmodule

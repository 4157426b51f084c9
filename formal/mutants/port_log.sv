module port_log;

  csf_tb bench ();

  // the lane count that the build took, which compare_ports.sh checks
  initial $display("TAP_LANES %0d", bench.dut.TAP_LANES);

  always @(posedge bench.clk) begin
    $display("PORTS %b %b %h %b %h %b %b %b %b %b %h %b %h", bench.req_ready, bench.res_valid, bench.res_data,
      bench.fill_req_valid, bench.fill_req_tile, bench.fill_ready, bench.s_axi_awready, bench.s_axi_wready,
      bench.s_axi_bvalid, bench.s_axi_arready, bench.s_axi_rdata, bench.s_axi_rvalid,
      {bench.s_axi_bresp, bench.s_axi_rresp});
  end

endmodule

module csf_result_port (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        r_valid,
  input  logic [31:0] r_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_fire
);

  // the head register is the last entry of the queue
  localparam int BODY = csf_pkg::RESULT_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY);
  localparam int COUNT_BITS = $clog2(BODY + 1);

  logic [31:0]             body [BODY];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   body_count;
  logic                    body_empty;
  logic                    body_full;
  logic                    head_load;
  logic                    body_push;
  logic                    body_pop;

  assign res_fire = res_valid & res_ready;
  assign body_empty = body_count == '0;
  assign body_full = body_count == COUNT_BITS'(BODY);
  assign head_load = res_fire | ~res_valid;
  assign body_pop = head_load & ~body_empty;
  assign body_push = r_valid & ~(head_load & body_empty);

  // head register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
    end else if (head_load) begin
      res_valid <= ~body_empty | r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      res_data <= body_empty ? r_data : body[read_pointer];
    end
  end

  // queue body
  always_ff @(posedge clk) begin
    if (body_push) begin
      body[write_pointer] <= r_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      body_count <= '0;
    end else begin
      if (body_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(BODY - 1) ? '0 : write_pointer + 1'b1;
      end
      if (body_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(BODY - 1) ? '0 : read_pointer + 1'b1;
      end
      if (body_push != body_pop) begin
        body_count <= body_push ? body_count + 1'b1 : body_count - 1'b1;
      end
    end
  end

  // request-port credits bound the results in flight to RESULT_DEPTH
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(body_push && body_full && !body_pop));
    end
  end

endmodule

module csf_axi_config #(
  parameter int TAP_LANES = 16
) (
  input  logic           aclk,
  input  logic           axi_reset_early_n,
  input  logic           axi_reset_n,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [7:0]     s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [7:0]     s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  output logic [8*32-1:0] desc_depth_a,
  output logic [8*32-1:0] desc_depth_b,
  output logic [8*16-1:0] desc_bias,
  output logic [8*4-1:0]  desc_face_log2,
  output logic [7:0]      desc_enable,

  output logic           inv_req,
  output logic [7:0]     inv_lights,
  input  logic           inv_ack,
  input  logic           core_running,
  input  logic [7:0]     status_in
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [5:0] WORD_INVALIDATE = 6'h20;
  localparam logic [5:0] WORD_STATUS = 6'h21;
  localparam logic [5:0] WORD_ID = 6'h22;
  localparam logic [31:0] ID_VALUE = {16'h0C5F, 8'h01, 8'(TAP_LANES)};

  // write address and data holding
  logic        aw_held;
  logic [7:0]  aw_addr_q;
  logic        w_held;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_fire;
  logic        w_fire;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      aw_addr_q <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // write decode
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_go;
  logic [5:0]  write_word;
  logic [2:0]  write_light;
  logic [1:0]  write_field;
  logic        write_aligned;
  logic        write_to_light;
  logic        write_to_invalidate;
  logic        write_error;
  logic        write_face_invalidate;
  logic        write_register_invalidate;
  logic        write_invalidate;

  assign write_addr = aw_held ? aw_addr_q : s_axi_awaddr;
  assign write_data = w_held ? w_data_q : s_axi_wdata;
  assign write_strb = w_held ? w_strb_q : s_axi_wstrb;
  assign write_go = (aw_held | aw_fire) & (w_held | w_fire);

  assign write_word = write_addr[7:2];
  assign write_light = write_word[4:2];
  assign write_field = write_word[1:0];
  assign write_aligned = write_addr[1:0] == 2'd0;
  assign write_to_light = write_aligned & ~write_word[5];
  assign write_to_invalidate = write_aligned & (write_word == WORD_INVALIDATE);
  assign write_error = ~write_to_light & ~write_to_invalidate;
  assign write_face_invalidate = write_to_light & (write_field == 2'd3) & (|write_strb);
  assign write_register_invalidate = write_to_invalidate & write_strb[0] & (|write_data[7:0]);
  assign write_invalidate = write_face_invalidate | write_register_invalidate;

  // invalidate handshake
  // a core in reset has cleared every tag and holds inv_ack low, so the write completes without it
  logic       invalidate_done;
  logic       face_held;
  logic [2:0] face_light_q;
  logic       face_enable_q;
  logic [3:0] face_log2_q_held;

  assign invalidate_done = inv_req & (inv_ack | ~core_running);

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      inv_req <= 1'b0;
      inv_lights <= '0;
      face_held <= 1'b0;
    end else if (write_go && write_invalidate) begin
      inv_req <= 1'b1;
      inv_lights <= write_face_invalidate ? 8'(1) << write_light : write_data[7:0];
      face_held <= write_face_invalidate;
    end else if (invalidate_done) begin
      inv_req <= 1'b0;
      face_held <= 1'b0;
    end
  end

  // new FACE value waits here until its write response
  always_ff @(posedge aclk) begin
    if (write_go && write_face_invalidate) begin
      face_light_q <= write_light;
      face_enable_q <= write_strb[3] ? write_data[31] : desc_enable[write_light];
      face_log2_q_held <= write_strb[0] ? write_data[3:0] : desc_face_log2[4*write_light +: 4];
    end
  end

  // light descriptors
  for (genvar light = 0; light < 8; light++) begin : g_light
    logic        light_write;
    logic        face_update;
    logic [31:0] depth_a_q;
    logic [31:0] depth_b_q;
    logic [15:0] bias_q;
    logic [3:0]  face_log2_q;
    logic        enable_q;

    assign light_write = write_go & write_to_light & ~write_invalidate & (write_light == 3'(light));
    assign face_update = invalidate_done & face_held & (face_light_q == 3'(light));

    always_ff @(posedge aclk) begin
      if (!axi_reset_n) begin
        depth_a_q <= '0;
        depth_b_q <= '0;
        bias_q <= '0;
        face_log2_q <= '0;
        enable_q <= 1'b0;
      end else begin
        for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
          if (light_write && write_strb[byte_lane] && write_field == 2'd0) begin
            depth_a_q[8*byte_lane +: 8] <= write_data[8*byte_lane +: 8];
          end
          if (light_write && write_strb[byte_lane] && write_field == 2'd1) begin
            depth_b_q[8*byte_lane +: 8] <= write_data[8*byte_lane +: 8];
          end
        end
        for (int byte_lane = 0; byte_lane < 2; byte_lane++) begin
          if (light_write && write_strb[byte_lane] && write_field == 2'd2) begin
            bias_q[8*byte_lane +: 8] <= write_data[8*byte_lane +: 8];
          end
        end
        if (face_update) begin
          enable_q <= face_enable_q;
          face_log2_q <= face_log2_q_held;
        end
      end
    end

    assign desc_depth_a[32*light +: 32] = depth_a_q;
    assign desc_depth_b[32*light +: 32] = depth_b_q;
    assign desc_bias[16*light +: 16] = bias_q;
    assign desc_face_log2[4*light +: 4] = face_log2_q;
    assign desc_enable[light] = enable_q;
  end

  // write channel state and response
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic write_busy_next;
  logic write_open;

  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next = (w_held | w_fire) & ~write_go;
  assign bvalid_next = (s_axi_bvalid & ~s_axi_bready) | (write_go & ~write_invalidate) | invalidate_done;
  assign write_busy_next = bvalid_next | (write_go & write_invalidate) | (inv_req & ~invalidate_done);

  // a new write waits for inv_ack to fall, so that a stale acknowledge cannot end its invalidate
  assign write_open = axi_reset_early_n & core_running & ~inv_ack & ~write_busy_next;

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= write_open & ~aw_held_next;
      s_axi_wready <= write_open & ~w_held_next;
      s_axi_bvalid <= bvalid_next;
      if (write_go && !write_invalidate) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (invalidate_done) begin
        s_axi_bresp <= RESP_OKAY;
      end
    end
  end

  // read channel
  logic [5:0]  read_word;
  logic [2:0]  read_light;
  logic        read_aligned;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic        ar_fire;
  logic        rvalid_next;

  assign read_word = s_axi_araddr[7:2];
  assign read_light = read_word[4:2];
  assign read_aligned = s_axi_araddr[1:0] == 2'd0;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = (s_axi_rvalid & ~s_axi_rready) | ar_fire;

  always_comb begin
    read_value = '0;
    read_resp = RESP_OKAY;
    if (!read_aligned) begin
      read_resp = RESP_SLVERR;
    end else if (!read_word[5]) begin
      case (read_word[1:0])
        2'd0: read_value = desc_depth_a[32*read_light +: 32];
        2'd1: read_value = desc_depth_b[32*read_light +: 32];
        2'd2: read_value = {16'd0, desc_bias[16*read_light +: 16]};
        default: read_value = {desc_enable[read_light], 27'd0, desc_face_log2[4*read_light +: 4]};
      endcase
    end else if (read_word == WORD_STATUS) begin
      read_value = {16'd0, status_in, 6'd0, core_running, inv_req};
    end else if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word != WORD_INVALIDATE) begin
      read_resp = RESP_SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= axi_reset_early_n & ~rvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (ar_fire) begin
        s_axi_rresp <= read_resp;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule

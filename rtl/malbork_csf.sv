module malbork_csf
  import csf_pkg::*;
#(
  parameter int TAP_LANES = `ifdef CSF_TAP_LANES `CSF_TAP_LANES `else 8 `endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [19:0]  fill_req_tile,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANES = TAP_LANES;

  // resets
  logic core_reset_early_n;
  logic core_reset_n;
  logic axi_reset_early_n;
  logic axi_reset_n;
  logic core_running;

  csf_reset_sync u_core_reset (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .scan_mode     (scan_mode),
    .reset_early_n (core_reset_early_n),
    .reset_n       (core_reset_n)
  );

  csf_reset_sync u_axi_reset (
    .clk           (aclk),
    .rst_n_in      (aresetn),
    .scan_mode     (scan_mode),
    .reset_early_n (axi_reset_early_n),
    .reset_n       (axi_reset_n)
  );

  assign core_running = core_reset_early_n & core_reset_n;

  // configuration
  logic [8*32-1:0] desc_depth_a;
  logic [8*32-1:0] desc_depth_b;
  logic [8*16-1:0] desc_bias;
  logic [8*4-1:0]  desc_face_log2;
  logic [7:0]      desc_enable;
  logic            inv_req;
  logic [7:0]      inv_lights;
  logic            inv_ack;
  logic [7:0]      cache_status;

  csf_axi_config #(
    .TAP_LANES (TAP_LANES)
  ) u_axi_config (
    .aclk           (aclk),
    .axi_reset_early_n (axi_reset_early_n),
    .axi_reset_n    (axi_reset_n),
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
    .desc_depth_a   (desc_depth_a),
    .desc_depth_b   (desc_depth_b),
    .desc_bias      (desc_bias),
    .desc_face_log2 (desc_face_log2),
    .desc_enable    (desc_enable),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (inv_ack),
    .core_running   (core_running),
    .status_in      (cache_status)
  );

  // stall and clock gates
  logic        stall_q;
  logic        seq_hold;
  logic [9:1]  stage_valid;
  logic [10:1] gclk_stage;
  logic        advance;
  logic        gclk_pass;
  logic        stall_next;

  csf_front_gates u_front_gates (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .stall_next   (stall_next),
    .stall_q      (stall_q),
    .seq_hold     (seq_hold),
    .stage_valid  (stage_valid),
    .gclk_stage   (gclk_stage),
    .gclk_pass    (gclk_pass),
    .advance      (advance)
  );

  // stages 1 to 9
  logic            res_fire;
  logic            s9_valid;
  logic [15:0]     s9_tag;
  logic [2:0]      s9_light;
  logic            s9_null;
  logic [2:0]      s9_face;
  logic [3:0]      s9_log2;
  logic [20:0]     s9_u;
  logic [20:0]     s9_v;
  logic [3*16-1:0] s9_ref;

  csf_front_end #(
    .TAP_LANES (TAP_LANES)
  ) u_front_end (
    .clk            (clk),
    .gclk_stage     (gclk_stage[9:1]),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .advance        (advance),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_fire       (res_fire),
    .desc_depth_a   (desc_depth_a),
    .desc_depth_b   (desc_depth_b),
    .desc_bias      (desc_bias),
    .desc_face_log2 (desc_face_log2),
    .desc_enable    (desc_enable),
    .stage_valid    (stage_valid),
    .s9_valid       (s9_valid),
    .s9_tag         (s9_tag),
    .s9_light       (s9_light),
    .s9_null        (s9_null),
    .s9_face        (s9_face),
    .s9_log2        (s9_log2),
    .s9_u           (s9_u),
    .s9_v           (s9_v),
    .s9_ref         (s9_ref)
  );

  // stage 10
  logic             s10_valid;
  logic [15:0]      s10_tag;
  logic [2:0]       s10_light;
  logic             s10_null;
  logic [3:0]       s10_log2;
  logic [7:0]       s10_fx;
  logic [7:0]       s10_fy;
  logic [1:0]       s10_pass_count;
  logic [3*3-1:0]   s10_pass_face;
  logic [3*16-1:0]  s10_pass_ref;
  logic [16*2-1:0]  s10_tap_pass;
  logic [16*11-1:0] s10_tap_x;
  logic [16*11-1:0] s10_tap_y;

  csf_tap_generator u_tap_generator (
    .gclk_s10       (gclk_stage[10]),
    .core_reset_n   (core_reset_n),
    .s9_valid       (s9_valid),
    .s9_tag         (s9_tag),
    .s9_light       (s9_light),
    .s9_null        (s9_null),
    .s9_face        (s9_face),
    .s9_log2        (s9_log2),
    .s9_u           (s9_u),
    .s9_v           (s9_v),
    .s9_ref         (s9_ref),
    .s10_valid      (s10_valid),
    .s10_tag        (s10_tag),
    .s10_light      (s10_light),
    .s10_null       (s10_null),
    .s10_log2       (s10_log2),
    .s10_fx         (s10_fx),
    .s10_fy         (s10_fy),
    .s10_pass_count (s10_pass_count),
    .s10_pass_face  (s10_pass_face),
    .s10_pass_ref   (s10_pass_ref),
    .s10_tap_pass   (s10_tap_pass),
    .s10_tap_x      (s10_tap_x),
    .s10_tap_y      (s10_tap_y)
  );

  // stage 11
  logic               p_valid;
  logic [4*20-1:0]    p_key;
  logic [3:0]         p_key_used;
  logic [7:0]         p_bank_en;
  logic [8*2-1:0]     p_bank_key;
  logic [8*3-1:0]     p_bank_alow;
  logic [LANES*5-1:0] p_sel;
  logic [LANES-1:0]   p_mask;
  logic [15:0]        p_ref;
  logic [7:0]         p_fx;
  logic [7:0]         p_fy;
  logic               p_half;
  logic               p_first;
  logic               p_last;
  logic               p_null;
  logic [15:0]        p_tag;

  csf_pass_sequencer #(
    .TAP_LANES (TAP_LANES)
  ) u_pass_sequencer (
    .clk            (clk),
    .gclk_pass      (gclk_pass),
    .core_reset_n   (core_reset_n),
    .stall_q        (stall_q),
    .s10_valid      (s10_valid),
    .s10_tag        (s10_tag),
    .s10_light      (s10_light),
    .s10_null       (s10_null),
    .s10_log2       (s10_log2),
    .s10_fx         (s10_fx),
    .s10_fy         (s10_fy),
    .s10_pass_count (s10_pass_count),
    .s10_pass_face  (s10_pass_face),
    .s10_pass_ref   (s10_pass_ref),
    .s10_tap_pass   (s10_tap_pass),
    .s10_tap_x      (s10_tap_x),
    .s10_tap_y      (s10_tap_y),
    .seq_hold       (seq_hold),
    .p_valid        (p_valid),
    .p_key          (p_key),
    .p_key_used     (p_key_used),
    .p_bank_en      (p_bank_en),
    .p_bank_key     (p_bank_key),
    .p_bank_alow    (p_bank_alow),
    .p_sel          (p_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag)
  );

  // stages 12 and 13: tags, miss handling and fills
  logic [BANKS-1:0]    bank_ce_d;
  logic [BANKS-1:0]    bank_we_d;
  logic [BANKS*8-1:0]  bank_addr_d;
  logic [BANKS*64-1:0] bank_wdata_d;
  logic                issue_valid;
  logic [LANES*5-1:0]  issue_sel;
  logic [LANES-1:0]    issue_mask;
  logic [15:0]         issue_ref;
  logic [7:0]          issue_fx;
  logic [7:0]          issue_fy;
  logic                issue_half;
  logic                issue_first;
  logic                issue_last;
  logic                issue_null;
  logic [15:0]         issue_tag;

  csf_tile_tags #(
    .TAP_LANES (TAP_LANES)
  ) u_tile_tags (
    .clk            (clk),
    .gclk_pass      (gclk_pass),
    .core_reset_n   (core_reset_n),
    .core_running   (core_running),
    .p_valid        (p_valid),
    .p_key          (p_key),
    .p_key_used     (p_key_used),
    .p_bank_en      (p_bank_en),
    .p_bank_key     (p_bank_key),
    .p_bank_alow    (p_bank_alow),
    .p_sel          (p_sel),
    .p_mask         (p_mask),
    .p_ref          (p_ref),
    .p_fx           (p_fx),
    .p_fy           (p_fy),
    .p_half         (p_half),
    .p_first        (p_first),
    .p_last         (p_last),
    .p_null         (p_null),
    .p_tag          (p_tag),
    .stall_next     (stall_next),
    .stall_q        (stall_q),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tile  (fill_req_tile),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .inv_req        (inv_req),
    .inv_lights     (inv_lights),
    .inv_ack        (inv_ack),
    .status         (cache_status),
    .bank_ce_d      (bank_ce_d),
    .bank_we_d      (bank_we_d),
    .bank_addr_d    (bank_addr_d),
    .bank_wdata_d   (bank_wdata_d),
    .issue_valid    (issue_valid),
    .issue_sel      (issue_sel),
    .issue_mask     (issue_mask),
    .issue_ref      (issue_ref),
    .issue_fx       (issue_fx),
    .issue_fy       (issue_fy),
    .issue_half     (issue_half),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_null     (issue_null),
    .issue_tag      (issue_tag)
  );

  // stages 13 to 15: banks
  logic [BANKS*64-1:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    csf_bank u_bank (
      .clk          (clk),
      .core_reset_n (core_reset_n),
      .ce_d         (bank_ce_d[bank]),
      .we_d         (bank_we_d[bank]),
      .addr_d       (bank_addr_d[8*bank +: 8]),
      .wdata_d      (bank_wdata_d[64*bank +: 64]),
      .rdata_q      (bank_rdata[64*bank +: 64])
    );
  end

  // stage 16: crossbar
  logic                x_valid;
  logic [LANES*16-1:0] x_texel;
  logic [LANES-1:0]    x_mask;
  logic [15:0]         x_ref;
  logic [7:0]          x_fx;
  logic [7:0]          x_fy;
  logic                x_half;
  logic                x_first;
  logic                x_last;
  logic                x_null;
  logic [15:0]         x_tag;

  csf_crossbar #(
    .TAP_LANES (TAP_LANES)
  ) u_crossbar (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .issue_valid  (issue_valid),
    .issue_sel    (issue_sel),
    .issue_mask   (issue_mask),
    .issue_ref    (issue_ref),
    .issue_fx     (issue_fx),
    .issue_fy     (issue_fy),
    .issue_half   (issue_half),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_null   (issue_null),
    .issue_tag    (issue_tag),
    .rd           (bank_rdata),
    .x_valid      (x_valid),
    .x_texel      (x_texel),
    .x_mask       (x_mask),
    .x_ref        (x_ref),
    .x_fx         (x_fx),
    .x_fy         (x_fy),
    .x_half       (x_half),
    .x_first      (x_first),
    .x_last       (x_last),
    .x_null       (x_null),
    .x_tag        (x_tag)
  );

  // stages 17 to 21
  logic        r_valid;
  logic [31:0] r_data;

  csf_compare_reduce #(
    .TAP_LANES (TAP_LANES)
  ) u_compare_reduce (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .x_valid      (x_valid),
    .x_texel      (x_texel),
    .x_mask       (x_mask),
    .x_ref        (x_ref),
    .x_fx         (x_fx),
    .x_fy         (x_fy),
    .x_half       (x_half),
    .x_first      (x_first),
    .x_last       (x_last),
    .x_null       (x_null),
    .x_tag        (x_tag),
    .r_valid      (r_valid),
    .r_data       (r_data)
  );

  // stage 22
  csf_result_port u_result_port (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .r_valid      (r_valid),
    .r_data       (r_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_fire     (res_fire)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

module csf_pass_sequencer
  import csf_cube_pkg::*;
#(
  parameter int TAP_LANES = 16
) (
  input  logic                   clk,
  input  logic                   gclk_pass,
  input  logic                   core_reset_n,
  input  logic                   stall_q,

  input  logic                   s10_valid,
  input  logic [15:0]            s10_tag,
  input  logic [2:0]             s10_light,
  input  logic                   s10_null,
  input  logic [3:0]             s10_log2,
  input  logic [7:0]             s10_fx,
  input  logic [7:0]             s10_fy,
  input  logic [1:0]             s10_pass_count,
  input  logic [3*3-1:0]         s10_pass_face,
  input  logic [3*16-1:0]        s10_pass_ref,
  input  logic [16*2-1:0]        s10_tap_pass,
  input  logic [16*11-1:0]       s10_tap_x,
  input  logic [16*11-1:0]       s10_tap_y,

  output logic                   seq_hold,

  output logic                   p_valid,
  output logic [4*20-1:0]        p_key,
  output logic [3:0]             p_key_used,
  output logic [7:0]             p_bank_en,
  output logic [8*2-1:0]         p_bank_key,
  output logic [8*3-1:0]         p_bank_alow,
  output logic [TAP_LANES*5-1:0] p_sel,
  output logic [TAP_LANES-1:0]   p_mask,
  output logic [15:0]            p_ref,
  output logic [7:0]             p_fx,
  output logic [7:0]             p_fy,
  output logic                   p_half,
  output logic                   p_first,
  output logic                   p_last,
  output logic                   p_null,
  output logic [15:0]            p_tag
);

  localparam int SUBPASSES = 16 / TAP_LANES;

  // window origin offered by one footprint line, with the tile index after it
  // every tap lies below N, so the N-4 limit can only clear the two low bits
  function automatic logic [17:0] line_origin(input logic [10:0] value, input logic [8:0] last_word);
    logic [10:0] origin;
    origin = {value[10:2], value[10:2] == last_word ? 2'b00 : value[1:0]};
    return {7'(origin[10:4] + 7'd1), origin};
  endfunction

  // footprint line nearest the window origin
  function automatic logic [17:0] first_line(input logic [4*18-1:0] lines, input logic [3:0] valid,
                                             input logic rising);
    logic [17:0] result;
    logic [3:0]  pick;
    pick[0] = valid[0] && (rising || valid[3:1] == 3'b000);
    pick[1] = valid[1] && (rising ? !valid[0] : valid[3:2] == 2'b00);
    pick[2] = valid[2] && (rising ? valid[1:0] == 2'b00 : !valid[3]);
    pick[3] = valid[3] && (!rising || valid[2:0] == 3'b000);
    result = '0;
    for (int k = 0; k < 4; k++) begin
      result = result | (pick[k] ? lines[18*k +: 18] : 18'd0);
    end
    return result;
  endfunction

  // sub-pass counter
  logic [1:0] pass_id;
  logic       half;
  logic       last_pass;
  logic       last_subpass;
  logic       has_pass_u;

  always_comb begin
    case (s10_pass_count)
      2'd3: last_pass = pass_id == 2'd2;
      2'd2: last_pass = pass_id != 2'd0;
      default: last_pass = 1'b1;
    endcase
  end

  assign last_subpass = last_pass && (SUBPASSES == 1 || half);
  assign seq_hold = s10_valid && !last_subpass;

  always_comb begin
    has_pass_u = 1'b0;
    for (int t = 0; t < 16; t++) begin
      has_pass_u = has_pass_u | (s10_tap_pass[2*t +: 2] == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pass_id <= 2'd0;
    end
    else if (!stall_q) begin
      if (!s10_valid || last_subpass) begin
        pass_id <= 2'd0;
      end
      else if (SUBPASSES == 1 || half) begin
        pass_id <= (pass_id == 2'd0 && has_pass_u) ? 2'd1 : 2'd2;
      end
    end
  end

  if (SUBPASSES == 2) begin : g_half
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        half <= 1'b0;
      end
      else if (!stall_q) begin
        half <= s10_valid && !last_subpass && !half;
      end
    end
  end
  else begin : g_no_half
    assign half = 1'b0;
  end

  // pass face and depth
  logic [2:0]  pass_face;
  logic [15:0] pass_ref;

  always_comb begin
    case (pass_id)
      2'd1: begin
        pass_face = s10_pass_face[3 +: 3];
        pass_ref = s10_pass_ref[16 +: 16];
      end
      2'd2: begin
        pass_face = s10_pass_face[6 +: 3];
        pass_ref = s10_pass_ref[32 +: 16];
      end
      default: begin
        pass_face = s10_pass_face[0 +: 3];
        pass_ref = s10_pass_ref[0 +: 16];
      end
    endcase
  end

  // orientation of each neighbour pass against the footprint, ahead of the pass select
  // within one pass a tap coordinate follows either the footprint column or the row, and moves one way
  // along it, so the window origin lies on the first member line in that direction
  /* verilator lint_off UNUSEDSIGNAL */
  face_axes_t home;
  neighbour_t across_u;
  neighbour_t across_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] high;
  logic [1:0] swap;
  logic [1:0] along_plus;
  logic [1:0] cross_plus;
  logic [1:0] along_rising;
  logic [1:0] across_x_from_row;
  logic [1:0] across_x_rising;
  logic [1:0] across_y_rising;
  logic       x_from_row;
  logic       x_rising;
  logic       y_rising;

  assign home = face_axes(s10_pass_face[0 +: 3]);
  assign high[0] = s10_pass_face[3] == home.sc_negative;
  assign high[1] = s10_pass_face[6] == home.tc_negative;
  assign across_u = neighbour(s10_pass_face[0 +: 3], 1'b0, high[0]);
  assign across_v = neighbour(s10_pass_face[0 +: 3], 1'b1, high[1]);
  assign swap = {across_v.swap, across_u.swap};
  assign along_plus = {across_v.along_plus, across_u.along_plus};
  assign cross_plus = {across_v.cross_plus, across_u.cross_plus};

  for (genvar side = 0; side < 2; side++) begin : g_across
    assign along_rising[side] = high[side] ^ along_plus[side];
    assign across_x_from_row[side] = 1'(side) ^ swap[side];
    assign across_x_rising[side] = swap[side] ? cross_plus[side] : along_rising[side];
    assign across_y_rising[side] = swap[side] ? along_rising[side] : cross_plus[side];
  end

  always_comb begin
    case (pass_id)
      2'd1: begin
        x_from_row = across_x_from_row[0];
        x_rising = across_x_rising[0];
        y_rising = across_y_rising[0];
      end
      2'd2: begin
        x_from_row = across_x_from_row[1];
        x_rising = across_x_rising[1];
        y_rising = across_y_rising[1];
      end
      default: begin
        x_from_row = 1'b0;
        x_rising = 1'b1;
        y_rising = 1'b1;
      end
    endcase
  end

  // members of the pass, by footprint column and row
  logic [15:0]     member;
  logic [3:0]      column_valid;
  logic [3:0]      row_valid;
  logic [4*11-1:0] column_x;
  logic [4*11-1:0] column_y;
  logic [4*11-1:0] row_x;
  logic [4*11-1:0] row_y;

  // a null lookup arrives with every tap in pass 0
  for (genvar t = 0; t < 16; t++) begin : g_member
    assign member[t] = s10_tap_pass[2*t +: 2] == pass_id;
  end

  // every member of one line has the same coordinate along it, so an OR picks it
  always_comb begin
    column_valid = '0;
    row_valid = '0;
    column_x = '0;
    column_y = '0;
    row_x = '0;
    row_y = '0;
    for (int t = 0; t < 16; t++) begin
      column_valid[t % 4] = column_valid[t % 4] | member[t];
      row_valid[t / 4] = row_valid[t / 4] | member[t];
      column_x[11*(t % 4) +: 11] = column_x[11*(t % 4) +: 11] | (member[t] ? s10_tap_x[11*t +: 11] : 11'd0);
      column_y[11*(t % 4) +: 11] = column_y[11*(t % 4) +: 11] | (member[t] ? s10_tap_y[11*t +: 11] : 11'd0);
      row_x[11*(t / 4) +: 11] = row_x[11*(t / 4) +: 11] | (member[t] ? s10_tap_x[11*t +: 11] : 11'd0);
      row_y[11*(t / 4) +: 11] = row_y[11*(t / 4) +: 11] | (member[t] ? s10_tap_y[11*t +: 11] : 11'd0);
    end
  end

  // window origin
  logic [8:0]      last_word;
  logic [4*18-1:0] column_x_origin;
  logic [4*18-1:0] column_y_origin;
  logic [4*18-1:0] row_x_origin;
  logic [4*18-1:0] row_y_origin;
  logic [17:0]     x_origin;
  logic [17:0]     y_origin;
  logic [10:0]     x0;
  logic [10:0]     y0;
  logic [6:0]      x_tile_next;
  logic [6:0]      y_tile_next;

  assign last_word = 9'((12'd1 << s10_log2) >> 2) - 9'd1;

  for (genvar k = 0; k < 4; k++) begin : g_line_origin
    assign column_x_origin[18*k +: 18] = line_origin(column_x[11*k +: 11], last_word);
    assign column_y_origin[18*k +: 18] = line_origin(column_y[11*k +: 11], last_word);
    assign row_x_origin[18*k +: 18] = line_origin(row_x[11*k +: 11], last_word);
    assign row_y_origin[18*k +: 18] = line_origin(row_y[11*k +: 11], last_word);
  end

  assign x_origin = x_from_row ? first_line(row_x_origin, row_valid, x_rising)
                               : first_line(column_x_origin, column_valid, x_rising);
  assign y_origin = x_from_row ? first_line(column_y_origin, column_valid, y_rising)
                               : first_line(row_y_origin, row_valid, y_rising);
  assign {x_tile_next, x0} = x_origin;
  assign {y_tile_next, y0} = y_origin;

  // banks
  logic [7:0]     bank_en;
  logic [8*2-1:0] bank_key;
  logic [8*3-1:0] bank_alow;
  logic [3:0]     key_used;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0] bank_row;
    logic       row_step;
    logic [2:0] row_block;
    logic       word_step;
    logic [1:0] word_block;

    // a bank row below the origin row is read one row block further down
    assign bank_row = 2'(b >> 1);
    assign row_step = 1'(({1'b0, bank_row} - {1'b0, y0[1:0]}) >> 2);
    assign row_block = {1'b0, y0[3:2]} + {2'b00, row_step};
    assign word_step = x0[2] != 1'(b & 1);
    assign word_block = {1'b0, x0[3]} + {1'b0, x0[2] & word_step};
    assign bank_en[b] = !s10_null && (!word_step || x0[1:0] != 2'b00);
    assign bank_key[2*b +: 2] = {row_block[2], word_block[1]};
    assign bank_alow[3*b +: 3] = {row_block[1:0], word_block[0]};
  end

  always_comb begin
    key_used = '0;
    for (int b = 0; b < 8; b++) begin
      key_used[bank_key[2*b +: 2]] = key_used[bank_key[2*b +: 2]] | bank_en[b];
    end
  end

  // tile keys
  logic [4*20-1:0] key;

  for (genvar k = 0; k < 4; k++) begin : g_key
    assign key[20*k +: 20] = {s10_light, pass_face, k >= 2 ? y_tile_next : y0[10:4],
                              k % 2 == 1 ? x_tile_next : x0[10:4]};
  end

  // lanes of this sub-pass
  logic [TAP_LANES*5-1:0] sel;
  logic [TAP_LANES-1:0]   mask;

  for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane
    logic [3:0] tap;

    assign tap = 4'(lane) + (half ? 4'(TAP_LANES) : 4'd0);
    assign sel[5*lane +: 5] = {s10_tap_y[11*tap +: 2], s10_tap_x[11*tap +: 3]};
    assign mask[lane] = member[tap];
  end

  // stage 11 registers
  always_ff @(posedge gclk_pass) begin
    if (!core_reset_n) begin
      p_valid <= 1'b0;
    end
    else begin
      p_valid <= s10_valid;
    end
  end

  always_ff @(posedge gclk_pass) begin
    p_key <= key;
    p_key_used <= key_used;
    p_bank_en <= bank_en;
    p_bank_key <= bank_key;
    p_bank_alow <= bank_alow;
    p_sel <= sel;
    p_mask <= mask;
    p_ref <= pass_ref;
    p_fx <= s10_fx;
    p_fy <= s10_fy;
    p_half <= half;
    p_first <= pass_id == 2'd0 && !half;
    p_last <= last_subpass;
    p_null <= s10_null;
    p_tag <= s10_tag;
  end

endmodule

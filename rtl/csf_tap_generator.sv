module csf_tap_generator
  import csf_cube_pkg::*;
(
  input  logic             gclk_s10,
  input  logic             core_reset_n,

  input  logic             s9_valid,
  input  logic [15:0]      s9_tag,
  input  logic [2:0]       s9_light,
  input  logic             s9_null,
  input  logic [2:0]       s9_face,
  input  logic [3:0]       s9_log2,
  input  logic [20:0]      s9_u,
  input  logic [20:0]      s9_v,
  input  logic [3*16-1:0]  s9_ref,

  output logic             s10_valid,
  output logic [15:0]      s10_tag,
  output logic [2:0]       s10_light,
  output logic             s10_null,
  output logic [3:0]       s10_log2,
  output logic [7:0]       s10_fx,
  output logic [7:0]       s10_fy,
  output logic [1:0]       s10_pass_count,
  output logic [3*3-1:0]   s10_pass_face,
  output logic [3*16-1:0]  s10_pass_ref,
  output logic [16*2-1:0]  s10_tap_pass,
  output logic [16*11-1:0] s10_tap_x,
  output logic [16*11-1:0] s10_tap_y
);

  typedef struct packed {
    logic        low;
    logic        high;
    logic [2:0]  distance_high;
    logic [2:0]  distance_low;
    logic [10:0] clamped;
    logic [10:0] along_direct;
    logic [10:0] along_flipped;
  } line_t;

  // footprint row or column, and how far it lies past the face edge
  // the overshoot is taken modulo N and compared on its three low bits. this is exact for taps up to eight
  // texels off the face, and stage 9 never places a tap more than two texels off.
  function automatic line_t place_line(input logic [12:0] base, input logic [1:0] position, input logic [12:0] size,
                                       input logic [10:0] last, input logic [12:0] outside);
    line_t       line;
    logic [10:0] index;
    logic [10:0] wrapped;
    logic [10:0] wrapped_back;
    logic        beyond;

    index = base[10:0] + 11'(position) - 11'd1;
    wrapped = index & last;
    wrapped_back = ~index & last;

    // edge tests use the footprint centre, to keep the adder out of the path
    beyond = !base[12] && (base & outside) != 13'd0;
    case (position)
      2'd0: begin
        line.low = base[12] || base == 13'd0;
        line.high = beyond && base != size;
      end
      2'd1: begin
        line.low = base[12];
        line.high = beyond;
      end
      2'd2: begin
        line.low = base[12] && base != '1;
        line.high = beyond || base == 13'(last);
      end
      default: begin
        line.low = base[12] && base != '1 && base != 13'h1ffe;
        line.high = beyond || base == 13'(last) || base == 13'(last) - 13'd1;
      end
    endcase
    line.distance_high = wrapped[2:0];
    line.distance_low = wrapped_back[2:0];
    line.clamped = line.low ? 11'd0 : (line.high ? last : wrapped);
    line.along_direct = line.high ? wrapped : wrapped_back;
    line.along_flipped = line.high ? wrapped_back : wrapped;
    return line;
  endfunction

  // footprint lines
  logic [12:0] size;
  logic [10:0] last;
  logic [12:0] outside;
  line_t [3:0] column;
  line_t [3:0] row;

  assign size = 13'd1 << s9_log2;
  assign last = 11'(size - 13'd1);
  assign outside = ~(size - 13'd1);

  for (genvar k = 0; k < 4; k++) begin : g_line
    assign column[k] = place_line(s9_u[20:8], 2'(k), size, last, outside);
    assign row[k] = place_line(s9_v[20:8], 2'(k), size, last, outside);
  end

  // neighbour faces on both sides, ahead of the edge tests
  logic [2:0] face_u [2];
  logic [2:0] face_v [2];
  logic [1:0] swap_u_by_side;
  logic [1:0] swap_v_by_side;
  logic [1:0] along_plus_u;
  logic [1:0] along_plus_v;
  logic [1:0] cross_plus_u;
  logic [1:0] cross_plus_v;

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign {face_u[side], swap_u_by_side[side], along_plus_u[side], cross_plus_u[side]}
      = neighbour(s9_face, 1'b0, 1'(side));
    assign {face_v[side], swap_v_by_side[side], along_plus_v[side], cross_plus_v[side]}
      = neighbour(s9_face, 1'b1, 1'(side));
  end

  // only the axes select the pass depths
  /* verilator lint_off UNUSEDSIGNAL */
  face_axes_t home;
  /* verilator lint_on UNUSEDSIGNAL */

  assign home = face_axes(s9_face);

  // values a remapped tap can take, per line and side
  logic [10:0] column_along [4];
  logic [10:0] column_cross [2][4];
  logic [10:0] row_along [4];
  logic [10:0] row_cross [2][4];

  for (genvar k = 0; k < 4; k++) begin : g_remap_line
    assign column_along[k] = along_plus_u[column[k].high] ? column[k].along_flipped : column[k].along_direct;
    assign row_along[k] = along_plus_v[row[k].high] ? row[k].along_flipped : row[k].along_direct;
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign column_cross[side][k] = cross_plus_v[side] ? column[k].clamped : ~column[k].clamped & last;
      assign row_cross[side][k] = cross_plus_u[side] ? row[k].clamped : ~row[k].clamped & last;
    end
  end

  // per tap pass and position
  logic [1:0]  tap_pass [16];
  logic [10:0] tap_x [16];
  logic [10:0] tap_y [16];
  logic [15:0] in_pass_u;
  logic [15:0] in_pass_v;

  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic off_u;
    logic off_v;
    logic [3:0] ahead_by_side;
    logic ahead;
    logic side_u;
    logic side_v;
    logic swap_u;
    logic swap_v;

    assign side_u = column[t % 4].high;
    assign side_v = row[t / 4].high;
    assign swap_u = swap_u_by_side[side_u];
    assign swap_v = swap_v_by_side[side_v];

    assign off_u = column[t % 4].low | column[t % 4].high;
    assign off_v = row[t / 4].low | row[t / 4].high;

    // corner taps follow the larger overshoot, ties going to u
    // all four side pairs are compared before the sides are known
    assign ahead_by_side[0] = column[t % 4].distance_low >= row[t / 4].distance_low;
    assign ahead_by_side[1] = column[t % 4].distance_low >= row[t / 4].distance_high;
    assign ahead_by_side[2] = column[t % 4].distance_high >= row[t / 4].distance_low;
    assign ahead_by_side[3] = column[t % 4].distance_high >= row[t / 4].distance_high;
    assign ahead = ahead_by_side[{column[t % 4].high, row[t / 4].high}];

    always_comb begin
      if (s9_null || (!off_u && !off_v)) begin
        tap_pass[t] = 2'd0;
      end
      else if (off_u && (!off_v || ahead)) begin
        tap_pass[t] = 2'd1;
      end
      else begin
        tap_pass[t] = 2'd2;
      end
    end

    always_comb begin
      case (tap_pass[t])
        2'd1: begin
          tap_x[t] = swap_u ? row_cross[side_u][t / 4] : column_along[t % 4];
          tap_y[t] = swap_u ? column_along[t % 4] : row_cross[side_u][t / 4];
        end
        2'd2: begin
          tap_x[t] = swap_v ? column_cross[side_v][t % 4] : row_along[t / 4];
          tap_y[t] = swap_v ? row_along[t / 4] : column_cross[side_v][t % 4];
        end
        default: begin
          tap_x[t] = column[t % 4].clamped;
          tap_y[t] = row[t / 4].clamped;
        end
      endcase
    end

    assign in_pass_u[t] = tap_pass[t] == 2'd1;
    assign in_pass_v[t] = tap_pass[t] == 2'd2;
  end

  // stage 10 registers
  always_ff @(posedge gclk_s10) begin
    if (!core_reset_n) begin
      s10_valid <= 1'b0;
    end
    else begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge gclk_s10) begin
    s10_tag <= s9_tag;
    s10_light <= s9_light;
    s10_null <= s9_null;
    s10_log2 <= s9_log2;
    s10_fx <= s9_u[7:0];
    s10_fy <= s9_v[7:0];
    s10_pass_count <= 2'd1 + 2'(|in_pass_u) + 2'(|in_pass_v);
    s10_pass_face <= {face_v[!row[0].low], face_u[!column[0].low], s9_face};
    s10_pass_ref[0 +: 16] <= s9_ref[16*home.ma_axis +: 16];
    s10_pass_ref[16 +: 16] <= s9_ref[16*home.sc_axis +: 16];
    s10_pass_ref[32 +: 16] <= s9_ref[16*home.tc_axis +: 16];
  end

  for (genvar t = 0; t < 16; t++) begin : g_tap_register
    always_ff @(posedge gclk_s10) begin
      s10_tap_pass[2*t +: 2] <= tap_pass[t];
      s10_tap_x[11*t +: 11] <= tap_x[t];
      s10_tap_y[11*t +: 11] <= tap_y[t];
    end
  end

endmodule

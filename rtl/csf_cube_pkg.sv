package csf_cube_pkg;

  typedef struct packed {
    logic [1:0] ma_axis;
    logic       ma_negative;
    logic [1:0] sc_axis;
    logic       sc_negative;
    logic [1:0] tc_axis;
    logic       tc_negative;
  } face_axes_t;

  // swap: the along coordinate lands on tc of the new face, the cross coordinate on sc.
  // along_plus: along value is N-1-d, else d. cross_plus: cross value is kept, else N-1-value.
  typedef struct packed {
    logic [2:0] face;
    logic       swap;
    logic       along_plus;
    logic       cross_plus;
  } neighbour_t;

  // cube face table
  function automatic face_axes_t face_axes(input logic [2:0] face);
    face_axes_t axes;
    case (face)
      3'd1: axes = {2'd0, 1'b1, 2'd2, 1'b0, 2'd1, 1'b1};
      3'd2: axes = {2'd1, 1'b0, 2'd0, 1'b0, 2'd2, 1'b0};
      3'd3: axes = {2'd1, 1'b1, 2'd0, 1'b0, 2'd2, 1'b1};
      3'd4: axes = {2'd2, 1'b0, 2'd0, 1'b0, 2'd1, 1'b1};
      3'd5: axes = {2'd2, 1'b1, 2'd0, 1'b1, 2'd1, 1'b1};
      default: axes = {2'd0, 1'b0, 2'd2, 1'b1, 2'd1, 1'b1};
    endcase
    return axes;
  endfunction

  // face reached by leaving a face across its sc edge (or tc edge when cross_v)
  function automatic neighbour_t neighbour(input logic [2:0] face, input logic cross_v, input logic high);
    face_axes_t home;
    // the new face's major axis is known already
    /* verilator lint_off UNUSEDSIGNAL */
    face_axes_t next;
    /* verilator lint_on UNUSEDSIGNAL */
    neighbour_t result;
    logic [1:0] leave_axis;
    logic       leave_negative;
    logic       keep_negative;
    logic       out_negative;

    home = face_axes(face);
    leave_axis = cross_v ? home.tc_axis : home.sc_axis;
    leave_negative = cross_v ? home.tc_negative : home.sc_negative;
    keep_negative = cross_v ? home.sc_negative : home.tc_negative;
    out_negative = leave_negative ^ ~high;

    result.face = {leave_axis, out_negative};
    next = face_axes(result.face);
    result.swap = next.sc_axis != home.ma_axis;
    if (result.swap) begin
      result.along_plus = next.tc_negative == home.ma_negative;
      result.cross_plus = next.sc_negative == keep_negative;
    end
    else begin
      result.along_plus = next.sc_negative == home.ma_negative;
      result.cross_plus = next.tc_negative == keep_negative;
    end
    return result;
  endfunction

endpackage

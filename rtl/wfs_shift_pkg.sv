// Correlation shift table in the order that also breaks ties.
package wfs_shift_pkg;

  localparam int SHIFTS = 9;

  // TABLE
  function automatic int shift_dx(input int index);
    case (index)
      1, 5, 7: return -1;
      2, 6, 8: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int shift_dy(input int index);
    case (index)
      3, 5, 6: return -1;
      4, 7, 8: return 1;
      default: return 0;
    endcase
  endfunction

  // Returns SHIFTS for a shift outside the table
  function automatic int shift_index(input int dx, input int dy);
    for (int index = 0; index < SHIFTS; index++)
      if (shift_dx(index) == dx && shift_dy(index) == dy)
        return index;
    return SHIFTS;
  endfunction

  // Delay-line tap that holds T(x - dx, y - dy) when the window is at (x, y)
  function automatic int shift_tap(input int index);
    return 9 + 8 * shift_dy(index) + shift_dx(index);
  endfunction

endpackage

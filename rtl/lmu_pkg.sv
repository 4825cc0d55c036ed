// Shared sizes

package lmu_pkg;

  localparam int LANES = 16;

  // Request queue entries per lane. The top reads the depth from here, so a trial at another
  // depth changes this value and not an instance parameter.
  localparam int REQ_DEPTH = 6;

  // index of lane pair (i, j), i < j, in the pairwise compare vectors
  function automatic int pair_index(input int i, input int j);
    return i * (2 * LANES - i - 1) / 2 + (j - i - 1);
  endfunction

  // lowest set bit of a nonzero lane difference
  function automatic int lowest_one(input int value);
    int position;
    position = 0;
    while (((value >> position) & 1) == 0) begin
      position = position + 1;
    end
    return position;
  endfunction

endpackage

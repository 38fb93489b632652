// Testbench reference arithmetic

package imd3cal_ref_pkg;

  localparam int CAPTURE_WORDS = 3072;
  localparam int SAMPLES = 2 * CAPTURE_WORDS;
  localparam int COEFS = 17;
  localparam int LAGS = 64;

  // limit to an n-bit two's complement range
  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // rounding of the update
  function automatic longint rnd(input longint value, input int mu);
    if (mu == 0)
      return value;
    return (value + (longint'(1) <<< (mu - 1))) >>> mu;
  endfunction

  // sign extension of a 16-bit field
  function automatic longint s16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // rounded 12-bit sample
  function automatic longint round12(input logic [15:0] value);
    return sat((s16(value) + 8) >>> 4, 12);
  endfunction

  // amplitude segment of a rounded sample
  function automatic int segment(input longint xi, input longint xq, input logic [23:0] thresh[7]);
    longint power;
    int count;
    power = xi * xi + xq * xq;
    count = 0;
    for (int k = 0; k < 7; k++)
      if (power >= longint'(thresh[k]))
        count++;
    return count;
  endfunction

  // cubic reference of one component
  function automatic longint cubic(input longint part, input longint xi, input longint xq);
    longint power;
    longint rounded;
    power = xi * xi + xq * xq;
    rounded = (power + 1024) >> 11;
    return sat((part * rounded + 2048) >>> 12, 12);
  endfunction

  // pack a complex coefficient
  function automatic logic [31:0] pack(input longint ci, input longint cq);
    return {cq[15:0], ci[15:0]};
  endfunction

  // sign of a 16-bit value
  function automatic longint sign16(input logic [15:0] value);
    return value[15] ? -1 : 1;
  endfunction

endpackage

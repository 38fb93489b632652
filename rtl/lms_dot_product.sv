// LMS two-term dot product

module lms_dot_product (
  input  logic               clk,
  input  logic [7:0]         a_neg,
  input  logic [7:0]         a_one,
  input  logic [7:0]         a_two,
  input  logic signed [37:0] a_value,
  input  logic [7:0]         b_neg,
  input  logic [7:0]         b_one,
  input  logic [7:0]         b_two,
  input  logic signed [37:0] b_value,
  output logic signed [54:0] product
);

  localparam int W = 55;
  localparam int DIGITS = 8;
  localparam int ROW_W = 39;
  localparam int ROWS = 2 * DIGITS + 2;

  // Each row keeps only its inverted sign bit; the sign extensions of all
  // sixteen rows collapse into this one constant.
  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (W'(1) << (2 * i + ROW_W - 1));
      total = total - (W'(1) << (2 * i + ROW_W - 1));
    end
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  logic [W-1:0] level0 [ROWS];
  logic [W-1:0] level1 [12];
  logic [W-1:0] level2 [8];
  logic [W-1:0] level3 [6];
  logic [W-1:0] level4 [4];
  logic [W-1:0] level4_q [4];
  logic [W-1:0] level5 [3];
  logic [W-1:0] sum_row;
  logic [W-1:0] carry_row;

  // Select one Booth row of a value
  function automatic logic [ROW_W-1:0] booth_row(input logic signed [37:0] value,
                                                  input logic neg,
                                                  input logic one,
                                                  input logic two);
    logic [ROW_W-1:0] magnitude;
    magnitude = '0;
    if (one) begin
      magnitude = {value[37], value};
    end
    if (two) begin
      magnitude = {value, 1'b0};
    end
    return magnitude ^ {ROW_W{neg}};
  endfunction

  // Place the rows, their sign bits inverted, and the negation bits
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [ROW_W-1:0] row_a;
      logic [ROW_W-1:0] row_b;
      row_a = booth_row(a_value, a_neg[i], a_one[i], a_two[i]);
      row_b = booth_row(b_value, b_neg[i], b_one[i], b_two[i]);
      row_a[ROW_W-1] = !row_a[ROW_W-1];
      row_b[ROW_W-1] = !row_b[ROW_W-1];
      level0[i] = W'(row_a) << (2 * i);
      level0[DIGITS + i] = W'(row_b) << (2 * i);
    end
    level0[2*DIGITS] = SIGN_CONSTANT;
    level0[2*DIGITS+1] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      level0[2*DIGITS][2*i] = a_neg[i];
      level0[2*DIGITS+1][2*i] = b_neg[i];
    end
  end

  // Reduce 18 rows to four with carry-save adders
  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2*g] = csa_sum(level0[3*g], level0[3*g+1], level0[3*g+2]);
      level1[2*g+1] = csa_carry(level0[3*g], level0[3*g+1], level0[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      level4_q[r] <= level4[r];
    end
  end

  // Finish the reduction and add
  always_comb begin
    level5[0] = csa_sum(level4_q[0], level4_q[1], level4_q[2]);
    level5[1] = csa_carry(level4_q[0], level4_q[1], level4_q[2]);
    level5[2] = level4_q[3];
    sum_row = csa_sum(level5[0], level5[1], level5[2]);
    carry_row = csa_carry(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule

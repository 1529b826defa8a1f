module rng_butterfly #(
  parameter int W = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [1:0]   mode,
  input  logic [W-1:0] a_re,
  input  logic [W-1:0] a_im,
  input  logic [W-1:0] b_re,
  input  logic [W-1:0] b_im,
  input  logic [W-1:0] w_re,
  input  logic [W-1:0] w_im,
  output logic [W-1:0] x0_re,
  output logic [W-1:0] x0_im,
  output logic [W-1:0] x1_re,
  output logic [W-1:0] x1_im
);

  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_MULTIPLY = 2'd2;

  localparam int P = 2 * W;
  localparam int DIGITS = (W + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 3;

  // sign-extension constant of the booth rows
  function automatic logic [P-1:0] row_constant();
    logic [P-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (P'(2) << (W + 1 + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [P-1:0] ROW_CONSTANT = row_constant();

  // radix-4 booth digits of y, as one, two and negative per digit
  function automatic logic [2:0][DIGITS-1:0] booth_digits(input logic [W-1:0] y);
    logic [2*DIGITS:0]      recode;
    logic [2:0][DIGITS-1:0] digits;

    recode = {(2*DIGITS+1){y[W-1]}};
    recode[W:0] = {y, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[0][digit] = recode[2*digit+1] ^ recode[2*digit];
      digits[1][digit] = (recode[2*digit+2] & ~recode[2*digit+1] & ~recode[2*digit])
                       | (~recode[2*digit+2] & recode[2*digit+1] & recode[2*digit]);
      digits[2][digit] = recode[2*digit+2];
    end
    return digits;
  endfunction

  // booth rows of x times the digits, with the sign bits inverted and the negation carries apart
  function automatic logic [DIGITS:0][P-1:0] booth_rows(
    input logic [W-1:0]      x,
    input logic [DIGITS-1:0] one,
    input logic [DIGITS-1:0] two,
    input logic [DIGITS-1:0] negative
  );
    logic [W+1:0]           single;
    logic [W+1:0]           double;
    logic [W+1:0]           magnitude;
    logic [W+1:0]           row;
    logic [P-1:0]           hot;
    logic [DIGITS:0][P-1:0] rows;

    single = {{2{x[W-1]}}, x};
    double = {x[W-1], x, 1'b0};
    hot = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = one[digit] ? single : (two[digit] ? double : '0);
      row = magnitude ^ {(W+2){negative[digit]}};
      rows[digit] = P'({~row[W+1], row[W:0]}) << (2 * digit);
      hot[2*digit] = negative[digit];
    end
    rows[DIGITS] = hot;
    return rows;
  endfunction

  // the twiddle is recoded before its register to keep the encoder out of the compression stage
  logic [2:0][DIGITS-1:0] digits_re;
  logic [2:0][DIGITS-1:0] digits_im;
  logic                   valid_3;
  logic                   forward_3;
  logic                   multiply_3;
  logic [W-1:0]           a_re_3;
  logic [W-1:0]           a_im_3;
  logic [W-1:0]           b_re_3;
  logic [W-1:0]           b_im_3;
  logic [DIGITS-1:0]      one_re_3;
  logic [DIGITS-1:0]      two_re_3;
  logic [DIGITS-1:0]      negative_re_3;
  logic [DIGITS-1:0]      one_im_3;
  logic [DIGITS-1:0]      two_im_3;
  logic [DIGITS-1:0]      negative_im_3;

  assign digits_re = booth_digits(w_re);
  assign digits_im = booth_digits(w_im);

  // operands are held while a stage is empty, so the multiplier and adders see no new data
  always_ff @(posedge clk) begin
    if (valid) begin
      forward_3 <= mode == MODE_FORWARD;
      multiply_3 <= mode == MODE_MULTIPLY;
      a_re_3 <= a_re;
      a_im_3 <= a_im;
      b_re_3 <= b_re;
      b_im_3 <= b_im;
      one_re_3 <= digits_re[0];
      two_re_3 <= digits_re[1];
      negative_re_3 <= digits_re[2];
      one_im_3 <= digits_im[0];
      two_im_3 <= digits_im[1];
      negative_im_3 <= digits_im[2] ^ {DIGITS{mode != MODE_MULTIPLY}};
    end
  end

  // partial products and compression, where bi wi is subtracted from the real part except in
  // the multiply pass, and br wi from the imaginary part only there
  logic [DIGITS:0][P-1:0] rows_br_wr;
  logic [DIGITS:0][P-1:0] rows_bi_wi;
  logic [DIGITS:0][P-1:0] rows_bi_wr;
  logic [DIGITS:0][P-1:0] rows_br_wi;
  logic [P-1:0]           real_rows [ROWS];
  logic [P-1:0]           imag_rows [ROWS];
  logic [P-1:0]           real_sum;
  logic [P-1:0]           real_carry;
  logic [P-1:0]           imag_sum;
  logic [P-1:0]           imag_carry;

  assign rows_br_wr = booth_rows(b_re_3, one_re_3, two_re_3, negative_re_3);
  assign rows_bi_wi = booth_rows(b_im_3, one_im_3, two_im_3, negative_im_3);
  assign rows_bi_wr = booth_rows(b_im_3, one_re_3, two_re_3, negative_re_3);
  assign rows_br_wi = booth_rows(b_re_3, one_im_3, two_im_3, ~negative_im_3);

  for (genvar row = 0; row <= DIGITS; row++) begin : g_rows
    assign real_rows[row] = rows_br_wr[row];
    assign real_rows[DIGITS+1+row] = rows_bi_wi[row];
    assign imag_rows[row] = rows_bi_wr[row];
    assign imag_rows[DIGITS+1+row] = rows_br_wi[row];
  end
  // the multiply pass rounds its products by w-3 bits, two fewer than the butterfly, so
  // the rounding half sits two places lower there
  logic [P-1:0] constant_row;

  assign constant_row = ROW_CONSTANT | (multiply_3 ? P'(1) << (W - 4) : P'(1) << (W - 2));
  assign real_rows[ROWS-1] = constant_row;
  assign imag_rows[ROWS-1] = constant_row;

  rng_search_compress #(
    .ROWS(ROWS),
    .WIDTH(P)
  ) u_real_tree (
    .rows(real_rows),
    .sum(real_sum),
    .carry(real_carry)
  );

  rng_search_compress #(
    .ROWS(ROWS),
    .WIDTH(P)
  ) u_imag_tree (
    .rows(imag_rows),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  logic         valid_4;
  logic         forward_4;
  logic         multiply_4;
  logic [W-1:0] a_re_4;
  logic [W-1:0] a_im_4;
  logic [P-1:0] real_sum_4;
  logic [P-1:0] real_carry_4;
  logic [P-1:0] imag_sum_4;
  logic [P-1:0] imag_carry_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      forward_4 <= forward_3;
      multiply_4 <= multiply_3;
      a_re_4 <= a_re_3;
      a_im_4 <= a_im_3;
      real_sum_4 <= real_sum;
      real_carry_4 <= real_carry;
      imag_sum_4 <= imag_sum;
      imag_carry_4 <= imag_carry;
    end
  end

  // carry-propagate adds, rounded by w-1 bits for the butterfly and w-3 for the multiply pass
  logic [P-1:0] real_product;
  logic [P-1:0] imag_product;
  logic         valid_5;
  logic         forward_5;
  logic         multiply_5;
  logic [W:0]   a_re_5;
  logic [W:0]   a_im_5;
  logic [W+2:0] product_re_5;
  logic [W+2:0] product_im_5;
  logic [W:0]   u_re_5;
  logic [W:0]   u_im_5;
  logic [W+1:0] r_re_5;
  logic [W+1:0] r_im_5;

  assign real_product = real_sum_4 + real_carry_4;
  assign imag_product = imag_sum_4 + imag_carry_4;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      forward_5 <= forward_4;
      multiply_5 <= multiply_4;
      a_re_5 <= {a_re_4[W-1], a_re_4} + (W+1)'(forward_4);
      a_im_5 <= {a_im_4[W-1], a_im_4} + (W+1)'(forward_4);
      product_re_5 <= real_product[2*W-1:W-3];
      product_im_5 <= imag_product[2*W-1:W-3];
    end
  end

  assign u_re_5 = product_re_5[W+2:2];
  assign u_im_5 = product_im_5[W+2:2];
  assign r_re_5 = product_re_5[W+1:0];
  assign r_im_5 = product_im_5[W+1:0];

  // add, subtract and halve, with the rounding half already in a
  localparam int LOW = (W + 2) / 2;

  // the upper half is added for both carries and chosen by the lower half, because
  // synthesis otherwise builds ripple adders that fill the cycle
  function automatic logic [W+1:0] carry_select(
    input logic [W+1:0] x,
    input logic [W+1:0] y,
    input logic         carry
  );
    logic [LOW:0]     low;
    logic [W+1-LOW:0] high_without;
    logic [W+1-LOW:0] high_with;

    low = {1'b0, x[LOW-1:0]} + {1'b0, y[LOW-1:0]} + (LOW+1)'(carry);
    high_without = x[W+1:LOW] + y[W+1:LOW];
    high_with = x[W+1:LOW] + y[W+1:LOW] + (W+2-LOW)'(1);
    return {low[LOW] ? high_with : high_without, low[LOW-1:0]};
  endfunction

  logic [W+1:0] a_re_wide;
  logic [W+1:0] a_im_wide;
  logic [W+1:0] u_re_wide;
  logic [W+1:0] u_im_wide;
  logic [W+1:0] sum_re;
  logic [W+1:0] sum_im;
  logic [W+1:0] difference_re;
  logic [W+1:0] difference_im;
  logic [W+1:0] next_x0_re;
  logic [W+1:0] next_x0_im;
  logic [W+1:0] next_x1_re;
  logic [W+1:0] next_x1_im;

  assign a_re_wide = {a_re_5[W], a_re_5};
  assign a_im_wide = {a_im_5[W], a_im_5};
  assign u_re_wide = {u_re_5[W], u_re_5};
  assign u_im_wide = {u_im_5[W], u_im_5};
  assign sum_re = carry_select(a_re_wide, u_re_wide, 1'b0);
  assign sum_im = carry_select(a_im_wide, u_im_wide, 1'b0);
  assign difference_re = carry_select(a_re_wide, ~u_re_wide, 1'b1);
  assign difference_im = carry_select(a_im_wide, ~u_im_wide, 1'b1);

  always_comb begin
    if (multiply_5) begin
      next_x0_re = r_re_5;
      next_x0_im = r_im_5;
      next_x1_re = r_re_5;
      next_x1_im = carry_select('0, ~r_im_5, 1'b1);
    end else if (forward_5) begin
      next_x0_re = {sum_re[W+1], sum_re[W+1:1]};
      next_x0_im = {sum_im[W+1], sum_im[W+1:1]};
      next_x1_re = {difference_re[W+1], difference_re[W+1:1]};
      next_x1_im = {difference_im[W+1], difference_im[W+1:1]};
    end else begin
      next_x0_re = sum_re;
      next_x0_im = sum_im;
      next_x1_re = difference_re;
      next_x1_im = difference_im;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5) begin
      x0_re <= next_x0_re[W-1:0];
      x0_im <= next_x0_im[W-1:0];
      x1_re <= next_x1_re[W-1:0];
      x1_im <= next_x1_im[W-1:0];
    end
  end

  // result check pipeline, reset because the search clock may start after the reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_3 <= valid;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  function automatic logic fits(input logic [W+1:0] value);
    return (value[W+1:W-1] == '0) || (value[W+1:W-1] == '1);
  endfunction

  // the product's top bit is not in r, so it is checked apart
  always_ff @(posedge clk) begin
    if (valid_5) begin
      assert (fits(next_x0_re) && fits(next_x0_im) && fits(next_x1_re) && fits(next_x1_im))
        else $error("butterfly result overflows %0d bits", W);
      assert (!multiply_5 || (product_re_5[W+2] == product_re_5[W+1] && product_im_5[W+2] == product_im_5[W+1]))
        else $error("spectrum product overflows %0d bits", W);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// nse_lane.sv
// One MAC lane with rounding and saturation
// -----------------------------------------------------------------------------
module nse_lane
  import nse_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              multiply_enable,
  input  logic              product_enable,
  input  logic              accumulate_enable,
  input  logic              result_enable,
  input  logic              first,
  input  logic [COEF_W-1:0] coef,
  input  logic [OP_W-1:0]   operand,
  output logic [OP_W-1:0]   result
);

  localparam int DIGITS     = COEF_W / 2;
  localparam int ROW_W      = OP_W + 1;
  localparam int QUOTIENT_W = ACC_W - ROUND_SHIFT;

  // Each Booth row carries its sign bit inverted, so the sign extensions of
  // all rows fold into this one constant.
  function automatic logic [PROD_W-1:0] sign_offset();
    logic [PROD_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PROD_W'(1) << (ROW_W - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [PROD_W-1:0] SIGN_OFFSET = sign_offset();

  function automatic logic [PROD_W-1:0] csa_sum(
    input logic [PROD_W-1:0] a,
    input logic [PROD_W-1:0] b,
    input logic [PROD_W-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [PROD_W-1:0] csa_carry(
    input logic [PROD_W-1:0] a,
    input logic [PROD_W-1:0] b,
    input logic [PROD_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic multiply_clk;
  logic product_clk;
  logic accumulate_clk;
  logic result_clk;

  nse_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  nse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  nse_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  nse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---------------------------------------------------------------------------
  // I5: Booth rows and carry-save tree
  // ---------------------------------------------------------------------------
  logic [COEF_W:0]   coef_padded;
  logic [ROW_W-1:0]  operand_single;
  logic [ROW_W-1:0]  operand_double;
  logic [DIGITS-1:0] booth_negative;
  logic [PROD_W-1:0] booth_row [DIGITS];
  logic [PROD_W-1:0] correction_row;

  assign coef_padded    = {coef, 1'b0};
  assign operand_single = {operand[OP_W-1], operand};
  assign operand_double = {operand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic             low;
    logic             middle;
    logic             high;
    logic             select_single;
    logic             select_double;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] partial;

    assign low    = coef_padded[2 * digit];
    assign middle = coef_padded[2 * digit + 1];
    assign high   = coef_padded[2 * digit + 2];

    assign select_single         = middle ^ low;
    assign select_double         = (high & ~middle & ~low) | (~high & middle & low);
    assign booth_negative[digit] = high;

    assign magnitude = ({ROW_W{select_single}} & operand_single) | ({ROW_W{select_double}} & operand_double);
    assign partial   = magnitude ^ {ROW_W{high}};

    assign booth_row[digit] = PROD_W'({~partial[ROW_W-1], partial[ROW_W-2:0]}) << (2 * digit);
  end

  // A negated row is only a one's complement, and its missing +1 is added at
  // bit 2 * digit of the correction row.
  always_comb begin
    correction_row = SIGN_OFFSET;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction_row[2 * digit] = booth_negative[digit];
    end
  end

  // Compressor level 1
  logic [PROD_W-1:0] sum_1a;
  logic [PROD_W-1:0] carry_1a;
  logic [PROD_W-1:0] sum_1b;
  logic [PROD_W-1:0] carry_1b;
  logic [PROD_W-1:0] sum_1c;
  logic [PROD_W-1:0] carry_1c;

  assign sum_1a   = csa_sum(booth_row[0], booth_row[1], booth_row[2]);
  assign carry_1a = csa_carry(booth_row[0], booth_row[1], booth_row[2]);
  assign sum_1b   = csa_sum(booth_row[3], booth_row[4], booth_row[5]);
  assign carry_1b = csa_carry(booth_row[3], booth_row[4], booth_row[5]);
  assign sum_1c   = csa_sum(booth_row[6], booth_row[7], correction_row);
  assign carry_1c = csa_carry(booth_row[6], booth_row[7], correction_row);

  // Compressor level 2
  logic [PROD_W-1:0] sum_2a;
  logic [PROD_W-1:0] carry_2a;
  logic [PROD_W-1:0] sum_2b;
  logic [PROD_W-1:0] carry_2b;

  assign sum_2a   = csa_sum(sum_1a, carry_1a, sum_1b);
  assign carry_2a = csa_carry(sum_1a, carry_1a, sum_1b);
  assign sum_2b   = csa_sum(carry_1b, sum_1c, carry_1c);
  assign carry_2b = csa_carry(carry_1b, sum_1c, carry_1c);

  // Compressor level 3
  logic [PROD_W-1:0] sum_3;
  logic [PROD_W-1:0] carry_3;

  assign sum_3   = csa_sum(sum_2a, carry_2a, sum_2b);
  assign carry_3 = csa_carry(sum_2a, carry_2a, sum_2b);

  // Compressor level 4
  logic [PROD_W-1:0] sum_4;
  logic [PROD_W-1:0] carry_4;

  assign sum_4   = csa_sum(sum_3, carry_3, carry_2b);
  assign carry_4 = csa_carry(sum_3, carry_3, carry_2b);

  logic [PROD_W-1:0] partial_sum;
  logic [PROD_W-1:0] partial_carry;

  always_ff @(posedge multiply_clk) begin
    partial_sum   <= sum_4;
    partial_carry <= carry_4;
  end

  // ---------------------------------------------------------------------------
  // I6: carry-propagate product
  // ---------------------------------------------------------------------------
  logic [PROD_W-1:0] product;

  always_ff @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
  end

  // ---------------------------------------------------------------------------
  // I7: accumulator
  // ---------------------------------------------------------------------------
  logic [ACC_W-1:0] accumulator;
  logic [ACC_W-1:0] product_extended;
  logic [ACC_W-1:0] sum;

  assign product_extended = {{(ACC_W - PROD_W){product[PROD_W-1]}}, product};
  assign sum              = accumulator + product_extended;

  // The first-column select comes after the adder, so its wide fanout
  // settles while the carry chain runs.
  always_ff @(posedge accumulate_clk) begin
    accumulator <= first ? product_extended : sum;
  end

  // ---------------------------------------------------------------------------
  // I8: round half to even, saturate, result register
  // ---------------------------------------------------------------------------
  logic [QUOTIENT_W-1:0]      quotient;
  logic                       guard;
  logic                       sticky;
  logic                       round_up;
  logic [QUOTIENT_W:0]        rounded;
  logic [QUOTIENT_W-OP_W+1:0] overflow_bits;
  logic                       in_range;
  logic [OP_W-1:0]            saturated;

  assign quotient = accumulator[ACC_W-1:ROUND_SHIFT];
  assign guard    = accumulator[ROUND_SHIFT-1];
  assign sticky   = |accumulator[ROUND_SHIFT-2:0];
  assign round_up = guard & (sticky | quotient[0]);
  assign rounded  = {quotient[QUOTIENT_W-1], quotient} + (QUOTIENT_W + 1)'(round_up);

  // In range when every bit from the result sign upwards agrees
  assign overflow_bits = rounded[QUOTIENT_W:OP_W-1];
  assign in_range      = (&overflow_bits) | ~(|overflow_bits);
  assign saturated     = in_range ? rounded[OP_W-1:0] : {rounded[QUOTIENT_W], {(OP_W - 1){~rounded[QUOTIENT_W]}}};

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

endmodule

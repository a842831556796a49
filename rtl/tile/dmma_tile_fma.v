module dmma_tile_fma (
  input  wire        clk,
  input  wire        running,
  input  wire        scan_en,
  input  wire        s0_valid,
  input  wire [1:0]  s0_row,
  input  wire        s0_init,
  input  wire        s0_drain,
  input  wire [63:0] operand_a,
  input  wire [63:0] operand_b,
  output reg         m1_valid,
  output reg  [1:0]  m1_row,
  output reg         m1_init,
  output reg         m2_valid,
  output reg  [1:0]  m2_row,
  output reg         m2_init,
  output reg  [3:0]  l1_select_c,
  output reg  [3:0]  l1_select_accumulator,
  input  wire [63:0] addend,
  input  wire        addend_zero_exponent,
  output reg         l4_valid,
  output reg  [1:0]  l4_row,
  output reg         l4_drain,
  output wire [63:0] result,
  output wire        result_zero_exponent
);

  reg l1_valid;
  reg l2_valid;
  reg l3_valid;

  // valid pipeline
  always @(posedge clk) begin
    m1_valid <= running & s0_valid;
    m2_valid <= running & m1_valid;
    l1_valid <= running & m2_valid;
    l2_valid <= running & l1_valid;
    l3_valid <= running & l2_valid;
    l4_valid <= running & l3_valid;
  end

  wire clock_m1;
  wire clock_m2;
  wire clock_l1;
  wire clock_l2;
  wire clock_l3;
  wire clock_l4;

  dmma_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_m1)
  );

  dmma_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_m2)
  );

  dmma_clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_l1)
  );

  dmma_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_l2)
  );

  dmma_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_l3)
  );

  dmma_clock_gate u_gate_l4 (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_l4)
  );

  // every stage module is kept as a synthesis block of its own, so that
  // mapping minimizes the depth of each stage instead of relaxing all of them
  // to the deepest one

  // s0: unpack and normalize
  wire [52:0] s0_significand_a;
  wire [52:0] s0_significand_b;
  wire [11:0] s0_exponent_a;
  wire [11:0] s0_exponent_b;
  wire        s0_product_sign;
  wire        s0_product_zero;
  wire        s0_product_infinity;
  wire        s0_product_nan;

  dmma_tile_stage_s0 u_stage_s0 (
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .significand_a    (s0_significand_a),
    .significand_b    (s0_significand_b),
    .exponent_a       (s0_exponent_a),
    .exponent_b       (s0_exponent_b),
    .product_sign     (s0_product_sign),
    .product_zero     (s0_product_zero),
    .product_infinity (s0_product_infinity),
    .product_nan      (s0_product_nan)
  );

  reg        m1_drain;
  reg [52:0] m1_significand_a;
  reg [52:0] m1_significand_b;
  reg [11:0] m1_exponent_a;
  reg [11:0] m1_exponent_b;
  reg        m1_product_sign;
  reg        m1_product_zero;
  reg        m1_product_infinity;
  reg        m1_product_nan;

  always @(posedge clock_m1) begin
    m1_row <= s0_row;
    m1_init <= s0_init;
    m1_drain <= s0_drain;
    m1_significand_a <= s0_significand_a;
    m1_significand_b <= s0_significand_b;
    m1_exponent_a <= s0_exponent_a;
    m1_exponent_b <= s0_exponent_b;
    m1_product_sign <= s0_product_sign;
    m1_product_zero <= s0_product_zero;
    m1_product_infinity <= s0_product_infinity;
    m1_product_nan <= s0_product_nan;
  end

  // m1: booth partial products and the first three compressor levels
  wire [106:0] m1_partial_0;
  wire [106:0] m1_partial_1;
  wire [106:0] m1_partial_2;
  wire [106:0] m1_partial_3;
  wire [12:0]  m1_exponent_sum;

  dmma_tile_stage_m1 u_stage_m1 (
    .multiplicand (m1_significand_a),
    .multiplier   (m1_significand_b),
    .exponent_a   (m1_exponent_a),
    .exponent_b   (m1_exponent_b),
    .partial_0    (m1_partial_0),
    .partial_1    (m1_partial_1),
    .partial_2    (m1_partial_2),
    .partial_3    (m1_partial_3),
    .exponent_sum (m1_exponent_sum)
  );

  reg         m2_drain;
  reg [106:0] m2_partial_0;
  reg [106:0] m2_partial_1;
  reg [106:0] m2_partial_2;
  reg [106:0] m2_partial_3;
  reg [12:0]  m2_exponent_sum;
  reg         m2_product_sign;
  reg         m2_product_zero;
  reg         m2_product_infinity;
  reg         m2_product_nan;

  always @(posedge clock_m2) begin
    m2_row <= m1_row;
    m2_init <= m1_init;
    m2_drain <= m1_drain;
    m2_partial_0 <= m1_partial_0;
    m2_partial_1 <= m1_partial_1;
    m2_partial_2 <= m1_partial_2;
    m2_partial_3 <= m1_partial_3;
    m2_exponent_sum <= m1_exponent_sum;
    m2_product_sign <= m1_product_sign;
    m2_product_zero <= m1_product_zero;
    m2_product_infinity <= m1_product_infinity;
    m2_product_nan <= m1_product_nan;
  end

  // m2: last compressor level, product and product exponent
  wire [105:0] m2_product;
  wire [12:0]  m2_product_exponent;

  dmma_tile_stage_m2 u_stage_m2 (
    .partial_0        (m2_partial_0),
    .partial_1        (m2_partial_1),
    .partial_2        (m2_partial_2),
    .partial_3        (m2_partial_3),
    .exponent_sum     (m2_exponent_sum),
    .product          (m2_product),
    .product_exponent (m2_product_exponent)
  );

  wire [3:0] m2_row_decoded = 4'b0001 << m2_row;

  reg [1:0]   l1_row;
  reg         l1_drain;
  reg [105:0] l1_product;
  reg [12:0]  l1_product_exponent;
  reg         l1_product_sign;
  reg         l1_product_zero;
  reg         l1_product_infinity;
  reg         l1_product_nan;

  always @(posedge clock_l1) begin
    l1_row <= m2_row;
    l1_select_c <= {4{m2_init}} & m2_row_decoded;
    l1_select_accumulator <= {4{~m2_init}} & m2_row_decoded;
    l1_drain <= m2_drain;
    l1_product <= m2_product;
    l1_product_exponent <= m2_product_exponent;
    l1_product_sign <= m2_product_sign;
    l1_product_zero <= m2_product_zero;
    l1_product_infinity <= m2_product_infinity;
    l1_product_nan <= m2_product_nan;
  end

  // l1: exponent difference and first alignment levels of the addend
  wire [115:0] l1_aligned;
  wire [3:0]   l1_shift_select;
  wire [12:0]  l1_window_exponent;
  wire         l1_subtract;
  wire         l1_special_nan;
  wire         l1_special_infinity;
  wire         l1_special_sign;

  dmma_tile_stage_l1 u_stage_l1 (
    .product_exponent     (l1_product_exponent),
    .product_sign         (l1_product_sign),
    .product_zero         (l1_product_zero),
    .product_infinity     (l1_product_infinity),
    .product_nan          (l1_product_nan),
    .addend               (addend),
    .addend_zero_exponent (addend_zero_exponent),
    .aligned              (l1_aligned),
    .shift_select         (l1_shift_select),
    .window_exponent      (l1_window_exponent),
    .subtract             (l1_subtract),
    .special_nan          (l1_special_nan),
    .special_infinity     (l1_special_infinity),
    .special_sign         (l1_special_sign)
  );

  reg [1:0]   l2_row;
  reg         l2_drain;
  reg [115:0] l2_aligned;
  reg [3:0]   l2_shift_select;
  reg [12:0]  l2_window_exponent;
  reg         l2_subtract;
  reg         l2_product_sign;
  reg         l2_zero_sign;
  reg         l2_special_nan;
  reg         l2_special_infinity;
  reg         l2_special_sign;
  reg [105:0] l2_product;

  always @(posedge clock_l2) begin
    l2_row <= l1_row;
    l2_drain <= l1_drain;
    l2_aligned <= l1_aligned;
    l2_shift_select <= l1_shift_select;
    l2_window_exponent <= l1_window_exponent;
    l2_subtract <= l1_subtract;
    l2_product_sign <= l1_product_sign;
    l2_zero_sign <= l1_product_sign & ~l1_subtract;
    l2_special_nan <= l1_special_nan;
    l2_special_infinity <= l1_special_infinity;
    l2_special_sign <= l1_special_sign;
    l2_product <= l1_product;
  end

  // l2: last alignment level, add and leading digit anticipation
  wire [161:0] l2_sum;
  wire [161:0] l2_sum_plus_one;
  wire         l2_negative;
  wire         l2_plus_one;
  wire [7:0]   l2_normalize_shift;
  wire         l2_addend_sticky;
  wire         l2_result_sign;

  dmma_tile_stage_l2 u_stage_l2 (
    .aligned          (l2_aligned),
    .shift_select     (l2_shift_select),
    .subtract         (l2_subtract),
    .product_sign     (l2_product_sign),
    .product          (l2_product),
    .window_exponent  (l2_window_exponent),
    .sum_low          (l2_sum),
    .sum_plus_one_low (l2_sum_plus_one),
    .negative         (l2_negative),
    .plus_one         (l2_plus_one),
    .normalize_shift  (l2_normalize_shift),
    .addend_sticky    (l2_addend_sticky),
    .result_sign      (l2_result_sign)
  );

  reg [1:0]   l3_row;
  reg         l3_drain;
  reg [161:0] l3_sum;
  reg [161:0] l3_sum_plus_one;
  reg         l3_negative;
  reg         l3_plus_one;
  reg [7:0]   l3_normalize_shift;
  reg [12:0]  l3_window_exponent;
  reg         l3_addend_sticky;
  reg         l3_result_sign;
  reg         l3_zero_sign;
  reg         l3_special_nan;
  reg         l3_special_infinity;
  reg         l3_special_sign;

  always @(posedge clock_l3) begin
    l3_row <= l2_row;
    l3_drain <= l2_drain;
    l3_sum <= l2_sum;
    l3_sum_plus_one <= l2_sum_plus_one;
    l3_negative <= l2_negative;
    l3_plus_one <= l2_plus_one;
    l3_normalize_shift <= l2_normalize_shift;
    l3_window_exponent <= l2_window_exponent;
    l3_addend_sticky <= l2_addend_sticky;
    l3_result_sign <= l2_result_sign;
    l3_zero_sign <= l2_zero_sign;
    l3_special_nan <= l2_special_nan;
    l3_special_infinity <= l2_special_infinity;
    l3_special_sign <= l2_special_sign;
  end

  // l3: normalize shift and sticky
  wire [55:0] l3_normalized;
  wire        l3_sticky;
  wire [12:0] l3_exponent;
  wire        l3_limited;
  wire        l3_exact_zero;

  dmma_tile_stage_l3 u_stage_l3 (
    .sum             (l3_sum),
    .sum_plus_one    (l3_sum_plus_one),
    .negative        (l3_negative),
    .plus_one        (l3_plus_one),
    .normalize_shift (l3_normalize_shift),
    .window_exponent (l3_window_exponent),
    .addend_sticky   (l3_addend_sticky),
    .normalized      (l3_normalized),
    .sticky          (l3_sticky),
    .exponent        (l3_exponent),
    .limited         (l3_limited),
    .exact_zero      (l3_exact_zero)
  );

  reg [55:0] l4_normalized;
  reg        l4_sticky;
  reg [12:0] l4_exponent;
  reg        l4_limited;
  reg        l4_exact_zero;
  reg        l4_result_sign;
  reg        l4_zero_sign;
  reg        l4_special_nan;
  reg        l4_special_infinity;
  reg        l4_special_sign;

  always @(posedge clock_l4) begin
    l4_row <= l3_row;
    l4_drain <= l3_drain;
    l4_normalized <= l3_normalized;
    l4_sticky <= l3_sticky;
    l4_exponent <= l3_exponent;
    l4_limited <= l3_limited;
    l4_exact_zero <= l3_exact_zero;
    l4_result_sign <= l3_result_sign;
    l4_zero_sign <= l3_zero_sign;
    l4_special_nan <= l3_special_nan;
    l4_special_infinity <= l3_special_infinity;
    l4_special_sign <= l3_special_sign;
  end

  // l4: correction, rounding and special values
  dmma_tile_stage_l4 u_stage_l4 (
    .normalized           (l4_normalized),
    .sticky               (l4_sticky),
    .exponent             (l4_exponent),
    .limited              (l4_limited),
    .exact_zero           (l4_exact_zero),
    .result_sign          (l4_result_sign),
    .zero_sign            (l4_zero_sign),
    .special_nan          (l4_special_nan),
    .special_infinity     (l4_special_infinity),
    .special_sign         (l4_special_sign),
    .result               (result),
    .result_zero_exponent (result_zero_exponent)
  );

endmodule

// ----------------------------------------------------------------------------
// dftp_lane_pe.sv : radix-2/3/4/5 butterfly processing element
// ----------------------------------------------------------------------------

module dftp_lane_pe #(
  parameter int TWIDDLE_OFFSET = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [2:0]   in_radix,
  input  logic [4:0]   in_shift,
  input  logic [159:0] in_samples,

  input  logic         twiddle_enable,
  input  logic [63:0]  twiddle_word_a,
  input  logic [63:0]  twiddle_word_b,
  input  logic [1:0]   twiddle_quarter,
  input  logic         twiddle_fold,

  output logic         out_valid,
  output logic [159:0] out_samples,

  input  logic         peak_clear,
  output logic [15:0]  peak
);

  localparam int LATENCY = 10;

  // --------------------------------------------------------------------------
  // Stage 1: input left shift and input registers
  // --------------------------------------------------------------------------

  // The left shift sits in front of the input registers to save a stage, so
  // in_shift must come straight from a register of the engine.
  logic [3:0] left;

  assign left = in_shift[4] ? 4'(-in_shift) : 4'd0;

  logic signed [15:0] s1_i [5];
  logic signed [15:0] s1_q [5];
  logic [3:0]         s1_radix;
  logic [1:0]         s1_round;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      s1_i[n] <= in_samples[32*n+:16] << left;
      s1_q[n] <= in_samples[32*n+16+:16] << left;
    end
    s1_radix <= {in_radix == 3'd5, in_radix == 3'd4, in_radix == 3'd3, in_radix == 3'd2};
    s1_round <= in_shift[4] ? 2'd0 : in_shift[1:0];
  end

  // Radix flags and round shift along the pipeline
  logic [3:0] radix_q [2:LATENCY];
  logic [1:0] round_q [2:6];

  always_ff @(posedge clk) begin
    radix_q[2] <= s1_radix;
    round_q[2] <= s1_round;
    for (int s = 3; s <= LATENCY; s++) begin
      radix_q[s] <= radix_q[s-1];
    end
    for (int s = 3; s <= 6; s++) begin
      round_q[s] <= round_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: first sums and differences
  // --------------------------------------------------------------------------

  logic signed [16:0] s2_a_i;
  logic signed [16:0] s2_a_q;
  logic signed [16:0] s2_b_i;
  logic signed [16:0] s2_b_q;
  logic signed [16:0] s2_c_i;
  logic signed [16:0] s2_c_q;
  logic signed [16:0] s2_d_i;
  logic signed [16:0] s2_d_q;
  logic signed [15:0] s2_x0_i;
  logic signed [15:0] s2_x0_q;

  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic signed [15:0] third_i;
  logic signed [15:0] third_q;

  assign first_i = (s1_radix[0] || s1_radix[2]) ? s1_i[0] : s1_i[1];
  assign first_q = (s1_radix[0] || s1_radix[2]) ? s1_q[0] : s1_q[1];
  assign second_i = s1_radix[0] ? s1_i[1] : (s1_radix[3] ? s1_i[4] : s1_i[2]);
  assign second_q = s1_radix[0] ? s1_q[1] : (s1_radix[3] ? s1_q[4] : s1_q[2]);
  assign third_i = s1_radix[2] ? s1_i[1] : s1_i[2];
  assign third_q = s1_radix[2] ? s1_q[1] : s1_q[2];

  always_ff @(posedge clk) begin
    s2_a_i <= 17'(first_i) + 17'(second_i);
    s2_a_q <= 17'(first_q) + 17'(second_q);
    s2_b_i <= 17'(first_i) - 17'(second_i);
    s2_b_q <= 17'(first_q) - 17'(second_q);
    s2_c_i <= 17'(third_i) + 17'(s1_i[3]);
    s2_c_q <= 17'(third_q) + 17'(s1_q[3]);
    s2_d_i <= 17'(third_i) - 17'(s1_i[3]);
    s2_d_q <= 17'(third_q) - 17'(s1_q[3]);
    s2_x0_i <= s1_i[0];
    s2_x0_q <= s1_q[0];
  end

  // --------------------------------------------------------------------------
  // Stage 3: second sums and differences
  // --------------------------------------------------------------------------

  logic stage3_radix3;
  logic stage3_radix4;
  logic stage3_radix5;

  assign stage3_radix3 = radix_q[2][1];
  assign stage3_radix4 = radix_q[2][2];
  assign stage3_radix5 = radix_q[2][3];

  logic signed [17:0] s3_e_i;
  logic signed [17:0] s3_e_q;
  logic signed [17:0] s3_f_i;
  logic signed [17:0] s3_f_q;
  logic signed [17:0] s3_g_i;
  logic signed [17:0] s3_g_q;
  logic signed [16:0] s3_b_i;
  logic signed [16:0] s3_b_q;
  logic signed [16:0] s3_d_i;
  logic signed [16:0] s3_d_q;
  logic signed [15:0] s3_x0_i;
  logic signed [15:0] s3_x0_q;

  logic signed [17:0] sum_first_i;
  logic signed [17:0] sum_first_q;
  logic signed [17:0] difference_first_i;
  logic signed [17:0] difference_first_q;
  logic signed [17:0] common_i;
  logic signed [17:0] common_q;

  always_comb begin
    sum_first_i = stage3_radix3 ? 18'(s2_x0_i) : 18'(s2_a_i);
    sum_first_q = stage3_radix3 ? 18'(s2_x0_q) : 18'(s2_a_q);
    difference_first_i = stage3_radix3 ? 18'(s2_x0_i) <<< 1 : (stage3_radix4 ? 18'(s2_c_i) : 18'(s2_a_i));
    difference_first_q = stage3_radix3 ? 18'(s2_x0_q) <<< 1 : (stage3_radix4 ? 18'(s2_c_q) : 18'(s2_a_q));
    common_i = stage3_radix3 ? 18'(s2_a_i) : (stage3_radix5 ? 18'(s2_c_i) : 18'd0);
    common_q = stage3_radix3 ? 18'(s2_a_q) : (stage3_radix5 ? 18'(s2_c_q) : 18'd0);
  end

  always_ff @(posedge clk) begin
    s3_e_i <= sum_first_i + common_i;
    s3_e_q <= sum_first_q + common_q;
    s3_f_i <= difference_first_i - common_i;
    s3_f_q <= difference_first_q - common_q;
    s3_g_i <= 18'(s2_b_i) + 18'(s2_d_i);
    s3_g_q <= 18'(s2_b_q) + 18'(s2_d_q);
    s3_b_i <= s2_b_i;
    s3_b_q <= s2_b_q;
    s3_d_i <= s2_d_i;
    s3_d_q <= s2_d_q;
    s3_x0_i <= s2_x0_i;
    s3_x0_q <= s2_x0_q;
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5: constant products
  // --------------------------------------------------------------------------

  logic signed [21:0] product_a_i;
  logic signed [21:0] product_a_q;
  logic signed [21:0] product_b_i;
  logic signed [21:0] product_b_q;
  logic signed [21:0] product_c_i;
  logic signed [21:0] product_c_q;
  logic signed [21:0] product_d_i;
  logic signed [21:0] product_d_q;
  logic signed [21:0] product_3_i;
  logic signed [21:0] product_3_q;

  dftp_lane_pe_constant_multiply #(.CONSTANT(9159),  .INPUT_WIDTH(18)) u_cos_difference_i (.clk, .value(s3_f_i), .product(product_a_i));
  dftp_lane_pe_constant_multiply #(.CONSTANT(9159),  .INPUT_WIDTH(18)) u_cos_difference_q (.clk, .value(s3_f_q), .product(product_a_q));
  dftp_lane_pe_constant_multiply #(.CONSTANT(9630),  .INPUT_WIDTH(18)) u_sin_b_i          (.clk, .value(s3_g_i), .product(product_b_i));
  dftp_lane_pe_constant_multiply #(.CONSTANT(9630),  .INPUT_WIDTH(18)) u_sin_b_q          (.clk, .value(s3_g_q), .product(product_b_q));
  dftp_lane_pe_constant_multiply #(.CONSTANT(5952),  .INPUT_WIDTH(17)) u_sin_c_i          (.clk, .value(s3_b_i), .product(product_c_i));
  dftp_lane_pe_constant_multiply #(.CONSTANT(5952),  .INPUT_WIDTH(17)) u_sin_c_q          (.clk, .value(s3_b_q), .product(product_c_q));
  dftp_lane_pe_constant_multiply #(.CONSTANT(25212), .INPUT_WIDTH(17)) u_sin_d_i          (.clk, .value(s3_d_i), .product(product_d_i));
  dftp_lane_pe_constant_multiply #(.CONSTANT(25212), .INPUT_WIDTH(17)) u_sin_d_q          (.clk, .value(s3_d_q), .product(product_d_q));
  dftp_lane_pe_constant_multiply #(.CONSTANT(14189), .INPUT_WIDTH(17)) u_sin_3_i          (.clk, .value(s3_b_i), .product(product_3_i));
  dftp_lane_pe_constant_multiply #(.CONSTANT(14189), .INPUT_WIDTH(17)) u_sin_3_q          (.clk, .value(s3_b_q), .product(product_3_q));

  // Radix-5 common terms, fractional bits from here on
  logic stage4_radix3;
  logic stage4_radix5;

  assign stage4_radix3 = radix_q[3][1];
  assign stage4_radix5 = radix_q[3][3];

  logic signed [19:0] s4_k0_i;
  logic signed [19:0] s4_k0_q;
  logic signed [20:0] s4_k1_i;
  logic signed [20:0] s4_k1_q;
  logic signed [16:0] s4_b_i;
  logic signed [16:0] s4_b_q;
  logic signed [16:0] s4_d_i;
  logic signed [16:0] s4_d_q;

  logic signed [19:0] centre_i;
  logic signed [19:0] centre_q;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [20:0] removed_i;
  logic signed [20:0] removed_q;

  always_comb begin
    centre_i = stage4_radix5 ? 20'(s3_x0_i) : 20'd0;
    centre_q = stage4_radix5 ? 20'(s3_x0_q) : 20'd0;
    scaled_i = stage4_radix5 ? 21'(s3_x0_i) <<< 2 : (stage4_radix3 ? 21'(s3_f_i) <<< 1 : 21'(s3_f_i) <<< 2);
    scaled_q = stage4_radix5 ? 21'(s3_x0_q) <<< 2 : (stage4_radix3 ? 21'(s3_f_q) <<< 1 : 21'(s3_f_q) <<< 2);
    removed_i = stage4_radix5 ? 21'(s3_e_i) : 21'd0;
    removed_q = stage4_radix5 ? 21'(s3_e_q) : 21'd0;
  end

  always_ff @(posedge clk) begin
    s4_k0_i <= centre_i + 20'(s3_e_i);
    s4_k0_q <= centre_q + 20'(s3_e_q);
    s4_k1_i <= scaled_i - removed_i;
    s4_k1_q <= scaled_q - removed_q;
    s4_b_i <= s3_b_i;
    s4_b_q <= s3_b_q;
    s4_d_i <= s3_d_i;
    s4_d_q <= s3_d_q;
  end

  logic signed [19:0] s5_k0_i;
  logic signed [19:0] s5_k0_q;
  logic signed [20:0] s5_k1_i;
  logic signed [20:0] s5_k1_q;
  logic signed [16:0] s5_b_i;
  logic signed [16:0] s5_b_q;
  logic signed [16:0] s5_d_i;
  logic signed [16:0] s5_d_q;

  always_ff @(posedge clk) begin
    s5_k0_i <= s4_k0_i;
    s5_k0_q <= s4_k0_q;
    s5_k1_i <= s4_k1_i;
    s5_k1_q <= s4_k1_q;
    s5_b_i <= s4_b_i;
    s5_b_q <= s4_b_q;
    s5_d_i <= s4_d_i;
    s5_d_q <= s4_d_q;
  end

  // --------------------------------------------------------------------------
  // Stage 6: output operand pairs
  // --------------------------------------------------------------------------

  // Pair A feeds legs 1 and 4 (radix 3: 1 and 2, radix 4: 1 and 3), pair B legs
  // 2 and 3 (radix 4: 0 and 2). The Y terms of rotated products hold the
  // components exchanged, and stage 7 applies the signs of the rotation.
  logic stage6_radix3;
  logic stage6_radix4;
  logic stage6_radix5;

  assign stage6_radix3 = radix_q[5][1];
  assign stage6_radix4 = radix_q[5][2];
  assign stage6_radix5 = radix_q[5][3];

  logic signed [21:0] ua_first_i;
  logic signed [21:0] ua_first_q;
  logic signed [21:0] ub_first_i;
  logic signed [21:0] ub_first_q;
  logic signed [21:0] cosine_i;
  logic signed [21:0] cosine_q;
  logic signed [21:0] ya_first_i;
  logic signed [21:0] ya_first_q;
  logic signed [21:0] ya_second_i;
  logic signed [21:0] ya_second_q;
  logic signed [21:0] yb_first_i;
  logic signed [21:0] yb_first_q;
  logic signed [21:0] yb_second_i;
  logic signed [21:0] yb_second_q;

  always_comb begin
    ua_first_i = (stage6_radix5 || stage6_radix3) ? 22'(s5_k1_i) : 22'(s5_b_i) <<< 2;
    ua_first_q = (stage6_radix5 || stage6_radix3) ? 22'(s5_k1_q) : 22'(s5_b_q) <<< 2;
    ub_first_i = stage6_radix5 ? 22'(s5_k1_i) : 22'(s5_k0_i) <<< 2;
    ub_first_q = stage6_radix5 ? 22'(s5_k1_q) : 22'(s5_k0_q) <<< 2;
    cosine_i = stage6_radix5 ? product_a_i : 22'd0;
    cosine_q = stage6_radix5 ? product_a_q : 22'd0;

    if (stage6_radix5) begin
      ya_first_i = product_b_q;
      ya_first_q = product_b_i;
    end else if (stage6_radix3) begin
      ya_first_i = product_3_q;
      ya_first_q = product_3_i;
    end else if (stage6_radix4) begin
      ya_first_i = 22'(s5_d_q) <<< 2;
      ya_first_q = 22'(s5_d_i) <<< 2;
    end else begin
      ya_first_i = 22'd0;
      ya_first_q = 22'd0;
    end
    ya_second_i = stage6_radix5 ? product_c_q : 22'd0;
    ya_second_q = stage6_radix5 ? product_c_i : 22'd0;

    yb_first_i = stage6_radix5 ? product_b_q : 22'(s5_k1_i);
    yb_first_q = stage6_radix5 ? product_b_i : 22'(s5_k1_q);
    yb_second_i = stage6_radix5 ? product_d_q : 22'd0;
    yb_second_q = stage6_radix5 ? product_d_i : 22'd0;
  end

  logic signed [21:0] pair_a_u_i;
  logic signed [21:0] pair_a_u_q;
  logic signed [21:0] pair_a_y_i;
  logic signed [21:0] pair_a_y_q;
  logic signed [21:0] pair_b_u_i;
  logic signed [21:0] pair_b_u_q;
  logic signed [21:0] pair_b_y_i;
  logic signed [21:0] pair_b_y_q;

  assign pair_a_u_i = ua_first_i + cosine_i;
  assign pair_a_u_q = ua_first_q + cosine_q;
  assign pair_b_u_i = ub_first_i - cosine_i;
  assign pair_b_u_q = ub_first_q - cosine_q;
  assign pair_a_y_i = ya_first_i + ya_second_i;
  assign pair_a_y_q = ya_first_q + ya_second_q;
  assign pair_b_y_i = yb_first_i - yb_second_i;
  assign pair_b_y_q = yb_first_q - yb_second_q;

  // Operands of legs 0 to 3, leg 4 shares those of leg 1
  logic signed [21:0] s6_u_i [4];
  logic signed [21:0] s6_u_q [4];
  logic signed [21:0] s6_y_i [4];
  logic signed [21:0] s6_y_q [4];
  logic               s6_leg2_subtract_i;
  logic               s6_leg2_subtract_q;
  logic [3:0]         s6_half;

  always_ff @(posedge clk) begin
    s6_u_i[0] <= stage6_radix4 ? pair_b_u_i : 22'(s5_k0_i) <<< 2;
    s6_u_q[0] <= stage6_radix4 ? pair_b_u_q : 22'(s5_k0_q) <<< 2;
    s6_y_i[0] <= stage6_radix4 ? pair_b_y_i : 22'd0;
    s6_y_q[0] <= stage6_radix4 ? pair_b_y_q : 22'd0;
    s6_u_i[1] <= pair_a_u_i;
    s6_u_q[1] <= pair_a_u_q;
    s6_y_i[1] <= pair_a_y_i;
    s6_y_q[1] <= pair_a_y_q;
    s6_u_i[2] <= stage6_radix3 ? pair_a_u_i : pair_b_u_i;
    s6_u_q[2] <= stage6_radix3 ? pair_a_u_q : pair_b_u_q;
    s6_y_i[2] <= stage6_radix3 ? pair_a_y_i : pair_b_y_i;
    s6_y_q[2] <= stage6_radix3 ? pair_a_y_q : pair_b_y_q;
    s6_u_i[3] <= stage6_radix4 ? pair_a_u_i : pair_b_u_i;
    s6_u_q[3] <= stage6_radix4 ? pair_a_u_q : pair_b_u_q;
    s6_y_i[3] <= stage6_radix4 ? pair_a_y_i : pair_b_y_i;
    s6_y_q[3] <= stage6_radix4 ? pair_a_y_q : pair_b_y_q;
    s6_leg2_subtract_i <= stage6_radix3 || stage6_radix4;
    s6_leg2_subtract_q <= !stage6_radix3;
    s6_half <= 4'd1 << round_q[5];
  end

  // --------------------------------------------------------------------------
  // Stage 7: output sums with rounding and shift
  // --------------------------------------------------------------------------

  logic signed [21:0] leg_u_i [5];
  logic signed [21:0] leg_u_q [5];
  logic signed [21:0] leg_y_i [5];
  logic signed [21:0] leg_y_q [5];
  logic [4:0]         leg_subtract_i;
  logic [4:0]         leg_subtract_q;

  for (genvar k = 0; k < 4; k++) begin : gen_leg
    assign leg_u_i[k] = s6_u_i[k];
    assign leg_u_q[k] = s6_u_q[k];
    assign leg_y_i[k] = s6_y_i[k];
    assign leg_y_q[k] = s6_y_q[k];
  end

  assign leg_u_i[4] = s6_u_i[1];
  assign leg_u_q[4] = s6_u_q[1];
  assign leg_y_i[4] = s6_y_i[1];
  assign leg_y_q[4] = s6_y_q[1];
  assign leg_subtract_i = {1'b1, 1'b1, s6_leg2_subtract_i, 1'b0, 1'b0};
  assign leg_subtract_q = {1'b0, 1'b0, s6_leg2_subtract_q, 1'b1, 1'b0};

  logic signed [15:0] s7_i [5];
  logic signed [15:0] s7_q [5];

  for (genvar k = 0; k < 5; k++) begin : gen_round
    logic signed [15:0] rounded_i;
    logic signed [15:0] rounded_q;

    dftp_lane_pe_round u_round_i (
      .first    (leg_u_i[k]),
      .second   (leg_y_i[k]),
      .subtract (leg_subtract_i[k]),
      .half     (s6_half),
      .shift    (round_q[6]),
      .result   (rounded_i)
    );

    dftp_lane_pe_round u_round_q (
      .first    (leg_u_q[k]),
      .second   (leg_y_q[k]),
      .subtract (leg_subtract_q[k]),
      .half     (s6_half),
      .shift    (round_q[6]),
      .result   (rounded_q)
    );

    always_ff @(posedge clk) begin
      s7_i[k] <= rounded_i;
      s7_q[k] <= rounded_q;
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle inputs, rotation and recoding
  // --------------------------------------------------------------------------

  localparam int TWIDDLE_BITS = 132;
  localparam int TWIDDLE_DELAY = 5 - TWIDDLE_OFFSET;

  logic [TWIDDLE_BITS-1:0] twiddle_in;
  logic [TWIDDLE_BITS-1:0] twiddle_delayed;

  assign twiddle_in = {twiddle_enable, twiddle_fold, twiddle_quarter, twiddle_word_b, twiddle_word_a};

  if (TWIDDLE_DELAY > 0) begin : gen_twiddle_delay
    logic [TWIDDLE_BITS-1:0] delay_q [TWIDDLE_DELAY];

    always_ff @(posedge clk) begin
      delay_q[0] <= twiddle_in;
      for (int d = 1; d < TWIDDLE_DELAY; d++) begin
        delay_q[d] <= delay_q[d-1];
      end
    end

    assign twiddle_delayed = delay_q[TWIDDLE_DELAY-1];
  end else begin : gen_twiddle_direct
    assign twiddle_delayed = twiddle_in;
  end

  logic [TWIDDLE_BITS-1:0] twiddle_q;

  always_ff @(posedge clk) begin
    twiddle_q <= twiddle_delayed;
  end

  logic [7:0] booth_real_one_q      [1:4];
  logic [7:0] booth_real_two_q      [1:4];
  logic [7:0] booth_real_negative_q [1:4];
  logic [7:0] booth_imag_one_q      [1:4];
  logic [7:0] booth_imag_two_q      [1:4];
  logic [7:0] booth_imag_negative_q [1:4];

  for (genvar k = 1; k <= 4; k++) begin : gen_recode
    logic [7:0] real_one;
    logic [7:0] real_two;
    logic [7:0] real_negative;
    logic [7:0] imag_one;
    logic [7:0] imag_two;
    logic [7:0] imag_negative;

    dftp_lane_pe_twiddle_recode #(.LEG(k)) u_recode (
      .field         (twiddle_q[32*(k-1)+:32]),
      .enable        (twiddle_q[131]),
      .quarter       (twiddle_q[129:128]),
      .fold          (twiddle_q[130]),
      .real_one      (real_one),
      .real_two      (real_two),
      .real_negative (real_negative),
      .imag_one      (imag_one),
      .imag_two      (imag_two),
      .imag_negative (imag_negative)
    );

    always_ff @(posedge clk) begin
      booth_real_one_q[k] <= real_one;
      booth_real_two_q[k] <= real_two;
      booth_real_negative_q[k] <= real_negative;
      booth_imag_one_q[k] <= imag_one;
      booth_imag_two_q[k] <= imag_two;
      booth_imag_negative_q[k] <= imag_negative;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 8 to 10: twiddle products
  // --------------------------------------------------------------------------

  logic signed [15:0] z_i [5];
  logic signed [15:0] z_q [5];

  for (genvar k = 1; k <= 4; k++) begin : gen_multiply
    dftp_lane_pe_product_sum u_real (
      .clk             (clk),
      .first           (s7_i[k]),
      .first_one       (booth_real_one_q[k]),
      .first_two       (booth_real_two_q[k]),
      .first_negative  (booth_real_negative_q[k]),
      .second          (s7_q[k]),
      .second_one      (booth_imag_one_q[k]),
      .second_two      (booth_imag_two_q[k]),
      .second_negative (~booth_imag_negative_q[k]),
      .result          (z_i[k])
    );

    dftp_lane_pe_product_sum u_imag (
      .clk             (clk),
      .first           (s7_i[k]),
      .first_one       (booth_imag_one_q[k]),
      .first_two       (booth_imag_two_q[k]),
      .first_negative  (booth_imag_negative_q[k]),
      .second          (s7_q[k]),
      .second_one      (booth_real_one_q[k]),
      .second_two      (booth_real_two_q[k]),
      .second_negative (booth_real_negative_q[k]),
      .result          (z_q[k])
    );
  end

  // Leg 0 has no twiddle
  logic signed [15:0] leg0_i_q [8:10];
  logic signed [15:0] leg0_q_q [8:10];

  always_ff @(posedge clk) begin
    leg0_i_q[8] <= s7_i[0];
    leg0_q_q[8] <= s7_q[0];
    for (int s = 9; s <= 10; s++) begin
      leg0_i_q[s] <= leg0_i_q[s-1];
      leg0_q_q[s] <= leg0_q_q[s-1];
    end
  end

  assign z_i[0] = leg0_i_q[10];
  assign z_q[0] = leg0_q_q[10];

  for (genvar k = 0; k < 5; k++) begin : gen_output
    assign out_samples[32*k+:32] = {z_q[k], z_i[k]};
  end

  // --------------------------------------------------------------------------
  // Valid pipeline and output peak
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[LATENCY-1];

  logic [4:0] legs;

  assign legs = {radix_q[LATENCY][3], radix_q[LATENCY][3] | radix_q[LATENCY][2], ~radix_q[LATENCY][0], 2'b11};

  dftp_lane_pe_peak u_peak (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (peak_clear),
    .valid   (out_valid),
    .legs    (legs),
    .samples (out_samples),
    .peak    (peak)
  );

endmodule

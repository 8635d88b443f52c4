// =============================================================================
// mxu_element.v
// BF16 product into FP32 accumulate, one rounding
// =============================================================================

module mxu_element #(
  parameter LATENCY = 6
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [15:0] in_a,
  input  wire [15:0] in_b,
  input  wire [1:0]  in_scale,
  input  wire        in_hh,
  input  wire        in_first,
  input  wire [31:0] in_acc,
  output wire        out_valid,
  output wire [31:0] out_result
);

  // Exponents inside the pipeline are the power of two of the leading
  // significand bit plus 300, which keeps every product and accumulator
  // exponent positive.
  localparam [9:0] EXP_OFFSET_ACC     = 10'd173;  // 300 - 127
  localparam [9:0] EXP_OFFSET_PRODUCT = 10'd47;   // 300 - 2 x 134 + 15
  localparam [9:0] EXP_SUBNORMAL      = 10'd173;  // leading bit 2^-127

  localparam [1:0] KIND_ARITH = 2'd0;
  localparam [1:0] KIND_ZERO  = 2'd1;
  localparam [1:0] KIND_INF   = 2'd2;
  localparam [1:0] KIND_NAN   = 2'd3;

  // Tree count of leading zeros, 31 for a zero value
  function [4:0] leading_zeros;
    input [31:0] value;
    reg   [7:0]  zero_4;
    reg   [15:0] count_4;
    reg   [3:0]  zero_8;
    reg   [11:0] count_8;
    reg          zero_16;
    reg   [7:0]  count_16;
    integer      i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        zero_4[i] = (value[4*i +: 4] == 4'd0);
        count_4[2*i +: 2] = value[4*i+3] ? 2'd0 :
                            value[4*i+2] ? 2'd1 :
                            value[4*i+1] ? 2'd2 : 2'd3;
      end
      for (i = 0; i < 4; i = i + 1) begin
        zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
        count_8[3*i +: 3] = zero_4[2*i+1] ? {1'b1, count_4[4*i +: 2]} : {1'b0, count_4[4*i+2 +: 2]};
      end
      for (i = 0; i < 2; i = i + 1) begin
        count_16[4*i +: 4] = zero_8[2*i+1] ? {1'b1, count_8[6*i +: 3]} : {1'b0, count_8[6*i+3 +: 3]};
      end
      zero_16 = zero_8[3] & zero_8[2];
      leading_zeros = zero_16 ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  reg        s1_valid;
  reg [15:0] s1_a;
  reg [15:0] s1_b;
  reg [1:0]  s1_scale;
  reg        s1_hh;
  reg        s1_first;
  reg [31:0] s1_acc;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    s1_a     <= in_a;
    s1_b     <= in_b;
    s1_scale <= in_scale;
    s1_hh    <= in_hh;
    s1_first <= in_first;
    s1_acc   <= in_acc;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: decode, product, accumulator normalization
  // ---------------------------------------------------------------------------

  wire       a_sign       = s1_a[15];
  wire [7:0] a_exp        = s1_a[14:7];
  wire [6:0] a_frac       = s1_a[6:0];
  wire       a_exp_zero   = (a_exp == 8'h00);
  wire       a_exp_max    = (a_exp == 8'hFF);
  wire       a_zero       = a_exp_zero & (a_frac == 7'd0);
  wire       a_inf        = a_exp_max & (a_frac == 7'd0);
  wire       a_marker     = a_exp_max & (a_frac == 7'd1);
  wire       a_nan        = a_exp_max & ~a_inf & ~a_marker;
  wire [7:0] a_sig        = {~a_exp_zero, a_frac};
  wire [7:0] a_exp_used   = {a_exp[7:1], a_exp[0] | a_exp_zero};
  wire [4:0] a_sig_zeros  = leading_zeros({a_sig, 24'd0});
  wire [7:0] a_sig_norm   = a_sig << a_sig_zeros[2:0];

  wire       b_sign       = s1_b[15];
  wire [7:0] b_exp        = s1_b[14:7];
  wire [6:0] b_frac       = s1_b[6:0];
  wire       b_exp_zero   = (b_exp == 8'h00);
  wire       b_exp_max    = (b_exp == 8'hFF);
  wire       b_zero       = b_exp_zero & (b_frac == 7'd0);
  wire       b_inf        = b_exp_max & (b_frac == 7'd0);
  wire       b_marker     = b_exp_max & (b_frac == 7'd1);
  wire       b_nan        = b_exp_max & ~b_inf & ~b_marker;
  wire [7:0] b_sig        = {~b_exp_zero, b_frac};
  wire [7:0] b_exp_used   = {b_exp[7:1], b_exp[0] | b_exp_zero};
  wire [4:0] b_sig_zeros  = leading_zeros({b_sig, 24'd0});
  wire [7:0] b_sig_norm   = b_sig << b_sig_zeros[2:0];

  wire [31:0] acc          = s1_first ? 32'd0 : s1_acc;
  wire        acc_sign     = acc[31];
  wire [7:0]  acc_exp      = acc[30:23];
  wire [22:0] acc_frac     = acc[22:0];
  wire        acc_exp_zero = (acc_exp == 8'h00);
  wire        acc_exp_max  = (acc_exp == 8'hFF);
  wire        acc_zero     = acc_exp_zero & (acc_frac == 23'd0);
  wire        acc_inf      = acc_exp_max & (acc_frac == 23'd0);
  wire        acc_nan      = acc_exp_max & (acc_frac != 23'd0);
  wire [23:0] acc_sig      = {~acc_exp_zero, acc_frac};
  wire [7:0]  acc_exp_used = {acc_exp[7:1], acc_exp[0] | acc_exp_zero};

  // Product classes
  wire product_sign   = a_sign ^ b_sign;
  wire product_nan    = s1_hh & (a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero));
  wire product_inf    = s1_hh & ~product_nan & (a_inf | b_inf);
  wire product_finite = ~a_exp_max & ~b_exp_max & ~a_zero & ~b_zero;

  // Result kind
  wire       result_nan  = product_nan | acc_nan | (product_inf & acc_inf & (acc_sign ^ product_sign));
  wire       result_inf  = product_inf | acc_inf;
  wire       result_zero = ~product_finite & acc_zero;
  wire [1:0] kind        = result_nan  ? KIND_NAN :
                           result_inf  ? KIND_INF :
                           result_zero ? KIND_ZERO : KIND_ARITH;
  wire       kind_sign   = product_inf ? product_sign : acc_sign;

  // Exact product of normalized significands, leading one at bit 15 or 14
  wire [15:0] product       = a_sig_norm * b_sig_norm;
  wire [4:0]  product_zeros = a_sig_zeros + b_sig_zeros;
  wire [9:0]  scale_shift   = {5'd0, s1_scale, 3'd0};
  wire [9:0]  product_exp   = {2'd0, a_exp_used} + {2'd0, b_exp_used} + EXP_OFFSET_PRODUCT - scale_shift - {5'd0, product_zeros};

  // Accumulator normalization
  wire [4:0]  acc_zeros      = leading_zeros({acc_sig, 8'd0});
  wire [23:0] acc_normalized = acc_sig << acc_zeros;
  wire [9:0]  acc_norm_exp   = {2'd0, acc_exp_used} + EXP_OFFSET_ACC - {5'd0, acc_zeros};

  reg        s2_valid;
  reg [1:0]  s2_kind;
  reg        s2_kind_sign;
  reg        s2_product_present;
  reg        s2_product_sign;
  reg [15:0] s2_product;
  reg [9:0]  s2_product_exp;
  reg [9:0]  s2_product_exp_low;
  reg        s2_acc_present;
  reg        s2_acc_sign;
  reg [23:0] s2_acc_sig;
  reg [9:0]  s2_acc_exp;

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge clk) begin
    s2_kind            <= kind;
    s2_kind_sign       <= kind_sign;
    s2_product_present <= product_finite;
    s2_product_sign    <= product_sign;
    s2_product         <= product;
    s2_product_exp     <= product_exp;
    s2_product_exp_low <= product_exp - 10'd1;
    s2_acc_present     <= ~acc_zero;
    s2_acc_sign        <= acc_sign;
    s2_acc_sig         <= acc_normalized;
    s2_acc_exp         <= acc_norm_exp;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product normalization, operand order
  // ---------------------------------------------------------------------------

  wire        product_top      = s2_product[15];
  wire [23:0] product_sig      = product_top ? {s2_product, 8'd0} : {s2_product[14:0], 9'd0};
  wire [9:0]  product_norm_exp = product_top ? s2_product_exp : s2_product_exp_low;

  // Magnitude order from both exponent differences and a significand compare
  wire [10:0] product_ahead   = {1'b0, product_norm_exp} - {1'b0, s2_acc_exp};
  wire [10:0] acc_ahead       = {1'b0, s2_acc_exp} - {1'b0, product_norm_exp};
  wire        exp_greater     = acc_ahead[10];
  wire        exp_equal       = (product_ahead == 11'd0);
  wire        sig_not_less    = (product_sig >= s2_acc_sig);
  wire        product_larger  = exp_greater | (exp_equal & sig_not_less);
  wire        take_product    = ~s2_acc_present | (s2_product_present & product_larger);
  wire        both_present    = s2_product_present & s2_acc_present;

  wire [23:0] big_sig         = take_product ? product_sig : s2_acc_sig;
  wire [9:0]  big_exp         = take_product ? product_norm_exp : s2_acc_exp;
  wire        big_sign        = take_product ? s2_product_sign : s2_acc_sign;
  wire [23:0] small_sig       = ~both_present ? 24'd0 :
                                take_product  ? s2_acc_sig : product_sig;

  wire [9:0]  exp_difference  = take_product ? product_ahead[9:0] : acc_ahead[9:0];
  wire [4:0]  align_shift     = (exp_difference[9:5] != 5'd0) ? 5'd31 : exp_difference[4:0];

  reg        s3_valid;
  reg [1:0]  s3_kind;
  reg        s3_kind_sign;
  reg        s3_subtract;
  reg        s3_sign;
  reg [9:0]  s3_exp;
  reg [23:0] s3_big_sig;
  reg [23:0] s3_small_sig;
  reg [4:0]  s3_align_shift;

  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    s3_kind        <= s2_kind;
    s3_kind_sign   <= s2_kind_sign;
    s3_subtract    <= s2_product_sign ^ s2_acc_sign;
    s3_sign        <= big_sign;
    s3_exp         <= big_exp;
    s3_big_sig     <= big_sig;
    s3_small_sig   <= small_sig;
    s3_align_shift <= align_shift;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: alignment and add
  // ---------------------------------------------------------------------------

  // Sum layout: bit 27 carry, 26..3 significand of the larger operand,
  // 2 guard, 1 round, 0 sticky
  wire [25:0] small_full    = {s3_small_sig, 2'b00};
  wire [25:0] small_aligned = small_full >> s3_align_shift;
  wire [25:0] lost_mask     = ~(26'h3FFFFFF << s3_align_shift);
  wire        small_sticky  = ((small_full & lost_mask) != 26'd0);

  wire [27:0] big_term      = {1'b0, s3_big_sig, 3'b000};
  wire [27:0] small_term    = {1'b0, small_aligned, small_sticky};
  wire [27:0] small_signed  = small_term ^ {28{s3_subtract}};
  wire [27:0] sum           = big_term + small_signed + {27'd0, s3_subtract};

  // A sum whose larger operand lies below 2^-127 is shifted right after the
  // add, onto the subnormal grid. Otherwise a marker bit caps the left shift
  // where the exponent reaches the subnormal boundary.
  wire        denormal       = (s3_exp < EXP_SUBNORMAL);
  wire [9:0]  denormal_span  = EXP_SUBNORMAL - s3_exp;
  wire [9:0]  left_limit     = s3_exp - EXP_SUBNORMAL;
  wire [4:0]  right_shift    = (denormal_span[9:5] != 5'd0) ? 5'd31 : denormal_span[4:0];
  wire [4:0]  limit_clamped  = (left_limit[9:5] != 5'd0) ? 5'd31 : left_limit[4:0];
  wire [27:0] limit_marker   = denormal ? 28'd0 : (28'h8000000 >> limit_clamped);
  wire [9:0]  exp_base       = s3_exp - (EXP_SUBNORMAL - 10'd1);

  reg        s4_valid;
  reg [1:0]  s4_kind;
  reg        s4_kind_sign;
  reg        s4_sign;
  reg [27:0] s4_sum;
  reg        s4_denormal;
  reg [4:0]  s4_right_shift;
  reg [27:0] s4_limit_marker;
  reg [9:0]  s4_exp_base;

  always @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s4_kind         <= s3_kind;
    s4_kind_sign    <= s3_kind_sign;
    s4_sign         <= s3_sign;
    s4_sum          <= sum;
    s4_denormal     <= denormal;
    s4_right_shift  <= right_shift;
    s4_limit_marker <= limit_marker;
    s4_exp_base     <= exp_base;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: normalization
  // ---------------------------------------------------------------------------

  wire [4:0]  norm_zeros   = leading_zeros({s4_sum | s4_limit_marker, 4'd0});
  wire [27:0] left_result  = s4_sum << norm_zeros;
  wire [27:0] right_result = s4_sum >> s4_right_shift;
  wire [27:0] right_mask   = ~(28'hFFFFFFF << s4_right_shift);
  wire        right_sticky = ((s4_sum & right_mask) != 28'd0);
  wire [27:0] normalized   = s4_denormal ? right_result : left_result;

  wire        round_sticky = (normalized[2:0] != 3'd0) | (s4_denormal & right_sticky);

  // Exact cancellation gives +0
  wire        sum_zero     = (s4_sum == 28'd0);
  wire        cancel       = (s4_kind == KIND_ARITH) & sum_zero;

  reg        s5_valid;
  reg [1:0]  s5_kind;
  reg        s5_kind_sign;
  reg        s5_sign;
  reg        s5_denormal;
  reg        s5_normal;
  reg [9:0]  s5_exp_base;
  reg [4:0]  s5_norm_zeros;
  reg [22:0] s5_frac;
  reg        s5_guard;
  reg        s5_sticky;

  always @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always @(posedge clk) begin
    s5_kind       <= cancel ? KIND_ZERO : s4_kind;
    s5_kind_sign  <= s4_kind_sign & ~cancel;
    s5_sign       <= s4_sign;
    s5_denormal   <= s4_denormal;
    s5_normal     <= normalized[27];
    s5_exp_base   <= s4_exp_base;
    s5_norm_zeros <= norm_zeros;
    s5_frac       <= normalized[26:4];
    s5_guard      <= normalized[3];
    s5_sticky     <= round_sticky;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounding and special results
  // ---------------------------------------------------------------------------

  wire [9:0]  norm_exp   = s5_denormal ? 10'd1 : s5_exp_base - {5'd0, s5_norm_zeros};
  wire [9:0]  biased_exp = s5_normal ? norm_exp : 10'd0;

  // The round-up carry runs from the fraction into the exponent, which
  // covers subnormal to normal and the step to Inf.
  wire        round_up = s5_guard & (s5_sticky | s5_frac[0]);
  wire [32:0] rounded  = {biased_exp, s5_frac} + {32'd0, round_up};
  wire        overflow = (rounded[32:23] >= 10'd255);

  wire [31:0] result   = (s5_kind == KIND_NAN)  ? 32'h7FC00000 :
                         (s5_kind == KIND_INF)  ? {s5_kind_sign, 8'hFF, 23'd0} :
                         (s5_kind == KIND_ZERO) ? {s5_kind_sign, 31'd0} :
                         overflow               ? {s5_sign, 8'hFF, 23'd0} : {s5_sign, rounded[30:0]};

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // Stage 6 and every stage beyond it only delay the result. A LATENCY above
  // 6 adds such stages, and a LATENCY below 6 is not supported.
  localparam OUTPUT_STAGES = (LATENCY > 6) ? LATENCY - 5 : 1;

  reg  [OUTPUT_STAGES-1:0]    output_valid;
  reg  [32*OUTPUT_STAGES-1:0] output_result;
  wire [OUTPUT_STAGES:0]      valid_chain  = {output_valid, s5_valid};
  wire [32*OUTPUT_STAGES+31:0] result_chain = {output_result, result};

  always @(posedge clk) begin
    if (rst) begin
      output_valid <= {OUTPUT_STAGES{1'b0}};
    end else begin
      output_valid <= valid_chain[OUTPUT_STAGES-1:0];
    end
  end

  always @(posedge clk) begin
    output_result <= result_chain[32*OUTPUT_STAGES-1:0];
  end

  assign out_valid  = valid_chain[OUTPUT_STAGES];
  assign out_result = result_chain[32*OUTPUT_STAGES+31 -: 32];

endmodule

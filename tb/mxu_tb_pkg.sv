// =============================================================================
// mxu_tb_pkg.sv
// Testbench constants and bit-exact arithmetic reference
// =============================================================================

`timescale 1ns/1ps

package mxu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h04;
  localparam logic [7:0] REG_CHUNKS     = 8'h08;
  localparam logic [7:0] REG_TILES      = 8'h0C;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_EVENTS     = 8'h14;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h18;
  localparam logic [7:0] REG_TILES_DONE = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4D58_0102;

  localparam logic [31:0] CONTROL_START    = 32'h0000_0001;
  localparam logic [31:0] CONTROL_SIX_PASS = 32'h0000_0010;

  localparam logic [31:0] STATUS_BUSY          = 32'h0000_0001;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h0000_0002;
  localparam logic [31:0] STATUS_DRAINING      = 32'h0000_0004;

  localparam logic [31:0] EVENT_DONE           = 32'h0000_0001;
  localparam logic [31:0] EVENT_ABORTED        = 32'h0000_0002;
  localparam logic [31:0] EVENT_TLAST_ERROR    = 32'h0000_0004;
  localparam logic [31:0] EVENT_START_REJECTED = 32'h0000_0008;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int ROWS        = 32;
  localparam int COLUMNS     = 16;
  localparam int CHUNK_DEPTH = 16;
  localparam int LOAD_BEATS  = 384;
  localparam int A_BEATS     = 256;
  localparam int DRAIN_BEATS = 256;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [15:0] TERM_NAN      = 16'h7FC0;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // xorshift64*, so that every simulator draws the same operands for a seed
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    return x;
  endfunction

  function automatic logic [31:0] random_output(input logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int stream);
    logic [63:0] state;
    state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 64'd0)
      state = 64'd1;
    for (int i = 0; i < 8; i++)
      state = random_step(state);
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // BF16 terms
  // ---------------------------------------------------------------------------

  function automatic bit term_is_marker(input logic [15:0] term);
    return term[14:0] == 15'h7F81;
  endfunction

  function automatic bit term_is_nan(input logic [15:0] term);
    return term[14:7] == 8'hFF && term[6:0] != 7'd0 && !term_is_marker(term);
  endfunction

  function automatic bit term_is_inf(input logic [15:0] term);
    return term[14:0] == 15'h7F80;
  endfunction

  function automatic bit term_is_zero(input logic [15:0] term);
    return term[14:0] == 15'd0;
  endfunction

  function automatic bit fp32_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit fp32_is_inf(input logic [31:0] value);
    return value[30:0] == 31'h7F80_0000;
  endfunction

  // Exact BF16 code of a byte times 2^exponent
  function automatic logic [15:0] bf16_from_byte(input logic sign, input logic [7:0] value,
                                                 input int exponent);
    int msb;
    int biased;
    logic [7:0] shifted;
    if (value == 8'd0)
      return {sign, 15'd0};
    msb = 7;
    while (!value[msb])
      msb--;
    biased = exponent + msb + 127;
    if (biased >= 1) begin
      shifted = value << (7 - msb);
      return {sign, biased[7:0], shifted[6:0]};
    end
    shifted = value << (exponent + 133);
    return {sign, 8'd0, shifted[6:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Split into h, m and l
  // ---------------------------------------------------------------------------

  function automatic logic [47:0] split_value(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [15:0] high;
    logic [15:0] middle;
    logic [15:0] low;
    int          unbiased;

    sign     = value[31];
    exponent = value[30:23];
    fraction = value[22:0];

    if (exponent == 8'hFF && fraction != 23'd0)
      return {TERM_NAN, 16'h0000, 16'h0000};
    if (exponent == 8'hFF)
      return {sign, 15'h7F80, 16'h0000, 16'h0000};
    if (exponent == 8'h00 && fraction == 23'd0)
      return {sign, 15'd0, sign, 15'd0, sign, 15'd0};

    unbiased = (exponent != 8'd0) ? int'(exponent) - 127 : -126;
    middle   = bf16_from_byte(sign, fraction[15:8], unbiased - 7);
    low      = bf16_from_byte(sign, fraction[7:0], unbiased - 7);

    // Tiny value marker
    if (value[30:16] == 15'd0)
      high = {sign, 15'h7F81};
    else
      high = value[31:16];

    return {high, middle, low};
  endfunction

  function automatic logic [15:0] split_term(input logic [31:0] value, input int term);
    logic [47:0] terms;
    terms = split_value(value);
    case (term)
      0:       return terms[47:32];
      1:       return terms[31:16];
      default: return terms[15:0];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Exact sum and rounding
  // ---------------------------------------------------------------------------

  function automatic int msb_index(input logic [127:0] value);
    int index;
    index = 0;
    for (int step = 64; step >= 1; step = step / 2) begin
      if ((value >> (index + step)) != 128'd0)
        index = index + step;
    end
    return index;
  endfunction

  // Magnitude scaled to 2^(base - 1), with one sticky bit below the base
  function automatic logic [127:0] align_to(input logic [127:0] significand, input int exponent,
                                            input int base);
    int          shift;
    logic [127:0] kept;
    logic        sticky;
    shift = exponent - base;
    if (shift >= 0) begin
      kept   = significand << shift;
      sticky = 1'b0;
    end else if (-shift >= 100) begin
      kept   = 128'd0;
      sticky = significand != 128'd0;
    end else begin
      kept   = significand >> (-shift);
      sticky = (significand & ((128'd1 << (-shift)) - 128'd1)) != 128'd0;
    end
    return {kept[126:0], sticky};
  endfunction

  // RNE of the nonzero value magnitude x 2^exponent into FP32
  function automatic logic [31:0] round_fp32(input logic sign, input logic [127:0] magnitude,
                                             input int exponent);
    int           top;
    int           quantum;
    int           shift;
    logic [127:0] rounded;
    logic [127:0] remainder;
    logic [127:0] half;
    int           biased;

    top     = exponent + msb_index(magnitude);
    quantum = (top - 23 > -149) ? top - 23 : -149;
    shift   = quantum - exponent;

    if (shift <= 0) begin
      rounded = magnitude << (-shift);
    end else if (shift > 120) begin
      rounded = 128'd0;
    end else begin
      rounded   = magnitude >> shift;
      remainder = magnitude & ((128'd1 << shift) - 128'd1);
      half      = 128'd1 << (shift - 1);
      if (remainder > half || (remainder == half && rounded[0]))
        rounded = rounded + 128'd1;
    end

    if (rounded == (128'd1 << 24)) begin
      rounded = 128'd1 << 23;
      quantum = quantum + 1;
    end

    if (rounded < (128'd1 << 23))
      return {sign, 8'd0, rounded[22:0]};
    biased = quantum + 150;
    if (biased >= 255)
      return {sign, 31'h7F80_0000};
    return {sign, biased[7:0], rounded[22:0]};
  endfunction

  function automatic logic [31:0] add_product(input logic [31:0] accumulator, input logic product_sign,
                                              input logic [15:0] product, input int product_exponent);
    logic         acc_sign;
    logic [23:0]  acc_significand;
    int           acc_exponent;
    int           base;
    logic [127:0] acc_aligned;
    logic [127:0] product_aligned;
    logic [127:0] magnitude;
    logic         sign;

    acc_sign        = accumulator[31];
    acc_significand = {accumulator[30:23] != 8'd0, accumulator[22:0]};
    acc_exponent    = (accumulator[30:23] != 8'd0) ? int'(accumulator[30:23]) - 150 : -149;

    // The window starts 40 bits under the larger exponent. A smaller operand
    // that reaches below it lies at least 16 bits under the rounding point,
    // so a sticky bit stands in for its lost bits.
    if (acc_significand == 24'd0 || product_exponent > acc_exponent)
      base = product_exponent - 40;
    else
      base = acc_exponent - 40;

    acc_aligned     = align_to(128'(acc_significand), acc_exponent, base);
    product_aligned = align_to(128'(product), product_exponent, base);

    if (acc_sign == product_sign || acc_significand == 24'd0) begin
      magnitude = acc_aligned + product_aligned;
      sign      = product_sign;
    end else if (acc_aligned >= product_aligned) begin
      magnitude = acc_aligned - product_aligned;
      sign      = acc_sign;
    end else begin
      magnitude = product_aligned - acc_aligned;
      sign      = product_sign;
    end

    if (magnitude == 128'd0)
      return 32'h0000_0000;
    return round_fp32(sign, magnitude, base - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Element update
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] element_update(input logic [31:0] accumulator, input logic [15:0] a,
                                                 input logic [15:0] b, input int scale, input bit hh);
    /*verilator no_inline_task*/
    bit          nan_term;
    bit          inf_term;
    bit          marker_term;
    bit          zero_term;
    logic        product_sign;
    logic [7:0]  significand_a;
    logic [7:0]  significand_b;
    int          exponent_a;
    int          exponent_b;

    nan_term     = term_is_nan(a) || term_is_nan(b);
    inf_term     = term_is_inf(a) || term_is_inf(b);
    marker_term  = term_is_marker(a) || term_is_marker(b);
    zero_term    = term_is_zero(a) || term_is_zero(b);
    product_sign = a[15] ^ b[15];

    if (!hh && (nan_term || inf_term || marker_term))
      return accumulator;

    // IEEE rules of the (h,h) pass
    if (nan_term)
      return CANONICAL_NAN;
    if (inf_term) begin
      if (zero_term)
        return CANONICAL_NAN;
      if (fp32_is_nan(accumulator))
        return CANONICAL_NAN;
      if (fp32_is_inf(accumulator) && accumulator[31] != product_sign)
        return CANONICAL_NAN;
      return {product_sign, 31'h7F80_0000};
    end
    if (marker_term || zero_term)
      return accumulator;

    // Finite nonzero product
    if (fp32_is_nan(accumulator))
      return CANONICAL_NAN;
    if (fp32_is_inf(accumulator))
      return accumulator;

    significand_a = {a[14:7] != 8'd0, a[6:0]};
    significand_b = {b[14:7] != 8'd0, b[6:0]};
    exponent_a    = (a[14:7] != 8'd0) ? int'(a[14:7]) - 134 : -133;
    exponent_b    = (b[14:7] != 8'd0) ? int'(b[14:7]) - 134 : -133;

    return add_product(accumulator, product_sign, 16'(significand_a * significand_b),
                       exponent_a + exponent_b - 8 * scale);
  endfunction

endpackage

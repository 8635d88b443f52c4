// =============================================================================
// mxu_split.v
// FP32 value into high, middle and low BF16 terms
// =============================================================================

module mxu_split (
  input  wire [31:0] in_value,
  output wire [15:0] out_high,
  output wire [15:0] out_middle,
  output wire [15:0] out_low
);

  // ---------------------------------------------------------------------------
  // Byte to BF16
  // ---------------------------------------------------------------------------

  // Encodes byte x 2^(exponent - 134) exactly. The left shift normalizes the
  // byte, but stops at biased exponent 1 so that small values stay subnormal.
  function [14:0] encode_byte;
    input [7:0] byte_value;
    input [7:0] exponent;
    reg   [2:0] lead;
    reg   [2:0] shift;
    reg   [7:0] shifted;
    begin
      lead = byte_value[7] ? 3'd7 :
             byte_value[6] ? 3'd6 :
             byte_value[5] ? 3'd5 :
             byte_value[4] ? 3'd4 :
             byte_value[3] ? 3'd3 :
             byte_value[2] ? 3'd2 :
             byte_value[1] ? 3'd1 : 3'd0;
      shift = (exponent < {5'd0, 3'd7 - lead} + 8'd1) ? exponent[2:0] - 3'd1 : 3'd7 - lead;
      shifted = byte_value << shift;
      encode_byte = shifted[7] ? {exponent - {5'd0, shift}, shifted[6:0]} : {8'd0, shifted[6:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fields and classes
  // ---------------------------------------------------------------------------

  wire        sign          = in_value[31];
  wire [7:0]  exponent      = in_value[30:23];
  wire [22:0] fraction      = in_value[22:0];

  wire        exponent_zero = (exponent == 8'h00);
  wire        exponent_max  = (exponent == 8'hFF);
  wire        is_nan        = exponent_max & (fraction != 23'd0);
  wire        is_tiny       = exponent_zero & (fraction[22:16] == 7'd0) & (fraction[15:0] != 16'd0);

  wire [7:0]  exponent_used = exponent_zero ? 8'd1 : exponent;

  // ---------------------------------------------------------------------------
  // Terms
  // ---------------------------------------------------------------------------

  wire [14:0] middle_magnitude = encode_byte(fraction[15:8], exponent_used);
  wire [14:0] low_magnitude    = encode_byte(fraction[7:0], exponent_used);

  // Values below 2^-133 would truncate to a zero h, so h carries a marker code
  // instead. Inf times such a value then stays Inf in the (h,h) pass.
  assign out_high   = is_nan  ? 16'h7FC0 :
                      is_tiny ? {sign, 15'h7F81} : in_value[31:16];

  assign out_middle = exponent_max ? 16'h0000 : {sign, middle_magnitude};
  assign out_low    = exponent_max ? 16'h0000 : {sign, low_magnitude};

endmodule

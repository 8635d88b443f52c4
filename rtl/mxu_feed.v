// =============================================================================
// mxu_feed.v
// Operand registers and broadcast to the array
// =============================================================================

module mxu_feed #(
    parameter COLS = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_enable,

    // Step from the sequencer, two cycles ahead of the read data
    input  wire               step_valid,
    input  wire               step_first,
    input  wire [2:0]         step_b,
    // The column half is used only when COLS = 1.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire               step_half,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire               step_a_load,
    input  wire               step_b_direct,
    input  wire [1:0]         step_scale,
    input  wire               step_hh,

    // Operand buffer read data
    input  wire [63:0]        a_rd_data,
    input  wire [31:0]        b_rd_data,

    // Broadcast
    output reg                out_valid,
    output reg                out_first,
    output reg  [1:0]         out_scale,
    output reg                out_hh,
    output reg  [63:0]        out_a,
    output reg  [16*COLS-1:0] out_b
);

    // -------------------------------------------------------------------------
    // Step alignment
    // -------------------------------------------------------------------------

    reg  [1:0] stage_valid;
    reg  [8:0] stage_one_step;
    reg  [8:0] stage_two_step;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 2'd0;
        else
            stage_valid <= {stage_valid[0], step_valid};
    end

    always @(posedge clk) begin
        stage_one_step <= {step_first, step_b, step_a_load, step_b_direct, step_scale, step_hh};
        stage_two_step <= stage_one_step;
    end

    wire       valid    = stage_valid[1];
    wire       first    = stage_two_step[8];
    wire [2:0] b        = stage_two_step[7:5];
    wire       a_load   = valid & stage_two_step[4];
    wire       b_direct = stage_two_step[3];
    wire [1:0] scale    = stage_two_step[2:1];
    wire       hh       = stage_two_step[0];

    // -------------------------------------------------------------------------
    // A word
    // -------------------------------------------------------------------------

    // The A broadcast register is the A word register. It is loaded once per
    // eight steps and holds for the other seven.
    wire a_clk;

    mxu_clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_load),
        .test_enable (scan_enable),
        .scan_enable (scan_enable),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        out_a <= a_rd_data;
    end

    // -------------------------------------------------------------------------
    // B register
    // -------------------------------------------------------------------------

    wire [255:0] b_words;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_b_word
            localparam [2:0] WORD_INDEX = word;

            wire       word_clk;
            reg [31:0] word_value;

            mxu_clock_gate u_gate (
                .clk         (clk),
                .enable      (valid & b_direct & (b == WORD_INDEX)),
                .test_enable (scan_enable),
                .scan_enable (scan_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word_value <= b_rd_data;
            end

            assign b_words[32*word +: 32] = word_value;
        end
    endgenerate

    // During a = 0 the word is taken straight from the read data while it is
    // also written into the B register.
    wire [31:0] b_word = b_direct ? b_rd_data : b_words[32*b +: 32];

    // -------------------------------------------------------------------------
    // B broadcast
    // -------------------------------------------------------------------------

    wire b_clk;

    mxu_clock_gate u_b_gate (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_enable),
        .scan_enable (scan_enable),
        .gated_clk   (b_clk)
    );

    generate
        if (COLS == 1) begin : g_one_column
            reg [1:0] half_delay;

            always @(posedge clk) begin
                half_delay <= {half_delay[0], step_half};
            end

            always @(posedge b_clk) begin
                out_b <= half_delay[1] ? b_word[31:16] : b_word[15:0];
            end
        end else begin : g_two_columns
            always @(posedge b_clk) begin
                out_b <= b_word;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Step controls
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid;
    end

    always @(posedge clk) begin
        out_first <= first;
        out_scale <= scale;
        out_hh    <= hh;
    end

endmodule

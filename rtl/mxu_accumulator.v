// =============================================================================
// mxu_accumulator.v
// Four accumulator rows with read and write registers
// =============================================================================

module mxu_accumulator #(
    parameter COLS            = 2,
    parameter ELEMENT_LATENCY = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_enable,

    // Compute step, issued one cycle before the macro read
    input  wire                 step_valid,
    input  wire                 step_first,
    input  wire [5:0]           step_entry,
    // The column half is used only when COLS = 1.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 step_half,
    /* verilator lint_on UNUSEDSIGNAL */

    // Drain read
    input  wire                 drain_read_valid,
    input  wire [1:0]           drain_read_row,
    input  wire [5:0]           drain_read_entry,

    // Element results, element (r, c) at index COLS*r + c
    input  wire [4*COLS-1:0]    result_valid,
    input  wire [4*COLS*32-1:0] result_data,

    // Registered read data
    output wire [4*COLS*32-1:0] acc_operand,
    output wire [255:0]         read_data
);

    // -------------------------------------------------------------------------
    // Write address delay
    // -------------------------------------------------------------------------

    // The entry of a step is needed at the write registers ELEMENT_LATENCY + 3
    // cycles after the step arrives here: one for the read edge, two to the
    // element inputs and the element pipeline itself.
    localparam DELAY = ELEMENT_LATENCY + 3;

    reg  [6*DELAY-1:0] entry_delay;

    always @(posedge clk) begin
        entry_delay <= {entry_delay[6*DELAY-7:0], step_entry};
    end

    wire [5:0] write_entry = entry_delay[6*DELAY-1 -: 6];

    // -------------------------------------------------------------------------
    // Rows
    // -------------------------------------------------------------------------

    // The compute and drain reads never overlap, because the sequencer stops
    // compute for the whole drain. The drain takes priority all the same.
    wire       compute_read = step_valid & ~step_first;

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            localparam [1:0] ROW_INDEX = row;

            reg         read_enable;
            reg  [5:0]  read_addr;
            reg         read_done;
            reg         write_enable;
            reg  [5:0]  write_addr;
            reg  [63:0] write_data;
            reg  [1:0]  write_halves;
            reg  [63:0] read_value;
            wire [63:0] macro_data;
            wire        read_clk;
            wire        write_clk;

            // Macro port registers
            always @(posedge clk) begin
                if (rst) begin
                    read_enable  <= 1'b0;
                    read_done    <= 1'b0;
                    write_enable <= 1'b0;
                end else begin
                    read_enable  <= drain_read_valid ? (drain_read_row == ROW_INDEX) : compute_read;
                    read_done    <= read_enable;
                    write_enable <= |result_valid[COLS*row +: COLS];
                end
            end

            always @(posedge clk) begin
                read_addr  <= drain_read_valid ? drain_read_entry : step_entry;
                write_addr <= write_entry;
            end

            mxu_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (|result_valid[COLS*row +: COLS]),
                .test_enable (scan_enable),
                .scan_enable (scan_enable),
                .gated_clk   (write_clk)
            );

            if (COLS == 1) begin : g_one_column
                reg  [DELAY-1:0] half_delay;
                wire             acc_half   = half_delay[2];
                wire             write_half = half_delay[DELAY-1];

                always @(posedge clk) begin
                    half_delay <= {half_delay[DELAY-2:0], step_half};
                end

                always @(posedge write_clk) begin
                    write_data   <= {2{result_data[32*row +: 32]}};
                    write_halves <= {write_half, ~write_half};
                end

                assign acc_operand[32*row +: 32] = acc_half ? read_value[63:32] : read_value[31:0];
            end else begin : g_two_columns
                always @(posedge write_clk) begin
                    write_data   <= result_data[64*row +: 64];
                    write_halves <= result_valid[2*row +: 2];
                end

                assign acc_operand[64*row +: 64] = read_value;
            end

            mxu_sram_2p u_sram (
                .clk          (clk),
                .scan_enable  (scan_enable),
                .read_enable  (read_enable),
                .read_addr    (read_addr),
                .write_enable (write_enable),
                .write_addr   (write_addr),
                .write_data   (write_data),
                .write_mask   ({{32{write_halves[1]}}, {32{write_halves[0]}}}),
                .read_data    (macro_data)
            );

            // Read data register next to the macro
            mxu_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_done),
                .test_enable (scan_enable),
                .scan_enable (scan_enable),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_value <= macro_data;
            end

            assign read_data[64*row +: 64] = read_value;
        end
    endgenerate

endmodule

// =============================================================================
// mxu_sequencer.v
// Job, tile, chunk and pass control
// =============================================================================

module mxu_sequencer #(
    parameter COLS            = 2,
    parameter ELEMENT_LATENCY = 6
) (
    input  wire        clk,
    input  wire        rst,

    // Control registers
    input  wire        start_request,
    input  wire        six_pass,
    input  wire [7:0]  chunks_m1,
    input  wire [15:0] tiles_m1,
    input  wire        done_ack,
    input  wire        tlast_error_ack,
    output reg         busy,
    output reg         draining,
    output reg         done_event,
    output reg         tlast_error_event,
    output reg  [15:0] tiles_done,

    // Load unit
    output wire        load_allowed,
    output reg         load_half,
    input  wire        chunk_start,
    input  wire        chunk_loaded,
    input  wire        tlast_error,

    // Operand reads
    output reg         a_rd_valid,
    output reg  [1:0]  a_rd_term,
    output reg  [7:0]  a_rd_addr,
    output reg         b_rd_valid,
    output reg  [1:0]  b_rd_term,
    output reg  [7:0]  b_rd_addr,

    // Compute step
    output reg         step_valid,
    output reg         step_first,
    output reg  [5:0]  step_entry,
    output reg         step_half,
    output reg         step_a_load,
    output reg         step_b_direct,
    output reg  [1:0]  step_scale,
    output reg         step_hh,

    // Drain
    output reg         drain_start,
    input  wire        drain_reads_done,
    input  wire        drain_done
);

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam PHASE_IDLE    = 3'd0;
    localparam PHASE_COMPUTE = 3'd1;
    localparam PHASE_FLUSH   = 3'd2;
    localparam PHASE_DRAIN   = 3'd3;
    localparam PHASE_FINISH  = 3'd4;

    localparam HALF_FREE     = 2'd0;
    localparam HALF_LOADING  = 2'd1;
    localparam HALF_FULL     = 2'd2;

    localparam TERM_HIGH     = 2'd0;
    localparam TERM_MIDDLE   = 2'd1;
    localparam TERM_LOW      = 2'd2;

    // Column halves are stepped only when one column computes both of them.
    localparam LAST_COLUMN_HALF = (COLS == 1) ? 1'b1 : 1'b0;

    // The last write of a tile lands ELEMENT_LATENCY + 4 cycles after the last
    // step leaves the issue registers. The drain's first macro read comes four
    // cycles after this count ends, so it follows that write by four cycles.
    localparam FLUSH_CYCLES = ELEMENT_LATENCY + 4;

    // -------------------------------------------------------------------------
    // Job state
    // -------------------------------------------------------------------------

    reg  [2:0]  phase;
    reg         start_used;
    reg         config_six_pass;
    reg  [7:0]  config_chunks_m1;
    reg  [15:0] config_tiles_m1;
    reg  [5:0]  flush_count;
    reg         done_pending;
    reg         tlast_error_pending;

    // Buffer halves
    reg  [3:0]  half_state;
    reg         compute_half;
    reg         release_valid;
    reg         release_half;

    // Load progress
    reg  [7:0]  load_chunk;
    reg  [15:0] load_tile;
    reg         load_finished;

    // Compute position
    reg  [2:0]  count_b;
    reg  [2:0]  count_a;
    reg         count_half;
    reg  [3:0]  count_k;
    reg  [2:0]  count_pass;
    reg  [7:0]  count_chunk;
    reg  [15:0] count_tile;

    wire job_start = start_request & ~busy & ~start_used;

    wire [1:0] compute_half_state = compute_half ? half_state[3:2] : half_state[1:0];
    wire [1:0] load_half_state    = load_half ? half_state[3:2] : half_state[1:0];

    assign load_allowed = busy & ~load_finished & (load_half_state == HALF_FREE);

    // -------------------------------------------------------------------------
    // Step position
    // -------------------------------------------------------------------------

    wire issue = (phase == PHASE_COMPUTE) & (compute_half_state == HALF_FULL);

    wire last_pass  = count_pass == (config_six_pass ? 3'd5 : 3'd2);
    wire b_wrap     = count_b == 3'd7;
    wire a_wrap     = b_wrap & (count_a == 3'd7);
    wire half_wrap  = a_wrap & (count_half == LAST_COLUMN_HALF);
    wire pass_wrap  = half_wrap & (count_k == 4'd15);
    wire chunk_wrap = pass_wrap & last_pass;
    wire tile_wrap  = chunk_wrap & (count_chunk == config_chunks_m1);
    wire last_tile  = count_tile == config_tiles_m1;

    wire first_update = (count_chunk == 8'd0) & (count_pass == 3'd0) & (count_k == 4'd0);

    always @(posedge clk) begin
        if (rst | job_start) begin
            count_b      <= 3'd0;
            count_a      <= 3'd0;
            count_half   <= 1'b0;
            count_k      <= 4'd0;
            count_pass   <= 3'd0;
            count_chunk  <= 8'd0;
            compute_half <= 1'b0;
        end else if (issue) begin
            count_b <= count_b + 3'd1;
            if (b_wrap)
                count_a <= count_a + 3'd1;
            if (a_wrap)
                count_half <= (COLS == 1) ? ~count_half : 1'b0;
            if (half_wrap)
                count_k <= count_k + 4'd1;
            if (pass_wrap)
                count_pass <= last_pass ? 3'd0 : count_pass + 3'd1;
            if (chunk_wrap) begin
                count_chunk  <= tile_wrap ? 8'd0 : count_chunk + 8'd1;
                compute_half <= ~compute_half;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Pass terms
    // -------------------------------------------------------------------------

    reg  [5:0] pass_terms;

    wire [1:0] pass_a_term = pass_terms[5:4];
    wire [1:0] pass_b_term = pass_terms[3:2];
    wire [1:0] pass_scale  = pass_terms[1:0];

    // Fields are the A term, the B term and the scale code, which is the sum
    // of the term weights (0 is x1, 1 is x2^-8, 2 is x2^-16).
    always @(*) begin
        case ({config_six_pass, count_pass})
            4'b0_000: pass_terms = {TERM_MIDDLE, TERM_HIGH,   2'd1};
            4'b0_001: pass_terms = {TERM_HIGH,   TERM_MIDDLE, 2'd1};
            4'b1_000: pass_terms = {TERM_LOW,    TERM_HIGH,   2'd2};
            4'b1_001: pass_terms = {TERM_HIGH,   TERM_LOW,    2'd2};
            4'b1_010: pass_terms = {TERM_MIDDLE, TERM_MIDDLE, 2'd2};
            4'b1_011: pass_terms = {TERM_MIDDLE, TERM_HIGH,   2'd1};
            4'b1_100: pass_terms = {TERM_HIGH,   TERM_MIDDLE, 2'd1};
            default:  pass_terms = {TERM_HIGH,   TERM_HIGH,   2'd0};
        endcase
    end

    // -------------------------------------------------------------------------
    // Issue registers
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            a_rd_valid    <= 1'b0;
            b_rd_valid    <= 1'b0;
            step_valid    <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            a_rd_valid    <= issue & (count_b == 3'd0);
            b_rd_valid    <= issue & (count_a == 3'd0) & ~count_half;
            step_valid    <= issue;
            release_valid <= issue & chunk_wrap;
        end
    end

    always @(posedge clk) begin
        a_rd_term     <= pass_a_term;
        a_rd_addr     <= {compute_half, count_k, count_a};
        b_rd_term     <= pass_b_term;
        b_rd_addr     <= {compute_half, count_k, count_b};
        step_first    <= first_update;
        step_entry    <= {count_a, count_b};
        step_half     <= count_half;
        step_a_load   <= count_b == 3'd0;
        step_b_direct <= (count_a == 3'd0) & ~count_half;
        step_scale    <= pass_scale;
        step_hh       <= (pass_a_term == TERM_HIGH) & (pass_b_term == TERM_HIGH);
        release_half  <= compute_half;
    end

    // -------------------------------------------------------------------------
    // Buffer halves
    // -------------------------------------------------------------------------

    // A half is released one cycle after its last step is issued. Its last
    // operand read was issued seven steps before that.
    integer half;

    always @(posedge clk) begin
        for (half = 0; half < 2; half = half + 1) begin
            if (rst | job_start)
                half_state[2*half +: 2] <= HALF_FREE;
            else if (release_valid & (release_half == half[0]))
                half_state[2*half +: 2] <= HALF_FREE;
            else if (chunk_loaded & (load_half == half[0]))
                half_state[2*half +: 2] <= HALF_FULL;
            else if (chunk_start & (load_half == half[0]))
                half_state[2*half +: 2] <= HALF_LOADING;
        end
    end

    always @(posedge clk) begin
        if (rst | job_start)
            load_half <= 1'b0;
        else if (chunk_loaded)
            load_half <= ~load_half;
    end

    // -------------------------------------------------------------------------
    // Load progress
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | job_start) begin
            load_chunk    <= 8'd0;
            load_tile     <= 16'd0;
            load_finished <= 1'b0;
        end else if (chunk_start) begin
            if (load_chunk == config_chunks_m1) begin
                load_chunk <= 8'd0;
                if (load_tile == config_tiles_m1)
                    load_finished <= 1'b1;
                else
                    load_tile <= load_tile + 16'd1;
            end else begin
                load_chunk <= load_chunk + 8'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Job phases
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (job_start) begin
            config_six_pass  <= six_pass;
            config_chunks_m1 <= chunks_m1;
            config_tiles_m1  <= tiles_m1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase        <= PHASE_IDLE;
            busy         <= 1'b0;
            start_used   <= 1'b0;
            flush_count  <= 6'd0;
            count_tile   <= 16'd0;
            drain_start  <= 1'b0;
            done_pending <= 1'b0;
        end else begin
            drain_start <= 1'b0;

            if (~start_request)
                start_used <= 1'b0;

            case (phase)
                PHASE_IDLE: begin
                    if (job_start) begin
                        phase      <= PHASE_COMPUTE;
                        busy       <= 1'b1;
                        start_used <= 1'b1;
                        count_tile <= 16'd0;
                    end
                end

                PHASE_COMPUTE: begin
                    if (issue & tile_wrap) begin
                        phase       <= PHASE_FLUSH;
                        flush_count <= FLUSH_CYCLES[5:0];
                    end
                end

                PHASE_FLUSH: begin
                    if (flush_count != 6'd0) begin
                        flush_count <= flush_count - 6'd1;
                    end else if (~draining) begin
                        phase       <= PHASE_DRAIN;
                        drain_start <= 1'b1;
                    end
                end

                PHASE_DRAIN: begin
                    if (drain_reads_done) begin
                        if (last_tile) begin
                            phase <= PHASE_FINISH;
                        end else begin
                            phase      <= PHASE_COMPUTE;
                            count_tile <= count_tile + 16'd1;
                        end
                    end
                end

                PHASE_FINISH: begin
                    if (~draining) begin
                        phase        <= PHASE_IDLE;
                        busy         <= 1'b0;
                        done_pending <= 1'b1;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase

            if (done_pending & ~done_event & ~done_ack)
                done_pending <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Drain status and tile count
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            draining   <= 1'b0;
            tiles_done <= 16'd0;
        end else begin
            if (drain_start)
                draining <= 1'b1;
            else if (drain_done)
                draining <= 1'b0;

            if (job_start)
                tiles_done <= 16'd0;
            else if (drain_done)
                tiles_done <= tiles_done + 16'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Event handshakes
    // -------------------------------------------------------------------------

    // Each event is a level held until its acknowledge is seen, and is raised
    // again only after the acknowledge has fallen. Errors that arrive in the
    // meantime are kept in the pending flag.
    always @(posedge clk) begin
        if (rst) begin
            done_event <= 1'b0;
        end else if (done_event) begin
            if (done_ack)
                done_event <= 1'b0;
        end else if (done_pending & ~done_ack) begin
            done_event <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tlast_error_event   <= 1'b0;
            tlast_error_pending <= 1'b0;
        end else begin
            if (tlast_error_event) begin
                if (tlast_error_ack)
                    tlast_error_event <= 1'b0;
            end else if (tlast_error_pending & ~tlast_error_ack) begin
                tlast_error_event <= 1'b1;
            end

            if (tlast_error)
                tlast_error_pending <= 1'b1;
            else if (~tlast_error_event & ~tlast_error_ack)
                tlast_error_pending <= 1'b0;
        end
    end

endmodule

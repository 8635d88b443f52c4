// =============================================================================
// mxu_drain.v
// Accumulator readout onto the drain stream
// =============================================================================

module mxu_drain (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_enable,

    // Sequencer
    input  wire         start,
    output reg          reads_done,
    output reg          done,

    // Accumulator reads
    output reg          read_valid,
    output reg  [1:0]   read_row,
    output reg  [5:0]   read_entry,
    input  wire [255:0] read_data,

    // Drain stream
    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready
);

    // -------------------------------------------------------------------------
    // Read issue
    // -------------------------------------------------------------------------

    // A read reaches the output four cycles after it is issued. Five beats of
    // credit (four in flight and the output register) keep one beat a cycle
    // going while m_axis_tready stays high, and the four-entry queue takes
    // whatever is in flight when it falls.
    localparam CREDITS = 3'd5;

    reg        reading;
    reg  [7:0] beat;
    reg  [2:0] pending;
    reg        read_last;

    wire pop        = m_axis_tvalid & m_axis_tready;
    wire issue      = reading & ((pending != CREDITS) | pop);
    wire last_issue = issue & (beat == 8'd255);

    always @(posedge clk) begin
        if (rst) begin
            reading    <= 1'b0;
            beat       <= 8'd0;
            pending    <= 3'd0;
            read_valid <= 1'b0;
            read_last  <= 1'b0;
            reads_done <= 1'b0;
        end else begin
            if (start)
                reading <= 1'b1;
            else if (last_issue)
                reading <= 1'b0;

            if (start)
                beat <= 8'd0;
            else if (issue)
                beat <= beat + 8'd1;

            if (issue & ~pop)
                pending <= pending + 3'd1;
            else if (pop & ~issue)
                pending <= pending - 3'd1;

            read_valid <= issue;
            read_last  <= last_issue;
            reads_done <= last_issue;
        end
    end

    // Beat n is row n / 8, which lives in accumulator row % 4 at entry
    // 8 * (row / 4) + n % 8.
    always @(posedge clk) begin
        read_row   <= beat[4:3];
        read_entry <= {beat[7:5], beat[2:0]};
    end

    // -------------------------------------------------------------------------
    // Read latency
    // -------------------------------------------------------------------------

    // Stages 1 and 2 cover the accumulator port register and the macro, and
    // stage 3 is the cycle in which the read data register holds the word.
    reg [3:1] flight_valid;
    reg [5:0] flight_row;
    reg [3:1] flight_last;

    always @(posedge clk) begin
        if (rst)
            flight_valid <= 3'd0;
        else
            flight_valid <= {flight_valid[2:1], read_valid};
    end

    always @(posedge clk) begin
        flight_row  <= {flight_row[3:0], read_row};
        flight_last <= {flight_last[2:1], read_last};
    end

    wire        arrive      = flight_valid[3];
    wire        arrive_last = flight_last[3];
    wire [63:0] arrive_data = read_data[64*flight_row[5:4] +: 64];

    // -------------------------------------------------------------------------
    // Queue
    // -------------------------------------------------------------------------

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   queue_count;
    wire [3:0]   queue_last;
    wire [255:0] queue_data;

    wire out_free    = ~m_axis_tvalid | m_axis_tready;
    wire queue_empty = queue_count == 3'd0;
    wire take_queue  = out_free & ~queue_empty;
    wire take_arrive = out_free & queue_empty & arrive;
    wire push        = arrive & ~take_arrive;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] ENTRY_INDEX = entry;

            wire       entry_clk;
            reg [63:0] entry_data;
            reg        entry_last;

            mxu_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == ENTRY_INDEX)),
                .test_enable (scan_enable),
                .scan_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data        <= arrive_data;
                entry_last <= arrive_last;
            end

            assign queue_data[64*entry +: 64] = entry_data;
            assign queue_last[entry]          = entry_last;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;

            if (take_queue)
                read_pointer <= read_pointer + 2'd1;

            if (push & ~take_queue)
                queue_count <= queue_count + 3'd1;
            else if (take_queue & ~push)
                queue_count <= queue_count - 3'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    wire output_load = take_queue | take_arrive;
    wire output_clk;

    mxu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_enable),
        .scan_enable (scan_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        m_axis_tdata <= take_queue ? queue_data[64*read_pointer +: 64] : arrive_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            done          <= 1'b0;
        end else begin
            if (out_free)
                m_axis_tvalid <= output_load;

            if (output_load)
                m_axis_tlast <= take_queue ? queue_last[read_pointer] : arrive_last;

            done <= pop & m_axis_tlast;
        end
    end

endmodule

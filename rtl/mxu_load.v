// =============================================================================
// mxu_load.v
// Load stream into operand buffer words
// =============================================================================

module mxu_load (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_enable,
  input  wire        packet_flag_clear,

  input  wire        load_allowed,
  input  wire        load_half,
  output reg         chunk_start,
  output reg         chunk_loaded,
  output reg         tlast_error,

  input  wire [63:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  output reg         s_axis_tready,

  output wire        a_wr_valid,
  input  wire        a_wr_ready,
  output wire [7:0]  a_wr_addr,
  output wire [63:0] a_wr_high,
  output wire [63:0] a_wr_middle,
  output wire [63:0] a_wr_low,

  output wire        b_wr_valid,
  input  wire        b_wr_ready,
  output wire [7:0]  b_wr_addr,
  output wire [31:0] b_wr_high,
  output wire [31:0] b_wr_middle,
  output wire [31:0] b_wr_low
);

  localparam [1:0] DEPTH     = 2'd2;
  localparam [8:0] LAST_BEAT = 9'd383;

  // ---------------------------------------------------------------------------
  // Stream acceptance
  // ---------------------------------------------------------------------------

  reg        discard;
  reg        in_chunk;
  reg  [8:0] beat;
  reg        chunk_half;
  reg        mid_packet;
  reg  [1:0] fifo_count;

  wire       pop;

  wire accept     = s_axis_tvalid & s_axis_tready;
  wire take       = accept & ~discard;
  wire first_beat = take & ~in_chunk;
  wire at_last    = (beat == LAST_BEAT);
  wire chunk_end  = s_axis_tlast | at_last;

  wire in_chunk_next   = take ? ~chunk_end : in_chunk;
  wire mid_packet_next = packet_flag_clear ? 1'b0 :
                         accept            ? ~s_axis_tlast : mid_packet;
  wire discard_next    = ~in_chunk_next & mid_packet_next;

  // The sequencer may still show the previous load_allowed in the cycle of a
  // first beat and in the cycle of chunk_start. A new chunk is not started
  // from either of them.
  wire start_trusted   = load_allowed & ~first_beat & ~chunk_start;

  // Credit: a beat is invited only if the holding buffer has a free entry
  // after this cycle's push and pop, whatever the write ports do later.
  wire [1:0] fifo_count_next = fifo_count + {1'b0, take} - {1'b0, pop};
  wire       credit          = (fifo_count_next < DEPTH);

  // A beat is kept or dropped as decided together with its s_axis_tready, so
  // a flag clear in between cannot turn a dropped beat into an uncredited one.
  always @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      discard       <= 1'b0;
      in_chunk      <= 1'b0;
      beat          <= 9'd0;
    end else begin
      s_axis_tready <= discard_next | (credit & (in_chunk_next | start_trusted));
      discard       <= discard_next;
      in_chunk      <= in_chunk_next;
      if (take) beat <= chunk_end ? 9'd0 : beat + 9'd1;
    end
  end

  // Core reset leaves the mid-packet flag alone, so a fragment cut by the
  // reset is dropped up to its tlast once the reset ends.
  always @(posedge clk) mid_packet <= mid_packet_next;

  // Half of the next chunk
  always @(posedge clk) if (!in_chunk_next) chunk_half <= load_half;

  // Event pulses
  always @(posedge clk) begin
    if (rst) begin
      chunk_start <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      chunk_start <= first_beat;
      tlast_error <= take & (s_axis_tlast ^ at_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Holding buffer
  // ---------------------------------------------------------------------------

  reg        write_pointer;
  reg        read_pointer;
  wire       entry_0_clk;
  wire       entry_1_clk;
  reg [74:0] entry_0;
  reg [74:0] entry_1;

  wire [74:0] incoming = {chunk_end, chunk_half, beat, s_axis_tdata};

  mxu_clock_gate u_gate_entry_0 (
    .clk         (clk),
    .enable      (take & ~write_pointer),
    .test_enable (scan_enable),
    .scan_enable (scan_enable),
    .gated_clk   (entry_0_clk)
  );

  mxu_clock_gate u_gate_entry_1 (
    .clk         (clk),
    .enable      (take & write_pointer),
    .test_enable (scan_enable),
    .scan_enable (scan_enable),
    .gated_clk   (entry_1_clk)
  );

  always @(posedge entry_0_clk) entry_0 <= incoming;
  always @(posedge entry_1_clk) entry_1 <= incoming;

  wire [74:0] head = read_pointer ? entry_1 : entry_0;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fifo_count    <= 2'd0;
    end else begin
      if (take) write_pointer <= ~write_pointer;
      if (pop)  read_pointer  <= ~read_pointer;
      fifo_count <= fifo_count_next;
    end
  end

  // Head fields
  wire        head_valid = (fifo_count != 2'd0);
  wire        head_last  = head[74];
  wire        head_half  = head[73];
  wire [8:0]  head_beat  = head[72:64];
  wire [63:0] head_data  = head[63:0];

  wire head_is_b      = head_beat[8];
  wire head_upper     = ~head_is_b & head_beat[0];
  wire head_completes = head_is_b | head_beat[0];
  wire head_even_last = ~head_completes & head_last;

  // ---------------------------------------------------------------------------
  // Split into terms
  // ---------------------------------------------------------------------------

  wire [15:0] even_high, even_middle, even_low;
  wire [15:0] odd_high,  odd_middle,  odd_low;

  mxu_split u_split_even (
    .in_value   (head_data[31:0]),
    .out_high   (even_high),
    .out_middle (even_middle),
    .out_low    (even_low)
  );

  mxu_split u_split_odd (
    .in_value   (head_data[63:32]),
    .out_high   (odd_high),
    .out_middle (odd_middle),
    .out_low    (odd_low)
  );

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------

  reg        word_valid;
  reg        word_is_b;
  reg  [6:0] word_index;
  reg        word_half;
  reg        word_last;

  wire write_fire = word_valid & (word_is_b ? b_wr_ready : a_wr_ready);
  wire word_free  = ~word_valid | write_fire;

  // A chunk that ends on an even A beat leaves half a word, which is dropped.
  // Its pop waits for an empty word register so that its chunk_loaded pulse
  // never merges with the previous chunk's last write.
  assign pop = head_valid & (head_even_last ? ~word_valid : word_free);

  wire lower_clk;
  wire upper_clk;

  // The even A beat or the B beat fills the lower half, the odd A beat the upper
  mxu_clock_gate u_gate_lower (
    .clk         (clk),
    .enable      (pop & ~head_upper),
    .test_enable (scan_enable),
    .scan_enable (scan_enable),
    .gated_clk   (lower_clk)
  );

  mxu_clock_gate u_gate_upper (
    .clk         (clk),
    .enable      (pop & head_upper),
    .test_enable (scan_enable),
    .scan_enable (scan_enable),
    .gated_clk   (upper_clk)
  );

  reg [31:0] lower_high, lower_middle, lower_low;
  reg [31:0] upper_high, upper_middle, upper_low;

  always @(posedge lower_clk) begin
    lower_high   <= {odd_high,   even_high};
    lower_middle <= {odd_middle, even_middle};
    lower_low    <= {odd_low,    even_low};
  end

  always @(posedge upper_clk) begin
    upper_high   <= {odd_high,   even_high};
    upper_middle <= {odd_middle, even_middle};
    upper_low    <= {odd_low,    even_low};
  end

  always @(posedge clk) begin
    if (pop & head_completes) begin
      word_is_b  <= head_is_b;
      word_index <= head_is_b ? head_beat[6:0] : head_beat[7:1];
      word_half  <= head_half;
      word_last  <= head_last;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      word_valid   <= 1'b0;
      chunk_loaded <= 1'b0;
    end else begin
      if (pop)             word_valid <= head_completes;
      else if (write_fire) word_valid <= 1'b0;
      chunk_loaded <= (write_fire & word_last) | (pop & head_even_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Write ports
  // ---------------------------------------------------------------------------

  assign a_wr_valid  = word_valid & ~word_is_b;
  assign a_wr_addr   = {word_half, word_index};
  assign a_wr_high   = {upper_high,   lower_high};
  assign a_wr_middle = {upper_middle, lower_middle};
  assign a_wr_low    = {upper_low,    lower_low};

  assign b_wr_valid  = word_valid & word_is_b;
  assign b_wr_addr   = {word_half, word_index};
  assign b_wr_high   = lower_high;
  assign b_wr_middle = lower_middle;
  assign b_wr_low    = lower_low;

endmodule

module marker_lock (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [158:0] window,
  input  wire [15:0]  spacing,
  input  wire [3:0]   misses,
  output reg  [4:0]   slip,
  output wire [5:0]   side,
  output reg          locked
);

  localparam [59:0] MARKER_PATTERN = 60'hA5F3C960E1B4D27;

  localparam [1:0] SEARCH = 2'd0;
  localparam [1:0] CANDIDATE = 2'd1;
  localparam [1:0] LOCKED = 2'd2;

  integer offset;
  integer group;
  integer bit_index;

  reg [99:0] match;
  reg        found;
  reg [4:0]  found_slip;
  reg [2:0]  found_group;
  reg [1:0]  state;
  reg [2:0]  cw_offset;
  reg [5:0]  word_count;
  reg [15:0] codeword_count;
  reg [3:0]  miss_count;
  reg [19:0] slip_select;
  reg        codeword_start;
  reg        count_reached;

  reg [4:0]  group_any;
  reg [24:0] group_first;
  reg [2:0]  first_group;
  reg [4:0]  group_hit;
  reg [1:0]  next_state;

  // pattern compare at every offset
  always @(posedge clk) begin
    for (offset = 0; offset < 100; offset = offset + 1) begin
      match[offset] <= window[offset +: 60] == MARKER_PATTERN;
    end
  end

  // earliest match, encoded as group of 20 bits and slip within it
  always @* begin
    for (group = 0; group < 5; group = group + 1) begin
      group_any[group] = |match[20 * group +: 20];
      group_first[5 * group +: 5] = 5'd0;
      for (bit_index = 19; bit_index >= 0; bit_index = bit_index - 1) begin
        if (match[20 * group + bit_index]) begin
          group_first[5 * group +: 5] = bit_index[4:0];
        end
      end
    end
    first_group = 3'd0;
    for (group = 4; group >= 0; group = group - 1) begin
      if (group_any[group]) begin
        first_group = group[2:0];
      end
    end
  end

  always @(posedge clk) begin
    found <= |group_any;
    found_slip <= group_first[5 * first_group +: 5];
    found_group <= first_group;
  end

  // The window, the compare and found hold no reset, so for four edges after
  // a receive reset found can describe words taken in the reset. fresh[3]
  // rises once found comes from a window of words taken after it.
  reg  [3:0] fresh;
  wire       found_fresh;

  always @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 4'd0;
    end else begin
      fresh <= {fresh[2:0], 1'b1};
    end
  end

  assign found_fresh = found && fresh[3];

  // position bookkeeping, one window behind the compare
  wire marker_due = codeword_start && count_reached;
  wire [4:0] miss_limit = misses == 4'd0 ? 5'd1 : {1'b0, misses};
  wire miss_final = {1'b0, miss_count} + 5'd1 >= miss_limit;

  // pattern at the due position, through a one-hot copy of the slip
  always @* begin
    for (group = 0; group < 5; group = group + 1) begin
      group_hit[group] = |(match[20 * group +: 20] & slip_select) && cw_offset == group[2:0];
    end
  end

  wire marker_seen = |group_hit;

  // codewords are 54.4 words long, so the next start is 54 or 55 words on
  wire [2:0] next_offset = cw_offset <= 3'd2 ? cw_offset + 3'd2 : cw_offset - 3'd3;
  wire [5:0] next_gap = cw_offset <= 3'd2 ? 6'd53 : 6'd54;

  // a search result arrives a cycle after the due check of its window
  wire [2:0] found_next_offset = found_group <= 3'd2 ? found_group + 3'd2 : found_group - 3'd3;
  wire [5:0] found_next_gap = found_group <= 3'd2 ? 6'd52 : 6'd53;

  always @* begin
    next_state = state;
    if (spacing == 16'd0) begin
      next_state = SEARCH;
    end else if (state == SEARCH) begin
      if (found_fresh) begin
        next_state = CANDIDATE;
      end
    end else if (marker_due) begin
      if (marker_seen) begin
        next_state = LOCKED;
      end else if (state == CANDIDATE || miss_final) begin
        next_state = SEARCH;
      end
    end
  end

  // locked is a registered copy of the state for the lock synchronizer
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      locked <= 1'b0;
    end else begin
      state <= next_state;
      locked <= next_state == LOCKED;
    end
  end

  // codeword starts are at least 52 words apart, so the start flag and the
  // spacing compare are registered a word ahead, off the lock decision
  always @(posedge clk) begin
    if (!rst_n) begin
      codeword_start <= 1'b0;
    end else begin
      codeword_start <= state != SEARCH && next_state != SEARCH && word_count == 6'd1;
    end
  end

  // a new spacing applies to the marker being waited for, so one loaded
  // just after a reset also applies to the first candidate
  always @(posedge clk) begin
    count_reached <= codeword_count >= spacing;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slip <= 5'd0;
      slip_select <= 20'd1;
      cw_offset <= 3'd0;
      word_count <= 6'd0;
      codeword_count <= 16'd0;
    end else if (state == SEARCH) begin
      if (found_fresh) begin
        slip <= found_slip;
        slip_select <= 20'd1 << found_slip;
        cw_offset <= found_next_offset;
        word_count <= found_next_gap;
        codeword_count <= 16'd1;
      end
    end else if (codeword_start) begin
      cw_offset <= next_offset;
      word_count <= next_gap;
      if (marker_due) begin
        codeword_count <= 16'd1;
      end else begin
        codeword_count <= codeword_count + 16'd1;
      end
    end else begin
      word_count <= word_count - 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      miss_count <= 4'd0;
    end else if (state != LOCKED || (marker_due && marker_seen)) begin
      miss_count <= 4'd0;
    end else if (marker_due) begin
      miss_count <= miss_count + 4'd1;
    end
  end

  // sideband of the window checked in this cycle
  wire word_valid = next_state == LOCKED;

  assign side[0] = word_valid;
  assign side[1] = word_valid && marker_due && marker_seen;
  assign side[2] = word_valid && codeword_start;
  assign side[5:3] = word_valid && codeword_start ? cw_offset : 3'd0;

endmodule

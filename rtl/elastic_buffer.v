module elastic_buffer #(
  parameter EB_DEPTH = 8
) (
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire [99:0]  wr_data,
  input  wire [5:0]   wr_side,
  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         scan_enable,
  output reg  [99:0]  rd_data,
  output reg  [5:0]   rd_side,
  output reg          rd_reading,
  output reg          rd_overflow,
  output reg          rd_underflow
);

  localparam WORD_WIDTH = 106;
  localparam integer FIRST = 16 - EB_DEPTH;
  localparam integer LAST = 15 + EB_DEPTH;
  localparam integer START = EB_DEPTH / 2 - 1;
  localparam integer HIGHEST = EB_DEPTH - 3;
  localparam [4:0] FIRST_INDEX = FIRST[4:0];
  localparam [4:0] LAST_INDEX = LAST[4:0];
  localparam [4:0] FIRST_POINTER = FIRST_INDEX ^ (FIRST_INDEX >> 1);
  localparam [4:0] START_FILL = START[4:0];
  localparam [4:0] HIGHEST_FILL = HIGHEST[4:0];

  genvar i;

  // write pointer
  reg                 writing;
  reg  [4:0]          write_index;
  reg  [4:0]          write_pointer;
  reg  [EB_DEPTH-1:0] write_slot;
  wire                write_now;
  wire [4:0]          write_index_next;
  wire [4:0]          write_pointer_next;

  assign write_now = wr_rst_n & writing;
  assign write_index_next = (write_index == LAST_INDEX) ? FIRST_INDEX : write_index + 5'd1;
  assign write_pointer_next = write_index_next ^ (write_index_next >> 1);

  // writer_settled, which the read side takes as the write side's reset,
  // rises two edges after the reset ends
  reg writer_settled;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      writing <= 1'b0;
      writer_settled <= 1'b0;
    end else begin
      writing <= 1'b1;
      writer_settled <= writing;
    end
  end

  // The pointer returns to its first code at the second consecutive edge of
  // a write reset, two edges or more before writer_settled rises, so the
  // read side sees the jump while it still sees the reset. A reset of one
  // edge, which the read side may not see, leaves the pointer where it is.
  always @(posedge wr_clk) begin
    if (!wr_rst_n && !writing) begin
      write_index <= FIRST_INDEX;
      write_pointer <= FIRST_POINTER;
      write_slot <= {{(EB_DEPTH-1){1'b0}}, 1'b1};
    end else if (write_now) begin
      write_index <= write_index_next;
      write_pointer <= write_pointer_next;
      write_slot <= {write_slot[EB_DEPTH-2:0], write_slot[EB_DEPTH-1]};
    end
  end

  // entries
  wire [WORD_WIDTH-1:0]          write_word;
  wire [EB_DEPTH*WORD_WIDTH-1:0] entry_words;

  assign write_word = {wr_side, wr_data};

  generate
    for (i = 0; i < EB_DEPTH; i = i + 1) begin : g_entry
      wire                  entry_clock;
      reg  [WORD_WIDTH-1:0] word;

      clock_gate u_gate (
        .clk_in(wr_clk),
        .enable(write_now & write_slot[i]),
        .scan_enable(scan_enable),
        .clk_out(entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= write_word;
      end

      assign entry_words[i*WORD_WIDTH +: WORD_WIDTH] = word;
    end
  endgenerate

  // into the read clock
  wire [4:0] pointer_seen;
  wire       writer_running;

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
      sync_bit u_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .data_in(write_pointer[i]),
        .data_out(pointer_seen[i])
      );
    end
  endgenerate

  sync_bit u_writer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .data_in(writer_settled),
    .data_out(writer_running)
  );

  // synchronized fill
  // The fill is counted from the Gray steps seen at the synchronizer, at most
  // two per cycle and one changed bit each, to keep the pointer decode and the
  // subtraction out of the read decision.
  reg  [4:0] pointer_before;
  reg  [3:0] fill_before;
  wire [4:0] pointer_change;
  wire [1:0] steps;
  wire [4:0] fill;

  assign pointer_change = pointer_seen ^ pointer_before;
  assign steps[0] = ^pointer_change;
  assign steps[1] = (|pointer_change) & ~steps[0];
  assign fill = {1'b0, fill_before} + {3'd0, steps};

  // read control
  reg                 aligned;
  reg                 valid_before;
  reg  [EB_DEPTH-1:0] read_slot;
  wire [EB_DEPTH-1:0] slot_seen;
  wire                fill_in_range;
  wire                fill_empty;
  wire                valid_fall;
  wire                keep_reading;
  wire                start_reading;
  wire                read_now;
  wire                realign;

  generate
    for (i = 0; i < EB_DEPTH; i = i + 1) begin : g_slot_seen
      localparam integer LOW = FIRST + i;
      localparam integer HIGH = FIRST + i + EB_DEPTH;
      localparam [4:0] LOW_POINTER = LOW[4:0] ^ (LOW[4:0] >> 1);
      localparam [4:0] HIGH_POINTER = HIGH[4:0] ^ (HIGH[4:0] >> 1);

      assign slot_seen[i] = (pointer_seen == LOW_POINTER) | (pointer_seen == HIGH_POINTER);
    end
  endgenerate

  assign fill_in_range = (fill != 5'd0) & (fill <= HIGHEST_FILL);
  assign fill_empty = fill == 5'd0;
  assign valid_fall = valid_before & ~rd_side[0];
  assign keep_reading = rd_reading & fill_in_range & ~valid_fall;
  assign start_reading = aligned & ~rd_reading & (fill >= START_FILL) & (fill <= HIGHEST_FILL);
  assign read_now = writer_running & (keep_reading | start_reading);
  assign realign = ~writer_running | ~aligned | (rd_reading & ~keep_reading);

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      aligned <= 1'b0;
      pointer_before <= 5'd0;
      fill_before <= 4'd0;
      read_slot <= {{(EB_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      aligned <= writer_running;
      pointer_before <= pointer_seen;
      if (realign) begin
        fill_before <= 4'd0;
        read_slot <= slot_seen;
      end else if (read_now) begin
        fill_before <= fill[3:0] - 4'd1;
        read_slot <= {read_slot[EB_DEPTH-2:0], read_slot[EB_DEPTH-1]};
      end else begin
        fill_before <= fill[3:0];
      end
    end
  end

  // read mux
  reg [WORD_WIDTH-1:0] word_read;
  integer k;

  always @(*) begin
    word_read = {WORD_WIDTH{1'b0}};
    for (k = 0; k < EB_DEPTH; k = k + 1) begin
      word_read = word_read | (entry_words[k*WORD_WIDTH +: WORD_WIDTH] & {WORD_WIDTH{read_slot[k]}});
    end
  end

  // read register
  wire read_clock;

  clock_gate u_read_gate (
    .clk_in(rd_clk),
    .enable(read_now),
    .scan_enable(scan_enable),
    .clk_out(read_clock)
  );

  always @(posedge read_clock) begin
    rd_data <= word_read[99:0];
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_side <= 6'd0;
      rd_reading <= 1'b0;
      rd_overflow <= 1'b0;
      rd_underflow <= 1'b0;
      valid_before <= 1'b0;
    end else begin
      rd_side <= read_now ? word_read[105:100] : 6'd0;
      rd_reading <= read_now;
      rd_overflow <= writer_running & rd_reading & ~fill_in_range & ~fill_empty;
      rd_underflow <= writer_running & rd_reading & fill_empty;
      valid_before <= rd_side[0];
    end
  end

`ifndef SYNTHESIS
  wire [4:0] pointer_step;
  wire [2:0] bits_changed;

  assign pointer_step = write_pointer ^ write_pointer_next;
  assign bits_changed = {2'd0, pointer_change[0]} + {2'd0, pointer_change[1]} + {2'd0, pointer_change[2]} + {2'd0, pointer_change[3]} + {2'd0, pointer_change[4]};

  // Every flop starts random in a netlist or a randomized model, so each
  // check waits until its side has been through a reset.
  reg write_side_reset = 1'b0;
  reg read_side_reset = 1'b0;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_side_reset <= 1'b1;
    end
    if (write_now && write_side_reset) begin
      assert (pointer_step != 5'd0 && (pointer_step & (pointer_step - 5'd1)) == 5'd0);
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_side_reset <= 1'b1;
    end
    if (rd_rst_n && writer_running && aligned && read_side_reset && write_side_reset) begin
      assert (bits_changed <= 3'd2);
    end
  end
`endif

endmodule

module histogram_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        result_valid,
  input  wire [4:0]  result_degree,
  input  wire        result_uncorrectable,
  input  wire [23:0] slot_length,
  input  wire        read_request,
  input  wire [7:0]  read_address,
  output reg         read_done,
  output reg  [63:0] read_data,
  output reg  [3:0]  slot,
  output reg  [31:0] codeword_count,
  output reg         clearing
);

  reg  [7:0]  clear_address;
  reg  [23:0] slot_count;
  reg  [15:0] stale_bins;
  reg  [15:0] prior_bins;
  reg  [3:0]  prior_slot;
  wire        clear_prior;
  wire [15:0] clear_mask;
  wire [3:0]  clear_slot;
  reg  [3:0]  clear_bin;
  wire [63:0] queue_entries;
  reg  [2:0]  queue_head;
  reg  [2:0]  queue_tail;
  reg  [3:0]  queue_fill;
  reg         read_pending;
  reg  [7:0]  read_target;
  reg         ram_enable;
  reg         ram_write;
  reg  [7:0]  ram_address;
  reg  [63:0] ram_write_data;
  wire [63:0] ram_read_data;
  reg         lookup_update;
  reg         lookup_read;
  reg         increment_update;
  reg         return_read;
  reg  [7:0]  return_address;
  reg         return_stale;
  reg         forward;
  integer     index;

  // slot of an arriving result
  wire        advance;
  wire [3:0]  result_slot;
  wire        binned;
  wire [3:0]  result_bin;
  wire        enqueue;

  assign advance = (slot_length != 24'd0) && (slot_count >= slot_length);
  assign result_slot = advance ? slot + 4'd1 : slot;
  assign binned = result_valid && (result_uncorrectable || (result_degree != 5'd0));
  assign result_bin = result_uncorrectable ? 4'd0 : result_degree[3:0];
  assign enqueue = binned && !queue_fill[3];

  // port schedule for the next cycle
  wire port_free;
  wire pipeline_empty;
  wire start_read;
  wire start_update;
  wire start_clear;

  assign port_free = !clearing && !increment_update && !lookup_read;
  assign pipeline_empty = !lookup_update && !increment_update;
  assign start_read = port_free && pipeline_empty && read_pending;
  assign start_update = port_free && !start_read && (queue_fill != 4'd0);
  assign start_clear = port_free && pipeline_empty && !read_pending && (queue_fill == 4'd0) && ((stale_bins | prior_bins) != 16'd0);

  // The previous slot's clearing writes still due are kept
  // in prior_bins when the slot advances, and are made first.
  // Each advance after the first needs a result counted after
  // the advance before it, and results are at least 54 cycles
  // apart, so three advances span at least 55 cycles, in which
  // the 16 writes of the oldest slot are made.
  assign clear_prior = (prior_bins != 16'd0);
  assign clear_mask = clear_prior ? prior_bins : stale_bins;
  assign clear_slot = clear_prior ? prior_slot : slot;

  always @(*) begin
    clear_bin = 4'd0;
    for (index = 15; index >= 0; index = index - 1) begin
      if (clear_mask[index]) begin
        clear_bin = index[3:0];
      end
    end
  end

  // bypass and increment
  // the selects come from registers, so only the 64-bit AND-OR follows the
  // macro's read data ahead of the incrementer
  wire        lookup_stale;
  wire        select_memory;
  wire [63:0] counter_value;
  wire [63:0] counter_next;

  // a counter is stale when its slot has advanced and its clearing write has
  // not been made, in the current slot or the previous one; an advance at the
  // end of the lookup makes the whole new slot stale. A bit cleared at that
  // edge belongs to another bin or to a forwarded update.
  assign lookup_stale = ((ram_address[7:4] == slot) && stale_bins[ram_address[3:0]])
                     || ((ram_address[7:4] == prior_slot) && prior_bins[ram_address[3:0]])
                     || (advance && (ram_address[7:4] == slot + 4'd1));
  assign select_memory = !forward && !return_stale;
  assign counter_value = (ram_read_data & {64{select_memory}}) | (ram_write_data & {64{forward}});

  counter_increment u_increment (
    .value(counter_value),
    .result(counter_next)
  );

  histogram_ram u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // macro command register
  always @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
      lookup_update <= 1'b0;
      lookup_read <= 1'b0;
      increment_update <= 1'b0;
      return_read <= 1'b0;
      return_address <= 8'd0;
      return_stale <= 1'b0;
      forward <= 1'b0;
    end else begin
      ram_enable <= clearing || increment_update || start_read || start_update || start_clear;
      ram_write <= clearing || increment_update || start_clear;
      if (clearing) begin
        ram_address <= clear_address;
      end else if (increment_update) begin
        ram_address <= return_address;
      end else if (start_read) begin
        ram_address <= read_target;
      end else if (start_update) begin
        ram_address <= queue_entries[8*queue_head +: 8];
      end else if (start_clear) begin
        ram_address <= {clear_slot, clear_bin};
      end
      lookup_update <= start_update;
      lookup_read <= start_read;
      increment_update <= lookup_update;
      return_read <= lookup_read;
      return_address <= ram_address;
      return_stale <= lookup_stale;
      forward <= lookup_update && increment_update && (ram_address == return_address);
    end
  end

  // write data is the increment in the cycle after an update's lookup, else
  // zero for the clearing writes
  always @(posedge clk) begin
    if (!rst_n || !increment_update) begin
      ram_write_data <= 64'd0;
    end else begin
      ram_write_data <= counter_next;
    end
  end

  // register reads
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_target <= 8'd0;
      read_done <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
        read_target <= read_address;
      end else if (start_read) begin
        read_pending <= 1'b0;
      end
      read_done <= return_read;
    end
  end

  // valid in the cycle of read_done only, where the register block takes it
  always @(posedge clk) begin
    read_data <= counter_value;
  end

  // result queue, one clock gate per entry
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : queue_store
      reg  [7:0] stored;
      wire       entry_clock;

      clock_gate u_entry_gate (
        .clk_in(clk),
        .enable(enqueue && (queue_tail == entry)),
        .scan_enable(scan_en),
        .clk_out(entry_clock)
      );

      always @(posedge entry_clock) begin
        stored <= {result_slot, result_bin};
      end

      assign queue_entries[8*entry +: 8] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_fill <= 4'd0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (start_update) begin
        queue_head <= queue_head + 3'd1;
      end
      if (enqueue && !start_update) begin
        queue_fill <= queue_fill + 4'd1;
      end else if (start_update && !enqueue) begin
        queue_fill <= queue_fill - 4'd1;
      end
    end
  end

  // slots and clearing: an update's write or a clearing write of a stale
  // counter makes it current
  wire [15:0] update_bit;
  wire [15:0] clear_bit;
  wire [15:0] stale_written;
  wire [15:0] prior_written;

  assign update_bit = increment_update ? (16'd1 << return_address[3:0]) : 16'd0;
  assign clear_bit = start_clear ? (16'd1 << clear_bin) : 16'd0;
  assign stale_written = stale_bins & ~((return_address[7:4] == slot) ? update_bit : 16'd0) & ~(clear_prior ? 16'd0 : clear_bit);
  assign prior_written = prior_bins & ~((return_address[7:4] == prior_slot) ? update_bit : 16'd0) & ~(clear_prior ? clear_bit : 16'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
      slot <= 4'd0;
      slot_count <= 24'd0;
      stale_bins <= 16'd0;
      prior_bins <= 16'd0;
      prior_slot <= 4'd0;
      codeword_count <= 32'd0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clearing && (clear_address == 8'hff)) begin
        clearing <= 1'b0;
      end
      if (advance) begin
        slot <= slot + 4'd1;
        slot_count <= {23'd0, result_valid};
      end else if (result_valid && (slot_count != 24'hffffff)) begin
        slot_count <= slot_count + 24'd1;
      end
      if (advance) begin
        stale_bins <= 16'hffff;
        prior_bins <= stale_written;
        prior_slot <= slot;
      end else begin
        stale_bins <= stale_written;
        prior_bins <= prior_written;
      end
      if (result_valid) begin
        codeword_count <= codeword_count + 32'd1;
      end
    end
  end

endmodule

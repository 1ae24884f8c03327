// Flush unit of the memtable engine. Entries of the flushing bank arrive on the flush chain with no back-pressure
// and are written into two 64-entry page buffers used in turn; a page is handed to the reader when it is full or
// holds the last entry of a run. The reader streams a page into the output register and a three-entry skid ring
// behind it, issuing a read only while they have room for every read in flight. flush_space tells the banks to
// hold their flush reads while fewer than 24 entries can be written.
module flush_unit
  import memtable_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic check_enable,
  input  logic port_enable,

  input  flush_entry_t flush_in,
  output logic flush_space,
  output logic run_done,

  output logic flush_tvalid,
  input  logic flush_tready,
  output logic [255:0] flush_tdata,
  output logic flush_tlast
);

  localparam int BEAT_BITS = 211;
  localparam int WORD_BITS = BEAT_BITS + 1;
  localparam int PAGE_ENTRIES = 64;
  localparam int SPACE_MARGIN = 24;
  localparam int BUFFERED_BEATS = 4;

  // Page buffer pins, driven from registers
  logic [1:0] page_enable;
  logic [1:0] page_write;
  logic [5:0] page_address [2];
  logic [WORD_BITS-1:0] page_write_data;
  logic [255:0] page_read_data [2];

  sram_64x256 u_page_buffer_0 (
    .clock(clock),
    .chip_enable(page_enable[0]),
    .write_enable(page_write[0]),
    .address(page_address[0]),
    .write_data({{(256 - WORD_BITS){1'b0}}, page_write_data}),
    .read_data(page_read_data[0])
  );

  sram_64x256 u_page_buffer_1 (
    .clock(clock),
    .chip_enable(page_enable[1]),
    .write_enable(page_write[1]),
    .address(page_address[1]),
    .write_data({{(256 - WORD_BITS){1'b0}}, page_write_data}),
    .read_data(page_read_data[1])
  );

  // Writer and reader state
  logic write_page;
  logic [5:0] write_index;
  logic read_page;
  logic [5:0] read_index;
  logic [1:0] page_full;
  logic [6:0] page_count [2];

  logic read_issue;
  logic read_last;
  logic entry_last;
  logic [WORD_BITS-1:0] entry_word;

  // Reads in flight: address at the pins, then data at the macro output
  logic pins_valid;
  logic pins_page;
  logic data_valid;
  logic data_page;

  // Output register and a three-entry skid ring behind it
  logic beat_valid;
  logic [WORD_BITS-1:0] beat_word;
  logic [1:0] ring_count;
  logic [1:0] ring_head;
  logic [1:0] ring_tail;
  logic [WORD_BITS-1:0] ring [3];
  logic pop;
  logic push;
  logic [WORD_BITS-1:0] push_word;
  logic beat_free;
  logic from_ring;
  logic bypass;

  assign entry_last = flush_in.last || write_index == 6'(PAGE_ENTRIES - 1);
  assign entry_word = {flush_in.last, flush_in.first, flush_in.bank, flush_in.opcode, flush_in.locator,
                       flush_in.sequence_number, flush_in.key};
  assign read_issue = page_full[read_page]
                      && 3'(beat_valid) + 3'(ring_count) + 3'(pins_valid) + 3'(data_valid) < 3'(BUFFERED_BEATS);
  assign read_last = 7'(read_index) + 7'd1 == page_count[read_page];

  // Page state
  always_ff @(posedge clock) begin
    if (reset) begin
      write_page <= 1'b0;
      write_index <= '0;
      read_page <= 1'b0;
      read_index <= '0;
      page_full <= '0;
    end else begin
      if (flush_in.valid) begin
        if (entry_last) begin
          page_full[write_page] <= 1'b1;
          write_page <= !write_page;
          write_index <= '0;
        end else begin
          write_index <= write_index + 6'd1;
        end
      end
      if (read_issue) begin
        if (read_last) begin
          page_full[read_page] <= 1'b0;
          read_page <= !read_page;
          read_index <= '0;
        end else begin
          read_index <= read_index + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (flush_in.valid && entry_last) begin
      page_count[write_page] <= 7'(write_index) + 7'd1;
    end
  end

  // Pin registers; the writer and the reader never own the same page
  always_ff @(posedge clock) begin
    if (reset) begin
      page_enable <= '0;
      page_write <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        page_enable[p] <= (flush_in.valid && write_page == 1'(p)) || (read_issue && read_page == 1'(p));
        page_write[p] <= flush_in.valid && write_page == 1'(p);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      if (flush_in.valid && write_page == 1'(p)) begin
        page_address[p] <= write_index;
      end else if (read_issue && read_page == 1'(p)) begin
        page_address[p] <= read_index;
      end
    end
    if (flush_in.valid) begin
      page_write_data <= entry_word;
    end
  end

  // Read pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      pins_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      pins_valid <= read_issue;
      data_valid <= pins_valid;
    end
  end

  always_ff @(posedge clock) begin
    pins_page <= read_page;
    data_page <= pins_page;
  end

  // Skid ring. A read is written at the tail in any case; it counts there only when the output register does not
  // take it at once. The next state is worked out for both outcomes of the handshake, and flush_tready only
  // picks one, since it arrives late in the cycle.
  logic [1:0] ring_head_next;
  logic [1:0] ring_tail_next;
  logic [1:0] count_if_taken;
  logic [1:0] count_if_held;
  logic [1:0] tail_if_taken;
  logic [1:0] tail_if_held;

  assign pop = flush_tvalid && flush_tready;
  assign push = data_valid;
  assign push_word = page_read_data[data_page][WORD_BITS-1:0];
  assign beat_free = !beat_valid || pop;
  assign from_ring = beat_free && ring_count != 2'd0;
  assign bypass = beat_free && ring_count == 2'd0 && push;
  assign ring_head_next = (ring_head == 2'd2) ? 2'd0 : ring_head + 2'd1;
  assign ring_tail_next = (ring_tail == 2'd2) ? 2'd0 : ring_tail + 2'd1;

  // Taken (or empty): the output register refills from the ring, else straight from the read
  always_comb begin
    if (ring_count != 2'd0) begin
      count_if_taken = ring_count - 2'd1 + 2'(push);
      tail_if_taken = push ? ring_tail_next : ring_tail;
    end else begin
      count_if_taken = '0;
      tail_if_taken = ring_tail;
    end
  end

  // Held: a read goes into the ring
  always_comb begin
    count_if_held = ring_count + 2'(push);
    tail_if_held = push ? ring_tail_next : ring_tail;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      ring_count <= '0;
      ring_head <= '0;
      ring_tail <= '0;
    end else if (beat_free) begin
      beat_valid <= ring_count != 2'd0 || push;
      ring_count <= count_if_taken;
      ring_tail <= tail_if_taken;
      if (ring_count != 2'd0) begin
        ring_head <= ring_head_next;
      end
    end else begin
      ring_count <= count_if_held;
      ring_tail <= tail_if_held;
    end
  end

  // Head entry of the ring; the pointers count 0 to 2
  logic [WORD_BITS-1:0] ring_word;

  always_comb begin
    case (ring_head)
      2'd0: ring_word = ring[0];
      2'd1: ring_word = ring[1];
      default: ring_word = ring[2];
    endcase
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 3; i++) begin
      if (push && ring_tail == 2'(i)) begin
        ring[i] <= push_word;
      end
    end
    if (from_ring) begin
      beat_word <= ring_word;
    end else if (bypass) begin
      beat_word <= push_word;
    end
  end

  // Stream output
  assign flush_tvalid = beat_valid && port_enable;
  assign flush_tdata = {45'd0, beat_word[BEAT_BITS-1:0]};
  assign flush_tlast = beat_valid && beat_word[WORD_BITS-1];

  always_ff @(posedge clock) begin
    if (reset) begin
      run_done <= 1'b0;
    end else begin
      run_done <= pop && flush_tlast;
    end
  end

  // Space for the banks' reads in flight around the flush_space loop
  logic [7:0] writable;

  always_comb begin
    writable = '0;
    if (!page_full[write_page]) begin
      writable = 8'(PAGE_ENTRIES) - 8'(write_index);
    end
    if (!page_full[!write_page]) begin
      writable = writable + 8'(PAGE_ENTRIES);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_space <= 1'b1;
    end else begin
      flush_space <= writable >= 8'(SPACE_MARGIN);
    end
  end

  // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
  // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.

  // Invariants: no entry without a free page, no ring overflow, and a waiting beat stays until it is taken
  logic beat_waiting;

  always_ff @(posedge clock) begin
    beat_waiting <= flush_tvalid && !flush_tready;
  end

  always_ff @(posedge clock) begin
    if (check_enable && !reset) begin
      assert (!(flush_in.valid && page_full[write_page])) else $error("flush entry arrived with no free page");
      assert (!(push && !bypass && ring_count == 2'd3)) else $error("skid ring overflow");
      assert (!(beat_waiting && port_enable && !flush_tvalid)) else $error("flush_tvalid fell before the beat was taken");
      assert (!(beat_valid && !pop && (from_ring || bypass))) else $error("waiting beat overwritten");
    end
  end

endmodule

// Receive elastic buffer of one rail, a ring of checked frames.
module lfs_elastic_buffer #(
  parameter int DEPTH = 4    // 2 to 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,

  // FRAME FROM THE RAIL
  input  logic         write_valid,   // written into the free slot before its CRC is known
  input  logic [15:0]  write_seq,
  input  logic [255:0] write_data,
  input  logic         write_take,    // the frame is kept

  // HEAD AND NEXT TO THE FILTER
  input  logic         pop,
  output logic         head_valid,
  output logic [15:0]  head_seq,
  output logic [255:0] head_data,
  output logic         next_valid,
  output logic [15:0]  next_seq,

  // STATUS
  output logic [15:0]  drops
);

  localparam int WORD_BITS = 16 + 256;
  localparam int SLICE_BITS = 34;
  localparam int SLICES = WORD_BITS / SLICE_BITS;

  logic [WORD_BITS-1:0] slot_word [DEPTH];
  logic [DEPTH-1:0]     head_slot;    // one-hot
  logic [DEPTH-1:0]     after_head_slot;
  logic [DEPTH-1:0]     tail_slot;    // one-hot
  logic [2:0]           count;
  logic                 full;
  logic                 space;
  logic                 push;
  logic                 drop;
  logic [WORD_BITS-1:0] write_word;

  assign write_word = {write_seq, write_data};

  // OCCUPANCY
  // Space is judged from the registered count alone. Crediting the head that leaves in the same cycle put the
  // filter's whole bitmap decision in front of every slot's clock gate enable, which missed the cycle.
  assign full = count == 3'(DEPTH);
  assign space = ~full;
  assign push = write_take & space;
  assign head_valid = count != 3'd0;
  assign after_head_slot = {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      count <= 3'd0;
      head_slot <= DEPTH'(1);
      tail_slot <= DEPTH'(1);
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (pop) begin
        head_slot <= after_head_slot;
      end
      if (push) begin
        tail_slot <= {tail_slot[DEPTH-2:0], tail_slot[DEPTH-1]};
      end
    end
  end

  // SLOTS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
    logic write_slot;

    assign write_slot = write_valid & tail_slot[entry] & space;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic                  gated_clk;
      logic [SLICE_BITS-1:0] slice_word;

      lfs_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_slot),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slice_word <= write_word[slice*SLICE_BITS +: SLICE_BITS];
      end

      assign slot_word[entry][slice*SLICE_BITS +: SLICE_BITS] = slice_word;
    end
  end

  // HEAD AND NEXT
  // head_seq is a register copy of the head slot's sequence, to shorten the filter's compares.
  logic [WORD_BITS-1:0] head_word;
  logic [15:0]          after_head_seq;

  always_comb begin
    head_word = '0;
    after_head_seq = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | (slot_word[entry] & {WORD_BITS{head_slot[entry]}});
      after_head_seq = after_head_seq | (slot_word[entry][WORD_BITS-1 -: 16] & {16{after_head_slot[entry]}});
    end
  end

  assign head_data = head_word[255:0];
  assign next_valid = (count >= 3'd2) | write_valid;
  assign next_seq = (count >= 3'd2) ? after_head_seq : write_seq;

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head_seq <= next_seq;
    end
  end

  // DROPS
  assign drop = write_take & ~space;

  logic drop_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
    end
  end

  lfs_counter u_drops (
    .clk      (clk),
    .reset    (reset),
    .event_in (drop_event),
    .count    (drops)
  );

  // CHECKS
  a_pop_needs_head: assert property (@(posedge clk) disable iff (reset) !pop || head_valid);
  a_count_in_range: assert property (@(posedge clk) disable iff (reset) count <= 3'(DEPTH));

endmodule

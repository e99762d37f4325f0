// Ordered list of the open gaps above the cumulative acknowledgment.
module lfs_gap_list #(
  parameter int ENTRIES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  input  logic        shrink,         // the first sequence of the oldest gap has arrived
  input  logic        append,
  input  logic [15:0] append_first,
  input  logic [15:0] append_end,     // the delivered word after the gap

  output logic        open,
  output logic        oldest_last,    // the oldest gap has one sequence left
  output logic [15:0] oldest_first,
  output logic        second_valid,
  output logic [15:0] second_first
);

  // A gap is held as its first sequence and the sequence just after it.
  logic [15:0]        first [ENTRIES];
  logic [15:0]        gap_end [ENTRIES];
  logic [ENTRIES-1:0] oldest_slot;    // one-hot
  logic [ENTRIES-1:0] second_slot;
  logic [ENTRIES-1:0] free_slot;      // one-hot, next slot to append
  logic [ENTRIES-1:0] newest_slot;
  logic [3:0]         used;
  logic [15:0]        oldest_end;
  logic [15:0]        oldest_next;
  logic               full;
  logic               remove;
  logic               add;
  logic               merge;

  // OLDEST AND SECOND
  assign second_slot = {oldest_slot[ENTRIES-2:0], oldest_slot[ENTRIES-1]};
  assign newest_slot = {free_slot[0], free_slot[ENTRIES-1:1]};

  always_comb begin
    oldest_first = '0;
    oldest_end = '0;
    second_first = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_first = oldest_first | (first[entry] & {16{oldest_slot[entry]}});
      oldest_end = oldest_end | (gap_end[entry] & {16{oldest_slot[entry]}});
      second_first = second_first | (first[entry] & {16{second_slot[entry]}});
    end
  end

  assign oldest_next = oldest_first + 16'd1;
  assign open = used != 4'd0;
  assign full = used == 4'(ENTRIES);
  assign second_valid = used >= 4'd2;
  assign oldest_last = oldest_next == oldest_end;
  assign remove = shrink & oldest_last;

  // A new gap that finds the list full joins the newest gap, together with the
  // words delivered between them. Their bits are set, so they are not delivered
  // again, and the gap scan or their copies close them.
  assign add = append & (~full | remove);
  assign merge = append & full & ~remove;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      used <= 4'd0;
      oldest_slot <= ENTRIES'(1);
      free_slot <= ENTRIES'(1);
    end else begin
      used <= used + 4'(add) - 4'(remove);
      if (remove) begin
        oldest_slot <= second_slot;
      end
      if (add) begin
        free_slot <= {free_slot[ENTRIES-2:0], free_slot[ENTRIES-1]};
      end
    end
  end

  // ENTRIES
  // With the list full, an append in the cycle of a removal reuses the slot being removed.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (add && free_slot[entry]) begin
        first[entry] <= append_first;
        gap_end[entry] <= append_end;
      end else if (merge && newest_slot[entry]) begin
        gap_end[entry] <= append_end;
      end else if (shrink && !oldest_last && oldest_slot[entry]) begin
        first[entry] <= oldest_next;
      end
    end
  end

  // CHECKS
  a_merge_apart_from_oldest: assert property (@(posedge clk) disable iff (reset || clear)
    !merge || ((newest_slot & oldest_slot) == '0));
  a_shrink_needs_gap: assert property (@(posedge clk) disable iff (reset || clear) !shrink || open);
  a_append_not_empty: assert property (@(posedge clk) disable iff (reset || clear)
    !append || append_end != append_first);
  a_gap_below_window: assert property (@(posedge clk) disable iff (reset || clear)
    !open || (16'(oldest_end - oldest_first) <= 16'd2047));

endmodule

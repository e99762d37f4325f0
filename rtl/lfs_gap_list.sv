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
  input  logic [10:0] append_count,
  input  logic [10:0] merge_count,    // length of the newest gap when the new one joins it

  output logic        open,
  output logic        oldest_last,    // the oldest gap has one sequence left
  output logic [15:0] oldest_first,
  output logic        second_valid,
  output logic [15:0] second_first,
  output logic [15:0] newest_first
);

  logic [15:0]        first [ENTRIES];
  logic [10:0]        count [ENTRIES];
  logic [ENTRIES-1:0] oldest_slot;    // one-hot
  logic [ENTRIES-1:0] second_slot;
  logic [ENTRIES-1:0] free_slot;      // one-hot, next slot to append
  logic [ENTRIES-1:0] newest_slot;
  logic [3:0]         used;
  logic [10:0]        oldest_count;
  logic               full;
  logic               remove;
  logic               add;
  logic               merge;

  // OLDEST AND SECOND
  assign second_slot = {oldest_slot[ENTRIES-2:0], oldest_slot[ENTRIES-1]};
  assign newest_slot = {free_slot[0], free_slot[ENTRIES-1:1]};

  always_comb begin
    oldest_first = '0;
    oldest_count = '0;
    second_first = '0;
    newest_first = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_first = oldest_first | (first[entry] & {16{oldest_slot[entry]}});
      oldest_count = oldest_count | (count[entry] & {11{oldest_slot[entry]}});
      second_first = second_first | (first[entry] & {16{second_slot[entry]}});
      newest_first = newest_first | (first[entry] & {16{newest_slot[entry]}});
    end
  end

  assign open = used != 4'd0;
  assign full = used == 4'(ENTRIES);
  assign second_valid = used >= 4'd2;
  assign oldest_last = oldest_count == 11'd1;
  assign remove = shrink & oldest_last;

  // A new gap that finds the list full joins the newest gap, together with the
  // words delivered between them. Their bits are set, so they are not delivered
  // again, and cum waits until their copies arrive while that gap is the oldest.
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
        count[entry] <= append_count;
      end else if (merge && newest_slot[entry]) begin
        count[entry] <= merge_count;
      end else if (shrink && !oldest_last && oldest_slot[entry]) begin
        first[entry] <= first[entry] + 16'd1;
        count[entry] <= count[entry] - 11'd1;
      end
    end
  end

  // CHECKS
  a_merge_apart_from_oldest: assert property (@(posedge clk) disable iff (reset || clear)
    merge |-> (newest_slot & oldest_slot) == '0);
  a_shrink_needs_gap: assert property (@(posedge clk) disable iff (reset || clear) shrink |-> open);
  a_append_not_empty: assert property (@(posedge clk) disable iff (reset || clear) append |-> append_count != 11'd0);

endmodule

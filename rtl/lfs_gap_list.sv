// Ordered list of the open gaps above the cumulative acknowledgment.
module lfs_gap_list #(
  parameter int ENTRIES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  // HEADS
  input  logic [15:0] head_seq_a,
  input  logic [15:0] head_seq_b,
  output logic        head_first_a,   // the head is the first sequence of an open gap
  output logic        head_first_b,

  // UPDATES, one shrink at most
  input  logic        shrink_a,       // the gap that starts at head A shrinks
  input  logic        shrink_b,
  input  logic        shrink_oldest,
  input  logic        append,
  input  logic [15:0] append_first,
  input  logic [15:0] append_end,     // the delivered word after the gap

  output logic        open,
  output logic        oldest_last,    // the oldest gap has one sequence left
  output logic [15:0] oldest_first,
  output logic        second_valid,
  output logic [15:0] second_first
);

  // A gap is held as its first sequence and the sequence just after it. Entry 0 is
  // the oldest and the entries stay packed, so a closed gap frees its entry at once.
  logic [ENTRIES-1:0]       valid;          // thermometer
  logic [ENTRIES-1:0][15:0] first;
  logic [ENTRIES-1:0][15:0] gap_end;
  logic [ENTRIES-1:0]       last;           // one sequence left
  logic [ENTRIES-1:0]       match_a;
  logic [ENTRIES-1:0]       match_b;
  logic [ENTRIES-1:0]       below_a;        // head A closes this entry or one below it
  logic [ENTRIES-1:0]       below_b;
  logic [ENTRIES-1:0]       step;
  logic [ENTRIES-1:0]       moved;          // the entry takes the one above it
  logic [ENTRIES-1:0]       newest;
  logic [ENTRIES-1:0]       free;           // lowest free entry
  logic [ENTRIES-1:0]       add_at;
  logic                     full;
  logic                     removing;
  logic                     merge;

  // OUTPUTS
  assign head_first_a = |match_a;
  assign head_first_b = |match_b;
  assign open = valid[0];
  assign oldest_last = last[0];
  assign oldest_first = first[0];
  assign second_valid = valid[1];
  assign second_first = first[1];

  // MATCHES
  // Every decode that the late shrink bits select is formed from registers, so a
  // shrink passes an AND-OR and a mux on its way to the entries.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign last[entry] = 16'(first[entry] + 16'd1) == gap_end[entry];
    assign match_a[entry] = valid[entry] & head_seq_a == first[entry];
    assign match_b[entry] = valid[entry] & head_seq_b == first[entry];
    assign below_a[entry] = |(match_a[entry:0] & last[entry:0]);
    assign below_b[entry] = |(match_b[entry:0] & last[entry:0]);
    assign step[entry] = ~last[entry] & ((shrink_a & match_a[entry]) | (shrink_b & match_b[entry])
                                         | (shrink_oldest & entry == 0));
    assign moved[entry] = (shrink_a & below_a[entry]) | (shrink_b & below_b[entry]) | (shrink_oldest & last[0]);
    if (entry == ENTRIES - 1) begin : g_top
      assign newest[entry] = valid[entry];
    end else begin : g_below
      assign newest[entry] = valid[entry] & ~valid[entry+1];
    end
    if (entry == 0) begin : g_bottom
      assign free[entry] = ~valid[entry];
    end else begin : g_above
      assign free[entry] = ~valid[entry] & valid[entry-1];
    end
  end

  // A new gap that finds the list full joins the newest gap, together with the
  // words delivered between them. Their bits are set, so they are not delivered
  // again, and the gap scan or their copies close them. A removal packs the list
  // down by one, so a gap added in its cycle goes into the newest entry.
  assign full = valid[ENTRIES-1];
  assign removing = moved[ENTRIES-1];
  assign add_at = {ENTRIES{append}} & (removing ? newest : free);
  assign merge = append & full & ~removing;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else begin
      valid <= (removing ? {1'b0, valid[ENTRIES-1:1]} : valid) | add_at;
    end
  end

  // A step and a join can meet on the newest entry, so first and end load apart.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [15:0] above_first;
    logic [15:0] above_end;

    if (entry == ENTRIES - 1) begin : g_top
      assign above_first = first[entry];
      assign above_end = gap_end[entry];
    end else begin : g_below
      assign above_first = first[entry+1];
      assign above_end = gap_end[entry+1];
    end

    always_ff @(posedge clk) begin
      if (add_at[entry]) begin
        first[entry] <= append_first;
      end else if (moved[entry]) begin
        first[entry] <= above_first;
      end else if (step[entry]) begin
        first[entry] <= 16'(first[entry] + 16'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (add_at[entry]) begin
        gap_end[entry] <= append_end;
      end else if (moved[entry]) begin
        gap_end[entry] <= above_end;
      end else if (merge && newest[entry]) begin
        gap_end[entry] <= append_end;
      end
    end
  end

  // CHECKS
  a_packed: assert property (@(posedge clk) disable iff (reset || clear)
    ((valid + ENTRIES'(1)) & valid) == '0);
  a_one_shrink: assert property (@(posedge clk) disable iff (reset || clear)
    $onehot0({shrink_a, shrink_b, shrink_oldest}));
  a_shrink_needs_gap: assert property (@(posedge clk) disable iff (reset || clear)
    !(shrink_a && !head_first_a) && !(shrink_b && !head_first_b) && !(shrink_oldest && !open));
  a_firsts_apart: assert property (@(posedge clk) disable iff (reset || clear)
    $onehot0(match_a) && $onehot0(match_b));
  a_append_not_empty: assert property (@(posedge clk) disable iff (reset || clear)
    !append || append_end != append_first);
  a_gap_below_window: assert property (@(posedge clk) disable iff (reset || clear)
    !open || (16'(gap_end[0] - first[0]) <= 16'd2047));

endmodule

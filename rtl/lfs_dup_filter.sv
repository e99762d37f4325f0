// Duplicate filter over both elastic buffer heads, first copy wins.
module lfs_dup_filter #(
  parameter int GAP_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_active,
  input  logic         link_clear,
  output logic         bitmap_clear_done,

  // RAIL A BUFFER
  input  logic         head_valid_a,
  input  logic [15:0]  head_seq_a,
  input  logic [255:0] head_data_a,
  input  logic         next_valid_a,
  input  logic [15:0]  next_seq_a,
  output logic         pop_a,

  // RAIL B BUFFER
  input  logic         head_valid_b,
  input  logic [15:0]  head_seq_b,
  input  logic [255:0] head_data_b,
  input  logic         next_valid_b,
  input  logic [15:0]  next_seq_b,
  output logic         pop_b,

  // TUNNEL RECEIVE
  output logic         tun_rx_valid,
  output logic [15:0]  tun_rx_seq,
  output logic [255:0] tun_rx_data,

  // STATUS
  output logic [15:0]  cum,
  output logic [15:0]  hi,
  output logic [15:0]  window_drops
);

  localparam int A = 0;
  localparam int B = 1;
  localparam int OUT_BITS = 16 + 256;
  localparam int OUT_SLICE_BITS = 34;
  localparam int OUT_SLICES = OUT_BITS / OUT_SLICE_BITS;

  // TYPES
  typedef struct packed {
    logic        duplicate;   // in the half of the sequence space behind cum + 1
    logic        outside;     // out of window
    logic        lookup;      // in (cum, hi], needs the bitmap
    logic        above;       // in (hi, cum + 2048]
    logic        jump;        // above and not hi + 1
    logic        first;       // cum + 1
  } seq_class_t;

  typedef struct packed {
    logic       act;
    seq_class_t kind;
    logic       first;        // first sequence of the oldest gap
    logic       gap;          // first sequence of any open gap
    logic       known;        // seen bit is available
  } rail_early_t;

  typedef struct packed {
    rail_early_t [1:0] rail;
    logic              equal;
    logic              b_lower;
  } early_t;

  typedef struct packed {
    logic pop_a;
    logic pop_b;
    logic deliver_a;
    logic deliver_b;
    logic above;
    logic append;
    logic shrink_a;
    logic shrink_b;
    logic shrink_oldest;
    logic count;
  } decision_t;

  function automatic seq_class_t classify(input logic [15:0] seq, input logic [15:0] cum_value,
                                          input logic [15:0] hi_value);
    logic [15:0] from_cum;
    logic [15:0] from_hi;
    seq_class_t  kind;

    from_cum = seq + ~cum_value;
    from_hi = seq + ~hi_value;
    kind.duplicate = from_cum[15];
    kind.outside = ~from_cum[15] & |from_cum[14:11];
    kind.lookup = ~|from_cum[15:11] & &from_hi[15:11];
    kind.above = ~|from_cum[15:11] & ~|from_hi[15:11];
    kind.jump = kind.above & |from_hi[10:0];
    kind.first = from_cum == 16'd0;
    return kind;
  endfunction

  // Both heads are decided together. The seen bits come last in the cycle, so
  // the decision is formed for each of their four values and selected by them.
  function automatic decision_t decide(input early_t in, input logic seen_a, input logic seen_b);
    rail_early_t a;
    rail_early_t b;
    logic        fill_a;
    logic        fill_b;
    logic        seen_drop_a;
    logic        seen_drop_b;
    logic        pick_fill_a;
    logic        pick_fill_b;
    logic        want_a;
    logic        want_b;
    logic        hold_a;
    logic        hold_b;
    logic        fill_any;
    logic        above_a;
    logic        above_b;
    logic        pick_above_a;
    logic        pick_above_b;
    logic        jump;
    logic        count_a;
    logic        count_b;
    decision_t   out;

    a = in.rail[A];
    b = in.rail[B];

    // Lookups in (cum, hi]
    fill_a = a.act & a.kind.lookup & a.known & ~seen_a;
    fill_b = b.act & b.kind.lookup & b.known & ~seen_b;
    seen_drop_a = a.act & a.kind.lookup & a.known & seen_a;
    seen_drop_b = b.act & b.kind.lookup & b.known & seen_b;

    // Fill order: the oldest gap's first sequence, then rail A
    pick_fill_b = fill_b & (~fill_a | b.first);
    pick_fill_a = fill_a & ~pick_fill_b;

    // The gap list takes one shrink a cycle. When both heads would shrink a gap, one
    // is held a cycle: the delivered one goes on, then the oldest gap's, then rail A's.
    want_a = a.gap & (pick_fill_a | seen_drop_a);
    want_b = b.gap & (pick_fill_b | seen_drop_b);
    hold_b = want_a & want_b & ~pick_fill_b & (pick_fill_a | a.first | ~b.first);
    hold_a = want_a & want_b & ~hold_b;

    // New words, the lower one first. A head in (cum, hi] still waiting for its
    // lookup counts as a fill, because a new word's set could void that lookup.
    above_a = a.act & a.kind.above;
    above_b = b.act & b.kind.above;
    pick_above_b = above_b & (~above_a | in.b_lower);
    pick_above_a = above_a & ~pick_above_b;
    fill_any = fill_a | fill_b | (a.act & a.kind.lookup & ~a.known) | (b.act & b.kind.lookup & ~b.known);
    jump = pick_above_b ? b.kind.jump : a.kind.jump;

    out.deliver_a = pick_fill_a | (pick_above_a & ~fill_any);
    out.deliver_b = pick_fill_b | (pick_above_b & ~fill_any);
    out.above = (pick_above_a | pick_above_b) & ~fill_any;
    out.append = out.above & jump;
    out.shrink_a = want_a & ~hold_a;
    out.shrink_b = want_b & ~hold_b;
    out.shrink_oldest = (out.shrink_a & a.first) | (out.shrink_b & b.first);

    // Out-of-window drops are counted one a cycle, so rail B waits when both heads are out.
    count_a = a.act & a.kind.outside;
    count_b = b.act & b.kind.outside & ~count_a;
    out.count = count_a | count_b;

    out.pop_a = out.deliver_a | (a.act & (a.kind.duplicate | a.kind.outside)) | (seen_drop_a & ~hold_a);
    out.pop_b = in.equal | out.deliver_b | (b.act & b.kind.duplicate) | count_b | (seen_drop_b & ~hold_b);
    return out;
  endfunction

  // RAIL VIEWS
  logic        head_valid [2];
  logic [15:0] head_seq [2];
  logic        next_valid [2];
  logic [15:0] next_seq [2];
  logic        pop [2];

  assign head_valid[A] = head_valid_a;
  assign head_valid[B] = head_valid_b;
  assign head_seq[A] = head_seq_a;
  assign head_seq[B] = head_seq_b;
  assign next_valid[A] = next_valid_a;
  assign next_valid[B] = next_valid_b;
  assign next_seq[A] = next_seq_a;
  assign next_seq[B] = next_seq_b;
  assign pop_a = pop[A];
  assign pop_b = pop[B];

  // STATE
  logic [15:0] cum_plus_one;
  logic [15:0] hi_plus_one;
  logic [15:0] cum_next;
  logic [15:0] hi_next;
  logic        gap_open;
  logic        gap_oldest_last;
  logic [15:0] gap_oldest_first;
  logic        gap_second_valid;
  logic [15:0] gap_second_first;
  logic [15:0] gap_second_base;
  logic        gap_head_first [2];

  assign cum_plus_one = cum + 16'd1;
  assign hi_plus_one = hi + 16'd1;
  assign gap_second_base = gap_second_first - 16'd1;

  // LOOKUP STATE
  logic        head_fresh [2];        // the head's bitmap word was read in the previous cycle
  logic        head_known [2];        // the head's bitmap word was tested in an earlier cycle
  logic [63:0] head_word [2];         // kept up to date with the other rail's sets
  logic [1:0]  read_matches [2];      // the read word equalled each head's word
  logic        last_set;
  logic        last_set_by_b;
  logic        last_set_image;        // the written word is known in full
  logic [63:0] image;                 // bitmap word after the last set
  logic        set_hit [2];
  logic        fresh_ok [2];
  logic        known [2];
  logic [63:0] word [2];
  logic        seen [2];

  // BITMAP READS
  logic            head_lookup [2];
  logic            read_for_head [2];
  logic [15:0]     read_seq [2];
  logic            read_request [2];
  logic            read_wanted [2];
  logic            granted [2];
  logic            read_same_bank;
  logic            read_b_first;
  logic [3:0]      read_enable;
  logic [3:0][5:0] read_row;
  logic [3:0][63:0] read_data;
  logic [255:0]    read_data_by_bit;    // bit of bank k at 4 * bit + k

  for (genvar index = 0; index < 256; index++) begin : g_read_data_by_bit
    assign read_data_by_bit[index] = read_data[index % 4][index / 4];
  end

  // A head that stays a second cycle without its word reads it, otherwise the word of
  // the frame behind it is read. A head above hi needs no seen bit, but with its word
  // its set can be forwarded to another lookup of that word. The choice uses only
  // registers, and the priority of a head's own read uses its class of the last cycle.
  logic read_for_lookup [2];
  logic head_stayed [2];
  logic head_was_lookup [2];

  for (genvar rail = 0; rail < 2; rail++) begin : g_read
    logic [15:0] next_from_cum;
    logic [15:0] next_from_hi;
    logic        next_wanted;

    logic [15:0] next_to_other;

    // The frame behind a head is wanted when it is in (cum, hi], or behind the other
    // rail's head, which opens a gap over it if it is delivered as a jump.
    assign next_from_cum = next_seq[rail] + ~cum;
    assign next_from_hi = next_seq[rail] + ~hi;
    assign next_to_other = head_seq[(rail == A) ? B : A] - next_seq[rail];
    assign next_wanted = next_from_cum < 16'd2048
                       && (next_from_hi >= 16'hF800 || (head_valid[(rail == A) ? B : A] && next_to_other != 16'd0
                                                       && next_to_other < 16'd2048));
    assign read_for_head[rail] = head_valid[rail] & head_stayed[rail] & ~known[rail];
    assign read_for_lookup[rail] = read_for_head[rail] & head_was_lookup[rail];
    assign read_seq[rail] = read_for_head[rail] ? head_seq[rail] : next_seq[rail];
    assign read_request[rail] = link_active & (read_for_head[rail] | next_valid[rail]);
    assign read_wanted[rail] = read_for_head[rail] ? head_was_lookup[rail] : next_wanted;

    always_ff @(posedge clk) begin
      if (reset || link_clear) begin
        head_stayed[rail] <= 1'b0;
      end else begin
        head_stayed[rail] <= head_valid[rail] & ~pop[rail];
      end
    end

    always_ff @(posedge clk) begin
      head_was_lookup[rail] <= head_lookup[rail];
    end
  end

  // One read a bank: a word in (cum, hi] first, then a head that waits for its own word, then rail A.
  assign read_same_bank = read_seq[A][1:0] == read_seq[B][1:0];
  assign read_b_first = read_wanted[B] & (~read_wanted[A] | (read_for_lookup[B] & ~read_for_lookup[A]));
  assign granted[A] = read_request[A] & ~(read_request[B] & read_same_bank & read_b_first);
  assign granted[B] = read_request[B] & ~(read_request[A] & read_same_bank & ~read_b_first);

  // GAP SCAN
  // The first word of the oldest gap can have been delivered from a copy that came
  // while it was not yet first. The scan looks up cum + 1 on a bank that no head
  // reads and shrinks the gap when its bit is set, so cum does not wait for a
  // further copy. It looks one ahead while its last lookup may still shrink.
  logic [15:0] cum_plus_two;
  logic [15:0] scan_issue_seq;
  logic        scan_request;
  logic        scan_granted;
  logic        scan_valid;          // a scan lookup was read in the previous cycle
  logic [15:0] scan_seq;
  logic [1:0]  scan_matches;        // the scanned word equalled each head's word
  logic        scan_hit;
  logic        scan_shrink;

  assign cum_plus_two = cum + 16'd2;
  assign scan_issue_seq = (scan_valid && scan_seq == cum_plus_one) ? cum_plus_two : cum_plus_one;
  assign scan_request = link_active & gap_open;
  assign scan_granted = scan_request
                      & ~(granted[A] & read_seq[A][1:0] == scan_issue_seq[1:0])
                      & ~(granted[B] & read_seq[B][1:0] == scan_issue_seq[1:0]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_bank
    logic take_b;
    logic take_scan;

    assign take_b = granted[B] & read_seq[B][1:0] == 2'(bank);
    assign take_scan = scan_granted & scan_issue_seq[1:0] == 2'(bank);
    assign read_enable[bank] = (granted[A] & read_seq[A][1:0] == 2'(bank)) | take_b | take_scan;
    assign read_row[bank] = take_b ? read_seq[B][13:8] : (take_scan ? scan_issue_seq[13:8] : read_seq[A][13:8]);
  end

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= scan_granted;
    end
  end

  always_ff @(posedge clk) begin
    scan_seq <= scan_issue_seq;
    scan_matches[A] <= scan_issue_seq[1:0] == head_seq[A][1:0] && scan_issue_seq[13:8] == head_seq[A][13:8];
    scan_matches[B] <= scan_issue_seq[1:0] == head_seq[B][1:0] && scan_issue_seq[13:8] == head_seq[B][13:8];
  end

  // A scan read that met a set of its word is not used.
  assign scan_hit = scan_valid & ~(last_set & (last_set_by_b ? scan_matches[B] : scan_matches[A]))
                  & read_data_by_bit[{scan_seq[7:2], scan_seq[1:0]}];

  // BITMAP TEST
  // A read that met a set of the same word in its cycle takes the set's image of the
  // word, because the macro's read during a write is undefined. When the image is
  // not known the read is discarded and the head reads again.
  // The seen bit is an AND with a select decoded early from the head register and an
  // OR tree, so that the macro data passes few levels.
  for (genvar rail = 0; rail < 2; rail++) begin : g_test
    logic [1:0]   bank;
    logic [5:0]   bit_index;
    logic [255:0] macro_select;
    logic         macro_bit;
    logic         other_bit;

    assign bank = head_seq[rail][1:0];
    assign bit_index = head_seq[rail][7:2];
    assign set_hit[rail] = last_set & (last_set_by_b ? read_matches[rail][B] : read_matches[rail][A]);
    assign fresh_ok[rail] = head_fresh[rail] & ~(set_hit[rail] & ~last_set_image);
    assign known[rail] = fresh_ok[rail] | head_known[rail];
    assign word[rail] = fresh_ok[rail] ? (set_hit[rail] ? image : read_data[bank]) : head_word[rail];
    assign macro_select = {256{fresh_ok[rail] & ~set_hit[rail]}} & (256'd1 << {bit_index, bank});
    assign macro_bit = |(read_data_by_bit & macro_select);
    assign other_bit = fresh_ok[rail] ? (set_hit[rail] & image[bit_index])
                                      : (head_known[rail] & head_word[rail][bit_index]);
    assign seen[rail] = macro_bit | other_bit;
  end

  // CLASSES
  early_t      early;
  logic        equal;

  assign equal = head_valid[A] & head_valid[B] & link_active & head_seq[A] == head_seq[B];

  rail_early_t rail_early [2];
  logic        b_lower;

  for (genvar rail = 0; rail < 2; rail++) begin : g_class
    seq_class_t kind;
    logic       act;

    assign kind = classify(head_seq[rail], cum, hi);
    assign act = head_valid[rail] & link_active & ~(rail == B && equal);
    assign head_lookup[rail] = kind.lookup;
    assign rail_early[rail] = {act, kind, gap_open & kind.first, gap_head_first[rail], known[rail]};
  end

  assign b_lower = 16'(head_seq[B] - head_seq[A]) >= 16'h8000;
  assign early = {rail_early[B], rail_early[A], equal, b_lower};

  // DECISION
  decision_t choice_00;
  decision_t choice_01;
  decision_t choice_10;
  decision_t choice_11;
  decision_t decision;

  assign choice_00 = decide(early, 1'b0, 1'b0);
  assign choice_01 = decide(early, 1'b0, 1'b1);
  assign choice_10 = decide(early, 1'b1, 1'b0);
  assign choice_11 = decide(early, 1'b1, 1'b1);
  assign decision = seen[A] ? (seen[B] ? choice_11 : choice_10) : (seen[B] ? choice_01 : choice_00);

  assign pop[A] = decision.pop_a;
  assign pop[B] = decision.pop_b;

  // CUMULATIVE ACKNOWLEDGMENT AND HIGHEST
  logic        deliver;
  logic [15:0] deliver_seq;
  logic        oldest_shrink;

  assign deliver = decision.deliver_a | decision.deliver_b;
  assign deliver_seq = decision.deliver_b ? head_seq[B] : head_seq[A];
  assign hi_next = decision.above ? deliver_seq : hi;

  // The gap list takes one shrink a cycle, so the scan gives way to any head's.
  assign scan_shrink = scan_hit & gap_open & scan_seq == cum_plus_one & ~decision.shrink_a & ~decision.shrink_b;
  assign oldest_shrink = decision.shrink_oldest | scan_shrink;

  // cum is one below the oldest gap, or hi when no gap is open.
  always_comb begin
    if (!gap_open) begin
      cum_next = (decision.above && !decision.append) ? deliver_seq : cum;
    end else if (!(oldest_shrink && gap_oldest_last)) begin
      cum_next = oldest_shrink ? cum_plus_one : cum;
    end else if (gap_second_valid) begin
      cum_next = gap_second_base;
    end else if (decision.append) begin
      cum_next = hi;
    end else begin
      cum_next = hi_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      cum <= 16'hFFFF;
      hi <= 16'hFFFF;
    end else begin
      cum <= cum_next;
      hi <= hi_next;
    end
  end

  lfs_gap_list #(
    .ENTRIES (GAP_ENTRIES)
  ) u_gaps (
    .clk           (clk),
    .reset         (reset),
    .clear         (link_clear),
    .head_seq_a    (head_seq[A]),
    .head_seq_b    (head_seq[B]),
    .head_first_a  (gap_head_first[A]),
    .head_first_b  (gap_head_first[B]),
    .shrink_a      (decision.shrink_a),
    .shrink_b      (decision.shrink_b),
    .shrink_oldest (scan_shrink),
    .append        (decision.append),
    .append_first  (hi_plus_one),
    .append_end    (deliver_seq),
    .open          (gap_open),
    .oldest_last   (gap_oldest_last),
    .oldest_first  (gap_oldest_first),
    .second_valid  (gap_second_valid),
    .second_first  (gap_second_first)
  );

  // BITMAP SETS AND CLEARS
  // A clear waits on the banks that a head can set and on any lookup of its row. The
  // scan reads the row of cum + 1, which is never a row still to be cleared.
  logic [3:0]  set_enable;
  logic [5:0]  set_row;
  logic [63:0] head_mask_a;
  logic [63:0] head_mask_b;
  logic [63:0] set_mask;
  logic [3:0]  clear_block;
  logic [5:0]  clear_row;

  assign set_row = decision.deliver_b ? head_seq[B][13:8] : head_seq[A][13:8];
  assign head_mask_a = 64'd1 << head_seq[A][7:2];
  assign head_mask_b = 64'd1 << head_seq[B][7:2];
  assign set_mask = (head_mask_a & {64{decision.deliver_a}}) | (head_mask_b & {64{decision.deliver_b}});

  for (genvar bank = 0; bank < 4; bank++) begin : g_set_bank
    assign set_enable[bank] = (decision.deliver_a & head_seq[A][1:0] == 2'(bank))
                            | (decision.deliver_b & head_seq[B][1:0] == 2'(bank));
    assign clear_block[bank] = (head_valid[A] & head_seq[A][1:0] == 2'(bank))
                             | (head_valid[B] & head_seq[B][1:0] == 2'(bank))
                             | (next_valid[A] & next_seq[A][1:0] == 2'(bank) & next_seq[A][13:8] == clear_row)
                             | (next_valid[B] & next_seq[B][1:0] == 2'(bank) & next_seq[B][13:8] == clear_row);
  end

  lfs_bitmap u_bitmap (
    .clk         (clk),
    .reset       (reset),
    .link_clear  (link_clear),
    .cum_row     (cum_plus_one[13:8]),
    .clear_done  (bitmap_clear_done),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .set_enable  (set_enable),
    .set_row     (set_row),
    .set_mask    (set_mask),
    .clear_block (clear_block),
    .clear_row   (clear_row)
  );

  // LOOKUP PIPELINE
  logic advance [2];
  logic heads_same_word;

  assign heads_same_word = head_seq[A][1:0] == head_seq[B][1:0] && head_seq[A][13:8] == head_seq[B][13:8];

  for (genvar rail = 0; rail < 2; rail++) begin : g_lookup
    assign advance[rail] = pop[rail] | ~head_valid[rail];

    always_ff @(posedge clk) begin
      if (reset || link_clear) begin
        head_fresh[rail] <= 1'b0;
        head_known[rail] <= 1'b0;
      end else begin
        head_fresh[rail] <= granted[rail] & (read_for_head[rail] ? ~advance[rail] : advance[rail]);
        head_known[rail] <= ~advance[rail] & known[rail];
      end
    end

    always_ff @(posedge clk) begin
      read_matches[rail][A] <= read_seq[rail][1:0] == head_seq[A][1:0] && read_seq[rail][13:8] == head_seq[A][13:8];
      read_matches[rail][B] <= read_seq[rail][1:0] == head_seq[B][1:0] && read_seq[rail][13:8] == head_seq[B][13:8];
    end

    // A waiting head takes the set of the other rail's head when both heads share a word.
    logic        other_sets;
    logic [63:0] word_next;

    assign other_sets = ((rail == A) ? decision.deliver_b : decision.deliver_a) & heads_same_word;
    assign word_next = word[rail] | (set_mask & {64{other_sets}});

    for (genvar slice = 0; slice < 2; slice++) begin : g_word
      logic        gated_clk;
      logic [31:0] word_slice;

      lfs_clock_gate u_gate (
        .clk         (clk),
        .enable      (head_valid[rail]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_slice <= word_next[slice*32 +: 32];
      end

      assign head_word[rail][slice*32 +: 32] = word_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      last_set <= 1'b0;
      last_set_by_b <= 1'b0;
      last_set_image <= 1'b0;
    end else begin
      last_set <= deliver;
      last_set_by_b <= decision.deliver_b;
      last_set_image <= decision.deliver_b ? known[B] : known[A];
    end
  end

  // SET IMAGE
  // Both rails' images are registered every cycle and the delivering rail is chosen after the register, so the
  // late decision stays off these flops. The image is read only in the cycle after a set.
  logic [63:0] image_a;
  logic [63:0] image_b;

  always_ff @(posedge clk) begin
    image_a <= word[A] | head_mask_a;
    image_b <= word[B] | head_mask_b;
  end

  assign image = last_set_by_b ? image_b : image_a;

  // OUTPUT REGISTER
  // Each rail's head is registered while it is valid, and the delivering rail is chosen after the registers, so
  // the late decision drives one flop instead of the select of 272. The word is undefined while valid is 0.
  logic [OUT_BITS-1:0] out_word [2];
  logic                out_from_b;

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      tun_rx_valid <= 1'b0;
    end else begin
      tun_rx_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    out_from_b <= decision.deliver_b;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_out_rail
    logic [OUT_BITS-1:0] out_next;

    assign out_next = rail == B ? {head_seq[B], head_data_b} : {head_seq[A], head_data_a};

    for (genvar slice = 0; slice < OUT_SLICES; slice++) begin : g_out
      logic                      gated_clk;
      logic [OUT_SLICE_BITS-1:0] out_slice;

      lfs_clock_gate u_gate (
        .clk         (clk),
        .enable      (head_valid[rail]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        out_slice <= out_next[slice*OUT_SLICE_BITS +: OUT_SLICE_BITS];
      end

      assign out_word[rail][slice*OUT_SLICE_BITS +: OUT_SLICE_BITS] = out_slice;
    end
  end

  assign tun_rx_seq = out_from_b ? out_word[B][OUT_BITS-1 -: 16] : out_word[A][OUT_BITS-1 -: 16];
  assign tun_rx_data = out_from_b ? out_word[B][255:0] : out_word[A][255:0];

  // WINDOW DROPS
  logic window_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_event <= 1'b0;
    end else begin
      window_event <= decision.count;
    end
  end

  lfs_counter u_window_drops (
    .clk      (clk),
    .reset    (reset),
    .event_in (window_event),
    .count    (window_drops)
  );

  // CHECKS
  // The lookup is a fixed two-cycle read-modify-write: the word is read in the cycle
  // before the test, and the set is written in the cycle of the test.
  for (genvar rail = 0; rail < 2; rail++) begin : g_check
    logic [3:0] bank_bit;
    logic       deliver_rail;

    assign bank_bit = 4'd1 << head_seq[rail][1:0];
    assign deliver_rail = (rail == A) ? decision.deliver_a : decision.deliver_b;

    a_read_before_test: assert property (@(posedge clk) disable iff (reset || link_clear)
      !head_fresh[rail] || ($past(granted[rail]) && $past(read_seq[rail][13:8]) == head_seq[rail][13:8]
                           && $past(read_seq[rail][1:0]) == head_seq[rail][1:0]
                           && ($past(read_enable) & bank_bit) != 4'd0));
    a_set_in_test: assert property (@(posedge clk) disable iff (reset)
      !deliver_rail || ((set_enable & bank_bit) != 4'd0 && set_row == head_seq[rail][13:8]
                       && set_mask[head_seq[rail][7:2]]));
    a_forward_same_word: assert property (@(posedge clk) disable iff (reset || link_clear)
      !(head_fresh[rail] && ($past(set_enable) & bank_bit) != 4'd0 && $past(set_row) == head_seq[rail][13:8])
      || set_hit[rail]);
    a_lookup_needs_clear_bit: assert property (@(posedge clk) disable iff (reset)
      !(deliver_rail && early.rail[rail].kind.lookup) || (known[rail] && !seen[rail]));
    a_deliver_in_window: assert property (@(posedge clk) disable iff (reset)
      !deliver_rail || (early.rail[rail].kind.lookup || early.rail[rail].kind.above));
  end

  a_one_delivery: assert property (@(posedge clk) disable iff (reset) !(decision.deliver_a && decision.deliver_b));
  a_oldest_gap_above_cum: assert property (@(posedge clk) disable iff (reset || link_clear)
    !gap_open || (gap_oldest_first == cum_plus_one));
  a_cum_is_hi_without_gap: assert property (@(posedge clk) disable iff (reset || link_clear) gap_open || cum == hi);
  a_span_in_window: assert property (@(posedge clk) disable iff (reset || link_clear) 16'(hi - cum) <= 16'd2048);

endmodule

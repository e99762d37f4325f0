// Sequence numbering, store write request and the new-word register toward the framer.
module lfs_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_clear,
  input  logic         accept,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic [15:0]  head,
  output logic         write_valid,
  output logic [10:0]  write_slot,
  output logic [255:0] write_data,
  output logic         new_valid,
  output logic [15:0]  new_seq,
  output logic [255:0] new_data
);

  logic [15:0] word_seq;
  logic [15:0] head_next;
  logic        new_keep;
  logic        new_load;

  // HEAD
  // The increment is formed from the register alone, so the late accept from the tunnel port only selects it.
  lfs_increment u_head_next (
    .value  (head),
    .result (head_next)
  );

  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      head <= '0;
    end else if (accept) begin
      head <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_seq <= head;
    end
  end

  // STORE WRITE
  assign write_valid = word_valid;
  assign write_slot = word_seq[10:0];
  assign write_data = word_data;

  // NEW WORD REGISTER
  // The register holds zeros whenever new_valid is 0, because the framer merges it with the replay path by OR.
  // It is clocked once more after each word, and during reset, to load those zeros.
  assign new_keep = word_valid && !reset;
  assign new_load = new_keep || new_valid || reset;

  always_ff @(posedge clk) begin
    new_valid <= new_keep;
  end

  for (genvar slice = 0; slice < 9; slice++) begin : g_new_slice
    logic gated_clk;

    lfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (slice < 8) begin : g_data
      logic [31:0] slice_data;

      always_ff @(posedge gated_clk) begin
        slice_data <= new_keep ? word_data[slice*32 +: 32] : 32'd0;
      end

      assign new_data[slice*32 +: 32] = slice_data;
    end else begin : g_seq
      always_ff @(posedge gated_clk) begin
        new_seq <= new_keep ? word_seq : 16'd0;
      end
    end
  end

  // ASSERTIONS
  assert_new_zero: assert property (@(posedge clk) disable iff (reset)
    new_valid || (new_seq == '0 && new_data == '0));

endmodule

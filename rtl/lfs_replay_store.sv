// Replay store of 2,048 words in eight banks of two 256x128 macros.
module lfs_replay_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [10:0]  write_slot,
  input  logic [255:0] write_data,
  input  logic         read_issue,
  input  logic [15:0]  read_seq,
  output logic         replay_valid,
  output logic [15:0]  replay_seq,
  output logic [255:0] replay_data
);

  // Bank b is seq[2:0] and row is seq[10:3]. Channel c holds the write data and read registers of banks c and
  // c + 4, so consecutive words rotate over the four channels.

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_row [8];
  logic [255:0] bank_read_data [8];
  logic [255:0] channel_write_data [4];
  logic [255:0] channel_read_data [4];
  logic [3:0]   channel_held;

  logic         issue_valid;  // bank command loaded
  logic [15:0]  issue_seq;
  logic         macro_valid;  // macro read data present
  logic [15:0]  macro_seq;
  logic [7:0]   read_select;

  // BANK COMMANDS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && write_slot[2:0] == bank;
    assign read_hit = read_issue && read_seq[2:0] == bank;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= write_hit || read_hit;
      end
    end

    // Row and write flag load every cycle, since the macro ignores them while it is not enabled.
    always_ff @(posedge clk) begin
      bank_write[bank] <= write_hit;
      bank_row[bank] <= write_hit ? write_slot[10:3] : read_seq[10:3];
    end

    lfs_sram_256x128 u_low (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_row[bank]),
      .wdata  (channel_write_data[bank % 4][127:0]),
      .rdata  (bank_read_data[bank][127:0])
    );

    lfs_sram_256x128 u_high (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write[bank]),
      .addr   (bank_row[bank]),
      .wdata  (channel_write_data[bank % 4][255:128]),
      .rdata  (bank_read_data[bank][255:128])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      read_select <= '0;
      replay_valid <= 1'b0;
    end else begin
      issue_valid <= read_issue;
      macro_valid <= issue_valid;
      read_select <= issue_valid ? 8'd1 << issue_seq[2:0] : 8'd0;
      replay_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_seq <= read_seq;
    macro_seq <= issue_seq;
    replay_seq <= macro_valid ? macro_seq : 16'd0;
  end

  // CHANNELS
  // A channel read register holds zeros unless it carries the word just read, so the four channels and the new
  // word merge by OR. It is clocked once more after each word, and during reset, to load those zeros.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic       write_load;
    logic [1:0] select;
    logic       read_load;

    assign write_load = write_valid && write_slot[1:0] == channel;
    assign select = {read_select[channel + 4], read_select[channel]} & {2{!reset}};
    assign read_load = select != 2'b00 || channel_held[channel] || reset;

    always_ff @(posedge clk) begin
      channel_held[channel] <= select != 2'b00;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      logic        write_clk;
      logic        read_clk;
      logic [31:0] write_slice;
      logic [31:0] read_slice;

      lfs_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        write_slice <= write_data[slice*32 +: 32];
      end

      assign channel_write_data[channel][slice*32 +: 32] = write_slice;

      lfs_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_slice <= ({32{select[0]}} & bank_read_data[channel][slice*32 +: 32]) |
                      ({32{select[1]}} & bank_read_data[channel + 4][slice*32 +: 32]);
      end

      assign channel_read_data[channel][slice*32 +: 32] = read_slice;
    end
  end

  assign replay_data = channel_read_data[0] | channel_read_data[1] | channel_read_data[2] | channel_read_data[3];

  // ASSERTIONS
  assert_one_access: assert property (@(posedge clk) disable iff (reset)
    !(write_valid && read_issue && write_slot[2:0] == read_seq[2:0]));

  assert_channel_zero: assert property (@(posedge clk) disable iff (reset)
    replay_valid || (replay_seq == '0 && replay_data == '0));

endmodule

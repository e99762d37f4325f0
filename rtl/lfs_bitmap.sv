// Seen-bitmap of the duplicate filter in four banks, with its row clears.
module lfs_bitmap (
  input  logic            clk,
  input  logic            reset,
  input  logic            link_clear,
  input  logic [5:0]      cum_row,       // row of cum + 1
  output logic            clear_done,

  // LOOKUPS
  input  logic [3:0]      read_enable,
  input  logic [3:0][5:0] read_row,
  output logic [3:0][63:0] read_data,

  // SETS, one bank at most
  input  logic [3:0]      set_enable,
  input  logic [5:0]      set_row,
  input  logic [63:0]     set_mask,

  // ROW CLEARS
  input  logic [3:0]      clear_block,   // banks that a set or a lookup of clear_row may use this cycle
  output logic [5:0]      clear_row
);

  logic       clearing_all;
  logic [3:0] clear_pending;
  logic [5:0] trail_row;
  logic       row_due;
  logic [3:0] clear_bank;
  logic [3:0] pending_after;

  // CLEAR SCHEDULE
  // Rows are cleared in order behind cum + 1. Every bank of a row is cleared in a
  // cycle where no set can use it, so a clear never meets a set.
  assign row_due = clearing_all || clear_row != trail_row;
  assign clear_bank = clear_pending & {4{row_due}} & ~clear_block;
  assign pending_after = clear_pending & ~clear_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      trail_row <= 6'd0;
    end else begin
      trail_row <= cum_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing_all <= 1'b0;
      clear_done <= 1'b0;
      clear_row <= 6'd0;
      clear_pending <= 4'hF;
    end else if (link_clear) begin
      clearing_all <= 1'b1;
      clear_done <= 1'b0;
      clear_row <= 6'd0;
      clear_pending <= 4'hF;
    end else if (pending_after == 4'h0) begin
      clear_row <= clear_row + 6'd1;
      clear_pending <= 4'hF;
      if (clearing_all && clear_row == 6'd63) begin
        clearing_all <= 1'b0;
        clear_done <= 1'b1;
      end
    end else begin
      clear_pending <= pending_after;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        write;
    logic [5:0]  write_row;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write = set_enable[bank] | clear_bank[bank];
    assign write_row = clear_bank[bank] ? clear_row : set_row;
    assign write_data = {64{~clear_bank[bank]}};
    assign write_mask = clear_bank[bank] ? 64'hFFFF_FFFF_FFFF_FFFF : set_mask;

    lfs_sram_64x64 u_sram (
      .clk        (clk),
      .read       (read_enable[bank]),
      .read_addr  (read_row[bank]),
      .read_data  (read_data[bank]),
      .write      (write),
      .write_addr (write_row),
      .write_data (write_data),
      .write_mask (write_mask)
    );

    // CHECKS
    a_clear_apart_from_set: assert property (@(posedge clk) disable iff (reset)
      !(set_enable[bank] && clear_bank[bank]));
    a_clear_apart_from_read: assert property (@(posedge clk) disable iff (reset)
      !(clear_bank[bank] && read_enable[bank] && read_row[bank] == clear_row));
  end

  a_one_set: assert property (@(posedge clk) disable iff (reset) $onehot0(set_enable));
  a_clears_keep_up: assert property (@(posedge clk) disable iff (reset || clearing_all)
    6'(trail_row - clear_row) < 6'd32);

endmodule

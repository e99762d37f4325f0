module lfs_scoreboard
  import lfs_bench_pkg::*;
#(
  parameter string NAME = "link"
) (
  input  logic         clk,
  input  logic         sender_accept,
  input  logic [255:0] sender_data,
  input  logic         sender_restart,
  input  logic         receiver_valid,
  input  logic [15:0]  receiver_seq,
  input  logic [255:0] receiver_data,
  input  logic         receiver_restart,
  output longint       sender_head,
  output int           pending,
  output longint       delivered,
  output longint       delivered_cum,
  output longint       lost_at_restart
);

  localparam int SLOTS = 4096;

  // Words accepted and not yet delivered, by linear index
  bit pending_valid [SLOTS];
  logic [15:0] pending_seq [SLOTS];
  longint pending_index [SLOTS];
  logic [255:0] pending_data [SLOTS];

  // Delivered words of the receiver's link, for its cumulative point
  bit delivered_mark [SLOTS];
  longint delivered_tag [SLOTS];

  // Counts, copied to the outputs after each cycle so that other processes read settled values
  longint head_count = 0;
  int pending_count = 0;
  longint delivered_count = 0;
  longint cum_index = -1;
  longint lost_count = 0;
  bit marks_dirty = 1'b0;

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      pending_valid[i] = 1'b0;
      pending_seq[i] = '0;
      pending_index[i] = 0;
      pending_data[i] = '0;
      delivered_mark[i] = 1'b0;
      delivered_tag[i] = 0;
    end
    sender_head = 0;
    pending = 0;
    delivered = 0;
    delivered_cum = -1;
    lost_at_restart = 0;
  end

  // Oldest pending words, for a report at the end of a run
  function automatic string oldest(input int count);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < SLOTS && shown < count; i++) begin
      if (pending_valid[i]) begin
        text = {text, $sformatf(" %0d", pending_seq[i])};
        shown++;
      end
    end
    return text;
  endfunction

  always @(negedge clk) begin
    int slot;
    bit found;
    longint index;

    // RECEIVER
    if (receiver_restart && (pending_count > 0 || marks_dirty)) begin
      marks_dirty = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (pending_valid[i]) begin
          lost_count++;
          pending_valid[i] = 1'b0;
        end
        delivered_mark[i] = 1'b0;
      end
      pending_count = 0;
      cum_index = -1;
    end else if (receiver_restart) begin
      cum_index = -1;
    end else if (receiver_valid) begin
      slot = int'(receiver_seq) % SLOTS;
      found = pending_valid[slot] && pending_seq[slot] == receiver_seq;
      index = pending_index[slot];
      if (!found) begin
        fail($sformatf("%s: sequence %0d delivered, but it is not an accepted word awaiting delivery (duplicate, stale or invented)",
                       NAME, receiver_seq));
      end else begin
        if (pending_data[slot] !== receiver_data) begin
          fail($sformatf("%s: sequence %0d delivered with data that differs from the accepted word", NAME, receiver_seq));
        end
        pending_valid[slot] = 1'b0;
        pending_count--;
        delivered_count++;
        delivered_mark[index % SLOTS] = 1'b1;
        marks_dirty = 1'b1;
        delivered_tag[index % SLOTS] = index;
        while (delivered_mark[(cum_index + 1) % SLOTS] && delivered_tag[(cum_index + 1) % SLOTS] == cum_index + 1) begin
          delivered_mark[(cum_index + 1) % SLOTS] = 1'b0;
          cum_index++;
        end
      end
    end

    // SENDER
    // A word taken at the edge where its sender restarts still counts as accepted, and may then be lost
    if (sender_accept) begin
      slot = int'(head_count % SLOTS);
      if (pending_valid[slot]) begin
        fail($sformatf("%s: more than %0d words outstanding at once", NAME, SLOTS));
      end
      pending_valid[slot] = 1'b1;
      pending_seq[slot] = head_count[15:0];
      pending_index[slot] = head_count;
      pending_data[slot] = sender_data;
      pending_count++;
      head_count++;
    end
    if (sender_restart) begin
      head_count = 0;
    end

    sender_head <= head_count;
    pending <= pending_count;
    delivered <= delivered_count;
    delivered_cum <= cum_index;
    lost_at_restart <= lost_count;
  end

endmodule

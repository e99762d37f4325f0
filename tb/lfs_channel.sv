module lfs_channel
  import lfs_bench_pkg::*;
#(
  parameter int DEPTH = 1024
) (
  input  logic       clk,
  input  rail_word_t in_word,
  output rail_word_t out_word
);

  // CONTROLS, set by the test
  int latency = 8;
  bit cut = 1'b0;
  bit noise = 1'b0;
  int drop_frames = 0;        // the next frames that pass are lost
  int drop_permille = 0;      // random single losses
  int corrupt_frames = 0;     // the next frames that pass get one flipped bit
  int corrupt_controls = 0;   // the next control words get one flipped bit
  bit drop_seq_armed = 1'b0;  // the next frame with drop_seq is lost
  logic [15:0] drop_seq = '0;
  bit forge_ack_armed = 1'b0; // the next word carries this acknowledgment, with a good CRC
  logic [15:0] forge_ack_seq = '0;
  bit forge_init_armed = 1'b0;
  bit forge_init_ack = 1'b0;  // init_ack of the forged init word
  bit strip_acks = 1'b0;      // good control words lose their acknowledgment and keep their beat
  logic [1:0] rx_up_mask = 2'b11;   // good control words report only these rails up
  logic [1:0] rx_up_force = 2'b00;  // good control words report these rails up
  bit forge_frame_armed = 1'b0;
  logic [15:0] forge_seq = '0;
  logic [255:0] forge_data = '0;

  // COUNTS
  int frames_passed = 0;
  int frames_dropped = 0;
  int frames_corrupted = 0;
  int controls_corrupted = 0;

  rail_word_t line [DEPTH];
  int write_index = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      line[i] = '0;
    end
    out_word = '0;
  end

  always @(negedge clk) begin
    rail_word_t word;
    int read_index;
    int flip;

    line[write_index] = in_word;
    read_index = (write_index - (latency - 1) + DEPTH) % DEPTH;
    write_index = (write_index + 1) % DEPTH;
    word = line[read_index];

    // FRAME LOSS
    if (word.valid) begin
      if (drop_seq_armed && word.seq == drop_seq) begin
        word.valid = 1'b0;
        drop_seq_armed = 1'b0;
        frames_dropped++;
      end else if (drop_frames > 0) begin
        word.valid = 1'b0;
        drop_frames--;
        frames_dropped++;
      end else if (drop_permille > 0 && ($urandom % 1000) < drop_permille) begin
        word.valid = 1'b0;
        frames_dropped++;
      end
    end

    // LOST ACKNOWLEDGMENTS
    if (strip_acks && word.ack_valid && control_ok(word)) begin
      word.ack_valid = 1'b0;
      word.ack_seq = '0;
      word = seal_control(word);
    end

    // FORGED RECEIVE REPORTS
    if ((rx_up_mask != 2'b11 || rx_up_force != 2'b00) && control_ok(word)) begin
      word.rx_up = (word.rx_up & rx_up_mask) | rx_up_force;
      word = seal_control(word);
    end

    // FORGED FIELDS
    if (forge_ack_armed && control_ok(word)) begin
      word.ack_valid = 1'b1;
      word.ack_seq = forge_ack_seq;
      word = seal_control(word);
      forge_ack_armed = 1'b0;
    end
    if (forge_init_armed && control_ok(word)) begin
      word.init = 1'b1;
      word.init_ack = forge_init_ack;
      word = seal_control(word);
      forge_init_armed = 1'b0;
    end
    if (forge_frame_armed && !word.valid) begin
      word.valid = 1'b1;
      word.seq = forge_seq;
      word.data = forge_data;
      word.crc = crc32_frame(forge_seq, forge_data);
      forge_frame_armed = 1'b0;
    end

    // CORRUPTION
    if (word.valid && corrupt_frames > 0) begin
      flip = $urandom % 304;
      if (flip < 256) begin
        word.data[flip] = !word.data[flip];
      end else if (flip < 272) begin
        word.seq[flip - 256] = !word.seq[flip - 256];
      end else begin
        word.crc[flip - 272] = !word.crc[flip - 272];
      end
      corrupt_frames--;
      frames_corrupted++;
    end
    if (corrupt_controls > 0) begin
      flip = $urandom % 54;
      if (flip < 32) begin
        word.ctl_crc[flip] = !word.ctl_crc[flip];
      end else begin
        logic [21:0] control;
        control = control_of(word);
        control[flip - 32] = !control[flip - 32];
        {word.beat, word.ack_valid, word.ack_seq, word.init, word.init_ack, word.rx_up} = control;
      end
      corrupt_controls--;
      controls_corrupted++;
    end

    // CUT AND NOISE
    if (cut) begin
      word = '0;
    end else if (noise) begin
      word.valid = $urandom % 2;
      word.seq = 16'($urandom);
      word.data = random_word();
      word.crc = $urandom;
      {word.beat, word.ack_valid, word.ack_seq, word.init, word.init_ack, word.rx_up} = 22'($urandom);
      word.ctl_crc = $urandom;
    end

    if (word.valid) begin
      frames_passed++;
    end
    out_word <= word;
  end

endmodule

// Scan shift through the eight chains: each scan_out must repeat its scan_in after the chain's length.
`timescale 1ns/1ps
module scan_shift_sim_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 65536;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // The functional clocks run as well, so that a clock mux left on its functional input shows.
  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  // Functional inputs are left open. In shift every scan flop takes SI, so their X must not reach a chain.
  bohinj_lfs dut (
    .clk(clk), .ring_clk(ring_clk), .scan_clk(scan_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN DESCRIPTION
  // A length below 1 marks a chain that could not be traced, which is shifted but not judged.
  int length [CHAINS];
  int parity [CHAINS];
  int extra = 256;
  int longest = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), value) ? value : 0;
      parity[chain] = $value$plusargs($sformatf("parity%0d=%%d", chain), value) ? value : 0;
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("extra=%d", extra));
  end

  // PATTERN
  // One 32-bit Galois LFSR per chain, seeded apart, gives the bit shifted in at each falling edge.
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][DEPTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int cycle = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
  end

  // Sampled at the falling edge, half a period after the shift, and then the next bit is driven.
  always @(negedge scan_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && cycle >= length[chain]) begin
        logic expected;
        expected = sent[chain][(cycle - length[chain]) % DEPTH] ^ parity[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknown[chain]++;
          else mismatches[chain]++;
          if (mismatches[chain] + unknown[chain] <= 3) begin
            $display("SCAN_SIM chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
      sent[chain][cycle % DEPTH] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
    cycle++;
  end

  // VERDICT
  initial begin
    int failed;
    #1;
    if (longest >= DEPTH) begin
      $display("SCAN_SIM FAIL chain longer than the bench's history of %0d bits", DEPTH);
      $finish;
    end
    repeat (longest + extra + 1) @(posedge scan_clk);
    @(negedge scan_clk);
    #1;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN_SIM chain %0d NOT JUDGED (no traced length)", chain);
        failed++;
      end else if (compared[chain] < extra || mismatches[chain] != 0 || unknown[chain] != 0) begin
        $display("SCAN_SIM chain %0d FAIL length %0d parity %0d: %0d wrong and %0d unknown of %0d bits",
                 chain, length[chain], parity[chain], mismatches[chain], unknown[chain], compared[chain]);
        failed++;
      end else begin
        $display("SCAN_SIM chain %0d PASS length %0d parity %0d: %0d bits", chain, length[chain], parity[chain],
                 compared[chain]);
      end
    end
    if (failed != 0) $display("SCAN_SIM FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN_SIM PASS %0d chains, %0d cycles", CHAINS, cycle);
    $finish;
  end

endmodule

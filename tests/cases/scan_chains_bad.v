// BREAKS chains 2 3 4 5 6
// Scan netlist of eight short chains: 0, 1 and 7 are sound and the others are broken in one way each.
module bohinj_lfs (clk, ring_clk, scan_clk, rst_n, ring_rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  // CLOCK MUX AND TREE
  wire functional_select;
  wire test_clock;
  wire root;
  wire left;
  wire right;
  wire stopped;
  wire low;
  INVx1_ASAP7_75t_L mux_inverter (.A(test_mode), .Y(functional_select));
  AND2x2_ASAP7_75t_L mux_test (.A(scan_clk), .B(test_mode), .Y(test_clock));
  AO21x1_ASAP7_75t_L mux_out (.A1(clk), .A2(functional_select), .B(test_clock), .Y(root));
  BUFx4_ASAP7_75t_L tree_left (.A(root), .Y(left));
  BUFx4_ASAP7_75t_SL tree_right (.A(root), .Y(right));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  // The clock gate of chain 4 has its test enable tied low, so shift stops there.
  ICGx1_ASAP7_75t_L gate_stopped (.CLK(right), .ENA(low), .SE(low), .GCLK(stopped));

  // CHAIN 0
  // A buffer on the scan input and one between two flops.
  wire c0_in, c0_q0, c0_q1, c0_b1, c0_q2;
  BUFx2_ASAP7_75t_L c0_input (.A(scan_in[0]), .Y(c0_in));
  SDFHx1_ASAP7_75t_L c0_f0 (.CLK(left), .D(low), .SE(scan_en), .SI(c0_in), .QN(c0_q0));
  SDFHx1_ASAP7_75t_L c0_f1 (.CLK(left), .D(low), .SE(scan_en), .SI(c0_q0), .QN(c0_q1));
  HB1xp67_ASAP7_75t_L c0_hold (.A(c0_q1), .Y(c0_b1));
  SDFHx2_ASAP7_75t_SL c0_f2 (.CLK(right), .D(low), .SE(scan_en), .SI(c0_b1), .QN(c0_q2));
  AND2x2_ASAP7_75t_L c0_out (.A(c0_q2), .B(test_mode), .Y(scan_out[0]));

  // CHAIN 1
  // An inverter inside the chain, which with four flops inverts the output.
  wire c1_q0, c1_i0, c1_q1, c1_q2, c1_q3;
  SDFHx1_ASAP7_75t_L c1_f0 (.CLK(left), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(c1_q0));
  INVx1_ASAP7_75t_L c1_inverter (.A(c1_q0), .Y(c1_i0));
  SDFHx1_ASAP7_75t_L c1_f1 (.CLK(left), .D(low), .SE(scan_en), .SI(c1_i0), .QN(c1_q1));
  SDFHx1_ASAP7_75t_L c1_f2 (.CLK(right), .D(low), .SE(scan_en), .SI(c1_q1), .QN(c1_q2));
  SDFHx1_ASAP7_75t_L c1_f3 (.CLK(right), .D(c1_q0), .SE(scan_en), .SI(c1_q2), .QN(c1_q3));
  AND2x2_ASAP7_75t_L c1_out (.A(c1_q3), .B(test_mode), .Y(scan_out[1]));

  // CHAIN 2
  // The second flop's scan input is open.
  wire c2_q0, c2_q1, c2_q2;
  SDFHx1_ASAP7_75t_L c2_f0 (.CLK(left), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c2_q0));
  SDFHx1_ASAP7_75t_L c2_f1 (.CLK(left), .D(c2_q0), .SE(scan_en), .QN(c2_q1));
  SDFHx1_ASAP7_75t_L c2_f2 (.CLK(left), .D(low), .SE(scan_en), .SI(c2_q1), .QN(c2_q2));
  AND2x2_ASAP7_75t_L c2_out (.A(c2_q2), .B(test_mode), .Y(scan_out[2]));

  // CHAIN 3
  // The chain ends on a flop, and scan_out[3] stays tied low.
  wire c3_q0, c3_q1;
  SDFHx1_ASAP7_75t_L c3_f0 (.CLK(left), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(c3_q0));
  SDFHx1_ASAP7_75t_L c3_f1 (.CLK(left), .D(low), .SE(scan_en), .SI(c3_q0), .QN(c3_q1));
  TIELOx1_ASAP7_75t_L c3_out (.L(scan_out[3]));

  // CHAIN 4
  // Sound in structure, but clocked behind the stopped gate.
  wire c4_q0, c4_q1;
  SDFHx1_ASAP7_75t_L c4_f0 (.CLK(stopped), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(c4_q0));
  SDFHx1_ASAP7_75t_L c4_f1 (.CLK(stopped), .D(low), .SE(scan_en), .SI(c4_q0), .QN(c4_q1));
  AND2x2_ASAP7_75t_L c4_out (.A(c4_q1), .B(test_mode), .Y(scan_out[4]));

  // CHAIN 5
  // The middle flop's scan enable is tied low, so it takes D in shift.
  wire c5_q0, c5_q1, c5_q2;
  SDFHx1_ASAP7_75t_L c5_f0 (.CLK(left), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(c5_q0));
  SDFHx1_ASAP7_75t_L c5_f1 (.CLK(left), .D(low), .SE(low), .SI(c5_q0), .QN(c5_q1));
  SDFHx1_ASAP7_75t_L c5_f2 (.CLK(left), .D(low), .SE(scan_en), .SI(c5_q1), .QN(c5_q2));
  AND2x2_ASAP7_75t_L c5_out (.A(c5_q2), .B(test_mode), .Y(scan_out[5]));

  // CHAIN 6
  // Sound, three flops, but the chain report lists a fourth.
  wire c6_q0, c6_q1, c6_q2;
  SDFHx1_ASAP7_75t_L c6_f0 (.CLK(right), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(c6_q0));
  SDFHx1_ASAP7_75t_L c6_f1 (.CLK(right), .D(low), .SE(scan_en), .SI(c6_q0), .QN(c6_q1));
  SDFHx1_ASAP7_75t_L c6_f2 (.CLK(right), .D(low), .SE(scan_en), .SI(c6_q1), .QN(c6_q2));
  AND2x2_ASAP7_75t_L c6_out (.A(c6_q2), .B(test_mode), .Y(scan_out[6]));

  // CHAIN 7
  // One flop, out through a NAND2 with scan_en, so the output is not inverted overall.
  wire c7_q0;
  SDFHx4_ASAP7_75t_SL c7_f0 (.CLK(right), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(c7_q0));
  NAND2x1_ASAP7_75t_L c7_out (.A(c7_q0), .B(scan_en), .Y(scan_out[7]));

endmodule

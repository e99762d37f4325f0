// Small placed block with a macro, over both clock limits, with pins that the clock report cannot time.
module clock_block_bad (clk, data_in, gate_enable, scan_en, stray_clock, data_out);
  input clk;
  input data_in;
  input gate_enable;
  input scan_en;
  input stray_clock;
  output data_out;

  // CLOCK
  // One flop sits behind 40 SLVT buffers and the others behind one, for a long and uneven tree.
  wire near_clock;
  wire far_1;
  wire far_2;
  wire far_3;
  wire far_4;
  wire far_5;
  wire far_6;
  wire far_7;
  wire far_8;
  wire far_9;
  wire far_10;
  wire far_11;
  wire far_12;
  wire far_13;
  wire far_14;
  wire far_15;
  wire far_16;
  wire far_17;
  wire far_18;
  wire far_19;
  wire far_20;
  wire far_21;
  wire far_22;
  wire far_23;
  wire far_24;
  wire far_25;
  wire far_26;
  wire far_27;
  wire far_28;
  wire far_29;
  wire far_30;
  wire far_31;
  wire far_32;
  wire far_33;
  wire far_34;
  wire far_35;
  wire far_36;
  wire far_37;
  wire far_38;
  wire far_39;
  wire far_40;
  BUFx2_ASAP7_75t_L near_buffer (.A(clk), .Y(near_clock));
  BUFx2_ASAP7_75t_SL far_buffer_0 (.A(clk), .Y(far_1));
  BUFx2_ASAP7_75t_SL far_buffer_1 (.A(far_1), .Y(far_2));
  BUFx2_ASAP7_75t_SL far_buffer_2 (.A(far_2), .Y(far_3));
  BUFx2_ASAP7_75t_SL far_buffer_3 (.A(far_3), .Y(far_4));
  BUFx2_ASAP7_75t_SL far_buffer_4 (.A(far_4), .Y(far_5));
  BUFx2_ASAP7_75t_SL far_buffer_5 (.A(far_5), .Y(far_6));
  BUFx2_ASAP7_75t_SL far_buffer_6 (.A(far_6), .Y(far_7));
  BUFx2_ASAP7_75t_SL far_buffer_7 (.A(far_7), .Y(far_8));
  BUFx2_ASAP7_75t_SL far_buffer_8 (.A(far_8), .Y(far_9));
  BUFx2_ASAP7_75t_SL far_buffer_9 (.A(far_9), .Y(far_10));
  BUFx2_ASAP7_75t_SL far_buffer_10 (.A(far_10), .Y(far_11));
  BUFx2_ASAP7_75t_SL far_buffer_11 (.A(far_11), .Y(far_12));
  BUFx2_ASAP7_75t_SL far_buffer_12 (.A(far_12), .Y(far_13));
  BUFx2_ASAP7_75t_SL far_buffer_13 (.A(far_13), .Y(far_14));
  BUFx2_ASAP7_75t_SL far_buffer_14 (.A(far_14), .Y(far_15));
  BUFx2_ASAP7_75t_SL far_buffer_15 (.A(far_15), .Y(far_16));
  BUFx2_ASAP7_75t_SL far_buffer_16 (.A(far_16), .Y(far_17));
  BUFx2_ASAP7_75t_SL far_buffer_17 (.A(far_17), .Y(far_18));
  BUFx2_ASAP7_75t_SL far_buffer_18 (.A(far_18), .Y(far_19));
  BUFx2_ASAP7_75t_SL far_buffer_19 (.A(far_19), .Y(far_20));
  BUFx2_ASAP7_75t_SL far_buffer_20 (.A(far_20), .Y(far_21));
  BUFx2_ASAP7_75t_SL far_buffer_21 (.A(far_21), .Y(far_22));
  BUFx2_ASAP7_75t_SL far_buffer_22 (.A(far_22), .Y(far_23));
  BUFx2_ASAP7_75t_SL far_buffer_23 (.A(far_23), .Y(far_24));
  BUFx2_ASAP7_75t_SL far_buffer_24 (.A(far_24), .Y(far_25));
  BUFx2_ASAP7_75t_SL far_buffer_25 (.A(far_25), .Y(far_26));
  BUFx2_ASAP7_75t_SL far_buffer_26 (.A(far_26), .Y(far_27));
  BUFx2_ASAP7_75t_SL far_buffer_27 (.A(far_27), .Y(far_28));
  BUFx2_ASAP7_75t_SL far_buffer_28 (.A(far_28), .Y(far_29));
  BUFx2_ASAP7_75t_SL far_buffer_29 (.A(far_29), .Y(far_30));
  BUFx2_ASAP7_75t_SL far_buffer_30 (.A(far_30), .Y(far_31));
  BUFx2_ASAP7_75t_SL far_buffer_31 (.A(far_31), .Y(far_32));
  BUFx2_ASAP7_75t_SL far_buffer_32 (.A(far_32), .Y(far_33));
  BUFx2_ASAP7_75t_SL far_buffer_33 (.A(far_33), .Y(far_34));
  BUFx2_ASAP7_75t_SL far_buffer_34 (.A(far_34), .Y(far_35));
  BUFx2_ASAP7_75t_SL far_buffer_35 (.A(far_35), .Y(far_36));
  BUFx2_ASAP7_75t_SL far_buffer_36 (.A(far_36), .Y(far_37));
  BUFx2_ASAP7_75t_SL far_buffer_37 (.A(far_37), .Y(far_38));
  BUFx2_ASAP7_75t_SL far_buffer_38 (.A(far_38), .Y(far_39));
  BUFx2_ASAP7_75t_SL far_buffer_39 (.A(far_39), .Y(far_40));

  // CLOCK GATE
  // scan_en drives the gate's SE pin. Shift mode holds it at 1, and the gated flops must still be timed.
  wire gated_clock;
  ICGx1_ASAP7_75t_L gate (.CLK(near_clock), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clock));

  // MACRO
  // The read clock is tied low, so that macro pin has no arrival.
  wire tie_low;
  wire [63:0] write_data;
  wire [63:0] read_data;
  TIELOx1_ASAP7_75t_L read_clock_tie (.L(tie_low));
  fakeregfile_64x64 bitmap (.wclk(near_clock), .rclk(tie_low), .wdata_in(write_data), .rdata_out(read_data));

  // FLOPS
  // stray_flop takes its clock from an input that no constraint makes a clock, and rvt_flop is
  // of a threshold voltage whose Liberty the report does not read.
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;
  wire stage_5;
  wire stage_6;
  DFFHQNx1_ASAP7_75t_L write_flop (.CLK(near_clock), .D(data_in), .QN(write_data[0]));
  DFFHQNx1_ASAP7_75t_L read_flop (.CLK(near_clock), .D(read_data[0]), .QN(stage_1));
  DFFHQNx1_ASAP7_75t_L far_flop (.CLK(far_40), .D(stage_1), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_L gated_flop_0 (.CLK(gated_clock), .D(stage_2), .QN(stage_3));
  DFFHQNx1_ASAP7_75t_L gated_flop_1 (.CLK(gated_clock), .D(stage_3), .QN(stage_4));
  DFFHQNx1_ASAP7_75t_L stray_flop (.CLK(stray_clock), .D(stage_4), .QN(stage_5));
  DFFHQNx1_ASAP7_75t_R rvt_flop (.CLK(near_clock), .D(stage_5), .QN(stage_6));
  BUFx2_ASAP7_75t_L output_buffer (.A(stage_6), .Y(data_out));

endmodule

// Small stitched scan netlist

// Two chains of ASAP7 cells. Chain 0 has five flops and an inverter between two of
// them, so scan_out[0] shows scan_in[0] as sent. Chain 1 has three flops, a lockup
// latch and two flops on a gated clock, so scan_out[1] shows scan_in[1] inverted.
module scan_small (clk, rst_n, data_in, data_out, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [3:0] data_in;
  output [3:0] data_out;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire [4:0] a;
  wire [2:0] b;
  wire a1_bar;
  wire b0_locked;
  wire [3:0] d;

  // functional inputs
  NAND2xp5_ASAP7_75t_R u_d0 (.A(data_in[0]), .B(rst_n), .Y(d[0]));
  NAND2xp5_ASAP7_75t_R u_d1 (.A(data_in[1]), .B(rst_n), .Y(d[1]));
  INVx1_ASAP7_75t_SL u_d2 (.A(data_in[2]), .Y(d[2]));
  INVx1_ASAP7_75t_R u_d3 (.A(data_in[3]), .Y(d[3]));

  // clock gate
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));

  // chain 0
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a[0]));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(a[0]), .SE(scan_en), .SI(a[0]), .QN(a[1]));
  INVx1_ASAP7_75t_SL u_stitch (.A(a[1]), .Y(a1_bar));
  SDFHx1_ASAP7_75t_R a2 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(a1_bar), .QN(a[2]));
  SDFHx1_ASAP7_75t_L a3 (.CLK(clk), .D(a[2]), .SE(scan_en), .SI(a[2]), .QN(a[3]));
  SDFHx1_ASAP7_75t_R a4 (.CLK(clk), .D(a[3]), .SE(scan_en), .SI(a[3]), .QN(a[4]));
  BUFx2_ASAP7_75t_R u_out0 (.A(a[4]), .Y(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(b[0]));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(b[0]), .Q(b0_locked));
  SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(b0_locked), .QN(b[1]));
  SDFHx1_ASAP7_75t_R b2 (.CLK(gated_clk), .D(b[1]), .SE(scan_en), .SI(b[1]), .QN(b[2]));
  BUFx2_ASAP7_75t_R u_out1 (.A(b[2]), .Y(scan_out[1]));

  // functional outputs
  INVx1_ASAP7_75t_R u_q0 (.A(a[4]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_q1 (.A(a[2]), .Y(data_out[1]));
  INVx1_ASAP7_75t_R u_q2 (.A(b[2]), .Y(data_out[2]));
  INVx1_ASAP7_75t_R u_q3 (.A(b[1]), .Y(data_out[3]));
endmodule

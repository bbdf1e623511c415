// ----------------------------------------------------------------------------
// scan_broken.v  Deliberately bad input: chain 5 bypasses its first stage
// ----------------------------------------------------------------------------

module bgc (clk_core, clk_noc, rst_core_n, rst_noc_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input clk_noc;
  input rst_core_n;
  input rst_noc_n;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire [15:0] first;
  wire [15:0] second;

  SDFHx1_ASAP7_75t_L u_first_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_L u_second_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  BUFx2_ASAP7_75t_L u_out_0 (.A(second[0]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_first_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_L u_second_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  BUFx2_ASAP7_75t_L u_out_1 (.A(second[1]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_L u_first_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_L u_second_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(second[2]));
  BUFx2_ASAP7_75t_L u_out_2 (.A(second[2]), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_L u_first_3 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_L u_second_3 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  BUFx2_ASAP7_75t_L u_out_3 (.A(second[3]), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_L u_first_4 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_L u_second_4 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[4]), .QN(second[4]));
  BUFx2_ASAP7_75t_L u_out_4 (.A(second[4]), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_L u_first_5 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_L u_second_5 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(second[5]));
  BUFx2_ASAP7_75t_L u_out_5 (.A(second[5]), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_L u_first_6 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_L u_second_6 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[6]), .QN(second[6]));
  BUFx2_ASAP7_75t_L u_out_6 (.A(second[6]), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L u_first_7 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_L u_second_7 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[7]), .QN(second[7]));
  BUFx2_ASAP7_75t_L u_out_7 (.A(second[7]), .Y(scan_out[7]));
  SDFHx1_ASAP7_75t_L u_first_8 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(first[8]));
  SDFHx1_ASAP7_75t_L u_second_8 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[8]), .QN(second[8]));
  BUFx2_ASAP7_75t_L u_out_8 (.A(second[8]), .Y(scan_out[8]));
  SDFHx1_ASAP7_75t_L u_first_9 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(first[9]));
  SDFHx1_ASAP7_75t_L u_second_9 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[9]), .QN(second[9]));
  BUFx2_ASAP7_75t_L u_out_9 (.A(second[9]), .Y(scan_out[9]));
  SDFHx1_ASAP7_75t_L u_first_10 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(first[10]));
  SDFHx1_ASAP7_75t_L u_second_10 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[10]), .QN(second[10]));
  BUFx2_ASAP7_75t_L u_out_10 (.A(second[10]), .Y(scan_out[10]));
  SDFHx1_ASAP7_75t_L u_first_11 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(first[11]));
  SDFHx1_ASAP7_75t_L u_second_11 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[11]), .QN(second[11]));
  BUFx2_ASAP7_75t_L u_out_11 (.A(second[11]), .Y(scan_out[11]));
  SDFHx1_ASAP7_75t_L u_first_12 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(first[12]));
  SDFHx1_ASAP7_75t_L u_second_12 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[12]), .QN(second[12]));
  BUFx2_ASAP7_75t_L u_out_12 (.A(second[12]), .Y(scan_out[12]));
  SDFHx1_ASAP7_75t_L u_first_13 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(first[13]));
  SDFHx1_ASAP7_75t_L u_second_13 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(first[13]), .QN(second[13]));
  BUFx2_ASAP7_75t_L u_out_13 (.A(second[13]), .Y(scan_out[13]));
  SDFHx1_ASAP7_75t_L u_first_14 (.CLK(clk_noc), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(first[14]));
  SDFHx1_ASAP7_75t_L u_second_14 (.CLK(clk_noc), .D(1'b0), .SE(scan_en), .SI(first[14]), .QN(second[14]));
  BUFx2_ASAP7_75t_L u_out_14 (.A(second[14]), .Y(scan_out[14]));
  SDFHx1_ASAP7_75t_L u_first_15 (.CLK(clk_noc), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(first[15]));
  SDFHx1_ASAP7_75t_L u_second_15 (.CLK(clk_noc), .D(1'b0), .SE(scan_en), .SI(first[15]), .QN(second[15]));
  BUFx2_ASAP7_75t_L u_out_15 (.A(second[15]), .Y(scan_out[15]));
endmodule

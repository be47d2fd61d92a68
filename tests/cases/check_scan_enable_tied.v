// Slice stand-in whose second chain has one flop with its scan enable tied low

module sf_slice (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire [5:0] chain;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain[0]));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain[0]), .QN(chain[1]));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain[1]), .QN(chain[2]));
  BUFx2_ASAP7_75t_R end0 (.A(chain[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain[3]));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(rst_n), .SE(low), .SI(chain[3]), .QN(chain[4]));
  SDFHx1_ASAP7_75t_R flop5 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain[4]), .QN(chain[5]));
  INVx1_ASAP7_75t_R end1 (.A(chain[5]), .Y(scan_out[1]));
endmodule

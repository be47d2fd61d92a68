// Top stand-in with four inverters between each launch flop and its slice

module snoop_filter (clk, data, result);
  input clk;
  input [3:0] data;
  output [3:0] result;

  wire [3:0] launched;
  wire [3:0] first;
  wire [3:0] second;
  wire [3:0] third;
  wire [3:0] fourth;

  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(clk), .D(data[0]), .QN(launched[0]));
  INVx1_ASAP7_75t_R inverter0a (.A(launched[0]), .Y(first[0]));
  INVx1_ASAP7_75t_R inverter0b (.A(first[0]), .Y(second[0]));
  INVx1_ASAP7_75t_R inverter0c (.A(second[0]), .Y(third[0]));
  INVx1_ASAP7_75t_R inverter0d (.A(third[0]), .Y(fourth[0]));
  sf_slice u_slice0 (.clk(clk), .request(fourth[0]), .result(result[0]));

  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk), .D(data[1]), .QN(launched[1]));
  INVx1_ASAP7_75t_R inverter1a (.A(launched[1]), .Y(first[1]));
  INVx1_ASAP7_75t_R inverter1b (.A(first[1]), .Y(second[1]));
  INVx1_ASAP7_75t_R inverter1c (.A(second[1]), .Y(third[1]));
  INVx1_ASAP7_75t_R inverter1d (.A(third[1]), .Y(fourth[1]));
  sf_slice u_slice1 (.clk(clk), .request(fourth[1]), .result(result[1]));

  DFFHQNx1_ASAP7_75t_R launch2 (.CLK(clk), .D(data[2]), .QN(launched[2]));
  INVx1_ASAP7_75t_R inverter2a (.A(launched[2]), .Y(first[2]));
  INVx1_ASAP7_75t_R inverter2b (.A(first[2]), .Y(second[2]));
  INVx1_ASAP7_75t_R inverter2c (.A(second[2]), .Y(third[2]));
  INVx1_ASAP7_75t_R inverter2d (.A(third[2]), .Y(fourth[2]));
  sf_slice u_slice2 (.clk(clk), .request(fourth[2]), .result(result[2]));

  DFFHQNx1_ASAP7_75t_R launch3 (.CLK(clk), .D(data[3]), .QN(launched[3]));
  INVx1_ASAP7_75t_R inverter3a (.A(launched[3]), .Y(first[3]));
  INVx1_ASAP7_75t_R inverter3b (.A(first[3]), .Y(second[3]));
  INVx1_ASAP7_75t_R inverter3c (.A(second[3]), .Y(third[3]));
  INVx1_ASAP7_75t_R inverter3d (.A(third[3]), .Y(fourth[3]));
  sf_slice u_slice3 (.clk(clk), .request(fourth[3]), .result(result[3]));
endmodule

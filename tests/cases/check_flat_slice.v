// Slice stand-in that registers one input

module sf_slice (clk, request, result);
  input clk;
  input request;
  output result;

  wire captured;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(request), .QN(captured));
  INVx1_ASAP7_75t_R drive (.A(captured), .Y(result));
endmodule

// ============================================================================
// txa_scan_flops.v : non-blocking models of the kit's DFFHQN and SDFH
// ============================================================================

// The kit models these flops with a UDP, whose output Verilator updates in
// the evaluation of the clock edge. A flop behind a clock gate then captures
// its neighbour's new value, so these models replace them. Pin order and
// function follow the kit's, for the RVT names; the build copies them for
// the other Vts.

`timescale 1ns / 10ps

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= !D;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? !SI : !D;
endmodule

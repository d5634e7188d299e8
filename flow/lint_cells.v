// ECP5 I/O cell declarations for lint

// Synthesis takes these cells from the Yosys cell library. Only the ports are declared here, because
// the library models use constructs that Verilator does not lint.

(* blackbox *)
module OFS1P3IX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module OFS1P3JX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3IX (input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module IFS1P3JX (input PD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

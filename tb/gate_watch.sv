`timescale 1ns/1ps

// gated clock edges while the bench holds the block idle, filled by the probes of tb/gate_probe.sv
package gate_watch;
  bit idle = 1'b0;
  int window = 0;
  int gates = 0;
  int open_gates = 0;
  int edges = 0;
  string first_open = "";
endpackage

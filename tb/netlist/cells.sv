// ECP5 logic cells for the netlist simulation, from yosys's own library.
// DP16KD and MULT18X18D, which that library leaves as black boxes, have
// models of their own beside this file.
`include "common_sim.vh"
`include "ccu2c_sim.vh"

// tristate buffer that synthesis leaves on every bidirectional pin
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

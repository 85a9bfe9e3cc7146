module round_sat (
    input  logic [39:0] value,
    output logic [15:0] result
);

  logic round_up;
  logic too_high;
  logic too_low;
  logic [15:0] rounded;

  // round half to even at bit 15
  assign round_up = value[14] & ((|value[13:0]) | value[15]);
  assign rounded = value[30:15] + 16'(round_up);

  // saturation from the quotient before rounding, which also covers 32767 rounding up
  assign too_high = ~value[39] & ((|value[38:30]) | (&value[29:15]));
  assign too_low = value[39] & ~(&value[38:30]);
  assign result = too_high ? 16'h7fff : too_low ? 16'h8000 : rounded;

endmodule

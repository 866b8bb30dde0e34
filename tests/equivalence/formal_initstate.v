// First step of the proof
// Read by the Verilog front end, which knows $initstate. The miters see the port list in formal_initstate.sv.

module formal_initstate (
  output wire active
);

  assign active = $initstate;

endmodule

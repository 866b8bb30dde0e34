// First step of the proof, port list
// Taken as a black box while the miters are elaborated, and replaced by formal_initstate.v.

module formal_initstate (
  output logic active
);
endmodule

// ----------------------------------------------------------------------------
// hold_mux.sv : next word of a register that keeps its word unless loaded
// ----------------------------------------------------------------------------
// Synthesis keeps this module whole (flow/torrens_voq/synth_keep.tcl), so the
// select stays in front of the register's data input. Folded into the
// register, it would become the register's enable, and synthesis would give
// the register a clock gate with the select in the gate's enable.
module hold_mux #(
  parameter int WIDTH = 1
) (
  input  logic             load,
  input  logic [WIDTH-1:0] next_word,
  input  logic [WIDTH-1:0] held_word,
  output logic [WIDTH-1:0] word
);

  assign word = load ? next_word : held_word;

endmodule

// ----------------------------------------------------------------------------
// hold_mux.sv : next word of a register slice that keeps its word unless loaded
// ----------------------------------------------------------------------------
// The slice loads when load_now is 1, or when load_if_late and late are both
// 1. The select is formed here, one gate in front of the slice's bits, so
// that a late input meets one gate and a slice-wide fanout, and each slice
// of a wide register has its own select beside its bits. Synthesis keeps this
// module whole (flow/torrens_voq/synth_keep.tcl): folded into the register,
// the select would become the register's enable, and the register would get
// a clock gate with the late input in the gate's enable.
module hold_mux #(
  parameter int WIDTH = 1
) (
  input  logic             load_now,
  input  logic             load_if_late,
  input  logic             late,
  input  logic [WIDTH-1:0] next_word,
  input  logic [WIDTH-1:0] held_word,
  output logic [WIDTH-1:0] word
);

  logic load;

  assign load = load_now | (load_if_late & late);
  assign word = load ? next_word : held_word;

endmodule

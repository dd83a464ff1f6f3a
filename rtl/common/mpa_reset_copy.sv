// Reset bridge copy

// One copy of a reset bridge's last stages, placed next to the ports that
// it serves. The attribute keeps each copy apart through synthesis, which
// would otherwise merge the copies into one register.
(* keep_hierarchy *)
module mpa_reset_copy (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic reset_next_n,
  input  logic open_next,
  output logic reset_n,
  output logic port_open,
  output logic credit_open
);

  always_ff @(posedge clk) begin
    reset_n <= reset_next_n;
    port_open <= open_next;
    credit_open <= reset_pin_n;
  end

endmodule

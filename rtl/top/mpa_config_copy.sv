// Configuration copy

// One partition's copy of the configuration bits that it reads, placed
// beside its pins. The attribute keeps each copy apart through synthesis,
// which would otherwise merge the copies into one register.
(* keep_hierarchy *)
module mpa_config_copy #(
  parameter int BITS = 2
) (
  input  logic            clk,
  input  logic [BITS-1:0] config_d,
  output logic [BITS-1:0] config_q
);

  always_ff @(posedge clk) begin
    config_q <= config_d;
  end

endmodule

// Configuration copy

// One partition's copy of the configuration register, placed beside its
// pins. The attribute keeps each copy apart through synthesis, which would
// otherwise merge the copies into one register.
(* keep_hierarchy *)
module mpa_config_copy
  import mpa_pkg::*;
(
  input  logic                clk,
  input  logic [CFG_BITS-1:0] config_d,
  output logic [CFG_BITS-1:0] config_q
);

  always_ff @(posedge clk) begin
    config_q <= config_d;
  end

endmodule

// Reset bridge

module mpa_reset_bridge #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n,
  output logic port_open,
  output logic [COPIES-1:0] copy_reset_n,
  output logic [COPIES-1:0] copy_port_open,
  output logic [COPIES-1:0] copy_credit_open
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic open_next;

  // Delay the pin through three stages
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Close the ports at once and open them three edges after release
  assign open_next = reset_pin_n & stage1 & stage2 & stage3;

  always_ff @(posedge clk) begin
    port_open <= open_next;
  end

  // The logic beside the bridge takes stage 3. A partition registers its
  // copy of stage 2 once more, so that both levels enter and leave reset at
  // the same edge, however short the pulse on the pin.
  assign reset_n = stage3;

  // Copies of stage 2 and of the port-open register for far loads. Each
  // copy has the same input as its original, so it holds the same value in
  // every cycle.
  //
  // The credit-open copy follows stage 1. It closes a partition's credit
  // inputs from edge P + 1, while the partition still runs until its reset
  // at P + 3, and opens them at R + 1. Credits at R + 1 and R + 2 meet the
  // partition's reset, and the first one counted is sampled at R + 3.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    mpa_reset_copy u_copy (
      .clk          (clk),
      .reset_pin_n  (reset_pin_n),
      .reset_next_n (stage1),
      .open_next    (open_next),
      .reset_n      (copy_reset_n[i]),
      .port_open    (copy_port_open[i]),
      .credit_open  (copy_credit_open[i])
    );
  end

endmodule

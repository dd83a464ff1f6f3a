// Distributor

module mpa_distributor
  import mpa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_enable,

  // Beats from the return path
  input  logic                                 route_valid,
  input  logic [1:0]                           route_partition,
  input  logic [BEAT_BITS-1:0]                 route_data,
  input  logic [1:0]                           route_kind,
  input  logic                                 route_error,
  input  logic                                 route_last,
  input  logic                                 route_first,
  output logic [PARTITIONS-1:0]                route_space,

  // Headers from the return path
  input  logic                                 header_valid,
  input  logic [1:0]                           header_partition,
  input  logic [127:0]                         header_mask,
  input  logic [DESC_BITS-1:0]                 header_descriptor,
  output logic [PARTITIONS-1:0]                header_room,

  // Context reservation from the walker
  input  logic                                 reserve,
  input  logic [1:0]                           reserve_partition,
  output logic [PARTITIONS-1:0]                context_available,

  // Fill links
  output logic [PARTITIONS-1:0]                fill_valid,
  input  logic [PARTITIONS-1:0]                fill_ready,
  output logic [PARTITIONS-1:0][FILL_BITS-1:0] fill_data,
  output logic [PARTITIONS-1:0][1:0]           fill_type,
  output logic [PARTITIONS-1:0]                fill_last,
  output logic [PARTITIONS-1:0]                fill_error,
  input  logic [PARTITIONS-1:0]                fill_release,

  output logic                                 idle
);

  localparam int COUNT_BITS = $clog2(RESIDENT_CONTEXTS + 1);

  logic [PARTITIONS-1:0]                 push;
  logic [PARTITIONS-1:0]                 header_push;
  logic [PARTITIONS-1:0]                 buffer_empty;
  logic [PARTITIONS-1:0]                 all_free;
  logic [PARTITIONS-1:0][COUNT_BITS-1:0] free_contexts;
  logic [PARTITIONS-1:0]                 taken;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition

    // Route the beat and the header to their partition's buffer
    assign push[p] = route_valid & (route_partition == 2'(p));
    assign header_push[p] = header_valid & (header_partition == 2'(p));

    mpa_fill_buffer u_fill_buffer (
      .clk               (clk),
      .reset             (reset),
      .scan_enable       (scan_enable),
      .push              (push[p]),
      .push_data         (route_data),
      .push_kind         (route_kind),
      .push_error        (route_error),
      .push_last         (route_last),
      .push_first        (route_first),
      .space             (route_space[p]),
      .header_push       (header_push[p]),
      .header_mask       (header_mask),
      .header_descriptor (header_descriptor),
      .header_room       (header_room[p]),
      .fill_valid        (fill_valid[p]),
      .fill_ready        (fill_ready[p]),
      .fill_data         (fill_data[p]),
      .fill_type         (fill_type[p]),
      .fill_last         (fill_last[p]),
      .fill_error        (fill_error[p]),
      .empty             (buffer_empty[p])
    );

    // Count free contexts
    assign taken[p] = reserve & (reserve_partition == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) free_contexts[p] <= COUNT_BITS'(RESIDENT_CONTEXTS);
      else if (fill_release[p] && !taken[p]) free_contexts[p] <= free_contexts[p] + 1'b1;
      else if (taken[p] && !fill_release[p]) free_contexts[p] <= free_contexts[p] - 1'b1;
    end

    assign context_available[p] = free_contexts[p] != '0;
    assign all_free[p] = free_contexts[p] == COUNT_BITS'(RESIDENT_CONTEXTS);

    // Check the context count bounds
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!taken[p] || context_available[p]) else $error("mpa_distributor: context reserved on partition %0d with none free", p);
        assert (!fill_release[p] || taken[p] || !all_free[p]) else $error("mpa_distributor: release on idle partition %0d", p);
      end
    end

  end

  assign idle = (buffer_empty == '1) & (all_free == '1);

endmodule

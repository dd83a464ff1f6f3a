// Pitta-MPA top level

module pitta_mpa
  import mpa_pkg::*;
(
  // Clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,

  // Command port
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [CMD_BITS-1:0]       cmd_data,

  // AXI4 read master
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [ADDR_BITS-1:0]      axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  output logic [3:0]                axi_arcache,
  output logic [2:0]                axi_arprot,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [BEAT_BITS-1:0]      axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  // Raster link 0
  output logic [1:0]                ras0_valid,
  output logic [TRIANGLE_BITS-1:0]  ras0_tri0,
  output logic [TRIANGLE_BITS-1:0]  ras0_tri1,
  output logic                      ras0_last,
  input  logic [1:0]                ras0_credit,

  // Raster link 1
  output logic [1:0]                ras1_valid,
  output logic [TRIANGLE_BITS-1:0]  ras1_tri0,
  output logic [TRIANGLE_BITS-1:0]  ras1_tri1,
  output logic                      ras1_last,
  input  logic [1:0]                ras1_credit,

  // Raster link 2
  output logic [1:0]                ras2_valid,
  output logic [TRIANGLE_BITS-1:0]  ras2_tri0,
  output logic [TRIANGLE_BITS-1:0]  ras2_tri1,
  output logic                      ras2_last,
  input  logic [1:0]                ras2_credit,

  // Raster link 3
  output logic [1:0]                ras3_valid,
  output logic [TRIANGLE_BITS-1:0]  ras3_tri0,
  output logic [TRIANGLE_BITS-1:0]  ras3_tri1,
  output logic                      ras3_last,
  input  logic [1:0]                ras3_credit,

  // Vertex-launch link 0
  output logic                      vtx0_valid,
  input  logic                      vtx0_ready,
  output logic [127:0]              vtx0_data,
  output logic [2:0]                vtx0_count,
  output logic                      vtx0_last,
  output logic [31:0]               vtx0_meshlet_id,
  output logic [31:0]               vtx0_draw_id,

  // Vertex-launch link 1
  output logic                      vtx1_valid,
  input  logic                      vtx1_ready,
  output logic [127:0]              vtx1_data,
  output logic [2:0]                vtx1_count,
  output logic                      vtx1_last,
  output logic [31:0]               vtx1_meshlet_id,
  output logic [31:0]               vtx1_draw_id,

  // Vertex-launch link 2
  output logic                      vtx2_valid,
  input  logic                      vtx2_ready,
  output logic [127:0]              vtx2_data,
  output logic [2:0]                vtx2_count,
  output logic                      vtx2_last,
  output logic [31:0]               vtx2_meshlet_id,
  output logic [31:0]               vtx2_draw_id,

  // Vertex-launch link 3
  output logic                      vtx3_valid,
  input  logic                      vtx3_ready,
  output logic [127:0]              vtx3_data,
  output logic [2:0]                vtx3_count,
  output logic                      vtx3_last,
  output logic [31:0]               vtx3_meshlet_id,
  output logic [31:0]               vtx3_draw_id,

  // Pass-through bus
  input  logic [FAB_BITS-1:0]       fab_in,
  output logic [FAB_BITS-1:0]       fab_out,

  // Scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int CONFIG_READ_BITS = 2;

  // Resets
  logic core_reset_n;
  logic core_port_open;
  logic core_reset;
  logic [PARTITIONS-1:0] core_copy_reset_n;
  logic [PARTITIONS-1:0] core_copy_port_open;
  logic [PARTITIONS-1:0] core_copy_credit_open;
  logic [PARTITIONS-1:0] fab_copy_reset_n;
  logic [PARTITIONS-1:0] fab_copy_port_open;

  // Command decoder
  logic                   replay_valid;
  logic                   replay_ready;
  logic [ADDR_BITS-7:0]   replay_address;
  logic [19:0]            replay_count;
  logic                   block_idle;
  logic [CFG_BITS-1:0]    partition_config;
  logic [PARTITIONS-1:0][CFG_BITS-1:0] cfg_word;
  logic [3:0]             axi_cache;
  logic [2:0]             axi_prot;

  // Walker bursts
  logic                   request_valid;
  logic                   request_ready;
  logic                   axi_request_ready;
  logic [ADDR_BITS-7:0]   request_address;
  logic [2:0]             request_length;
  logic                   tag_list;
  logic [1:0]             tag_partition;
  logic                   tag_vertex;
  logic                   tag_first;
  logic                   tag_last;
  logic [7:0]             tag_slot;
  logic                   tag_space;

  // Entry ring
  logic                   descriptor_read;
  logic [7:0]             descriptor_slot;
  logic [127:0]           descriptor_low;
  logic                   ring_busy;
  logic [8:0]             written_count;
  logic [8:0]             allocated_count;
  logic                   header_taken;
  logic [7:0]             header_taken_slot;
  logic                   ring_write;
  logic [7:0]             ring_write_slot;
  logic [127:0]           ring_write_mask;
  logic [DESC_BITS-1:0]   ring_write_descriptor;
  logic                   header_read;
  logic [7:0]             header_slot;
  logic [127:0]           header_mask;
  logic [DESC_BITS-1:0]   header_descriptor;

  // Read data
  logic                   beat_valid;
  logic                   beat_ready;
  logic [BEAT_BITS-1:0]   beat_data;
  logic                   beat_error;
  logic                   return_idle;

  // Distributor
  logic                   route_valid;
  logic [1:0]             route_partition;
  logic [BEAT_BITS-1:0]   route_data;
  logic [1:0]             route_kind;
  logic                   route_error;
  logic                   route_last;
  logic                   route_first;
  logic [PARTITIONS-1:0]  route_space;
  logic                   header_valid;
  logic [1:0]             header_partition;
  logic [127:0]           header_route_mask;
  logic [DESC_BITS-1:0]   header_route_descriptor;
  logic [PARTITIONS-1:0]  header_room;
  logic                   reserve;
  logic [1:0]             reserve_partition;
  logic [PARTITIONS-1:0]  context_available;
  logic                   distributor_idle;

  // Partition links
  logic [PARTITIONS-1:0][1:0]            ras_credit;
  logic [PARTITIONS-1:0]                 vtx_ready;
  logic [PARTITIONS-1:0]                 fill_valid;
  logic [PARTITIONS-1:0]                 fill_ready;
  logic [PARTITIONS-1:0][FILL_BITS-1:0]  fill_data;
  logic [PARTITIONS-1:0][1:0]            fill_type;
  logic [PARTITIONS-1:0]                 fill_last;
  logic [PARTITIONS-1:0]                 fill_error;
  logic [PARTITIONS-1:0]                 fill_release;
  logic [PARTITIONS-1:0][1:0]            ras_valid;
  logic [PARTITIONS-1:0]                 ras_last;
  logic [PARTITIONS-1:0]                 vtx_valid;
  logic [PARTITIONS-1:0][FAB_BITS-1:0]   fab_chain;
  logic [PARTITIONS-1:0][PARTITION_SCAN_CHAINS-1:0] partition_scan_out;

  // Bridge each reset pin
  mpa_reset_bridge #(
    .COPIES (PARTITIONS)
  ) u_core_reset_bridge (
    .clk            (core_clk),
    .reset_pin_n      (core_rst_n),
    .reset_n          (core_reset_n),
    .port_open        (core_port_open),
    .copy_reset_n     (core_copy_reset_n),
    .copy_port_open   (core_copy_port_open),
    .copy_credit_open (core_copy_credit_open)
  );

  mpa_reset_bridge #(
    .COPIES (PARTITIONS)
  ) u_fab_reset_bridge (
    .clk            (fab_clk),
    .reset_pin_n      (fab_rst_n),
    .reset_n          (),
    .port_open        (),
    .copy_reset_n     (fab_copy_reset_n),
    .copy_port_open   (fab_copy_port_open),
    .copy_credit_open ()
  );

  assign core_reset = !core_reset_n;

  // Decode commands
  mpa_cmd_decoder u_cmd_decoder (
    .clk              (core_clk),
    .reset            (core_reset),
    .port_open        (core_port_open),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .replay_valid     (replay_valid),
    .replay_ready     (replay_ready),
    .replay_address   (replay_address),
    .replay_count     (replay_count),
    .block_idle       (block_idle),
    .partition_config (partition_config),
    .axi_cache        (axi_cache),
    .axi_prot         (axi_prot)
  );

  // Hold configuration until every unit and partition is idle
  assign block_idle = replay_ready & return_idle & distributor_idle;

  // Walk the list
  mpa_list_walker u_list_walker (
    .clk               (core_clk),
    .reset             (core_reset),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_address    (replay_address),
    .replay_count      (replay_count),
    .descriptor_read   (descriptor_read),
    .descriptor_slot   (descriptor_slot),
    .descriptor_low    (descriptor_low),
    .ring_busy         (ring_busy),
    .written_count     (written_count),
    .header_taken      (header_taken),
    .header_taken_slot (header_taken_slot),
    .allocated_count   (allocated_count),
    .context_available (context_available),
    .reserve           (reserve),
    .reserve_partition (reserve_partition),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_address   (request_address),
    .request_length    (request_length),
    .tag_list          (tag_list),
    .tag_partition     (tag_partition),
    .tag_vertex        (tag_vertex),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_slot          (tag_slot)
  );

  // Issue a burst only when both the read master and the tag queue have room
  assign request_ready = axi_request_ready & tag_space;

  // Read over AXI
  mpa_axi_read u_axi_read (
    .clk             (core_clk),
    .reset           (core_reset),
    .port_open       (core_port_open),
    .request_valid   (request_valid),
    .request_ready   (axi_request_ready),
    .request_address (request_address),
    .request_length  (request_length),
    .cache           (axi_cache),
    .prot            (axi_prot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp_error (axi_rresp[1]),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_error      (beat_error)
  );

  // Hold list entries
  mpa_entry_buffer u_entry_buffer (
    .clk               (core_clk),
    .reset             (core_reset),
    .write             (ring_write),
    .write_slot        (ring_write_slot),
    .write_mask        (ring_write_mask),
    .write_descriptor  (ring_write_descriptor),
    .header_read       (header_read),
    .header_slot       (header_slot),
    .header_mask       (header_mask),
    .header_descriptor (header_descriptor),
    .descriptor_read   (descriptor_read),
    .descriptor_slot   (descriptor_slot),
    .descriptor_low    (descriptor_low)
  );

  // Sort returned beats
  mpa_return_path u_return_path (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .tag_push              (request_valid),
    .tag_length            (request_length),
    .tag_list              (tag_list),
    .tag_partition         (tag_partition),
    .tag_vertex            (tag_vertex),
    .tag_first             (tag_first),
    .tag_last              (tag_last),
    .tag_slot              (tag_slot),
    .tag_space             (tag_space),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_data             (beat_data),
    .beat_error            (beat_error),
    .ring_write            (ring_write),
    .ring_write_slot       (ring_write_slot),
    .ring_write_mask       (ring_write_mask),
    .ring_write_descriptor (ring_write_descriptor),
    .header_read           (header_read),
    .header_slot           (header_slot),
    .header_mask           (header_mask),
    .header_descriptor     (header_descriptor),
    .ring_busy             (ring_busy),
    .written_count         (written_count),
    .header_taken          (header_taken),
    .header_taken_slot     (header_taken_slot),
    .allocated_count       (allocated_count),
    .route_valid           (route_valid),
    .route_partition       (route_partition),
    .route_data            (route_data),
    .route_kind            (route_kind),
    .route_error           (route_error),
    .route_last            (route_last),
    .route_first           (route_first),
    .route_space           (route_space),
    .header_valid          (header_valid),
    .header_partition      (header_partition),
    .header_route_mask     (header_route_mask),
    .header_route_descriptor (header_route_descriptor),
    .header_room           (header_room),
    .idle                  (return_idle)
  );

  // Distribute to the partitions
  mpa_distributor u_distributor (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .route_valid       (route_valid),
    .route_partition   (route_partition),
    .route_data        (route_data),
    .route_kind        (route_kind),
    .route_error       (route_error),
    .route_last        (route_last),
    .route_first       (route_first),
    .route_space       (route_space),
    .header_valid      (header_valid),
    .header_partition  (header_partition),
    .header_mask       (header_route_mask),
    .header_descriptor (header_route_descriptor),
    .header_room       (header_room),
    .reserve           (reserve),
    .reserve_partition (reserve_partition),
    .context_available (context_available),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_type         (fill_type),
    .fill_last         (fill_last),
    .fill_error        (fill_error),
    .fill_release      (fill_release),
    .idle              (distributor_idle)
  );

  // Copy the configuration word beside each partition. A partition reads
  // bits 1:0 (flip winding and the spare bit), so only those are copied, and
  // the reserved bits above them are tied low. A CONFIG is written only
  // while the block is idle, and the first fill word of the next replay
  // comes many cycles after the copies have taken it.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_config
    mpa_config_copy #(
      .BITS (CONFIG_READ_BITS)
    ) u_config_copy (
      .clk      (core_clk),
      .config_d (partition_config[CONFIG_READ_BITS-1:0]),
      .config_q (cfg_word[p][CONFIG_READ_BITS-1:0])
    );

    assign cfg_word[p][CFG_BITS-1:CONFIG_READ_BITS] = '0;
  end

  // Ignore the link inputs while the core domain is in reset. A partition
  // runs until two edges after the reset pin is sampled low, so the top
  // closes its inputs in that window. Each link takes the bridge copy placed
  // next to its partition.
  assign ras_credit[0] = ras0_credit & {2{core_copy_credit_open[0]}};
  assign ras_credit[1] = ras1_credit & {2{core_copy_credit_open[1]}};
  assign ras_credit[2] = ras2_credit & {2{core_copy_credit_open[2]}};
  assign ras_credit[3] = ras3_credit & {2{core_copy_credit_open[3]}};
  assign vtx_ready[0] = vtx0_ready & core_copy_port_open[0];
  assign vtx_ready[1] = vtx1_ready & core_copy_port_open[1];
  assign vtx_ready[2] = vtx2_ready & core_copy_port_open[2];
  assign vtx_ready[3] = vtx3_ready & core_copy_port_open[3];

  // Partition 0
  mpa_partition u_partition0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_copy_reset_n[0]),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_copy_reset_n[0]),
    .fill_valid     (fill_valid[0]),
    .fill_ready     (fill_ready[0]),
    .fill_data      (fill_data[0]),
    .fill_type      (fill_type[0]),
    .fill_last      (fill_last[0]),
    .fill_error     (fill_error[0]),
    .fill_release   (fill_release[0]),
    .cfg_word       (cfg_word[0]),
    .ras_valid      (ras_valid[0]),
    .ras_tri0       (ras0_tri0),
    .ras_tri1       (ras0_tri1),
    .ras_last       (ras_last[0]),
    .ras_credit     (ras_credit[0]),
    .vtx_valid      (vtx_valid[0]),
    .vtx_ready      (vtx_ready[0]),
    .vtx_data       (vtx0_data),
    .vtx_count      (vtx0_count),
    .vtx_last       (vtx0_last),
    .vtx_meshlet_id (vtx0_meshlet_id),
    .vtx_draw_id    (vtx0_draw_id),
    .fab_in         (fab_in),
    .fab_out        (fab_chain[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (partition_scan_out[0])
  );

  // Partition 1
  mpa_partition u_partition1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_copy_reset_n[1]),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_copy_reset_n[1]),
    .fill_valid     (fill_valid[1]),
    .fill_ready     (fill_ready[1]),
    .fill_data      (fill_data[1]),
    .fill_type      (fill_type[1]),
    .fill_last      (fill_last[1]),
    .fill_error     (fill_error[1]),
    .fill_release   (fill_release[1]),
    .cfg_word       (cfg_word[1]),
    .ras_valid      (ras_valid[1]),
    .ras_tri0       (ras1_tri0),
    .ras_tri1       (ras1_tri1),
    .ras_last       (ras_last[1]),
    .ras_credit     (ras_credit[1]),
    .vtx_valid      (vtx_valid[1]),
    .vtx_ready      (vtx_ready[1]),
    .vtx_data       (vtx1_data),
    .vtx_count      (vtx1_count),
    .vtx_last       (vtx1_last),
    .vtx_meshlet_id (vtx1_meshlet_id),
    .vtx_draw_id    (vtx1_draw_id),
    .fab_in         (fab_chain[0]),
    .fab_out        (fab_chain[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (partition_scan_out[1])
  );

  // Partition 2
  mpa_partition u_partition2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_copy_reset_n[2]),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_copy_reset_n[2]),
    .fill_valid     (fill_valid[2]),
    .fill_ready     (fill_ready[2]),
    .fill_data      (fill_data[2]),
    .fill_type      (fill_type[2]),
    .fill_last      (fill_last[2]),
    .fill_error     (fill_error[2]),
    .fill_release   (fill_release[2]),
    .cfg_word       (cfg_word[2]),
    .ras_valid      (ras_valid[2]),
    .ras_tri0       (ras2_tri0),
    .ras_tri1       (ras2_tri1),
    .ras_last       (ras_last[2]),
    .ras_credit     (ras_credit[2]),
    .vtx_valid      (vtx_valid[2]),
    .vtx_ready      (vtx_ready[2]),
    .vtx_data       (vtx2_data),
    .vtx_count      (vtx2_count),
    .vtx_last       (vtx2_last),
    .vtx_meshlet_id (vtx2_meshlet_id),
    .vtx_draw_id    (vtx2_draw_id),
    .fab_in         (fab_chain[1]),
    .fab_out        (fab_chain[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (partition_scan_out[2])
  );

  // Partition 3
  mpa_partition u_partition3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_copy_reset_n[3]),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_copy_reset_n[3]),
    .fill_valid     (fill_valid[3]),
    .fill_ready     (fill_ready[3]),
    .fill_data      (fill_data[3]),
    .fill_type      (fill_type[3]),
    .fill_last      (fill_last[3]),
    .fill_error     (fill_error[3]),
    .fill_release   (fill_release[3]),
    .cfg_word       (cfg_word[3]),
    .ras_valid      (ras_valid[3]),
    .ras_tri0       (ras3_tri0),
    .ras_tri1       (ras3_tri1),
    .ras_last       (ras_last[3]),
    .ras_credit     (ras_credit[3]),
    .vtx_valid      (vtx_valid[3]),
    .vtx_ready      (vtx_ready[3]),
    .vtx_data       (vtx3_data),
    .vtx_count      (vtx3_count),
    .vtx_last       (vtx3_last),
    .vtx_meshlet_id (vtx3_meshlet_id),
    .vtx_draw_id    (vtx3_draw_id),
    .fab_in         (fab_chain[2]),
    .fab_out        (fab_chain[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (partition_scan_out[3])
  );

  // Close the output links while the core domain is in reset. Each
  // partition's ports and reset pin take the bridge copy placed next to it.
  assign ras0_valid = ras_valid[0] & {2{core_copy_port_open[0]}};
  assign ras1_valid = ras_valid[1] & {2{core_copy_port_open[1]}};
  assign ras2_valid = ras_valid[2] & {2{core_copy_port_open[2]}};
  assign ras3_valid = ras_valid[3] & {2{core_copy_port_open[3]}};
  assign ras0_last = ras_last[0] & core_copy_port_open[0];
  assign ras1_last = ras_last[1] & core_copy_port_open[1];
  assign ras2_last = ras_last[2] & core_copy_port_open[2];
  assign ras3_last = ras_last[3] & core_copy_port_open[3];
  assign vtx0_valid = vtx_valid[0] & core_copy_port_open[0];
  assign vtx1_valid = vtx_valid[1] & core_copy_port_open[1];
  assign vtx2_valid = vtx_valid[2] & core_copy_port_open[2];
  assign vtx3_valid = vtx_valid[3] & core_copy_port_open[3];

  // Close the pass-through bus while the fabric domain is in reset
  assign fab_out = fab_chain[PARTITIONS-1] & {FAB_BITS{fab_copy_port_open[PARTITIONS-1]}};

  // Tie the scan outputs until scan insertion
  assign scan_out = '0;

  // Leave the burst end, the good-response bit and the scan pins unread.
  // Beats are counted instead, and scan is stitched after synthesis.
  logic unused_inputs;
  assign unused_inputs = ^{axi_rlast, axi_rresp[0], scan_in[TOP_SCAN_CHAINS-1:0], partition_scan_out};

endmodule

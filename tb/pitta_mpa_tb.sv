// Pitta-MPA top-level testbench
`timescale 1ns/1ps

module pitta_mpa_tb;

  localparam int LINKS = 4;
  localparam real FAB_PERIOD_NS = 0.8333;
  localparam longint STALL_LIMIT = 5000;
  localparam int CREDITS = 24;
  localparam int WINDOW_COUNTS = 9;
  localparam longint PROGRESS_INTERVAL = 4000;
  localparam logic [6:0] HELD_ATTRIBUTES = 7'h6B;
  localparam longint LAUNCH_QUIET = 64;
  localparam real READ_RATE_LIMIT = 13.6;
  localparam real REPLAY_RATE_GOAL = 16.25;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  real  core_period_ns = 0.9433;
  logic [63:0] cycle = '0;

  // Command port
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;

  // AXI4 read port
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // Raster links
  logic [1:0]  ras_valid [LINKS];
  logic [17:0] ras_tri0 [LINKS];
  logic [17:0] ras_tri1 [LINKS];
  logic        ras_last [LINKS];
  logic [1:0]  ras_credit [LINKS];

  // Vertex-launch links
  logic         vtx_valid [LINKS];
  logic         vtx_ready [LINKS];
  logic [127:0] vtx_data [LINKS];
  logic [2:0]   vtx_count [LINKS];
  logic         vtx_last [LINKS];
  logic [31:0]  vtx_meshlet_id [LINKS];
  logic [31:0]  vtx_draw_id [LINKS];

  // Pass-through and scan
  logic [287:0] fab_in;
  logic [287:0] fab_out;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

  // Model status
  logic [6:0]  attributes;
  int          commands_taken;
  int          commands_total;
  logic        commands_done;
  logic        probe_taken;
  logic        command_activity;
  int          reads_outstanding;
  int          bursts_taken;
  int          beats_sent;
  logic        axi_activity;
  int          triangles_received [LINKS];
  int          triangles_expected [LINKS];
  logic        triangles_complete [LINKS];
  logic        raster_activity [LINKS];
  int          vertices_received [LINKS];
  int          vertices_expected [LINKS];
  logic        vertices_complete [LINKS];
  logic        vertex_activity [LINKS];
  longint      passthrough_checked;

  // Run settings
  string       test_name;
  string       case_dir;
  string       second_case_dir;
  string       case_root;
  string       revision;
  int          seed;
  logic [31:0] counts [0:15];
  logic [31:0] second_counts [0:15];
  longint      cycle_budget;
  bit          checking;
  bit          failed = 1'b0;

  // Design under test
  pitta_mpa dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .ras0_valid       (ras_valid[0]),
    .ras0_tri0        (ras_tri0[0]),
    .ras0_tri1        (ras_tri1[0]),
    .ras0_last        (ras_last[0]),
    .ras0_credit      (ras_credit[0]),
    .ras1_valid       (ras_valid[1]),
    .ras1_tri0        (ras_tri0[1]),
    .ras1_tri1        (ras_tri1[1]),
    .ras1_last        (ras_last[1]),
    .ras1_credit      (ras_credit[1]),
    .ras2_valid       (ras_valid[2]),
    .ras2_tri0        (ras_tri0[2]),
    .ras2_tri1        (ras_tri1[2]),
    .ras2_last        (ras_last[2]),
    .ras2_credit      (ras_credit[2]),
    .ras3_valid       (ras_valid[3]),
    .ras3_tri0        (ras_tri0[3]),
    .ras3_tri1        (ras_tri1[3]),
    .ras3_last        (ras_last[3]),
    .ras3_credit      (ras_credit[3]),
    .vtx0_valid       (vtx_valid[0]),
    .vtx0_ready       (vtx_ready[0]),
    .vtx0_data        (vtx_data[0]),
    .vtx0_count       (vtx_count[0]),
    .vtx0_last        (vtx_last[0]),
    .vtx0_meshlet_id  (vtx_meshlet_id[0]),
    .vtx0_draw_id     (vtx_draw_id[0]),
    .vtx1_valid       (vtx_valid[1]),
    .vtx1_ready       (vtx_ready[1]),
    .vtx1_data        (vtx_data[1]),
    .vtx1_count       (vtx_count[1]),
    .vtx1_last        (vtx_last[1]),
    .vtx1_meshlet_id  (vtx_meshlet_id[1]),
    .vtx1_draw_id     (vtx_draw_id[1]),
    .vtx2_valid       (vtx_valid[2]),
    .vtx2_ready       (vtx_ready[2]),
    .vtx2_data        (vtx_data[2]),
    .vtx2_count       (vtx_count[2]),
    .vtx2_last        (vtx_last[2]),
    .vtx2_meshlet_id  (vtx_meshlet_id[2]),
    .vtx2_draw_id     (vtx_draw_id[2]),
    .vtx3_valid       (vtx_valid[3]),
    .vtx3_ready       (vtx_ready[3]),
    .vtx3_data        (vtx_data[3]),
    .vtx3_count       (vtx_count[3]),
    .vtx3_last        (vtx_last[3]),
    .vtx3_meshlet_id  (vtx_meshlet_id[3]),
    .vtx3_draw_id     (vtx_draw_id[3]),
    .fab_in           (fab_in),
    .fab_out          (fab_out),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Command driver
  tb_command_driver u_command (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .attributes  (attributes),
    .taken       (commands_taken),
    .total       (commands_total),
    .done        (commands_done),
    .probe_taken (probe_taken),
    .activity    (command_activity)
  );

  // AXI4 read slave
  tb_axi_read_slave u_axi (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cycle        (cycle),
    .attributes   (attributes),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .outstanding  (reads_outstanding),
    .bursts_taken (bursts_taken),
    .beats_sent   (beats_sent),
    .activity     (axi_activity)
  );

  // Raster and vertex-launch models, one pair per link
  for (genvar k = 0; k < LINKS; k++) begin : link
    tb_raster_sink #(.LINK(k)) u_raster (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .cycle          (cycle),
      .valid          (ras_valid[k]),
      .slots0         (ras_tri0[k]),
      .slots1         (ras_tri1[k]),
      .last           (ras_last[k]),
      .credit         (ras_credit[k]),
      .received       (triangles_received[k]),
      .expected_total (triangles_expected[k]),
      .complete       (triangles_complete[k]),
      .activity       (raster_activity[k])
    );

    tb_vertex_sink #(.LINK(k)) u_vertex (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .cycle          (cycle),
      .valid          (vtx_valid[k]),
      .ready          (vtx_ready[k]),
      .data           (vtx_data[k]),
      .count          (vtx_count[k]),
      .last           (vtx_last[k]),
      .meshlet_id     (vtx_meshlet_id[k]),
      .draw_id        (vtx_draw_id[k]),
      .received       (vertices_received[k]),
      .expected_total (vertices_expected[k]),
      .complete       (vertices_complete[k]),
      .activity       (vertex_activity[k])
    );
  end

  // Pass-through checker
  tb_passthrough_checker u_passthrough (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_in        (fab_in),
    .fab_out       (fab_out),
    .beats_checked (passthrough_checked)
  );

  // Report only the first failure of this model
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9433;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(FAB_PERIOD_NS / 4.0);
    forever begin
      #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 64'd1;
  end

  // Hold the design's assertions until reset has acted
  //
  // From a random start the reset bridges' outputs are random too, so an
  // assertion would judge state that no reset has set yet.
  initial $assertoff;

  // Read a case's counts, failing when the case is missing
  task automatic read_counts(input string dir, output logic [31:0] values [0:15]);
    int    file;
    string name;
    name = {dir, "/counts.hex"};
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", name));
    end
    $fclose(file);
    $readmemh(name, values);
    $display("case %s: %0d command words, %0d list entries, %0d meshlets, %0d error beats", dir,
             values[0], values[11], values[10], values[9]);
    $display("case %s: triangles %0d %0d %0d %0d, vertices %0d %0d %0d %0d", dir,
             values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8]);
  endtask

  // Load the expected streams of every link
  task automatic load_links(input string dir, input logic [31:0] values [0:15], input bit prefix_only, input bit at_reset);
    if (at_reset) begin
      link[0].u_raster.load_at_reset(dir, values[1], prefix_only);
      link[1].u_raster.load_at_reset(dir, values[2], prefix_only);
      link[2].u_raster.load_at_reset(dir, values[3], prefix_only);
      link[3].u_raster.load_at_reset(dir, values[4], prefix_only);
      link[0].u_vertex.load_at_reset(dir, values[5], prefix_only);
      link[1].u_vertex.load_at_reset(dir, values[6], prefix_only);
      link[2].u_vertex.load_at_reset(dir, values[7], prefix_only);
      link[3].u_vertex.load_at_reset(dir, values[8], prefix_only);
    end else begin
      link[0].u_raster.load(dir, values[1], prefix_only);
      link[1].u_raster.load(dir, values[2], prefix_only);
      link[2].u_raster.load(dir, values[3], prefix_only);
      link[3].u_raster.load(dir, values[4], prefix_only);
      link[0].u_vertex.load(dir, values[5], prefix_only);
      link[1].u_vertex.load(dir, values[6], prefix_only);
      link[2].u_vertex.load(dir, values[7], prefix_only);
      link[3].u_vertex.load(dir, values[8], prefix_only);
    end
  endtask

  // Set the latencies and back-pressure of a run
  task automatic set_profile(input int latency_low, input int latency_high, input int arready_pct,
                             input int rvalid_pct, input int vtx_ready_pct, input int credit_latency,
                             input bit starve);
    string credit_mode;
    u_axi.configure(latency_low, latency_high, arready_pct, rvalid_pct);
    link[0].u_raster.configure(credit_latency, starve);
    link[1].u_raster.configure(credit_latency, starve);
    link[2].u_raster.configure(credit_latency, starve);
    link[3].u_raster.configure(credit_latency, starve);
    link[0].u_vertex.configure(vtx_ready_pct);
    link[1].u_vertex.configure(vtx_ready_pct);
    link[2].u_vertex.configure(vtx_ready_pct);
    link[3].u_vertex.configure(vtx_ready_pct);
    credit_mode = starve ? "in ones and pairs with gaps, no earlier than" : "exactly";
    $display("profile: read latency %0d to %0d, arready %0d%%, rvalid %0d%%, vtx ready %0d%%, credits %s %0d cycles",
             latency_low, latency_high, arready_pct, rvalid_pct, vtx_ready_pct, credit_mode, credit_latency);
  endtask

  function automatic bit any_failed();
    bit seen;
    seen = failed || u_command.failed || u_axi.failed || u_passthrough.failed;
    seen |= link[0].u_raster.failed || link[1].u_raster.failed || link[2].u_raster.failed || link[3].u_raster.failed;
    seen |= link[0].u_vertex.failed || link[1].u_vertex.failed || link[2].u_vertex.failed || link[3].u_vertex.failed;
    return seen;
  endfunction

  function automatic int total_triangles_received();
    int sum = 0;
    for (int k = 0; k < LINKS; k++) begin
      sum += triangles_received[k];
    end
    return sum;
  endfunction

  function automatic int total_vertices_received();
    int sum = 0;
    for (int k = 0; k < LINKS; k++) begin
      sum += vertices_received[k];
    end
    return sum;
  endfunction

  function automatic bit streams_complete();
    bit all = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      all &= triangles_complete[k] && vertices_complete[k];
    end
    return all;
  endfunction

  function automatic bit links_quiet();
    bit quiet = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      quiet &= (ras_valid[k] == 2'b00) && !vtx_valid[k];
    end
    return quiet;
  endfunction

  // Check that the closing ports stay low through a core reset
  longint core_last_low;
  bit     core_reset_seen;
  bit     core_previous_low;

  initial begin
    core_reset_seen = 1'b0;
    core_previous_low = 1'b0;
  end

  task automatic expect_closed(input longint after_low);
    bit open_port;
    open_port = cmd_ready || axi_arvalid || axi_rready;
    for (int k = 0; k < LINKS; k++) begin
      open_port |= (ras_valid[k] != 2'b00) || vtx_valid[k];
    end
    if (open_port) begin
      fail($sformatf("a port is open %0d cycles after the last low core_rst_n sample (cmd_ready %0d arvalid %0d rready %0d ras_valid %0d%0d%0d%0d vtx_valid %0d%0d%0d%0d)",
                     after_low, cmd_ready, axi_arvalid, axi_rready, ras_valid[0], ras_valid[1], ras_valid[2],
                     ras_valid[3], vtx_valid[0], vtx_valid[1], vtx_valid[2], vtx_valid[3]));
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_previous_low) begin
        expect_closed(0);
      end
      core_reset_seen = 1'b1;
      core_previous_low = 1'b1;
      core_last_low = longint'(cycle);
    end else begin
      if (core_reset_seen && longint'(cycle) - core_last_low <= 4) begin
        expect_closed(longint'(cycle) - core_last_low);
      end
      core_previous_low = 1'b0;
    end
  end

  // Count the records that every link carries before each command word, and
  // the index word of every triangle, from the case's commands and memory
  // image. Table 1 holds the case given after a core reset.
  localparam int COMMAND_WORDS = 4096;
  localparam int RECORDS = 65536;

  int         boundary_triangles [2][0:COMMAND_WORDS][LINKS];
  int         boundary_vertices [2][0:COMMAND_WORDS][LINKS];
  logic [3:0] triangle_word [2][LINKS][0:RECORDS-1];
  int         boundary_table;
  int         beats_expected [2];
  bit         respin;

  task automatic count_entry(input int table_number, input logic [13:0] beat, input logic [31:0] partition_config,
                             inout int rotation, inout int triangles [LINKS], inout int vertices [LINKS],
                             inout int beats);
    logic [511:0] entry;
    logic [7:0]   triangle_count;
    logic [6:0]   vertex_count;
    logic [13:0]  index_beat;
    logic [13:0]  vertex_beat;
    logic [63:0]  referenced;
    logic [31:0]  word;
    bit           keep_all;
    bit           data_error;
    int           link_number;
    int           survivors;

    // Skip an entry with an error response or counts out of range
    if (u_axi.error_beat[beat]) begin
      return;
    end
    entry = u_axi.memory[beat];
    triangle_count = entry[215:208];
    vertex_count = entry[222:216];
    if (triangle_count == 8'd0 || triangle_count > 8'd128 || vertex_count == 7'd0 || vertex_count > 7'd64) begin
      return;
    end
    link_number = rotation % LINKS;
    rotation++;
    beats += (int'(triangle_count) + 15) / 16 + (int'(vertex_count) + 15) / 16;

    // Send nothing for a meshlet with an error on its data
    index_beat = {entry[147:135], 1'b0};
    vertex_beat = {entry[187:175], 1'b0};
    data_error = 1'b0;
    for (int b = 0; b < (int'(triangle_count) + 15) / 16; b++) begin
      data_error |= u_axi.error_beat[index_beat + 14'(b)];
    end
    for (int b = 0; b < (int'(vertex_count) + 15) / 16; b++) begin
      data_error |= u_axi.error_beat[vertex_beat + 14'(b)];
    end
    if (data_error) begin
      return;
    end

    // Count survivors and the vertices they reference
    keep_all = entry[223] || (respin && partition_config[1]);
    referenced = '0;
    survivors = 0;
    for (int t = 0; t < int'(triangle_count); t++) begin
      word = u_axi.memory[index_beat + 14'(t / 16)][32 * (t % 16) +: 32];
      if ((entry[t] || keep_all) && word[7:0] < {1'b0, vertex_count} && word[15:8] < {1'b0, vertex_count} &&
          word[23:16] < {1'b0, vertex_count}) begin
        if (triangles[link_number] + survivors < RECORDS) begin
          triangle_word[table_number][link_number][triangles[link_number] + survivors] = 4'(t / 8);
        end
        survivors++;
        referenced[word[5:0]] = 1'b1;
        referenced[word[13:8]] = 1'b1;
        referenced[word[21:16]] = 1'b1;
      end
    end
    triangles[link_number] += survivors;
    vertices[link_number] += $countones(referenced);
  endtask

  task automatic count_records(input string dir, input logic [31:0] values [0:15], input int table_number);
    logic [79:0] words [0:COMMAND_WORDS-1];
    logic [63:0] word;
    logic [31:0] partition_config;
    int          rotation;
    int          triangles [LINKS];
    int          vertices [LINKS];
    int          beats;
    int          total;

    total = int'(values[0]);
    if (total > COMMAND_WORDS) begin
      fail($sformatf("%0d command words exceed the bench's %0d", total, COMMAND_WORDS));
    end
    if (total > 0) begin
      $readmemh({dir, "/commands.hex"}, words);
    end
    partition_config = '0;
    rotation = 0;
    beats = 0;
    for (int k = 0; k < LINKS; k++) begin
      triangles[k] = 0;
      vertices[k] = 0;
    end

    // Walk the commands as the block must apply them
    for (int i = 0; i <= total; i++) begin
      for (int k = 0; k < LINKS; k++) begin
        boundary_triangles[table_number][i][k] = triangles[k];
        boundary_vertices[table_number][i][k] = vertices[k];
      end
      if (i == total) begin
        break;
      end
      word = words[i][63:0];
      if (word[63:60] == 4'h2 && word[35:32] == 4'h0) begin
        partition_config = word[31:0];
      end
      if (word[63:60] == 4'h1) begin
        beats += int'(word[59:40]);
        for (int n = 0; n < int'(word[59:40]); n++) begin
          count_entry(table_number, word[19:6] + 14'(n), partition_config, rotation, triangles, vertices, beats);
        end
      end
    end
    beats_expected[table_number] = beats;

    // Check the count against the case's own
    for (int k = 0; k < LINKS; k++) begin
      if (triangles[k] != int'(values[1 + k]) || vertices[k] != int'(values[5 + k])) begin
        fail($sformatf("link %0d of %s: the bench counts %0d triangles and %0d vertices, the case %0d and %0d",
                       k, dir, triangles[k], vertices[k], values[1 + k], values[5 + k]));
      end
    end
  endtask

  // Check that a CONFIG word holds every later command until the block is
  // idle, and that the block stays quiet from then until the next REPLAY
  int  words_seen;
  bit  config_pending;
  int  config_word_number;
  bit  config_quiet;
  bit  probe_applied;

  // Window of the read rate, from the first REPLAY word to idle
  bit     replay_seen;
  longint replay_cycle;
  int     replay_beats;
  longint idle_cycle;
  int     idle_beats;

  initial begin
    words_seen = 0;
    config_pending = 1'b0;
    config_word_number = 0;
    config_quiet = 1'b0;
    probe_applied = 1'b0;
    replay_seen = 1'b0;
    boundary_table = 0;
  end

  task automatic expect_idle(input int number);
    bit idle;
    idle = reads_outstanding == 0 && !axi_rvalid && !axi_arvalid && links_quiet();
    for (int k = 0; k < LINKS; k++) begin
      idle &= triangles_received[k] == boundary_triangles[boundary_table][number][k];
      idle &= vertices_received[k] == boundary_vertices[boundary_table][number][k];
    end
    if (!idle) begin
      for (int k = 0; k < LINKS; k++) begin
        $display("link %0d: triangles %0d, %0d before the CONFIG word; vertices %0d, %0d before it", k,
                 triangles_received[k], boundary_triangles[boundary_table][number][k],
                 vertices_received[k], boundary_vertices[boundary_table][number][k]);
      end
      fail($sformatf("cmd_ready rose after CONFIG word %0d before the block was idle (%0d reads outstanding, arvalid %0d, rvalid %0d)",
                     number + 1, reads_outstanding, axi_arvalid, axi_rvalid));
    end
    $display("cycle %0d: CONFIG word %0d applied, cmd_ready high again with the block idle", cycle, number + 1);
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      words_seen = 0;
      config_pending = 1'b0;
      config_quiet = 1'b0;
      probe_applied = 1'b0;
      replay_seen = 1'b0;
    end else if (checking) begin
      if (config_quiet && (axi_arvalid || !links_quiet())) begin
        fail("the block issued a read or sent on a link after a CONFIG word was applied, before the next REPLAY");
      end

      // Apply a held CONFIG word when cmd_ready rises again
      if (config_pending && cmd_ready) begin
        expect_idle(config_word_number);
        config_pending = 1'b0;
        config_quiet = 1'b1;
        if (config_word_number >= commands_total) begin
          probe_applied = 1'b1;
          idle_cycle = longint'(cycle);
          idle_beats = beats_sent;
        end
      end

      // Follow the words taken
      if (cmd_valid && cmd_ready) begin
        if (cmd_data[63:60] == 4'h2) begin
          config_pending = 1'b1;
          config_word_number = (words_seen < commands_total) ? words_seen : commands_total;
        end
        if (cmd_data[63:60] == 4'h1 && cmd_data[59:40] != 20'd0) begin
          config_quiet = 1'b0;
          if (!replay_seen) begin
            replay_seen = 1'b1;
            replay_cycle = longint'(cycle);
            replay_beats = beats_sent;
          end
        end
        words_seen++;
      end
    end
  end

  // Check that both triangles of a cycle come from one index word, and that
  // the partition issues only while its credit count is at the threshold.
  // The count is followed as the partition keeps it: a triangle seen at edge
  // m was decided with the count after edge m-3, and a credit sampled at edge
  // m-3 is counted after edge m-2.
  int         triangles_seen [LINKS];
  int         credit_model [LINKS];
  logic [1:0] credit_history [LINKS][3];
  int         count_history [LINKS][WINDOW_COUNTS];
  int         credit_threshold;

  task automatic clear_credit_model(input int k);
    triangles_seen[k] = 0;
    credit_model[k] = CREDITS;
    for (int j = 0; j < 3; j++) begin
      credit_history[k][j] = 2'd0;
    end
    for (int j = 0; j < WINDOW_COUNTS; j++) begin
      count_history[k][j] = CREDITS;
    end
  endtask

  // A triangle decided in cycle d left a word read no earlier than d-5, and
  // the word was read only after a cycle whose count met the threshold. So
  // some count from d-8 to d-2 (a cycle of margin at each end) must meet it,
  // or the word was held past its window instead of being dropped.
  function automatic bit window_had_credits(input int k);
    bit found = 1'b0;
    for (int j = 2; j < WINDOW_COUNTS; j++) begin
      found |= count_history[k][j] >= credit_threshold;
    end
    return found;
  endfunction

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      clear_credit_model(k);
    end
    credit_threshold = 2;
  end

  always @(posedge core_clk) begin
    int taken;
    int number;
    for (int k = 0; k < LINKS; k++) begin
      if (!core_rst_n) begin
        clear_credit_model(k);
      end else if (checking) begin
        taken = int'(ras_valid[k][0]) + int'(ras_valid[k][1]);
        number = triangles_seen[k];

        // Compare the index words of a pair
        if (ras_valid[k] == 2'b11 && number + 1 < triangles_expected[k] &&
            triangle_word[boundary_table][k][number] != triangle_word[boundary_table][k][number + 1]) begin
          fail($sformatf("raster %0d: triangles %0d and %0d leave in one cycle from index words %0d and %0d", k,
                         number, number + 1, triangle_word[boundary_table][k][number],
                         triangle_word[boundary_table][k][number + 1]));
        end
        triangles_seen[k] += taken;

        // Follow the partition's credit count
        for (int j = WINDOW_COUNTS - 1; j > 0; j--) begin
          count_history[k][j] = count_history[k][j - 1];
        end
        count_history[k][0] = credit_model[k];
        if (taken > 0 && credit_model[k] < credit_threshold) begin
          fail($sformatf("raster %0d: triangles issued with %0d credits, below the threshold of %0d", k,
                         credit_model[k], credit_threshold));
        end
        if (taken > 0 && !window_had_credits(k)) begin
          fail($sformatf("raster %0d: triangle %0d issued after seven cycles below the credit threshold, from a word held past its window",
                         k, number));
        end
        credit_model[k] = credit_model[k] - taken + int'(credit_history[k][2]);
        if (credit_model[k] < 0) begin
          fail($sformatf("raster %0d: %0d credits spent that the partition did not hold", k, -credit_model[k]));
        end
        credit_history[k][2] = credit_history[k][1];
        credit_history[k][1] = credit_history[k][0];
        credit_history[k][0] = ras_credit[k];
      end
    end
  end

  // Measure the steady-state meshlet rate from the last flags
  int     meshlets_done;
  int     meshlets_measured;
  longint measure_start;
  longint measure_end;

  initial begin
    meshlets_done = 0;
    meshlets_measured = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && checking) begin
      for (int k = 0; k < LINKS; k++) begin
        if (ras_valid[k] != 2'b00 && ras_last[k]) begin
          meshlets_done++;
          if (meshlets_done == 16) begin
            measure_start = longint'(cycle);
          end
          if (meshlets_done > 16) begin
            measure_end = longint'(cycle);
            meshlets_measured = meshlets_done - 16;
          end
        end
      end
    end
  end

  // Watch for stalls and the cycle budget
  longint last_activity;

  initial begin
    last_activity = 0;
    cycle_budget = 200000;
  end

  always @(posedge core_clk) begin
    bit moved;
    moved = command_activity || axi_activity || !core_rst_n;
    for (int k = 0; k < LINKS; k++) begin
      moved |= raster_activity[k] || vertex_activity[k];
    end
    if (moved) begin
      last_activity = longint'(cycle);
    end
    if (checking && longint'(cycle) - last_activity > STALL_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles (commands %0d/%0d, reads outstanding %0d, triangles %0d, vertices %0d)",
                     STALL_LIMIT, commands_taken, commands_total, reads_outstanding,
                     total_triangles_received(), total_vertices_received()));
    end
    if (longint'(cycle) > cycle_budget) begin
      fail($sformatf("watchdog: run exceeded its budget of %0d cycles", cycle_budget));
    end
  end

  // Report progress
  always @(posedge core_clk) begin
    if (checking && longint'(cycle) % PROGRESS_INTERVAL == 0) begin
      $display("cycle %0d: commands %0d/%0d, bursts %0d, beats %0d, triangles %0d, vertices %0d, pass-through beats %0d",
               cycle, commands_taken, commands_total, bursts_taken, beats_sent,
               total_triangles_received(), total_vertices_received(), passthrough_checked);
    end
  end

  // Apply both resets at the start
  //
  // Reset pins change on a falling edge, so that the design and the
  // checkers, which sample on rising edges, see the same value in every
  // cycle whatever order the simulator runs them in.
  task automatic initial_reset();
    fork
      begin
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n <= 1'b0;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (2) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n <= 1'b0;
        repeat (8) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n <= 1'b1;
      end
    join
    repeat (2) @(posedge core_clk);
  endtask

  // Wait for a share of a case's triangles with reads still in flight
  task automatic wait_mid_traffic(input int percent, input logic [31:0] values [0:15]);
    int target;
    target = int'((values[1] + values[2] + values[3] + values[4]) * percent / 100);
    while (total_triangles_received() < target || reads_outstanding == 0) begin
      @(posedge core_clk);
    end
  endtask

  // Set the ready rate of every vertex-launch link
  task automatic set_vertex_ready(input int percent);
    link[0].u_vertex.configure(percent);
    link[1].u_vertex.configure(percent);
    link[2].u_vertex.configure(percent);
    link[3].u_vertex.configure(percent);
  endtask

  function automatic bit last_vertex_offered();
    bit offered = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      offered |= vtx_valid[k] && vtx_last[k];
    end
    return offered;
  endfunction

  // Cut the first case with a one-cycle core reset while only vertex launch
  // runs, and start the same case again through it
  task automatic short_reset_in_launch();
    longint quiet_since;
    int     vertices_before;

    // Hold vertex launch until the reads and the raster links have stopped, so
    // that the reset meets the launchers alone
    set_vertex_ready(0);
    quiet_since = longint'(cycle);
    while (total_triangles_received() == 0 || longint'(cycle) - quiet_since < LAUNCH_QUIET) begin
      @(posedge core_clk);
      if (reads_outstanding != 0) begin
        quiet_since = longint'(cycle);
      end
      for (int k = 0; k < LINKS; k++) begin
        if (ras_valid[k] != 2'b00) begin
          quiet_since = longint'(cycle);
        end
      end
    end
    $display("cycle %0d: raster links quiet with vertex launch held, after %0d triangles", cycle,
             total_triangles_received());

    // Release vertex launch and let the launchers stream
    vertices_before = total_vertices_received();
    set_vertex_ready(100);
    while (total_vertices_received() == vertices_before) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge core_clk);
    load_links(case_dir, counts, 1'b1, 1'b1);
    u_command.load_at_reset(case_dir, counts[0]);

    // Pull the pin low for one edge, in a cycle that offers no meshlet's last
    // vertex beat. The launch position of reset_pulse takes such a beat.
    @(negedge core_clk);
    while (last_vertex_offered()) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: one-cycle core reset while vertex launch runs, after %0d vertices", cycle,
             total_vertices_received());
    core_rst_n <= 1'b0;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("cycle %0d: core reset released, starting the case again", cycle);
  endtask

  // Cut the first case with a core reset and start the second through it
  task automatic core_reset_in_traffic();

    // Hold a CONFIG word with other AXI attributes over the reset, which must lose it
    while (!commands_done) begin
      @(posedge core_clk);
    end
    u_command.offer({4'h2, 24'h0, 4'h1, 25'h0, HELD_ATTRIBUTES});
    while (!probe_taken) begin
      @(posedge core_clk);
    end
    $display("cycle %0d: CONFIG word with AXI attributes 0x%02h taken, held while the replay runs", cycle, HELD_ATTRIBUTES);
    wait_mid_traffic(35, counts);
    $display("cycle %0d: core reset with %0d reads outstanding after %0d triangles and %0d vertices",
             cycle, reads_outstanding, total_triangles_received(), total_vertices_received());
    load_links(second_case_dir, second_counts, 1'b0, 1'b1);
    u_command.load_at_reset(second_case_dir, second_counts[0]);
    @(negedge core_clk);
    boundary_table = 1;
    core_rst_n <= 1'b0;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  // Reset the fabric domain alone while a replay runs
  task automatic fabric_reset_in_traffic();
    wait_mid_traffic(30, counts);
    @(posedge fab_clk);
    $display("cycle %0d: fabric reset after %0d pass-through beats", cycle, passthrough_checked);
    @(negedge fab_clk);
    fab_rst_n <= 1'b0;
    repeat (5) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n <= 1'b1;
    $display("cycle %0d: fabric reset released", cycle);
  endtask

  // One-cycle core resets
  localparam int PULSE_LOOKAHEAD = 4;

  string pulse_position;

  function automatic bit last_vertex_taken();
    bit taken = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      taken |= vtx_valid[k] && vtx_ready[k] && vtx_last[k];
    end
    return taken;
  endfunction

  function automatic bit raster_record_last(input int k, input int number);
    logic [19:0] record;
    case (k)
      0: record = link[0].u_raster.expected[number];
      1: record = link[1].u_raster.expected[number];
      2: record = link[2].u_raster.expected[number];
      default: record = link[3].u_raster.expected[number];
    endcase
    return record[19];
  endfunction

  // Find a raster link that carries a triangle now and ends its meshlet
  // within the next few records, so that the partition issues that last
  // triangle while its link is closed
  function automatic bit raster_last_ahead();
    bit ahead = 1'b0;
    int next;
    for (int k = 0; k < LINKS; k++) begin
      if (ras_valid[k] != 2'b00) begin
        next = triangles_received[k] + int'(ras_valid[k][0]) + int'(ras_valid[k][1]);
        for (int j = 0; j < PULSE_LOOKAHEAD; j++) begin
          if (next + j < triangles_expected[k] && raster_record_last(k, next + j)) begin
            ahead = 1'b1;
          end
        end
      end
    end
    return ahead;
  endfunction

  // Pull core_rst_n low for the next edge alone and offer the case again
  // through it. Called at a falling edge.
  task automatic pulse_core_reset(input bit final_pulse);
    load_links(case_dir, counts, !final_pulse, 1'b1);
    u_command.load_at_reset(case_dir, counts[0]);
    core_rst_n <= 1'b0;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("cycle %0d: core reset released, starting the case again", cycle);
  endtask

  // Hold vertex launch until the raster links are quiet, then reset on the
  // edge that takes a meshlet's last vertex beat
  task automatic pulse_on_last_vertex(input bit final_pulse);
    longint quiet_since;

    set_vertex_ready(0);
    quiet_since = longint'(cycle);
    while (total_triangles_received() == 0 || longint'(cycle) - quiet_since < LAUNCH_QUIET) begin
      @(posedge core_clk);
      if (reads_outstanding != 0) begin
        quiet_since = longint'(cycle);
      end
      for (int k = 0; k < LINKS; k++) begin
        if (ras_valid[k] != 2'b00) begin
          quiet_since = longint'(cycle);
        end
      end
    end
    $display("cycle %0d: raster links quiet with vertex launch held, after %0d triangles", cycle,
             total_triangles_received());

    // Release vertex launch and wait for a meshlet's last beat
    set_vertex_ready(100);
    @(negedge core_clk);
    while (!last_vertex_taken()) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: one-cycle core reset on the edge that takes a meshlet's last vertex beat, after %0d vertices",
             cycle, total_vertices_received());
    pulse_core_reset(final_pulse);
  endtask

  // Reset while a raster link is about to send its meshlet's last triangle
  task automatic pulse_on_raster_last(input bit final_pulse);
    wait_mid_traffic(25, counts);
    @(negedge core_clk);
    while (!raster_last_ahead()) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: one-cycle core reset with a meshlet's last triangle due on a raster link, after %0d triangles",
             cycle, total_triangles_received());
    pulse_core_reset(final_pulse);
  endtask

  // Reset on the edge that takes a read beat, with reads outstanding
  task automatic pulse_on_read_beat(input bit final_pulse);
    wait_mid_traffic(50, counts);
    @(negedge core_clk);
    while (!(axi_rvalid && axi_rready)) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: one-cycle core reset on the edge that takes a read beat, with %0d reads outstanding after %0d triangles",
             cycle, reads_outstanding, total_triangles_received());
    pulse_core_reset(final_pulse);
  endtask

  // Run the chosen positions in turn, the last one followed by the case in full
  task automatic core_pulses_in_traffic();
    if (pulse_position == "all" || pulse_position == "launch") begin
      pulse_on_last_vertex(pulse_position == "launch");
    end
    if (pulse_position == "all" || pulse_position == "raster") begin
      pulse_on_raster_last(pulse_position == "raster");
    end
    if (pulse_position == "all" || pulse_position == "read") begin
      pulse_on_read_beat(1'b1);
    end
  endtask

  // Core reset with raster credits one edge after it starts
  localparam logic [1:0] CREDIT_IN_RESET = 2'd2;
  localparam int RESET_WINDOW_EDGES = 6;

  function automatic bit credits_home();
    bit home = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      home &= credit_model[k] == CREDITS;
    end
    return home;
  endfunction

  function automatic bit vertex_streams_complete();
    bit all = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      all &= vertices_complete[k];
    end
    return all;
  endfunction

  task automatic hold_credits(input bit on);
    link[0].u_raster.hold_credits(on);
    link[1].u_raster.hold_credits(on);
    link[2].u_raster.hold_credits(on);
    link[3].u_raster.hold_credits(on);
  endtask

  // Check the credit and ready inputs that edge P + offset samples. Called
  // at the falling edge before it.
  task automatic expect_window_inputs(input int offset);
    logic [1:0] wanted;
    wanted = (offset == 1) ? CREDIT_IN_RESET : 2'd0;
    for (int k = 0; k < LINKS; k++) begin
      if (ras_credit[k] != wanted || !vtx_ready[k]) begin
        fail($sformatf("edge P + %0d samples ras%0d_credit %0d and vtx%0d_ready %0d, the run needs %0d and 1",
                       offset, k, ras_credit[k], k, vtx_ready[k], wanted));
      end
    end
  endtask

  // Finish the replay, reset with credits at edge P + 1, then replay again
  // with credits held back until every link stalls
  task automatic reset_with_credit();
    longint quiet_since;
    int     allowed;

    // Let the replay end and every credit come back
    quiet_since = longint'(cycle);
    while (!streams_complete() || !credits_home() || longint'(cycle) - quiet_since < LAUNCH_QUIET) begin
      @(posedge core_clk);
      if (!links_quiet() || reads_outstanding != 0) begin
        quiet_since = longint'(cycle);
      end
    end
    $display("cycle %0d: replay done, no read outstanding and %0d credits on every raster link", cycle, CREDITS);

    // Reset at edges P and P + 1, with credits at P + 1 and vtxK_ready high up to R + 3
    load_links(case_dir, counts, 1'b0, 1'b1);
    u_command.load_at_reset(case_dir, counts[0]);
    hold_credits(1'b1);
    set_vertex_ready(100);
    @(negedge core_clk);
    link[0].u_raster.credit_in_reset(CREDIT_IN_RESET);
    link[1].u_raster.credit_in_reset(CREDIT_IN_RESET);
    link[2].u_raster.credit_in_reset(CREDIT_IN_RESET);
    link[3].u_raster.credit_in_reset(CREDIT_IN_RESET);
    core_rst_n <= 1'b0;
    $display("cycle %0d: core_rst_n low for edges P and P + 1, with %0d credits on every link at P + 1", cycle,
             CREDIT_IN_RESET);
    for (int offset = 0; offset < RESET_WINDOW_EDGES; offset++) begin
      if (offset == 2) begin
        core_rst_n <= 1'b1;
      end
      expect_window_inputs(offset);
      @(posedge core_clk);
      $display("cycle %0d: edge P + %0d at %0.3f ns samples core_rst_n %0d, rasK_credit %0d %0d %0d %0d", cycle, offset,
               $realtime, core_rst_n, ras_credit[0], ras_credit[1], ras_credit[2], ras_credit[3]);
      @(negedge core_clk);
    end
    $display("cycle %0d: edge R + 3 passed, replaying the case with every credit held back", cycle);

    // Count the triangles that each link sends before it stalls
    allowed = CREDITS - credit_threshold + 2;
    for (int k = 0; k < LINKS; k++) begin
      if (triangles_expected[k] <= allowed) begin
        fail($sformatf("raster %0d: the case has %0d triangles, too few to stall the link", k, triangles_expected[k]));
      end
    end
    quiet_since = longint'(cycle);
    while (!vertex_streams_complete() || reads_outstanding != 0 || longint'(cycle) - quiet_since < LAUNCH_QUIET) begin
      @(posedge core_clk);
      for (int k = 0; k < LINKS; k++) begin
        if (ras_valid[k] != 2'b00) begin
          quiet_since = longint'(cycle);
        end
      end
    end
    $display("cycle %0d: raster links stalled after %0d %0d %0d %0d triangles", cycle, triangles_received[0],
             triangles_received[1], triangles_received[2], triangles_received[3]);
    for (int k = 0; k < LINKS; k++) begin
      if (triangles_received[k] != allowed) begin
        fail($sformatf("raster %0d: %0d triangles sent with every credit held back, expected %0d from %0d credits after the reset",
                       k, triangles_received[k], allowed, CREDITS));
        return;
      end
    end
    $display("cycle %0d: every link held %0d credits after the reset, returning them", cycle, CREDITS);
    hold_credits(1'b0);
  endtask

  // Wait until the block is idle and every record has arrived
  task automatic finish_run();
    int bursts_at_idle;

    while (!commands_done) begin
      @(posedge core_clk);
    end
    $display("cycle %0d: every command word taken, probing for idle with a CONFIG word", cycle);
    u_command.probe_idle();
    while (!probe_taken) begin
      @(posedge core_clk);
    end
    $display("cycle %0d: idle CONFIG word taken, waiting for cmd_ready", cycle);
    while (!probe_applied) begin
      @(posedge core_clk);
    end

    // Let the last beats reach the models
    repeat (8) @(posedge core_clk);
    if (!streams_complete()) begin
      for (int k = 0; k < LINKS; k++) begin
        $display("link %0d: triangles %0d of %0d, vertices %0d of %0d", k, triangles_received[k],
                 triangles_expected[k], vertices_received[k], vertices_expected[k]);
      end
      fail("the block applied the idle CONFIG word with records still missing");
    end
    if (reads_outstanding != 0) begin
      fail($sformatf("the block applied the idle CONFIG word with %0d reads outstanding", reads_outstanding));
    end

    // Watch that nothing more happens
    bursts_at_idle = bursts_taken;
    repeat (64) @(posedge core_clk);
    if (bursts_taken != bursts_at_idle || axi_arvalid) begin
      fail("a read was issued after the block was idle");
    end
    if (!links_quiet()) begin
      for (int k = 0; k < LINKS; k++) begin
        $display("link %0d: ras_valid %0d, vtx_valid %0d", k, ras_valid[k], vtx_valid[k]);
      end
      fail("a link is active after the block was idle");
    end
  endtask

  // Summarise the run and print the throughput figures
  task automatic report();
    longint cycles;
    int     beats;
    real    per_meshlet;

    $display("received %0d triangles and %0d vertices, %0d bursts and %0d beats read, %0d pass-through beats checked",
             total_triangles_received(), total_vertices_received(), bursts_taken, beats_sent, passthrough_checked);
    if (passthrough_checked == 0) begin
      fail("no pass-through beat was checked");
    end
    if (test_name == "workload" || test_name == "page_end") begin
      if (meshlets_measured < 16) begin
        fail($sformatf("only %0d meshlets past the first 16 to measure", meshlets_measured));
      end
      per_meshlet = real'(measure_end - measure_start) / real'(meshlets_measured);
      $display("steady state: %0d meshlets in %0d cycles after the first 16", meshlets_measured,
               measure_end - measure_start);
    end
    if (test_name == "workload") begin
      $display("FIGURE cycles_per_meshlet %0.2f", per_meshlet);
    end
    if (test_name == "page_end") begin
      $display("FIGURE page_end_cycles_per_meshlet %0.2f", per_meshlet);
      if (per_meshlet > REPLAY_RATE_GOAL) begin
        fail($sformatf("%0.2f cycles a meshlet with the list starting near a page end, above the goal of %0.2f",
                       per_meshlet, REPLAY_RATE_GOAL));
      end
    end
    if (test_name == "read_rate") begin
      if (!replay_seen || !probe_applied || counts[10] == 0) begin
        fail("no REPLAY word and no idle block to measure the read rate between");
      end
      cycles = idle_cycle - replay_cycle;
      beats = idle_beats - replay_beats;
      per_meshlet = real'(cycles) / real'(counts[10]);
      $display("read rate: %0d meshlets and %0d beats in %0d cycles from the REPLAY word to idle", counts[10], beats,
               cycles);
      $display("FIGURE read_cycles_per_meshlet %0.2f", per_meshlet);
      $display("FIGURE read_beats_per_cycle %0.3f", real'(beats) / real'(cycles));
      if (beats != beats_expected[0]) begin
        fail($sformatf("%0d beats read, the case needs %0d", beats, beats_expected[0]));
      end
      if (per_meshlet > READ_RATE_LIMIT) begin
        fail($sformatf("%0.2f cycles a meshlet on the read side, above the limit of %0.1f", per_meshlet,
                       READ_RATE_LIMIT));
      end
    end
  endtask

  // Set the latencies and back-pressure of a test, and how many cycles a
  // list entry may take
  task automatic choose_profile(input string name, output longint slowdown);
    int latency_low;
    int latency_high;
    int arready_pct;
    int rvalid_pct;
    int vtx_ready_pct;
    int credit_latency;
    bit starve;

    latency_low = 20;
    latency_high = 200;
    arready_pct = 85;
    rvalid_pct = 85;
    vtx_ready_pct = 85;
    starve = 1'b0;
    slowdown = 2;
    case (name)
      "workload", "config_between": begin
        latency_low = 128;
        latency_high = 128;
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
        slowdown = 1;
      end
      "page_end": begin
        latency_low = 16;
        latency_high = 16;
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
        slowdown = 1;
      end
      "latency_64": begin
        latency_low = 64;
        latency_high = 64;
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
        slowdown = 1;
      end
      "read_rate": begin
        latency_low = 4;
        latency_high = 4;
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
        slowdown = 1;
      end
      "random_culls": begin
        arready_pct = 75;
        rvalid_pct = 75;
        vtx_ready_pct = 70;
      end
      "credit_starve": begin
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
        starve = 1'b1;
        slowdown = 5;
      end
      "backpressure": begin
        arready_pct = 30;
        rvalid_pct = 35;
        vtx_ready_pct = 20;
        slowdown = 6;
      end
      "reset_core", "reset_pulse", "reset_credit": begin
        arready_pct = 100;
        rvalid_pct = 100;
        vtx_ready_pct = 100;
      end
      default: ;
    endcase
    void'($value$plusargs("latency_min=%d", latency_low));
    void'($value$plusargs("latency_max=%d", latency_high));
    if (!$value$plusargs("credit_latency=%d", credit_latency)) begin
      credit_latency = respin ? 6 : 5;
    end
    set_profile(latency_low, latency_high, arready_pct, rvalid_pct, vtx_ready_pct, credit_latency, starve);
  endtask

  // Tests that may follow another in one run, each from a core reset
  string step_tests [$];
  string step_cases [$];
  int    step_seeds [$];

  function automatic bit profile_only(input string name);
    return name == "random_culls" || name == "short_empty" || name == "config_between" || name == "credit_starve" ||
           name == "backpressure" || name == "malformed" || name == "boundary_4k" || name == "latency_64";
  endfunction

  // Read +then=TEST:CASE[:SEED],... into the step lists
  task automatic read_steps();
    string text;
    string fields [$];
    string field;

    if (!$value$plusargs("then=%s", text)) begin
      return;
    end
    if (!profile_only(test_name)) begin
      fail($sformatf("test %s runs a sequence of its own and cannot take +then", test_name));
    end
    text = {text, ","};
    field = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":" || text[i] == ",") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, text.substr(i, i)};
      end
      if (text[i] == ",") begin
        if (fields.size() < 2 || fields.size() > 3 || !profile_only(fields[0]) || fields[1] == "") begin
          fail($sformatf("cannot read step %0d of +then, which must be TEST:CASE or TEST:CASE:SEED with a test that has only a profile",
                         step_tests.size() + 1));
        end
        step_tests.push_back(fields[0]);
        step_cases.push_back(fields[1]);
        step_seeds.push_back((fields.size() == 3) ? fields[2].atoi() : 1);
        fields.delete();
      end
    end
    $display("then %0d more tests, each after a core reset", step_tests.size());
  endtask

  // Load the next test's case and start it from a core reset
  task automatic start_step(input int number);
    longint slowdown;

    test_name = step_tests[number];
    case_dir = {case_root, "/", step_cases[number]};
    seed = step_seeds[number];
    void'($urandom(seed));
    $display("cycle %0d: step %0d of %0d, test=%s case=%s seed=%0d", cycle, number + 2, step_tests.size() + 1,
             test_name, case_dir, seed);

    // Replace the case while the block is idle
    read_counts(case_dir, counts);
    u_axi.clear();
    u_axi.load(case_dir, counts[9], counts[0]);
    count_records(case_dir, counts, 0);
    load_links(case_dir, counts, 1'b0, 1'b1);
    u_command.load_at_reset(case_dir, counts[0]);
    choose_profile(test_name, slowdown);
    cycle_budget = longint'(cycle) + 20000 + 24 * slowdown * longint'(counts[11]);

    // Reset the core domain for 8 cycles, as at the start
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    $display("cycle %0d: core reset released, starting %0d command words", cycle, counts[0]);
  endtask

  // Run
  initial begin
    longint slowdown;
    longint entries;

    // Let every model initialise before loading the case
    checking = 1'b0;
    #0.1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = test_name;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    case_dir = {case_root, "/", case_dir};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision != "base" && revision != "respin") begin
      fail($sformatf("unknown revision %s", revision));
    end
    respin = (revision == "respin");
    credit_threshold = respin ? 4 : 2;
    void'($urandom(seed));
    $display("BENCH test=%s case=%s seed=%0d revision %s core period %0.4f ns", test_name, case_dir, seed, revision,
             core_period_ns);
    read_steps();

    // Load the case
    read_counts(case_dir, counts);
    u_axi.load(case_dir, counts[9], counts[0]);
    u_command.load(case_dir, counts[0]);
    count_records(case_dir, counts, 0);
    if (test_name == "reset_core") begin
      load_links(case_dir, counts, 1'b1, 1'b0);
      if (!$value$plusargs("case2=%s", second_case_dir)) begin
        second_case_dir = "reset_after";
      end
      second_case_dir = {case_root, "/", second_case_dir};
      read_counts(second_case_dir, second_counts);
      u_axi.load(second_case_dir, second_counts[9], second_counts[0]);
      count_records(second_case_dir, second_counts, 1);
    end else if (test_name == "reset_pulse") begin
      load_links(case_dir, counts, 1'b1, 1'b0);
      if (!$value$plusargs("pulse=%s", pulse_position)) begin
        pulse_position = "all";
      end
      if (pulse_position != "all" && pulse_position != "launch" && pulse_position != "raster" &&
          pulse_position != "read") begin
        fail($sformatf("unknown reset position %s", pulse_position));
      end
      $display("one-cycle core resets: %s", pulse_position == "all" ? "launch, raster and read in turn" : pulse_position);
    end else begin
      load_links(case_dir, counts, 1'b0, 1'b0);
    end

    // Choose the latencies and back-pressure
    choose_profile(test_name, slowdown);

    // Allow 24 cycles a list entry at full rate, more under back-pressure
    entries = longint'(counts[11]);
    if (test_name == "reset_core") begin
      entries += longint'(second_counts[11]);
    end
    if (test_name == "reset_pulse") begin
      entries *= (pulse_position == "all") ? 4 : 2;
    end
    if (test_name == "reset_credit") begin
      entries *= 2;
    end
    cycle_budget = 20000 + 24 * slowdown * entries;

    // Reset and start
    initial_reset();
    $asserton;
    checking = 1'b1;
    $display("cycle %0d: reset released, starting %0d command words", cycle, counts[0]);
    u_command.start();

    case (test_name)
      "reset_core": begin
        short_reset_in_launch();
        core_reset_in_traffic();
      end
      "reset_fab":  fabric_reset_in_traffic();
      "reset_pulse": core_pulses_in_traffic();
      "reset_credit": reset_with_credit();
      default: ;
    endcase

    finish_run();
    report();

    // Run the following tests
    for (int number = 0; number < step_tests.size(); number++) begin
      start_step(number);
      finish_run();
      report();
    end

    if (!any_failed()) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// AXI4 read slave model
`timescale 1ns/1ps

module tb_axi_read_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic [6:0]   attributes,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output int           outstanding,
  output int           bursts_taken,
  output int           beats_sent,
  output logic         activity
);

  localparam int MEMORY_BEATS = 16384;
  localparam int OUTSTANDING_LIMIT = 64;
  localparam int PAGE_BYTES = 4096;

  typedef struct {
    logic [13:0] first_beat;
    int          beats;
    longint      ready_cycle;
  } burst_t;

  logic [511:0] memory [0:MEMORY_BEATS-1];
  logic [79:0]  command_words [0:4095];
  logic [39:0]  list_start [$];
  logic [39:0]  list_end [$];
  logic [13:0]  error_list [0:MEMORY_BEATS-1];
  bit           error_beat [0:MEMORY_BEATS-1];
  burst_t       bursts [$];
  int           beat_in_burst;
  bit           armed;
  bit           failed = 1'b0;

  // Waiting read address
  bit           address_waiting;
  logic [39:0]  held_addr;
  logic [7:0]   held_len;
  logic [2:0]   held_size;
  logic [1:0]   held_burst;
  logic [3:0]   held_cache;
  logic [2:0]   held_prot;

  // Profile
  int latency_low = 128;
  int latency_high = 128;
  int arready_percent = 100;
  int rvalid_percent = 100;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'd0;
    axi_rlast = 1'b0;
    outstanding = 0;
    bursts_taken = 0;
    beats_sent = 0;
    activity = 1'b0;
    armed = 1'b0;
    for (int i = 0; i < MEMORY_BEATS; i++) begin
      memory[i] = '0;
      error_beat[i] = 1'b0;
    end
  end

  // Report only the first failure of this model
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL axi cycle %0d: %s", cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic configure(input int low, input int high, input int arready_pct, input int rvalid_pct);
    latency_low = low;
    latency_high = high;
    arready_percent = arready_pct;
    rvalid_percent = rvalid_pct;
  endtask

  // Forget every loaded image, error beat and list range
  task automatic clear();
    for (int i = 0; i < MEMORY_BEATS; i++) begin
      memory[i] = '0;
      error_beat[i] = 1'b0;
    end
    list_start.delete();
    list_end.delete();
  endtask

  // Load a case image over the memory, adding its error beats and list ranges
  task automatic load(input string case_dir, input int error_count, input int command_count);
    string name;
    name = {case_dir, "/memory.hex"};
    $readmemh(name, memory);
    if (command_count > 0) begin
      name = {case_dir, "/commands.hex"};
      $readmemh(name, command_words);
      for (int i = 0; i < command_count; i++) begin
        if (command_words[i][63:60] == 4'h1 && command_words[i][59:40] != 20'd0) begin
          list_start.push_back({command_words[i][39:6], 6'd0});
          list_end.push_back({command_words[i][39:6], 6'd0} + 40'(command_words[i][59:40]) * 40'd64);
        end
      end
    end
    if (error_count > 0) begin
      name = {case_dir, "/errors.hex"};
      $readmemh(name, error_list);
      for (int i = 0; i < error_count; i++) begin
        error_beat[error_list[i]] = 1'b1;
      end
    end
  endtask

  // Check and queue a read address
  task automatic take_address();
    burst_t burst;
    int beats;
    int page_offset;
    bit in_list;
    beats = int'(axi_arlen) + 1;
    page_offset = int'(axi_araddr[11:0]);
    if (axi_arsize != 3'd6) begin
      fail($sformatf("arsize %0d, expected 6", axi_arsize));
    end
    if (axi_arburst != 2'd1) begin
      fail($sformatf("arburst %0d, expected 1 (INCR)", axi_arburst));
    end
    if (axi_arlen > 8'd7) begin
      fail($sformatf("arlen %0d above 7", axi_arlen));
    end
    if (axi_araddr[5:0] != 6'd0) begin
      fail($sformatf("araddr 0x%010h is not 64-byte aligned", axi_araddr));
    end
    if (page_offset + beats * 64 > PAGE_BYTES) begin
      fail($sformatf("burst at 0x%010h of %0d beats crosses a 4 KB boundary", axi_araddr, beats));
    end
    in_list = 1'b0;
    for (int i = 0; i < list_start.size(); i++) begin
      if (axi_araddr >= list_start[i] && axi_araddr < list_end[i]) begin
        in_list = 1'b1;
        if (axi_araddr + 40'(beats * 64) > list_end[i]) begin
          fail($sformatf("list burst at 0x%010h of %0d beats runs past the list's end 0x%010h", axi_araddr, beats, list_end[i]));
        end
      end
    end
    if (!in_list && beats > 2) begin
      fail($sformatf("index or vertex burst at 0x%010h of %0d beats, at most 2 allowed", axi_araddr, beats));
    end
    if (axi_arcache != attributes[3:0] || axi_arprot != attributes[6:4]) begin
      fail($sformatf("arcache %0d arprot %0d, configuration gives arcache %0d arprot %0d",
                     axi_arcache, axi_arprot, attributes[3:0], attributes[6:4]));
    end
    burst.first_beat = axi_araddr[19:6];
    burst.beats = beats;
    burst.ready_cycle = longint'(cycle) + longint'($urandom_range(latency_high, latency_low));
    bursts.push_back(burst);
    bursts_taken++;
    if (bursts.size() > OUTSTANDING_LIMIT) begin
      fail($sformatf("%0d bursts outstanding, limit %0d", bursts.size(), OUTSTANDING_LIMIT));
    end
  endtask

  always @(posedge clk) begin
    activity <= 1'b0;

    // Drop every read in a core reset
    if (!rst_n) begin
      armed = 1'b1;
      bursts.delete();
      beat_in_burst = 0;
      address_waiting = 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'd0;
    end else if (armed) begin

      // Check that a waiting address holds
      if (address_waiting) begin
        if (!axi_arvalid) begin
          fail("axi_arvalid dropped before axi_arready");
        end
        if (axi_araddr != held_addr || axi_arlen != held_len || axi_arsize != held_size ||
            axi_arburst != held_burst || axi_arcache != held_cache || axi_arprot != held_prot) begin
          fail("read address channel changed while waiting for axi_arready");
        end
      end

      // Take a read address
      if (axi_arvalid && axi_arready) begin
        take_address();
        activity <= 1'b1;
      end
      address_waiting = axi_arvalid && !axi_arready;
      held_addr = axi_araddr;
      held_len = axi_arlen;
      held_size = axi_arsize;
      held_burst = axi_arburst;
      held_cache = axi_arcache;
      held_prot = axi_arprot;

      // Complete a data beat
      if (axi_rvalid && axi_rready) begin
        activity <= 1'b1;
        beats_sent++;
        beat_in_burst++;
        if (beat_in_burst == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
      end

      // Offer the next beat in order
      if (!axi_rvalid || axi_rready) begin
        if (bursts.size() > 0 && bursts[0].ready_cycle <= longint'(cycle) + 1 &&
            $urandom_range(99) < rvalid_percent) begin
          logic [13:0] beat;
          beat = bursts[0].first_beat + 14'(beat_in_burst);
          axi_rvalid <= 1'b1;
          axi_rdata <= memory[beat];
          axi_rresp <= error_beat[beat] ? 2'd2 : 2'd0;
          axi_rlast <= (beat_in_burst == bursts[0].beats - 1);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end
    end

    outstanding <= bursts.size();
    axi_arready <= ($urandom_range(99) < arready_percent);
  end

endmodule

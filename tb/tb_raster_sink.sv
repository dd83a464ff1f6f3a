// Raster link model
`timescale 1ns/1ps

module tb_raster_sink #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cycle,
  input  logic [1:0]  valid,
  input  logic [17:0] slots0,
  input  logic [17:0] slots1,
  input  logic        last,
  output logic [1:0]  credit,
  output int          received,
  output int          expected_total,
  output logic        complete,
  output logic        activity
);

  localparam int RECORDS = 65536;
  localparam int CREDITS = 24;
  localparam int DUE_SLOTS = 64;

  logic [19:0] expected [0:RECORDS-1];
  bit          cut;
  bit          armed;
  bit          failed = 1'b0;

  // Case for the next core reset
  string       next_case;
  int          next_count;
  bit          next_cut;
  bit          next_pending;

  // Credit return state
  int          latency = 5;
  bit          starve;
  int          in_flight;
  int          due [0:DUE_SLOTS-1];
  int          eligible;
  int          gap;
  int          single_wait;
  bit          hold;

  // Credits driven in the next reset cycle
  logic [1:0]  reset_credit;
  bit          reset_credit_armed;

  initial begin
    credit = 2'd0;
    received = 0;
    expected_total = 0;
    complete = 1'b0;
    in_flight = 0;
    activity = 1'b0;
    armed = 1'b0;
    cut = 1'b0;
    next_pending = 1'b0;
    starve = 1'b0;
    hold = 1'b0;
    reset_credit_armed = 1'b0;
    clear_credits();
  end

  // Report only the first failure of this model
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL raster %0d cycle %0d: %s", LINK, cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic clear_credits();
    for (int i = 0; i < DUE_SLOTS; i++) begin
      due[i] = 0;
    end
    eligible = 0;
    gap = 0;
    single_wait = 0;
    in_flight = 0;
  endtask

  task automatic configure(input int return_latency, input bit starve_credits);
    latency = return_latency;
    starve = starve_credits;
  endtask

  // Keep due credits back until released, then return them two a cycle
  task automatic hold_credits(input bit on);
    hold = on;
  endtask

  // Drive credits in the cycle after the next reset edge, as a raster side
  // that is not reset with the block would
  task automatic credit_in_reset(input logic [1:0] value);
    reset_credit = value;
    reset_credit_armed = 1'b1;
  endtask

  // Load the expected stream of a case; a cut stream is checked as a prefix
  task automatic load(input string case_dir, input int count, input bit prefix_only);
    string name;
    name = $sformatf("%s/raster_%0d.hex", case_dir, LINK);
    if (count > RECORDS) begin
      fail($sformatf("%0d records exceed the bench's %0d", count, RECORDS));
    end
    if (count > 0) begin
      $readmemh(name, expected);
    end
    expected_total = count;
    cut = prefix_only;
    received = 0;
    complete = (count == 0) && !prefix_only;
  endtask

  task automatic load_at_reset(input string case_dir, input int count, input bit prefix_only);
    next_case = case_dir;
    next_count = count;
    next_cut = prefix_only;
    next_pending = 1'b1;
  endtask

  // Compare one triangle with the next record
  task automatic check_triangle(input logic [17:0] slots, input string lane, output logic record_last);
    logic [19:0] record;
    if (received >= expected_total) begin
      fail($sformatf("extra triangle %s 0x%05h after all %0d expected", lane, slots, expected_total));
    end
    record = expected[received];
    if (slots != record[17:0]) begin
      fail($sformatf("triangle %0d on %s is slots %0d,%0d,%0d, expected %0d,%0d,%0d", received, lane,
                     slots[5:0], slots[11:6], slots[17:12], record[5:0], record[11:6], record[17:12]));
    end
    record_last = record[19];
    received++;
  endtask

  always @(posedge clk) begin
    int          count;
    int          give;
    logic        last0;
    logic        last1;
    logic        expect_last;

    activity <= 1'b0;

    // Reset the raster pipe with the core domain
    if (!rst_n) begin
      armed = 1'b1;
      clear_credits();
      credit <= reset_credit_armed ? reset_credit : 2'd0;
      reset_credit_armed = 1'b0;
      if (next_pending) begin
        load(next_case, next_count, next_cut);
        next_pending = 1'b0;
      end
    end else if (armed) begin

      // Check the link rules
      if (valid == 2'b10) begin
        fail("valid bit 1 set without bit 0");
      end
      if (valid == 2'b00 && last) begin
        fail("last set with no triangle");
      end
      count = int'(valid[0]) + int'(valid[1]);

      // Check that the raster side never holds more than 24 triangles
      if (in_flight + count > CREDITS) begin
        fail($sformatf("overflow: %0d triangles not yet returned", in_flight + count));
      end
      in_flight = in_flight + count - int'(credit);

      // Compare with the expected stream
      if (count > 0) begin
        activity <= 1'b1;
        check_triangle(slots0, "tri0", last0);
        expect_last = last0;
        if (valid[1]) begin
          if (last0) begin
            fail("tri1 follows the last triangle of its meshlet in one cycle");
          end
          check_triangle(slots1, "tri1", last1);
          expect_last = last1;
        end
        if (last != expect_last) begin
          fail($sformatf("last is %0d on the cycle of triangle %0d, expected %0d", last, received - 1, expect_last));
        end
        complete = !cut && received == expected_total;
      end

      // Return each credit no earlier than its latency
      due[6'(cycle - 64'd1 + 64'(latency))] += count;
      eligible += due[6'(cycle)];
      due[6'(cycle)] = 0;
      give = 0;
      if (!starve) begin
        give = (eligible > 2) ? 2 : eligible;
      end else if (gap > 0) begin
        gap--;
      end else if (eligible >= 2) begin
        give = ($urandom_range(3) == 0) ? 1 : 2;
        gap = $urandom_range(9, 1);
      end else if (eligible == 1 && single_wait >= 12) begin
        give = 1;
        gap = $urandom_range(9, 1);
      end

      // Keep every due credit while held
      if (hold) begin
        give = 0;
      end
      single_wait = (eligible == 1 && give == 0) ? single_wait + 1 : 0;
      eligible -= give;
      credit <= 2'(give);
    end
  end

endmodule

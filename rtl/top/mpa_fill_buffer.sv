// Fill buffer and fill register of one partition

module mpa_fill_buffer
  import mpa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,

  // Beats from the return path
  input  logic                 push,
  input  logic [BEAT_BITS-1:0] push_data,
  input  logic [1:0]           push_kind,
  input  logic                 push_error,
  input  logic                 push_last,
  input  logic                 push_first,
  output logic                 space,

  // Headers from the return path
  input  logic                 header_push,
  input  logic [127:0]         header_mask,
  input  logic [DESC_BITS-1:0] header_descriptor,
  output logic                 header_room,

  // Fill link
  output logic                 fill_valid,
  input  logic                 fill_ready,
  output logic [FILL_BITS-1:0] fill_data,
  output logic [1:0]           fill_type,
  output logic                 fill_last,
  output logic                 fill_error,

  output logic                 empty
);

  // Three beats let one partition take two 2-beat bursts that come back to
  // back at one beat a cycle, while it passes them on at half a beat a cycle,
  // so that the in-order return path does not wait on this buffer.
  localparam int ENTRIES = 3;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]                entry_clk;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_data;
  logic [ENTRIES-1:0][1:0]           entry_kind;
  logic [ENTRIES-1:0]                entry_error;
  logic [ENTRIES-1:0]                entry_last;
  logic [ENTRIES-1:0]                entry_first;
  logic [INDEX_BITS-1:0]             write_index;
  logic [INDEX_BITS-1:0]             read_index;
  logic [COUNT_BITS-1:0]             count;
  logic                              full;
  logic                              upper_half;
  logic                              header_clk;
  logic                              header_valid;
  logic [127:0]                      header_mask_q;
  logic [DESC_BITS-1:0]              header_descriptor_q;
  logic                              header_upper;
  logic                              header_sent;
  logic                              header_next;
  logic                              fill_load;
  logic                              take_header;
  logic                              take_beat;
  logic                              take;
  logic                              pop;
  logic [ENTRIES-1:0]                lower_select;
  logic [ENTRIES-1:0]                upper_select;
  logic                              mask_select;
  logic                              descriptor_select;
  logic [FILL_BITS-1:0]              entry_word;
  logic [ENTRIES-1:0][FILL_BITS-1:0] entry_terms;
  logic [FILL_BITS-1:0]              next_word;
  logic                              fill_clk;

  // Store each beat in the next free entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    mpa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [BEAT_BITS-1:0] data;
    logic [1:0]           kind;
    logic                 error;
    logic                 last;
    logic                 first;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
      kind <= push_kind;
      error <= push_error;
      last <= push_last;
      first <= push_first;
    end

    assign entry_data[i] = data;
    assign entry_kind[i] = kind;
    assign entry_error[i] = error;
    assign entry_last[i] = last;
    assign entry_first[i] = first;
  end

  // Store the next meshlet's header
  mpa_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_push),
    .scan_enable (scan_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_mask_q <= header_mask;
    header_descriptor_q <= header_descriptor;
  end

  // Send the header's two words ahead of its meshlet's first beat, then each
  // beat as two fill words, bits 255:0 first. Room for a beat counts only the
  // entries held at the start of the cycle, so that fill_ready stops at this
  // buffer's output stage. The full flag keeps that room in a register of its
  // own, so that it leaves for the return path straight from a flop.
  assign fill_load = !fill_valid | fill_ready;
  assign header_next = (count != '0) & entry_first[read_index] & !upper_half & !header_sent;
  assign take_header = fill_load & header_next & header_valid;
  assign take_beat = fill_load & (count != '0) & !header_next;
  assign take = take_header | take_beat;
  assign pop = take_beat & upper_half;
  assign space = !full;
  assign header_room = !header_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      upper_half <= 1'b0;
      full <= 1'b0;
      header_valid <= 1'b0;
      header_upper <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      if (push) write_index <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
      if (pop) read_index <= (read_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push && !pop) full <= count == COUNT_BITS'(ENTRIES - 1);
      else if (pop && !push) full <= 1'b0;
      if (take_beat) upper_half <= !upper_half;
      if (header_push) header_valid <= 1'b1;
      else if (take_header && header_upper) header_valid <= 1'b0;
      if (take_header) header_upper <= !header_upper;
      if (take_header && header_upper) header_sent <= 1'b1;
      else if (take_beat) header_sent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) fill_valid <= 1'b0;
    else if (fill_load) fill_valid <= take;
  end

  // Type each word
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_type <= FILL_MASK;
      fill_last <= 1'b0;
      fill_error <= 1'b0;
    end else if (take) begin
      fill_type <= header_next ? (header_upper ? FILL_DESCRIPTOR : FILL_MASK) : entry_kind[read_index];
      fill_last <= !header_next & entry_last[read_index] & upper_half;
      fill_error <= !header_next & entry_error[read_index];
    end
  end

  // Select the next word with one-hot terms
  for (genvar i = 0; i < ENTRIES; i++) begin : g_select
    assign lower_select[i] = !header_next & (read_index == INDEX_BITS'(i)) & !upper_half;
    assign upper_select[i] = !header_next & (read_index == INDEX_BITS'(i)) & upper_half;
    assign entry_terms[i] = ({FILL_BITS{lower_select[i]}} & entry_data[i][FILL_BITS-1:0])
                          | ({FILL_BITS{upper_select[i]}} & entry_data[i][BEAT_BITS-1:FILL_BITS]);
  end

  assign mask_select = header_next & !header_upper;
  assign descriptor_select = header_next & header_upper;

  always_comb begin
    entry_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_word = entry_word | entry_terms[i];
    end
  end

  assign next_word = entry_word
                   | ({FILL_BITS{mask_select}} & FILL_BITS'(header_mask_q))
                   | ({FILL_BITS{descriptor_select}} & FILL_BITS'(header_descriptor_q));

  mpa_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= next_word;
  end

  assign empty = (count == '0) & !fill_valid & !header_valid;

  // Check the buffer bounds
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || space) else $error("mpa_fill_buffer: push into a full buffer");
      assert (full == (count == COUNT_BITS'(ENTRIES))) else $error("mpa_fill_buffer: full flag out of step with the count");
      assert (!header_push || header_room) else $error("mpa_fill_buffer: header into a full header register");
    end
  end

endmodule

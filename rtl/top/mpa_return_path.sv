// Read return path

module mpa_return_path
  import mpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Burst tags from the walker, in issue order
  input  logic                  tag_push,
  input  logic [2:0]            tag_length,
  input  logic                  tag_list,
  input  logic [1:0]            tag_partition,
  input  logic                  tag_vertex,
  input  logic                  tag_first,
  input  logic                  tag_last,
  input  logic [7:0]            tag_slot,
  output logic                  tag_space,

  // Beats from the read master
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic                  beat_error,

  // Entry ring
  output logic                  ring_write,
  output logic [7:0]            ring_write_slot,
  output logic [127:0]          ring_write_mask,
  output logic [DESC_BITS-1:0]  ring_write_descriptor,
  output logic                  header_read,
  output logic [7:0]            header_slot,
  input  logic [127:0]          header_mask,
  input  logic [DESC_BITS-1:0]  header_descriptor,
  output logic                  ring_busy,
  output logic [8:0]            written_count,
  output logic                  header_taken,
  output logic [7:0]            header_taken_slot,
  input  logic [8:0]            allocated_count,

  // Beats to the distributor
  output logic                  route_valid,
  output logic [1:0]            route_partition,
  output logic [BEAT_BITS-1:0]  route_data,
  output logic [1:0]            route_kind,
  output logic                  route_error,
  output logic                  route_last,
  output logic                  route_first,
  input  logic [PARTITIONS-1:0] route_space,

  // Headers to the distributor
  output logic                  header_valid,
  output logic [1:0]            header_partition,
  output logic [127:0]          header_route_mask,
  output logic [DESC_BITS-1:0]  header_route_descriptor,
  input  logic [PARTITIONS-1:0] header_room,

  output logic                  idle
);

  localparam int TAG_BITS = 7;
  localparam int QUEUE_DEPTH = MAX_OUTSTANDING_BURSTS;
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int HEADER_DEPTH = PARTITIONS * RESIDENT_CONTEXTS;
  localparam int HEADER_POINTER_BITS = $clog2(HEADER_DEPTH);

  // Tag queue with a registered head
  logic [TAG_BITS-1:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_POINTER_BITS:0]   queue_stored;
  logic [QUEUE_POINTER_BITS:0]   queue_stored_next;
  logic                          queue_load;

  logic                          head_valid;
  logic [2:0]                    head_length;
  logic                          head_list;
  logic [1:0]                    head_partition;
  logic                          head_vertex;
  logic                          head_first;
  logic                          head_last;
  logic                          head_free;
  logic                          head_valid_next;
  logic [TAG_BITS-1:0]           tag_word;
  logic [TAG_BITS-1:0]           head_word;

  // Ring slots and partitions of the headers still to send, one per
  // reserved context
  logic [9:0]                     header_queue [HEADER_DEPTH];
  logic [9:0]                     header_entry;
  logic [HEADER_POINTER_BITS-1:0] header_write_pointer;
  logic [HEADER_POINTER_BITS-1:0] header_read_pointer;
  logic [HEADER_POINTER_BITS:0]   header_stored;
  logic                           header_push;

  // Beat and header handling
  logic [2:0]                    beat_count;
  logic                          header_wait;
  logic                          burst_end;
  logic                          list_beat;
  logic                          data_beat;
  logic                          header_start;
  logic                          burst_done;
  logic [DESC_BITS-1:0]          list_descriptor;

  // Store each tag as its burst is issued. A list burst keeps its length
  // where a meshlet burst keeps its flags, since it needs none of them.
  assign tag_word = tag_list ? {1'b1, 3'b0, tag_length} : {1'b0, tag_partition, tag_vertex, tag_first, tag_last, tag_length[0]};

  always_ff @(posedge clk) begin
    if (tag_push) queue[queue_write_pointer] <= tag_word;
  end

  assign queue_load = head_free & (queue_stored != '0);
  assign queue_stored_next = queue_stored + {{QUEUE_POINTER_BITS{1'b0}}, tag_push} - {{QUEUE_POINTER_BITS{1'b0}}, queue_load};
  assign head_valid_next = queue_load | (head_valid & !head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_stored <= '0;
      head_valid <= 1'b0;
      tag_space <= 1'b0;
    end else begin
      if (tag_push) queue_write_pointer <= queue_write_pointer + 1'b1;
      if (queue_load) queue_read_pointer <= queue_read_pointer + 1'b1;
      queue_stored <= queue_stored_next;
      head_valid <= head_valid_next;
      tag_space <= queue_stored_next + {{QUEUE_POINTER_BITS{1'b0}}, head_valid_next} < (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load) head_word <= queue[queue_read_pointer];
  end

  assign head_list = head_word[6];
  assign head_partition = head_word[5:4];
  assign head_vertex = head_word[3];
  assign head_first = head_word[2];
  assign head_last = head_word[1];
  assign head_length = head_list ? head_word[2:0] : {2'b0, head_word[0]};

  // Queue the ring slot of each meshlet's header
  assign header_push = tag_push & !tag_list & tag_first;

  always_ff @(posedge clk) begin
    if (header_push) header_queue[header_write_pointer] <= {tag_partition, tag_slot};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_write_pointer <= '0;
      header_read_pointer <= '0;
      header_stored <= '0;
    end else begin
      if (header_push) header_write_pointer <= header_write_pointer + 1'b1;
      if (header_start) header_read_pointer <= header_read_pointer + 1'b1;
      header_stored <= header_stored + {{HEADER_POINTER_BITS{1'b0}}, header_push} - {{HEADER_POINTER_BITS{1'b0}}, header_start};
    end
  end

  // Check the outstanding limit and the header queue
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!tag_push || queue_stored + {{QUEUE_POINTER_BITS{1'b0}}, head_valid} < (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH))
        else $error("mpa_return_path: more than %0d bursts outstanding", QUEUE_DEPTH);
      assert (!header_push || header_stored < (HEADER_POINTER_BITS + 1)'(HEADER_DEPTH))
        else $error("mpa_return_path: more headers queued than contexts");
      assert (!header_start || header_stored != '0) else $error("mpa_return_path: header with no queued slot");
    end
  end

  // Decide what the head burst does this cycle
  assign burst_end = beat_count == head_length;
  assign list_beat = beat_valid & head_valid & head_list;
  assign data_beat = beat_valid & head_valid & !head_list & route_space[head_partition];
  assign beat_ready = list_beat | data_beat;
  assign burst_done = beat_ready & burst_end;
  assign head_free = !head_valid | burst_done;

  always_ff @(posedge clk) begin
    if (reset) beat_count <= '0;
    else if (burst_done) beat_count <= '0;
    else if (beat_ready) beat_count <= beat_count + 3'd1;
  end

  // Read the oldest queued header from the ring in a cycle without a list
  // beat, once its partition's header register is free. Headers travel
  // beside the beats, and the fill buffer puts each one ahead of its
  // meshlet's first beat. One header every two cycles leaves the room
  // check free of a header still in flight.
  assign header_entry = header_queue[header_read_pointer];
  assign header_start = (header_stored != '0) & !header_wait & !list_beat & header_room[header_entry[9:8]];

  always_ff @(posedge clk) begin
    if (reset) header_wait <= 1'b0;
    else header_wait <= header_start;
  end

  // Keep the walker off the ring whenever the return path uses it
  assign ring_busy = list_beat | header_start;

  // Write list beats into the ring. An error response zeroes the triangle
  // count, so that the walker skips the entry as malformed.
  always_comb begin
    list_descriptor = beat_data[128 +: DESC_BITS];
    if (beat_error) list_descriptor[DESC_TRIANGLE_COUNT_LSB +: 8] = 8'd0;
  end

  assign ring_write = list_beat;
  assign ring_write_slot = written_count[7:0];
  assign ring_write_mask = beat_data[127:0];
  assign ring_write_descriptor = list_descriptor;

  always_ff @(posedge clk) begin
    if (reset) written_count <= '0;
    else if (list_beat) written_count <= written_count + 9'd1;
  end

  // Check that list beats land only in allocated slots
  always_ff @(posedge clk) begin
    if (!reset && list_beat) begin
      assert (written_count != allocated_count) else $error("mpa_return_path: list beat for an unallocated ring slot");
    end
  end

  // Send the header in the cycle after its read
  assign header_read = header_start;
  assign header_slot = header_entry[7:0];

  always_ff @(posedge clk) begin
    if (header_start) begin
      header_taken_slot <= header_slot;
      header_partition <= header_entry[9:8];
    end
  end

  assign header_taken = header_wait;
  assign header_valid = header_wait;
  assign header_route_mask = header_mask;
  assign header_route_descriptor = header_descriptor;

  // Send the beat at the head
  assign route_valid = data_beat;
  assign route_partition = head_partition;
  assign route_data = beat_data;
  assign route_kind = head_vertex ? FILL_VERTEX : FILL_INDEX;
  assign route_error = beat_error;
  assign route_last = head_last & burst_end;
  assign route_first = head_first & (beat_count == 3'd0);

  assign idle = !head_valid & (queue_stored == '0) & (header_stored == '0) & !header_wait;

endmodule

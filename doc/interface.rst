Pitta-MPA interface
===================

Pitta-MPA replays the meshlets that a binning pass found visible. You start a replay with a command that gives a list in memory. The block reads the list and each listed meshlet over its AXI4 read port, and sends the surviving triangles of each meshlet to one of four raster links and the global indices of the vertices they use to the matching vertex-launch link. A 288-bit bus of a neighbouring unit passes through the block on its own clock.

This page gives everything that is seen at the ports and in the configuration registers. All numbers that a testbench needs are stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.06 GHz (943.3 ps). Every port except the pass-through bus is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, synchronous to ``core_clk`` (it is timed like any other input).
   * - ``fab_clk``
     - in
     - Fabric clock, 1.2 GHz (833.3 ps), asynchronous to ``core_clk``. Only the pass-through bus uses it.
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, synchronous to ``fab_clk``.

No signal crosses between the two clock domains. Either clock can stop between edges, for any length of time, and start again, and the other domain carries on unaffected. While its clock is stopped, a domain holds its state and the values on its outputs, and it resumes from that state at the next edge. A clock can also never start. The other domain then runs normally, and the outputs of the unclocked domain are undefined. A reset pin acts only at edges of its own clock, so you reset a domain with its clock running.

Command interface
-----------------

The command interface is a valid/ready link on the west edge. A word transfers at a rising edge of ``core_clk`` at which ``cmd_valid`` and ``cmd_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - A command word is offered.
   * - ``cmd_ready``
     - out
     - 1
     - The decoder takes the word at this edge.
   * - ``cmd_data``
     - in
     - 64
     - Command word.

Bits 63:60 of a command word give its opcode.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 1
     - REPLAY
     - 59:40 entry count (0 to 1,048,575), 39:6 list address bits 39:6. Bits 5:0 of the list address are zero.
   * - 2
     - CONFIG
     - 35:32 register number, 31:0 value.
   * - others
     - none
     - The word is taken and ignored.

Bits outside the fields of a command (REPLAY bits 5:0, CONFIG bits 59:36) are ignored.

The decoder holds one command word at a time and takes the next word only after it has finished with the held one. Commands therefore act in the order they were given. A word is finished at the first edge after its transfer unless work in flight holds it, as the table below gives. ``cmd_ready`` is low from the transfer until the word is finished and high again at the next edge, so words that are not held can transfer at every second edge. The block is idle when the list walker has no replay, no AXI read is outstanding, the distributor and the fill links are empty and every partition has released all its contexts.

.. list-table:: Command words that meet work in flight
   :header-rows: 1

   * - Held word
     - Outcome
   * - REPLAY of 1 or more entries while the walker runs a replay
     - Held until every entry of the running list has returned and been checked and the walker has passed every list and meshlet read of that replay to the read master, where up to two of them can still wait for ``axi_arready``. It is handed to the walker at the next edge, and its meshlets follow the running replay's in the rotation.
   * - REPLAY of 1 or more entries while the walker runs no replay
     - Handed to the walker at the first edge after the transfer, whatever reads are still outstanding.
   * - REPLAY with an entry count of 0, or a word with another opcode
     - Finished at the first edge after the transfer, whatever is in flight. It does nothing.
   * - CONFIG
     - Held until the block is idle. The register is written in the cycle after the first cycle, counting from the transfer, in which the block is idle, so the write applies to every later replay and to none before it. A CONFIG that meets an idle block therefore writes at the first edge after the transfer.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Register
     - Bits
     - Reset value
   * - 0
     - Partition configuration word, sent unchanged to every partition
     - 0 flip winding, 1 reserved (spare), 31:2 reserved
     - 0
   * - 1
     - AXI attributes
     - 3:0 ``axi_arcache``, 6:4 ``axi_arprot``, 31:7 reserved
     - 0x00000002

A write to another register number is held until the block is idle like any CONFIG and then writes nothing. Since every write waits for the idle block, ``axi_arcache`` and ``axi_arprot`` change only while no burst is outstanding, and each meshlet sees one value of the partition configuration word from its first fill word to its last triangle and vertex. Reserved bits are stored, read by nothing, and have no effect. Flip winding set means that every triangle leaves with its second and third slots exchanged (see the raster link).

List and meshlet formats
------------------------

A visible list is a sequence of 64-byte entries at the list address, one AXI beat each. Byte addresses are little-endian, so bit ``i`` of a beat is bit ``i`` of ``axi_rdata``.

.. list-table:: List entry
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - Cull mask. Bit t set means triangle t survives.
   * - 167:128
     - Index-data address. Bits 6:0 are ignored.
   * - 207:168
     - Vertex-list address. Bits 6:0 are ignored.
   * - 215:208
     - Triangle count, 1 to 128.
   * - 222:216
     - Vertex count, 1 to 64.
   * - 223
     - Keep-all flag.
   * - 255:224
     - Meshlet identifier.
   * - 287:256
     - Draw identifier.
   * - 511:288
     - Reserved, ignored.

Bits 319:128 are the 192-bit descriptor. Triangle t of a meshlet is 32-bit word t of its index data, with its three local vertex indices in bits 7:0, 15:8 and 23:16 and bits 31:24 ignored. The index data of a meshlet with triangle count N is ``ceil(N / 16)`` beats. The vertex list is one 32-bit global vertex index per local vertex, ``ceil(V / 16)`` beats for vertex count V.

A triangle survives when all of these hold: its cull-mask bit is set or the keep-all flag is set, its number is below the triangle count, and each of its three local indices is below the vertex count. A vertex is referenced when at least one surviving triangle uses it. A triangle that names one vertex twice survives like any other and references that vertex once. The compact slot of a referenced vertex is the number of referenced vertices with a smaller local index, so slots run from 0 without gaps.

Malformed fields
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Triangle count 0 or above 128
     - The entry is skipped: no index or vertex read, nothing on any link, and it takes no place in the partition rotation.
   * - Vertex count 0 or above 64
     - The entry is skipped, as above.
   * - Both counts out of range
     - The entry is skipped, as above.
   * - A local index at or above the vertex count
     - That triangle does not survive, and its indices mark no vertex.
   * - Cull-mask bits at or above the triangle count
     - Ignored.
   * - Reserved bits, bits 6:0 of the index-data and vertex-list addresses, bits 31:24 of an index word
     - Ignored.
   * - Error response (``axi_rresp`` 2 or 3) on a list beat
     - That entry is skipped, as above.
   * - Error response on an index or vertex beat
     - The meshlet sends nothing on its raster and vertex-launch links. Its other beats are still read. It keeps its place in the rotation and its context is released as for an empty meshlet.

AXI4 read master
----------------

The read master sits on the south edge. It has one ID, so the ID signals are left out and every read returns in order. Every burst is INCR with 64-byte beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``axi_arvalid``
     - out
     - 1
     - Read address valid.
   * - ``axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``axi_araddr``
     - out
     - 40
     - Byte address, 64-byte aligned.
   * - ``axi_arlen``
     - out
     - 8
     - Beats less one: 0 to 7 for list reads, 0 or 1 for index and vertex reads.
   * - ``axi_arsize``
     - out
     - 3
     - Always 6 (64 bytes).
   * - ``axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``axi_arcache``
     - out
     - 4
     - From configuration register 1.
   * - ``axi_arprot``
     - out
     - 3
     - From configuration register 1.
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - Read data ready. It can drop while a destination buffer is full.
   * - ``axi_rdata``
     - in
     - 512
     - Read data.
   * - ``axi_rresp``
     - in
     - 2
     - 0 and 1 are good, 2 and 3 are errors.
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst. The block counts beats itself and does not read it.

No burst crosses a 4 KB boundary. A list burst is 8 beats, shorter only where the list ends or a 4 KB boundary comes first. Index and vertex reads are 2-beat bursts, with a 1-beat burst for an odd last beat. All read addresses (list, index data and vertex list) wrap at 40 bits. At most 64 bursts are outstanding. The walker reads list entries ahead into a ring of 256 entries and interleaves list reads with index and vertex reads, so a long list does not hold back the partitions. A meshlet's cull mask and descriptor are read back from the ring once its first burst has been issued, in a cycle without a list beat, and go to its partition ahead of its first index word.

Bursts come from three kinds of source: the next list burst, the first burst of the next meshlet in the rotation, and the next burst of each partition's meshlet in progress. Within each kind the order is fixed. List bursts follow the list. A partition has at most one meshlet in progress on the read port, and its bursts go out in meshlet order, index data before the vertex list and each in ascending address order. The table below gives which source goes first where they meet. Which sources are ready in a given cycle depends on the read latency and on back-pressure, so the interleaving of the kinds and of the partitions on the AR channel is free, and you must not predict it from the list. Only the order within each kind, and what each link carries, follow from the inputs.

.. list-table:: Requests that meet at the read port
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - A list burst and a meshlet burst
     - They take turns. The list burst goes first if the last burst issued was a meshlet burst, and waits otherwise.
   * - The first burst of a new meshlet and a later burst of a meshlet in progress
     - The new meshlet's first burst goes first.
   * - Later bursts of meshlets in progress on two or more partitions
     - Round robin. The first ready partition after the one served last by such a burst goes first.
   * - A returned beat for a partition whose three-beat buffer in the distributor is full
     - It waits, and every beat behind it waits too, list beats and beats for other partitions included, because data returns in order. A beat enters the buffer only in a cycle that starts with at most two beats in it, so a beat that arrives as the oldest one leaves waits one cycle. The buffer passes on half a beat a cycle while ``fill_ready`` is high, and two 2-beat bursts of its partition that come back to back enter it without a wait. ``axi_rready`` is low in every cycle in which the read master holds two beats that it has not passed on, and high otherwise while the port is open.
   * - A header to read for a partition whose header register is full
     - Headers are read in the order of their meshlets' first bursts, one at most every second cycle. The oldest waits until its partition's header register is free, which it is from the cycle after the register's descriptor word moves into the fill register, and headers behind it wait too. Beats are not held up by a waiting header until the meshlet's first beat reaches the front of its buffer.
   * - A list beat written into the ring, a header read from it and the walker's descriptor read
     - The list beat and the header read come from the one return path and never fall in one cycle. A header read waits in every cycle with a list beat, and the descriptor read waits in every cycle in which the return path writes a list beat or reads a header.
   * - A list read and a ring entry still in use
     - A list read is issued only when the ring has a free entry for each of its beats. Entries are freed in ring order, each only after its header has been read for its partition or the walker has skipped it.
   * - A descriptor read and the write of its entry
     - The walker reads an entry no earlier than the cycle after its list beat was written, and sees the written value.
   * - A burst issued and another burst completing
     - Both are counted. The completed burst's place among the 64 is offered again from the next cycle.

Partition rotation
------------------

Partitions are numbered 0 to 3 from west to east, and raster link k and vertex-launch link k belong to partition k. Meshlets that are not skipped go to the partitions in strict rotation: the n-th such meshlet since the end of a core reset goes to partition ``n mod 4``, across replays. The distributor waits for that partition to have a free context. The stream on every link therefore follows from the inputs alone, whatever the latencies. The links are not ordered against one another, so meshlet n + 1 can leave on its link before meshlet n has left on its own.

The distributor reserves a context of the partition when the meshlet's first read is issued, and a partition frees a context with one ``fill_release`` pulse (see the fill link). A context freed by a pulse in cycle t can be reserved from cycle t + 1. A release pulse and a reservation for one partition in the same cycle leave its count of free contexts unchanged.

Raster links
------------

Each raster link ``rasK_`` (K = 0 to 3) is on the north edge. It carries up to two triangles a cycle and has no ready signal. Flow control is by credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rasK_valid``
     - out
     - 2
     - Bit 0: ``rasK_tri0`` holds a triangle. Bit 1: ``rasK_tri1`` holds one. Bit 1 is set only with bit 0.
   * - ``rasK_tri0``, ``rasK_tri1``
     - out
     - 18
     - Compact slots of the triangle's vertices: bits 5:0 first, 11:6 second, 17:12 third.
   * - ``rasK_last``
     - out
     - 1
     - This cycle holds the last surviving triangle of its meshlet.
   * - ``rasK_credit``
     - in
     - 2
     - Credits returned in this cycle, 0 to 2. The value 3 is not allowed.

Triangles leave in increasing triangle number within a meshlet, ``tri0`` before ``tri1``, and meshlets leave in the order the partition received them. Both triangles of a cycle come from the same index word, so a cycle never holds triangles of two meshlets. A meshlet with no surviving triangle sends nothing on its raster link. With flip winding set, the second and third slots are exchanged.

A link holds 24 credits after reset, one per triangle. The partition spends a credit for each triangle it issues and issues a pair (or a single) only while at least 2 credits remain. A triangle is on the link two cycles after the partition decides to issue it. The raster side returns at most two credits a cycle, and the partition can spend a credit 2 cycles after it was on ``rasK_credit``. The link is budgeted for a raster side that returns each credit 5 cycles after the cycle in which its triangle was on the link. The round trip, from the decision to issue to the credit being spendable again, is then 9 cycles, 4 of them inside the partition, and 2 x 9 + 2 = 20 credits keep the link busy at two triangles a cycle. A raster side may return any credit later, and the link then runs slower but loses nothing. A credit on ``rasK_credit`` in cycle t joins the count at the end of cycle t + 1, in the same update that takes the credits of any issue decided in cycle t + 1. The decision of a cycle uses the count from the start of that cycle, so it never counts a credit returned in the same cycle. The raster side can never receive more than 24 triangles that it has not yet returned.

The respin raises the threshold to 4 and the raster side's return latency to 6 cycles (2 x 10 + 4 = 24).

In the respin, bit 1 of the partition configuration word (replay all) acts as if every descriptor had its keep-all flag set: every triangle below the triangle count survives, except one with a local index at or above the vertex count. In the base the bit has no effect.

Vertex-launch links
-------------------

Each vertex-launch link ``vtxK_`` is a valid/ready link on the north edge. A beat transfers at an edge at which ``vtxK_valid`` and ``vtxK_ready`` are both high. While valid is high and ready is low, every output of the link holds its value.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``vtxK_valid``
     - out
     - 1
     - A beat is offered.
   * - ``vtxK_ready``
     - in
     - 1
     - Mesh-shader launch takes the beat.
   * - ``vtxK_data``
     - out
     - 128
     - Up to four 32-bit global vertex indices, lane 0 in bits 31:0.
   * - ``vtxK_count``
     - out
     - 3
     - Lanes that hold an index, 1 to 4, from lane 0 up.
   * - ``vtxK_last``
     - out
     - 1
     - Last beat of the meshlet.
   * - ``vtxK_meshlet_id``
     - out
     - 32
     - Meshlet identifier of the beat's meshlet.
   * - ``vtxK_draw_id``
     - out
     - 32
     - Draw identifier of the beat's meshlet.

The referenced vertices of a meshlet leave in compact-slot order, four to a beat except the last beat. A meshlet with no referenced vertex sends nothing. Lanes above ``vtxK_count`` are undefined.

A partition holds up to ``RESIDENT_CONTEXTS`` meshlets at once (a package parameter of 2 to 4, set to 4), one in each of its resident contexts, and sends the triangles and the vertices of each independently. The raster link and the vertex-launch link of one partition are therefore not ordered against each other, and a meshlet's vertices can leave before, during or after its triangles. A context is freed only when both of its streams are done. While one link is held inside meshlet m (by credits or by ``vtxK_ready``), the other can finish meshlets m to m + ``RESIDENT_CONTEXTS`` - 1 of its partition and then waits.

Pass-through bus
----------------

``fab_in`` (288 bits, west edge) and ``fab_out`` (288 bits, east edge) are synchronous to ``fab_clk``. The value on ``fab_in`` in fabric cycle c is on ``fab_out`` in cycle c + 4, with one register in each partition. There is no valid or ready.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Hold it at 0 in functional operation.
   * - ``scan_in``
     - in
     - 72
     - Chain inputs: bits 23:0 for the top's own chains, then 12 for each partition from west to east.
   * - ``scan_out``
     - out
     - 72
     - Chain outputs, numbered as ``scan_in``.

Scan flops are added after synthesis. In the RTL ``scan_out`` is 0.

Resets
------

Let P be the first rising edge of a clock at which its reset pin is sampled low, and R the first edge after that at which it is sampled high. Edges are counted in that clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports closed
     - Closed
     - Open again
   * - ``core_rst_n``
     - ``cmd_ready``, ``axi_arvalid``, ``axi_rready``, ``rasK_valid``, ``rasK_last``, ``vtxK_valid``
     - low from edge P
     - may rise from edge R + 3
   * - ``fab_rst_n``
     - ``fab_out``
     - 0 from edge P
     - carries the beat captured at edge R + 3 and later ones, each 4 cycles after it was on ``fab_in``

Closing outputs change only at a clock edge, so a receiver that keeps running never sees them change inside a cycle. A port that is still open in the cycle before edge P (``cmd_ready`` high in that cycle, for example) takes a transfer at edge P itself. That transfer completes at the pins, and the reset then loses whatever the block took in with it. From edge P + 1 to edge R + 3, no valid/ready port takes a transfer and ``vtxK_ready`` is ignored, because the outputs in the table rise no earlier than edge R + 3. The first transfer can therefore fall at edge R + 4. A credit sampled at any edge from P to R + 2 is lost, and one sampled at edge R + 3 or later counts, so a raster side that leaves its own reset with the block returns nothing before that edge.

Inside the block, the top's core logic and the four partitions are reset at the same edges, P + 3 to R + 2, however short the pulse: each partition registers its copy of the bridge's second stage once more, and the top's logic takes the bridge's third stage. No transfer between the top and a partition can then fall between their two resets.

A core reset alone stops and clears the core domain, the configuration registers and any command word that the decoder holds included. Reads in flight are lost, and the AXI slave and the raster pipes are reset with it, so every raster link holds 24 credits again and the first meshlet after the reset goes to partition 0. The pass-through bus keeps running. A fabric reset alone clears the pass-through registers and loses the beats in flight, and replay continues. No signal crosses between the domains, so a reset of one domain never meets a transfer of the other, and the two resets may overlap in any order, each acting as it does alone.

Fill link (inside the block)
----------------------------

Each partition receives its meshlets from the distributor over a fill link. Chip integration never sees it, but it is the partition's boundary, so it is given here.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Direction
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - A fill word is offered.
   * - ``fill_ready``
     - out
     - 1
     - The partition takes the word at this edge.
   * - ``fill_data``
     - in
     - 256
     - Fill word.
   * - ``fill_type``
     - in
     - 2
     - 0 cull mask (bits 127:0), 1 descriptor (bits 191:0), 2 index word (8 triangles), 3 vertex-list word (8 global indices).
   * - ``fill_last``
     - in
     - 1
     - Last word of the meshlet.
   * - ``fill_error``
     - in
     - 1
     - The word came from a beat with an error response.
   * - ``fill_release``
     - out
     - 1
     - One-cycle pulse: a context has been freed.
   * - ``cfg_word``
     - in
     - 32
     - Partition configuration word. It changes only while the partition is idle.

A meshlet arrives as its cull mask, its descriptor, ``2 x ceil(N / 16)`` index words and ``2 x ceil(V / 16)`` vertex-list words, the last with ``fill_last``. Each 512-bit beat is sent as two fill words, bits 255:0 first. Words beyond the triangle or vertex count are sent and ignored. A meshlet with an error response still sends every word, ending with ``fill_last``, and the words of the failed beats carry ``fill_error``. A context is freed, with one release pulse, when its last triangle and its last vertex have left, or without waiting for a stream for a meshlet with nothing to send, but never before the context filled ahead of it. Every partition port is registered inside the partition, with one exception: ``vtx_ready`` drives the load enable of the vertex-launch output registers directly, since a registered copy would offer a taken beat again. No path runs from a partition input to a partition output.

Inside a partition, the fill shares the single-port SRAMs with the compactor and the launcher, and every context is filled, sent and freed in turn. Where these meet, the outcomes are as follows.

.. list-table:: Requests that meet in a partition
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Compactor read and fill write on one index buffer
     - The read goes ahead. The index word waits in every cycle in which the compactor reads that buffer, and the words behind it wait too, so ``fill_ready`` drops once the partition's one-word skid register is full. A write to the other index buffer goes ahead in the same cycle as the read.
   * - Launcher read and fill write on the vertex-list buffer
     - The write goes ahead. The launcher's read waits in every cycle in which a vertex-list word is written.
   * - A fill word and the compaction or launch of one context
     - They never meet. A partition fills its contexts in a fixed rotation and frees them in the same order, the distributor reserves a context only after it has counted a release pulse for it, and the compactor and the launcher start on a context only after its last fill word. No address of an index or vertex-list buffer is written and read in one cycle, and a context's header fields, masks and remap table are never written while its meshlet is still being sent.
   * - Contexts whose streams finish in one cycle
     - They are freed one a cycle in fill order, with one ``fill_release`` pulse each on consecutive cycles.
   * - A newly read index word and a word still issuing at the compactor's pair register
     - The word already there issues first. The new word takes its place only in the cycle in which that word issues its final pair. Otherwise the new word is dropped and read again, with the rest of its meshlet, before any later word, so triangles still leave in order.

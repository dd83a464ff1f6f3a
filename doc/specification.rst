Pitta-MPA specification
=======================

Pitta-MPA is the meshlet replay assembler of a mesh-shading GPU, and the GPU carries eight of them, one per graphics cluster. A binning pass records the meshlets that it found visible, each with a 128-bit cull mask that marks its surviving triangles. In the render pass, Pitta-MPA fetches only those meshlets again and assembles their surviving triangles for four raster pipes.

A command starts the replay of one visible list in memory. The top walks the list over a 512-bit AXI4 read port, keeps each entry's cull mask and descriptor in SRAM, reads the meshlet's index words and vertex list, and hands the meshlet to one of four identical partitions. A partition stores the meshlet, marks and numbers the vertices that its surviving triangles use, sends those vertices' global indices to mesh-shader launch, and sends the surviving triangles, with their indices remapped to the compact vertex slots, to its raster pipe. A meshlet has up to 64 vertices and 128 triangles, and each triangle is a 32-bit word holding three 8-bit local indices. A 288-bit bus of a neighbouring unit also passes through all four partitions on its own clock.

Everything that is seen at the ports and in the configuration registers, including the memory formats, the outcome of malformed input and the outcome wherever two requests meet, is specified in `Pitta-MPA interface <interface.rst>`_. This page describes how the block is built to meet it. The findings of the design review and the tests that cover them are in `Design review <design_review.rst>`_, and the Murphi models of the credit loop and the fill handshake are described in `Protocol models <protocol_models.rst>`_.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (module and sign-off level)
     - ``pitta_mpa``
   * - Partition (module and sign-off level, hardened once)
     - ``mpa_partition``, instances ``u_partition0`` to ``u_partition3`` from west to east
   * - Core clock and its reset
     - ``core_clk``, ``core_rst_n`` (active low)
   * - Fabric clock and its reset
     - ``fab_clk``, ``fab_rst_n`` (active low)
   * - Timing modes
     - ``func``, ``shift``
   * - Resident contexts per partition
     - ``RESIDENT_CONTEXTS`` in ``rtl/mpa_pkg.sv``, 2 to 4, set to 4

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``mpa_cmd_decoder``
     - Takes 64-bit command words. It starts a replay, or writes a configuration register once the block is idle, so that a configuration write applies only to later replays.
   * - ``mpa_list_walker``
     - Reads list entries ahead into the entry ring in bursts of at most 8 beats, issues each well-formed entry's index and vertex-list reads as 2-beat bursts, and interleaves list reads with meshlet reads.
   * - ``mpa_axi_read``
     - AXI4 read master with one ID, so that data returns in order. It keeps up to 64 bursts outstanding, and no burst crosses a 4 KB boundary.
   * - ``mpa_return_path``
     - Sends each returned beat, in order, to the entry ring or to the fill buffer of the partition that its meshlet was given, at one beat a cycle. Beside the beats it reads each meshlet's header (mask and descriptor) from the ring, in any cycle without a list beat, and sends it to the partition's fill buffer.
   * - ``mpa_entry_buffer``
     - The ring of 256 list entries: the cull masks in one 256x128 SRAM and the descriptors in one 256x128 and one 256x64 SRAM.
   * - ``mpa_distributor``
     - Counts each partition's free contexts and gives meshlets to the partitions in strict rotation, reserving a context before the meshlet's first read goes out.
   * - ``mpa_fill_buffer`` (one for each partition)
     - Holds three beats and one header for its partition and drives the fill register that sits under the partition's south edge. It sends the header's two words ahead of the meshlet's first beat. It admits a beat only while it holds fewer than three at the start of the cycle, so ``fill_ready`` ends at its own output stage. Three beats take two of its partition's 2-beat bursts that come back to back, while it passes them on at half a beat a cycle, so the in-order return path does not wait on it.
   * - ``mpa_config_copy`` (one for each partition)
     - The partition's copy of the configuration register, under its south edge, which drives ``cfg_word``. It follows the command decoder's register one cycle later.
   * - ``mpa_reset_bridge`` (one for each clock)
     - Stages its reset pin for the domain and opens the domain's ports three edges after release. A copy beside each partition closes that partition's links, ``rasK_credit`` from the edge after the pin is sampled low and ``vtxK_ready`` with ``vtxK_valid``, while the partition still runs ahead of its own reset.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``mpa_fill_unit``
     - Registers the fill port, holds one word in its skid, drives ``fill_ready`` from a register, captures each meshlet's header (the keep-all flag into ``keep_all_q``) and writes index and vertex-list words into the SRAMs.
   * - ``mpa_reference_decode``
     - Turns the local indices of each written index word's surviving triangles into the context's 64-bit referenced-vertex mask.
   * - ``mpa_remap_builder``
     - After the last index word, writes each referenced vertex's compact slot into the context's 64-entry remap table over two cycles.
   * - ``mpa_context_store`` and ``mpa_context_control``
     - Hold each context's header, masks and remap table, and free contexts in order, at most one a cycle, each with one ``fill_release`` pulse.
   * - ``mpa_compactor``
     - Reads the index words that hold a survivor, selects two survivors a cycle, remaps their six indices and drives the raster link. It holds the credit counter and the threshold compare (``mpa_credit_threshold``).
   * - ``mpa_vertex_launcher`` and ``mpa_vertex_port``
     - Read the vertex list and send the referenced vertices' global indices, four a cycle, in compact-slot order.
   * - ``mpa_pass_through``
     - The one ``fab_clk`` register of the pass-through bus.
   * - ``mpa_sram_64x256`` (three)
     - Wrappers of the two index buffers and the vertex-list buffer. Each asserts that a read and a write never reach its one port in the same cycle.

SRAMs, clock gates (``mpa_clock_gate``) and reset bridges each sit behind a wrapper module.

Partition pipeline
------------------

Fill side
~~~~~~~~~

A meshlet arrives on the fill link as its cull mask, its descriptor, its index words and its vertex-list words, into a context that the distributor has already reserved. Meshlet m of a partition goes to index buffer m mod 2, in a 16-word slot, and its vertex list goes to an 8-word slot of the vertex-list buffer. As each index word is written, the reference decode adds the vertices of its surviving triangles to the referenced-vertex mask. After the last index word, the remap builder numbers the referenced vertices in two cycles.

A partition writes 256 bits a cycle, half a read beat, into a single-port SRAM. On an index buffer the compactor's read wins and the fill write waits a cycle. ``fill_ready`` can therefore drop inside a meshlet, and the skid behind the input register takes the word that was already on its way. On the vertex-list buffer the fill write wins and the launcher waits, which costs little because the launcher needs only 16 of a meshlet's 64 cycles (64 vertices at four a cycle).

Compaction side
~~~~~~~~~~~~~~~

Contexts are compacted in the order they arrived. The compactor reads only index words that hold a survivor. The table gives the stage plan for a word read in cycle r.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - r
     - The index word is read. The compactor's read wins the SRAM port.
   * - r + 1
     - The first pair is selected from the SRAM output and the word is registered with its remaining mask. The issue decision compares the credit count with the threshold.
   * - r + 2
     - The first pair's six indices go through the remap table, and the second pair is selected.
   * - r + 3
     - The first pair is in the output register, on the raster link.
   * - r + 6
     - The fourth pair is on the link.
   * - r + 7
     - Last cycle in which a triangle of this word may be on the link.

A triangle therefore reaches the link two cycles after the decision to issue it, and every triangle must leave its partition at most 7 cycles after its index word was read. A credit stall can break that bound, so a word that a stall would hold past its window is dropped and read again later with its remaining mask kept. The word is dropped in the first stall cycle in which its remaining pairs could no longer all be selected by cycle r + 5. An assertion in the compactor checks the bound for every triangle.

Raster credits
~~~~~~~~~~~~~~

Each raster link starts with 24 credits, one per triangle, and the partition issues a pair only while at least 2 credits remain (4 in the respin). The link is budgeted for a raster side that returns each credit 5 cycles after its triangle was on the link (6 in the respin). Inside the partition, a triangle takes two cycles from the issue decision to the link (the remap stage and the output register), and a returned credit takes two from ``rasK_credit`` to the count (the input register and the counter). The partition's share of the round trip is therefore 4 cycles.

The loop runs at two triangles a cycle when the credits in flight over one round trip, plus the threshold, fit in the pool:

.. list-table::
   :header-rows: 1

   * - Revision
     - Round trip
     - Threshold
     - 2 x round trip + threshold
   * - Base
     - 4 + 5 = 9 cycles
     - 2
     - 20 of 24
   * - Respin
     - 4 + 6 = 10 cycles
     - 4
     - 24 of 24

The base round trip is held to 9 cycles so that the respin's extra cycle still fits in 24 credits, since a metal-only change cannot add credits. A credit spent in cycle t can be spent again in cycle t + 9 (t + 10 in the respin), so only the credits of the last eight (or nine) cycles of issue are out at a time. The credit loop model confirms that 18 credits in the base and 22 in the respin keep the link busy, which leaves two credits of margin in both revisions.

Vertex launch and release
~~~~~~~~~~~~~~~~~~~~~~~~~

The launcher takes the contexts in the same order as the compactor. For each, it reads the vertex-list words, selects up to four referenced vertices a cycle and sends their global indices in compact-slot order. A context is freed when its last triangle and its last vertex have left. A meshlet with nothing to send, or one that met an error response, is freed without waiting for its streams but never before the context ahead of it. Contexts are freed in order, at most one a cycle, so one ``fill_release`` pulse a cycle is enough.

Pass-through
~~~~~~~~~~~~

``fab_in`` is registered once in each partition, in a column near the partition's centre, and leaves as ``fab_out``. The bus takes exactly four fabric cycles from the west die edge to the east edge.

Contexts
--------

A context holds one meshlet's header, cull mask, referenced-vertex mask and remap table. It is reserved before the meshlet's reads go out and stays busy for about the read latency plus 120 cycles. Besides the 64 cycles of compaction, the meshlet's six bursts reach the partition at half a beat a cycle over about 26 cycles, and the remap build, the output registers and the release follow. A partition needs a new meshlet every 64 cycles at full rate, so its contexts must cover that busy time:

``RESIDENT_CONTEXTS x 64 >= read latency + 120``

At 64 cycles of latency the rule asks for 3 contexts, and at the design point of 128 cycles for 4 (4 x 64 = 256 against 248). ``RESIDENT_CONTEXTS`` is therefore 4. With two contexts a partition delivers a meshlet about every (128 + 120) / 2 = 124 cycles, so the block gives one every 31 cycles.

The testbench bears this out on the RTL of run 045 (``make context-rate``, which the testbench guide describes), in both revisions alike. With four contexts the sustained workload gives 16.00 cycles a meshlet at each read latency measured from 1 to 128 cycles (1, 8, 16, 32, 64, 96 and 128) and 16.06 at 136, within the goal of 16.25. Beyond the rule the figure depends on how the latency falls against the rotation (16.14 at 138, 16.01 at 140), and from 142 to 170 cycles it lies between 16.41 and 18.05. With two contexts the workload gives 30.88 cycles a meshlet at 128 cycles of latency, 23.62 at 64 and 19.87 at 32.

The same script runs further replays of 300 and 1,000 fully surviving meshlets, with lists that start at six places in a 4 KB page (among them entries 61 to 63, whose first list burst is 3 beats or fewer), behind a first replay of 0 to 7 random meshlets, and some with their first 10 to 80 reads returned in 1 to 40 cycles. With four contexts every such run stays between 15.85 and 16.14 cycles a meshlet at each latency measured from 1 to 136 cycles, whether the latency is fixed or drawn for each burst between 16 and 64, 64 and 128 or 100 and 128 cycles. With two contexts the rate at short latency depends on how the meshlets fall against the rotation. From 1 to 8 cycles of latency the workload gives 16.19 cycles a meshlet at 1 cycle and 16.28 to 16.87 from 2 to 8 cycles, and the other runs lie between 15.87 and 16.45, so two contexts hold the goal at 1 cycle of latency and miss it in the workload from 2 cycles on.

Strict rotation
---------------

Meshlets that are not skipped go to the partitions in strict rotation. The n-th such meshlet since the end of a core reset goes to partition n mod 4, across replays, and the distributor waits for that partition to have a free context rather than passing to another one. The stream on every raster and vertex-launch link then follows from the inputs alone, whatever the read latency and back-pressure, so the testbench checks each link against the reference model triangle by triangle. The cost is that a partition held up by its raster pipe or by vertex back-pressure also holds up the rotation once all its contexts are busy.

The distributor reserves a context before any of the meshlet's reads go out. It counts each partition's free contexts, adding one on a release pulse and taking one on a reservation. When both meet in one cycle the count is unchanged, and a reservation uses the count from before the cycle.

To keep the partitions fed while the walker reads the list, list reads are bursts of at most 8 beats and are interleaved with index and vertex-list reads. Index and vertex-list reads are 2-beat bursts, rotated among the partitions that are filling, so the read channel can run at one beat a cycle while each partition takes half a beat a cycle. The walker spaces each partition's bursts at that rate as it issues them, but data can come back closer together, behind a list burst or after reads that took longer, and a beat that waits for its fill buffer holds up every beat behind it. Each fill buffer therefore holds three beats, so that two of its partition's 2-beat bursts that come back to back enter it without a wait. The ``page_end`` run, whose list starts two entries before a page end, reads 16.00 cycles a meshlet. At 128 cycles of latency and one beat a cycle, 64 bursts of 2 beats are in flight, which sets the read master's limit of 64 outstanding bursts.

Throughput
----------

A fully surviving meshlet has 128 triangles and takes a partition 64 cycles at two triangles a cycle, so four partitions give one meshlet every 16 cycles. Memory allows one every 13 cycles, since a full meshlet costs 13 beats (one list entry, 8 index beats and 4 vertex-list beats). Compaction therefore sets the rate. The goal is at most 16.25 cycles a meshlet, which allows each partition one cycle of switching per meshlet (65 / 4), in the base and in the respin.

The testbench's sustained workload replays 1,024 fully surviving meshlets at 128 cycles of read latency and prints ``FIGURE cycles_per_meshlet N`` over the steady state after the first 16 meshlets. The run is long enough for list refills to fall inside the measured window. ``model/throughput.py`` gives the rate that the reference model expects. The ``read_rate`` run measures the read side alone: it replays 300 meshlets of 128 triangles and 64 vertices with every triangle culled, at 4 cycles of read latency, and reads 13.11 cycles a meshlet, 0.992 beats a cycle (run 041's sign-off). A meshlet's header then costs no cycle of the return path, since it travels beside the beats.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 943.3 ps (1.06 GHz)
     - 10 ns (100 MHz)
     - 28 ps
     - 8 ps
   * - ``fab_clk``
     - 833.3 ps (1.2 GHz), asynchronous to ``core_clk``
     - 10 ns (100 MHz)
     - 25 ps
     - 8 ps

No signal crosses between the two clocks. The external delays of the ports are set by where their partners sit.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Clock
     - External delay, in and out
   * - Command and configuration
     - ``cmd_``
     - west
     - core
     - 377 ps
   * - AXI4 read master
     - ``axi_``
     - south
     - core
     - 424 ps
   * - Raster links
     - ``ras0_`` to ``ras3_``
     - north
     - core
     - 471 ps, since they cross the cluster
   * - Vertex-launch links
     - ``vtx0_`` to ``vtx3_``
     - north
     - core
     - 471 ps
   * - Pass-through bus
     - ``fab_in``, ``fab_out``
     - west, east
     - fabric
     - 292 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - both
     - 30% of the shift period

Each reset pin is a synchronous input of its clock and is timed like any other port. This differs from the first plan, in which the reset bridges asserted asynchronously. An asynchronous assertion would change handshake outputs such as ``cmd_ready`` and ``axi_arvalid`` inside a cycle, so a receiver that keeps running could sample them while they change (finding R2-2 of the design review). Each pin now feeds a bridge of flops that stages the reset for its domain, and the logic behind it uses synchronous reset, since the ASAP7 scan flops have no reset pin. Every port of the domain closes from the first edge that samples the pin low and opens again from the third edge after the pin is sampled high, so outputs change only at clock edges. The top's logic and the partitions enter and leave a core reset at the same edges: a partition registers its copy of the bridge's second stage once more, so the top's own logic takes the third stage (finding R2-4). The exact edges, and what a reset of one domain alone does to the other, are given in the resets section of `Pitta-MPA interface <interface.rst>`_.

The top's ``core_clk`` tree gives each partition's clock pin a latency target, the top registers' mean latency less the partition's own registers' mean latency from its clock pin at each corner, which the partition's view gives in its library comment. The clock tree stage and every routed repair round delay a pin that is early against its target and the top's register tree while a pin is late. In the partition, the tree builder clocks each clock gate's registers through a tree of its own and balances these trees against the ungated branches only coarsely, so a gate whose registers come 20 ps or more before the registers' mean gets a tree buffer in front of its clock pin for each 20 ps. On the scan database of run 020 this brought the skew of the built tree from 65.7 to 49.1 ps at the slow corner. The rest of the skew is the SRAMs, which hang on leaves after the tree, and the far sinks' reach buffers. The short fill and configuration hops between the top and the partitions then need few hold buffers. The top's SRAMs are taken off the macro tree and hung on the register tree after clock tree synthesis.

On the routed partition of run 029 the ``core_clk`` registers see 285.4 to 378.0 ps of insertion delay at the slow corner, a skew of 92.6 ps (79.6 ps at the fast corner). Most of the spread is the tail. The two latest registers are the ``flip_winding`` registers of contexts 0 and 1 (369.6 and 378.0 ps), each alone far from its leaf behind a reach buffer, and the gated ``g_survive`` groups follow at 358 to 359 ps. Without those two registers the spread is 74 ps. The skew may stand at this size because sign-off holds only the port registers to the mean (within 5% of the period, 47 ps for ``core_clk``), and they are within 24.0 ps, while hold inside the block is met at every corner with no hold buffer added after routing.

Scan and clock gates
--------------------

Scan uses the ASAP7 SDFH flop, which replaces each flop after synthesis. Chains are stitched by placement, hold flops of one clock each and are at most 500 flops long. SDFH has only an inverted output, so every chain inverts and the scan shift test allows for it. The shift mode holds ``scan_en`` at 1 by case analysis.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity at 500 flops a chain
   * - Each partition
     - 12
     - 6,000 flops
   * - Top
     - 24
     - 12,000 flops

The 72 bits of ``scan_in`` and ``scan_out`` carry the top's 24 chains and then 12 for each partition. A partition's ``fab_clk`` flops, almost all of them the 288 of the pass-through register, need a chain of their own, which leaves 11 chains, or 5,500 flops, for ``core_clk``. The partition's flop counts come from the first synthesis. The top holds about 11,200 scan flops, spares included, most of them in the four fill buffers, each of which keeps three beats of 512 bits and a header of 320 bits.

Clock gates are ASAP7 ICG cells behind the ``mpa_clock_gate`` wrapper, with their test enable on ``scan_en`` so that every gated flop shifts.

Sizes
-----

The statement of work estimates 24,000 cells for each partition and 15,000 for the top, about 111,000 in all, with 15 SRAMs (three in each partition and three at the top). These are estimates. The measured figures come from the first synthesis, and the planned sizes are corrected then. The design is neither padded nor cut to meet them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - How it is derived
   * - Partition cells
     - 24,000
     - 24,333 at synthesis, 26,973 placed with scan flops, port buffers, spares and taps (runs 001 and 007)
     - First synthesis, then placement
   * - Top cells
     - 15,000
     - 17,799 in a Yosys mapping with the partitions as black boxes, an estimate
     - First synthesis
   * - Partition outline
     - about 150 x 82 um
     - 155.52 x 91.26 um (run 005)
     - Height for 50% utilization, width from the die's aspect ratio (see below)
   * - Die outline
     - about 630 x 180 um
     - 650.592 x 189.0 um (run 013)
     - From the partition outline, the strips and the channels, on the top's placement grids

Each resident context costs about 1,380 cells of the partition: with ``RESIDENT_CONTEXTS`` at 2 the partition synthesizes to 21,581 cells (run 004).

Floorplan
---------

The die is a rectangle of about 3.5:1 (3.44:1 as built). The four partitions stand in a row along the north edge, from ``u_partition0`` in the west to ``u_partition3`` in the east, with channels of about 6 um between them (at most 12). A strip 2.7 um high stays between the partitions and the north die edge, and a strip 5 um wide at each end of the row, for the port buffers that every top port needs. The top strip runs along the south edge. It is about 92 um high, set by the 84 um height of the 256x128 SRAMs, so the top's own utilization is low.

The sizes fit as follows with the estimates. The row is 4 x 150 + 3 x 6 + 2 x 5 = 628 um wide, within the die's 630 um, and the die is 82 + 2.7 + 92 = 176.7 um high, within 180 um. With the measured partition of 155.52 x 91.26 um, the row would be 4 x 155.52 + 3 x 6 + 2 x 5 = 650.1 um wide and the die 91.26 + 2.7 + 92 = 186.0 um high. The top then puts each partition's origin on a grid of 0.432 um in x (8 sites, 9 M5 tracks) and 8.64 um in y (32 rows), so that the partition's pins lie on the top's tracks and its edges on the top's rows. The end strips become 5.184 um, the partition pitch 161.568 um (channels of 6.048 um) and the south strip 95.04 um, and the die height is rounded up to whole rows. The die is therefore 2 x 5.184 + 3 x 161.568 + 155.52 = 650.592 um wide and 95.04 + 91.26 + 2.7 = 189.0 um high, a ratio of 3.44, with an area of 122,962 um2. The flow derives the outline from the first synthesis in the same way. It searches for the partition height at which the cells fill half the placeable area, takes the die height as that plus the two strips, the die width as 3.5 times the die height, and the partition width as the die width less the end strips and channels, divided by four.

In the top strip, the command decoder sits at the west pins, the AXI port, walker and entry-buffer SRAMs at the centre of the south edge with their pins facing the walker, and the four fill registers under the four partitions' fill pins, each with its partition's configuration copy and reset bridge copy. The walker stands in a fence between the mask SRAM and the low descriptor SRAM, above the AXI read registers. Each fill buffer's beat entries and header register stand in a fence of their own below the partitions: those of the two west partitions west of the mask SRAM and those of the two east partitions east of the low descriptor SRAM, the inner box beside its SRAM and the outer one midway between the inner box and its partition's fill pins. The beat bus then crosses each SRAM's column once, over the SRAM's span, where only the upper layers pass, and the fill words run from each fence to its fill register; each buffer's word select is left to the placer (run 045).

In the partition, the three 64x256 SRAMs stand in a row along the south edge, where the fill link enters, with their pins (all on one edge, on M4) facing the logic beside them. The fill and reference logic sits near the SRAM pins, the compactor and remap tables above the index buffers, and the raster and vertex-launch output registers along the north edge. The pass-through bus runs on M6 across the partition, from the SRAM row up, with ``fab_in`` and ``fab_out`` pins at the same heights on the west and east edges. The pins take every other M6 track between the partition's own M6 supply straps (pairs every 4.32 um), so that the top can draw M6 straps at the same heights across the channels and end strips, between the bus wires.

Utilization is the standard-cell area, spares and taps included, over the core area less the SRAM footprints and their halos. The target is 50% in each partition.

Routing and power
-----------------

Partitions route on M1 to M6 and the top on M1 to M7. The partition grid has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over the whole die and joins them to the partitions' M6 pins. The top's M6 straps follow the partitions' pitch and heights (pairs every 4.32 um), so that they cross every channel and end strip between the wires of the pass-through bus. Its M7 straps alternate VDD and VSS every 2.7 um, at an offset that puts both supplies over each channel and end strip, so that the cells there are fed from M7 through M6 rather than along the M5 straps from the top strip (8.2% of drop in run 022).

The statement allows 2% of static IR drop on each rail. Because the drops of the two levels add, the limit is split as 1.0% inside the partition and 1.0% at the top, with 3 mW added for each SRAM. The top's analysis counts each hardened partition at the power measured in that partition's own run, which is the sign-off tool's default for a hardened block.

Spare cells
-----------

Spare groups stand on a grid of at most 30 um in every partition and in the top strip, every 45 um along the north port-buffer strip, in each end strip and in each channel that holds top cells. On a 30 um grid no point is more than 30 x 0.707 = 21.2 um from a group. In the 2.7 um north strip, with groups 45 um apart, no point is more than 23 um from one. Both are within the 25 um limit. ASAP7 has no two-input mux, so a group holds INV, NAND2, NOR2, AND2, OR2, AOI22 and OAI22 cells, buffers, tie cells and two SDFH flops. Spares make up at least 2% of the cell area at each level. Spare flops sit on ungated clock leaves and on the scan chains.

SLVT cells are at most 28% of the cells at each level.

Respin readiness
----------------

The respin changes only metal on M2 and above. No cell is added, moved, resized or removed, and every layer through M1 stays identical to the base, which a layer XOR between the two revisions shows. Both changes are in the partition, so all four instances change.

* The credit threshold compare is the module ``mpa_credit_threshold``, kept through synthesis with its threshold as a tied input. Raising the threshold from 2 to 4 is a rewire of those inputs between the tie nets.
* Replay-all enters at the input of ``keep_all_q``, the one register that captures the keep-all flag and that every later use reads. A spare SDFH beside the ``cfg_`` port registers, on their ungated clock leaf, captures the spare bit 1 of the configuration word, so it does not miss a write while the partition is idle. Its inverted output and an INV of the existing ``keep_all_q`` input drive a NAND2, which gives their OR. The INV, NAND2 and NOR2 of the spare group beside ``keep_all_q`` serve this.

Paths that the respin touches keep setup and hold margin in the base. Both changes are rehearsed as a trial ECO on the first routed database, so that a missing spare is found while the base can still change.

Decisions from the protocol models
----------------------------------

The credit loop and the fill handshake are model-checked in Murphi (see `Protocol models <protocol_models.rst>`_). These decisions came out of the models.

* A stalled index word is dropped in the first cycle from which its remaining pairs cannot all leave inside the 7-cycle window, not when the window ends. A later drop lets a triangle leave 8 cycles after its read.
* A dropped word is read again with its remaining mask, never its full mask, or its first triangles are sent twice.
* The compactor reads a word, new or dropped, only in a cycle whose count is at or above the threshold. It may read the next word in the cycle in which the current word's last pair is selected, so full-rate issue has no gap between words.
* The partition's four cycles of the credit round trip are two from the issue decision to the port and two from ``rasK_credit`` to the count.
* ``fill_ready`` is registered from the occupancy at the end of the cycle, behind an input register and a one-word skid. Computed from the occupancy before the cycle, it lets a word in while both are full.
* Contexts are freed in order and at most one a cycle. Freeing two in one cycle with one pulse leaves the distributor's count short for good, and the rotation eventually waits forever.
* The credit budget of 2 x round trip + threshold holds two credits of margin, since the loop needs 18 credits in the base and 22 in the respin.

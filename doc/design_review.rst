Design review
=============

Before design work began, the plan was read against the statement of work by reviewers who had no part in it. They worked concrete cases through it and recomputed its budgets, and every finding below comes with the case that fails. The plan was fixed, and the fixes are part of the `specification <specification.rst>`_ and of `Pitta-MPA interface <interface.rst>`_. The last column names the test or run that covers each finding. The bench runs are those of the top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A context is held from the moment its reads go out, for about the read latency plus 120 cycles. With two contexts and 128 cycles of read latency, the block delivers a meshlet every 30.9 cycles (23.6 at 64 cycles), against the goal of 16.25.
     - high
     - The distributor reserves a context from its free count before the reads go out. ``RESIDENT_CONTEXTS`` follows from contexts x 64 >= latency + 120 and is 4.
     - ``workload`` at 128 cycles of latency. The reference model's throughput at 2, 3 and 4 contexts and 64 and 128 cycles.
   * - DR-2
     - With more than two contexts, meshlets m and m + 2 share an index buffer, so the fill of one can write while the other is read. The vertex-list buffer meets a read and a write when a waiting launcher resumes during the next fill.
     - high
     - The compactor wins an index buffer and the fill waits, so ``fill_ready`` may drop inside a meshlet and a skid takes the word in flight. The fill wins the vertex-list buffer. The compactor registers the word it reads.
     - Each SRAM wrapper's one-access assertion, in every run, including ``workload`` and ``backpressure``.
   * - DR-3
     - In REPLAY A, CONFIG, REPLAY B, the configuration word changes while some of A's meshlets have not captured their headers, so they take B's setting. The respin cannot add a wait at the top.
     - high
     - The decoder holds a CONFIG word until the whole block is idle. A configuration write applies to later replays only.
     - ``config_between``, in the base and the respin.
   * - DR-4
     - With 2 credits left, a word with 8 survivors is read. Its first pair takes both credits, and the later pairs leave 12 or more cycles after the read, past the 7-cycle bound.
     - high
     - A word that a stall would hold past its window is dropped and read again later with its remaining mask kept.
     - The compactor's 7-cycle assertion in every run, ``credit_starve``, and the Murphi credit loop model.
   * - DR-5
     - The plan allowed an 11-cycle round trip in the base. The respin adds a cycle that metal cannot remove, so it would need 2 x 12 + 4 = 28 of the 24 credits and would run at about 17.5 cycles a meshlet.
     - high
     - The base round trip is at most 9 cycles, 4 in the partition and 5 on the raster side (6 in the respin), so 2 x 10 + 4 = 24 fits.
     - ``workload`` in the base and the respin. The Murphi credit loop model at both thresholds and latencies.
   * - DR-6
     - With 64-byte aligned addresses, a 2-beat index burst from page offset 0xFC0 crosses into the next 4 KB page, which AXI4 forbids. List bursts could cross too.
     - high
     - Index-data and vertex-list addresses are 128-byte aligned, with the low seven bits ignored, and list bursts end at 4 KB boundaries.
     - ``boundary_4k``, with the 4 KB assertion in the testbench's AXI slave.
   * - DR-7
     - The replay-all spare path could not be wired. SDFH has only an inverted output, the spare groups had no OR gate, ASAP7 has no two-input mux, and a spare flop behind a clock gate misses a configuration write while its partition is idle.
     - high
     - A spare SDFH beside the ``cfg_`` port registers on their ungated leaf, INV, NAND2 and NOR2 beside ``keep_all_q``, and a trial ECO of both respin changes on the first routed database.
     - The trial ECO through the frozen-layout and equivalence checks. ``config_between``, which sets the spare bit while a partition is idle.
   * - DR-8
     - With two-flop synchronizers and synchronous reset, ``axi_arvalid`` stays high for two to four cycles while the AXI slave is in reset, and ``cmd_ready`` takes words that are then lost.
     - medium
     - Every port closes as soon as its reset pin is sampled low, the interface states when each port opens again, and a fabric reset loses the pass-through beats in flight.
     - ``reset_core`` and ``reset_fab``, checked at the pins, with an access in the first cycle each port opens.
   * - DR-9
     - The stock clock tree clocks a partition's flops about 85 ps after the top's, against about 20 ps of data path on the short fill and configuration hops, which would take thousands of hold buffers.
     - medium
     - The top tree gives each partition clock pin a latency target from the partition's own insertion delay, and the top SRAMs join the register tree after clock tree synthesis.
     - The flat-timing script at the fast corner after the top's tree, reporting the worst hold on ``fill_*`` and ``cfg_*`` and the hold buffers added.
   * - DR-10
     - With top spares only in the south strip, the north port-buffer strip lies 86 um from a spare group against the 25 um limit. The partition's utilization read 44% or 63% depending on a definition that the plan did not give.
     - low
     - Spare groups along the north and end strips and in the channels. Utilization is defined as standard-cell area with spares and taps over the core less SRAM footprints and halos.
     - The floorplan check script, which samples each level on a 1 um grid for the distance to a spare group and reports utilization by that definition.
   * - DR-11
     - A meshlet with an all-zero mask sends nothing, so a context that retires on its last output never frees.
     - low
     - A context is freed when both of its streams are done, empty ones included.
     - ``short_empty``, with an all-zero mask and a single survivor. The Murphi fill handshake model.

Later changes
-------------

Later work that changed the architecture was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Number
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - R2-1
     - If the top's IR-drop analysis saw each hardened partition only as a macro, it would leave out the current that the partitions draw, and the top's drop would read low.
     - medium
     - The top's analysis counts each hardened partition at the power of its own run, which is the sign-off tool's default for a hardened block. This is to be confirmed by the first full top-level run.
     - The top-level sign-off run. Not run yet.
   * - R2-2
     - A reset bridge that asserts asynchronously changes handshake outputs such as ``cmd_ready`` and ``axi_arvalid`` inside a cycle, so a receiver that keeps running can sample them while they change.
     - medium
     - Fixed. Reset pins are synchronous inputs timed like other ports, each feeds a bridge of flops, and every port closes from the first edge that samples its pin low.
     - ``reset_core`` and ``reset_fab``.
   * - R2-3
     - Long list bursts ahead of meshlet reads starve the partitions while the walker refills the entry ring. A workload of 256 meshlets fits in one ring fill and could hide it.
     - medium
     - Fixed. List bursts are at most 8 beats and are interleaved with meshlet reads. The workload run replays 1,024 meshlets, so list refills fall inside the measured window.
     - ``workload``, with ``model/throughput.py`` giving the expected rate.
   * - R2-4
     - With a one-cycle pulse on ``core_rst_n``, the top's logic took the bridge's second stage and each partition registered it once more, so the two levels were reset at different edges. A context freed by a partition at the top's reset edge reached the distributor after its reset, and ``rasK_last`` could stay high while its link was closed (``make reset-pulse`` failed at two of three positions on the RTL of commit b93f750).
     - high
     - Fixed after RTL freeze. The top's logic takes the bridge's third stage, so both levels are reset at edges P + 3 to R + 2, and ``rasK_last`` is closed with ``rasK_valid``. The change was read against the statement of work, the specification and the patch alone. That reading confirmed the edge count and the port edges of the interface's resets table, and found three more points: the change lacked a review entry and a sentence in the specification (both added here); ``rasK_last`` was missing from the resets table (added); and the interface did not say from which edge a returned credit counts (it now says from edge R + 3, which predates the change).
     - ``make reset-pulse`` (one-cycle core resets at a vertex launch, at a meshlet's last triangle and at a read beat), ``reset_core``, ``reset_fab``, the four-state check, mutants and coverage at both levels.

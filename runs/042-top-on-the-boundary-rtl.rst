Top laid out again for the boundary RTL
=======================================

This run lays out the top from the RTL of commit ``fa70eb0`` (see `run 041 <041-partition-on-the-boundary-rtl.rst>`_ for the three faults that it mends) on run 041's partition views, in ``build/pitta_mpa`` from synthesis.

Scan chains
-----------

The first placement (commit ``db6a3f6``, 16 top chains) stopped at the chain stitch::

    scan: 9130 flops swapped to SDFH, 31 kept plain
    FAIL place: a chain would hold 583 flops, more than 500

The fill buffers' header registers (4 x 320 bits) and the configuration copies (4 x 32 bits) had added about 1,400 flops to the 7,700 of run 037's top. Two ways out were weighed:

* Headers in the beat entries. Each header goes into its partition's two-entry buffer through a second write port (a 320-bit mux per partition), and a flag per partition keeps a header between its meshlets' beats: a header waits until the partition's previous meshlet has sent its last beat, and a beat until its own meshlet's header is in. This adds about 50 flops, but ``read_rate`` read 14.50 cycles a meshlet (0.897 beats a cycle), and 13.80 even with the room that counts a pop in the same cycle, which brings back the ``fill_ready`` path. Counted in that run, 209 cycles stalled on a full buffer and 208 on a header not yet in: a header takes a beat's place in the buffer for two fill cycles. It was not kept.
* More top chains. The header registers stay, and the top gets 20 chains (``TOP_SCAN_CHAINS``, commit ``0ca8cd8``), so ``scan_in`` and ``scan_out`` grow from 64 to 68 bits. The package change reran the partition's synthesis, which wrote the same netlist, so every later stage kept its key and run 041's database and views stand for this commit.

Each configuration copy now holds only the two bits that a partition reads (flip winding and the respin's spare bit), and the reserved bits of ``cfg_word`` are tied low (8 flops instead of 128).

The top was then started again from synthesis on run 041's views, ``make global-route-top NUM_CORES=7``.

Placement and clock tree
------------------------

::

    scan: 9176 top flops in 20 chains of up to 459
    timing detailed_placement core_clk: worst slack -1.8 ps, TNS -1.8 ps, 1 failing endpoints
    timing detailed_placement fab_clk: worst slack 88.0 ps, TNS 0.0 ps, 0 failing endpoints
    slack cts slow: setup 3.5 ps (TNS 0.0), hold 6.4 ps (TNS 0.0)
    slack cts fast: setup 189.8 ps (TNS 0.0), hold 0.3 ps (TNS 0.0)

The placement's one failing endpoint is the walker's descriptor read into the low descriptor RAM's ``ce_in``, which the clock tree stage's repair closed. At the clock tree stage run 038 read -24.2 ps and run 039 -7.7 ps (after the clock gate split and delay cells), all on the paths from ``fill_ready`` to the entry clock gates, which this RTL no longer has.

Global route
------------

::

    slack rebalanced slow: setup -211.3 ps (TNS -20844.8), hold -18.0 ps (TNS -89.4)
    global route round 1: 40 electrical violations, setup 10.2 ps, hold 5.8 ps
    global route round 3: 21 electrical violations, setup 10.2 ps, hold 2.5 ps
    slack global_route slow: setup 10.2 ps (TNS 0.0), hold 12.0 ps (TNS 0.0)
    slack global_route fast: setup 132.0 ps (TNS 0.0), hold 6.0 ps (TNS 0.0)
    timing global_route fab_clk: worst slack 84.0 ps, TNS 0.0 ps, 0 failing endpoints
    cells: 53651, 7369.1 um2

No overflow (11.0% of the routing resources used, M2 the fullest at 20.7%), 2,303 s on 7 threads. Before the first repair round, with the partition pins balanced on the views' mean latency, setup read -211.3 ps on the fill buffers' output stage; the repair closed it (222 cells resized, 14 buffers) and the worst path is now the fill buffer's own count register through the word select into ``fill_data`` (+10.2 ps), which ends in partition 3's fill register. The 21 electrical violations left are for the routed rounds, which repair on extracted parasitics.

``doc/images/top_placed.png`` is this run's global route database with run 041's partition in its four places (``scripts/placement_picture.py``).

Detailed route
--------------

``make route-top NUM_CORES=11``: 16,099 violations after the first iteration, 3,407 after the second, 26 after the fifth, one from the tenth to the sixteenth, and 0 after the seventeenth (33 min 43 s of routing, 2,194 s for the stage), with no antenna violation. Run 039's detailed route had ended clean after 9 iterations. The routed repair rounds and the final stage (``make final-top NUM_CORES=14``) were started from this database.

Routed rounds
-------------

``make final-top NUM_CORES=14`` from the detailed route. The first round, on parasitics extracted from the routed database::

    slack extracted slow: setup -34.4 ps (TNS -58.2), hold -20.1 ps (TNS -36.6)
    slack extracted fast: setup 204.8 ps (TNS 0.0), hold -34.3 ps (TNS -1224.5)
    electrical extracted: 20 slew, capacitance or fanout violations
    clock split: 7 driver copies
    slack scan_free slow: setup 10.4 ps (TNS 0.0), hold 8.7 ps (TNS 0.0)
    slack scan_free fast: setup 176.8 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)
    route_eco: 0 violations after detailed routing

Run 039's first round had read -57.7 ps setup and -39.2 ps hold before its repair. This round repaired with 149 hold buffers and split seven clock nets, among them an entry gate's net whose 31 loads saw 373 ps of slew, and routed clean (2,215 s).

The second round's extraction of that database reads setup -95.6 ps at the slow corner (TNS -2,047) and hold -54.8 ps at the fast corner (TNS -14,393), with 62 electrical violations. Timed on the same database and parasitics in a session of its own (the worst 30 endpoints of each kind):

* Setup: each fill buffer's word select into ``fill_data``, mostly in partitions 2 and 0. The worst starts at ``u_distributor.g_partition[2].u_fill_buffer.header_upper``, whose SDFHx1 drives 37.3 fF with 486 ps of slew (225 ps) before its first buffer, and ends with an AO21x1 driving 20 fF to the fill register under the partition (150 ps, 321 ps of slew). The header select reaches 256 mux bits, and the mux stands between the entries at the return path and the fill registers at the partition's pins. ``free_contexts`` (the context counters, -59.5 ps) and the mask RAM's ``ce_in`` (-53.9 ps) follow.
* Hold: every input of ``u_partition0`` (``vtx_ready``, ``cfg_word[0]``, the fill link, ``core_rst_n``, ``ras_credit``) by 38 to 55 ps. The partition's clock pin stands late against the top's registers: the round's balancing of partition pins against the register tree did not settle (core_clk error sums per partition +71.7/-6.2/-9.2/+4.0 ps, then +14.1/-63.8/-66.8/-53.6, then -5.6/-83.5/-86.5/-73.3 ps after four delay cells in front of the register tree), and the round then put ten delay cells in front of the partition pins.

The second round's repair then closed setup on estimates (+3.2 ps) with 2,133 hold buffers, hold -22.6 ps on one endpoint. Its detailed route had 19,490 violations after the first iteration, 6,653 after the second and 1,995 after the sixth, and was still running at this record's last commit (about 48 minutes in). As in run 039, a routed round that repairs on estimates moves more than it fixes, here mostly through the partition pins' balance, which is the first thing to look at in the next run: the balancing step should settle before the repair, or the register tree's root delay and the partition pins should be set in one step.

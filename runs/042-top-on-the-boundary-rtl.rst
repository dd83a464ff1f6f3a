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

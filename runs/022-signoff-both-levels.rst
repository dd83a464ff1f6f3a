Sign-off of both levels
=======================

These runs signed off the partition of run 020 and the top of run 021 with every check, in both modes, and ran the project's own scripts on both final netlists. You repeat them with ``make signoff-partition``, ``make signoff-top``, ``make flat-timing``, ``make scan-shift-partition``, ``make scan-shift-top`` and ``make clock-report-partition``; the top's targets need ``TOP_VIEWS_BUILD=build/views_018`` (see run 021). The reports are ``build/signoff/partition/report.json`` and ``build/signoff/top/report.json``.

Partition
---------

The first run of the new netlist stopped in every check that reads the Verilog, since the repair rounds had named two buffers and their nets with a leading digit::

    ERROR rtl  yosys exited with 1: final.v:27163: ERROR: syntax error, unexpected TOK_CONSTVAL

The final stage now renames them. The next run failed gate-level simulation from random start seed 2 in 12 of 24 runs, at the first clock edge::

    [1000] %Error: mpa_distributor.sv:86: Assertion failed in pitta_mpa_tb.dut.u_distributor.g_partition[1]: mpa_distributor: release on idle partition 1

The bench pulls ``core_rst_n`` low only after two edges, and the assertions are armed by the reset bridges' outputs, which are random until then. The testbench now holds the design's assertions off until its first reset is done, and gate-level simulation passes 24 of 24. The last run (``signoff run signoff/mpa_partition.toml --record``) ended OPEN, with every failing item under a row of ``signoff/pending``::

    SIGNOFF OPEN mpa_partition (not signed off): 25 passed; open: slack, electrical

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Run 018
     - This run
   * - Setup, slow corner
     - -35.5 ps (8 endpoints)
     - +11.3 ps
   * - ``fab_out`` output setup
     - -4.4 ps
     - met
   * - Hold, fast corner
     - +4.9 ps
     - -6.4 ps (4 scan links)
   * - Slew over 320 ps, slow corner
     - 111 pins
     - 87 pins (scan enable behind ``wire4354``)
   * - Clock pin slew, typical corner
     - 70.1 ps
     - 51.0 ps
   * - Cell area
     - 4,243.7 um2
     - 4,251.7 um2
   * - Wire
     - 362,386 um
     - 362,166 um
   * - Power on the workload, typical corner
     - 30.3 mW
     - 30.3 mW
   * - Static IR drop
     - 0.24%
     - 0.24% (1.7 mV)
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
   * - Mutants caught
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The partition's own scripts on the final netlist: ``make scan-shift-partition`` pushed a pattern through all 12 chains and caught the swapped scan inputs of its fault case, and ``make clock-report-partition`` gave a ``core_clk`` skew of 109.0 ps at the slow corner (insertion 270.0 to 379.0 ps) and 29.2 ps on ``fab_clk``.

Top
---

The top's run (``signoff run signoff/pitta_mpa.toml``, 60 minutes at 12 cores) passed 22 checks, DRC, LVS, routing, equivalence, crossings, power and hold among them, and failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -87.3 ps at SS, 1 of 18,193 endpoints
     - The routed repair's slew repeater ``wire8057`` went in on an estimated wire, and the net into it came out long (26.7 fF, 424 ps of slew).
   * - electrical
     - 92 pins over 320 ps at SS, worst 436 ps
     - Mostly the drivers of the partitions' ``fill_data`` pins, as after the detailed route (304 pins), fewer after the repair.
   * - clocks
     - port skew 72 ps on ``core_clk`` (limit 47 ps) and 78 ps on ``fab_clk`` (limit 42 ps); 21 clock pins at 81.8 ps against 60 ps at TT
     - The port registers over the limit are the reset bridges', which hang on clock reach buffers.
   * - ir
     - 8.21% on VDD, 7.82% on VSS (limit 1%), worst at (1.1, 129.9) um
     - The cells in the end strips and channels beside the partitions are fed by M5 straps alone, since M6 is kept free there for the pass-through bus.
   * - gatesim
     - 0 of 24
     - Every run stopped at time 0 on an RTL assertion from a random start. With the assertions held until the first reset, a run of this check alone passed 24 of 24.
   * - structure
     - 16 constant outputs
     - Address bits 5:0, ``axi_arlen[7:3]``, ``axi_arsize`` and ``axi_arburst``, which the interface fixes. They are now allowed, and a run of this check alone passed.
   * - levels, record
     - open, error
     - The partition has no passing run, and ``runs/signoff.csv`` has no row for the top, since this run was made without ``--record``.

Its other figures: 37,438 placed cells with 5,788.6 um2 of cell area (fill aside), 510,810 um of wire, 39.4 mW on the workload (18.0 mW of it in macros), hold +9.1 ps at SS and +0.3 ps at FF, and 96.7% and 100% of the mutants caught.

Flat timing
-----------

``make flat-timing`` read both final netlists and their extracted parasitics (the partition's for each copy), linked 147,529 instances, and found every endpoint timed. It fails in all four sessions:

.. list-table:: Flat timing (worst slack in ps, failing endpoints)
   :header-rows: 1

   * - Mode, corner
     - Setup, all paths
     - Setup, partition boundary
     - Hold, all paths
     - Hold, partition boundary
   * - func, slow
     - -87.3 (9)
     - +7.8
     - -1.6 (1)
     - +93.6
   * - func, fast
     - +162.1
     - +299.8
     - -8.3 (42)
     - +21.4
   * - shift, slow
     - +6,430.5
     - +9,064.5
     - -1.6 (1)
     - +93.6
   * - shift, fast
     - +6,620.2
     - +9,356.5
     - -8.3 (42)
     - +21.4

The worst setup path is the top's own path behind ``wire8057``. The top's sign-off counts one failing endpoint there and flat timing nine; the script prints only the worst path, so the other eight were not read. The worst of the 42 hold misses at the fast corner runs from ``vtx0_ready`` to ``u_partition0/u_vertex_port.last_sent``, a path that the top's sign-off, which times the partition by its views, finds met. The slow corner's one hold miss runs from ``scan_in[7]`` to a fill buffer register.

Scan shift
----------

``make scan-shift-top`` traced 64 chains through the top's final netlist and the four partitions' (28,576 scan flops, the longest chain 492), and shifted a pattern through every one of them without a mismatch.

Hand-off views
--------------

``make views-top`` wrote the top's LEF and its Liberty at the slow, fast and typical corners, each corner in a session of its own, and ``make handoff`` gathered both levels' GDS, LEF, Liberty, netlist, SPEF and constraints in ``build/handoff/``. The hand-off was run with the make option ``-o`` on the view keys, since the spare plan's later change (commit 4d74626) would otherwise have started the partition again from placement. The views were not read back into another design.

Not checked
-----------

The top was built on the partition views of run 018 and signed off on those of run 020, which differ in timing only (the LEF is the same). ``make check-floorplan-top`` ran on the top's placed database, not on the routed one.

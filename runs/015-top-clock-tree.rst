Top clock tree
==============

This run built the top's clock trees on the placement of run 014, with the partition's views taken from its global-routed database, so that they carry its tree. You repeat it with::

    make abstract-partition-placed EARLY_SOURCE=build/mpa_partition/7_global_route.odb EARLY_VIEWS_BUILD=build/pitta_mpa/tree_views
    make cts-top TOP_VIEWS_BUILD=build/pitta_mpa/tree_views

The database is ``build/pitta_mpa/6_cts.odb``. All figures rest on the partition's abstract views and on SRAM models that are typical only, so they are estimates.

Tree
----

The tree builder sees only the top's registers and clock gates. The three SRAMs are hung on the nearest leaf of the ungated register tree after it is built. Each partition's ``core_clk`` and ``fab_clk`` pin is driven from its port by a chain of BUFx12f repeaters every 60 um, and the chain is trimmed to a latency target: the mean latency of the top's registers less the partition's insertion delay. The insertion delay is the middle of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``::

    clock tree: partition insertion of core_clk slow 302.6 ps, fast 200.4 ps
    clock tree: partition insertion of fab_clk slow 62.0 ps, fast 40.3 ps

The partition's tree is longer than what a chain from the port needs, so every partition pin was first late, and delay cells went in front of the register trees' roots. The pins that were then early got delay cells of their own::

    clock tree: core_clk root round 1, error sums u_partition0 +217.4 ps, u_partition1 +117.5 ps, u_partition2 +88.2 ps, u_partition3 +185.7 ps
    clock tree: core_clk pin round 3, error sums u_partition0 -10.4 ps, u_partition1 +6.6 ps, u_partition2 -9.2 ps, u_partition3 -1.3 ps
    clock tree: 33 delay cells on core_clk
    clock tree: 29 delay cells on fab_clk

The chains scale with the corner less than the partition's own tree, so a pin cannot be on target at both corners. The error that is balanced weighs the slow corner at 1 and the fast corner at 0.25. With equal weights, the partitions were clocked 14 to 43 ps early at the slow corner, and ``vtxK_ready``, which enters a partition straight from its port, missed setup by up to 20.7 ps.

.. list-table:: Partition pins against their targets after the tree, ``core_clk``
   :header-rows: 1

   * - Partition
     - Error, slow corner
     - Error, fast corner
   * - ``u_partition0``
     - -20.5 ps
     - +29.3 ps
   * - ``u_partition1``
     - -0.6 ps
     - +30.5 ps
   * - ``u_partition2``
     - -14.1 ps
     - +20.3 ps
   * - ``u_partition3``
     - -12.3 ps
     - +30.4 ps

A positive error is a partition clocked late. At the fast corner the fill links keep about 40 ps of hold slack before repair, and hold repair put no buffer on a partition pin. The top's own registers are clocked 598 to 778 ps after the port at the slow corner (mean 624 ps, 99% of them by 673 ps) and 331 to 499 ps at the fast corner (mean 355 ps). The SRAMs are clocked 65 to 105 ps after the mean, on leaves up to 41 um from their buffer.

Faults and fixes
----------------

The first attempt used the views of the partition's stitched placement. Their clock pin carries every register's pin::

    pin("core_clk") { direction : input; clock : true; capacitance : 1379.7280;

A repeater that drives 1.4 pF is slow by hundreds of ps, and each delay cell in front of the pin added over a nanosecond. The trimming loop then added delay to the root and the pins in turn, 878 cells in all, until the tree was 6 ns long. The early views are now written from a database with the partition's tree (``top_abstract.tcl`` propagates the clocks when the clock port drives a root buffer), where the pin is 26.9 fF, and the loop delays the root only until no pin is late, and then only the pins.

The top's chains were stitched in columns by place, which join registers behind different clock gates, up to 64 ps apart. Hold buffers then ended on 2,956 scan inputs. The chains now follow the clock branches, as in the partition, and hold buffers end on 330 scan inputs.

With the views that carry the partition's tree, its fill pins load their drivers with 29.5 fF, and placement stopped on two slew violations (324.6 ps against 320 ps) that ``repair_design`` reports as repaired and leaves. The stage now upsizes such drivers itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Column chains, equal weights
     - Branch chains, equal weights
     - Branch chains, fast corner at 0.25 (adopted)
   * - Hold endpoints failing before repair
     - 4,369
     - 1,718
     - 1,729
   * - Hold buffers
     - 4,237
     - 3,722
     - 3,847
   * - Setup, slow corner, after repair
     - +6.7 ps
     - -20.7 ps
     - -7.4 ps (TNS -55.1 ps)
   * - Hold, slow and fast corners
     - +6.9 ps, 0.0 ps
     - +16.1 ps, +2.4 ps
     - +11.7 ps, +2.4 ps
   * - Slew, capacitance and fanout violations
     - 20
     - 0
     - 0
   * - Cells, area
     - 50,173, 6,304 um2
     - 46,585, 6,045 um2
     - 46,730, 6,056 um2

The first column was built on the placement from the views without a tree, whose repair had timed the partition pins differently. The adopted run misses setup by 7.4 ps on eight ``axi_arready`` paths into the address register and on ``vtx0_ready``, which global routing's repair takes up.

Most of the remaining hold buffers sit on input ports. An input's ``-min`` delay is 0 from the mean clock arrival, so a register clocked later than the mean needs the difference in delay. Traced back through buffers, 2,225 of the 3,847 hold buffers start at the 512 ``axi_rdata`` ports, whose registers are clocked after the mean, and 183 end on the SRAMs' write data, whose hold time binds at every corner.

Not checked
-----------

The views are estimates from the partition's global route, not from its routed database. The shift mode was not timed, and the clock skew at the port registers was not held to sign-off's limit here.

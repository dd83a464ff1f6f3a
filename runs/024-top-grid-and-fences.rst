Top grid, fences and ties on a trial placement
==============================================

These runs tried the top's new power grid, placement fences and tie split in build folders of their own, on early views of the rebuilt partition (``make abstract-partition-placed EARLY_SOURCE=...`` from the partition's clock tree database of run 023). They went as far as global routing and were not routed in detail, since the top's final run needs the routed partition's views. You repeat them with ``make global-route-top TOP_BUILD=build/top_trial TOP_VIEWS_BUILD=build/top_trial/tree_views``, after writing those views.

Power grid
----------

In run 022 the cells in the end strips and channels beside the partitions hung on M5 straps from the top strip, since M6 was kept free there for the pass-through bus, and the static drop reached 8.2%. The partition's bus pins now lie between its own M6 straps (run 023), and the top's M6 straps follow the same pitch and heights across every gap. The top's M7 straps alternate VDD and VSS every 2.7 um, at an offset that the stage searches for, so that each gap holds both supplies::

    power grid: M6 straps at a pitch of 4.32 um from 0.900 um, as in the partitions
    power grid: M7 straps at a pitch of 5.40 um from 3.078 um, both supplies in every gap with 0.234 um to spare
    power grid: gap from 0.864 to 5.184 um, M6 joined to M7 by 21 VDD and 21 VSS vias

The first try failed the stage's own check, which wanted M6 straps to span each gap, while the grid generator trims them to the vias they serve. The check now counts the M6 to M7 vias of each net in each gap. M7 takes no strap width between 0.16 and 0.288 um (PDN-0114), so the straps are 0.288 um wide.

OpenROAD's static drop analysis on the placed databases, with an input activity of 0.2 and the M7 straps as sources, compared the two grids. It is not the sign-off figure, whose activity comes from the workload, and it leaves out the partitions' own current.

.. list-table:: Static drop on VDD at the slow corner, placed top
   :header-rows: 1

   * - Figure
     - Run 021's placement
     - This trial
   * - Worst on the die
     - 19.28 mV (2.75%), at ``input706`` (1.1, 129.9) um
     - 3.22 mV (0.46%), at (271.8, 71.5) um between SRAMs
   * - Worst beside the partitions
     - 19.28 mV
     - 0.38 mV

Fences
------

The first trial fenced each whole fill buffer under its partition's fill pins. Its global placement started 1,071 ps short, since the 512-bit beat bus then ran to all four fences, and global routing ended with 101 overflows in 29 tiles beside the third partition's fill pins, where the descriptor SRAM pushed that fence 14 um east. A tie cell also drove 77 constant pins across the die, and 13 buffer inputs kept a slew of 621 ps through three rounds of repair.

The second trial fences only each buffer's fill registers and their clock gate (266 instances with the reset bridge copy, 40 x 4.9 um), and splits every tie. The fabric reset bridge stands under the east partition's fabric clock pin, next to the ``fab_out`` gates that its last copy drives. A first fabric fence at the clock port, on the south edge, missed setup on ``fab_out`` by 309 ps at global placement.

.. list-table:: Top trials
   :header-rows: 1

   * - Figure
     - Whole buffers fenced
     - Fill registers fenced
   * - Setup after placement (ideal clocks)
     - -13.7 ps
     - -1.3 ps
   * - Slew violations after placement
     - 13 (one tie's net)
     - 0
   * - Cell area after placement
     - 6,039.7 um2
     - 5,781.1 um2
   * - Global route
     - 101 overflows
     - no overflow, 604,067 um
   * - Setup and hold after global route
     - not reached
     - -7.2 ps (slow), -26.2 ps (fast)

At the slow corner after the clock tree, the port-open copies' clock pins read -16.2 to +34.5 ps from the mean of ``core_clk`` (limit 47 ps), and every fabric bridge register +21.1 ps from the mean of ``fab_clk`` (limit 42 ps), from the placement estimate. In run 022 they were 72 and 78 ps out.

Left open
---------

The four setup misses after global routing are ``vtxK_ready`` into the partitions' ``vtx_ready`` pins, by up to 7.2 ps. The partition views now carry the derates in their input checks (run 023), which added 4.4 to 16.6 ps to the setup values, so the top sees the margin that flat timing saw. The hold misses at the fast corner were not read. Neither the routed top nor its sign-off has run on these changes.

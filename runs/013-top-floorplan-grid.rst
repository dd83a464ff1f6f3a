Top floorplan and power grid
============================

This run set the top's outline around the partition of run 005 (155.520 x 91.260 um) and built its power grid. You repeat it with ``make floorplan-top pdn-top TOP_VIEWS_BUILD=build/pitta_mpa/placed_views`` once ``make abstract-partition-placed`` has written the partition's views from its stitched placement. The first attempts used a LEF written from the partition's port list and then one from the partition's global placement; both are left out of the repository. The figures below are from the floorplan and power grid stages of run 014, on the netlist of commit b93f750 and the views of the partition's stitched placement.

Outline
-------

The four partitions stand in a row along the north edge. Their origins sit on a 0.432 um grid in x (8 sites, 9 M5 tracks) and an 8.64 um grid in y (32 rows, 135 M6 tracks), so that their M5 and M6 pins lie on the top's tracks and their edges on its rows. That grid puts the south strip at 95.04 um instead of the plan's 92 um, which leaves 10.5 um between the SRAMs and the partitions for the fill links.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 650.592 x 189.000 um (3.44:1)
   * - Partitions
     - (5.184, 95.04), (166.752, 95.04), (328.320, 95.04), (489.888, 95.04) um, all R0
   * - Channels, end strips, north strip
     - 6.048 um, 5.184 um, 2.700 um
   * - Entry-buffer SRAMs
     - mask at 272.592 um (MY), low descriptor at 361.152 um (R0), high descriptor at 245.808 um (MY), all on the south core edge
   * - Gap for the return path, walker and AXI port
     - 71.8 um between the mask and low descriptor SRAMs
   * - Ports in line with a partition pin
     - 1,532 (every ``rasK_``, ``vtxK_``, ``fab_in`` and ``fab_out`` bit)
   * - Top utilization at the floorplan
     - 6.9% of the 61,652 um2 outside the macros

Faults and fixes
----------------

With the core as large as the die, the bottom rail lay half outside it, and the grid generator removed its vias::

    [WARNING PDN-0195] Removing 6459 via(s) between M1 and M2 at (116.2620 um, 0.0010 um) for VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core now keeps a margin of 0.864 um (16 sites) and 0.54 um (2 rows) inside the die, and the macros stand on the core edge.

The first placement could not legalize 680 output port buffers (``DPL-0036``). ``tapcell`` had cut the rows again with its default halo of 2 um, which left no row in the 2.7 um strip above the partitions. The halo (0.54 um) is now given to ``tapcell``, and the north strip keeps six rows over the whole width.

A band of reduced density beside each SRAM's pin edge, as in the partition, failed ``check_placement`` on the end caps that ``tapcell`` had already put there (``DPL-0033``). The top strip is 7% full, so the band was dropped.

Power grid
----------

M1 and M2 rails feed M5 straps at a 2.16 um pitch, so that every channel and end strip holds a VDD and a VSS strap. M6 straps at 5.4 um cross them in the top strip, with one pair in the middle of the north strip. M7 straps 0.544 um wide, VDD and VSS 5.4 um apart, cover the whole die and are the top's supply pins. Temporary M6 obstructions beside the partitions keep M6 free for the pass-through bus, as in the partition. M6 to M7 vias use a cut pitch of 0.078 um.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Supply pins and grid connectivity
     - every pin connected, all shapes of VDD and VSS connected
   * - M6 beside the partitions
     - none
   * - Joins from each partition's M6 pins to M7
     - 224 via arrays for each partition
   * - Stage times
     - floorplan 12 s, power grid 134 s

Not checked
-----------

Static IR drop was not analyzed, and the M6 to M7 vias were not run through the DRC deck. The partition's LEF came from its stitched placement, not from its routed database.

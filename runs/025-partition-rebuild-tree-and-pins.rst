Partition rebuild with scan enable limbs, port buffers at the bus pins and a rebalanced clock tree
=================================================================================================

This run rebuilt the partition from synthesis with the changes below and stopped in the first routed repair round. No final database, views or sign-off run came out of it, so the partition's sign-off figures are still those of run 023. You repeat it with ``make final-partition``. The stage databases through ``8_route.odb`` are in ``build/mpa_partition``.

Changes
-------

- The scan enable trunk drives two limb buffers, one for each half of the block, which drive the branch buffers. Placement built 116 leaves, 7 branches and 2 limbs over 5,253 pins.
- The 288 ``fab_in`` port buffers stand at their pins' heights from 44.0 um, east of the west SRAM's halo and hold buffer band (up to 107 um from their pins in run 023).
- Placement repair keeps 15% slew and capacitance margin, and ``vtx_ready`` gets 600 ps outside the partition (540 before), since the top missed 33 ps on it.
- A far clock sink gets a tree buffer beside its pin, driven from the net in front of its leaf buffer, instead of a buffer halfway along the leaf's wire. The top's clock tree stage does the same.
- The second routed repair round no longer splits clock leaves, and a round whose input is clean copies it unchanged.

Results
-------

.. list-table:: Partition stages, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Run 023
     - This run
   * - Placement, ``core_clk`` / ``fab_clk`` setup
     - +4.1 / +159.3 ps
     - +28.2 / +70.6 ps, no electrical violation
   * - Built tree, ``core_clk`` skew
     - 120.0 ps
     - 91.0 ps with halfway reach buffers, 72.8 ps (299.4 to 372.2 ps) with the buffers beside the pins
   * - Hold TNS before repair, fast corner
     - not read
     - -4,490.7 ps, then -3,025.6 ps with the buffers beside the pins
   * - Global route, setup / hold (fast)
     - not recorded here
     - +10.2 ps / +5.4 ps, no overflow after 11 extra iterations, 401,169 um, 4,281.8 um2
   * - Detailed route
     - 67 minutes on 8 threads
     - about 110 minutes on 12 threads, beside other runs: 21,731, 5,962, 4,881, 520, 113, 16, 7 and then 0 violations

With the first tree, the late tail was the SRAMs and a few far registers (``flip_winding``, ``draw_id``), all behind halfway reach buffers, at 358.7 to 387.5 ps against 356 ps for every other register. With the buffers beside their pins the latest sinks are the gated ``g_survive`` groups at 368 ps.

The extracted routed database read setup -14.0 ps at the slow corner, hold +4.3 ps at the fast corner, and 73 slew violations. The worst was a port buffer's long net (``input115``, 384.5 ps at ``_26994_/B``), and 27 of them were the loads of one repair buffer with 80 loads (``place3624``, about 360 ps). The first repair round changed 163 nets, split no clock leaf, and its detailed route stopped::

    [ERROR DRT-1231] Pin g_context\[1\].u_store.g_survive\[13\].bits_q\[4\]$_DFF_P_/SI does not have access point

The round keeps every other net's wires, and a new hold or repair buffer beside that flop left its scan input no access point. The top's round already destroys every wire for the same reason (runs 021 and 022). The partition's round needs the same, or the failing net's wires removed and the round run again.

Floorplan check on the routed database
--------------------------------------

``scripts/check_floorplan.py`` on ``8_route.odb`` passes every item except utilization, 54.3% (4,282 of 7,886 um2) against 50 +- 2%, which the placed database meets at 50.2%. The clock tree, hold and repair buffers add the difference. A copy of the database with one M7 shape added fails the wire layer check, which had never run on a routed database before.

Top trial
---------

The top was placed and its clock tree built in ``build/top_trial``, on views written from this run's ``8_route.odb`` (``build/views_route``, by a copy of the abstract script outside the repository). After the tree: setup -1.3 ps (slow), hold +0.6 ps (fast), ``fab_clk`` partition pins within 8.4 ps of their targets, 8 slew violations. It was not routed.

Runs
====

This folder keeps the implementation runs that decided something, failed ones too, each with a record beside this page. The table gives each run's figures at the stage it reached.

Timing is setup timing at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and the setup uncertainty of each clock, with ideal clocks before the clock tree and propagated clocks from it on. Hold is the worst hold slack at the fast corner (FF, 0.77 V, 25 C), timed once the tree exists. The SRAM has only a typical view, derated by 10%, so every timing figure is an estimate. A positive figure is the worst slack where no endpoint fails. Area is standard cell area, taps and spares included once they exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core / fabric (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - partition
     - synthesis
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 3,383
   * - `002 <002-keep-all-register-name.rst>`_
     - partition
     - global placement (stopped)
     - not timed
     - not timed
     - not timed
     - not recorded
     - not routed
     - not recorded
   * - `003 <003-first-placement.rst>`_
     - partition
     - detailed placement
     - +84.1 / +105.8
     - 0
     - not timed
     - 0.099
     - not routed
     - 3,860
   * - `004 <004-resident-contexts-2.rst>`_
     - partition, 2 contexts
     - synthesis
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 2,829
   * - `005 <005-rederived-outline.rst>`_
     - partition
     - detailed placement
     - +13.1 / +111.3
     - 0
     - not timed
     - 0.099
     - not routed
     - 3,862
   * - `006 <006-port-buffers.rst>`_
     - partition
     - detailed placement
     - +44.4 / +115.5
     - 0
     - not timed
     - 0.098
     - not routed
     - 3,974
   * - `007 <007-pass-through-column.rst>`_
     - partition
     - detailed placement
     - +44.4 / +55.9
     - 0
     - not timed
     - 0.098
     - not routed
     - 3,973
   * - `008 <008-scan-order-hold-buffers.rst>`_
     - partition
     - clock tree
     - -9.7 / +44.6
     - -12.5
     - +8.7
     - not routed
     - not routed
     - 4,494
   * - `009 <009-scan-enable-setup-guard.rst>`_
     - partition
     - clock tree
     - +22.0 / +43.8
     - 0
     - +3.9
     - not routed
     - not routed
     - 4,170
   * - `010 <010-global-route.rst>`_
     - partition
     - global route
     - +7.2 / +11.7
     - 0
     - -1.1
     - 0
     - not routed
     - 4,231
   * - `012 <012-top-first-synthesis.rst>`_
     - top
     - synthesis
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 3,941
   * - `013 <013-top-floorplan-grid.rst>`_
     - top
     - power grid
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 4,227
   * - `014 <014-top-placement-reset-copies.rst>`_
     - top
     - detailed placement
     - +5.7 / +118.4
     - 0
     - not timed
     - 0.099
     - not routed
     - 5,609
   * - `015 <015-top-clock-tree.rst>`_
     - top
     - clock tree
     - -7.4 / +59.6
     - -55.1
     - +2.4
     - not routed
     - not routed
     - 6,056
   * - `016 <016-top-global-route.rst>`_
     - top
     - global route
     - -27.7 / +45.4
     - -29.4
     - 0.0
     - 0
     - not routed
     - 6,081
   * - `017 <017-respin-trial-eco.rst>`_
     - partition, respin
     - ECO route, GDS (fails M1 XOR)
     - -18.0 / not reported
     - -126.4
     - -9.8
     - not recorded
     - 0
     - 4,271
   * - `018 <018-partition-first-signoff.rst>`_
     - partition
     - GDS, full sign-off (M6 over the SRAM row, routed repair)
     - -35.5 / -4.4
     - -84.8
     - +4.9
     - 0
     - 0
     - 4,244
   * - `019 <019-top-detailed-route.rst>`_
     - top
     - detailed route (first iteration, not finished)
     - not timed
     - not timed
     - not timed
     - 0
     - 15,491 at 80% of the first iteration
     - 6,081
   * - `020 <020-partition-repair-rounds.rst>`_
     - partition
     - routed repair, two rounds
     - +16.4 / +14.9
     - 0
     - -6.4 ps
     - not recorded
     - 0
     - 4,294
   * - `021 <021-top-route-and-repair.rst>`_
     - top
     - detailed route and routed repair
     - -87.3 / +68.7
     - -87.3
     - +0.2 ps
     - 0
     - 0
     - 6,071
   * - `022 <022-signoff-both-levels.rst>`_
     - both
     - sign-off
     - partition +11.3 / +16.4, top -87.3 / +68.7
     - top -87.3
     - partition -6.4 ps, top +0.3 ps
     - 0
     - 0 (sign-off DRC)
     - 4,252 and 5,789
   * - `023 <023-partition-pins-scan-enable-tree.rst>`_
     - partition
     - sign-off
     - +1.9 / +18.7
     - 0
     - -14.4 ps
     - 0
     - 0 (sign-off DRC)
     - 4,314
   * - `024 <024-top-grid-and-fences.rst>`_
     - top, trial
     - global route
     - -7.2 / met
     - -25.7
     - -26.2 ps
     - 0
     - not routed
     - 6,286

   * - `025 <025-partition-rebuild-tree-and-pins.rst>`_
     - partition
     - first routed repair round (stopped, DRT-1231)
     - -14.0 (extracted, before repair)
     - -34.5
     - +4.3 ps
     - 0
     - 0
     - 4,282

   * - `026 <026-partition-repair-round-reroute.rst>`_
     - partition
     - first routed repair round (stopped: DRT-1231, then 2,536 violations in a full reroute)
     - -121.6 (extracted, after the failed round)
     - -1,313.8
     - -4.4 ps
     - 0
     - 2,536
     - 4,287
   * - `027 <027-partition-repair-round-pin-neighbours.rst>`_
     - partition
     - first routed repair round (stopped, DRT-1231)
     - not timed
     - not timed
     - not timed
     - 0
     - 1,773 after two iterations
     - not recorded

   * - `028 <028-top-trial-on-routed-partition-views.rst>`_
     - top, trial on provisional views
     - global route
     - +11.5 / +20.3
     - 0
     - -5.3 ps
     - 0
     - not routed
     - not recorded
   * - `029 <029-partition-margins-before-routing.rst>`_
     - partition
     - final, sign-off run
     - -4.3 / +23.9
     - -19.2
     - +3.7 ps
     - 0
     - 0
     - 4,291.7
   * - `030 <030-top-rebuild-on-run-029-views.rst>`_
     - top
     - global route (detailed route unfinished)
     - +6.4
     - 0
     - -2.9 ps
     - 0
     - not routed
     - 6,434.0
   * - `031 <031-partition-wide-net-split.rst>`_
     - partition
     - final, sign-off run (SIGNOFF PASS)
     - +10.3 / +23.6
     - 0
     - +2.9 ps
     - 0
     - 0
     - 4,294.5
   * - `032 <032-top-rebuild-on-run-031-views.rst>`_
     - top
     - detailed route (stopped after 37 iterations, 132 violations)
     - -21.8 / +45.3
     - -30.3
     - +3.3 ps
     - 0
     - 132 (stopped)
     - 6,426.7
   * - `033 <033-top-leaf-clusters.rst>`_
     - top
     - detailed route (7 violations from the 12th iteration on)
     - +10.2 / +37.9
     - 0.0
     - +6.0 ps
     - 0
     - 7 (40th iteration)
     - 6,411.1
   * - `034 <034-top-m6-strap-pullback.rst>`_
     - top
     - detailed route (0 violations after 8 iterations)
     - -3.6 / +47.7
     - -6.5
     - +6.0 ps
     - 0
     - 0
     - 6,439.5
   * - `035 <035-respin-corner-keepouts.rst>`_
     - partition, respin
     - respin ECO routed again around its markers, sign-off
     - +10.2 / not recorded
     - 0.0
     - +2.9 ps
     - not recorded
     - 0
     - 4,252.7
   * - `036 <036-top-routed-repair-rounds.rst>`_
     - top
     - three routed repair rounds, final, sign-off (clocks open)
     - +3.4 / +29.6
     - 0.0
     - +5.0 ps
     - 0
     - 0
     - 6,458.9
   * - `037 <037-top-port-skew-branch-delays.rst>`_
     - top
     - repair rounds with port skew delays and leaf splits, final, sign-off
     - +2.5 / +30.4
     - 0.0
     - +0.7 ps
     - 0
     - 0
     - 6,477.4
   * - `038 <038-top-on-slew-indexed-views.rst>`_
     - top
     - global route; detailed route down to 1 violation after 37 iterations, stopped after 44
     - -57.4 / +56.0
     - -157.3
     - +1.3 ps
     - 0
     - 1 (M3 spacing to VSS at the AXI pins)
     - not recorded
   * - `039 <039-top-split-clock-gates.rst>`_
     - top
     - split clock gates; global route; detailed route 0 violations after 9 iterations; routed rounds: SRAM edge strips, extracted -32.6 and -61.3 ps at the slow corner, not closed
     - +2.3 / +55.0 (global route)
     - 0.0
     - +6.0 ps
     - 0
     - 0 (detailed route and the rounds since the SRAM edge strips)
     - 6,571.2
   * - `040 <040-partition-port-buffers-at-pins.rst>`_
     - partition
     - port buffers at their pins; detailed route 0 violations; first round stopped (DRT-1231 cell moved onto a taken place), rounds started again
     - +30.0 / +30.3 (global route)
     - 0.0
     - -1.7 ps
     - 0
     - 0 (detailed route)
     - 4,303.3
   * - `041 <041-partition-on-the-boundary-rtl.rst>`_
     - partition
     - sign-off (SIGNOFF PASS)
     - +8.4 / +27.7 (routed, extracted)
     - 0.0
     - +2.7 ps
     - 0
     - 0 (detailed route)
     - 4,304.5
   * - `042 <042-top-on-the-boundary-rtl.rst>`_
     - top
     - detailed route; first placement stopped on chain length (583 > 500)
     - +10.2 / +84.0 (global route)
     - 0.0
     - +6.0 ps
     - 0
     - 0 (detailed route)
     - 7,369.1
   * - `043 <043-top-rounds-on-changed-nets.rst>`_
     - top
     - final and sign-off (fails on port skew only); rounds from run 042's detailed route
     - +5.5 / +83.8 (final, extracted)
     - 0.0
     - +3.2 ps
     - 0
     - 0 (rounds and fix stage)
     - 7,391.3
   * - `044 <044-top-port-skew-stage.rst>`_
     - top
     - port skew stage, final and sign-off (SIGNOFF PASS); from run 043's fix stage
     - +1.8 / +83.8 (final, extracted)
     - 0.0
     - +0.3 ps
     - 0
     - 0 (port skew stage)
     - 7,391.8
   * - `045 <045-top-three-beat-fill-buffers.rst>`_
     - top
     - detailed route (1,641 violations after five iterations, still running); fill buffers of three beats, entry and walker fences
     - +10.3 / +78.4 (global route)
     - 0.0
     - -0.3 ps
     - 0
     - 1,641 (detailed route, fifth iteration)
     - 8,251.7

Overflow is global placement's final overflow for runs that ended at placement, and global routing's for runs that reached global routing. Run 006 was also routed globally as a trial, with no overflow. DRC is the detailed router's count of violations.

Respin routed again around its corner-spacing markers
=====================================================

The respin of run 031's base failed sign-off's routing and DRC checks on two M3 corner-to-corner markers beside the touched net ``_01654_``, although the ECO's own routing session had reported no violation. This run added a check of the spliced result and a second routing round, rebuilt the respin (``make respin-partition``, 4 threads) and signed it off (``make signoff-respin-partition``).

Cause and fix
-------------

The ECO routes its touched nets in a session where every other net is special wiring (``hold_nets.py hold``), so that nothing else moves. That session's router does not apply the corner spacing rule against special wiring. With every net regular again, the router's own checker (``drt::check_drc``) on the spliced DEF finds the two markers that sign-off found::

    check: Corner Spacing: _01654_ and _05712_ at 43.794 30.557 um on M3
    check: Corner Spacing: _01654_ and net122 at 43.830 38.242 um on M3
    check: 2 markers on touched nets, 114 between other nets in the checked boxes

``eco/respin/respin_check.tcl`` now runs that check on a box around each touched net's pins, 2 um larger on every side, and lists each marker on a touched net. ``respin.mk`` turns each listed marker into a routing obstruction on its layer, 50 nm larger on every side, and routes the touched nets again, four rounds at most. The 114 markers between two untouched nets are the base's own, lie outside every touched net's wiring and are left alone (sign-off passes the base with them).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - This run
   * - Markers on touched nets after routing
     - 2 (not seen by the flow)
     - 2 after round 1, 0 after round 2
   * - Untouched wiring (``compare_wires.py``)
     - PASS
     - PASS, 2,694,978 shapes identical
   * - Layer XOR through M1
     - PASS
     - PASS, every layer through M1 identical
   * - Sign-off, ``mpa_partition-respin``
     - SIGNOFF FAIL, 27 passed, routing and DRC failed
     - SIGNOFF PASS, 29 passed

The first sign-off run on the rebuilt respin still failed routing and DRC, only because their two ``signoff/pending`` rows then matched nothing (``nothing fails under the pending row ...: remove the row``). The rows were removed and the second run passed. The changed paths kept their margins (``eco_finish.tcl``: the credit threshold +147.4 ps setup at the slow corner and +73.8 ps hold at the fast corner, the keep-all input +471.6 ps and +61.0 ps).

Not checked
-----------

- Each check box is a touched net's pins plus 2 um, so a wire that detours further out is left to sign-off's routing check. The limit of four rounds was chosen, not derived.
- The respin top (``signoff/pitta_mpa-respin.toml``) needs the base top's final database and has not been run.

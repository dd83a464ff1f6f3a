Partition repair in two rounds
==============================

These runs repaired the routed partition of run 018 (``8_route.odb``) in two rounds, each on the database and extracted parasitics that the round before it wrote. You repeat them with ``make final-partition``, which runs ``8_1_route_eco`` and ``8_2_route_eco`` and then the final stage.

Cause
-----

Run 018's single repair reached -0.7 ps on its own figures and signed off at -35.5 ps. Its repair read the routed parasitics from a SPEF file, and every net that it created or extended had none (EST-0027), so such a change looked free. One clone of a gate with 31 loads on the reference decode did the damage. Routed, the clone's input nets grew, and the worst path to ``u_decode.decoded_referenced_q[55]`` went from -7.0 ps to -35.2 ps::

    before  31   31.4  141.4   83.8  945.6 v _26508_/Y (OA211x2_ASAP7_75t_SL)
    after    2    7.0   83.2   79.2  901.9 v _26459_/Y (AO21x1_ASAP7_75t_R)
            16   23.2  109.8   94.0  995.9 v _26508_/Y (OA211x2_ASAP7_75t_SL)

A first try of two rounds with cloning still allowed lost the same 50 ps again in the first round and was stopped.

Fix
---

- Setup is repaired by sizing, threshold swaps and pin swaps only (``-skip_gate_cloning -skip_buffering -skip_buffer_removal``), which keep every net's pins. The scan flops may now be sized (SDFHx2 to SDFHx4), which the x1 pass-through registers on ``fab_out`` needed.
- The scan enable is repaired for slew with its case analysis lifted, since repair leaves a constant net alone.
- A clock leaf whose far register pins have a slow edge is split by a tree buffer halfway to them. ``g_context[2].u_store.draw_id[28]/CLK`` had 66 ps at the fast corner and 73 ps at the slow one, against 15 ps beside the driver, so the edge came from the wire.
- Every changed net is routed again, clock nets included, and a second round repeats the repair on the first round's routed wires.

Results
-------

.. list-table:: Repair rounds, OpenROAD's figures with the project's extraction
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Slew, capacitance and fanout violations
     - Cells
   * - Routed (run 018's ``8_route.odb``)
     - -16.6 ps
     - +1.3 ps
     - 186
     - 28,772
   * - First round, routed again
     - +7.3 ps
     - -4.9 ps
     - 111
     - 28,926
   * - Second round, routed again
     - +14.9 ps
     - -6.4 ps
     - 108
     - 28,953

The first round split three clock leaves, put 28 buffers on slow nets, sized 25 cells (13 of them by threshold) and added 57 hold buffers, and 308 nets were routed again. The second split one leaf again, put 6 buffers on slow nets, sized 8 cells, added 20 hold buffers, and routed 73 nets. Both detailed routes ended without a violation.

Sign-off of the result (run 022) agrees: setup +11.3 ps, ``fab_out`` and the clock pins meet, and hold misses by 6.4 ps on four scan links in ``g_context[1]``. The hold buffers of the second round were placed on estimated wires and lost their margin once routed. The scan enable still breaks the slew limit on 87 pins at the slow corner (worst 655 ps), behind the repeater ``wire4354``. Slew repair buffered that net on estimated wires in the first round and left it in the second, so its input net still runs long.

Not checked
-----------

The repair's own figures come from OpenROAD with the project's extraction. Sign-off's figures are those of run 022. The rounds name their split clock buffers after their stage (``8_1_route_eco_clock_split_0``), which a Verilog netlist can't name, and the final stage renames them (``eco_8_1_route_eco_clock_split_0``); the first sign-off run of these netlists stopped on that.

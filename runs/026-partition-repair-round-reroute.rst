Partition routed repair round on run 025's routed database, with its neighbours routed again
=============================================================================================

This run repeated the first routed repair round of run 025 on the same ``8_route.odb`` (detailed route with 0 violations; extracted setup -14.0 ps at the slow corner, hold +4.3 ps at the fast corner, 73 slew violations). It ended without a usable database: no final database, views or sign-off run came out of it, and the partition's sign-off figures are still those of run 023.

What was run
------------

The round ran ``flow/scripts/route_eco.tcl`` at commit ``b1d3811`` with one change over run 025: besides the changed nets, every net with a pin on a cell within 2 um of a new, moved or resized cell lost its wires and was routed again. Repair was the same as in run 025 (21 slew buffers in 33 nets, 12 threshold voltage swaps, 34 hold buffers; 163 changed nets). The neighbour rule added 6,464 nets around 70 cells. The router then ran on 12 threads::

    route_eco: 163 nets changed, 6464 nets beside 70 new, moved or resized cells routed again
    iteration 0: 18,962 violations, iteration 1: 2,924
    [ERROR DRT-1231] Pin g_context\[1\].u_store.g_survive\[13\].bits_q\[4\]$_DFF_P_/SI does not have access point

It stopped on the same pin as run 025. The script then removed every signal wire and routed the whole block again in the same session. That route went 20,187, 8,578, 7,498, 3,201, 2,673, 2,578, 2,540, 2,537 and then 2,536 violations in each of its remaining iterations, 64 in all, and the round wrote its database anyway (3 h 8 min in all). The block's own detailed route of run 025 had reached 0 from 21,731 in seven iterations. The extracted timing of that database was -121.6 ps setup at the slow corner and -4.4 ps hold at the fast corner, with 69 slew violations. The second round started on it and was stopped.

Cause
-----

The stopping pin's cell and its neighbours are untouched: a debug copy of the round, stopped before routing, listed the 70 new, moved or resized cells, and none stands within 2 um of the flop. What changed is the flop's SI net ``_02762_``, whose other end got a hold buffer: its wire was removed while the wires of 33 other nets on M1 and M2 within 0.3 um of the SI pin were kept, which was taken to close the pin in. A rule around changed cells cannot find these; a rule around the pins of changed nets does. Run 027 removed those wires too and stopped on the same pin, so this cause does not hold; see that record.

Changes that came out of it
---------------------------

- ``flow/scripts/eco_reroute.tcl`` picks the nets to route again by their wires: every net with a segment on M1 or M2, or a V1 via, within ``ECO_NEIGHBOUR_UM`` (0.2 um) of a pin of a changed net or of a new, moved or resized cell. On the debug copy of this round it picked 2,838 nets besides 124 changed nets (3,868 with 162 changed nets when swaps counted as changes, 5,149 at 0.3 um).
- A threshold voltage swap no longer counts as a change, since the kit's three variants of a cell share every shape above the implants.
- The round fails when the router stops or leaves a violation, instead of routing the block again in the same session and writing what it got. The top's detailed route and routed repair now fail on a violation too. The partition's own detailed route (``detail_route.tcl``) still only reports its count, since a change there would rebuild the partition's route; the sign-off run's DRC check catches a violation it leaves.

The round with these changes is run 027.

Partition routed repair round with the nets beside changed pins routed again
===========================================================================

This run repeated the first routed repair round on run 025's ``8_route.odb`` with ``flow/scripts/route_eco.tcl`` and ``flow/scripts/eco_reroute.tcl`` at commit ``99cc8e5`` (``make build/mpa_partition/8_1_route_eco.odb NUM_CORES=12``). It stopped again, and no database came out of it.

What was run
------------

Repair was the same as in runs 025 and 026. Threshold voltage swaps no longer counted as changes, so 124 nets counted as changed (163 before), and the new rule added every net whose M1 or M2 wiring or V1 via came within 0.2 um of a changed net's pin or of one of the 58 new, moved or resized cells::

    route_eco: 124 nets changed, 2838 nets beside them and 58 new, moved or resized cells routed again
    iteration 0: 13,774 violations (16 minutes on 12 threads), iteration 1: 1,773
    [ERROR DRT-1231] Pin g_context\[1\].u_store.g_survive\[13\].bits_q\[4\]$_DFF_P_/SI does not have access point

The router reported the error during its third iteration, on the same pin as runs 025 and 026. The run was stopped there.

What it shows
-------------

The wiring of the 33 nets that run 026 found within 0.3 um of that SI pin on M1 and M2 was removed this time (the rule takes 0.2 um of the pin box, and every net within 0.2 um on those layers), yet the router still found no access point for the pin. So the cause given in run 026, kept wires closing the pin in, is not shown. Pin access at the start of routing found an access point for every pin (``#stdCellPinNoAp = 0``), and the block's own detailed route of run 025 routed the same pin without error. What differs is that the round starts from a database that carries the access points and wires of an earlier route. The router's source gives the condition for DRT-1231: a routing worker takes a pin of a net it routes, and none of that pin's access points lies inside the worker's box. Pin access run again on a debug copy of this round (the database just before routing) gives the SI pin exactly one access point, as it gives the flop's other signal pins. A pin with a single access point that lies just outside a worker's box, while the pin's shape reaches into it, fits both the error and its repeating on one pin in every run, whatever wires were kept. This is read from the source and the access point count; it was not traced in the router. The next step is a round that asks the router for at least two access points on each pin (``detailed_route -min_access_points``), timed against the same stop. ``pin_access -min_access_points 2`` on the debug copy still left one stored access point on each of the flop's pins, so whether the option gives the router a second one there is not known.

The rule of commit ``99cc8e5`` stays: it routes fewer nets again than run 026's rule and reached 1,773 violations after two iterations, against 2,924 there.

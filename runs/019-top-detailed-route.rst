Top detailed route
==================

These runs routed the top in detail from the global route of run 016, on M2 to M7 with 64 iterations at most. You repeat them with ``make route-top TOP_VIEWS_BUILD=build/views``, and the final database, GDS, netlist, SPEF and reports with ``make final-top TOP_VIEWS_BUILD=build/views``.

SRAM pins
---------

The first run stopped in the first iteration, about 10% through, on the mask SRAM's read data::

    Failed to find a path between pin u_entry_buffer.u_mask_ram.u_ram/rd_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net header_mask\[0\] in worker of routeBox ( 287280 0 ) ( 291270 3990 ).

The router had warned about every SRAM pin::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_entry_buffer.u_mask_ram.u_ram/rd_out[0]

The SRAM pins are 24 nm M4 stubs on a 48 nm pitch, the first centred 60 nm above the macro's origin, and the M4 tracks start at 12 nm. On the core's bottom row (0.54 um) every pin sat a quarter pitch off its track. The other two SRAMs face empty channels, where off-track access found room. The mask SRAM's pins face the AXI read registers and the M5 straps within 2 um, and eleven of its nets found no path. The SRAMs now stand six rows higher, at 2.16 um, a whole number of M4 pitches, so their pins lie on tracks. That leaves 8.9 um between the SRAMs and the partitions instead of 10.5 um. The top was rebuilt from the floorplan (placement +4.7 ps and +52.6 ps, clock tree -10.1 ps, global route as in run 016).

State
-----

The second run passed the point where the first stopped without an error. It was still in its first iteration when this record was written::

    Completing 80% with 15491 violations.

A first iteration takes about 25 minutes at four threads, and the partition's detailed route needed four more after its first, so the top's route was not finished, and ``make final-top`` has not run. No routed database, GDS, SPEF or final timing exists yet for the top, and no DRC count or antenna check can be given.

Not checked
-----------

Whether the SRAMs' new height keeps the floorplan check's rules was not run (``scripts/check_floorplan.py`` on the top).

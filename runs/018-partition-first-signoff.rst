Partition route and first sign-off
==================================

This run took the partition from the global route of run 010 through detailed routing, fill, GDS and a full sign-off run in both modes. Its sign-off found the power grid short of the drop limit over the SRAM row, and the partition was built again from the power grid with M6 straps there, then repaired on its routed database. You repeat the second pass with ``make final-partition abstract-partition`` and ``make signoff-partition``. Its database is ``build/mpa_partition/final.odb``, and the sign-off report is ``build/signoff/partition/report.json``.

First pass
----------

The first detailed route ended without a violation after 56 minutes, and the fill then stopped the stage before it saved the database::

    route: 0 violations after detailed routing
    [ERROR DPL-0050] No fillers found for RVTN.

The placer fills each threshold voltage's rows with fillers of that implant, and only the primary flavour's were given. The fill now takes FILLER and FILLERxp5 of each flavour in ``ASAP7_USE_VT`` and runs in the final stage, so that the route stage saves its database first. The route was run again, with the same result, in 3,293 s on 8 threads.

The full sign-off run of that database (``signoff run signoff/mpa_partition.toml``) passed 23 checks, DRC and LVS among them, and failed five:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - structure
     - 31 unread inputs
     - Bits 31:1 of ``cfg_word`` are reserved in the base. They are now listed under ``[[allow]]`` with that reason.
   * - ir
     - 6.97% on VDD, 6.89% on VSS (limit 1%), worst at (99.7, 12.2) um
     - See below.
   * - slack
     - setup -18.0 ps in ``func`` at SS (27 of 11,127 endpoints), ``fab_out`` -16.4 ps
     - Repair on the routed database, below.
   * - electrical
     - 36 pins over the 320 ps slew limit at SS, 55 at FF
     - Repair on the routed database, below.
   * - record
     - no row in ``runs/signoff.csv``
     - The passing run is recorded with ``--record``.

Its other figures: 336,410 um of signal wire, 29.9 mW on the workload, hold +2.4 ps.

Power grid
----------

Binned by place, the drop on VDD was at most 1.3 mV wherever the M6 straps ran, and up to 48.8 mV in the SRAM row, where they stopped to leave M6 to the pass-through bus. There the cells and the SRAMs were fed over 50 um of M5 straps alone.

.. list-table:: Worst VDD drop in each band (mV), first pass
   :header-rows: 1

   * - Band (um from the south edge)
     - Drop
   * - 60 to 90
     - 0.4 to 1.3
   * - 50 to 60
     - 6.2 to 13.7
   * - 30 to 50
     - 15.8 to 38.1
   * - 0 to 30
     - 26.7 to 48.8

The M6 straps now cover the whole partition, and the bus takes the tracks between them. The floorplan is unchanged, so the second pass starts from the power grid.

Repair on the routed database
-----------------------------

A stage of its own (``flow/scripts/route_eco.tcl``, ``make route-eco-partition``) repairs slew, setup and hold with the extracted parasitics. The cells that repair leaves alone are locked while the new ones are legalized, the wires of every net whose pins or cells changed are removed, and those nets are routed again, globally and in detail.

Its first trial extracted the parasitics in the same session, before the repair. Extraction drops the router's patches from the database, so the detailed router then met 682,242 violations and rerouted everything. The parasitics are now extracted in a session of their own (``flow/scripts/extract_routed.tcl``), and the stage saves its database before it extracts again for its report. On the first pass's database, repair then changed 227 nets, and the router's first iteration left 1,332 violations. That trial was stopped there to free its cores for the second pass.

On the second pass the first attempt routed the changed nets clean and then stopped on one overlap: a new BUFx12f found no room among the locked cells. The stage now legalizes once more with every cell free when that happens, and routes the nets of any cell that moved.

Second pass
-----------

With M6 over the SRAM row, global routing used 48.7% of the resources without overflow, and detailed routing ended clean in 4,158 s on 8 threads (first pass 3,293 s). Repair with the extracted parasitics brought setup from -16.6 ps to -0.7 ps with placement estimates on the 200 changed nets, but once those nets were routed again the worst path was slower than before:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, routed
     - Second pass, routed
     - Second pass, after repair (adopted)
   * - ``core_clk`` setup, slow corner
     - -18.0 ps
     - -16.6 ps (TNS -249.7 ps)
     - -35.5 ps (TNS -84.8 ps)
   * - ``fab_clk`` setup, slow corner
     - -16.4 ps
     - not recorded
     - -2.4 ps (own script), -4.4 ps (sign-off)
   * - Hold, fast corner
     - -8.9 ps (own), +2.4 ps (sign-off)
     - +1.3 ps
     - +5.9 ps (own), +4.9 ps (sign-off)
   * - Slew, capacitance and fanout violations
     - 91
     - 186
     - 178
   * - Cells, area
     - 29,032, 4,270.6 um2
     - not recorded
     - 28,917, 4,285.5 um2

Of the 178 violations, 155 are ``SE`` pins of scan flops. Their net, ``scan_en``, is held at 0 by case analysis in both modes' repair, so repair leaves it, and the worst pin has a slew of 674 ps. The misses of setup are all on the reference decode, from the fill unit's vertex count and index word registers to ``u_decode.decoded_referenced_q``.

The full sign-off run of the second pass passed 24 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - pass, 0.24% on VDD (1.67 mV), 0.20% on VSS
   * - drc, lvs, routing
     - pass, 0 violations and 0 opens on 28,321 signal nets
   * - equiv, crossings, structure, gatesim, bench, coverage, mutants
     - pass
   * - slack
     - fail, setup -35.5 ps at SS (8 of 11,127 endpoints), ``fab_out[48]`` -4.4 ps; hold +4.9 ps
   * - electrical
     - fail, 111 pins over the slew limit at SS and 158 at FF
   * - clocks
     - fail, one clock pin at 70.1 ps against 60 ps at the typical corner; skew 81.0 ps, port skew 24.5 ps

Its other figures: 362,386 um of signal wire, 30.3 mW on the workload (18.0 mW of it in the SRAMs), utilization 68.1% by sign-off's count, which takes the SRAMs' area into the core. ``make scan-shift-partition`` shifted a pattern through all 12 chains of the final netlist (5,177 flops) and caught the planted swap of two scan inputs. ``make clock-report-partition`` read a ``core_clk`` insertion delay of 269.9 to 358.4 ps with 88.4 ps of skew at the slow corner, and 71.4 to 100.7 ps with 29.3 ps for ``fab_clk``.

Not done
--------

The setup and slew misses stand in ``signoff/pending``. The next fixes are a repair of ``scan_en`` with its case analysis lifted, as the flow already does for hold, and timing repair on the routed nets themselves rather than on estimates. The respin trial of run 017 ran on the first pass's database, before the M6 straps.

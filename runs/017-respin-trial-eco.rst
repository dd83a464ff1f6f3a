Trial respin ECO on the first routed partition
==============================================

This run rehearses both respin changes on the partition's first routed database (``build/mpa_partition/final.odb`` of the route that finished at 17:11). It ran ``make respin-partition NUM_CORES=4`` and then ``signoff run signoff/mpa_partition-respin.toml --only frozen,equiv``. The spare cells were all found and the logic and timing of the changed paths are good, but the respin is not metal-only through M1, so it fails the layer XOR and sign-off's frozen check.

Edits
-----

The script found every object from the netlist and changed 20 pins on 15 nets. No instance was added, moved, resized or removed (157,101 instances, fill included, checked before and after routing)::

    credit threshold: 12 cells, 5 tie inputs, 5 count bits, threshold 2 in the base
    credit threshold: 2 tie nets change for threshold 4
    spare: spare_config_1_SDFHx1 (SDFHx1_ASAP7_75t_L) at 102.84, 54.41 um, 1.0 um from 102.14, 54.13, for the replay-all bit
    replay-all flop: on clknet_leaf_87_core_clk_regs, an ungated leaf of core_clk
    spare: spare_25_9_BUFx4 (BUFx4_ASAP7_75t_L) at 102.79, 9.59 um, 13.5 um from 98.80, 0.10, for the port buffer of cfg_word[1]
    replay-all bit: 3 delay buffers, hold slack 19.4 ps with parasitics from placement
    keep-all register: the descriptor bit enters at _38760_/A
    keep-all register: the new input logic holds as before and loads the descriptor bit or the replay bit

The threshold change swaps the two tie nets of bits 1 and 2 at ``u_credit_threshold``. The replay-all bit takes the spare flop of ``spare_config`` and the NAND2 and INV of ``spare_keep_all``. Its port buffer and three hold delay buffers came from the grid groups ``spare_25`` and ``spare_26``, since ``spare_config`` holds no buffer. The base path of ``cfg_word[0]`` has the same four buffers (one port buffer and three hold buffers), so the replay-all path needs them too.

Routing
-------

The first attempt stopped in the third routing pass on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin g_context\[2\].u_store.g_survive\[14\].bits_q\[0\]$_DFF_P_/SE does not have access point

The script now writes the net of such a pin (here ``net4360``, a scan enable branch) into ``build/respin_eco/reports/respin_eco.access_nets.txt`` and stops, and the make target runs it again with that net's wires removed as well. The second attempt routed in 40 minutes on 4 threads with no violation (354, 267, 262, 13 and 0 violations after the five passes) and no antenna violation.

The router did not keep to the touched nets. Sign-off counts 338 nets rerouted, and the V1 vias changed on 211 nets, of which 16 are the touched ones. Each VIA12 carries an M1 landing pad, so M1 changed::

    FAIL  frozen       8 of 9 items passed, 53 s
            fail layer/M1: 210 changes: _00275_ (VIA12 new at 59.265 72.711), _00286_ (VIA12 new at 59.373 72.711), ...

    19/0     M1                   638070     638075      200     0.0382  DIFFERS
    layer_xor.py: FAIL, 1 layers through M1 differ

Every layer below M1 (wells, fin, gate, active, implants, LIG, LISD, V0) and the cell boundaries are identical. The 200 M1 differences are landing pads of 18 x 11 nm beside the cell pins. ``make layer-xor-fault`` planted one M1 shape in the respin and the comparison failed on it, as it must.

Timing
------

Slack is from the script's own extraction of the respin, with the SRAM's typical view derated, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Path (net)
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Replay-all capture (``respin_replay_all_delay3``)
     - +422.7 ps
     - +52.8 ps
     - +513.7 ps
     - +16.8 ps
   * - Replay-all OR (``respin_replay_all_inverter``)
     - +597.3 ps
     - +128.4 ps
     - +745.9 ps
     - +59.3 ps
   * - Keep-all input (``_07132_``)
     - +490.7 ps
     - +128.4 ps
     - +697.4 ps
     - +59.3 ps
   * - Credit threshold (``u_compactor.credit_ok``)
     - +140.1 ps
     - +174.3 ps
     - +453.3 ps
     - +88.8 ps

.. list-table::
   :header-rows: 1

   * - Whole partition
     - Base (final stage)
     - Respin
   * - Setup, slow corner
     - -18.0 ps (TNS -126.2)
     - -18.0 ps (TNS -126.4)
   * - Hold, fast corner
     - -8.9 ps
     - -9.8 ps
   * - Slew, capacitance and fanout violations
     - 91
     - 91

The setup and hold misses are the base's own, on paths that the respin does not touch. Hold at the fast corner lost 0.9 ps on a rerouted neighbour.

Sign-off
--------

``signoff run signoff/mpa_partition-respin.toml --only frozen,equiv -j 4 --out build/signoff/respin`` gave SIGNOFF FAIL. Equivalence of the routed respin with the synthesized respin RTL passed (6 of 6 items, with ``scan_en`` at 0). The frozen check passed ports, clock tree, placement, base layers, pins, pin order, outline and V0, with 0 cells added, removed, resized or moved, and failed on M1 as above. ``signoff run ... --only design,bench --out build/signoff/respin_bench`` passed both checks on the respin RTL, with ``bench_cycles_per_meshlet`` 16.05, and ``scripts/respin_rtl.sh`` passed all 12 runs at credit latency 6, with the patch applied at zero fuzz to the RTL that has the per-partition reset copies.

A wider run, ``--only bench,slack,routing,antenna,drc,lvs --out build/signoff/respin_wide``, also gave SIGNOFF FAIL. Bench, routing, DRC (36 of 160 windows drawn) and LVS (metal traced to the cell pins, since ASAP7 has no LVS deck) passed, and antenna is N/A for the kit. Slack failed on the base's own misses, with none on a changed path::

    fail setup/func/SS: -0.017979 ns (at least 0), u_fill.index_word[0]$_SDFFE_PP0P_/QN to u_decode.decoded_referenced_q[35]$_DFF_P_/D; 27 of 11128 endpoints miss, by 0.1452 ns in all
    fail output_setup/func/SS: -0.016507 ns (at least 0), u_pass_through.data_out[50]$_SDFF_PP0_/QN to fab_out[50]; 3 of 538 endpoints miss, by 0.02358 ns in all

Sign-off's worst hold slack was +2.4 ps, against the script's -9.8 ps, which times both corners in one session. Coverage, mutants, gatesim, the electrical, clock, port and power checks, a full run, and the top level with the respin partition were not run.

Open problems
-------------

- M1 changes. OpenROAD's detailed router reroutes the neighbours of the changed nets and chooses new pin access, so V1 landing pads move on M1. A metal-only respin needs routing that holds every untouched net and keeps the existing access points, for example by routing only the changed nets in a session where every other net is fixed as special wiring, and splicing their wires into the base DEF. This is not done yet.
- Spare plan. ``spare_config`` has no buffer, so the replay-all port buffer and its three hold buffers come from the nearest grid groups. This worked here because two grid groups lie within 10 um of the line from ``cfg_word[1]`` to the spare flop. A BUFx4 and two or three delay buffers in ``spare_config``, or near the south edge under the ``cfg_`` pins, would make that path independent of the grid.

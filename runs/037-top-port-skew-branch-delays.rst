Top port registers brought to the mean, and a slow clock leaf split
=================================================================

Run 036's sign-off left ``clocks`` open on two items. This run reran the top's routed repair rounds from run 034's detailed route with two changes to the first round, and the final stage (``make final-top TOP_BUILD=build/pitta_mpa_b``, 12 threads, in a folder of its own while run 036's sign-off read ``build/pitta_mpa``). The first round ran at commit ``a85f71d``, the second and third at ``60c045f``, which only renames a variable of the port skew step (see below).

Changes
-------

Port skew. Sign-off holds each register on a port path within 47 ps of ``core_clk``'s mean arrival at the registers. On run 036's database the 267 port registers behind ``clkbuf_4_12__f_core_clk_regs`` (the AXI read data) came 47 to 55 ps before the mean at the slow corner. The tree itself is not late there: the gated fill-buffer trees of the four distributor slices, over half of the 7,887 registers, arrive 20 to 36 ps after the mean and pull it up. Each round now lists the port registers (the endpoints of paths from the inputs and the startpoints of paths to the outputs, 1,213 of them, as sign-off counts), groups them by the buffer that drives their leaf buffer, and puts BUFx2 delay cells in front of a branch whose earliest port register is more than 35 ps before the mean, one at a time, until it is within 25 ps. A branch with port registers more than 35 ps after the mean is listed and left alone. The mean is read with sign-off's own ``mean_clock_arrival``: the project's clock report had read 650.4 ps against sign-off's 605.0 ps, since it takes the latest arrival over all path tags.

Clock slew. Three registers on ``clknet_leaf_52_core_clk_regs`` (11 loads over 47 um) reached 81.7 ps at the typical corner against 60 ps, and 91 ps at the slow corner. The first round now also splits a leaf with a register clock pin over 60 ps at the slow corner, into groups of half its span.

Both changes were tried on run 036's final database with its extracted parasitics, without routing, before the run.

Rounds
------

::

    8_1_route_eco  slack extracted slow: setup -68.0 ps, hold -9.4 ps; fast: hold -31.8 ps; 22 electrical violations
                   clock split: clknet_leaf_52_core_clk_regs, 11 loads, worst slew 91.1 ps, 2 groups
                   clock split: clknet_leaf_156_core_clk_regs, 16 loads, worst slew 60.4 ps, 3 groups
                   clock split: clknet_4_2__leaf_core_clk_regs, 20 loads, worst slew 353.8 ps, 3 groups
                   clock split: clknet_4_4__leaf_core_clk_regs, 10 loads, worst slew 304.2 ps, 3 groups
                   port skew: core_clk branch clkbuf_4_12__f_core_clk_regs, 267 port registers from -50.4 to -14.7 ps at the slow corner, 2 delay cells
                   port skew: 8 delay cells (5 branches); clkbuf_4_4__f_core_clk_regs listed late at +41.9 ps
                   0 violations after detailed routing, 44 min
    8_2_route_eco  slack extracted slow: setup +1.2 ps, hold +6.5 ps; fast: hold -7.9 ps; 2 electrical violations
                   port skew: core_clk branch clkbuf_4_10__f_core_clk_regs, 356 port registers from -35.4 to -16.8 ps, 1 delay cell
                   0 violations after detailed routing, 41 min
    8_3_route_eco  slack extracted slow: setup +2.5 ps, hold +8.6 ps; fast: hold +0.7 ps; 0 electrical violations: clean, copied
    final          setup +2.5 ps (slow), hold +0.7 ps (fast), 0 electrical violations, 50,151 cells, 6,477.4 um2

The first round logged ``42495 nets changed``: the port skew step had reused the variable that holds the nets' snapshot, so every net counted as changed. The round had changed cells and routes every net again in that case anyway, so only the count was wrong; ``60c045f`` renames the variable. A clean round copies its input before the port skew step, so the third round did not measure port skew again; the second round's delay cell on ``clkbuf_4_10__f`` was timed only by sign-off.

Project checks on this database
-------------------------------

Run by hand with the make targets' commands on ``build/pitta_mpa`` (this run's folder, moved there once run 036's sign-off had ended; run 036's is kept as ``build/pitta_mpa_036``):

- ``scan_shift.sh pitta_mpa``: PASS, 64 chains.
- Flat timing: FAIL in every mode and corner. Setup in func at slow: -81.9 ps on 10 partition-boundary endpoints (run 036: -98.8 ps on 65), the same unbuffered configuration bits into ``u_partition3``. Hold: -2.7 ps at slow (2 endpoints) and -2.0 ps at fast (14 endpoints) in both modes, from ``axi_rdata`` inputs to the AXI read registers (``u_axi_read.spare_beat_data[2]`` and ``[287]``). Flat timing counts the input budgets from the mean arrival over the top's and the partitions' registers, and it picks a register inside ``u_partition0`` as the reference; the delay cells in front of the AXI read-data branch made those registers' clocks later against that reference (at the slow corner their earliest port register moved from -50.4 to -14.7 ps of the top's mean). Sign-off, which counts from the top's registers alone, is below.
- The top's routed floorplan check: FAIL on 'SRAM pins face walker' as in run 036 (walker centre x 287 um).

Sign-off
--------

``signoff run signoff/pitta_mpa.toml -j 14 --record`` on this run's final database (commit ``60c045f``, 70 minutes)::

    SIGNOFF FAIL pitta_mpa (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/port_skew/*: nothing fails under the pending row pitta_mpa:clocks:port_skew/*: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row pitta_mpa:clocks:slew/*/TT: remove the row

Every check passed on the design, and ``clocks`` failed only on its two rows of ``signoff/pending``, which are removed (commit ``0411358``). Figures: port skew 31.3 ps against 47 ps (run 036: 52.8 ps), clock-pin slew 52.8 ps at the typical corner against 60 ps (run 036: 81.7 ps), setup +2.5 ps at SS, hold +0.7 ps at FF, IR drop 0.31% on VDD and 0.60% on VSS, 164.2 mW, 0 DRC violations on the sampled windows. A second run with the rows removed (commit ``8840a6b``, ``-j 15 --record``, same database) gave::

    SIGNOFF PASS pitta_mpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


First synthesis of the top
==========================

This run synthesized the top level with the four partitions as black boxes, with the settings in ``flow/pitta_mpa/config.mk``. You repeat it with ``make synth-top``. The netlist is ``build/pitta_mpa/1_synth.v``.

Settings
--------

Synthesis maps for the slow corner (``CORNER = WC``) with LVT, RVT and SLVT cells, no adder map and ``SYNTH_ARGS = -noabc``, so that ABC maps the whole design for delay at 943.3 ps. ``DFFHQx4`` is left out on make's command line, so every flop maps to ``DFFHQN``. Only Yosys runs in this stage, since the black box has no physical view until the floorplan reads the partition's LEF.

Two faults stopped the first attempts.

The partition's RTL is read so that its ports are known, and Slang checks every module it reads, unused ones too::

    rtl/common/mpa_sram_64x256.sv:22:3: error: unknown module 'fakeram7_64x256'

The partition SRAM's Liberty is now read in synthesis alone, as a black box.

Slang then gave each partition instance two parameters, ``b`` and ``c``, taken from the partition's generate indices, and the netlist reader of the physical stages stopped on them::

    [ERROR STA-0171] build/flow_scratch_top/real/1_synth.v line 246349, syntax error

A hook after reading the design (``flow/pitta_mpa/canonicalize.tcl``) drops every parameter of the partition instances.

Results
-------

The figures are from the synthesis of the RTL at commit b93f750, which gives each partition its own copy of the reset bridges' last stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 27,074 (statement's estimate 15,000, specification's ``cells`` 30,000)
   * - Logic cells, buffers and ties aside
     - 25,145
   * - Flops
     - 7,695, of which 23 in the two reset bridges and their eight copies
   * - Clock gates
     - 12
   * - Standard cell area
     - 3,941 um2, 7,379 um2 with the three SRAMs
   * - SLVT cells
     - 5,291 (19.5%)
   * - Yosys time
     - 19 s in ABC, 29 s in all

The netlist is 1.8 times the statement's estimate and within the specification's limit of 30,000 cells. The fill buffers (two 512-bit entries and the 256-bit fill register for each partition) hold about 5,100 of the flops, and every enabled register costs a mux, since ASAP7 has no enable flop.

The top's 16 chains of at most 500 flops hold 8,000. The 7,672 scan flops and 194 spare flops (run 014) leave 134, so a few hundred more registers at the top would need more chains than ``TOP_SCAN_CHAINS`` gives.

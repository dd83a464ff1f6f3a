Protocol models
===============

Two protocols of Pitta-MPA are model-checked in Murphi. The raster credit loop is modelled cycle by cycle, with the compaction pipeline that spends the credits and the 7-cycle rule that drops a stalled index word. The fill handshake is modelled as messages between the distributor, the in-order AXI read channel and the partitions, with context reservation and release. Both models are in ``model/murphi/``.

Running the models
------------------

``make model`` runs ``model/murphi/run_models.sh``. The script writes each run's copy of a model into ``build/murphi/``, with the constants of that run set, generates C with rumur (two threads), compiles it with ``gcc -O2 -mcx16`` and runs it. It prints each command, then the state count and the time of every run, and exits non-zero if a run reports an error, fails to build or runs past five minutes. The error trace of a failing run is in ``build/murphi/NAME.log``. The models are not part of CI.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Model
     - Constants
   * - ``credit_loop_base``
     - ``credit_loop.m``
     - 24 credits, threshold 2, return latency 5, raster side on time
   * - ``credit_loop_respin``
     - ``credit_loop.m``
     - 24 credits, threshold 4, return latency 6, raster side on time
   * - ``credit_loop_base_stall``
     - ``credit_loop.m``
     - 10 credits, threshold 2, return latency 5, raster side may return late
   * - ``credit_loop_respin_stall``
     - ``credit_loop.m``
     - 12 credits, threshold 4, return latency 6, raster side may return late
   * - ``fill_handshake``
     - ``fill_handshake.m``
     - 2 partitions, 2 contexts each, meshlets of 1 or 2 words, 2 reads outstanding

Credit loop model
-----------------

Each rule firing is one ``core_clk`` cycle, and the state is the set of registers at the start of that cycle. The model contains the credit counter, the compactor's current index word, the two stages between the issue decision and the port (the remap stage and the output register), the raster side's queue of received triangles with their return delay line, and the credit input register in front of the counter. In every cycle the model chooses whether another word with survivors is ready, how many survivors it has (1 to 8), and, in the stall runs, how many of the due credits the raster side returns (0, 1 or 2).

The model rests on these decisions.

* The partition's four cycles of the round trip are split as two from the issue decision to the port and two from ``rasK_credit`` to a spendable count. A credit spent in cycle t can be spent again in cycle t + 9 (t + 10 in the respin).
* The issue decision uses the count from before the cycle, and returned credits are added after the issued ones are taken.
* A word is represented by its survivor count and the number already issued. Selection always takes the two lowest survivors, so the positions of the survivors in the word do not change the timing.
* A stalled word is dropped in the first cycle in which its remaining pairs could no longer all leave inside the window, that is when the cycles since its read plus its remaining pairs exceed 5 (the 7-cycle window less the two cycles to the port). The word keeps its remaining survivors and is read again.
* The compactor reads a word, new or dropped, only in a cycle whose count is at or above the threshold. A new word may be read in the cycle in which the previous word's last pair is selected, so full-rate issue has no gap between words.

The model checks that the count stays within 0 and the credit total, that every credit is in exactly one place (count, issue stages, raster queue or credit register), that the raster queue never holds more triangles than there are credits, that every triangle arrives once and in order, and that no triangle is on the link more than 7 cycles after its word was read. The runs with an on-time raster side also check that the count never falls below the threshold, so issue never waits for credits (the full-rate claim). A liveness property checks that from every reachable state the loop can reach a cycle that issues, or a state with no word left. Rumur's own deadlock check, which fails on a state whose every step leads back to itself, is on in both models.

Fill handshake model
--------------------

The fill model is also cycle based. It contains the distributor's free-context counts and its strict rotation, an in-order read channel with up to two meshlet reads outstanding, the distributor's buffer of three words and fill register for each partition, and in each partition the input register, a one-word skid, the registered ``fill_ready``, the contexts and the registered ``fill_release``. The model chooses in each cycle whether the walker offers a meshlet (of one or two words, with or without work to send), whether the read channel returns a word, which partitions lose their index-buffer port to the compactor, and which oldest full context finishes its streams.

The model rests on these decisions.

* ``fill_ready`` is registered from the occupancy of the input register and skid at the end of the cycle, so two words of storage keep up with a word a cycle.
* The read channel hands a word to the distributor only when the destination buffer had room before the cycle. The read master's own registered ``axi_rready`` and its one-beat skid are left out.
* A context is reserved with the count from before the cycle. A release pulse and a reservation in one cycle leave the count unchanged.
* Contexts are released in order, at most one a cycle. A meshlet with nothing to send is released without waiting for its streams, but only after the context ahead of it.

Every message that a state does not expect is an error. The partition checks that each fill word belongs to it by the rotation, is the next word of the next meshlet it expects, finds a free context when it is a first word, and finds room in the skid. The distributor checks that a release pulse never arrives while every context is free. An invariant checks that each partition's free count, its pending release pulse and its meshlets in flight add up to the number of contexts. A liveness property checks that from every reachable state the block can drain to idle, with every context free and every count full, which rules out a deadlock between the rotation, in-order returns and a blocked partition.

Results
-------

All five runs pass. These figures are from one run of ``make model`` with two threads at commit 0bfca80, with the fill model's buffer at three words, beside a detailed route on the same machine. Times vary with the machine's load.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``credit_loop_base``
     - 235,386
     - 2 s
     - No error found.
   * - ``credit_loop_respin``
     - 706,158
     - 9 s
     - No error found.
   * - ``credit_loop_base_stall``
     - 806,576
     - 16 s
     - No error found.
   * - ``credit_loop_respin_stall``
     - 1,628,404
     - 33 s
     - No error found.
   * - ``fill_handshake``
     - 101,632
     - 31 s
     - No error found.

The verifier's final lines for the largest run were::

   Status:

           No error found.

   State Space Explored:

           1628404 states, 8694668 rules fired in 33s.

Counterexamples
~~~~~~~~~~~~~~~

While the models were written, copies were also run with one rule weakened or with fewer credits. Every one of these copies failed. The last column names the bench run that should cover each failing case.

.. list-table::
   :header-rows: 1

   * - Form tried
     - What the verifier reported
     - Bench run that should cover it
   * - No drop rule: a stalled word waits for credits
     - Assertion "triangle leaves after its 7-cycle window" (base stall run)
     - ``credit_starve``, with the compactor's 7-cycle assertion
   * - Drop only when the window's last selection cycle has come
     - The same assertion. A word with two pairs left that stalls four cycles after its read cannot finish in time, and its last triangle leaves 8 cycles after the read.
     - ``credit_starve``, with words of 5 to 8 survivors read while credits return late
   * - A dropped word read again with its full mask
     - Assertion "triangle lost, repeated or out of order"
     - ``credit_starve``, which checks every triangle against the reference model
   * - 17 credits in the base, 21 in the respin, raster side on time
     - Invariant "issue never waits for credits while the raster side returns on time" failed. With 18 and 22 credits it holds.
     - ``workload`` in the base and in the respin
   * - ``fill_ready`` registered from the occupancy before the cycle
     - Assertion "fill word arrives while the skid is full". A word whose write loses the index buffer to the compactor for two cycles lets a third word in.
     - ``workload`` and ``random_culls``, where fills overlap compaction, with each SRAM wrapper's one-access assertion
   * - Two contexts released in one cycle with one pulse (a meshlet with nothing to send behind one that finishes)
     - The invariant on free counts failed, and with that invariant removed the liveness property "the block can always drain to idle" was violated
     - ``short_empty``, with an empty meshlet directly behind a full one

Copies at 18 credits (base) and 22 (respin) pass. With the latencies above the loop therefore needs 2 x 8 + 2 = 18 and 2 x 9 + 4 = 22 credits, because only the credits of the last eight (or nine) cycles of issue are out at a time. The budget of 2 x round trip + threshold (20 and 24) therefore holds two credits of margin.

What the models leave out
-------------------------

* The credit model has no meshlet boundaries, ``rasK_last``, flip winding, remap contents or vertex launch. Words without survivors are never read, as in the design, so they do not appear.
* The stall runs use 10 and 12 credits (the threshold plus one word's eight triangles) to stay well under five minutes. They do not reach a raster stall with more credits outstanding, such as one that follows a long stretch of full-rate issue. The full-size runs cover full-rate issue but not late returns. An earlier form of the respin model with late returns at 24 credits ran for over seven minutes.
* The credit model does not model the fill side's use of the index buffer. Reads and re-reads always win that port, and the fill model covers any pattern of lost write cycles.
* The fill model has two partitions, not four. An earlier copy with three partitions had explored two million states after ten minutes without finishing.
* The fill model has at most two reads outstanding (the design has 64) and sends each beat as one fill word, where the design sends two. Its buffer holds three words, as the design's holds three beats, but with two reads outstanding the run explores the same 101,632 states as a copy with a buffer of two words, so the third word is not exercised here. The testbench's ``page_end`` run exercises it. It has no header contents, SRAM addressing, vertex-list buffer, configuration packets, resets, skipped entries or error responses. An error response ends as an empty meshlet does, which the model covers.

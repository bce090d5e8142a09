Mutants of the bench
====================

The first mutant run on the RTL as Yosys reads it failed with no mutant
on: seven of nine bench runs lost histogram counts (a merged increment of
4 read as 1). The cause was the simulator, not the design. Yosys writes
the bank unit's variable-offset lane write as a 64-bit part-select of a
16-bit value with a negative variable base, and Verilator 5.046 cuts that
base to 4 bits, so every lane landed in lane 0 of the forwarded word. The
bank unit now writes its lane at constant offsets (commit 0629c22), and
the flattened form passes every run.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - First run
     - Test added
     - Last run
   * - DROP_THRESHOLD write select stuck at 1 (``top_regs``)
     - survived
     - every writable register written with its own value, then all read
       back (run ``registers``)
     - caught
   * - bit 14 of the bank unit's oldest in-flight word stuck at 0
     - survived
     - a lane-0 counter above 16,384, a same-word update in another lane
       three cycles later, then the first counter again, in every bank of
       every instance (run ``overflow``)
     - caught
   * - bit 7 of the estimator's ideal level stuck at 0
     - survived
     - grid steps of 200, 150, 20 and 1 with saturated displacement (run
       ``settings``)
     - survives, equivalent
   * - bit 4 of the tap warm-up counter inverted in its increment
     - survived
     - valid tap words at timestamps 0 to 79 after each of three resets
       (run ``registers``)
     - survives, equivalent

At the partition's level (the same bench through ``dut.u_monitor_0``) the
first run left three survivors: bit 9 of the SRAM write data stuck at 0,
the reset value of the ``dump_last`` port register, and the drain counter's
state match. The first sits in lane 3 of bank 4 (``write_count[9]`` in
the lane-3 write data of ``u_bank_4``). The counters past 16,384 that the
``overflow`` run drives are all in lane 0, so no run wrote lane 3 with
bit 9 set and read it back.

Bank 4 holds points 8 and 9, and a counter lies in lane binQ[1:0] of its
word (Interface specification, Binning). The ``overflow`` run now ends its
window with 400 cycles in which symbols 1 to 3 of every instance sit three
bins above the ideal Q level (binQ = 11, lane 3) of point 8 and point 9 in
turn. Symbol 0 stays on point 14 at its ideal position, so no centroid
moves. In every instance the two counters end at 600 and 717, and the
dump is compared with the reference model word by word as before. The
run also fails if either counter ends outside 512 to 1023, so that a later
change of the stimulus cannot drop the test unseen. With the mutant on,
the dump shows bit 9 cleared in both words:

.. code-block:: text

   ERROR at 48146.128 ns: stream word 565 (instance 0 index 564): 0058000000000120, model 0258000000000120
   ERROR at 48202.960 ns: stream word 629 (instance 0 index 628): 00cd006c006c426b, model 02cd006c006c426b

.. list-table:: Survivors at the partition
   :header-rows: 1

   * - Mutant
     - First run
     - Test added
     - Last run
   * - bit 9 of the bank unit's SRAM write data stuck at 0
     - survived
     - lane 3 of points 8 and 9 (bank 4) taken to 600 and 717 in every
       instance and read back in the dump (run ``overflow``)
     - caught
   * - reset value of the ``dump_last`` port register inverted
     - survived
     - none, the specification does not define the port here
     - survives, invisible at the top
   * - STATE_WINDOW match inverted in the drain counter's logic
     - survived
     - none
     - survives, equivalent

Survivors that the top's ports do not show
------------------------------------------

Three of the four survivors below change no output at all, and the
fourth changes only a partition port that the top does not pass on. The
mutant check did not prove the three equal within its time limit, so all
four stay listed as survivors, and no bench test can catch them.

As a cross-check we ran the nine bench runs with mutated copies of
instance 0 and of the tap spine beside the originals, and unknown values
set to 0. No port differed for the level, warm-up and drain mutants. The ``dump_last``
mutant differed only at ``dump_last``, with ``dump_valid`` at 0, in each
reset and the cycle after it.

Ideal level bit 7
~~~~~~~~~~~~~~~~~

The level register holds 256 g ideal(p) in 19 bits, either the 10-bit
magnitude shifted up by 8 or that value subtracted from zero. Both have
bits 7 to 0 at 0 for every grid step and point. The register has no
other source and is loaded during reset, when the working clock runs, so
a bit 7 stuck at 0 never differs from the correct bit. A model checker
proved the low 8 bits zero for all 1,024 pairs of code and grid step.

Tap warm-up counter bit 4
~~~~~~~~~~~~~~~~~~~~~~~~~

With bit 4 inverted at the adder input the count runs 0, 17, 2, 19, 4
and on to 14, 31 and 16, where it stops. Odd steps lie 16 above the
correct count and even steps equal it, so the count first reaches 16
after 16 steps in both. Only the comparison with 16 leaves the counter,
and the tap gate opens at timestamp 16 either way. A model-checking proof
(PDR) of the tap spine against its mutated copy, from a reset with all
inputs free, found the same outputs in every cycle.

Reset value of ``dump_last``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated partition drives ``dump_last`` at 1 from the second edge after
its reset input falls until the second edge after it rises, with
``dump_valid`` at 0. The Interface specification (Partition ports) defines
``dump_last`` only as the mark of word 1041 and gives no value without
``dump_valid`` or during reset, so a test for it would invent behaviour.
The top also hides it, because its return stage stores ``dump_last`` ANDed
with ``dump_valid`` and nothing else reads the partition's ``dump_last``.
The bench sees the top's ports alone and cannot catch this mutant.

Drain counter's state match
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts the STATE_WINDOW match in the counter's logic alone.
The count then holds in WINDOW and clears in every state but DRAIN, where
it still counts. A window is always entered from IDLE, which lasts at
least one cycle, so the count is 0 when DRAIN begins, as in the correct
design where WINDOW clears it. Only the drain test in DRAIN reads the
count, so the drain takes the same number of cycles. A model-checking
proof (PDR) of the instance state machine against its mutated copy, with
the window pulses and the clear, quiet and done flags as free inputs,
found the same state and start pulses in every cycle.

Scores
------

Both levels pass their bars, which are 85% of all mutants and 70% of the
control mutants. The last runs are the mutant checks alone, on the bench
with the lane-3 phase in the ``overflow`` run.

.. list-table:: Mutant scores
   :header-rows: 1

   * - Level
     - Draw
     - Full sign-off
     - Last run
   * - ``opm_top``
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - ``opm_top``
     - control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - ``opm_monitor``
     - all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - ``opm_monitor``
     - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The lane-3 phase lengthens the ``overflow`` window by 400 cycles (63,244 to
63,639 simulated cycles in that run). The nine runs took 32 s and 41 s
together in two runs on a loaded machine, against 40 s before the change,
so the budget of 40 s stands. It is the limit for the bench, so a new run
needs time taken from an existing one.

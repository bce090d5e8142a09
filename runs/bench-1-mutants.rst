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
     - survives
   * - bit 4 of the tap warm-up counter inverted in its increment
     - survived
     - valid tap words at timestamps 0 to 79 after each of three resets
       (run ``registers``)
     - survives

The last two are probably invisible at the ports. The level register
holds 256 g ideal(p), whose bit 7 is always 0. The mutated warm-up count
runs 0, 17, 2, 19 and so on, and reaches its stop value after the same 16
steps as the correct one. Neither was proved equal by the mutant check.

At the partition's level (the same bench through ``dut.u_monitor_0``) the
first run left three survivors: bit 9 of the SRAM write data stuck at 0,
the reset value of the ``dump_last`` port register, and the drain counter's
state match. The first is reached by the counters past 16,384 in every
bank added since. The other two only change when ``dump_last`` is seen
without ``dump_valid`` or how many cycles the drain takes, which the top
does not pass to its ports.

The bars passed in every run: 93% of all mutants and 95% of the control
mutants caught at the partition (run monitor-3's sign-off).

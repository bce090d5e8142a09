Clock skew across the levels, release 1.1
=========================================

The release run of e13cf1d (partition and stepping A signed off) failed two
own checks at FF: clock skew across the levels and flat hold. This record
follows the runs that closed them. Each top layout below was timed by
sign-off's parasitics and slack checks alone (``signoff run --only
parasitics,slack``), and read flat with the partition's sign-off folder of the
release run, whose layout the rebuilt partition equals byte for byte (same
DEF and views digests). Figures in ps.

Cause
-----

``make check-clock-skew`` measures, for every boundary path, how late the
capturing register is clocked after the launching one, against the launching
flop's clock-to-output less the 8 ps hold uncertainty. At FF the release run
read (least margin by copy, paths into the partitions, then out of them):

.. list-table::
   :header-rows: 1

   * - Copy
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - in (tap)
     - +10.1
     - +13.4
     - +10.8
     - +9.4
     - +27.7
     - +26.8
     - +26.8
     - +23.7
   * - out (register bus, dump stream)
     - -3.8
     - -4.8
     - +7.2
     - +5.7
     - -19.7
     - -12.1
     - -18.2
     - -10.0

Only the south row (copies 0 to 3) had a tree buffer ahead of its clock pin.
Inside a copy, the registers behind the output ports and those behind the tap
inputs spread over about 30 ps of its own tree since the spare flops joined
it (copy 4 at FF: tap input registers 382 to 413 ps, output registers 381 to
414 ps). Each copy thus has a window for its clock, from the output side's
shortfall to the input side's margin: 6 to 18 ps wide at FF. The north row
row's outputs missed by 10 to 20 ps, the south row's copies 0 and 1 by 4 to
5 ps.

The flat hold misses had a second cause. Port budgets count from the mean
clock arrival at the registers; read flat, that mean takes in the
partitions' 72,000 registers, whose means came 2 to 29 ps before the top's
at FF.
The top's inputs were then referred to an earlier edge than in the top's own
sign-off, and tap_data[53] read -3.8 flat, where the top's own sign-off read
no hold below +6.7.
Moving the partitions' clocks later moves that mean too.

Fix
---

``flow/opm_top/post_cts.tcl`` now puts a tree buffer ahead of every copy's
clock pin and, ahead of that, a front chain. For each copy it tries six sizes
of the pin buffer (BUFx6f to BUFx24) with five front chains (none, an
inverter pair, BUFx2, BUFx6f, BUFx12), reads the delay at the pin at the fast
corner against a BUFx12 alone, and keeps the one nearest the listed delay
(``TOP_PARTITION_CLOCK_DELAYS`` in ``flow/opm_top/route.mk``). The front
cells stand 2 um apart, and each net has a name of its own: nets named as
their driving cells read as open in sign-off's parasitics check (seen on the
first layout).

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Listed delays, copies 0 to 7
     - Least margin, clock skew FF
     - Flat FF hold
     - Top setup / hold (own sign-off)
     - Stepping B
   * - release run (e13cf1d)
     - south row BUFx12 only
     - -19.7
     - -3.8
     - +44.5 / +6.7
     - 596 disturbed, setup +3.7
   * - front buffers only (first layout)
     - 7.0, 9.1, 1.8, 1.9, 10.2, 6.0, 9.0, 3.4 (front chains of 0 or 9 ps and more)
     - -0.6 (tap into copy 0)
     - not read
     - +53.0 / +5.8
     - not built
   * - pin buffer and front chain
     - 5.9, 7.5, 3.3, 2.5, 8.2, 4.3, 8.4, 2.4
     - +0.4 (dump stream out of copy 0)
     - +1.7
     - +42.5 / +8.0
     - 632 disturbed (2.75%), setup +8.1, hold +8.2
   * - recentred on the row above
     - 7.6, 8.9, 3.3, 2.5, 10.9, 4.3, 8.4, 2.4
     - +1.0 (register bus out of copy 7)
     - +1.7
     - +43.5 / +6.3
     - 2,064 disturbed (9.0%), setup -5.4
   * - recentred again
     - 5.5, 6.5, 4.5, 2.8, 10.1, 5.5, 10.3, 4.5
     - not read
     - not read
     - +49.5 / -0.7
     - not read
   * - as the third row, with the result outputs built for B's 445 ps
     - 7.6, 8.9, 3.3, 2.5, 10.9, 4.3, 8.4, 2.4
     - +0.4 (tap into copy 1)
     - not read
     - +35.6 / +7.4
     - 794 disturbed (3.43%)

Each rebuild of the top moved every copy's margins by about 4 ps, copies whose
delay was not changed included: the hold repair and the routes of the strip's
port registers change with it. Recentring therefore gained little, and the
layouts differ most in stepping B's ECO. With the fourth row, stepping A's
result outputs came out 57 ps slower for B's budget than in the release run
(the flow had buffered them differently), and B's ECO could not repair them in
its first round. The third row is kept: it passes both checks at both corners
with stepping B within its count.

The margins are small: +0.4 ps at FF on the dump stream out of copy 0 and
+0.5 ps on the register bus out of copy 4, in windows of 8 to 18 ps. The
window itself is the partition's: a tree that kept the port registers within
10 ps of each other would widen it by about 20 ps. That needs a partition
rebuild and is left for a later release.

Release run
-----------

The clean ``make signoff`` of 27a813c rebuilt the kept layouts: stepping B
matched the digest of its base layers written from the kept build, and the
figures are those of the kept row. Clock skew across the levels passed at
SS and FF for A (least +0.4 ps at FF) and B1 (least +0.5 ps at FF); flat
timing passed for A (setup +33.2 ps at SS, hold +1.7 ps at FF), B (+7.6,
+6.8) and B1 (+7.1, +6.6). All four levels signed off
(``runs/signoff-*.txt``).

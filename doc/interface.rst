Interface specification
=======================

This document states what is seen at the ports and in the registers of
``opm_top`` and of its partition ``opm_monitor``. It is written so that a
testbench can be built from it alone. Numbers are exact unless marked
otherwise. Bit ranges are ``[msb:lsb]``, and fixed-point formats are
written Qm.f (m integer bits including the sign for signed values, f
fraction bits).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.125 GHz (888 ps).
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous at the pin.

Both clocks must run while their reset is asserted. Each reset pin is
sampled by a two-stage synchronizer in its own domain, so both assertion
and release take effect two clock edges after the pin changes.

Minimum reset lengths:

* ``core_rst_n`` must stay low for at least 48 ``core_clk`` cycles. This
  covers three ``apb_clk`` periods (30 ns), so that the APB domain always
  sees the core reset, plus the six-cycle core reset pipeline.
* ``apb_rst_n`` must stay low for at least 4 ``apb_clk`` cycles.

We number core edges from the first rising edge of ``core_clk`` at which
``core_rst_n`` is sampled high after a reset (edge 0). Every other core
timing below is given in core cycles relative to the tap words, so a
testbench needs only this edge.

Core reset alone
~~~~~~~~~~~~~~~~

* All core logic resets: the tap pipeline, the window timebase, the result
  stream, every register of the core register map, the LMS state and the
  histograms (by a clear pass, below).
* The tap is ignored from the third core edge after the pin falls. After
  the release it adapts the LMS state again from timestamp 16 on (see
  Timestamps), and counts again in the next window.
* ``result_valid`` is 0 from the third core edge after the pin falls. A
  result stream cut by the reset is lost, and the next stream begins with
  a header.
* APB accesses complete with ``apb_pslverr`` = 1 and no effect while the
  APB domain sees the core in reset. The core-in-reset level covers the
  whole core reset pipeline and is synchronized into the APB domain, so
  it is seen up to three ``apb_clk`` edges late, both at assertion and at
  release. An access that is waiting for the core when the reset arrives
  completes with ``apb_pslverr`` = 1, unless the core has already answered
  it, in which case it completes normally with the answer given before
  the reset.
* After the release, each instance clears its histograms (128 core cycles)
  before it reports idle. A window start requested in the meantime waits.
* After the release, the core takes an APB request only once it has seen
  the request line low, so a request cut by the reset is never executed
  late.

APB reset alone
~~~~~~~~~~~~~~~

* The APB bridge resets, and ``apb_pready`` is 0 while the APB reset is
  applied. The synchronizers have no reset: ``apb_irq`` is held at 0 while
  the APB reset is applied and follows the alarm bits again as soon as the
  release takes effect, and the APB side keeps following the core's reset
  level through an APB reset.
* An access whose first access cycle falls before the APB release takes
  effect waits for the release and is then answered as any other: with
  ``apb_pslverr`` = 1 if the core is seen in reset then, otherwise executed.
* The core keeps running: windows, dumps and the result stream continue.
* A core-side access already started completes in the core (a write
  takes effect) and its answer is discarded. After the release the bridge
  takes the next access only when the core's acknowledge is low.

Both resets together act as each alone.

Tap port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tap_valid[7:0]``
     - in
     - Bit n qualifies instance n's 80 tap bits in this cycle.
   * - ``tap_data[639:0]``
     - in
     - Instance n, symbol s (s = 0 to 3) at ``[80n+20s+19 : 80n+20s]``.

A symbol is 20 bits, from the top bit down: I[7:0], Q[7:0], point[3:0].
I and Q are signed two's complement samples in LSB units. The point is the
decided 16-QAM point. Its ideal position in units of the grid step g is

* ideal_I(p) = 2 * p[3:2] - 3
* ideal_Q(p) = 2 * p[1:0] - 3

so both axes take the levels -3, -1, 1, 3.

The tap is valid-only: there is no back-pressure. Each instance processes
4 symbols in every cycle in which its valid bit is 1.

Timestamps
~~~~~~~~~~

The core keeps a 32-bit timestamp. The tap word sampled at the top pins at
core edge n has timestamp n - 2 (counting from edge 0 above), and the
timestamp wraps at 2^32. Window headers carry the timestamp of the first
word of the window, so a testbench knows exactly which tap words each
window holds.

After a core reset the instances ignore the tap words with timestamps 0 to
15, which neither count nor adapt. Every valid word from timestamp 16 on
adapts the LMS state as described below.

Window
------

A window covers the tap words sampled at the pins in L consecutive core
cycles, with timestamps T to T + L - 1. The header of the window's result
stream gives T and L. L is the value of ``WIN_LENGTH`` when the window
starts, raised to 16 if it is smaller (0 and 1 are raised too).

In a window, each instance counts each symbol of a valid tap word whose
lane is enabled into the histogram of its point. Words outside windows are
not counted, but they do adapt the LMS state (below).

Window starts:

* A write of 1 to ``WIN_CONTROL.start`` requests one window. With
  ``WIN_CONTROL.continuous`` = 1, a new window is requested again as soon as
  each window's result stream has ended, until the bit is cleared.
* A requested window starts once every instance is idle and the result
  stream has ended. A start that waits for a stream to end takes as its
  first tap word the one sampled at the pins two core edges after the edge
  at which the stream's summary word is taken. In continuous mode the next
  window is requested at the edge at which the summary word is taken, and ``WIN_STATUS.busy`` is 1 from a window's start until
  then. Clearing ``continuous`` does not cancel a start that is already
  pending. After a start the timebase waits
  until it has seen every instance leave idle before it tests for idle
  again, since the idle flags return through pipeline stages.
* A start requested while a window, its estimation or its dump is running
  is held and taken when all are idle. Several such requests count as
  one.
* An instance that is not idle ignores a window start. The timebase does
  not send one in that state, so this cannot be seen at the ports.

After the window the instances estimate, and then the result stream
carries the window's results and histograms (below). A new window cannot
start before the previous window's stream has ended. Configuration
written during a window takes effect from the cycle in which the write
reaches the instance, which the testbench cannot predict exactly, so
configuration is written only while no window runs.

Binning
-------

For every processed symbol with point p, sample (x_I, x_Q), and the
centroid c_p (below) as it stands for that symbol:

* c_hi = c >>> 16, the centroid in Q8.8 (signed 16 bits)
* e = 256 * x - c_hi, the error in Q10.8 (signed 18 bits), per axis
* bin = clamp(e >>> (8 + b), -8, 7), per axis, where b is
  ``BIN_WIDTH`` (0 to 7) and >>> is the arithmetic shift (floor)
* binI = bin_I + 8 and binQ = bin_Q + 8, each 0 to 15

The counter address is {p, binI, binQ} (12 bits). The counter lies in bank
p[3:1], word {p[0], binI, binQ[3:2]} (0 to 127) of that bank, 16-bit lane
binQ[1:0] of the word.

Histogram updates
-----------------

Counters are 16 bits and saturate at 65535. In each cycle the symbols of
one tap word that are counted are merged: symbols with the same counter
address form one update whose increment is their number (1 to 4). The
updates are ordered by the lowest symbol index among their symbols.

Each bank has an 8-entry queue and takes one update from it every cycle.
Let n be the queue's occupancy at the start of a cycle. Of the updates
for that bank in that cycle, the first 8 - n in the order above are
queued and the rest are dropped. The drop counter then grows by the
increments of the dropped updates, so it counts symbols. The queue then
holds n - 1 + (accepted), or 0 + (accepted) when n = 0. This rule is
exact: the pipeline latency around it is the same for every bank and
every cycle, so it decides which symbols are dropped.

An update of a counter that is already being updated (a read, modify and
write of the same word in flight) is never lost: each bank unit forwards
its in-flight writes to a later read of the same counter. The outcome is
the count that a strictly sequential update would give.

LMS adaptation
--------------

Each instance keeps, for each of its 16 points:

.. list-table::
   :header-rows: 1

   * - State
     - Format
     - Reset value
   * - centroid I, Q
     - Q8.24, signed 32 bits, LSB units
     - 32 * ideal(p), in Q8.24
   * - var_II, var_QQ, cov_IQ
     - Q20.12, signed 32 bits, units of 1/4 LSB^2
     - 0

The first ``ADAPT_LANES`` symbols of each valid tap word (symbol 0 alone in
this design, where ``ADAPT_LANES`` = 1), where their lanes are enabled and
``CONTROL.lms_enable`` is 1, adapt the state of their point. Updates adapt outside windows too,
except in the hold below.

Let C(n) be a centroid as it stands in core cycle n (after edge n), and let
word t be the tap word captured at edge t (any fixed offset from the pins
may be used, since all timings below are relative). For each axis:

* a symbol of word t bins and adapts with the error e computed from C(t),
  as in Binning
* its centroid step is d = e * 2^(16 - kc), exact in Q.24, where kc is
  ``STEP.kc`` (0 to 15)
* C(t + 3) = sat32(C(t + 2) + sum of d over the adapting symbols of word
  t with that point)

So a symbol of word t uses every update of words t - 3 and earlier, and
none of words t - 2, t - 1 or of the other symbols of its own word. With
one adapting lane a symbol can miss up to two updates of its point (3 x
``ADAPT_LANES`` - 1 in general).

For the covariance, each adapting symbol also forms e_h = e >>> 7 per axis
(half-LSB units, signed 10 bits) and the products

* p_II = e_hI * e_hI, p_QQ = e_hQ * e_hQ, p_IQ = e_hI * e_hQ

in units of 1/4 LSB^2. With V(n) as one covariance term in cycle n, and
kv' = min(``STEP.kv``, 12):

* int(V) = V >>> 12
* v_step = (p - int(V(t + 2))) * 2^(12 - kv')
* V(t + 4) = sat32(V(t + 3) + sum of v_step over the adapting symbols of
  word t with that point)

sat32 saturates to the signed 32-bit range. The centroid keeps 24 fraction
bits and the covariance 12, so the step shift discards nothing for any kc
and kv'.

Hold at the end of a window. The LMS state holds from the window's end for
exactly 1024 core cycles: words with timestamps T + L to T + L + 1023 do not
adapt it, while every word up to T + L - 1 completes its update. The
estimator reads the state during the hold.

Reload. A write of 1 to ``CONTROL.lms_reload`` sets every centroid to
sat(g * ideal(p)) in Q8.24 with g from ``GRID_STEP``, and every covariance
term to 0. Updates of words captured up to four cycles before the reload
takes effect may still be added after it, so a reload is written with the
tap idle.

Estimation
----------

After the hold has begun and every in-flight update has finished, each
instance computes from its LMS state, for every point p:

* c4 = C >>> 20 per axis (Q8.4, signed 12 bits)
* E_p = c4_I^2 + c4_Q^2 (LSB^2 in Q.8)
* N_p = max(0, var_II + var_QQ) >>> 6 (LSB^2 in Q.8)
* d_I = sat16((C_I >>> 16) - 256 * g * ideal_I(p)), d_Q likewise (Q8.8)
* m_p = min(65535, abs(d_I) + abs(d_Q)), from the saturated d

and then

* E = (sum of E_p) >> 4, the mean signal energy
* N = (sum of N_p) >> 4, the mean noise
* SNR_p = 65535 if N_p = 0, else min(65535, floor(256 * E / N_p)) (Q8.8)
* SNR = 65535 if N = 0, else min(65535, floor(256 * E / N)) (Q8.8)
* M = max over p of m_p

The divisions use one shared sequential divider.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``result_valid``
     - out
     - A word is offered.
   * - ``result_data[63:0]``
     - out
     - The word.
   * - ``result_ready``
     - in
     - The aggregator takes the word.

A word is transferred in a cycle in which ``result_valid`` and
``result_ready`` are both 1 at the rising edge. ``result_valid`` never falls
and ``result_data`` never changes while a word waits, except by the core
reset. ``result_ready`` may take any value in any cycle.

Each window gives 8338 words in this order: one header word, then the dump
of instance 0 to instance 7 in turn (1042 words each), then one summary
word. The header enters the stream when the window starts.

.. list-table:: Header and summary words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - [63:32]
     - T, timestamp of the window's first tap word
   * - header
     - [31:0]
     - L, window length in core cycles
   * - summary
     - [63:48]
     - minimum over instances of the instance SNR
   * - summary
     - [47:32]
     - maximum over instances of M
   * - summary
     - [31:0]
     - sum of the instances' drop counts, saturating at 2^32 - 1

.. list-table:: Words of one instance's dump
   :header-rows: 1

   * - Index
     - Bits
     - Content
   * - 0
     - [63:48], [47:32], [31:0]
     - SNR, M, drop count of the window (saturating)
   * - 1
     - [63:32], [31:0]
     - symbols offered to the histograms in the window (saturating), valid
       tap words in the window (saturating)
   * - 2 + p (p = 0 to 15)
     - [63:48], [47:32], [31:16], [15:0]
     - SNR_p, d_I, d_Q, min(65535, N_p >> 4) (Q12.4)
   * - 18 + 128 k + w
     - [16 j + 15 : 16 j]
     - bank k (0 to 7), word w (0 to 127), lane j (0 to 3): the counter

Each histogram word is cleared as it is read, so every window starts from
zero. The dump is credit-based inside the block, so a stall of
``result_ready`` of any length loses no word.

Register map
------------

.. list-table:: APB port
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control
   * - ``apb_paddr[13:0]``
     - in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, 0 for writes and errors
   * - ``apb_pready``
     - out
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - error, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - alarm interrupt, a level in the ``apb_clk`` domain

The bridge is an APB3 slave. Accesses to the core take wait states while
the request crosses to the core and back. An access to an unmapped
address (0x0038 to 0x1FFF) or while the core is in reset completes in the
first access cycle with ``apb_pslverr`` = 1 and has no effect. Writes to
read-only bits are ignored. Instance n (0 to 7) occupies byte addresses
0x2000 + 0x400 n to 0x23FC + 0x400 n, one 32-bit word for each of its 256
word addresses, and words that the table below does not list read 0.
Bits that a register does not list read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F504D01 (A, B), 0x4F504D02 (B1)
     - identification, revision 1 in steppings A and B and 2 in B1
   * - 0x004
     - ``WIN_CONTROL``
     - RW
     - 0
     - [0] start (write 1 to request a window, reads 0), [1] continuous
   * - 0x008
     - ``WIN_LENGTH``
     - RW
     - 4096
     - [31:0] window length in core cycles
   * - 0x00C
     - ``WIN_STATUS``
     - RO
     - 0
     - [0] busy (a window, its estimation or its stream is running),
       [1] start pending
   * - 0x010
     - ``WIN_COUNT``
     - RO
     - 0
     - windows whose summary word has entered the result stream
   * - 0x014
     - ``ALARM_STATUS``
     - W1C
     - 0
     - [0] SNR low, [1] displacement high, [2] drops high (sticky)
   * - 0x018
     - ``ALARM_ENABLE``
     - RW
     - 0
     - [2:0] interrupt enables
   * - 0x01C
     - ``SNR_THRESHOLD``
     - RW
     - 0
     - [15:0], alarm when the summary's minimum SNR is below it
   * - 0x020
     - ``DISP_THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0], alarm when the summary's maximum M is above it
   * - 0x024
     - ``DROP_THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - alarm when the summary's drop sum is above it
   * - 0x028
     - ``LAST_SNR``
     - RO
     - 0
     - [15:0] the last summary's minimum SNR, [18:16] the instance that
       gave it (B1 only, 0 in A and B)
   * - 0x02C
     - ``LAST_DISP``
     - RO
     - 0
     - [15:0] the last summary's maximum M
   * - 0x030
     - ``LAST_DROPS``
     - RO
     - 0
     - the last summary's drop sum
   * - 0x034
     - ``SCRATCH``
     - RW
     - 0
     - free for software

The alarm bits are set when the summary word enters the result stream.
``apb_irq`` is 1 while any alarm bit and its enable are both 1. It follows
the alarm bits through a synchronizer, so it rises and falls up to three
``apb_clk`` edges after the bits change.

In stepping B1, ``LAST_SNR[18:16]`` gives the index of the instance whose
SNR was the minimum in the last summary. A running index is cleared to 0
with the running minimum at every window start and at the core reset, and
it is replaced only where an instance's SNR is strictly lower than the
running minimum. On a tie it is therefore the lowest index, and it is 0
when every instance reads 65535. Both fields of ``LAST_SNR`` are loaded in
the same cycle, when the summary word enters the result stream, and a read
that the core takes in that cycle returns the old values of both. The
index reads 0 after the core reset and before the first summary. The APB
reset does not change it.

.. list-table:: Instance registers (word address; byte address is 0x2000 + 0x400 n + 4 * word)
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x00000F01
     - [0] lms_enable, [1] lms_reload (write 1, reads 0), [11:8] lane
       enable for symbols 3 to 0
   * - 0x01
     - ``STEP``
     - RW
     - 0x00000806
     - [3:0] kc, [11:8] kv (values above 12 act as 12)
   * - 0x02
     - ``BIN_WIDTH``
     - RW
     - 2
     - [2:0] b
   * - 0x03
     - ``GRID_STEP``
     - RW
     - 32
     - [7:0] g, unsigned LSB
   * - 0x04
     - ``STATUS``
     - RO
     - 
     - [0] idle, [1] window, [2] estimating, [3] dumping (from the end of
       estimation to the last dump word, the wait for the turn included),
       [4] clearing
   * - 0x05
     - ``DROPS``
     - RO
     - 0
     - symbols dropped in the current or last window (saturating)
   * - 0x06
     - ``OFFERED``
     - RO
     - 0
     - symbols offered in the current or last window (saturating)
   * - 0x07
     - ``WORDS``
     - RO
     - 0
     - valid tap words in the current or last window (saturating)
   * - 0x10 + p
     - ``CENTROID_I``
     - RO
     - see LMS
     - centroid I of point p, Q8.24
   * - 0x20 + p
     - ``CENTROID_Q``
     - RO
     - see LMS
     - centroid Q of point p, Q8.24
   * - 0x30 + p
     - ``VAR_II``
     - RO
     - 0
     - Q20.12
   * - 0x40 + p
     - ``VAR_QQ``
     - RO
     - 0
     - Q20.12
   * - 0x50 + p
     - ``COV_IQ``
     - RO
     - 0
     - Q20.12
   * - 0x60 + p
     - ``RESULT_POINT``
     - RO
     - 0
     - [31:16] SNR_p, [15:0] min(65535, N_p >> 4)
   * - 0x70 + p
     - ``RESULT_DISP``
     - RO
     - 0
     - [31:16] d_I, [15:0] d_Q
   * - 0x80
     - ``RESULT_SUMMARY``
     - RO
     - 0
     - [31:16] SNR, [15:0] M
   * - 0x81
     - ``RESULT_ENERGY``
     - RO
     - 0
     - [23:0] E

The drop, offered and word counters clear when a window starts. The
result registers are written during estimation, each as its value is
computed, and hold from the end of estimation until the next one starts.
``STATUS`` reads 0x10 (clearing) during the clear pass after reset, and
bit 2 (estimating) also covers the few cycles in which in-flight updates
drain after the window.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Symbols of one word on one counter
     - Merged into one update with the summed increment.
   * - Updates of one bank in one cycle beyond the queue's room
     - The later ones (by lowest symbol index) are dropped and counted.
   * - Update of a counter whose previous update is still being written
     - Forwarded inside the bank unit; the count is exact.
   * - SRAM read and write of one word at one edge
     - The macro returns an unknown value. The bank unit never uses such
       a read: the forwarded value replaces it.
   * - Counter at 65535
     - Stays at 65535. An accepted update of it adds nothing and is not a
       drop; an update that the queue drops is counted as dropped.
   * - W1C of an ``ALARM_STATUS`` bit in the cycle in which the summary sets
       it
     - The bit stays set.
   * - Register write during a window
     - Takes effect from its arrival. Not used by the testbench.
   * - Window start during estimation or a dump
     - Held until every instance is idle and the stream has ended.
   * - Dump credits
     - The top gives an instance exactly one credit for each word of its
       dump, and only in its turn, one for each free place that it has
       reserved in its result FIFO. The header and summary words reserve
       a place too.
   * - ``result_ready`` low for any time
     - The stream waits; no word is lost or repeated.
   * - APB access while the core is in reset
     - PSLVERR, no effect.
   * - Core reset while an APB access waits for the core
     - PSLVERR unless the core had already answered. A read answered
       before the reset returns the data that the core read.
   * - APB reset while the core handles an access
     - The core finishes it; the answer is discarded.

Partition ports (``opm_monitor``)
---------------------------------

These are internal to ``opm_top`` and given for integration and for the
partition's own timing.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``tap_valid``, ``tap_data[79:0]``
     - in
     - the instance's tap, same format as at the top
   * - ``win_start``, ``win_freeze``
     - in
     - one-cycle pulses, aligned with the tap word that begins (start) or
       follows (freeze) the window
   * - ``win_idle``
     - out
     - 1 when the instance can take a window start
   * - ``reg_valid``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - one register access, a one-cycle pulse
   * - ``reg_rvalid``, ``reg_rdata[31:0]``
     - out
     - the answer to each access (reads and writes, 0 for writes), a
       one-cycle pulse in the third cycle after the one in which
       ``reg_valid`` is 1 at the port
   * - ``dump_valid``, ``dump_last``, ``dump_data[63:0]``
     - out
     - one dump word per cycle at most; last marks word 1041
   * - ``dump_credit``
     - in
     - one pulse for each word that the instance may send
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan; the chains are stitched in the layout

Every input but the clock, ``scan_en`` and ``scan_in`` is captured in a port
register, and every output but ``scan_out`` comes from one.

Scan
----

``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]`` at the top. Chain 4 n + k
(k = 0 to 3) is chain k of instance n. Chains 32 to 34 are the top's core
chains and chain 35 its APB chain. Shift runs at 100 MHz on both clocks.
In functional mode ``scan_en`` is 0 and the scan outputs are not used.

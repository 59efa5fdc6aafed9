Popa-RCR specification
======================

Popa-RCR combines repeated NB-IoT uplink subframes. The channelizer of the
payload sends every carrier's subframe as one tile of 168 resource elements
(REs). The block removes the sequence from the tile's two DMRS symbols, refers
the channel estimate to the pilots' mid-time, measures the remaining frequency
error from slot to slot, derotates and equalizes the twelve data symbols, and
sums the data REs of up to four consecutive repeats in SRAM. On the last repeat
the combined tile goes to the IDFT and demapper.

The design is built in three configurations of the same units: ``popa_rcr``,
the 640-carrier block of release 2.0, the one-lane derivative ``popa_rcr_460``
and the 100 MHz speed grade ``popa_rcr_100mhz``. Each is one flat macro in IHP
SG13G2 with pairs of soft-symbol banks and one carrier table. ``popa_rcr`` and
``popa_rcr_460`` run at 85 MHz with 2048x64 banks, and their counts are given
in section Configurations. The speed grade's banks and counts are given in
section Speed grade popa_rcr_100mhz. Every other rule of this specification
holds for all three. The ports and registers, with the outcome of every case
where requests meet, are in the Popa-RCR interface. The floorplan, clocking and
power grid are derived in the Popa-RCR implementation plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress parser
     - ``ingress_parser``
     - Accepts beats, tells tiles from configuration packets, checks type,
       carrier and length, closes cut tiles, holds ``in_ready`` low in the
       pilot-to-data gap and for stalls, keeps the sticky STATUS flags
   * - Carrier table control
     - ``table_control``
     - Clears the table, reads a carrier's word at tile start, writes it back
       in the gap, writes configuration packets
   * - DMRS estimator
     - ``dmrs_estimator``
     - Removes the DMRS sequence, refers both pilot symbols to their mid-time,
       smooths across subcarriers, correlates slot 1 against slot 0, sums the
       pilot power and forms its reciprocal
   * - Frequency loop
     - ``frequency_loop``, ``cordic_vector``, ``nco``, ``cordic_rotate``
     - Angle of the correlation, PI filter on the stored frequency, NCO phase
       of each data symbol, sine and cosine
   * - Lanes
     - ``lane`` (x ``LANES``)
     - Equalize, derotate and scale every data RE
   * - Accumulator
     - ``accumulator``, ``bank_channel``, ``egress_fifo``
     - Bank schedule, read-modify-write of the running sums, egress credits,
       FIFO and output framing
   * - Bank interfaces
     - ``bank_interface`` (one per bank macro), ``table_interface``
     - Clock gate, enable gating, read-data capture register and BIST collar
       of each macro
   * - MBIST controller
     - ``mbist_controller``
     - March C- on every macro, in parallel or in the speed grade's two
       phases
   * - TAP
     - ``tap_controller``
     - IEEE 1149.1 state machine, IR, BYPASS, IDCODE, MBIST and STATUS
   * - Wrappers
     - ``clock_gate``, ``reset_sync``, ``sync_2ff``, ``sram_bank``,
       ``sram_table``
     - Kit clock gate, reset and level synchronizers, SRAM macros

Configurations
--------------

``popa_rcr_460`` is a top of its own with ``popa_rcr``'s ports, which
instantiates ``popa_rcr`` as ``u_core`` with the derivative's configuration.
The units take the configuration as parameters whose defaults are
``popa_rcr``'s, and no unit is copied. The table names the parameters of
``popa_rcr``. Release 2.0 of ``popa_rcr`` is signed off and does not change.

.. list-table::
   :header-rows: 1

   * - Item
     - ``popa_rcr``
     - ``popa_rcr_460``
   * - Lanes, ``LANES``
     - 2
     - 1
   * - Carriers served, ``CARRIERS``
     - 640 (0 to 639, 16 beams of 40)
     - 460 (0 to 459)
   * - Carriers discarded with ``bad_carrier``
     - 640 to 1023
     - 460 to 1023
   * - Pairs of soft-symbol banks (RM_IHPSG13_1P_2048x64_c2_bm_bist),
       ``PAIRS``
     - 6 (banks 0 to 11)
     - 5 (banks 0 to 9)
   * - Pairs served by channel 1, ``CHANNEL_1_PAIRS``, the rest by channel 2
     - 3 (pairs 0 to 2)
     - 2 (pairs 0 and 1)
   * - Pair ``p`` and slot ``s`` of carrier ``c``
     - ``c mod 6``, ``c div 6``
     - ``c mod 5``, ``c div 5`` (0 to 91)
   * - Highest bank address in use
     - 1,925
     - 1,655
   * - Carrier table words, ``TABLE_WORDS``
     - 1,024 (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     - 512 (RM_IHPSG13_1P_512x64_c2_bm_bist)
   * - Table clear, after a core reset and after an MBIST run
     - 1,024 cycles
     - 512 cycles
   * - Macros in the parallel MBIST run
     - 13
     - 11
   * - Tile period back to back, limit
     - 100 cycles
     - 184 cycles
   * - Pilot-to-data gap, limit
     - 16 cycles
     - 16 cycles
   * - ``IDCODE``
     - ``0x30640001`` (version 3, part number 0x0640)
     - ``0x10460001`` (version 1, part number 0x0460)
   * - Power on the full-load workload, func, typical corner, limit
     - 22.0 mW
     - 19.0 mW
   * - Cells at synthesis, limit
     - 96,000 (1.5 times 64,000)
     - 126,000 (1.5 times 84,000)
   * - Outline
     - 3,399.36 x 2,460.78 um
     - 2,931.84 x 2,460.78 um from the bank grid, fixed at the derivative's
       RTL freeze (commit 19b8302)

The full-load workload of each of these configurations configures every
carrier that it serves at R = 4 and sends their tiles back to back in each of
four frames of 85,000 cycles, so every tile after the first frame is a
combining repeat. The reasons for the derivative's figures are given in section
Derivative popa_rcr_460. The speed grade has ``popa_rcr``'s parameters with
banks of two macros, and its figures and their reasons are given in section
Speed grade popa_rcr_100mhz.

Tile format
-----------

A tile is 84 beats of two REs. Every RE is 12-bit I and 12-bit Q in two's
complement. ``in_data[11:0]`` is I and ``in_data[23:12]`` is Q of the even
subcarrier, ``in_data[35:24]`` and ``in_data[47:36]`` of the odd one.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
     - Subcarriers of beat ``b``
   * - 0 to 5
     - DMRS symbol of slot 0 (SC-FDMA symbol 3)
     - ``2b``, ``2b+1``
   * - 6 to 11
     - DMRS symbol of slot 1 (symbol 10)
     - ``2(b-6)``, ``2(b-6)+1``
   * - 12 to 83
     - Data symbols ``n`` = 0 to 11 (symbols 0, 1, 2, 4 to 9, 11, 12, 13)
     - ``2((b-12) mod 6)``, ``2((b-12) mod 6)+1``, with ``n = (b-12) div 6``

``in_start`` is high on beat 0 only, with ``in_type`` = 0 and the carrier in
``in_carrier``. ``in_type`` and ``in_carrier`` are read on beat 0 alone.

A configuration packet is one beat with ``in_start`` high and ``in_type`` = 1.
It writes the table word of carrier ``in_carrier``.

.. list-table::
   :header-rows: 1

   * - ``in_data`` bits
     - Field
   * - 23:0
     - DMRS sequence, QPSK index of subcarrier ``k`` in bits ``2k+1:2k``
   * - 25:24
     - R - 1, where R (1 to 4) is the number of repeats to combine
   * - 41:26
     - Starting frequency (format of the table word)
   * - 47:42
     - Ignored

Malformed input
~~~~~~~~~~~~~~~

Every beat offered while ``in_ready`` is high is accepted, malformed or not.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - STATUS flag
   * - ``in_start`` with ``in_type`` 2 or 3
     - The beat and the beats without ``in_start`` that follow it are discarded
     - ``bad_type``
   * - ``in_start`` with a carrier at or above the configured carrier count
       (tile or configuration)
     - The packet is discarded, with its following beats
     - ``bad_carrier``
   * - ``in_start`` before beat 84 of a tile (a cut tile)
     - The cutting beat is accepted and held. ``in_ready`` stays low while the
       cut tile is completed with zero REs, through its gap, its table
       write-back and its data beats. The held beat is then processed as a new
       packet.
     - ``cut_tile``
   * - A beat without ``in_start`` outside a tile (after beat 83, after a
       configuration packet, after reset)
     - Discarded
     - ``extra_beat``
   * - A tile of a carrier whose table word is not configured
     - Accepted and processed, but no bank is written, nothing is sent and the
       table word is not written back
     - ``unconfigured``

A packet with a bad type and a bad carrier counts as a bad type. The beats
without ``in_start`` that follow a discarded packet set only that packet's
flag, not ``extra_beat``. An MBIST run does not end a discarded packet. A beat
with ``in_start`` in the place of beat 83 cuts the tile. Between packets every
beat, of whatever kind, waits for the same credit, hold and table conditions as
the first beat of a tile. A held beat was accepted before the boundary, so it
waits for the credit alone, also under an MBIST hold.

The zero REs of a cut tile enter the pipeline at one beat a cycle (a data beat
every other cycle with one lane) and under the same gap and credit rules, so
the closed tile is combined as if its missing REs had been received as zeros.
A cutting configuration packet is therefore written after the closed tile's own
write-back, and a repeat count that it sets is never overwritten by an older
word.

Carrier table
-------------

The table holds one 64-bit word per carrier at the carrier's address.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Set by a configuration packet
   * - 15:0
     - NCO phase, unsigned, 2π = 65536
     - 0
   * - 31:16
     - Frequency ``f``, signed, phase step per half SC-FDMA symbol in units of
       2π/2^19
     - starting frequency
   * - 55:32
     - DMRS sequence
     - sequence
   * - 57:56
     - R - 1
     - R - 1
   * - 59:58
     - Repeat index ``i`` (0 to R-1)
     - 0
   * - 60
     - Configured
     - 1
   * - 63:61
     - Zero
     - 0

One unit of ``f`` is 0.0534 Hz, and the range of the phase detector is ±1 kHz.
After ``rst_n`` the table control writes zeros to every word of the table,
one a cycle, while ``in_ready`` stays low. It reads the word at tile start,
and in the gap it writes back the new phase, the new frequency and the next
repeat index (``i + 1``, or 0 after the last repeat). The NCO phase is maintained as defined
here, and no output of the block depends on it.

Soft-symbol banks
-----------------

A combined RE is 8-bit I and 8-bit Q in two's complement, from -127 to 127.
Data beats ``2w`` and ``2w+1`` of a tile (beats ``12+2w`` and ``13+2w``) form
word ``w`` (0 to 35). RE ``j`` of the word takes bits ``16j+15:16j``, with I
in the low byte. RE 0 and 1 are the even and odd RE of the first beat, RE 2 and
3 those of the second.

With ``P`` pairs in the configuration, carrier ``c`` uses bank pair
``p = c mod P`` and slot ``s = c div P``. Word ``w`` is at address
``18s + (w div 2)`` of bank ``2p + (w mod 2)``.

A free-running one-bit slot counter toggles every cycle from reset. A macro is
read only in cycles where the counter is 0 (even slots) and written only where
it is 1 (odd slots). The delay from a word's read to its write-back is odd in
both channels, and a word that becomes ready in the wrong cycle waits one cycle
at the accumulator input. A read and a write can therefore never meet on one
bank, whatever gaps ``in_valid`` or ``out_ready`` leave. The bank wrappers
assert this rule.

On repeat index 0 a word is written without a read. On later repeats the word
is read, the new REs are added with saturation to ±127 and the sum is written
back. On repeat index R - 1 the sum is also sent to the egress. With R = 1 the
first repeat is also the last.

Arithmetic
----------

All values are two's complement integers. ``a >>> n`` is an arithmetic shift
right, which rounds toward minus infinity. A phase is an unsigned 16-bit value
where 65536 is 2π, and additions of phases wrap. Every other product and sum
is exact: only the named saturations limit a value. The widths that hold every
value are given with each step, and the lane's are ``u`` 25 bits, ``u'`` 20,
``v`` 20, ``w`` 29 and the rounding sum 30.

De-sequencing
~~~~~~~~~~~~~

The QPSK index ``q`` of a subcarrier selects ``(a, b)`` = (+1, +1), (-1, +1),
(-1, -1), (+1, -1) for ``q`` = 0, 1, 2, 3. A received pilot RE ``(I, Q)``
becomes the 13-bit value

``p = (aI + bQ, aQ - bI)``

which is the RE times the conjugate of the unnormalized sequence symbol, in
14 bits (4096 is reached only by a pilot with both components at -2048). Both
DMRS symbols use the same sequence.

Pilot rotation
~~~~~~~~~~~~~~

The two DMRS symbols lie 7 half-symbols before and after the pilots' mid-time,
so at the stored frequency they have turned by ``-θ`` and ``+θ`` with

``θ = (7f) >>> 3``  (as a phase)

and ``(cθ, sθ) = SINCOS(θ)``. With ``p0`` and ``p1`` the de-sequenced pilots of
slot 0 and slot 1 on one subcarrier, ``S = p0 + p1`` and ``D = p0 - p1``
(15 bits), the raw estimate at mid-time is

``rI = (cθ·SI - sθ·DQ) >>> 11``
``rQ = (cθ·SQ + sθ·DI) >>> 11``

which is ``(p0·e^{jθ} + p1·e^{-jθ}) / 2`` in 14 bits. Both slots are therefore
derotated to the mid-time before they are averaged, and a correctly stored
offset of up to 1 kHz does not cancel the estimate.

Smoothing
~~~~~~~~~

``h[k] = (r[k-1] + 2r[k] + r[k+1]) >>> 2`` for ``k`` = 0 to 11, with
``r[-1] = r[0]`` and ``r[12] = r[11]``, on I and Q separately (14 bits).

Phase detector
~~~~~~~~~~~~~~

With ``d = p >>> 3`` (11 bits) on each component,

``CI = Σk (d1I·d0I + d1Q·d0Q)``
``CQ = Σk (d1Q·d0I - d1I·d0Q)``

over the 12 subcarriers (24 bits), which is ``Σ p1·conj(p0)``. The angle of
``C`` is ``α = ANGLE(C)``. Derotated at the stored frequency the correlation
would be ``C·e^{-j2θ}``, so the error is

``ε = α - ((14f) >>> 3)``  (as a phase, then read as signed 16-bit)

where ``(14f) >>> 3`` is not rounded in two steps. A correlation of exactly
zero (both components) gives ``ε = 0``, so a tile cut before its second pilot
symbol leaves the stored frequency unchanged.

PI filter and NCO
~~~~~~~~~~~~~~~~~

``fdata = SAT16(f + (ε >>> 1) + (ε >>> 4))``
``fstore = SAT16(f + (ε >>> 2))``

where ``SAT16`` limits to -32768 to 32767. Since one unit of ``ε`` is
8/14 units of ``f``, the proportional path applies 98% of the measured error
to the tile's own data and the integral path 44% to the stored frequency.

Data symbol ``n`` lies ``Kn`` half-symbols from the pilots' mid-time, with
``Kn`` = -13, -11, -9, -5, -3, -1, 1, 3, 5, 9, 11, 13 for ``n`` = 0 to 11. Its
NCO phase and rotation are

``φn = (Kn·fdata) >>> 3``,  ``(cn, sn) = SINCOS(φn)``

The stored phase advances by one subframe, 28 half-symbols:
``phase' = phase + ((28·fstore) >>> 3)``, and ``fstore`` is written back.

Pilot power and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~

``P = Σk ((hI[k] >>> 3)^2 + (hQ[k] >>> 3)^2)`` (unsigned, 25 bits) and
``Q = P·R``, with ``Q`` taken as 1 where it is 0. ``e`` is the position of the
highest set bit of ``Q`` (0 to 26). The mantissa is ``M = Q >> (e-7)`` for
``e ≥ 7`` and ``M = Q << (7-e)`` otherwise, so ``128 ≤ M ≤ 255``, and the gain
is ``G = floor(65535 / M)`` (257 to 511). Then ``1/Q ≈ G·2^(-9-e)``.

Lanes
~~~~~

A data RE ``x`` of subcarrier ``k`` in symbol ``n`` becomes

``uI = xI·hI[k] + xQ·hQ[k]``,  ``uQ = xQ·hI[k] - xI·hQ[k]``  (``x·conj(h)``)
``u'`` = ``u >>> 6`` on each component
``vI = (u'I·cn + u'Q·sn) >>> 10``,  ``vQ = (u'Q·cn - u'I·sn) >>> 10``
``w = v·G``
``y = SAT127(ROUND(w, e))``

``ROUND(w, e)`` is ``(w + 2^(e-2)) >>> (e-1)`` for ``e ≥ 2``, ``w`` for
``e = 1`` and ``2w`` for ``e = 0``. ``SAT127`` limits to -127 to 127.

Scale
~~~~~

A flat channel ``g`` (pilot and data RE amplitude in input LSBs) gives
``h ≈ √2·g``, ``Q ≈ 3|g|²R/8`` and ``y ≈ 60.3·d/R`` for a data symbol ``d`` of
unit magnitude. A QPSK symbol therefore leaves each repeat at about ±42.7/R on
I and Q, and the sum of R repeats at about ±42.7, with a factor of three to the
saturation. The formats are sized for pilot and data RE magnitudes from 256 to
2047 LSB. Below 256 LSB the quantization of ``h >>> 3`` in ``P`` adds an
amplitude error of a few percent.

SINCOS and ANGLE
~~~~~~~~~~~~~~~~

Both use the arctangent table ``A[i] = round(atan(2^-i)·65536/2π)``:

``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1
for ``i`` = 0 to 14.

``SINCOS(φ)`` folds the phase: if ``φ[15:14]`` is 01 or 10, ``ψ = φ - 32768``
and the result is negated, otherwise ``ψ = φ``. Then ``z = ψ`` read as signed
16-bit, ``x = 9949`` and ``y = 0`` (18 bits), and for ``i`` = 0 to 11: if
``z ≥ 0``, ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``,
else ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``. The
result is ``c = (x + 8) >>> 4`` and ``s = (y + 8) >>> 4``, negated when folded,
with 1.0 = 1024.

``ANGLE(C)`` starts from ``x = -CI``, ``y = -CQ``, ``z = 32768`` if ``CI < 0``,
else from ``x = CI``, ``y = CQ``, ``z = 0`` (26 bits), and for ``i`` = 0 to 14:
if ``y ≥ 0``, ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``,
else ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``. The
angle is ``z``, as a phase.

Pilot-to-data gap
-----------------

The gap is counted from the cycle in which beat 11 is accepted (cycle 0) to the
first cycle in which ``in_ready`` is high for beat 12. The pilots arrive two
REs a beat in ``popa_rcr`` and ``popa_rcr_460``, so the gap is exactly 14
cycles in both, whatever the source and the egress do. The speed grade's gap is
given in its own section. The steps are:

.. list-table::
   :header-rows: 1

   * - Cycle after the last pilot
     - Step
   * - 1
     - Last pilots de-sequenced
   * - 2
     - Last pilots combined at mid-time, correlation closed
   * - 3 to 8
     - ANGLE (start at 3, three iterations a cycle in 4 to 8)
   * - 4
     - Smoothing of subcarriers 10 and 11, weights complete, pilot power closed
   * - 5 and 6
     - ``Q``, then ``e`` and ``M``
   * - 7 to 9
     - ``G`` by division, three quotient bits a cycle
   * - 9
     - ``ε``, ``fdata``, ``fstore``
   * - 10
     - ``φ0``, new phase and repeat index
   * - 11
     - Table write-back
   * - 11 to 14
     - ``SINCOS(φ0)``
   * - 14
     - ``in_ready`` high, first data beat accepted
   * - 15 to 19
     - Lane stages of the first RE: ``x·conj(h)`` at 15, rotation by
       ``(c0, s0)`` at 16, ``v·G`` at 18, rounding and saturation at 19

``SINCOS`` of the later symbols follows at one result every four cycles into a
table of twelve rotations, ahead of each symbol's data beats (six cycles with
two lanes, twelve with one). ``SINCOS(θ)`` of a tile runs in the cycles after
its table word arrives, during its pilots.

Throughput
----------

With ``in_valid`` and ``out_ready`` held high a tile takes 12 pilot beats, the
gap of 14 cycles and 72 data beats. With two lanes a data beat is accepted in
every cycle, so the next tile's first beat is accepted 97 cycles after the
first, and the 640 carriers of ``popa_rcr`` take 62,080 of the 85,000 cycles
of a 1 ms frame (73%).

With one lane the parser holds ``in_ready`` low in the cycle after every
accepted data beat but beat 83, so the lane takes one RE a cycle, the even RE
of a beat first. A tile then takes 168 cycles, and the 460 carriers of
``popa_rcr_460`` take 77,280 cycles of a frame (91%).

Egress
------

The egress sends the 72 data beats of a last-repeat tile in the order received.
``out_data[15:0]`` is the even RE (I in bits 7:0) and ``out_data[31:16]`` the
odd one. ``out_start`` is high on the first beat of the tile and
``out_carrier`` holds the carrier on every beat. ``out_valid`` stays high until
the beat is taken with ``out_ready``.

The FIFO holds 16 words (32 beats). A word leaves the FIFO when its first beat
is taken at the egress, and its second beat then waits in the output register.
A word is in flight from the acceptance of its first beat until it is written
into the FIFO. The parser accepts the first beat of a tile, and the first beat
of a word of a last-repeat tile, only while the FIFO's free words exceed the
words in flight. Because no word of the new tile is in flight before its first
data beat, this reserves that word's place at beat 0, and the first data beat
can always be accepted at the end of the gap. ``in_ready`` can fall before a
tile's first beat and on the first beat of any data word, never inside the gap. With one lane it is also low in the cycle
after each data beat, as given in section Throughput. Outside the gap, the
one-lane pauses, a wait for FIFO credit, a cut, an MBIST hold, a table clear
and a reset, ``in_ready`` is high. After a wait for credit it is high again
three cycles after the cycle in which the egress takes the first beat of the
word whose place it waited for.

Reset, clocks and modes
-----------------------

The clocks ``clk`` and ``tck`` are asynchronous.

``rst_n`` resets the ``clk`` domain. It acts asynchronously on assertion and is
released by ``u_reset_sync`` on the second rising edge of ``clk`` after it
rises. Its minimum low time is 4 periods of ``clk`` with ``clk`` running. While
it is low, ``in_ready`` and ``out_valid`` are low. After release the table is
cleared at one word a cycle, and ``in_ready`` rises in the cycle after the
clear.
A core reset alone leaves the TAP, the MBIST request, the MBIST result and the
run tag as they were. The synchronizers of the request and the tag in the
``clk`` domain have no reset, so the controller sees the request while
``rst_n`` is low. A core reset during an MBIST run restarts the run after the
release. A core reset after a finished run leaves its result readable and does
not start it again.

``trst_n`` resets every TAP flop directly, on assertion and release, so the
first rising ``tck`` edge after release acts on ``tms``. Its release is timed
against ``tck`` by recovery and removal checks. In the ``clk`` domain it reaches
the MBIST controller through a level synchronizer (``sync_2ff``) with no reset.
Its minimum low time is 4 periods of ``clk`` with ``clk`` running. A TAP reset
alone clears the MBIST request and the run tag, aborts a running MBIST and
clears the MBIST result once the synchronized request is low. Both resets
together give both outcomes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``tck``
     - Held
   * - ``func``
     - 11.764 ns (10.000 ns in the speed grade)
     - 100 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``A_BIST_EN`` = 0
   * - ``mbist``
     - 11.764 ns (10.000 ns in the speed grade)
     - 100 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``A_BIST_EN`` = 1
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``scan_mode`` = 1 (``scan_en`` free, high to shift and low to capture)

In ``scan_mode`` every memory enable is held low and both asynchronous resets
follow their pins.

Memory BIST
-----------

The MBIST controller of ``popa_rcr`` and ``popa_rcr_460`` runs March C- on
every macro of the configuration at once, through their BIST ports: ⇕(w0),
⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0), one operation a cycle over
addresses 0 to 2047. The table takes part only at the addresses of its own
words. A run takes 20,480 cycles of operations plus the entry and exit cycles
in both configurations, because the banks set its length. The speed grade runs
March C- in two phases, as given in section Memory BIST of the grade, and the
rules below hold for its run as a whole.
Each macro's collar compares every read with the expected word and sets its
sticky fail flag on a mismatch.

A run is requested by the MBIST register of the TAP, and the request is a level.
The TAP toggles a run tag whenever the request falls. The controller clears
done and the fail flags in every cycle in which the synchronized request is
low, also while ``rst_n`` is low, so a request that was lowered and raised
again, however often, always starts a new run. A request that stays low for
three ``clk`` cycles is seen, and a DR scan of the MBIST register takes more
than 20 ``tck`` cycles. The controller starts a run while the synchronized
request is high and it has no finished result for the synchronized tag. It
then:

1. asks the parser to stop at the next tile boundary (``in_ready`` low),
2. waits until no tile, word or table access is in progress,
3. clears done and the fail flags and stores the tag,
4. raises every ``A_BIST_EN`` with all enables low in the cycles before and
   after,
5. runs the March elements,
6. lowers every ``A_BIST_EN`` with all enables low around it, sets done,
7. clears the carrier table and lets ``in_ready`` rise.

In step 1, with the parser between packets, ``in_ready`` falls at the fifth
``clk`` edge after the ``tck`` edge that ends the Update-DR raising the
request, so from the sixth edge no beat is accepted between packets. This
count holds when the request synchronizer takes the request at the first
``clk`` edge, and a first edge too close to the ``tck`` edge adds one.

A macro's clock runs only at edges with an access or with ``A_BIST_EN`` high,
and at the edge before and the edge after each change of ``A_BIST_EN``.

If the synchronized request falls during a run, the run stops at once, steps 6
(without done) and 7 follow, and the macros return to function mode. If it
falls before step 3, the controller returns to idle and releases the hold
without a table clear, because no macro was touched. The TAP's
Test-Logic-Reset state reached through ``tms`` does not change the request;
only ``trst_n`` and an Update-DR of the MBIST register do. The TAP
reports done only while the synchronized done is high and the synchronized tag
of the finished run equals its own tag, so a request raised again never reads
the earlier result. Every run destroys the contents of all macros, and the
carriers must be configured again.

Unit interfaces
---------------

Signals between units are on ``clk`` and driven from flops unless a table says
otherwise. Cycle numbers count from the acceptance of a beat (cycle 0).

Beat bus (parser to estimator, lanes, table control and accumulator):

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``beat_valid``
     - A beat of a processed tile, received or zero fill, in the cycle after
       its acceptance
   * - ``beat_index[6:0]``
     - 0 to 83
   * - ``beat_data[47:0]``
     - The beat, zero for fill
   * - ``beat_carrier[9:0]``
     - The tile's carrier, stable from beat 0 to beat 83

Configuration (parser to table control): ``config_valid`` (one cycle),
``config_carrier[9:0]``, ``config_word[63:0]`` in the table word's format.

Table word (table control to estimator, loop and accumulator):
``table_valid`` (one cycle, cycle 3 after beat 0) with ``table_word[63:0]``,
held until the next ``table_valid``.

Write-back (loop to table control): ``writeback_valid`` (one cycle, cycle 11
after beat 11), ``writeback_carrier[9:0]``, ``writeback_word[63:0]``; not
raised for an unconfigured carrier.

Estimator to loop: ``correlation_valid`` (cycle 3 after beat 11) with
``correlation_i[23:0]``, ``correlation_q[23:0]``; ``theta`` rotation request
and result through the loop's SINCOS (``rotation_request``, ``rotation_phase``,
``rotation_cos``, ``rotation_sin``, ``rotation_done``).

Estimator to lanes: ``weight_i[k]``, ``weight_q[k]`` (``h``, 14 bits, k = 0 to
11, complete from cycle 4 after beat 11 and changed only during the next
tile's slot-1 pilots), ``gain[8:0]`` and ``exponent[4:0]`` (stable from
cycle 10).

Loop to lanes: ``symbol_cos[n]``, ``symbol_sin[n]`` (12 bits, n = 0 to 11),
each valid from cycle ``15 + 4n`` after beat 11, before the cycle after the
first beat of its symbol can be accepted.

Lanes to accumulator: ``result_valid``, ``result_index[6:0]`` (data beat
index 0 to 71), ``result_even[15:0]``, ``result_odd[15:0]`` (RE in the bank
format), 5 cycles after the beat bus with two lanes and 6 with one.

Accumulator to parser: ``credit_ok``, high while the FIFO's free words exceed
the words in flight, the word that the beat now on the bus starts included.

Idle chain (parser to table control to accumulator to MBIST): each unit raises
its idle flag one cycle after the one before it, while it holds no packet, word
or table access. The parser's flag rises only under ``bist_hold`` and two
cycles after its last acceptance, so ``datapath_idle`` at the MBIST means that
nothing is in flight.

Bank request (accumulator through ``bank_channel`` to ``bank_interface``):
``access_valid``, ``access_write``, ``access_address[10:0]``,
``access_data[63:0]`` reach the macro pins in the cycle of the access, and
``read_data[63:0]`` is the capture register, valid two cycles later. The delay
from the accumulator to each macro is the same for every bank.
``table_interface`` has the same port with an address of the table's width.

MBIST to the rest: ``bist_hold`` (parser and table control stop at the next
boundary), ``table_clear_request`` (one cycle), and the collar bus
``bist_select``, ``bist_active``, ``bist_write``, ``bist_address[10:0]``,
``bist_data``, ``bist_compare``, ``bist_expect``, ``bist_clear``; from the
collars ``bist_fail``, one flag for each bank in bank order and then the
table's. In the speed grade the low macros' flags come first, then the
table's and then the high macros'. The TAP places the flag of bank ``b``, or
of its low macro, at bit ``2 + b`` of its MBIST register and the table's at
bit 14 in every configuration, and the speed grade places the flag of bank
``b``'s high macro at bit ``15 + b``.

Derivative popa_rcr_460
-----------------------

``popa_rcr_460`` serves a smaller payload with one lane. It saves the area and
power of a lane and of two banks. A tile every 184 cycles at most lets its 460
tiles fit in 84,640 of the 85,000 cycles of a frame. ``popa_rcr`` stays the
640-carrier product.

The derivative keeps every target of the requirements as it stands: the ports,
their names and widths (``in_carrier`` stays 10 bits), the port budgets, the
clocks, modes, uncertainties and corners, the clock insertion and skew limits,
the drop limit, the tapeout checklist, full scan and clock gating, the pin
sides and the supply taps. The read and write slot rule, the write-back before
the next tile's first read, the table clear, the configuration packets, the
outcomes of malformed input, the reset and MBIST behaviour and every STATUS
flag are those of ``popa_rcr``, with the figures of section Configurations.

Three requirements give figures of the 640-carrier block. They are replaced for
the derivative as follows.

Memories
   The derivative has ten banks and a 512-word table. A carrier takes 36 words
   in its bank pair, 18 addresses in each bank, so a pair of 2,048-word banks
   holds 113 carriers. The 460 carriers need 16,560 words, which four pairs
   (452 carriers) cannot hold, so five pairs are used, and carrier 459 takes
   slot 91 of pair 4. The table needs 460 words, which
   RM_IHPSG13_1P_512x64_c2_bm_bist holds, and all of its 512 words are cleared
   after a core reset or an MBIST run with ``in_ready`` low.

Memory BIST
   The MBIST covers all 11 macros in one parallel run, started from the TAP
   and simulated on the final netlist as for ``popa_rcr``. The TAP's MBIST
   register keeps ``popa_rcr``'s layout, so the flags of banks 10 and 11,
   which the derivative lacks, read 0.

Outline
   The banks keep ``popa_rcr``'s rotation and its grid of four bank columns
   and three rows, and the middle row of columns 1 and 2 holds logic instead of
   banks. Ten rotated banks in an outline of about 1.4:1 would either leave
   those two slots empty in a grid as wide as ``popa_rcr``'s or stand in two
   rows at about 2.5:1. The outline therefore follows the bank grid, at about
   1.2:1 and with a placeable utilization below ``popa_rcr``'s, as derived in
   the Popa-RCR implementation plan, section Floorplan of popa_rcr_460. It is
   fixed at the derivative's RTL freeze at 2,931.84 x 2,460.78 um
   (7,214,613 um2).

The power limit of 19.0 mW lies above the estimate of about 17 mW that release
2.0's power breakdown (run release-5) gives when it is scaled to one lane, ten
banks and 460 carriers. Four frames of the workload take 3,999,760 ns, so the
power window of at least 4,000,000 ns also holds the reset, the table clear and
the configuration packets before them.

The IDCODE's version field is 1, as in release 1.0 of ``popa_rcr``
(``0x10640001``), so the two parts are told apart by all 32 bits, whose part
number is 0x0460 for the derivative and 0x0640 for ``popa_rcr``.

Speed grade popa_rcr_100mhz
---------------------------

``popa_rcr_100mhz`` is the 640-carrier block for a baseband ASIC whose core
clock runs at 100 MHz. It has the function, ports, carriers, lanes and cycle
budgets of release 2.0 of ``popa_rcr`` at a ``clk`` period of 10.000 ns. It is
a top of its own with ``popa_rcr``'s ports, which instantiates ``popa_rcr`` as
``u_core`` with the grade's configuration, and it is built by the same flow
with its own level, limits, floorplan and releases. Release 2.0 and
Popa-RCR-460 1.0 do not change.

The carriers, the bank map, the carrier table and its clear, the read and
write slot rule, the write-back before the next tile's first read, the
configuration packets, the outcomes of malformed input, the reset and MBIST
behaviour and every STATUS flag are those of ``popa_rcr``. Every count in
cycles in this specification holds for the grade unless this section gives
another.

Banks
~~~~~

Each soft-symbol bank is built from two RM_IHPSG13_1P_1024x64_c2_bm_bist
macros. Bit 10 of the bank address selects the macro: words 0 to 1023 are in
the low macro and words 1024 to 2047 in the high one, each at address bits 9:0.
An access enables the selected macro only, and the enables of the other one
stay low. The read data pass through a 2:1 multiplexer whose select is a
registered copy of bit 10 of the read address.

The bank map is ``popa_rcr``'s, so the highest address in use is still 1,925
and the high macro holds words 1,024 to 1,925. Slot 56 (addresses 1,008 to
1,025) is the one slot that lies in both macros. The carrier table is the same
RM_IHPSG13_1P_1024x64_c2_bm_bist as in ``popa_rcr``, so the block contains 25
macros of one type.

Pipeline stages added for the 10 ns period do not change the slot rule. Reads
stay on even and writes on odd slots, the delay from a read to its write-back
stays odd in both channels, and a tile's last write-back still ends before the
next tile's first data read.

Memory BIST of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The MBIST runs March C- in two phases, each over addresses 0 to 1023 of its
macros at one operation a cycle:

* phase 0, the 12 low macros and the carrier table (13 macros);
* phase 1, the 12 high macros.

``A_BIST_EN`` rises on every macro before phase 0 and falls after phase 1, with
the idle cycles of section Memory BIST around each change, and it stays high
between the phases. A phase takes 10,240 cycles of operations, so the two
phases take 20,480, as a run of ``popa_rcr`` does. Phase 1 follows phase 0
without an idle cycle, and the entry and exit cycles are those of ``popa_rcr``,
so the whole run is as long as a run of ``popa_rcr``.

Every macro has its own sticky fail flag. In the collars' flag vector
``bist_fail[24:0]``, bits 0 to 11 belong to the low macros of banks 0 to 11,
bit 12 to the carrier table and bits 13 to 24 to the high macros of banks 0 to
11. The request, the run tag, an abort and both resets act on the run as a
whole as given in section Memory BIST, and the table is cleared after the run.
A stuck bit in any one macro sets that macro's flag alone.

The static drop of an MBIST run is judged for each phase alone, over that
phase's cycles and with only that phase's macros at their March power, and
is held to 1.6% per rail.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``popa_rcr_100mhz``
   * - ``clk`` in ``func`` and ``mbist``
     - 10.000 ns (100 MHz)
   * - Macros
     - 25 RM_IHPSG13_1P_1024x64_c2_bm_bist (two for each of the 12 banks, and
       the table)
   * - MBIST
     - Two phases of 13 and 12 macros, 25 fail flags
   * - Pilot-to-data gap, exact
     - 15 cycles
   * - Pilot-to-data gap, limit
     - 16 cycles
   * - Tile period back to back
     - 98 cycles (83 cycles plus the gap), limit 100 cycles
   * - ``IDCODE``
     - ``0x11640001`` (version 1, part number 0x1640)
   * - Workload frame
     - 100,000 cycles (1 ms), at most 64,000 of them busy
   * - Power on the full-load workload, func, typical corner, limit
     - 25.9 mW (estimate about 23.8 mW)
   * - Cells at synthesis, limit
     - 168,000 (1.5 times 112,000)
   * - Outline
     - About 3.78 x 2.57 mm from the bank grid, fixed at the grade's RTL
       freeze

The gap is counted as in section Pilot-to-data gap. Each pipeline stage on the
pilot path (estimator, angle, PI filter, NCO, sine and cosine, weights) adds a
cycle to it, and the exact gap above is the figure that the grade's testbench
checks. An added stage is clocked only in cycles where it holds a valid word,
because a free-running flop costs about 4 to 5 uW at 100 MHz.

The grade's ANGLE takes its first iteration in its start cycle and then two
iterations a cycle, which is two cycles longer than three a cycle, and the
pilot power is summed from registered squares. One of the two cycles falls in
a cycle that ``popa_rcr``'s schedule leaves spare, so the gap grows by one. The
steps that move are:

.. list-table::
   :header-rows: 1

   * - Cycle after the last pilot
     - Step in ``popa_rcr_100mhz``
   * - 3 to 10
     - ANGLE (start and iteration 0 at 3, two iterations a cycle in 4 to 10)
   * - 5
     - Pilot power closed, from the squares registered at 4
   * - 6 and 7
     - ``Q``, then ``e`` and ``M``
   * - 8 to 10
     - ``G`` by division, three quotient bits a cycle
   * - 11
     - ``ε``, ``fdata``, ``fstore``
   * - 12
     - ``φ0``, new phase and repeat index
   * - 13
     - Table write-back
   * - 13 to 16
     - ``SINCOS(φ0)``
   * - 15
     - ``in_ready`` high, first data beat accepted
   * - 16 to 20
     - Lane stages of the first RE, one cycle later than in ``popa_rcr``

The frame bound is 640 tiles at the tile-period limit of 100 cycles, 64% of a
frame. At the gap limit of 16 cycles a tile takes 99 cycles and a frame's 640
tiles 63,360 cycles, within the bound. The full-load workload configures all
640 carriers at R = 4 and sends their tiles back to back in each of four
frames, and the four frames take exactly the 4,000,000 ns that the power
window must at least cover.

The power limit is release 2.0's 22.0 mW at the same energy per cycle
(22.0 x 100 / 85). The estimate is scaled from release 2.0's breakdown by kind
(Popa-RCR implementation plan, section Power). The flops, the clock tree and
the clock gates (14.0 mW) scale with the frequency to 16.5 mW, and the rest
(6.85 mW), whose energy is spent per tile, does not, which gives 23.35 mW. The
free-running flops of the twelve added collars add about 0.3 mW and the longer
tree of the wider die about 0.4 mW, while the 1024x64 accesses save about
0.25 mW. The estimate is kept by unit, added registers included, and compared
with the breakdown of the first placement at 10 ns.

The cell setting of 112,000 is twice the estimate of about 56,000 cells, which
adds to release 2.0's 49,368 cells at synthesis about 4,500 for the twelve
added collars and the read multiplexers and an estimated 2,000 for pipeline
stages.

The IDCODE's version field is 1, as in release 1.0 of ``popa_rcr`` and in
``popa_rcr_460``, so the parts are told apart by all 32 bits. The part number
is 0x1640 for the speed grade.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Only the ``clk`` period in ``func`` and ``mbist`` changes. The port budgets
stay in nanoseconds, because they are the neighbours' output and input delays,
which do not scale with the period. Behind an ingress input 5.3 ns of the
period remain inside the block, and before an egress output 4.7 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ``popa_rcr_100mhz``
   * - ``clk``, ``func`` and ``mbist``
     - 10.000 ns
   * - ``tck``, ``func`` and ``mbist``
     - 100 ns
   * - ``clk`` and ``tck``, ``shift``
     - 50 ns
   * - Uncertainty, every clock and mode
     - 0.35 ns setup, 0.05 ns hold
   * - Ingress (``in_*``), ``func`` and ``mbist``
     - 4.7 ns input and output delay
   * - Egress (``out_*``), ``func`` and ``mbist``
     - 5.3 ns input and output delay
   * - TAP (``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``)
     - 50 ns, half the ``tck`` period (``trst_n`` by recovery and removal)
   * - Scan (``scan_*``), ``shift``
     - 25 ns, half the shift period
   * - ``clk`` insertion to every flop and all 25 macro clock pins, slow
       corner
     - At most 3.0 ns, skew within 0.6 ns

The drivers, loads, corners, derate and the drop limit are ``popa_rcr``'s.

Outline
~~~~~~~

The 1024x64 macro has its pins along its 784.48 um edge, so the two macros of
a bank cannot share a rotated slot of ``popa_rcr``'s grid, where the inner
macro's pins would face the outer one's back. The 24 bank macros are placed
unrotated (784.48 um wide, 336.46 um tall, pin edge horizontal) in four columns
of six rows. Rows 1 and 2, 3 and 4, and 5 and 6 face each other across the
east-west channels A, B and C, south to north, and the lower row of each pair
is mirrored so that its pins face north. The low and high macros of a bank
stand in one column on the two sides of its channel, with the read multiplexer
and the capture register between their pin edges. Channel A serves banks 0 to
3, channel B banks 4 to 7 and channel C banks 8 to 11, and the two banks of a
pair stand in adjacent columns. The west column holds the ingress pins, the
clock entry, the parser, the carrier table (rotated, pins east), the
estimator, the loop and the lanes, with the TAP, the MBIST controller and the
scan pins at its south end. The east band holds the egress registers and
pins.

The outline is estimated from the macro sizes as follows:

* The width is the west column (about 500 um), four macro widths
  (3,137.92 um), three gaps of two 10 um halos between the columns (60 um) and
  the east band (about 80 um), about 3,778 um.
* The height is six macro heights (2,018.76 um), three channels of about
  150 um, two 15 um corridors where rows 2 and 3 and rows 4 and 5 stand back to
  back, and the north and south supply-bar bands (about 34 um each, as in
  ``popa_rcr``), about 2,567 um. The macros block the bars' layers, so rows 1
  and 6 cannot stand at the die edge.

With the margin to the die this gives about 3.78 x 2.57 mm (9.7 mm2, 1.47:1),
16% over ``popa_rcr``'s die. Four columns of six unrotated rows are the grid
nearest 1.4:1. Eight rotated columns with four channels would give about
3.9 x 2.5 mm (1.58:1), and three unrotated columns of eight rows a block taller
than it is wide. The channel widths are sized from the first placed netlist
with scan flops, the placeable utilization is what the grid leaves, and the
outline is fixed at the grade's RTL freeze. The supply taps, the north-south
TopMetal1 straps and the empty TopMetal2 are ``popa_rcr``'s scheme. The
unrotated macros' Metal4 supply pins run north-south, so they are joined to the
straps by east-west Metal5 straps over the macros.

Requirements of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps every target of the requirements except four figures of the
640-carrier block at 85 MHz, which are replaced as follows.

Core clock
   The core clock is 100 MHz, because the chip that takes the grade runs its
   core at 100 MHz.

Memories
   The memories are 25 macros of 1024x64, 24 of them in twelve two-macro banks
   and one for the table. The 2048x64 macro's clock-to-data delay is 8.99 ns at
   the slow corner (9.0 ns in the datasheet), and the read-data capture is
   already the worst path of release 2.0 at 85 MHz (+0.638 ns), so at 10 ns it
   would miss by about 1.1 ns in any layout, because the macro clock may lead
   the capture flops only within the skew limit. The 1024x64 macro's delay is
   7.27 ns (7.35 ns in the datasheet), 1.7 ns less, which leaves an estimated
   +0.5 ns on the read path after the 2:1 multiplexer.

Outline
   The outline follows the bank grid of section Outline, at about 1.47:1 and
   with the placeable utilization that the grid leaves.

Memory BIST
   The MBIST covers all 25 macros from the TAP in two phases, not in one
   parallel run, to hold the supply drop. One parallel run of 25 macros at
   100 MHz would draw about 1.7 times the macro current of ``popa_rcr``'s
   13-macro run, whose drop reads 1.48% and 1.52% against 1.6%. Costed with
   all 25 macros at once, the drop is estimated at about 2.3%. At the typical
   corner a phase of 13 macros draws about 153 mW (13 x 118 uW/MHz x 100 MHz),
   under the 169 mW of ``popa_rcr``'s run (12 x 156 uW/MHz and 118 uW/MHz at
   85 MHz). The run passes when done reads 1 and all 25 flags read 0, in
   simulation of the final netlist as for ``popa_rcr``.

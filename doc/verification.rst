Popa-RCR verification
=====================

The block is verified against its specification at three levels: a
bit-exact reference model checked against the mathematics, a self-checking
testbench that uses the model as its scoreboard, and simulations and layout
checks of the final netlist and database for what the sign-off command does
not judge. Figures name the run that produced them (see runs/).

Reference model
---------------

``model/popa_rcr_model_pkg.sv`` computes every step of the specification's
Arithmetic section on integers of the stated widths and keeps the carrier
table and the twelve banks. ``tests/model/model_check_tb.sv`` (``make
model-check``) sends QPSK tiles from ``model/stimulus_pkg.sv`` through known
channels and frequency offsets and compares each combined RE with the sent
symbol.

.. list-table::
   :header-rows: 1

   * - Cases
     - Worst angle
     - Worst rms
     - Magnitude
     - Limits
   * - Flat 256, 600, 1800 LSB, 0 to 900 Hz stored, R = 1 and 4
     - 2.07 deg
     - 0.78 deg
     - -6.2 to +6.6%
     - 3 deg, 1 deg, 8%
   * - Two paths (echo 0.45 at 1 us), 600 LSB, 0 and 250 Hz
     - 2.49 deg
     - 0.35 deg
     - -5.3 to +6.8%
     - 3 deg, 1 deg, 10%
   * - 100 and 250 Hz from a stored 0, 16 tiles, R = 1 and 4
     - 2.02 deg
     - 0.60 deg
     - -6.2 to +14.8%
     - 3 deg, 1 deg, 16%
   * - Noise of 30 LSB a component, 600 LSB, 250 Hz, R = 4
     - 7.2 deg
     - 1.73 deg
     - -13.3 to +12.6%
     - 12 deg, 2.2 deg, 30%

The largest noiseless errors come from the 8-bit result of each repeat: at
R = 4 one repeat carries about 10.7 on I and Q, which rounds to 10 or 11. The
check fails with a sign flipped in the lane's derotation
(``tests/faults/model_sign.patch``: 66 failures, angle errors of 29 to 99
degrees).

Testbench
---------

The bench (``tb/popa_rcr_tb_body.svh``, in the top of each level) drives the
ports from the specification alone,
compares every output beat, ``out_start`` and ``out_carrier`` with the model
in order, and checks the handshakes, the gap, the tile period, the reset
behaviour and the TAP on every cycle. The SRAM models in ``tb/models/`` carry
the datasheet's idle-cycle rule, the macro clock rule of the specification's
Memory BIST section and a stuck-bit hook, and the table's model keeps a copy
of every word it stores. Sign-off runs the twelve runs in 9.1 s (run tag-1),
of which ``mbist_tag`` takes 1.5 s for 247,169 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Review findings
   * - ``traffic``
     - 18 carriers (0 and 639 among them) at R = 1 to 4, the same carrier back
       to back, a configuration followed by a tile of the same carrier,
       random gaps and ``out_ready``, carriers 640 and 1023, a tile of
       zeros and a tile with zero pilots (pilot power zero)
     -
   * - ``malformed``
     - 20 cases with an exact STATUS read each: bad type, bad carrier, cuts at
       beats 1 to 83, a cut by a configuration of the same carrier, extra
       beats, an unconfigured carrier. Then four cuts while an MBIST run is
       requested (below)
     - 12
   * - ``backpressure``
     - ``out_ready`` low for 300 cycles from each of the 84 beats of a
       last-repeat tile, cut tiles under backpressure
     - 3, 11
   * - ``gaps``
     - Carriers 636 and 639 at R = 2 and 4 with ``in_valid`` gaps of 1 to 3
       cycles before every data beat, the source idle after the pilots
     - 2, 8
   * - ``frequency``
     - 100 and 250 Hz from a stored 0 at R = 1 and 4 over 16 tiles, -250 Hz,
       stored +900 and -900 Hz, every RE against the sent symbol
       (worst 0.67 deg), stored frequencies at both ends of their range
       (+32,767 and -32,768 units), which the filter saturates
     - 1, 10
   * - ``resets``
     - Each reset alone and both at the 4-period minimum in traffic, a
       transfer in the first ready cycle, IDCODE from the first edge;
       ``rst_n`` for 4 cycles from 4, 5, 6 and 7 cycles after beat 0 of a
       tile was taken (while the NCO works out the tile's first rotation),
       each followed by a tile after the table clear
     - 4, 14
   * - ``crossings``
     - Each reset kind at 20 ``clk`` offsets after a STATUS flag is set and
       at 8 after an MBIST request update (24, at 0 to 23 cycles, for
       ``trst_n`` alone)
     - 14
   * - ``tap``
     - IDCODE from the first edge after ``trst_n`` at 8 phases, BYPASS for
       every other code, IR capture, Test-Logic-Reset by ``tms``, and the
       transitions that no other scan takes: an empty DR shift, Exit2-DR to
       Update-DR, Update-DR to Select-DR, an IR shift through Pause-IR and
       Update-IR to Select-DR
     - 4
   * - ``mbist``
     - A run during back-to-back tiles, the run-tag cases, ``rst_n`` 5,000
       cycles into a run with tiles offered, a request toggled in reset, a
       ``trst_n`` abort
     - 5, 13
   * - ``mbist_fault``
     - A stuck bit in bank 5 and in the table, ``rst_n`` at 20 offsets
       before a capture, ``scan_mode`` raised during a run (all 13 fail)
     - 6
   * - ``mbist_tag``
     - A finished run, then the request lowered and raised 1, 2, 3 and 4
       times while ``rst_n`` is low, each followed by a new run with a stuck
       bit that the earlier run did not have (bank 3, the table, bank 10,
       bank 0). ``rst_n`` after a finished run, during a run and as
       ``A_BIST_EN`` rises, ``trst_n`` after a finished run and during a run,
       both resets during a run, traffic after the runs
     -
   * - ``workload``
     - 640 carriers at R = 4, four frames of 85,000 cycles with tiles back to
       back for 73% of each, 46,368 beats compared
     -

After a raise of the request, every capture of the MBIST register must read
0x0001 until a run started by that raise can have ended (20,480 cycles after
the request or the release of ``rst_n``). The run must then report exactly the
stuck bit's macro, and ``in_ready`` must have been low for at least a run and
a table clear. A ``trst_n`` during a run must leave ``in_ready`` low for less
than a run, the register at 0x0000 and every table word at zero. A core reset
after a finished run must leave the result readable, and after a core reset
during a run the restarted run must report no failure although a stuck bit
was seen before the reset. On the release 1.0 RTL ``mbist_tag`` fails in the
cases of two, three and four falls, and only there (run tag-1).

The four cuts under an MBIST request at the end of ``malformed`` stop a tile
of carrier 50 (R = 1) at pilot beat 7, at beat 12 (twice) and at pilot beat
4, and cut it with a tile of carrier 51 (R = 1), a tile of carrier 51, a
configuration packet and a tile of bad type. The Update-DR that raises the
request comes 30 and 90 cycles before the cut in the first and third cases,
and 19 to 53 cycles after it, inside the zero fill, in the other two; the
bench fails a case whose order came out otherwise. Each case then requires, in
this order: the cut tile completed with zeros and its 72 beats sent; a held
tile taken whole within 1,000 cycles (2,000 at one lane) and its output
checked as any tile's; ``in_ready`` low 200 cycles after the held packet,
with STATUS already holding the held packet's flags; ``in_ready`` high again
within a run and three table clears, after a low stretch of at least a run
and a clear; every table word zero as it rises; done with no fail flag; and
the beats offered during the run taken from the first ready cycle, with a
tile of carrier 52 checked as any tile. A block that keeps the packet held
fails the case with its own message, and both resets end it, so the hang
never reaches the watchdog. A parser that opens the slot for a held
packet only when no MBIST hold is on fails all four cases on every level:
``the held tile of carrier 51 stopped at beat 1, in_ready low for 1000 cycles
after the cut`` (the tiles), ``in_ready still low 23552 cycles after the held
packet, so no run and table clear ended`` (the configuration) and ``STATUS
read 00000100, expected 00000101`` (the bad type).

The ``rst_n`` cases at 4 to 7 cycles after beat 0 in ``resets`` are judged by
the design's assertions, since no output beat is wrong: the NCO's
``theta_in_four_cycles`` (``rtl/frequency_loop.sv``) must hold in the tile
after the clear. Sampled on the loop's gated clock without a reset disable,
the assertion fails in that tile at each of the four offsets on every level.
Runs without assertions (the netlist simulations) do not judge these cases.

``resets`` was also run by hand in the four-state simulator from random
two-state start states of the design (seeds 1 to 6 for ``popa_rcr``, 1 to 4
for the derivative and the grade). ``theta_in_four_cycles`` failed in the first
tile after power-up for two seeds of ``popa_rcr`` and two of the grade while it
was sampled on the loop's clock, and fails for none sampled on ``clk``. Other
failures of those runs remain and are not design faults as far as they were
read: the bench lowers ``rst_n`` from time zero without an edge, so the
simulator leaves registers on stopped gated clocks at their random values
until their clock runs, although the asynchronous reset clears them in
silicon. Assertions without a reset disable then fail at the first ``clk`` edge
(the SRAM wrappers' select checks, the MBIST controller's, the estimator's,
the NCO's request check, both CORDICs' and the lane's), and the collar checks
``collar_idle_while_stopped`` fail for about 1,600 cycles after the release
for some seeds. One seed of the grade reports a bank write at address 2,034
from the memory model before the bench's checks are armed. These runs are not
part of the bench, and the last two findings were not traced to their cause.

At the end of every run the bench also requires every bank's model to have
seen the same BIST accesses in the same order and the table's model those
below its size (``MARCH_CHECK``; with the grade's split banks, every complete
March of every half-size macro the same). A collar that changes an address
bit still passes a clean March, so only the order shows it. With bank 3's BIST
address bit 4 inverted in ``rtl/popa_rcr.sv``, ``popa_rcr``'s ``malformed``,
``crossings``, ``mbist``, ``mbist_fault`` and ``mbist_tag`` fail (``BIST
accesses of popa_rcr_tb.dut.gen_bank[3].u_bank_if.u_sram.u_macro (110365)
differ from those of popa_rcr_tb.dut.gen_bank[0].u_bank_if.u_sram.u_macro
(110365)`` in ``mbist``), and the other seven runs pass.

At the end of every run the bench compares all 1,024 words of the table, as
the table's model stored them, with the model's table: NCO phase, frequency,
sequence, repeat count, repeat index and the configured bit. No output
depends on the NCO phase, so this comparison is its only check. An error of
exactly half a turn in the stored phase (bit 15 inverted) cancels after an
even number of write-backs of a carrier, so the comparison sees it only when
some carrier ends a run with an odd number since its configuration.
``traffic`` and ``resets`` end that way, ``mbist`` does not.

Each memory model judges its clock half a ``clk`` period after every edge
against the specification's rule: the clock runs at an edge where the macro
samples an access or ``A_BIST_EN`` high, at the edge before and the edge after
each change of ``A_BIST_EN``, and at no other edge. An edge next to an
assertion of ``rst_n`` is not judged, because the asynchronous reset moves the
enables between the two samples. The rule is judged only in the testbench:
the netlist simulations' MBIST bench does not drive the models' reference
clock, so it does not judge it.

The new checks were seen to fail on copies of the RTL with one change each: a
bank's clock enable tied high, ``select_last`` inverted in the table's enable,
``select_before`` or ``select_last`` stuck at 0 in a bank's enable, bit 15 of
the stored NCO phase inverted, no table clear after an aborted run, and fail
flags not cleared at the start of a run (run tag-1).

Every run prints ``FIGURE tile_cycles 97`` and ``FIGURE pilot_gap_cycles 14``.
Sign-off's bench fails with the accumulator without saturation
(``tests/faults/accumulator_no_saturation.patch``, 6 of the 12 runs at the
scoreboard) and with a table clear that stops at word 511
(``tests/faults/table_clear_short.patch``, all 12 runs with ``in_ready rose
516 cycles after rst_n rose, outside 1024 to 1032``). Checks of the bench that
were never seen to fail on a bad design: the ``in_ready`` rule for pilot beats
and second beats of words, the egress backlog bound, the immediate fall of the
ports at ``rst_n``, and the unknown-value check.

Weaknesses of the cuts under an MBIST request: a held configuration shows only
in that it does not hold up the run, because the run's table clear erases the
word it wrote; each case places the request at one offset from the cut, and
no request arrives later than the zero fill, and no case cuts at a second
beat of a data word.

Testbench of popa_rcr_460
-------------------------

The bench's body (``tb/popa_rcr_tb_body.svh``) is shared by two tops that set
the configuration's counts as constants: ``tb/popa_rcr_tb.sv`` for
``popa_rcr`` and ``tb/popa_rcr_460_tb.sv`` for the derivative, which
instantiates ``popa_rcr_460`` as ``dut``. The model takes the carriers, pairs
and table words when it is built. Both tops have the same twelve runs and
print the same FIGURE lines. Every top runs every case and check of the body:
``MARCH_CHECK`` and ``EXTRA_CASES`` are 1 in all three.

.. list-table::
   :header-rows: 1

   * - Case of the derivative
     - Run
   * - One data RE a cycle: a data beat accepted in the cycle after another
       data beat fails, in every run
     - every run (monitor)
   * - Carriers 453 to 459, among them 455 to 459 on slot 91 of pair 4; the
       highest bank address written is exactly 1,655 and no run writes above
       it
     - ``traffic``
   * - Tiles, configuration packets and extra beats of carriers 460, 511, 512
       and 1023 discarded with ``bad_carrier``, no bank or table word written
       (from the memory models' write counts), every table word equal to the
       model's, carriers 0 and 459 served after them
     - ``malformed``, ``traffic``
   * - Every one of the 512 table words zero after the first reset, and
       ``in_ready`` low throughout the clear
     - every run
   * - MBIST of the 11 macros: a bank 5 fault reads 0x0083, a table fault
       0x4003, ``scan_mode`` during a run 0x4fff (flags of banks 10 and 11
       read 0); every bank sees the same March and the table its part below
       512 words
     - ``mbist``, ``mbist_fault``, ``mbist_tag``
   * - ``out_ready`` low for 300 cycles from each of the 84 beats at one lane
     - ``backpressure``
   * - Tile period at most 184 cycles and gap at most 16 (exactly 14) at the
       end of every run
     - every run
   * - IDCODE ``0x10460001``
     - ``tap``, ``resets``
   * - Workload: 460 carriers at R = 4, tiles back to back, four frames of
       85,000 cycles, frame bound 84,640 busy cycles
     - ``workload``

In run signoff-460-1 the derivative's bench passed 16 of 16 items, with
``bench_tile_cycles`` 168, ``bench_pilot_gap_cycles`` 14 and a workload window
of 4,023,591 ns (460 tiles in 77,281 cycles of each frame). The checks of the
serial acceptance and of the carrier bound were seen to fail on faulty copies
of the RTL (a parser accepting a data beat every cycle, a carrier bound of 640),
and the model check fails with 17 words a slot in both configurations.

The derivative's sign-off configuration plants five faults of its own
(``[[fault]]``, patches in ``tests/faults/``), and its ``faults`` check caught
each of them (run lead-faults, 5 of 5):

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First message
   * - Table clear sized by the 460 carriers, words 460 to 511 left
     - sign-off's bench, ``traffic``
     - ``in_ready rose 464 cycles after rst_n rose, outside 512 to 520``
   * - Parser holds ``in_ready`` low 20 cycles after every tile
     - sign-off's bench, ``traffic``
     - ``tile period of 189 cycles, over the limit of 184``
   * - Pilot gap of 17 cycles
     - sign-off's bench, ``crossings``
     - ``pilot-to-data gap of carrier 8 is 17 cycles``
   * - Fail flags of the absent banks 10 and 11 tied high
     - sign-off's bench, ``mbist_fault``
     - ``MBIST register 3083, expected 0083``
   * - Table clear one word short, word 511 left
     - the four-state bench (``make DESIGN=popa_rcr_460 bench``)
     - ``table after the first clear: 1 of 512 words not cleared``

Sign-off's bench misses the last fault. Its simulator starts the memories at
zero, no aborted memory test leaves ones in word 511, and ``in_ready`` still
rises inside its window of 512 to 520 cycles, so a clear one to four words
short escapes it (the window arithmetic, only the one-word case was run). The
four-state bench checks every word after the first clear and catches it. The
16-cycle gap bound cannot fail alone, because the bench also holds every gap at
exactly 14 cycles and that check fails first. With the tile-period fault,
``mbist_fault`` also reported a missing clock edge at the table macro: the
reset fell exactly on a falling ``clk`` edge during a table clear, and the
memory model's reset exclusion loses that race. The bench is locked, so these
stand as its weaknesses.

``tests/faults/table_clear_short.patch`` ends the clear at the table's middle
word, which is word 511 in ``popa_rcr`` and word 255 in the derivative. On the
derivative it fails all 12 runs of sign-off's bench as well (``in_ready rose
260 cycles after rst_n rose, outside 512 to 520``). No sign-off configuration
plants it. The derivative's configuration plants two narrower faults of the
clear (above), and ``popa_rcr``'s is release 2.0's, which plants none.

Testbench of popa_rcr_100mhz
----------------------------

The speed grade's top (``tb/popa_rcr_100mhz_tb.sv``) shares the body and the
twelve runs with the other two tops, with the same run names and FIGURE
lines, and instantiates ``popa_rcr_100mhz`` as ``dut``. Its configuration
values against the released levels':

.. list-table::
   :header-rows: 1

   * - Value
     - popa_rcr_100mhz
     - popa_rcr; popa_rcr_460
   * - Memory models
     - 25: the table, 12 low halves (bank words 0 to 1,023) and 12 high
       halves (bank address offset 1,024), each model taking its role from
       its instance path
     - 13; 11, one model a bank
   * - March traces (``MARCH_CHECK``)
     - 25 macros over 1,024 words
     - 13; 11, over 2,048 words
   * - Planted faults
     - by bank and bank address, which lands in the low half below 1,024
       and in the high half at the address less 1,024
     - by bank and address
   * - MBIST phases, fail flags, register length
     - 2, 25, 28 bits
     - 1, 13, 16 bits
   * - IDCODE
     - ``0x11640001``
     - ``0x30640001``; ``0x10460001``
   * - Clock period, workload frame, busy bound
     - 10.000 ns, 100,000 cycles, 64,000 cycles
     - 11.764 ns, 85,000 cycles, 63,750; 84,640 cycles
   * - Exact pilot-to-data gap (``PILOT_GAP_CYCLES``), tile period limit
     - 15, 100 cycles
     - 14, 100; 14, 184 cycles

The cases that only the grade has:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - Slot 56 (carriers 336 to 341, bank addresses 1,008 to 1,025, the one
       slot with words in both halves of every bank) at R = 2 and R = 4,
       with single ``in_valid`` gaps of 1 to 3 cycles before each beat of its
       last 16 beats and gaps every eight beats over whole tiles; every
       output against the model and the bank words 1,008 to 1,025 against the
       model's banks
     - ``gaps``
   * - A stuck bit in a high half (bank 5, word 1,234), in the table (word 77)
       and at bank 8's words 1,023 (low half) and 1,024 (high half), each
       failing the run with its own flag alone
     - ``mbist_fault``
   * - A core reset alone and a TAP reset alone in phase 1, with tiles
       offered across them (phase 0's are the released cases, now required to
       fall before phase 1 begins); a core reset in phase 1 after phase 0 saw
       a stuck bit of a low half, which the restarted run must not report;
       ``scan_mode`` in each phase
     - ``mbist``, ``mbist_fault``
   * - An MBIST run requested during back-to-back tiles, with at least a tile
       of beats still offered as the run ends
     - ``mbist`` (all three tops)
   * - Every complete March of every half-size macro the same, and the
       macros of one phase completing equally many
     - every run

In run 100mhz-function (``make DESIGN=popa_rcr_100mhz function``, RTL of
commit 83cdc6f) and again in CI run ci-11 (commit 1ef2dce, the same RTL and
bench) sign-off's bench passed all twelve runs in Verilator with
``bench_tile_cycles`` 98 and ``bench_pilot_gap_cycles`` 15, and the same
twelve runs passed in the four-state simulator (``make DESIGN=popa_rcr_100mhz
bench``, run hold-100mhz-1 at commit 10ab5bf).

Weaknesses of the grade's bench, not failing any check:

- The bench bounds the MBIST run by the time it waits for done (twice the
  March length) and ``in_ready``'s low stretch, not by an exact cycle count of
  each phase.
- The bank words are compared with the model's after slot 56 only; other
  slots are checked through the outputs.
- Verilator leaves out a function call in the initializer of an automatic
  array, so the bench sets such arrays in statements; a new case written the
  other way would run with zeros in Verilator and correct values in the
  four-state simulator.

Coverage and mutants
--------------------

On the release 2.1 RTL, with every case and check of the body on, sign-off's
``--record`` run of release-10 measured 100% of lines (1,146) and of branches
(467), and caught 28 of 30 mutants over all modules (two proved equivalent,
one set aside) and 18 of 20 in control logic (one proved equivalent, one set
aside). The draw changes with the RTL's text, so it differs from release
2.0's below. Its four survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes, or what is missing
   * - 10: ``u_parser.index`` never reset
     - ``index`` is read only in a tile and is loaded with the packet's first
       beat, so its reset value is never read (from the RTL, not proved)
   * - 22: ``address_q`` of bank 0's interface never reset
     - as release 2.0's survivor below
   * - 92: ``~write_q`` stuck at 1 in bank 10's ``read_issued``
     - the capture gate also opens on MBIST writes and loads the macro's
       output, which no comparison reads in a write; only power changes
   * - 103: the estimator's ``quantity_valid`` inverted as the enable of
       ``exponent``
     - ``exponent`` then follows ``top_bit`` of the stored quantity in every
       cycle but the designed one, so it differs only in the cycle after a
       new quantity is stored (from the RTL, not proved). Whether any reader
       samples it in that cycle was not traced, and no better test was
       written

On the release 2.0 RTL, sign-off run function-1 (``make function``: lock,
design, bench, coverage and mutants) measured 99.1% of lines and 96.5% of
branches, and caught 29 of 30 mutants over all modules (three proved
equivalent, one set aside) and 18 of 20 in control logic (one proved
equivalent, one set aside). The two control survivors are the ones analysed
below. The survivor over all modules is new with the collar's clock gate:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes
   * - ``bank_interface`` ``address_q`` never reset
     - ``address_q`` reaches only the macro's ``A_BIST_ADDR``, which the macro
       reads only while ``A_BIST_EN`` (``select_q``) is high. The collar's
       gate opens in the cycle in which ``bist_select`` rises, so
       ``address_q`` loads the controller's address one edge before
       ``select_q`` rises, and its reset value is never read. A test at the
       ports cannot see it. It shows in a four-state simulation as an unknown
       on ``A_BIST_ADDR`` while the macro ignores the port, which the netlist
       simulations do not judge because the netlist keeps the reset.

The clock gates of the power levers P1 to P5 hold values that no output sees
while they are closed, so the bench alone cannot catch a mutant that keeps a
gate open a cycle too long. Assertions in the RTL hold those values instead:
``collar_idle_while_stopped`` in both memory interfaces (an idle bus and
``active_q`` and ``compare_q`` low while the collar's clock is stopped),
``return_zero_while_stopped`` in ``bank_channel`` (the return register holds
zero between captures) and ``write_takes_valid_word`` in ``accumulator``
(every bank write and FIFO write takes a word whose valid bit was set). They
pass in every run. The design review's simulation of the old and new
collars side by side (615,681 cycles, 21 March runs, 29 aborts, random core
resets) found no difference, and failed with 1,074 mismatches and failures of
the assertion when the collar's enable was cut to ``bist_select`` alone. The
gates of P1, P4 and P5 keep exactly the values of the registers they replace,
so a mutant that holds one of them open changes nothing, as for any enable
that only saves power.

Release 1.1's figures follow. Sign-off run tag-1 (``--only bench,coverage,mutants`` on the release 1.1 RTL)
measured 99.1% of lines and 96.5% of branches, and caught 30 of 30 mutants
over all modules and 18 of 20 in control logic, with four proved equivalent
and one set aside. Seventeen more were set aside by rule and redrawn, without
proof, as changing only a RAM's idle pins, unused reads, the order of words or
scan mode. Of release 1.0's survivors, the stored NCO phase and the macro
clock enables are now caught by the table comparison and the clock rule of
the memory models. In tag-1 these were drawn and caught: bit 15 of
``phase_next`` inverted (``resets``), ``select_last`` inverted in the table's
enable (``tap``), and ``select_before`` (``mbist_fault``) and ``select_last``
(``mbist_tag``) stuck at 0 in a bank's enable. ``access_valid | bist_select``
stuck at 1 in a bank's enable was not drawn in tag-1; a copy of the RTL with
it fails ``traffic`` and ``mbist`` on the clock rule. Two survivors remain.
Neither changes a port, so they were analysed rather than answered with a
test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output changes
   * - ``bank_interface`` ``~write_q`` stuck at 1 in ``read_issued``
     - The capture register also loads after a BIST write, and ``A_DOUT``
       then still holds the last read, so the register loads the word it
       already holds
   * - ``dmrs_estimator`` ``quantity_valid`` inverted at ``exponent``
     - ``exponent`` then loads in every cycle but the one after
       ``power_valid``, so it takes the tile's value one cycle late (gap
       cycle 7 instead of 6) and then holds it, because ``quantity`` changes
       only with ``power_valid``. The lanes use it from cycle 19 of the gap.

One earlier survivor (the ``scan_mode`` term of a bank's BIST enable) was
answered by the ``scan_mode`` case of ``mbist_fault``.

Coverage and mutants of popa_rcr_460
------------------------------------

On Popa-RCR-460 1.1, with every case and check of the body on, the sign-off
run of release-11 measured 100% of lines (1,176) and of branches (482), and
caught 29 of 30 mutants over all modules (one set aside) and 17 of 20 in
control logic (two proved equivalent, two set aside). Its survivors are the
lane's ``stage1_valid`` and the estimator's ``stage0_valid`` without their
resets and a bank's ``read_issued`` enabled on MBIST writes, as in the table
below, and the parser's ``gap`` without its reset, which counts down to zero
within 15 cycles, long before ``in_ready`` first rises after the reset's table
clear (from the RTL, not proved). Before the mend, run
function_460 at commit 6923d17 measured 99.1% of lines and 96.6% of branches
and caught 29 of 30 and 17 of 20; the whole run signoff-460-1 had caught 28 of
30. Its survivor in bank 3's collar
(``address_q[4]`` inverted, so that the bank's March runs over a permuted
address order and still passes) is now caught: the memory models keep a
signature of their BIST accesses in order, and the derivative's runs require
every bank to see the same March and the table its part below 512 words. On a
copy of the RTL with that mutant ``mbist`` fails, as it does with bit 2 of the
table collar's address inverted. The check runs in all three tops.

.. list-table::
   :header-rows: 1

   * - Survivor of popa_rcr_460
     - Why no output changes
   * - ``lane`` ``stage1_valid`` never reset
     - The core reset lasts at least two ``clk`` edges, and the lane's clock
       runs while ``stage1_valid`` is high, so it loads the reset
       ``stage0_valid`` and clears before the reset ends.
   * - ``dmrs_estimator`` ``stage0_valid`` never reset
     - It loads the parser's slot-1 beat at every edge, which is low while the
       parser is in reset, so it clears at the first edge of the reset.
   * - ``bank_interface`` capture register loaded in every cycle (banks 4
       and 9), or also on MBIST writes (``active_q & ~write_q`` stuck at 1,
       bank 9)
     - ``A_DOUT`` changes only at a read, and the channel return and the MBIST
       compare read the register only in the cycle after a read, so the word
       read is the same. Only the capture clock's power changes.

Coverage and mutants of popa_rcr_100mhz
---------------------------------------

Sign-off's function groups on the grade (lock, design, bench, coverage,
mutants and faults; run 100mhz-function-3, with the parser mend and the new
cases) measured 100% of lines (1,185 of 1,185) and 100% of branches (501 of
501), with 38 points in code that constants switch off not counted, and
caught 30 of 30 mutants over all modules (two set aside by rule and redrawn)
and 19 of 20 in control logic (one proved equivalent, three set aside), with
the same survivor as run ci-11 before the mend. The draw reached the grade's new logic: the channel's select of a
bank and half (its bank compare inverted, caught by ``frequency``), the MBIST
address bit 10 that gives a half its phase (stuck at 1, and its compare stuck
at 0, both caught by ``crossings``), the March element count and the halves'
collars. Set aside by rule, without proof, as changing only a RAM's idle pins,
unused reads or scan mode: a clock gate's ``test_enable`` stuck at 1, a low
half's ``read_issued`` stuck at 1 (the capture register reloads the word it
holds), the accumulator's ``!result_index[0]`` stuck at 1, and two mutants of
a low half's ``bist_select | select_q`` enable term.

.. list-table::
   :header-rows: 1

   * - Survivor of popa_rcr_100mhz
     - Why no output changes
   * - ``dmrs_estimator`` ``stage0_valid`` never reset
     - As in the derivative: it loads the parser's slot-1 beat at every edge,
       which is low while the parser is in reset, and the core reset lasts at
       least two ``clk`` edges behind its synchronizer, so it clears before
       the reset ends. No test at the ports can tell it apart.

Sign-off draws its mutants over every module, so the grade's configuration
also plants five faults of its own in the new logic (``[[fault]]``, patches
in ``tests/faults/``). Each was caught in run 100mhz-faults and again in
ci-11:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First message
   * - A split bank's halves swapped (address bit 10 inverted in the
       channel's select)
     - ``traffic``
     - ``highest bank address written is 1995, not 1925``
   * - No word taken from the high halves in the channel's read merge
     - ``traffic``
     - ``output beat ... carrier 639 ... expected ...`` (the first tile
       whose words lie above 1,023)
   * - The MBIST ends after its first phase
     - ``mbist_fault``
     - ``stuck bit in bank 5: MBIST register 0000003, expected 0100003``
   * - The high halves marched in phase 0 (bit 10 of their BIST address not
       inverted)
     - ``mbist``
     - ``BIST access of phase 1 ... in the same cycle as a BIST access of the
       other phase``
   * - A bank's low and high fail flags swapped
     - ``mbist_fault``
     - ``stuck bit in bank 5: MBIST register 0000083, expected 0100003``

Equivalence and the RTL comparison
----------------------------------

Sign-off compares the final netlist with its references register by
register. In run release-5 (release 2.0), ``equiv`` proved all 5,526
registers, 47 outputs and 3,742 macro inputs of the final netlist equal to the
synthesized 2.0 RTL (``files.synth``), with the clocks, edges and resets of all
5,513 flops. ``rtl`` passed as well, with 477 of its 20,341 compare points (the
lanes' ``stage1_i`` registers) on 64 random runs of 20,000 cycles rather than a
proof. ``frozen`` held the final layout to release 1.1's final DEF in pins,
pin order, outline and ports, and ``gatesim`` ran every bench run on the
synthesized and the final netlist from three random start states and from
all ones.

In run signoff-4 of release-3 (release 1.1): ``equiv`` proved all 5,524 registers,
47 outputs and 3,742 macro inputs of the final netlist equal to the
synthesized 1.1 RTL (``files.synth``), which the layout is not rebuilt from.
``rtl`` compares the final netlist with the RTL itself. It passed, but it is
not a full proof: as its own note gives, 488 of its 20,335 compare points (the
lanes' ``stage1_i`` registers) rest on 64 random runs of 20,000 cycles rather
than a proof (490 in release 1.0). Both compare with ``scan_en`` at 0 and
leave the scan outputs out, so scan is covered by ``sim-scan`` alone.
``frozen`` held the final layout to release 1.0's: the same cells in the same
places, pins, pin order, outline, ports and TopMetal1.

Three own checks in each level's ``make signoff`` hold main to its latest
release, rebuilt from the release commit (``make base-2.1`` and ``make
base-460-1.1``, whose final DEFs must have the recorded checksums
``50e4a3e4...`` and ``cb4435e8...``). ``equivalence-2.1`` proves main's
synthesized ``popa_rcr`` netlist equal to release 2.1's; ``check-release-2.1``
holds main's final DEF to release 2.1's checksum and its GDS to release 2.1's
record by record; and ``compare-bench-2.1`` runs sign-off's bench alone
(``--only bench``) on release 2.1's sources and on this commit's, each in a
folder of its own, and requires the 12 logs to be equal line by line but for
the bench's ``$finish`` place, the wall time and the host figures
(``scripts/compare_bench_logs.py``). Both
benches run in the release's own configuration, with every case and check of
the body. ``equivalence-460-1.1``, ``check-release-460-1.1`` and
``compare-bench-460-1.1`` hold the derivative to Popa-RCR-460 1.1 in the same
way. The comparison of logs was seen to reject five faulty copies of the logs,
each with its own message (``make compare-bench-faults``: a figure moved by
one, a dropped verdict, a missing log, an empty log, a changed ``$finish``
time; runs bench-2.0-1 and hold-2.1-1). The DEF and GDS comparison, then
``check-release-460-1.0`` at commit fc4da2d, failed on a DEF and on a GDS with
one coordinate changed and on a missing DEF.

Releases 2.0 and Popa-RCR-460 1.0 were held in the same three ways until the
parser mend, which changes both netlists, layouts and bench logs. ``make
base-2.0`` and ``make DESIGN=popa_rcr_460 base-460-1.0`` still rebuild them
to their checksums, and no check compares main with them.

Netlist simulations
-------------------

``make sim-netlist`` runs four simulations of the final netlist with the
kit's cell models, without cell delays or timing checks (the simulator runs
with specify blocks off). Within ``make signoff`` they run on the netlist handed
over in the views (``popa_rcr.v`` of ``make views``) as it was written, with
supply pins and decap cells. Run alone, the target writes a netlist of its own
from the final database, without supply pins and physical cells. The kit's
models have no supply ports, so each run reads copies of them, made in its run
folder by ``scripts/supply_ports.py``, with the supply pins that the netlist
connects added as unused ports. Each check fails on its bad inputs
(``make sim-cases``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Seen to fail on
   * - ``sim-scan``
     - A pattern shifts through each of the 17 chains in exactly its length
       (16 of 340 or 341 flops, chain 16 of 62), with no unknown bit
     - a cut chain link, ``scan_en`` held low
   * - ``sim-xcheck``
     - No control output is unknown after both resets at their minimum
       length, over idle cycles and an IDCODE read
     - the table control's reset tied off, the TAP's reset tied off
   * - ``sim-mbist``
     - One parallel MBIST run from the TAP on all 13 macros passes, and a
       stuck bit in each macro in turn sets that macro's flag alone
     - a fail flag forced low or high, the request never raised
   * - ``sim-mbist-tag``
     - A clean run, then the request lowered and raised 1, 2, 3 and 4 times
       by DR scans with ``rst_n`` low and ``clk`` running, then a run with a
       stuck bit (banks 3, 6 and 9, the table). No scan after the first
       lowering and no poll before the controller's new done may read done,
       the new run must last a March run, and its flags must be exactly the
       stuck macro's
     - the request tied high, the tag stuck at 0, and the release 1.0
       netlist (``tag_2`` to ``tag_4`` fail, ``done reads 1 in scan 4 with
       rst_n low, register 0002``, run tag-netsim-1)

Layout checks
-------------

``make check-layout`` runs the project's own checks on the final database
(``scripts/checks.mk``). Each fails on a miss and on an input it cannot read,
and each was seen to fail on a damaged copy made by a generator in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - ``check-clock``
     - Insertion at most 3.0 ns to every flop and SRAM clock pin at the slow
       corner, skew within 0.6 ns
   * - ``check-decap``
     - At least 4% decap in every 100 x 100 um window that is at least half
       rows
   * - ``check-spares``
     - Every row site within 150 um of a whole spare group, every input of an
       unused spare tied to its group's tie cells or a supply, no spare on a
       chain or a port, and every spare named in ``SPARE_USED`` used
   * - ``check-supply``
     - Six TopMetal1 pins per rail at the north and south edges, nothing on
       TopMetal2, every signal pin on its side
   * - ``check-ir``
     - Static drop at most 1.6% per rail from the six pins at the activity of
       a parallel MBIST run, simulated on the final netlist from the request
       to done, with each macro costed at the mean of a write and a read
       every cycle. The workload's drop is sign-off's own ``ir`` check, and
       runs here only when ``WORKLOAD_ACTIVITY`` names a file.
   * - ``check-density``
     - Every density rule of the kit's deck on Activ, GatPoly, Metal1 to
       Metal5 and TopMetal1 run and passed on the filled GDS; TM2.c and
       TM2.d printed as the chip's
   * - ``check-supply-pins``
     - Every VDD and VSS pin shape of the final DEF equal to release 1.1's,
       where the chip's straps land
   * - ``check-lef`` (with the views)
     - The abstract's size, class, origin and every pin's direction, use and
       shapes equal to release 1.1's abstract
   * - ``layout-check``
     - The committed outline, placeable utilization 52%, halos, pin sides,
       macro orientation, chain count and length, routing layers (on the
       placed database, in CI)

A spare group is whole when it holds its two tie cells, a NAND, a NOR, an
inverter, a multiplexer, a flop with reset and a buffer, every cell is placed
and unused, and its outline is no larger on either side than twice the summed
width of its cells (60.5 um). The flow places a group in one row 30.24 um
long, and on the release 1.0 layout the legalizer spread no other group
beyond 45.4 um. A metal-only change names the spares that it connects in
``SPARE_USED``. A group that holds a named cell is reported as used and a
group over the size limit as split; neither is a miss by itself, and neither
counts toward the reach. Group 3 of release 1.0 is split: its logic cells
stand at x 55 to 75 um, y 831.6 um and its multiplexer, flop and buffer at
x 369 to 382 um, y 521.6 to 536.8 um. It never served a site of the reach
figure, whose far-corner measure puts its outline over 150 um from every
site, so the figure is 140.8 um with or without it, but release 1.0's count
of 103 whole groups was wrong by one. The check was seen to fail on an untied
spare, an unnamed spare with a loaded output, a spare tied by another group's
tie cell, a named spare that is not used, a name that is no spare, and a
group's buffer moved by 300 um (1,711 sites then beyond 150 um, run
spares-bad-1). Not tried: a
group without one of its cells, an unplaced spare, and a spare that drives a
scan pin or a port.

Release 1.1's metal-only checks (``check-base-layers`` and ``frozen``
against release 1.0) stay in its own commit, 76ced24, which ``make base-1.1``
builds; release 2.0 is a new layout and does not run them. Its ``frozen``
check holds the final DEF to release 1.1's final DEF in pins, pin order,
outline and ports. Sign-off's help does not say that its ``pins`` item covers
the supply pins, so ``check-supply-pins`` compares them, and ``check-lef``
compares the abstracts. ``check-supply-pins`` was seen to fail on a copy of release 1.1's
DEF with one VDD pin taken away and on one with a VSS pin lifted to TopMetal2
(``tests/cases/supply_pins.py``), and ``check-lef`` on a copy of release 1.1's
LEF with the ``clk`` pin moved by 1 um (run checks-bad-2).

``check-density`` was seen to fail on the GDS without its front-end fill
(AFil.g at 31.92%, run density-bad-1), and ``layout-check`` on the old
planned die given as the outline. ``check-ir`` was also seen to fail without
an activity file, on the MBIST
run's file read under a scope that it does not hold, and on the grid of run
clean-1 (2.19% and 2.33%, in the run record of grid-1 to grid-4).

Hand-off views
--------------

``make check-views`` compares the views of ``make views`` with the final
database and the port budgets, and ``make check-lef`` compares the abstract
with release 1.1's (size, class, origin, and every pin's direction, use and
shapes; antenna figures and obstructions are only counted). It fails on a miss, on a missing file and on a
line or value it cannot parse, and it was seen to fail on copies of the views
made by ``tests/cases/views_faults.py`` (run views-bad-1).

The derivative has no earlier release, so ``make DESIGN=popa_rcr_460
check-abstract`` holds its abstract to its own pin plan instead
(``scripts/check_abstract.py``): SIZE is the die of its flow settings, every
pin of ``flow/popa_rcr_460_pins.tsv`` stands on its layer, side and box, each
rail has six TopMetal1 taps through the north and south edges within half a
strap pitch of one sixth, one half and five sixths of the width, Metal1 to
TopMetal1 are obstructed over the core, and nothing is drawn on TopMetal2. It
does not check pin directions, which ``check-views`` compares with the
database. ``make check-abstract-faults`` writes 13 faulty abstracts with
``tests/cases/abstract_faults.py`` (a pin on the wrong side, layer or box, a
pin missing or added, a tap missing, moved or on TopMetal2, an obstruction on
TopMetal2, missing or partial, a wrong outline, an unparsed line) and requires
each, and a missing file, to fail with its own message. All 14 failed (run
abstract-bad-460-1).

- The LEF's SIZE is the die. Its pins are the database's block terminals, none
  missing on either side, with the same direction and use and the same shapes
  (layer and box of every shape, so the side too). VDD and VSS have six
  shapes each on TopMetal1, three on the north and three on the south edge,
  and nothing is drawn on TopMetal2.
- Each Liberty view (slow, typical, fast) holds every signal port of the
  database with its direction. The ingress (``in_*``), egress (``out_*``)
  and TAP ports have setup and hold arcs (inputs) or clock-to-output arcs
  (outputs) against their clock, and ``tdo`` and ``tdo_en`` leave on the
  falling edge of ``tck``. The model has no recovery or removal type, so the
  release of ``trst_n`` stands as a setup and hold arc on the rising edge of
  ``tck``, and is judged as one.

A budget B counts from the mean clock arrival L at the block's registers,
while a Liberty arc counts from the clock pin. With the period T, the setup
uncertainty U (0.35 ns) and the hold uncertainty H (0.05 ns), a chip that
keeps the budgets meets timing at a corner where every closure below is at
least zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
     - Closure
   * - Input, setup
     - L + B + setup <= T - U
     - T - U - B - setup - L
   * - Input, hold
     - L >= hold + H
     - L - hold - H
   * - Output, latest
     - out_max + U <= T + L - B
     - T + L - B - U - out_max
   * - Output, earliest
     - out_min >= L + H
     - out_min - L - H

The Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs only
bound L. ``make views`` therefore writes L of each clock and corner beside the
Liberty (``popa_rcr_<corner>_arrival.txt``), measured in the session that
writes the view, and the check judges the closures at that L and a clock slew
of zero. The arcs are read at every data
slew up to 0.35 ns and at the port's own capacitance plus the 30 fF load. Put
in with the bound that is worse for each inequality, the tree arcs give a
sufficient closure, which is reported beside it and not judged.

For ``tck`` the measured L lies 0.007 to 0.035 ns above the
``max_clock_tree_path`` arc at every corner (run tck-1). The session that
measures L has read ``constraints/func.sdc``, whose driving cell (a
``sg13g2_buf_8``) stays on the clock ports, so L holds the driving cell's
delay and the slower tree that its slew gives. The tree arcs start from an
ideal edge at the pin and are read at a slew of zero. With an ideal edge at
``tck`` the latest and earliest of the 60 registers equal the arcs to 0.01 ps
at every corner and the mean lies inside them. ``clk`` carries the same
offset (0.011 to 0.033 ns), which its wider tree hides. Release 1.1 keeps L
as measured, so its arrival files equal release 1.0's. Measured at an ideal
edge, the closures at the mean would fall by up to 0.061 ns (TAP hold at the
slow corner, 0.555 to 0.494 ns, and ingress hold at the fast corner, 0.170 to
0.159 ns) and every one would stay positive (run tck-1).

From release 2.0 the views measure L in a session of their own
(``flow/views_arrival.tcl``) that reads only the timing model's constraints,
with no driving cell, so L counts from an ideal edge at the pin as the tree
arcs do. The check now notes that ``tck``'s L lies 0.001 to 0.008 ns under the
falling-edge tree arcs of ``tdo`` and ``tdo_en``, because the mean is taken
over the 60 rising-edge registers as well, whose tree arcs hold it
(0.392 to 0.403 ns at the slow corner, for a mean of 0.398 ns). Worst closures
of release 2.0 in ns at the mean arrival, and by the tree arcs in
parentheses (run release-5):

.. list-table::
   :header-rows: 1

   * - Ports, check
     - Slow
     - Typical
     - Fast
   * - Ingress inputs, setup
     - 2.264 (2.117)
     - 4.001 (3.887)
     - 4.979 (4.893)
   * - Ingress inputs, hold
     - 0.507 (0.108)
     - 0.307 (0.064)
     - 0.173 (0.008)
   * - ``in_ready``, latest
     - 4.768 (4.377)
     - 5.591 (5.353)
     - 6.019 (5.859)
   * - ``in_ready``, earliest
     - 1.875 (1.736)
     - 1.057 (0.949)
     - 0.633 (0.552)
   * - ``out_ready``, setup
     - 3.071 (2.924)
     - 4.293 (4.179)
     - 4.986 (4.900)
   * - ``out_ready``, hold
     - 0.943 (0.544)
     - 0.524 (0.280)
     - 0.287 (0.122)
   * - Egress outputs, latest
     - 3.226 (2.834)
     - 4.420 (4.183)
     - 5.120 (4.960)
   * - Egress outputs, earliest
     - 0.565 (0.426)
     - 0.342 (0.234)
     - 0.198 (0.117)
   * - TAP inputs, setup
     - 47.158 (47.146)
     - 48.119 (48.110)
     - 48.672 (48.665)
   * - TAP inputs, hold
     - 0.745 (0.732)
     - 0.425 (0.413)
     - 0.254 (0.243)
   * - ``tdo``, ``tdo_en``, latest
     - 48.676 (48.683)
     - 49.057 (49.063)
     - 49.276 (49.276)
   * - ``tdo``, ``tdo_en``, earliest
     - 0.722 (0.704)
     - 0.422 (0.408)
     - 0.257 (0.248)

Release 1.1's worst closures in ns at the mean arrival, and by the tree arcs in
parentheses (run views-1, whose views release 1.1 kept):

.. list-table::
   :header-rows: 1

   * - Ports, check
     - Slow
     - Typical
     - Fast
   * - Ingress inputs, setup
     - 1.744 (1.584)
     - 3.731 (3.603)
     - 4.870 (4.772)
   * - Ingress inputs, hold
     - 0.515 (0.109)
     - 0.306 (0.032)
     - 0.170 (-0.019)
   * - ``in_ready``, latest
     - 5.330 (4.932)
     - 5.896 (5.628)
     - 6.198 (6.013)
   * - ``in_ready``, earliest
     - 1.213 (1.060)
     - 0.682 (0.560)
     - 0.423 (0.328)
   * - ``out_ready``, setup
     - 1.872 (1.711)
     - 3.517 (3.388)
     - 4.441 (4.342)
   * - ``out_ready``, hold
     - 1.058 (0.652)
     - 0.554 (0.281)
     - 0.285 (0.096)
   * - Egress outputs, latest
     - 3.898 (3.500)
     - 4.820 (4.553)
     - 5.344 (5.159)
   * - Egress outputs, earliest
     - 0.522 (0.369)
     - 0.329 (0.206)
     - 0.204 (0.110)
   * - TAP inputs, setup
     - 47.260 (47.287)
     - 48.165 (48.176)
     - 48.692 (48.695)
   * - TAP inputs, hold
     - 0.555 (0.473)
     - 0.310 (0.261)
     - 0.181 (0.152)
   * - ``tdo``, ``tdo_en``, latest
     - 49.105 (49.024)
     - 49.303 (49.258)
     - 49.415 (49.388)
   * - ``tdo``, ``tdo_en``, earliest
     - 0.451 (0.494)
     - 0.269 (0.286)
     - 0.167 (0.172)

The fast corner's ingress hold closes at the mean arrival (0.170 ns) but not
by the tree arcs alone (-0.019 ns), because their lower bound is the earliest
clock pin of the block rather than the mean.


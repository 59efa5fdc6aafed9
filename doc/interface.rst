Popa-RCR interface
==================

This is what is seen at the ports and registers of ``popa_rcr``, of its
one-lane derivative ``popa_rcr_460`` and of its 100 MHz speed grade
``popa_rcr_100mhz``, fully enough to verify each block from. All three have the
same ports and TAP instructions. What differs between ``popa_rcr`` and the
derivative is given in section Configurations, and what differs in the speed
grade in section Speed grade popa_rcr_100mhz. The arithmetic that gives the
output REs, the tile format and the table word are in the Popa-RCR
specification, sections Tile format, Carrier table and Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock, 85 MHz (100 MHz in ``popa_rcr_100mhz``)
   * - ``rst_n``
     - in
     - async
     - Core reset, low active
   * - ``in_valid``
     - in
     - ``clk``
     - Beat offered
   * - ``in_ready``
     - out
     - ``clk``
     - Beat accepted in a cycle where both are high
   * - ``in_start``
     - in
     - ``clk``
     - First beat of a tile or configuration packet
   * - ``in_type[1:0]``
     - in
     - ``clk``
     - 0 tile, 1 configuration, 2 and 3 discarded
   * - ``in_carrier[9:0]``
     - in
     - ``clk``
     - Carrier (section Configurations gives those processed)
   * - ``in_data[47:0]``
     - in
     - ``clk``
     - Two REs of 12-bit I and Q, or a configuration word
   * - ``out_valid``
     - out
     - ``clk``
     - Combined beat offered
   * - ``out_ready``
     - in
     - ``clk``
     - Beat taken in a cycle where both are high
   * - ``out_start``
     - out
     - ``clk``
     - First beat of a combined tile
   * - ``out_carrier[9:0]``
     - out
     - ``clk``
     - Carrier of the tile
   * - ``out_data[31:0]``
     - out
     - ``clk``
     - Two REs of 8-bit I and Q
   * - ``tck``
     - in
     -
     - Test clock, at most 10 MHz (20 MHz in scan shift). It may run slower
       or stop at either level
   * - ``tms``, ``tdi``
     - in
     - ``tck`` rising
     - IEEE 1149.1
   * - ``trst_n``
     - in
     - async
     - TAP reset, low active
   * - ``tdo``
     - out
     - ``tck`` falling
     - Test data out
   * - ``tdo_en``
     - out
     - ``tck`` falling
     - High in Shift-IR and Shift-DR
   * - ``scan_mode``
     - in
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - ``clk``, ``tck``
     - Scan shift enable
   * - ``scan_in[16:0]``
     - in
     - ``clk``, ``tck``
     - Chain inputs, chain 16 on ``tck``
   * - ``scan_out[16:0]``
     - out
     - ``clk``, ``tck``
     - Chain outputs

Both streams are valid/ready. A source may raise and lower ``in_valid`` in any
cycle and hold any data while it is low. ``out_valid`` and the beat it carries
stay unchanged until the beat is taken.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Seen at the ports
     - ``popa_rcr``
     - ``popa_rcr_460``
   * - Carriers whose tiles and configuration packets are processed
     - 0 to 639
     - 0 to 459
   * - Carriers discarded with ``bad_carrier``, no bank or table word written
     - 640 to 1023
     - 460 to 1023
   * - Data beats of a tile
     - Can be accepted in consecutive cycles
     - ``in_ready`` low in the cycle after every accepted data beat but beat 83
   * - Table clear after ``rst_n`` and after an MBIST run, ``in_ready`` low
     - 1,024 cycles
     - 512 cycles
   * - ``in_ready`` high after the rise of ``rst_n`` at the pin, in the cycle
       after the last clear write
     - About 1,028 cycles
     - About 516 cycles

The derivative has one lane, so it takes one data RE a cycle. Its pilot beats,
its first data beat after the gap and its configuration packets are accepted as
in ``popa_rcr``, and the data beats of a tile are accepted at most every other
cycle. The tile period, the gap and their limits are given in the Popa-RCR
specification, sections Configurations and Throughput. The minimum low time of
``rst_n`` and ``trst_n`` (4 periods of ``clk``) does not depend on the table and
is the same in both. The derivative's bench holds ``in_ready`` low through the
512 clear writes and requires it to rise within eight cycles after them. Of the TAP registers only IDCODE and the bank flags of
the MBIST register differ (section TAP registers).

TAP registers
-------------

The instruction register has 4 bits and captures ``0001``. Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - IDCODE
     - ``0001``
     - IDCODE
     - 32
   * - MBIST
     - ``1000``
     - MBIST
     - 16 (28 in ``popa_rcr_100mhz``)
   * - STATUS
     - ``1001``
     - STATUS
     - 8
   * - BYPASS
     - ``1111`` and every other code (``0000`` too)
     - BYPASS (captures 0)
     - 1

IDCODE reads ``0x30640001`` in release 2.0 of ``popa_rcr`` (version 3, part
number 0x0640, manufacturer field 0), ``0x20640001`` in release 1.1 (version 2)
and ``0x10640001`` in release 1.0 (version 1). ``popa_rcr_460`` reads
``0x10460001`` (version 1, part number 0x0460, manufacturer field 0). Its
version field equals that of release 1.0, so the parts are told apart by all
32 bits. The value is fixed in the delivered layout. The chip identifies itself
with its own TAP and reaches this one behind it.

MBIST register:

.. list-table::
   :header-rows: 1

   * - Bit
     - Capture
     - Update
   * - 0
     - Request as held in the TAP
     - Request (1 starts a run, 0 aborts a run in progress or clears done)
   * - 1
     - Done, for the current run tag
     - ignored
   * - 13:2
     - Fail flag of bank ``b`` at bit ``2 + b``, while bit 1 is captured high,
       else 0. ``popa_rcr_460`` has no banks 10 and 11, and bits 12 and 13
       read 0.
     - ignored
   * - 14
     - Fail flag of the carrier table, while bit 1 is captured high, else 0
     - ignored
   * - 15
     - 0
     - ignored

STATUS register (sticky flags, cleared by ``rst_n``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - ``bad_type``
   * - 1
     - ``bad_carrier``
   * - 2
     - ``cut_tile``
   * - 3
     - ``extra_beat``
   * - 4
     - ``unconfigured``
   * - 7:5
     - 0

Each flag reaches the TAP through its own synchronizer, so a flag set in
``clk`` cycle ``t`` is captured by a Capture-DR that follows ``t`` by more than
three ``tck`` periods.

A run of ``popa_rcr`` or ``popa_rcr_460`` passes when a capture reads bit 1
high and bits 14:2 low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration packet and a tile of the same carrier in progress
     - The packet cuts the tile. It is held until the cut tile has been
       completed with zeros and its word written back, and is then written.
       The next tile reads the new configuration.
   * - Configuration packet followed by a tile of the same carrier
     - The tile reads the new word.
   * - Two tiles of one carrier back to back
     - The second reads the first one's write-back, and its first bank read
       follows the first tile's last write-back.
   * - Bank read and write-back
     - Never in one cycle on one bank (even and odd slots).
   * - Table clear and traffic
     - ``in_ready`` is low from reset until the cycle after the last clear
       write, and from the end of an MBIST run until its clear is done.
       Nothing is accepted during a clear.
   * - MBIST request and traffic
     - The tile in progress, and every word of it, completes normally. A
       packet held by a cut of that tile is then processed as a new packet, as
       without a request (Popa-RCR specification, section Malformed input): a
       held tile is completed with its remaining beats, a held configuration
       packet writes the table and a held bad packet is discarded. The run
       starts after that. No beat of a later packet is accepted until the run
       and the table clear are done. The FIFO keeps draining.
   * - Egress backpressure
     - ``out_ready`` low at any beat: the FIFO fills, and ``in_ready`` falls
       before the next tile or on the next data word, never inside the gap.
       No RE is lost or repeated.
   * - ``rst_n`` alone in traffic
     - The tile in progress and the FIFO are lost. ``out_valid`` and
       ``in_ready`` fall at once. The table is cleared and must be configured
       again. An MBIST run in progress restarts.
   * - ``trst_n`` alone in traffic
     - Traffic continues. An MBIST run in progress is aborted, the macros
       return to function mode and the table is cleared.
   * - Both resets together
     - The outcomes of both, and the MBIST result is cleared.
   * - MBIST request raised again after a finished run
     - Done reads 0 until the new run has finished.
   * - MBIST request lowered and raised while ``rst_n`` is low
     - A new run starts after the core reset ends, however often the request
       was lowered, as long as ``clk`` runs while it is low.

Speed grade popa_rcr_100mhz
---------------------------

``popa_rcr_100mhz`` runs ``clk`` at 100 MHz (10.000 ns) and differs at its
ports and registers only in the length of the MBIST register and in its
IDCODE. Everything else in this interface is as given for ``popa_rcr``, with
its counts in cycles.

The MBIST register has 28 bits. It carries one fail flag for each of the 25
macros, and like every data register it is shifted with bit 0 nearest ``tdo``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Capture
     - Update
   * - 0
     - Request as held in the TAP
     - Request (1 starts a run, 0 aborts a run in progress or clears done)
   * - 1
     - Done, for the current run tag
     - ignored
   * - 13:2
     - Fail flag of the low macro (words 0 to 1023) of bank ``b`` at bit
       ``2 + b``, while bit 1 is captured high, else 0
     - ignored
   * - 14
     - Fail flag of the carrier table, while bit 1 is captured high, else 0
     - ignored
   * - 26:15
     - Fail flag of the high macro (words 1024 to 2047) of bank ``b`` at bit
       ``15 + b``, while bit 1 is captured high, else 0
     - ignored
   * - 27
     - 0
     - ignored

A run passes when a capture reads bit 1 high and bits 26:2 low. Bits 14:0
have the meaning that they have in ``popa_rcr``'s register, with the low macro
in the place of the bank.

IDCODE reads ``0x11640001`` (version 1, part number 0x1640, manufacturer
field 0). Its version field equals that of release 1.0 of ``popa_rcr`` and of
``popa_rcr_460``, so the parts are told apart by all 32 bits.

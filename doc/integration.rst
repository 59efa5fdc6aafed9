Popa-RCR integration notes
==========================

Popa-RCR is delivered as a hard macro for the baseband ASIC. It is dropped in
as delivered: its views are written from the final, filled database and no
step below asks the chip team to synthesize, place or route anything inside
it. Figures name the run that measured them (see runs/), and the views come
from ``make views`` of the same run. These notes describe ``popa_rcr``, whose
current release is 2.1. The one-lane derivative ``popa_rcr_460`` is a second
block, and section Derivative popa_rcr_460 gives what differs for it.

Revisions
---------

Release 2.1 is the current release. It is a new layout of release 2.0's RTL
with one mend of the ingress parser, on a new mask set: a packet held by a cut
is taken on the FIFO credit alone, also while an MBIST run is requested. The
layout was made anew from release 2.0's floorplan, pins and flow settings.
Release 2.1 keeps release 2.0's outline, signal pins, supply pins and port
budgets, and in every other case its function is release 2.0's, cycle for
cycle, so the chip drops it in where release 2.0 stood. The figures of these
notes for release 2.1 are those of run release-10, ``make signoff`` in a new
clone of ``4437a10``, the release's design commit. Its sign-off run wrote the level's
record (``--record``) and passed (``SIGNOFF PASS popa_rcr: 30 passed; not
applicable: rebuilt, levels, faults, record``). In shift mode its least slacks
are +19.213 ns setup and +0.071 ns hold. The own checks that followed (clock,
decap, spares, supply, supply pins, MBIST drop, density, views and LEF) and
all 20 netlist simulations passed. Run release-11, the same command in a new
clone of commit ``3ddd196`` with popa_rcr's sign-off run held to this record
(``--release``), signed off both levels and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (release-5)
     - Release 2.1 (release-10)
   * - IDCODE
     - ``0x30640001`` (version 3)
     - ``0x30640001`` (version 3), unchanged
   * - Tile cut by a new packet while an MBIST run is requested
     - Traffic and the run stop until the request is lowered or ``rst_n`` is
       asserted
     - The held packet is processed, and the run starts after it
   * - Power, full-load workload, typical corner
     - 20.867 mW
     - 20.571 mW
   * - Least slack, setup (slow) and hold (fast), function and MBIST modes
     - +0.638 ns, +0.058 ns
     - +0.456 ns, +0.063 ns
   * - LEF
     - 
     - Size, class and every pin's direction, use and shapes equal to release
       1.1's, as release 2.0's are (``check-lef``, release-10). Antenna
       figures and obstructions follow the new layout.
   * - Supply pins
     - 
     - The same six TopMetal1 pins per rail (``check-supply-pins``,
       release-10)
   * - Liberty views
     - 
     - The same pins and arcs; the values move with the new layout (table
       below)
   * - Netlist and GDS
     - 
     - New; scan patterns must be generated again
   * - Scan chains
     - 16 chains of 340 or 341 flops on ``clk`` (5,451 flops), chain 16 of
       62 on ``tck``
     - 16 chains of 340 or 341 flops on ``clk`` (5,451 flops, members and
       order from the new placement), chain 16 of 62 on ``tck``
   * - Spare cells
     - 116 groups, all whole, none used
     - 116 groups, all whole, none used (new map)

Releases 2.0 and 2.1 both read IDCODE ``0x30640001``, and no register of the
block tells them apart. On a release 2.0 part, a tile cut by a new packet
while an MBIST run is requested stops traffic and the run until the request
is lowered or ``rst_n`` is asserted. A host that may meet a version-3 part must
therefore raise the MBIST request only while its source is stopped between
packets, and keep the source stopped until done reads 1. A host that cannot
stop its source must lower the request when done has not read 1 within 25,000
``clk`` cycles (294 us at 85 MHz) of the Update-DR that raised it, and raise
it again with the source stopped. An idle block sets done at the 20,503rd
edge (section TAP and MBIST), and the margin covers the tile in progress and a
held packet. Egress backpressure delays the start of a run for as long as it
lasts, so the bound holds with ``out_ready`` high. Releases 1.0 and 1.1 open
the parser's slot for a held packet as release 2.0 does, and their MBIST
controller is release 2.0's, so the rule applies to their parts as well (read
from their RTL, not simulated).

Software tells the other revisions apart by IDCODE: version 1
(``0x10640001``) is release 1.0, version 2 (``0x20640001``) release 1.1 and
version 3 (``0x30640001``) release 2.0 or 2.1, each with part number
``0x0640`` and manufacturer field 0. Releases 1.1 and 2.0 behave alike at
every port, and release 2.1 differs from them only in the cut under an MBIST
request, so the host rule above and the one for release 1.0 parts in section
TAP and MBIST are all that software must know.

The Liberty views of release 2.1 have the same pins and arcs as release 1.1's
(``scripts/compare_liberty.py``, 603 arcs at each corner, none in one view
only), and so as release 2.0's. Release 2.0's views were not rebuilt in
release-10, so the change of each arc from release 2.0 was not measured. The
port budgets close on every arc at every corner (``check-views``,
release-10), with these least closures at the mean arrivals of each release's
views:

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 2.1 (release-10)
     - Release 2.0 (release-5)
   * - Egress latest, slow
     - 4.162 ns (``out_data[4]``)
     - 3.23 ns (``out_data[19]``)
   * - Egress setup, slow
     - 2.356 ns (``out_ready``)
     - 3.07 ns (``out_ready``)
   * - Ingress setup, slow
     - 1.759 ns (``in_carrier[9]``)
     - 2.26 ns (``in_carrier[7]``)
   * - Ingress hold, fast
     - 0.137 ns (``in_data[23]``)
     - 0.173 ns (``in_carrier[1]``)
   * - TAP input setup, slow (``tms``, ``tdi``, ``trst_n``)
     - 47.536 ns (``trst_n``)
     - 47.158 ns (``trst_n``)
   * - TAP input hold, fast
     - 0.138 ns (``trst_n``)
     - 0.254 ns (``trst_n``)
   * - TAP output latest, slow (``tdo``, ``tdo_en``)
     - 49.044 ns (``tdo``)
     - 48.676 ns (``tdo``)
   * - TAP output earliest, fast
     - 0.186 ns (``tdo_en``)
     - 0.257 ns (``tdo_en``)

Release 2.0 is a new layout of changed RTL, a new mask set, and drew 20.867 mW
on the full-load workload (release-5) against release 1.1's 26.075 mW (run
power-1). It keeps release 1.1's outline, signal pins, supply pins, port
budgets and function, cycle for cycle. Its RTL gates the registers that
release 1.1 clocked in every cycle but loaded in few (the implementation
notes' power plan): the read-data capture of every memory interface, the
accumulator's read pipeline, the MBIST collar registers, the channels'
read-data return and the parser's held beat and carrier, behind 35 new clock
gates. Its netlist has two more flops than release 1.1's (5,451 on the ``clk``
chains against 5,449), and its spare map has 116 groups against release 1.1's
103 (102 whole). Its Liberty views have release 1.1's pins and arcs, and their
values moved with the new placement (``scripts/compare_liberty.py`` on the two
views of each corner, the value at the smallest slew and load):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Change, slow
     - Change, typical
     - Change, fast
   * - ``clk`` to ``out_data`` (32 arcs)
     - -0.93 to +2.08 ns
     - -0.54 to +1.18 ns
     - -0.32 to +0.66 ns
   * - ``clk`` to ``out_valid``, ``out_start``, ``out_carrier``
     - -0.70 to +0.51 ns
     - -0.35 to +0.32 ns
     - -0.22 to +0.18 ns
   * - ``out_ready`` setup
     - -1.90 to -1.10 ns
     - -1.20 to -0.71 ns
     - -0.79 to -0.52 ns
   * - ``in_*`` setup
     - -0.95 to +0.74 ns
     - -0.53 to +0.43 ns
     - -0.26 to +0.30 ns
   * - ``in_*`` hold
     - -0.38 to +0.42 ns
     - -0.25 to +0.20 ns
     - -0.15 to +0.12 ns
   * - ``clk`` to ``in_ready``
     - +0.53 ns
     - +0.29 ns
     - +0.17 ns
   * - ``tck`` to ``tdo``, ``tdo_en``
     - +0.11 to +0.33 ns
     - +0.06 to +0.19 ns
     - +0.04 to +0.11 ns
   * - ``clk`` and ``tck`` clock tree paths
     - -0.03 to -0.01 ns
     - -0.03 to +0.02 ns
     - -0.02 to +0.02 ns

Release 1.1 is a metal-only change of release 1.0. It corrects the MBIST
result after a request that was lowered and raised while ``rst_n`` was low,
and raises the IDCODE version. Every mask below Metal1, the front-end fill,
the outline, the pins and TopMetal1 are those of release 1.0, so a chip that
has placed release 1.0 takes release 1.1 without a change at its pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - IDCODE
     - ``0x10640001`` (version 1)
     - ``0x20640001`` (version 2)
   * - MBIST request lowered and raised while ``rst_n`` is low
     - Reads as the earlier run when lowered an even number of times, so the
       host must not do it
     - Always starts a new run
   * - LEF
     - 
     - Identical to release 1.0's, byte for byte (runs revision-1 and release-3)
   * - Liberty views
     - 
     - The same arcs and pins, with values within 0.61 ps of release 1.0's
       (runs revision-1 and release-3)
   * - GDS below Metal1
     - 
     - Identical to release 1.0's, front-end fill included
       (``check-base-layers``, run release-3)
   * - Netlist
     - 
     - The same cells in the same places, with 11 pins moved to other nets
       (see the table below)
   * - Spare cells used
     - 
     - None

The change moves these pins. No cell was added, moved, resized or removed, and
the nets were routed again on Metal2 to Metal5. It moves the reset pins of two
synchronizers and no synchronizer's data input, and it uses no spare cell.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.0 net
     - Release 1.1 net
     - Purpose
   * - ``_057824_/A_N`` (``sg13g2_nand2b_1``)
     - ``_006049_`` (TAP reset and no request)
     - ``net4913`` (no request)
     - Done and the fail flags clear whenever the synchronized request is low
   * - ``RESET_B`` of ``u_mbist.u_sync_request.meta`` and ``.q``
     - ``net10874`` (core reset)
     - ``net1632`` (tie-high of ``mbist_done_tag``)
     - The request synchronizer runs while ``rst_n`` is low
   * - ``RESET_B`` of ``u_mbist.u_sync_tag.meta`` and ``.q``
     - ``net10945`` (core reset)
     - ``net1631`` (tie-high of ``mbist_done``)
     - The tag synchronizer runs while ``rst_n`` is low
   * - ``_048304_/A``, ``_080840_/B``, ``_084137_/A2``, ``_084137_/B1``
     - ``data_shift[29]``, ``[28]``, ``[29]``, ``[30]``
     - ``data_shift[30]``, ``[29]``, ``[28]``, ``[29]``
     - The capture gates of IDCODE bits 28 and 29 trade places
   * - ``D`` of ``u_tap.data_shift[28]`` and ``[29]``
     - ``_038631_`` and ``_038633_``
     - ``_038633_`` and ``_038631_``
     - IDCODE bit 28 captures 0 and bit 29 captures 1

Views
-----

``make views`` writes every view from the final, filled database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``popa_rcr.gds``
     - Final layout with fill on every layer but TopMetal2, top cell
       ``popa_rcr``
   * - ``popa_rcr.lef``
     - Abstract: outline, every pin shape, obstructions on Metal1 to TopMetal1
   * - ``popa_rcr_slow.lib``, ``popa_rcr_typ.lib``, ``popa_rcr_fast.lib``
     - Timing models (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V
       -40 C with the SRAMs at -55 C), each written with one corner loaded,
       in function mode (``scan_mode`` and ``scan_en`` at 0). Scan shift and
       capture are timed on the netlist with its SPEF and
       ``popa_rcr_shift.sdc``
   * - ``popa_rcr_slow_arrival.txt``, ``popa_rcr_typ_arrival.txt``,
       ``popa_rcr_fast_arrival.txt``
     - Mean arrival (ns) of ``clk`` and ``tck`` at the block's registers,
       from which the port budgets count, read at an ideal edge on the clock
       pin
   * - ``popa_rcr.v``
     - Final netlist with scan, supply pins and decap cells (no fill cells)
   * - ``popa_rcr_slow.spef``, ``popa_rcr_typ.spef``, ``popa_rcr_fast.spef``
     - Extracted parasitics of each corner
   * - ``popa_rcr_func.sdc``, ``popa_rcr_mbist.sdc``, ``popa_rcr_shift.sdc``
     - The block's constraints by mode, written back by the timer with every
       value resolved (the written reasons of the exceptions stand in the
       repository's constraints)
   * - ``popa_rcr_spares.txt``
     - Spare cells by group, with cell, location (um) and orientation

``make check-views`` holds the LEF to the database (size, and every pin in
name, direction, layer and shape) and the Liberty views to the port budgets:
with the mean arrivals above, every ingress, egress and TAP arc closes within
the period at each corner (``VIEWS LEF PASS`` and ``VIEWS LIB PASS: 152 ports
in 3 views`` in release-10). ``make check-lef`` holds the abstract's size,
class, origin and pins to release 1.1's abstract, which ``make base-1.1``
rebuilds with its views. The netlist simulations of the sign-off (scan shift,
reset, parallel MBIST and the run-tag cases) run on ``popa_rcr.v`` as it is
handed over (20 of 20 passed in release-10).

Outline and pins
----------------

The outline is 3,399.36 x 2,460.78 um (8.365 mm2), with the core inset by
2.40 um (west and east) and 3.78 um (south and north). The block draws
Metal1 to TopMetal1 and nothing on TopMetal2, and its LEF has obstructions
on Metal1 to TopMetal1 over the whole outline. Signal pins stand on the die
edge, 0.4 um deep. The LEF gives every shape.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``in_*`` (63)
     - west
     - Metal3
     - y 1,290.7 to 1,342.7
   * - ``clk``, ``rst_n``
     - west
     - Metal3
     - y 1,225.1 and 1,190.7
   * - ``out_*`` (45)
     - east
     - Metal3
     - y 41.6 to 2,417.1, beside the egress registers
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - south
     - Metal2
     - x 1,182.2 to 1,211.0
   * - ``scan_mode``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - Metal2
     - x 1,115.0 to 1,262.9
   * - ``VDD`` (6)
     - north and south
     - TopMetal1
     - 3 x 10 um, centred at x 560.0, 1,694.0 and 2,828.0
   * - ``VSS`` (6)
     - north and south
     - TopMetal1
     - 3 x 10 um, centred at x 578.9, 1,712.8 and 2,846.8

Supply
------

The chip's TopMetal2 straps drop onto the six TopMetal1 pins of each rail,
three on the north edge and three on the south edge. No other connection
feeds the block. The block's own static drop, from its pins to the worst cell
or macro pin, is given below. The specification allows 2% per rail at 1.25
times the workload's power at the cells, so the chip's grid may drop the rest
up to the pins.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - Block's own drop, VDD / VSS
     - Left to the chip at 1.25 times the power
     - Run
   * - Workload (every carrier active, combining repeats)
     - 20.571 mW
     - 0.339% / 0.372% (0.46% worst rail at 1.25 times)
     - 1.54%
     - release-10, sign-off
   * - Parallel MBIST of all 13 macros (test only)
     - 162.2 mW
     - 1.480% / 1.517% (1.850% / 1.896% at 1.25 times)
     - 0.10% at 1.25 times, 0.48% at the run's own power
     - release-10, ``check-ir``
   * - Release 2.0: workload, parallel MBIST
     - 20.867 mW, 162.5 mW
     - 0.40% worst rail; 1.48% / 1.52%
     - 
     - release-5

The parallel MBIST run is a test mode with every macro active. Its own drop
leaves the chip 0.48% of the 2% at the run's power, so the chip must hold the
block's pins within that while the run goes, or run it from the tester's
supply with that margin.

TopMetal2 belongs to the chip, which must draw its straps and its TopMetal2
fill over the block. The kit's rules are global to the die: TopMetal2 density
at least 25% (TM2.c) and at most 70% (TM2.d). The block holds its own layers
(Activ, GatPoly, Metal1 to Metal5 and TopMetal1) to the kit's density rules
with its own fill (``check-density``, 35 of 35 rules passed in release-10).

Clocks
------

``clk`` (85 MHz) enters on the west edge and ``tck`` (10 MHz in function,
asynchronous to ``clk``) on the south edge. The port budgets below count from
the mean arrival of each clock at the block's port registers, so the chip's
tree must clock the block's neighbours at that arrival. ``make views`` writes
these figures beside the Liberty views. They are read at an ideal edge on the
clock pin, with no driving cell, as the Liberty's tree arcs are. Release 1.1's
files carried the constraints' ``sg13g2_buf_8`` driver as well (run tck-1).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``, mean arrival at the port registers, release 2.1 (release-10)
     - 2.576 ns
     - 1.634 ns
     - 1.112 ns
   * - ``tck``, mean arrival at the TAP registers, release 2.1 (release-10)
     - 0.362 ns
     - 0.238 ns
     - 0.170 ns
   * - ``clk``, release 2.0 (release-5)
     - 2.665 ns
     - 1.691 ns
     - 1.155 ns
   * - ``tck``, release 2.0 (release-5)
     - 0.398 ns
     - 0.259 ns
     - 0.182 ns

In release-10 ``check-clock`` measured the ``clk`` insertion over every flop
and SRAM clock pin at the slow corner as 2.229 to 2.702 ns (skew 0.473 ns)
and ``tck``'s as 0.408 to 0.431 ns (skew 0.023 ns), within the 3.0 ns and
0.6 ns of the specification. Release 2.0 had 2.28 to 2.84 ns (skew 0.56 ns)
and 0.48 to 0.52 ns (release-5).

Port timing
-----------

Each input is driven by the equivalent of ``sg13g2_buf_4`` and each output
drives 30 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (most)
   * - ``in_*``
     - ``clk``
     - 4.7 ns
   * - ``out_*``
     - ``clk``
     - 5.3 ns
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - half the ``tck`` period
   * - ``tdo``, ``tdo_en``
     - ``tck``, falling edge
     - half the ``tck`` period, from the falling edge
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - ``clk``
     - half the shift period (25 ns at 20 MHz)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``tck``
     - half the shift period, ``scan_in[16]`` from the falling edge

The least input and output delay is 0 on every port. ``rst_n`` is asynchronous
and bounded by one ``clk`` period to its synchronizer. ``scan_mode`` is static
in every mode.

Resets
------

``rst_n`` and ``trst_n`` are asynchronous and low active. Each must be held low
for at least 4 periods of ``clk`` with ``clk`` running. At power-up both must
be asserted together with ``clk`` running, so that the MBIST result, which no
core reset clears, starts cleared. ``trst_n`` may be released before or after
``rst_n``. After ``rst_n`` rises the block clears its carrier table and raises
``in_ready`` 1,024 cycles after its release by the synchronizer (about 1,028
cycles after the pin). Every carrier must then be configured before its first
tile.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The interface
notes give every bit.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
     - Length
   * - IDCODE (after Test-Logic-Reset)
     - ``0001``
     - IDCODE
     - 32
   * - MBIST
     - ``1000``
     - MBIST control and result
     - 16
   * - STATUS
     - ``1001``
     - Sticky ingress flags
     - 8
   * - BYPASS
     - ``1111`` and every other code
     - BYPASS
     - 1

IDCODE reads ``0x30640001`` in releases 2.0 and 2.1 (version 3, part number
``0x0640``, manufacturer field 0), ``0x20640001`` in release 1.1 (version 2)
and ``0x10640001`` in release 1.0 (version 1). Software can therefore tell
release 1.0, release 1.1 and the version-3 releases apart, but not release
2.0 from release 2.1 (section Revisions). The value is fixed in the layout.
The block's TAP identifies the block, not the chip.
The chip puts its own TAP, with its own JEDEC IDCODE, at the device's JTAG
pins and reaches the block's TAP behind it, in series on its TDI-TDO path or
through its TAP selection, so that a read of the chip's IDCODE never sees the
block's. The chip's boundary-scan description lists the block's TAP with
this IDCODE. Nothing in the block changes for either.

An MBIST run tests all 13 macros in parallel with a March test:

1. Load instruction ``1000`` and shift a 1 into bit 0 of the MBIST register.
2. Capture the register until bit 1 (done) reads 1. In a block that is idle,
   done is set at the 20,503rd ``clk`` edge after the ``tck`` edge that ends
   the Update-DR of step 1, and ``in_ready`` rises again at the 21,530th
   (each one edge later when the first ``clk`` edge comes too close to the
   ``tck`` edge for the request synchronizer).
3. The run passed when bits 14:2 (the fail flags of banks 0 to 11 and the
   table) read 0.
4. Shift a 0 into bit 0 before the next run. This clears done. The table was
   cleared when the run ended, so every carrier must be configured again.

Traffic stops at the next tile boundary when a run starts, and starts again
after the table clear that ends it, whether or not the request is still high.
A packet held by a cut of the tile in progress is processed before the run
(the interface notes give the order). Parts of release 2.0 and earlier hang
in that case instead, and release 2.0 reads the same IDCODE, so every host
must keep to the rule for version-3 parts in section Revisions.
A request that is lowered and raised while ``rst_n`` is low starts a new run
after the release, as long as ``clk`` runs while the request is low. On
version 1 parts (release 1.0, IDCODE ``0x10640001``) the host must not lower
and raise the request while ``rst_n`` is low: the run tag is one bit there, so
a second request in that time reads as the earlier run, whose result would then
be returned.

Scan
----

Scan uses 17 chains: ``scan_in[i]`` to ``scan_out[i]`` with 340 or 341 flops
for ``i`` = 0 to 15 on ``clk`` (5,451 flops, release-10, as in release 2.0),
and chain 16 of 62 flops on ``tck``, whose first two flops (``tdo`` and
``tdo_en``) take the falling edge. The tester
holds ``scan_mode`` high for the whole test, which disables every memory and
passes both resets straight from their pins. ``rst_n`` and ``trst_n`` are held
high while the chains shift. Both clocks run at 20 MHz.

Release 2.1 is a new netlist with new chains: their members, order and split
between 340 and 341 flops follow the new placement, and the netlist names
them. The chip's test program must generate its scan patterns again from the
2.1 netlist (``popa_rcr.v`` of the views), as it had to for release 2.0. Every
clock gate takes ``scan_en`` as its test enable, so every gated register
shifts with the rest. No pattern set is delivered with the block, and none
was generated here.

Release 1.1 adds no flop and leaves the 17 chains, their order and their
lengths as they were. Two of its changes reach the test program: the four
flops of the request and tag synchronizers no longer reset from ``rst_n``
(their reset pins are tied high), and IDCODE bits 28 and 29 capture 0 and 1.
Patterns made for release 1.0 that pulse ``rst_n`` or capture the IDCODE
register must therefore be generated again from the 1.1 netlist. No pattern
set is delivered with the block, and none was generated here.

``scan_en`` high shifts and low captures. It may change up to 25 ns after a
``clk`` edge (half the period), and sign-off times shift, capture and the
scan-enable tree to every scan flop and clock gate at both corners under that
budget. Chain 16 takes ``scan_en`` as a crossing: ``tck`` must be held for a
whole period around each change of ``scan_en``.

Spare cells
-----------

Spare cells stand in 116 groups of nine cells in release 2.1: a two-input
NAND and NOR, two inverters, a two-input multiplexer, a flop with reset
(``sg13g2_dfrbpq_1``), a buffer and the group's own tie-high and tie-low
cells, which tie every input. No spare drives a load and none is on a scan
chain. The map is new with the new layout. All 116 groups are whole and none
is used, and every row site lies within 129.7 um of a whole group (the limit
is 150 um, sites sampled every 2 um, ``check-spares``, release-10; 131.3 um in
release 2.0). The grid is laid out for a reach of 135 um, so that a group
that gives a cell leaves its sites within reach of its neighbours.

A change that connects spares names them in ``SPARE_USED`` for
``check-spares`` and ``make views``. A group that gives a cell is no longer
whole, and the reach is then measured without it.

``popa_rcr_spares.txt`` gives one line for each spare: group, instance, cell,
location (um), orientation and state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``whole``
     - The cell's group is whole
   * - ``used``
     - The cell is named in ``SPARE_USED``, or the database shows it connected
   * - ``split``
     - The cell is unused, and its group is split
   * - ``partial``
     - The cell is unused, and its group holds a used cell or lacks a kind of
       cell

Decap
-----

Decap cells (``sg13g2_decap_4``, 32,035 cells, 14.10% of the free row area in
release 2.1) are placed before the clock tree and topped up after the global
route. The lowest of the 14,548 windows of 100 x 100 um (at 10 um steps) that
hold logic has 6.11% of its row area in decap, against at least 4%
(``check-decap``, release-10; 6.55% in release 2.0).

Derivative popa_rcr_460
-----------------------

``popa_rcr_460`` is a second hard macro beside ``popa_rcr``, built by the same
flow from the same units for a payload of up to 460 carriers with one lane.
Its ports, port names and widths, port budgets, clocks, modes, TAP
instructions and register layouts, pin sides and supply-tap scheme are those
of ``popa_rcr``, so the channelizer, the demapper and the chip's test program
see the same interfaces. The port timing, the resets and the spare-cell map
format of the sections above apply to it unchanged, as does the drop share of
section Supply.

.. list-table::
   :header-rows: 1

   * - Item
     - ``popa_rcr``, release 2.1
     - ``popa_rcr_460``, Popa-RCR-460 1.1
   * - Carriers
     - 0 to 639, 640 to 1023 discarded with ``bad_carrier``
     - 0 to 459, 460 to 1023 discarded with ``bad_carrier``
   * - Ingress data beats
     - One a cycle, tile period at most 100 cycles
     - At most every other cycle, tile period at most 184 cycles
   * - ``in_ready`` after ``rst_n`` rises at the pin
     - About 1,028 cycles
     - About 516 cycles (512-word table)
   * - Parallel MBIST
     - 13 macros
     - 11 macros, bits 12 and 13 of the MBIST register read 0
   * - IDCODE
     - ``0x30640001``
     - ``0x10460001``
   * - Outline
     - 3,399.36 x 2,460.78 um
     - 2,931.84 x 2,460.78 um
   * - Power on the full-load workload, limit
     - 22.0 mW
     - 19.0 mW

The interface notes give the acceptance of data beats and the MBIST register
bit by bit. On its bench the derivative takes 168 cycles a tile back to back
with a gap of 14 (release-11, as in release-7).

Revisions of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~~~~

Popa-RCR-460 1.1 is the derivative's current release. It is a new layout of
Popa-RCR-460 1.0's RTL with the parser mend of release 2.1, on a new mask set,
made from 1.0's floorplan, pins and flow settings. It keeps 1.0's outline,
signal pins, supply taps and port budgets, and in every other case its
function is 1.0's, cycle for cycle. Its layout is 460-full-9 (commit
``e93b2a7``, final DEF ``cb4435e8...``). Its figures in these notes are those
of run release-11, ``make signoff`` in a new clone of commit ``3ddd196``,
which rebuilt that layout to the same final DEF, and 1.0's those of run
release-7.

.. list-table::
   :header-rows: 1

   * - Item
     - Popa-RCR-460 1.0 (release-7)
     - Popa-RCR-460 1.1 (release-11)
   * - IDCODE
     - ``0x10460001`` (version 1)
     - ``0x10460001`` (version 1), unchanged
   * - Tile cut by a new packet while an MBIST run is requested
     - Traffic and the run stop until the request is lowered or ``rst_n`` is
       asserted
     - The held packet is processed, and the run starts after it
   * - Power, full-load workload, typical corner
     - 16.928 mW
     - 16.921 mW
   * - Least slack, setup (slow) and hold (fast), function and MBIST modes
     - +0.627 ns, +0.058 ns
     - +0.237 ns, +0.067 ns
   * - LEF
     - 
     - Outline, pins and supply taps held to the derivative's own plan
       (``check-abstract``, release-11), as 1.0's were. Antenna figures and
       obstructions follow the new layout.
   * - Liberty views
     - 
     - Every arc of the 152 signal ports within its budget (``check-views``,
       release-11); the values move with the new layout (section Views of
       popa_rcr_460)
   * - Netlist and GDS
     - 
     - New; scan patterns must be generated again
   * - Scan chains
     - 16 chains of 318 or 319 flops on ``clk`` (5,092 flops), chain 16 of 62
       on ``tck``
     - 16 chains of 318 or 319 flops on ``clk`` (5,092 flops, members and
       order from the new placement), chain 16 of 62 on ``tck``
   * - Spare cells
     - 114 groups, all whole, none used, every row site within 141.2 um
     - 120 groups, all whole, none used, every row site within 137.5 um
       (new map, with groups beside the placement regions)

Popa-RCR-460 1.0 and 1.1 both read IDCODE ``0x10460001``, and no register of
the block tells them apart. On a 1.0 part, a tile cut by a new packet while an
MBIST run is requested stops traffic and the run until the request is lowered
or ``rst_n`` is asserted. A host that may meet a part reading ``0x10460001``
must therefore keep to the rule of section Revisions: raise the MBIST request
only while the source is stopped between packets and keep it stopped until
done reads 1, or lower the request when done has not read 1 within 25,000
``clk`` cycles of the Update-DR that raised it and raise it again with the
source stopped. An idle derivative sets done at the same 20,503rd edge as
``popa_rcr``.

The sign-off run of release-11 (``signoff run signoff/popa_rcr_460.toml
--record``) signed the derivative off and wrote its record::

    PASS  faults       5 of 5 items passed, 116 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS popa_rcr_460: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check of the layout, timing, power, equivalence and bench passed, and
each of the five faults that sign-off plants in copies of the RTL was caught.
In shift mode the least slacks are +18.350 ns setup and +0.073 ns hold. Each
timing view is written in a session with that corner's libraries alone, from
the constraints without the ports' driving cells, so the fast view carries the
fast clock-to-output: ``out_valid`` at the smallest slew and load rises
1.491 ns fast, 2.195 ns typical and 3.452 ns slow after the rising edge of
``clk`` (release-11's views). 1.0's views were not rebuilt in release-11, so
their arcs were not compared with 1.1's one by one.

The derivative's own checks and all 18 netlist simulations that followed
passed, on the same layout and on the netlist of its views. They cover the
clock, decap, spares, supply, MBIST drop, density, views and abstract, and
they hold the build to Popa-RCR-460 1.1 as rebuilt from commit ``e93b2a7``.
The synthesized netlists are equivalent, the final DEFs are equal, the GDS
files are equal record by record but for time stamps (16,633,802 records),
and the bench's 12 logs are equal.

Views of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=popa_rcr_460 views`` writes the same views as ``popa_rcr``'s,
named after the derivative, into ``build/popa_rcr_460/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``popa_rcr_460.gds``
     - Final layout with fill on every layer but TopMetal2, top cell
       ``popa_rcr_460``
   * - ``popa_rcr_460.lef``
     - Abstract: outline, every pin shape, obstructions on Metal1 to
       TopMetal1 over the whole outline
   * - ``popa_rcr_460_slow.lib``, ``popa_rcr_460_typ.lib``,
       ``popa_rcr_460_fast.lib``
     - Timing models at popa_rcr's three corners, each written with one
       corner loaded, in function mode (``scan_mode`` and ``scan_en`` at 0).
       Scan shift and capture are timed on the netlist with its SPEF and
       ``popa_rcr_460_shift.sdc``
   * - ``popa_rcr_460_slow_arrival.txt``, ``popa_rcr_460_typ_arrival.txt``,
       ``popa_rcr_460_fast_arrival.txt``
     - Mean arrival (ns) of ``clk`` and ``tck`` at the block's registers,
       read at an ideal edge on the clock pin
   * - ``popa_rcr_460.v``
     - Final netlist with scan, supply pins and decap cells (no fill cells)
   * - ``popa_rcr_460_slow.spef``, ``popa_rcr_460_typ.spef``,
       ``popa_rcr_460_fast.spef``
     - Extracted parasitics of each corner
   * - ``popa_rcr_460_func.sdc``, ``popa_rcr_460_mbist.sdc``,
       ``popa_rcr_460_shift.sdc``
     - The block's constraints by mode, written back by the timer with every
       value resolved
   * - ``popa_rcr_460_spares.txt``
     - Spare cells by group: 120 groups, all whole, none used

``make DESIGN=popa_rcr_460 check-views`` holds the LEF to the database and
the Liberty views to the port budgets, as for ``popa_rcr``. In release-11 the
LEF's 154 pins equal the database's terminals, and every ingress, egress and
TAP arc of the 152 signal ports closes within the period at each corner. The
least closures, at the mean arrivals of each release's views, are:

.. list-table::
   :header-rows: 1

   * - Budget
     - Popa-RCR-460 1.1 (release-11)
     - Popa-RCR-460 1.0 (release-7)
   * - Egress latest, slow
     - 3.545 ns (``out_carrier[3]``)
     - 3.568 ns (``out_data[17]``)
   * - Egress setup, slow
     - 2.793 ns (``out_ready``)
     - 2.663 ns (``out_ready``)
   * - Ingress setup, slow
     - 1.408 ns (``in_carrier[6]``)
     - 2.256 ns (``in_valid``)
   * - Ingress hold, fast
     - 0.149 ns (``in_data[2]``)
     - 0.197 ns (``in_data[30]``)
   * - TAP input setup, slow (``tms``, ``tdi``, ``trst_n``)
     - 47.498 ns (``tms``)
     - 47.869 ns (``tms``)
   * - TAP input hold, fast
     - 0.165 ns (``trst_n``)
     - 0.219 ns (``trst_n``)
   * - TAP output latest, slow (``tdo``, ``tdo_en``)
     - 48.811 ns (``tdo``)
     - 48.784 ns (``tdo_en``)
   * - TAP output earliest, fast
     - 0.250 ns (``tdo_en``)
     - 0.255 ns (``tdo``)

The derivative has no earlier release for ``check-lef`` to compare with, so
``make DESIGN=popa_rcr_460 check-abstract`` holds its abstract to its own
plan instead. The LEF's SIZE must equal ``DIE_AREA`` of the derivative's
layout configuration, every pin of its pin list
(``flow/popa_rcr_460_pins.tsv``) must stand on the list's layer, edge and box,
each rail must have its six TopMetal1 taps, Metal1 to TopMetal1 must be
obstructed over the whole core, and nothing may be drawn on TopMetal2. The
check passed in release-11 (154 pins, 152 of them from the pin list), and it
failed on each of 14 faulty copies of an abstract (run abstract-bad-460-1).

Outline and pins of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 2,931.84 x 2,460.78 um (7.215 mm2), fixed at the RTL freeze,
with ``popa_rcr``'s core inset of 2.40 um (west and east) and 3.78 um (south
and north). The pins keep ``popa_rcr``'s sides, layers, order and pitch. The
west and east pins keep their heights, and the TAP and scan pins stand
470.40 um further west than in ``popa_rcr``, with channel 1. Signal pins stand
on the die edge, 0.72 um deep. The positions below are those of the
abstract, which ``check-abstract`` holds to the pin list (release-11).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``in_*`` (63)
     - west
     - Metal3
     - y 1,290.7 to 1,342.7
   * - ``clk``, ``rst_n``
     - west
     - Metal3
     - y 1,225.1 and 1,190.7
   * - ``out_*`` (45)
     - east
     - Metal3
     - y 41.6 to 2,417.1
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``
     - south
     - Metal2
     - x 711.8 to 740.6 (``tck`` at 716.6)
   * - ``scan_mode``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - south
     - Metal2
     - x 644.6 to 792.5
   * - ``VDD`` (6)
     - north and south
     - TopMetal1
     - 3 x 10 um, centred at x 484.35, 1,467.15 and 2,449.95
   * - ``VSS`` (6)
     - north and south
     - TopMetal1
     - 3 x 10 um, centred at x 503.25, 1,448.25 and 2,431.05

Supply of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps drop onto the six TopMetal1 taps of each rail,
which stand on the block's straps nearest one sixth, one half and five sixths
of the width, through the north and the south edge. No other connection
feeds the block, and TopMetal2 over it belongs to the chip as over
``popa_rcr``. The block's own static drop, from its taps to the worst cell or
macro pin, leaves the chip the rest of the specification's 2%.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - Block's own drop, VDD / VSS
     - Left to the chip at 1.25 times the power
     - Run
   * - Workload
     - 16.921 mW
     - 0.301% / 0.243% (0.38% worst rail, scaled to 1.25 times)
     - 1.62%
     - release-11, sign-off
   * - Parallel MBIST of all 11 macros (test only)
     - 134.1 mW
     - 1.004% / 0.899% (1.256% / 1.123% at 1.25 times)
     - 0.744% at 1.25 times, 0.996% at the run's own power
     - release-11, ``check-ir``
   * - Popa-RCR-460 1.0: workload, parallel MBIST
     - 16.928 mW, 133.4 mW
     - 0.316% / 0.252%; 1.004% / 0.897%
     - 
     - release-7

The block's own fill meets the kit's density rules. ``check-density`` passed
every one of its 35 block rules in release-11, and it leaves TopMetal2's
rules TM2.c and TM2.d to the chip, which owns that layer over the block.

Clocks of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge and ``tck`` on the south edge, as on
``popa_rcr``. The port budgets count from the mean arrival of each clock at
the block's registers, so the chip's tree must clock the derivative's
neighbours at these arrivals, which the views give beside the Liberty
(release-11, ideal edge at the clock pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.2 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``, mean arrival, Popa-RCR-460 1.1
     - 2.780 ns
     - 1.759 ns
     - 1.188 ns
   * - ``tck``, mean arrival, Popa-RCR-460 1.1
     - 0.237 ns
     - 0.154 ns
     - 0.108 ns
   * - ``clk``, Popa-RCR-460 1.0 (release-7)
     - 2.775 ns
     - 1.754 ns
     - 1.186 ns
   * - ``tck``, Popa-RCR-460 1.0 (release-7)
     - 0.240 ns
     - 0.155 ns
     - 0.109 ns

``clk`` arrives 0.204 ns later than in ``popa_rcr`` release 2.1 at the slow
corner (0.125 ns typical, 0.076 ns fast). ``tck`` arrives 0.12 ns earlier,
because the TAP stands at the south end of channel 1 beside the test pins,
held there by a placement region. The MBIST controller is held in the slot of
bank column 2 (implementation notes, Closure of popa_rcr_460). Over every flop
and SRAM clock pin the ``clk`` insertion at the slow corner is 2.384 to
2.930 ns (skew 0.545 ns) and ``tck``'s 0.290 to 0.328 ns (skew 0.038 ns),
within the 3.0 ns and 0.6 ns of the specification (``check-clock`` in
release-11, with the constraints' driving cell on the clock ports). In 1.0
they were 2.487 to 2.919 ns (skew 0.432 ns) and 0.281 to 0.331 ns (release-7).

TAP and MBIST of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP, its instructions and its register layouts are ``popa_rcr``'s. IDCODE
reads ``0x10460001``: version 1, part number ``0x0460`` and manufacturer field
0. The reset check of the netlist simulations of release-11 reads it after
reset and after an IR scan. Software tells ``popa_rcr`` and the derivative
apart by all 32 bits, but not Popa-RCR-460 1.0 from 1.1 (section Revisions of
popa_rcr_460). Version 1 of the derivative is not release 1.0 of ``popa_rcr``
(``0x10640001``), so software that decodes only the version field would take
the derivative for release 1.0. The host rule for release 1.0 parts in section
TAP and MBIST does not apply to the derivative, whose MBIST request and run
tag behave as in releases 2.0 and 2.1. The rule for a cut under an MBIST
request does. As for ``popa_rcr``, the chip's boundary-scan description lists
the block's TAP with this IDCODE, behind the chip's own TAP.

An MBIST run tests all 11 macros in parallel with the same March test:

1. Load instruction ``1000`` and shift a 1 into bit 0 of the MBIST register.
2. Capture the register until bit 1 (done) reads 1. In a block that is idle,
   done is set at the 20,503rd ``clk`` edge after the ``tck`` edge that ends
   the Update-DR of step 1, as on ``popa_rcr``, because the 2,048-word banks
   set the run's length. After the shorter clear of the 512-word table,
   ``in_ready`` rises again at the 21,018th edge. Both counts grow by one
   edge as on ``popa_rcr``. The netlist simulation of release-11, which polls
   the register, read done 21,140 cycles after the request.
3. The run passed when bits 14:2 read 0. Bits 11:2 are the fail flags of
   banks 0 to 9 and bit 14 that of the table. Bits 12 and 13 always read 0.
4. Shift a 0 into bit 0 before the next run. This clears done. The table was
   cleared when the run ended, so every carrier must be configured again.

Each of the 11 macros made faulty alone was reported alone, and the four
run-tag cases passed, in the netlist simulations of release-11. The parallel
run draws 134.1 mW (section Supply of popa_rcr_460).

Scan of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~

Scan uses 17 chains, as on ``popa_rcr``: ``scan_in[i]`` to ``scan_out[i]``
with 318 or 319 flops for ``i`` = 0 to 15 on ``clk`` (5,092 flops), and chain
16 of 62 flops on ``tck``, whose first two flops (``tdo`` and ``tdo_en``)
take the falling edge. The chains hold all 5,154 scan flops and no spare
flop. Their members and order follow the derivative's placement, so the
chip's test program must generate the derivative's patterns from
``popa_rcr_460.v`` of the views and cannot reuse ``popa_rcr``'s. The test
conditions (``scan_mode``, the resets, 20 MHz on both clocks and the
``scan_en`` timing) are those of section Scan. The netlist simulation of
release-11 shifted every chain of the views' netlist (375 shift cycles). No
pattern set is delivered with the block, and none was generated here.

Spare cells and decap of popa_rcr_460
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has 120 spare groups of ``popa_rcr``'s nine cells, all whole
and none used. Each group planned inside a placement region keeps its place
and has two more just outside the region's west and east sides, which 1.0's
grid of 114 groups did not have. ``check-spares`` measures from each row site
to the far corner of the nearest whole group, so that every cell of the group
is in reach. Of the 226,954 sites sampled every 2 um, the farthest lies
137.5 um away, against 150 um (``check-spares``, release-11). In 1.0 every
site lay within 141.2 um (release-7). The nearest cell of a whole group is
within 122.9 um of every site. Decap cells (39,406, 17.11% of the free row
area) leave the lowest of the 15,118 windows of logic at 7.40% decap, against
4% (``check-decap``, release-11; 7.23% in 1.0).

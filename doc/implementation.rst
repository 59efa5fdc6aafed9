Popa-RCR implementation plan
============================

The block is one flat macro of 3,399.36 x 2,460.78 um, fixed at the RTL freeze. Twelve soft-symbol banks and
the carrier table take 72% of the die, so the floorplan follows them: four
columns of three banks, two channels between facing pin edges, a west column
for the ingress and the signal processing, and an east band for the egress.
Figures below name the run that produced them (see runs/).

Size
----

Synthesis (netlist of run place-2) gives 51,100 cells and 5,511 registers at
the slow corner, against 32,000 cells in the first estimate. The DSP units
carry the difference, because the arithmetic of the specification needs 14
multipliers in the estimator and 7 in each lane to take two REs a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - First estimate
   * - DMRS estimator
     - 15,801
     - 1,010
     - 3,500
   * - Lanes (two)
     - 17,548
     - 512
     - 8,000
   * - Frequency loop
     - 7,214
     - 521
     - 5,000
   * - Accumulator, channels, FIFO
     - 4,848
     - 2,063
     - 5,000
   * - Bank interfaces (twelve)
     - 3,997
     - 1,032
     - 3,600
   * - Ingress parser
     - 737
     - 150
     - 1,500
   * - Carrier table control and interface
     - 429
     - 103
     - 1,100
   * - MBIST controller and TAP
     - 494
     - 118
     - 1,800

``LANES`` stays at 2. One lane saves about 8,800 cells but gives a tile period
of 168 cycles, which misses the 100-cycle limit. The planned size is therefore
51,000 cells at synthesis and about 66,000 placed (scan flops, clock tree,
hold cells, decap and spares), within the specification's limit of 1.5 times
64,000 at synthesis.

Floorplan
---------

The banks are placed rotated by 90 degrees, 626.7 um wide and 784.5 um tall,
so that every pin edge is a vertical edge facing a channel.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - West column
     - 472.9
     - Ingress pins, carrier table (336.5 um wide, pins east, south end),
       parser, table control, estimator, frequency loop, lanes
   * - Bank column 1
     - 646.7
     - Banks 0, 2, 4, pins east
   * - Channel 1
     - 138.6
     - Bank interfaces 0 to 5, accumulator, MBIST controller, TAP, scan
       and TAP pins at its south end
   * - Bank columns 2 and 3
     - 1,293.3
     - Banks 1, 3, 5 (pins west) and 6, 8, 10 (pins east), back to back
   * - Channel 2
     - 138.1
     - Bank interfaces 6 to 11, egress FIFO
   * - Bank column 4
     - 646.7
     - Banks 7, 9, 11, pins west
   * - East band
     - 63.1
     - Egress registers and pins

A bank column is the bank width plus a 10 um halo on each side. The two banks
of pair ``p`` (banks ``2p`` and ``2p+1``) face each other in row ``p mod 3``,
across channel 1 for ``p`` = 0 to 2 and across channel 2 for ``p`` = 3 to 5. Stacked banks are 15 um apart, and that
corridor is a hard placement blockage that carries wires only. A 20 um strip
beside every pin edge is limited to 50% density and holds the read-data
capture registers and the hold delay cells of the macro inputs.

The outline was derived from the synthesized netlist and fixed at the RTL
freeze. Its boxes are committed as numbers in the flow settings (``DIE_AREA``
0 0 3399.36 2460.78, ``CORE_AREA`` 2.40 3.78 3396.96 2457.00), the floorplan
script builds them as they stand, and the floorplan check fails on any other
outline. The derivation, with the figures of the frozen netlist (floorplan step
of run clean-1, the same in release-1):

1. The standard-cell area is taken with every flop at its scan twin
   (5,511 scan flops, 798,911 um2).
2. It is multiplied by the growth through placement and repair, 1.075, read
   from the first placed run, and divided by the placeable utilization, 52%,
   which gives the row area that the cells need (1,651,595 um2).
3. The core height is three bank heights (784.48 um), two corridors and two
   supply-bar zones of 34.02 um (32 um snapped to the row), 2,453.22 um. The
   width is that row area plus the 274,389 um2 that the table blocks, divided
   by the 2,385.18 um of rows, plus four bank columns of 646.70 um, which is
   3,394.56 um.
4. The core is inset by a 2 um margin snapped to the site (2.40 um) and the
   row (3.78 um), which gives the die of 3,399.36 x 2,460.78 um (aspect 1.38).

The floorplan step still prints the outline that the current netlist would
give, for comparison only.

The placed design of clean-1 measured 52.01% placeable utilization (858,084 um2
of cells over 1,649,760 um2 of rows, ``make layout-check``). Placeable utilization is the standard-cell area (fill, decap and taps
excluded) over the row area that the macros, their halos and the blockages
leave. Sign-off's own figure counts the macros over the whole core.

Pins
----

``clk`` and ``rst_n`` are within 40 um of the middle of the west edge, and the
ingress ports above them in the upper half. The egress ports are on the east
edge. The TAP and scan ports are on the south edge between the pin edges of
channel 1, below the MBIST controller and the TAP. Pins on the west and east
edges are on Metal3, those on the south edge on Metal2.
``scripts/check_floorplan.tcl`` and ``scripts/check_supply.tcl`` hold the
sides.

Signals cross the banks east-west on Metal5 and TopMetal1, which the banks
leave free: the lane results to channel 1, the write data and channel 2's
read data between the channels, and the egress words to channel 2 and the
east band. Each crossing has a register stage in the channel at its end.

Timing budgets
--------------

The SRAM read path binds. The macro's clock-to-data delay is 9.07 ns at the
slow corner, and with 0.35 ns of uncertainty, 5% derate and the capture flop's
setup, the capture register must sit within a few hundred um of the pins. The
bank clock pins arrive 0.30 to 0.36 ns before the flops (run full-1), which
adds the same to this path. The macro input hold times (about 1.05 ns slow and
0.41 ns fast) are closed with delay cells at the macro inputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Counted from
   * - Ingress (``in_*``)
     - 4.7 ns input and output delay
     - mean ``clk`` arrival at the registers
   * - Egress (``out_*``)
     - 5.3 ns input and output delay
     - mean ``clk`` arrival
   * - TAP (``tms``, ``tdi``, ``tdo``, ``tdo_en``)
     - 50 ns (half the TCK period)
     - rising ``tck`` (``tdo`` and ``tdo_en`` from the falling edge)
   * - Scan (``scan_*``)
     - 25 ns (half the shift period)
     - rising edge; ``scan_in[16]`` from the falling ``tck`` edge, because
       chain 16 starts with the falling-edge flops

Clock tree
----------

``clk`` enters at the middle of the west edge. A buffer at the pin drives a
trunk east along the pin's height, with one tap for each region (west column,
channel 1, channel 2, east band). Each tap drives a north-south spine for the
region's registers and a branch for its clock gates. The SRAM clock gates
stand beside their macros' clock pins, and the clock gates of the lanes and
the frequency loop are copied once per region, so that no gated tree crosses a
bank column. The tree builder makes the local trees under the spines with
clusters of at most 8 sinks, the kit's fanout limit. Early branches are padded
with ``sg13g2_buf_8`` to the latest register tree, and the SRAM branches to
0.35 ns before it.

On the extracted database of run full-1 the flops see 1.86 to 2.06 ns and the
SRAM clock pins 1.61 to 1.68 ns at the slow corner, so insertion is at most
2.06 ns (limit 3.0 ns) and the spread over every ``clk`` sink is 0.45 ns
(limit 0.6 ns). ``tck`` has its own tree from the south edge, with 0.03 ns of
skew over 62 sinks. ``scan_en`` has its own buffer tree. After the repair
that follows the tree, any of its drivers whose output slew is over 0.4 ns
takes a stronger cell, which keeps every ``SCE`` pin under 0.5 ns at the slow
corner.

Release 2.0 has 115 clock gates in the layout (70 in release 1.1). The
registers' trees are padded to 2.78 ns at the tree stage, and on the extracted
database of release-5 the ``clk`` insertion is 2.28 to 2.84 ns with 0.56 ns of
skew, the latest sinks behind the parser's carrier gate and the earliest the
SRAM clock pins, which lead by design.

Power grid
----------

Routing and the grid use Metal1 to TopMetal1, and nothing is drawn on
TopMetal2, which belongs to the chip. Each rail (``VDD``, ``VSS``) has six
pins on TopMetal1, three on the north edge and three on the south, at about
one sixth, one half and five sixths of the width, where the chip's TopMetal2
straps drop in. TopMetal1 straps 3 um wide run north-south over the whole
block at a pitch of 37.8 um, alternating between the rails. Along the north
and south edges a bar for each rail, under the pins, joins the pins to that
rail's straps, so no strap crosses the other rail's bar on its own layer.
Each bar is drawn on Metal5 and again on Metal3, 11.0 um wide, and the two
are joined by vias over their whole length. The second layer takes a third
off the drop of a parallel MBIST run (run grid-1). The bars fill the 32 um
zones without rows, and the south pins pass under them on Metal2. The banks' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run
east-west on the rotated banks and are reached from the straps by stacked
vias, with Metal5 only exactly over a macro pin. The rows' Metal1 rails reach
the straps the same way. ``check_power_grid`` runs on both rails at the
floorplan stage.

The static drop is limited to 2% per rail at 1.25 times the full-load power,
and drop is linear in current, so each rail is held to 1.6% at the workload's
own power. The same limit applies with the activity of a parallel MBIST run,
which accesses all 13 macros every cycle. The project's drop check takes
that activity from a netlist simulation of the run and costs every macro at
the mean of a write and a read in every cycle, because the power analysis
treats the write and read enables as independent and would cost the March
run about a fifth low.

Scan and test
-------------

Every flop is a scan flop. After the floorplan the flops are swapped for their
scan twins, and after the first global placement the chains are stitched by
location: 16 chains on ``clk`` of 340 or 341 flops (``scan_in[i]`` to
``scan_out[i]``) and chain 16 on ``tck`` of 62 flops, with its two
falling-edge flops first. No chain ends on a synchronizer's first stage. In
``scan_mode`` both asynchronous resets follow their pins and every memory
enable is held low. The clock gates take ``scan_en`` as their test enable.

Sign-off times shift and capture together at 20 MHz in its shift mode, which
holds ``scan_mode`` at 1 and leaves ``scan_en`` free, with its input delay on
``clk`` under the scan ports' budget of half the period. The layout flow times
``scan_en`` at the function period, which is tighter. The ``tck`` chain begins
with two falling-edge flops, so no half-period window around one ``tck`` edge
serves the whole chain, and ``scan_en`` reaches the ``tck`` registers as a
crossing bounded by one shift period (run capture-2 in runs/).

Decap and spare cells
---------------------

Decap cells (``sg13g2_decap_4``) go in so that every 100 x 100 um window of
logic holds at least 4% of its row area in decap. Before the clock tree, one
cell is placed and fixed in each 16 um stretch of every row (every 6 um beside
the SRAM pin edges), so that the tree's buffers, gates and pads and the
repairs cannot fill a window first. After the global route, every free gap of
a window still under 5% takes decap as well. In release 2.0's first layouts,
with all decap placed after the global route, the rows of channel 2 at the
clock trunk were full once the tree was built, and 30 windows there held 2.4%
(run layout records, full-6 and full-8).

Spare-cell groups (two-input NAND and NOR, two inverters, a two-input
multiplexer, a flop and a buffer, with their inputs tied) are placed on a grid
laid out for a reach of 135 um, so that every row site lies within 150 um of
a whole group with a margin for the legalizer. A grid point inside a
placement region keeps its group and gains two more just outside the region's
west and east sides at its height, because a full region pushes its own group
out to the next row and spreads it there. They are outside the scan chains.
The spare-cell map is a hand-off view.

Release 1.1 is a metal-only revision of release 1.0's final database. Its
scripts (the pin moves, the rerouting below TopMetal1 and the fill drawn again
only near changed metal) stay in its own commit, 76ced24, which ``make
base-1.1`` rebuilds, and release 2.0 is laid out anew from its RTL.

Fill
----

The flow's own fill script draws fill into the merged GDS on every layer but
TopMetal2, which belongs to the chip. Metal fill keeps 2 um from the block's
edge. Activ fill keeps off the device layers that each cell draws, each by
its own rule, and off the SRAM outlines, and keeps 1.2 um from the edge.
GatPoly fill is drawn only where no Activ fill stands, and on this layout none
fits, so GatPoly density (19.92% against at least 15%, run density-1) comes
from the cells and the SRAMs alone. The SRAMs cover 74% of the die at 33.1% Activ, so the halos, corridors
and supply-bar zones must carry more than half their area in Activ fill for
the die to reach the kit's 35%. Squares of 5 um go where two fit side by side,
then bars of 3.15 x 5 um, two of which fit into the 7.36 um that a halo leaves
between a bank and the rows, then small squares. This gives 35.67% of Activ
on the layout of run clean-3.

The own check ``make check-density`` (scripts/check_density.py) holds the
block's layers to the kit's density rules. It runs the kit's KLayout density
deck on the filled GDS and passes only when every rule on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1 passes, the global limits as well as those over
800 um windows, and when the deck has run each of them. TopMetal2 density is
the chip's. Its global minimum of 25% (TM2.c) cannot be met by a block that
draws no TopMetal2, so the check prints TM2.c and TM2.d without judging them.
On the layout of run clean-3 every judged rule passes, with Metal2 the closest
at 35.61% against 35% (run density-1).

Power
-----

Release 1.1 draws 26.075 mW on the full-load workload in func mode at the
typical corner (run power-1, sign-off's power check on the 1.1 layout). Its
per-instance figures, grouped by ``scripts/power_breakdown.py``, put 11.64 mW
in flops, 7.67 mW in the clock tree (buffers and balancing pads), 3.74 mW in
synthesized logic, 1.51 mW in repair buffers and 1.03 mW in the SRAMs.
Release 2.0 must draw at most 22.0 mW with the same ports, cycles and
function. Most of 1.1's flop power is clock-pin power of registers that are
clocked in every cycle but load new data in few of them. The plan gates
those registers, largest first. Savings are estimated from run power-1 as
the flops' power plus one ``sg13g2_buf_4`` leaf (3.7 uW) for every eight
flops taken off the free-running tree, less the fraction of cycles in which
the new gate is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 12 42

   * - #
     - Lever
     - 1.1 power
     - Saving
     - Cost and margin
   * - P1
     - Read-data capture registers of the 12 bank interfaces and the table
       interface (832 flops) clocked through a gate that opens when
       ``read_issued`` is set. The capture already loads only then, so the
       registers hold exactly what they held before.
     - 2.44 mW
     - about 2.5 mW
     - 13 clock gates beside their registers. Timing: the enable comes from a
       flop. The gate adds one stage to these registers' clock, which the
       tree builder balances.
   * - P2
     - Accumulator read pipeline (``stage_data``, ``stage_number``, 350
       flops): each stage clocked only when the word ahead of it is valid.
       A stage then holds its last valid word instead of an invalid one. A
       bank write and a FIFO write take a stage's word only when its valid
       bit is set, which an assertion holds.
     - 1.41 mW
     - about 1.1 mW
     - 5 clock gates. Bank writes and the FIFO are unchanged. ``access_data``
       still differs from 1.1 in cycles without a write, and a channel
       passes it to the macro's data input on a read, which the macro
       ignores. The first stage's enable is combinational from the lanes'
       ``result_valid``.
   * - P3
     - MBIST collar registers of the 13 memory interfaces (``active_q``,
       ``write_q``, ``address_q``, ``data_q``, ``compare_q``, ``expect_q``,
       207 flops, 16 in each bank interface and 15 in the table interface)
       clocked only while ``bist_select`` or its three delayed copies are
       set, the window in which the macro clock already runs for MBIST.
       ``bist_active`` is low in the window's last four cycles and
       ``bist_compare`` in its last two, so ``active_q`` and ``compare_q``
       hold 0 while the gate is closed, and the held address and data reach
       neither the macro (``A_BIST_EN`` low) nor the fail flag. A core reset
       in the window shortens it to three cycles after the reset, and the
       reset itself then holds the collar registers at 0. An assertion holds
       the idle bus and registers while the gate is closed.
     - 0.77 mW
     - about 0.85 mW
     - 13 clock gates. The select, clear and fail registers stay on the free
       clock, so the fail flags still clear whenever the request is low.
   * - P4
     - Read-data return registers of the two bank channels (128 flops)
       clocked in the cycle of a capture and the one after it, with one new
       flop a channel. The register loads zero in that second cycle, as it
       did before, and holds zero until the next capture, so it holds
       exactly what it held before.
     - 0.54 mW
     - about 0.4 mW
     - 2 clock gates and 2 flops.
   * - P5
     - Parser registers that load rarely: the held beat of a cut packet (60
       flops, loaded on a cut) and the carrier (10 flops, loaded at a new
       packet), each behind a gate on its existing load condition.
     - 0.258 mW
     - about 0.25 mW
     - 2 clock gates and a ``scan_en`` input on the parser. Both enables are
       combinational from the ingress ports (``in_valid``, ``in_start``), so
       their setup is judged at the first placement. The registers hold
       exactly what they held before.
   * - P6
     - Clock tree. Fewer free-running sinks need fewer leaf buffers, and the
       tree's balancing pads (448 ``sg13g2_buf_8``, 0.69 mW in 1.1) are
       placed only where a branch is early. The floorplan, with the ingress
       in the west, the egress in the east and the TAP and scan pins in the
       south, is 1.1's, and only the placement and the tree are made anew.
       If the gated branches become the latest, the free-running ones get
       more pads, which the estimate leaves out.
     - 7.67 mW
     - counted under P1 to P5, the rest judged at placement
     - Skew and insertion limits hold as in 1.1 (0.6 and 3.0 ns).
   * - P7
     - Repair buffers (8,316 ``rebuffer`` cells). The new placement is judged
       by their count and power at global route.
     - 1.51 mW
     - judged at placement
     - none planned
   * - P8
     - The last repeat's write-back into the bank, which no later read takes
       (the next tile's first repeat reads nothing), left out.
     - part of 1.03 mW (SRAMs) and of the channels
     - about 0.15 mW
     - Not taken. It changes what the banks hold, which release 2.0's
       same-function rule excludes, and P1 to P5 are estimated at 5.1 to
       5.5 mW against the 4.1 mW needed.

P1 to P5 were judged at placement with the flow's power estimate (``make
power-estimate``, the workload's activity on the placed netlist, clock nets
still ideal): 12.754 mW against 15.085 mW for release 1.0's placement (run
place-3). The estimate counts about half of a flop's clock-pin power, so it
ranks levers but reads low; on one routed layout it gave 18.606 mW where
sign-off's power check gave 20.920 mW, with every kind but the flops within
2.3% (run full-6).

Release 2.0 (release-5) draws 20.867 mW, 5.208 mW under release 1.1. By kind
(sign-off's per-instance power of runs power-1 and release-5):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Change (mW)
   * - Flops
     - 11.638
     - 7.417
     - -4.221
   * - Clock tree (buffers and pads)
     - 7.669
     - 6.396
     - -1.273
   * - Logic
     - 3.742
     - 3.673
     - -0.069
   * - Repair buffers (``rebuffer``)
     - 1.509
     - 1.702
     - +0.193
   * - SRAMs
     - 1.026
     - 1.017
     - -0.009
   * - Clock gates
     - 0.122
     - 0.205
     - +0.083
   * - Other repair, hold and port buffers, physical cells
     - 0.368
     - 0.459
     - +0.091
   * - Total
     - 26.075
     - 20.867
     - -5.208

The bank interfaces' flops fell from 3.229 to 0.395 mW, the accumulator's from
2.091 to 1.378 mW, the channels' from 0.893 to 0.550 mW and the parser's from
0.656 to 0.478 mW. The balancing pads rose from 448 (0.690 mW) to 755
(0.954 mW), because every new gated tree is padded up to the latest one.

Floorplan of popa_rcr_460
-------------------------

The derivative keeps popa_rcr's bank grid: the same rotated banks (626.7 um
wide, 784.48 um tall, pin edges vertical), four bank columns of 646.70 um and
three rows, so that each bank pair faces its channel across the same width.
Ten banks leave two slots of the grid empty, the middle row of columns 1 and 2.
Those slots and channel 1 between them form the logic region, 816.22 um tall,
at mid-height on the west edge. There is no west column.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - Bank column 1
     - 646.70
     - Banks 0 (south) and 2 (north), pins east. In the middle slot: a
       99.84 um strip with the ingress pins, the clock entry, the parser and
       the table control, the carrier table (191.34 um wide, pins east), and
       east of it the table interface, the estimator and the frequency loop
   * - Channel 1
     - 138.8
     - Bank interfaces 0 and 1 at its south end, 2 and 3 at its north end,
       the scan and TAP pins and the TAP at its south end
   * - Bank column 2
     - 646.70
     - Banks 1 (south) and 3 (north), pins west. In the middle slot: the
       lane, bank channel 1 and the MBIST controller
   * - Bank column 3
     - 646.70
     - Banks 4, 6, 8, pins east, back to back with column 2
   * - Channel 2
     - 138.3
     - Bank interfaces 4 to 9, bank channel 2, and most of the accumulator
       and the egress FIFO
   * - Bank column 4
     - 646.70
     - Banks 5, 7, 9, pins west
   * - East band
     - 63.2
     - Egress registers and pins, the rest of the egress FIFO and part of
       bank interface 5

Pair ``p`` is banks ``2p`` and ``2p+1``. Channel 1 serves pairs 0 (south row)
and 1 (north row), channel 2 serves pairs 2 to 4 in the south, middle and north
rows. The table stands in the slot of column 1, centred between banks 0 and 2,
and its 15 to 17 um gaps to them are corridors that carry wires only, as are
the 15 um corridors between stacked banks. A bank beside an empty slot keeps
half a corridor (8.44 um) free towards it, as the middle-row banks do with
their halo. The table's position in the slot puts the parser west of it, on
the narrow ingress interface, and the estimator east of it, so that the wide
buses between the estimator, the loop and the lane do not cross a macro.

The contents above are where the placer put each unit's registers (run
place-1). As in popa_rcr's layout, the accumulator went to channel 2, which
serves three of the five pairs. Left free, the TAP and the MBIST controller
went to the slot of column 2, the TAP about 0.9 mm north of the test pins.
Both are now held by placement regions (Closure of popa_rcr_460).

The outline follows from the banks and was derived from the first
synthesized netlist of the derivative (40,168 cells with the 11 macros,
floorplan step of run place-1):

1. The core height is popa_rcr's, three bank heights, two corridors and two
   supply-bar zones, 2,453.22 um.
2. The channels and the east band keep the widths that they have in
   popa_rcr's layout (138.6, 138.1 and 63.1 um), because a channel holds the
   interfaces of one bank pair in each row and those interfaces are the same
   units. With four bank columns that is 2,926.60 um, snapped up to the site,
   2,927.04 um of core.
3. The core is inset by popa_rcr's margin, which gives a die of
   2,931.84 x 2,460.78 um (7.215 mm2, aspect 1.19), 13.8% under popa_rcr's.
4. The rows outside the macros, their halos and the corridors cover
   1,672,900 um2. The standard cells with every flop at its scan twin (5,154
   scan flops) take 671,687 um2, and with popa_rcr's growth through placement
   and repair (1.075) the placeable utilization is 43.2%.

The placed design of run place-1 measured 43.86% (732,842 um2 of cells over
1,670,684 um2 of rows, ``make DESIGN=popa_rcr_460 layout-check``), which the
floorplan check holds to 43% within two points. The outline is fixed at the
derivative's RTL freeze.

The pins are popa_rcr's ports, sides, layers, order and pitch, placed by a
rule from popa_rcr's pin list (``flow/popa_rcr_460_pins.py``). West pins keep
their heights (``clk`` at 1,225.14 um, the ingress ports from 1,290.66 to
1,342.74 um), which lie in the logic region. East pins keep their heights on
the derivative's east edge. The TAP and scan pins move 470.40 um west with
channel 1, whose middle is at 718.47 um against 1,188.87 um in popa_rcr, and
stay between its pin edges.

The supply taps, straps and bars are popa_rcr's scheme on the narrower die:
six pins a rail on TopMetal1 at one sixth, one half and five sixths of the
width, north and south, and nothing on TopMetal2.

The clock trunk runs east from ``clk`` at mid-height and has one tap for each
logic region: the slot of column 1, channel 1, the slot of column 2, channel 2
and the east band. A register in an empty slot belongs to that slot's spine.

RTL freeze of popa_rcr_460
--------------------------

The derivative's RTL is frozen at commit 19b8302. Its first layouts (runs
place-1 and full-1 to full-3) called for no RTL change: setup at placement is
+0.63 ns, with the read-data capture at the bank pins binding as in
popa_rcr, and sign-off of full-3 measured +0.429 ns. The outline is derived
above from the netlist of that RTL, which is the frozen netlist, and is fixed
as:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,931.84 x 2,460.78 um, 7,214,613 um2 (aspect 1.19)
   * - Core
     - 2.40, 3.78 to 2,929.44, 2,457.00 um (2,927.04 x 2,453.22 um)
   * - Placeable utilization
     - 43.2% derived, 43.86% measured at placement (place-1)

Sign-off holds the die area by a goal in the derivative's limits.

The frozen netlist has 40,168 cells (``scripts/unit_cells.py``; sign-off's
own count is 40,157), 95.6% of the plan's estimate of 42,000, with 5,154
registers. By unit, against popa_rcr's netlist of the same commit:

.. list-table::
   :header-rows: 1

   * - Unit
     - popa_rcr_460
     - popa_rcr
   * - Estimator
     - 15,809
     - 15,995
   * - Lanes
     - 9,171
     - 17,544
   * - Frequency loop
     - 7,254
     - 7,374
   * - Accumulator
     - 3,843
     - 3,899
   * - Bank interfaces
     - 1,800
     - 2,182
   * - Bank channels
     - 906
     - 1,019
   * - Parser
     - 613
     - 588
   * - MBIST controller and TAP
     - 494
     - 506
   * - Table interface and control
     - 259
     - 255
   * - Top and reset synchronizer
     - 19
     - 19
   * - Total
     - 40,168
     - 49,381

One lane saves 8,373 cells against the plan's 8,800, and two bank interfaces
382 against its 670. The one lane is 353 cells larger than popa_rcr's lane 0,
because the serial lane keeps both the even and the odd result registers and
adds a parity stage.

Closure of popa_rcr_460
-----------------------

The derivative was closed from its first full pass (full-3) by changes to the
fill, the clock tree, the placement of the TAP and the MBIST controller, and
the ``scan_en`` distribution. Each is a setting of the derivative in
``flow/popa_rcr_460.mk`` or acts on a case that popa_rcr's layout does not
have, and popa_rcr's final DEF and GDS stayed release 2.0's until the
parser mend of release 2.1. The trials and their figures are in
runs/popa_rcr_460-layout-2.rst. The released layout is full-5, which repeats
trial-4 (the final DEFs are identical).

Fill
~~~~

In the 800 um window (400,800)-(1200,1600) over the logic region, the routed
wires cover 9.7% of Metal2, 11.6% of Metal3 and 9.5% of Metal5, and no bank's
metal lifts the window. Room for fill was not short (47.9% of Metal2 was
free), but short pin stubs cut it into one shape full of holes, and the
squares of 2.4 and 1 um, laid on one grid a shape, landed only where that grid
met a gap. With ``FILL_METAL_BARS``, set for the derivative only, a pass after
the squares cuts the remaining room across each layer's routing direction into
bars 1 to 5 um long, 0.5 um from wires and 0.6 um from other fill. On full-3's
layout the window rose from 20.69% to 29.38% on Metal2, 20.81% to 30.37% on
Metal3 and 24.62% to 33.55% on Metal5, against the kit's 25%, and every block
rule of the density check passed on full-4 as well.

Clock tree
~~~~~~~~~~

full-3 balanced its 128 trees with 980 ``sg13g2_buf_2`` pads. The target is
the latest register tree (2.668 ns), and the trees stand early for three
reasons:

- Position on the trunk. The trunk runs 2.9 mm east from ``clk`` on the west
  edge, so the gates of the slots and channel 1 receive the clock up to
  1.3 ns before those of the east band. Trees in the two slots and channel 1
  held 603 of the pads.
- Depth. A gated tree of two to twelve sinks has little or no tree below its
  gate, against about 1 ns below a gate of 40 sinks spread over the height
  of channel 2. 41 such trees held 449 pads, and the SRAM trees (the gate
  beside the two clock pins) belong to them.
- The latest tree sets the target for all. In full-3 one gated tree of the
  egress FIFO in the east band stood 0.15 ns after every other tree.

The pads draw little power: 0.357 mW of the clock tree's 5.474 mW in
signoff-460-1. The tree builder's buffers drew 4.896 mW, and 1,784 of its
2,353 buffers were leaves, with 2.9 sinks each on average, because the
derivative's registers stand farther apart than popa_rcr's and a cluster was
limited to 60 um.

Changes:

1. Shared pads at the trunk's taps (``CLOCK_BRANCH_PADS``). The earliness
   that every tree behind a tap's gate branch shares is padded once on that
   branch, and only the rest tree by tree.
2. Leaf clusters of 90 um (``CTS_CLUSTER_DIAMETER``). At 120 um (full-4) the
   leaf wires spread the latest trees, and the own check's skew rose to
   0.585 ns.
3. The ``tck`` tree: with the TAP beside its pin, the tree builder hung nine
   leaf buffers on the port, over the fanout limit of 8. Root buffers of equal
   depth now take them, split west to east.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3
     - full-5
   * - Pads (shared on branches)
     - 980 (0)
     - 620 (22)
   * - Tree builder's buffers, of which leaves
     - 2,353, 1,784
     - 1,999, 1,466
   * - Clock tree power (pads, buffers)
     - 0.357, 4.896 mW
     - 0.342, 4.771 mW
   * - Own check: insertion, skew (clk)
     - 2.298 to 2.837 ns, 0.540 ns
     - 2.487 to 2.919 ns, 0.432 ns
   * - ``tck`` insertion, skew
     - 0.683 ns mean (views)
     - 0.281 to 0.331 ns, 0.050 ns

The full-5 power figures are from the quick sign-off run of trial-4, whose
layout full-5 repeats. The pads left are mostly the depth of small trees
(269 pads on 38 trees of up to twelve sinks) and the channel-2 and east-band
trees, which the later target (2.797 ns) leaves early. Building the small
trees deeper would be padding by another name, so they stay padded.

TAP and MBIST controller
~~~~~~~~~~~~~~~~~~~~~~~~

Placement regions (``PLACEMENT_REGIONS``) hold the TAP's 62 registers in
649 to 788 um by 20 to 160 um, the south end of channel 1 beside the test pins,
and the MBIST controller's registers in 1,165 to 1,365 um by 1,042 to
1,242 um. The TAP's logic follows its registers. The MBIST controller's timed
paths are on ``clk`` to the 11 collars, whose registers lie in channel 1 (banks
0 to 3), channel 2 (banks 4 to 9) and beside the table in slot 1, between 326
and 2,205 um east and 403 and 1,882 um north. Its longest path to a collar is
shortest at the middle of that box, (1,265, 1,142) um, in the slot of column
2. The sum of its distances is the same anywhere between the two channels, and
its paths to the TAP's synchronizers cross clock domains and are not timed as
a period, so they do not move it. In full-5 the TAP's registers lie at a
median of (703, 129) um and the controller's at (1,176, 1,113) um.

The TAP's tree starts at the ``tck`` pin and is 0.05 ns wide (above). Its port
paths are given in the integration notes from the released views.

Setup margin and scan_en
~~~~~~~~~~~~~~~~~~~~~~~~

full-3's flow ECO had its worst setup at ``scan_en`` into the lane's clock gate
copy in slot 1 (SCE, +0.149 ns), while sign-off's worst in func and mbist was
+0.429 ns. The two time different modes. The flow's constraints time function
and shift together, with ``scan_en`` free and budgeted at half the function
period from the mean clock arrival, so a clock gate, which samples its test
enable on its early clock, has about 1.5 ns less than a register. Sign-off's
func and mbist modes hold ``scan_en`` at 0 by case analysis, and its shift mode
times it at 20 MHz. Both apply 5% OCV, and the flow's extraction scales one
nominal extraction by corner where sign-off extracts each corner. The locked
limits judge sign-off's modes, so the flow's figure is a margin of the flow.

The flow had built the ``scan_en`` tree from the weakest cells for over 5,000
sinks, 3.7 ns from the south pin to slot 1. With
``SCAN_ENABLE_GATE_BRANCH`` the 121 clock gates' test enables leave that tree
for a branch of their own: an ``sg13g2_buf_16`` at the pin and an
``sg13g2_buf_8`` at the middle of each region's gates. The worst ``scan_en``
path into a clock gate is now +0.751 ns at the function period (trial-4, at
bank 8's gate), above the flow's worst other path (+0.510 ns at a bank's
read-data capture).

Size of popa_rcr_100mhz
-----------------------

The grade's synthesized netlist (``make DESIGN=popa_rcr_100mhz synth``, RTL
of commit 83cdc6f, unchanged to 1ef2dce; counted in run ci-11) has 53,803
cells with its 25 macros and 6,853 registers, 96.1% of the plan's estimate of
about 56,000 and 48.0% of the limit of 112,000. By unit
(``scripts/unit_cells.py --top popa_rcr_100mhz --core u_core. --compare``),
against release 2.0's netlist rebuilt by ``make base-2.0`` (49,381 cells, its
13 macros among them):

.. list-table::
   :header-rows: 1

   * - Unit
     - popa_rcr_100mhz (registers)
     - Release 2.0
     - Change, cause
   * - Estimator
     - 16,514 (1,038)
     - 15,995
     - +519: the correlation as four products (``FOUR_PRODUCTS``) and the
       registered pilot squares (``POWER_STAGE``, 25 flops)
   * - Lanes 0 and 1
     - 9,518 (289), 9,383 (253)
     - 8,818, 8,726
     - +700 and +657: the local radix-4 gain (``LOCAL_GAIN``, 30 flops a
       lane) and stages 1 and 2 as four products
   * - Frequency loop
     - 6,552 (573)
     - 7,374
     - -822: the angle CORDIC at two chained additions a cycle instead of
       three (``ANGLE_PER_CYCLE``), with 52 flops of registered shifts
   * - Accumulator
     - 4,088 (1,747)
     - 3,899
     - +189: the ``out_ready`` hold multiplexers (``HOLD_MUX``)
   * - Parser
     - 734 (150)
     - 588
     - +146: the ``in_start`` hold multiplexers and the gap count
   * - Bank channels 1 to 3
     - 605, 605, 607 (164 each)
     - 508, 511, none
     - +798: a third channel, and each channel's select and read merge over
       eight halves instead of six banks
   * - Bank interfaces
     - 12 banks of two halves, 366 to 373 a bank (174 registers), 4,424 in
       all, the 24 macros among them
     - 2,182 (12 collars and macros)
     - +2,242: twelve more collars and macros, each collar with its capture
       register
   * - MBIST, TAP, table interface, table control, top
     - 246, 244, 189, 75, 19
     - 264, 242, 182, 73, 19
     - the phase bit and 25 flags, against fewer compare words
   * - Total
     - 53,803 (6,853)
     - 49,381
     - +4,422

The plan put about 4,500 cells on the twelve added collars and the read
multiplexers and 2,000 on pipeline stages. The collars, the read merges and
the third channel take 3,040, and the pipeline fixes 1,389 net of the loop's
822 saved; the two together come about 2,080 cells under the plan.

Floorplan of popa_rcr_100mhz
----------------------------

The speed grade builds each bank from two RM_IHPSG13_1P_1024x64_c2_bm_bist
macros (784.48 x 336.46 um, pins along a long edge, Metal4 supply pins running
across it). Two macros of a bank cannot share a rotated slot of popa_rcr's
grid, because the inner macro's pins would face the outer one's back, so the
24 bank macros stand upright in four columns of six rows. Rows 1 and 2, 3 and
4, 5 and 6 face each other across the east-west channels A, B and C, south to
north. The lower row of each pair is mirrored (MX) so that its pins face north.
A bank's low half stands south of its channel and its high half north of it,
in one column, so the channel holds the bank's two capture registers and its
share of the read merge between the two pin edges. Channel A serves banks 0 to
3, B banks 4 to 7 and C banks 8 to 11, and a pair's two banks stand in adjacent
columns (``SPLIT_BANK_SLOTS`` in ``flow/popa_rcr_100mhz.mk``).

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - West column
     - 510
     - The carrier table (R90, pins east) in the north-west corner, the
       ingress pins and the clock entry at mid-height, the parser, the
       estimator, the frequency loop and most of the lanes, the TAP and the
       MBIST controller at its south end beside the test pins
   * - Bank columns 1 to 4
     - 4 x 804.48
     - 24 bank macros in six rows, with channels A, B and C of 151 um
       between facing pin edges and corridors of 15 um between rows 2 and 3
       and rows 4 and 5
   * - East band
     - 80.40
     - The accumulator's output registers, the egress FIFO and the egress
       pins

``flow/bank_rows_floorplan.tcl`` derives the outline from the grid and stops
on any other committed outline (run place-5, netlist of 53,473 cells):

1. Six macro rows, three channels of 150 um pin edge to pin edge (both 10 um
   halos included) and two corridors of 15 um make 2,498.76 um, 2,502.36 um on
   the row grid.
2. The supply bars take a band of 34.02 um at the north and the south edge, so
   the core is 2,570.40 um tall, and the die 2,577.96 um with popa_rcr's
   margin.
3. The width is the west column, four bank columns of a macro and its two
   halos, and the east band: 510 + 4 x 804.48 + 80 = 3,807.92 um, 3,808.32 um on
   the site grid, and a die of 3,813.12 um.

The die is 3,813.12 x 2,577.96 um (9.830 mm2, aspect 1.48), 17.5% over
popa_rcr's. The rows outside the macros, their halos and the corridors cover
2,467,131 um2. The synthesized cells with their flops at their scan twins and
popa_rcr's growth through placement (1.075) put the placeable utilization at
39.3%. The placed design of run place-6 measured 40.32% (``make
DESIGN=popa_rcr_100mhz layout-check``), which the floorplan check holds to
40% within two points. The outline is fixed at the grade's RTL freeze.

The west column started at 480 um. Its strip beside the table, 133 um wide,
held the congestion peak of place-2 (1,422 global-route tracks over capacity),
and at 510 um the overflow fell to 81 tracks (place-3). The channels keep
150 um until a routed trial with its hold cells shows what they need; they are
27% to 33% full at placement.

The pins are popa_rcr's ports, sides and layers, placed from the list that
``flow/popa_rcr_100mhz_pins.py`` writes for this outline: ``clk`` and the
ingress ports at mid-height of the west edge, the egress ports on the east
edge, the TAP and scan ports at the south end of the west column. The supply
taps are popa_rcr's scheme, six a rail on TopMetal1 at one sixth, one half and
five sixths of the width, north and south.

Power grid of popa_rcr_100mhz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upright macros' Metal4 supply pins run north-south, so Metal5 straps run
east-west over each macro and join its pins by vias, and the TopMetal1 straps
above join the Metal5 ones. Most VDD! pins run the macro's full height, but some
are stubs within 38.8 um of the pin edge. The first grid (straps from 60 um
above the macro's south edge) left those stubs unjoined in the twelve R0
halves, and the MBIST drop of phase 1 read 2.47% on VDD (place-5). The VDD
straps now start 19.4 um above the south edge at a pitch of 59.53 um, so the
last one stands 19.4 um below the north edge and a VDD strap crosses the stubs
in either orientation. The VSS straps run halfway between.

The TopMetal1 straps carry the current of channel B from the bars at the north
and south edges, 1.29 mm, 5% further than in popa_rcr. With popa_rcr's 3 um
straps phase 0 read 1.656% on VSS at the die's centre (place-5). The grade's
straps are 4.5 um wide at popa_rcr's pitch of 37.8 um.

The MBIST drop is judged for each phase alone (``make DESIGN=popa_rcr_100mhz
check-ir-phases``), with that phase's 10,240 March cycles of activity from a
simulation of the placed netlist and only that phase's macros at their March
power. On run place-6 (placed, parasitics estimated from the placement):

.. list-table::
   :header-rows: 1

   * - Case
     - Power (typical)
     - VDD
     - VSS
   * - Phase 0, 12 low halves and the table
     - 149.2 mW
     - 1.220%
     - 1.441%
   * - Phase 1, 12 high halves
     - 139.0 mW
     - 1.218%
     - 1.461%
   * - All 25 macros at once (``check-ir-phases-fault``, must miss)
     - 270.0 mW
     - 2.005%
     - 2.502%

The limit is 1.6% a rail. The worst points are the accumulator's registers
in the east band (VDD) and bank 10's collar gate in channel C (VSS).

Timing of popa_rcr_100mhz at 10 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed database timed at 10 ns shows what misses: every path
with less than 1.764 ns of slack at 85 MHz. Of the 902 endpoints under 2.0 ns,
768 are bank read captures, which the two-macro banks remove (7.27 ns clock
to data against 8.99 ns). The rest is arithmetic depth, with under 0.02 ns of
wire on any of them:

.. list-table::
   :header-rows: 1

   * - Unit and path
     - Slack at 11.764 ns
     - At 10 ns
     - Cause
   * - Lanes, estimator's gain into stage 3
     - +0.843
     - -0.92
     - recoded gain operand and its select tree, ripple final add
   * - Lanes, stage 1 into stage 2
     - +1.159
     - -0.61
     - 21-bit pre-add, 21 x 12 product and 33-bit add
   * - Lanes, data into stage 1
     - +1.454
     - -0.31
     - pre-adds, 14 x 13 product and 27-bit add
   * - Estimator, pilots into the correlation sums
     - +1.284
     - -0.48
     - pre-adds, 11 x 12 products and 24-bit accumulation
   * - Estimator, rotation into the derotated pilots
     - +1.572
     - -0.19
     - two products and a 28-bit subtraction
   * - Frequency loop, NCO rotation
     - +1.189
     - -0.58
     - three chained 18-bit additions a cycle
   * - Frequency loop, angle (vectoring)
     - +1.191
     - -0.57
     - three chained 26-bit additions a cycle, each direction from a sign

Synthesized at 10 ns and placed in release 2.0's floorplan with its tree, the
RTL of release 2.0 still missed in the angle CORDIC (-0.608 ns), the gain
into lane stage 3 (-0.289 ns), lane stage 2 (-0.181 ns) and two port paths into
clock-gate enables (``in_start`` -0.281 ns, ``out_ready`` -0.189 ns). Each fix
stands behind a parameter whose default keeps popa_rcr and popa_rcr_460 as
released (their synthesized netlists are unchanged byte for byte), and its
cycle cost was set before it was made:

.. list-table::
   :header-rows: 1

   * - Parameter (grade's value)
     - Change
     - Gap / tile cycles
   * - ``LOCAL_GAIN`` (1)
     - Each lane holds the gain as five radix-4 digits (30 flops on the lane's
       clock), loaded in the gap while no RE is in stage 2
     - 0 / 0
   * - ``FOUR_PRODUCTS`` (1)
     - Lane stages 1 and 2 and the estimator's correlation as four products
       without pre-adds, the same exact sums
     - 0 / 0
   * - ``POWER_STAGE`` (1)
     - The pilot squares registered before the power sum (25 flops clocked on
       pilot beats alone)
     - 0 / 0
   * - ``ANGLE_PER_CYCLE`` (2)
     - Two vectoring iterations a cycle, the first in the start cycle, and
       each step's first shift registered ahead (52 flops)
     - +1 / +1 (two cycles, one of them spare in popa_rcr's schedule)
   * - ``HOLD_MUX`` (1)
     - ``in_start`` and ``out_ready`` reach hold multiplexers at the data
       pins instead of the clock-gate enables
     - 0 / 0
   * - ``PILOT_GAP`` (15)
     - The parser's exact gap count
     - the gap itself

The gap is exactly 15 cycles (14 fails the bench at the first data beat) and
the tile 98, against limits of 16 and 100. Every new stage is clocked only when
it holds a valid word.

Placed in the grade's floorplan (run place-6, slow corner, 5% OCV, 0.35 ns
uncertainty, scan flops and clock gates, ideal clocks), the worst setup slack in
sign-off's ``func`` and ``mbist`` constraints is -0.229 ns, a reset-recovery
path from ``u_reset_sync`` to bank 11's collar before the reset tree is
buffered. The worst function path is +0.249 ns (lane stage 1 into stage 2) and
the read captures +0.44 ns. The flow's own constraints, which also time
``scan_en`` at half the period and ``scan_mode`` at one period before their
trees are built, read -2.074 ns (``scan_en`` to bank 11's collar).

Clock tree of popa_rcr_100mhz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at mid-height of the west edge, which is channel B's height.
``flow/bank_rows_clock_trunk.tcl`` builds a trunk of ``sg13g2_buf_16`` east
along channel B on the upper layers, with a stage at the middle of the west
column, of each bank column and of the east band (640 to 800 um apart, about
0.19 ns a stage). Each stage feeds its column's taps, 18 segments in all: each
channel once a bank column, and the west column and the east band each in three
at the corridor heights. The feeds to channels A and C cross the macro rows on
Metal5 and TopMetal1. Each tap drives a spine for its segment's ungated flops,
a branch for the clock gates of more than 8 sinks and a branch for the smaller
gates and the macros' gates. The 25 macro clock gates stand beside their
macros' clock pins, and a unit's clock gate is copied once a segment that
holds its flops, so no gated tree crosses a macro row. The balancing is taken
first at each tap (``CLOCK_TAP_PADS``), then once a gate branch, and only the
rest tree by tree; the macro clock pins lead the flops by 0.35 ns.

The plan put the far tap at about 1.2 ns and the flops at 2.4 to 2.6 ns. The
trial tree on run place-6 (the same placement as grid-1) measured, with the
own check at the slow corner and parasitics estimated from the placement:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Trial tree on place-6
   * - ``clk`` insertion, 6,841 sinks
     - at most 3.0 ns
     - 2.215 to 2.657 ns (macro clock pins from 2.215 ns)
   * - ``clk`` skew
     - 0.6 ns
     - 0.442 ns
   * - ``tck``, 62 sinks
     - 3.0 and 0.6 ns
     - 0.314 to 0.345 ns
   * - Setup and hold after the tree, ``func``
     - at least 0
     - +0.172 ns and +0.139 ns

The tap arrivals run from 0.47 ns in the west to 1.38 ns in the east, because
each trunk stage costs 0.19 ns. The latest flops stand 0.34 ns under the limit.
The tree's own repair leaves slew over the library's limit on a few clock-gate
enables whose copies spread across the die (bank 10's collar gates and the
loop's gate, up to 3.9 ns against 2.51 ns), which the routed pass must mend.

The trial tree is ``make DESIGN=popa_rcr_100mhz layout-cts`` on the placed
database. Run 100mhz-repeat-1 rebuilt the placement and the tree at commit
722967e on a new machine and read the same insertion, skew, power and drop
figures to the last digit.

Power of popa_rcr_100mhz
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's estimate (``make DESIGN=popa_rcr_100mhz power-estimate
POWER_DB=.../4_cts.odb``) simulates the four-frame workload at 10 ns on the
netlist of the trial tree (402,479 cycles, 2,564 tiles, every output beat
compared) and times it with the grade's ``func`` constraints at the typical
corner, parasitics estimated from the placement. It gives 23.174 mW against
the plan's estimate of 23.8 mW and the goal of 25.9 mW (runs grid-1 and
100mhz-repeat-1). Grouped by ``scripts/power_breakdown.py``, against the
plan's parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Plan (mW)
     - Trial (mW)
   * - Flops, clock tree and clock gates
     - 16.5 scaled from release 2.0's 14.0, +0.3 for the twelve added
       collars, +0.4 for the longer tree: 17.2
     - 14.745: flops 5.654 (6,853), tree 8.748 (2,159 cells), gates 0.343
       (182)
   * - Data path: logic, macros, repair and port buffers, physical cells
     - 6.85, -0.25 for the 1024x64 accesses: 6.6
     - 8.43: logic 4.463, macros 1.132, repair buffers 2.729 (13,926, of
       which 12,100 rebuffers on long wires take 2.550), port buffers
       0.086, physical 0.020
   * - Total
     - 23.8
     - 23.174

The clocked part comes in 2.45 mW under the plan, on a trial tree that has no
routed clock wires yet. The data path is 1.83 mW over it, nearly all in the
rebuffers that repair timing strung on wires across the wider die; the routed
pass must win them back or keep the clocked part's margin. By unit, the
flops with the new registers of the pipeline fixes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power (mW)
     - Clock gates, power (mW)
   * - Lanes (two)
     - 542 (the local gain's 30 a lane new)
     - 1.523
     - 16, 0.048
   * - Accumulator, egress FIFO
     - 614, 1,133
     - 1.010, 0.367
     - 13 and 40, 0.110
   * - Estimator
     - 1,038 (the pilot squares' 25 new)
     - 0.618
     - 5, 0.008
   * - Frequency loop
     - 573 (the CORDIC's 52 registered shifts new)
     - 0.587
     - 3, 0.009
   * - Bank half interfaces (24)
     - 2,088
     - 0.528
     - 92, 0.142
   * - Bank channels (three)
     - 492
     - 0.490
     - 8, 0.016
   * - Parser
     - 150
     - 0.335
     - 2, 0.005
   * - MBIST, table control, table interface, TAP, reset synchronizer
     - 56, 16, 87, 62, 2
     - 0.196
     - 3, 0.005

The synthesized logic has flat names, so the breakdown counts it by kind only.
Each new stage is clocked only while it holds a valid word, through its unit's
existing gates. All flops draw 5.654 mW, against 5.637 mW for the netlist of
place-1 without the new registers (on its tree of cts-1).

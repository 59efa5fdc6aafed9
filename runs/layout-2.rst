place-3 and full-3 to full-11: the release 2.0 layouts
======================================================

Release 2.0's RTL (commit 2c61e8d, plan levers P1 to P5) was laid out by the
flow of commit 2040c0c onwards, in release 1.1's outline with every signal pin
placed from the list taken from release 1.1's final DEF. Each run is a whole
``make layout-eco`` (synthesis to the filled GDS and the hold and drive ECO),
which takes 7 to 8 minutes on 8 threads. Sign-off figures come from
``signoff run --only`` on the run's final layout. full-7 to full-11 ran in a
second clone of the repository with its own build folder, so that the checks
of full-6 could go on beside them.

place-3
-------

The first placement of the new RTL. ``pins: 152 ports placed from the pin
list``, and the IO placer left them where they were. With ideal clocks the
gate enables that the review asked about (case 19) have ample setup: 5.09 ns
at the parser's held-beat gate, 5.10 ns at its carrier gate and 9.31 ns at the
accumulator's first stage gate, slow corner. Worst slack 0.46 ns.

The flow's power estimate (``make power-estimate``) judged the levers here,
with the workload's activity on the placed netlist and the clock nets still
ideal. Against release 1.0's placed database it gives:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 1.0 placed
     - 2.0 placed (place-3)
   * - flops
     - 7.613
     - 5.027
   * - bank interfaces' flops
     - 1.999
     - 0.235
   * - accumulator's flops
     - 1.467
     - 0.976
   * - repair buffers
     - 1.624
     - 1.875
   * - total without the tree
     - 15.085
     - 12.754

The estimate counts about half of a flop's clock-pin power against sign-off
(see the comparison below), so the levers' saving at sign-off is larger than
the 2.6 mW that it shows here.

full-3
------

The first routed layout: power 20.908 mW (sign-off's power check, against
26.075 mW for release 1.1 and the specification's 22.0 mW). The final check
missed decap in 2 of 3,715 windows, the lowest 2.56% at (3300, 1180) um,
beside the east trunk tap, where the clock buffers and pads fill the rows so
that one decap cell in each 16 um stretch does not fit.

full-4
------

Three changes: windows still under 4.5% after the pitched decap pass take a
decap cell in every free gap of their bins (90 bins, 786 cells), drivers in
the ``scan_en`` tree over 0.4 ns of output slew take a stronger cell after the
tree's repair (19 cells, the worst driver slew from 1.02 to 0.40 ns, the worst
``SCE`` pin from 1.25 ns on full-3), and the ECO repairs hold to 0.065 ns.
Decap passed (lowest 4.43%). Sign-off passed every timing, power and layout
group that it ran but ``electrical``: two slew misses (``_061098_/Y``, an
``sg13g2_a22oi_1`` at 2.62 ns against 2.507 ns, driving a 283 um wire) and
three load misses (``rebuffer5179/X`` 377.7 fF and ``output3430/X`` 315.5 fF
against 300 fF), each a weak driver of a long route that the repair at global
routing had not seen.

full-5 (rejected)
-----------------

The ECO also upsized every signal driver over 1.2 ns of output slew. It
resized 115 cells in its first round, and setup fell to -2.966 ns at
``u_accumulator.access_data[14]``. A stronger cell loads its own driver more,
and the legalizer moves resized cells, so a blanket threshold far inside the
limits does harm. The threshold went to 2.0 ns, with a buffer
(``sg13g2_buf_4``) where the library has no stronger cell.

full-6
------

The ECO found 5 drivers over 2.0 ns: three upsized (``output3430``,
``rebuffer5179``, ``rebuffer5837``) and two buffered (``_061098_``,
``_060692_``). Sign-off (``--only`` every layout, timing and power group,
``build/signoff/full-6``) passed all 16 groups it ran; its ``goals`` item
failed only on the bench figures, which that run did not measure.

::

    PASS  electrical   28 of 28 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        63 of 63 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=20.92 setup_slack_ns=0.43023 hold_slack_ns=0.054178

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-3)
     - full-6
   * - Power, full-load workload (mW)
     - 26.075
     - 20.920
   * - Setup, func and mbist, slow (ns)
     - +0.264
     - +0.430
   * - Hold, every mode, fast (ns)
     - +0.042
     - +0.054
   * - Scan shift setup, slow (ns)
     - +19.405
     - +18.268
   * - Static drop, workload
     - 0.48%
     - 0.42%
   * - ``clk`` insertion, slow (ns)
     - 2.372 to 2.823
     - 2.324 to 2.847
   * - ``clk`` skew (ns)
     - 0.451
     - 0.523
   * - Lowest decap window
     - 4.50%
     - 4.43%
   * - Spare reach (um)
     - 140.8
     - 143.5
   * - Balancing pads (count, mW)
     - 448, 0.690
     - 743, 0.955

The power breakdown of full-6 against release 1.1 (``power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 1.1
     - full-6
   * - flops
     - 11.638
     - 7.424
   * - clock tree (buffers and pads)
     - 7.669
     - 6.413
   * - logic
     - 3.742
     - 3.726
   * - repair buffers
     - 1.509
     - 1.742
   * - SRAMs
     - 1.026
     - 1.017
   * - clock gates
     - 0.122
     - 0.205
   * - other repair, hold, port buffers, physical
     - 0.368
     - 0.393
   * - total
     - 26.075
     - 20.920

The latest clock tree is now the parser's carrier gate (2.847 ns), within
0.06 ns of the bank interfaces' capture gates and the egress FIFO's word
gates. Every gated tree in the west and the channels is padded up to the
latest ones in the east, whose gates see the clock at about 1.7 ns through the
trunk and the region's gate branch, so the new gated trees brought 295 more
pads than release 1.1 had.

The flow's power estimate of full-6's final layout, with its extracted
parasitics (``make power-estimate POWER_DB=... POWER_SPEF=...``), against
sign-off's power check of the same layout:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Sign-off
     - Estimate
   * - flops
     - 7.424
     - 4.927
   * - clock tree
     - 6.413
     - 6.559
   * - logic
     - 3.726
     - 3.733
   * - repair buffers
     - 1.742
     - 1.775
   * - SRAMs
     - 1.017
     - 1.017
   * - total
     - 20.920
     - 18.606

Every kind agrees within 2.3% but the flops, whose clock-pin internal power the
estimate counts at about half of sign-off's, as on release 1.1's layout (22.133
against 26.075 mW). The estimate therefore ranks levers correctly but reads
low by the flops' share.

full-7
------

The spare grid laid out for a reach of 135 um: 116 groups, and the farthest
row site 125.6 um from a whole group (143.5 um with 103 groups on full-6).
Sign-off's ``--only`` groups passed as on full-6.

full-6's own checks
-------------------

``make check-layout`` and ``make sim-netlist`` on full-6's views: supply pins
equal to release 1.1's, the parallel MBIST drop and the density of the
block's layers (35 of 35) passed, and so did all 20 netlist simulations (17
chains through, the reset check with IDCODE ``0x30640001``, the clean and 13
faulty MBIST runs and the four run-tag cases). ``check-decap``, whose windows
move in 10 um steps where the flow's own final check moves in 20 um, missed 30
windows, the worst 2.37% at (2572, 1188) um, in channel 2 at the clock trunk.
That window's rows were full: 5,388 um2 of flops (bank interfaces 8 and 9, the
channels and the accumulator), 1,035 um2 of tree buffers, 782 um2 of balancing
pads, 459 um2 of hold buffers and 72 um2 of fill.

full-8 to full-10
-----------------

full-8 took the late decap top-up to the check's windows (10 um steps) with a
point of margin. It added 1,737 cells, but the rows at the trunk held no free
gap, and ``check-decap`` still missed 4 windows (worst 2.43%). full-9 kept an
80 um square at each trunk tap free of logic (a partial blockage): the tree's
buffers were pushed out of it, the register trees' target rose from 2.78 to
3.00 ns (1,040 pads), and the crowding moved to the square's edge (24 windows
under 4%). full-10 held a 240 um band along the trunk to 40% density in global
placement only, and the registers moved away from the trunk, so the target rose
to 3.18 ns with 1,285 pads. It was stopped at its fill, and both ideas were
dropped.

full-11
-------

The pitched decap pass moved ahead of the clock tree, its cells fixed, so that
the tree and the repairs are legalized around them. 32,440 decap cells went in
before the tree, and after the global route no window was under 5%. The tree
kept its target (2.783 ns, 755 pads). ``check-decap`` passed with the lowest
window at 6.55% (3292, 1158 um), ``check-spares`` with 116 whole groups and the
farthest site 131.3 um away, and ``check-clock`` with ``clk`` insertion 2.281
to 2.843 ns and skew 0.562 ns (limits 3.0 and 0.6 ns). The ECO upsized one
driver (``rebuffer5175``) and ended with hold at 0.070 ns and setup at
0.611 ns in its own timing.

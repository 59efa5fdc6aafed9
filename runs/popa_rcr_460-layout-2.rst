popa_rcr_460 closure: trial-1 to trial-5, full-4 and full-5
===========================================================

These runs closed the derivative from full-3 (runs/popa_rcr_460-layout-1.rst).
Each trial ran the whole layout (``make DESIGN=popa_rcr_460
LAYOUT_NAME=trial-N layout-eco``, 8 threads) in a folder of its own, and was
judged by the own checks and a quick sign-off run (``--only
slack,clocks,electrical,power`` on a copy of the configuration pointing at the
trial's DEF and GDS). full-4 and full-5 ran in the derivative's own folder.
The settings are derived in the implementation notes, Closure of
popa_rcr_460.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Sign-off setup, hold
     - Power
     - Pads
     - Own check skew (clk)
     - Result
   * - full-3
     - (first full pass)
     - +0.429, +0.065 ns
     - 17.068 mW
     - 980
     - 0.540 ns
     - density fails in one window
   * - trial-1
     - TAP and MBIST regions, ``scan_en`` gate branch, shared branch pads
     - +0.336, +0.069 ns
     - 17.315 mW
     - 716
     - 0.510 ns
     - ``tck`` port drives 9 leaf buffers (fanout limit 8); ECO stopped on a
       hold end at ``scan_out[11]``, mended in the ECO
   * - trial-2
     - leaf clusters of 120 um
     - +0.549, +0.050 ns
     - 16.572 mW
     - 709
     - 0.560 ns
     - ``tck`` fanout 9 again, behind one root buffer
   * - full-4
     - ``tck`` leaves split between two root buffers; fill bars
     - +0.470, +0.052 ns
     - 16.542 mW
     - 709
     - 0.585 ns
     - skew over full-3's 0.540 ns; density passes 35 of 35
   * - trial-4
     - leaf clusters of 90 um
     - +0.627, +0.058 ns
     - 16.928 mW
     - 620
     - 0.432 ns
     - every quick check and the clock check passed
   * - trial-5
     - clusters of 120 um, SRAM clock lead 0.30 ns (not kept)
     - not run
     - not run
     - 714
     - 0.522 ns
     - flow setup +0.303 ns, under trial-4's +0.510 ns
   * - full-5
     - trial-4's settings, committed
     - as trial-4
     - as trial-4
     - 620
     - 0.432 ns
     - final DEF identical to trial-4's (sha256 ``159ad0e0...``)

trial-1
-------

The TAP's 62 registers and the MBIST controller's 65 instances went into their
regions (``regions: tap holds 62 instances``), and the TAP landed at a median
of (703, 129) um beside the test pins. The clock gates' test enables took
their own branch (``scan_enable: 15 clock gates of slot_2 on their own
branch`` and four more regions, 121 gates in all), and the flow's worst
``scan_en`` path into a clock gate rose from +0.149 ns to +0.785 ns. The shared
branch pads took 17 of 716 pads.

Two misses followed. With the TAP beside its pin, the tree builder hung nine
leaf buffers straight on the ``tck`` port, and sign-off's ``electrical`` failed
on the fanout (``worst tck 9 (at most 8)``) in every mode and corner. The
ECO's hold repair met an output port among its ends for the first time and
stopped (``pin 'scan_out[11]' not found``): an end that is a port now takes
its delay cell on the port's own net, which the flow's port buffer leaves
with no other load, and the ECO stops if it has one.

Power rose by 0.25 mW to 17.315 mW, although the pads fell by 264. The pads
drew only 0.357 mW in full-3 and 0.345 mW here. The tree builder's buffers drew
4.896 mW in full-3 and 5.095 mW here, and 1,831 of their 2,429 were leaves,
with 2.8 sinks each on average.

trial-2, full-4 and trial-4
---------------------------

Leaf clusters of 120 um cut the tree builder's buffers to 1,767 (1,250 leaves,
4.361 mW) and the power to 16.572 mW, with setup +0.549 ns. One root buffer on
``tck`` (trial-2) only moved the nine leaves behind it; full-4 split them west
to east between two root buffers of equal depth, and ``electrical`` passed 28
of 28.

The own clock check on full-4 read::

    clk: 5114 sinks, insertion 2.353 to 2.939 ns, skew 0.585 ns (limits 3.0 and 0.6 ns)

which is within the limit but under full-3's margin (0.540 ns). At 120 um the
leaf wires lengthen the latest trees after routing. trial-4 (90 um) and
trial-5 (120 um with the SRAM clock pins leading by 0.30 ns instead of 0.35)
were run side by side::

    trial-4  clk: 5114 sinks, insertion 2.487 to 2.919 ns, skew 0.432 ns
    trial-5  clk: 5114 sinks, insertion 2.436 to 2.958 ns, skew 0.522 ns

trial-5 also lost read-path setup (flow +0.303 ns against +0.510 ns), so
trial-4's settings were kept. Its quick sign-off run::

    PASS  electrical   28 of 28 items passed, 192 s
    PASS  slack        63 of 63 items passed, 192 s
    PASS  power        4 of 4 items passed, 228 s
    PASS  clocks       24 of 24 items passed, 296 s
    figures: power_mw=16.928 period_ns=11.764 setup_slack_ns=0.6268 hold_slack_ns=0.057784

full-5 ran trial-4's committed settings in the derivative's folder, and its
final DEF is identical to trial-4's.

Pads by region
--------------

Counted per tree at the end of the tree step (the 22 pads shared on the
trunk's gate branches are not in the per-tree counts):

.. list-table::
   :header-rows: 1

   * - Region
     - full-3 trees, pads
     - full-5 trees, pads
   * - Slot of column 1
     - 10, 131
     - 12, 49
   * - Channel 1
     - 22, 221
     - 20, 114
   * - Slot of column 2
     - 20, 251
     - 16, 78
   * - Columns 3 and 4 and channel 2
     - 49, 252
     - 49, 226
   * - East band
     - 27, 125
     - 28, 131
   * - Trees of up to 12 sinks
     - 41, 449
     - 38, 269

Routing
-------

Every run routed with no edge short of tracks and no DRC. The edges over the
adjusted capacity, all with free tracks, rose from 2,333 (full-3) to 4,556
(full-5, 6,007 tracks). They are vertical, most at the north end of channel 1
(600 to 900 um east, 1,500 to 1,800 um north), where the read-data buses of
banks 2 and 3 run to the slot of column 2, and in channel 2. They first
appeared in trial-1, which added the regions, the ``scan_en`` branch and the
branch pads at once, so the change behind them was not isolated. trial-5 had
2,685 such edges on similar settings, so part of the count is the
placement's variation.

Hold and the ECO
----------------

The ECO repaired hold to its 0.065 ns margin in every run (trial-4: 5 delay
cells, hold before the ECO +0.048 ns at a bank's data input). Sign-off's hold
after it, +0.058 ns in trial-4, covers the repair's optimism of 12 ps seen in
release 2.0.

popa_rcr unchanged
------------------

After the closure's shared changes (the ECO's port ends, the ``tck`` root
buffers, the hooks that act only on a derivative setting, and the fill bars
behind their setting), main's popa_rcr was laid out again with ``make
layout-eco`` and compared with release 2.0, rebuilt from its commit, by ``make
check-release-2.0`` (run release-2.0-main)::

    check-release-2.0: DEF a001c13a64f2da17685d36c51801ff80ef3e57d52080fa297a17342ffc39c106
    compare_gds: 16875230 records equal but for time stamps and the renamed instance names

The DEF has release 2.0's recorded checksum once the table macro's generate
scope is taken out of its names. The GDS carries the same names as property
values, and without the rename the comparison stops at record 4,857,460.
popa_rcr's tree step printed no ``tck`` root buffer (its port drives fewer
than nine pins), and its fill ran with ``FILL_METAL_BARS`` unset. The
comparison script was seen to fail on release 2.0's GDS with one coordinate
changed (record 788,119), cut short at 50 MB and missing (run
compare-gds-bad).

Not run on the trials
---------------------

The trials had no whole sign-off run. DRC, LVS and antennas on the final
layout are judged by the release run (runs/release-7.rst).

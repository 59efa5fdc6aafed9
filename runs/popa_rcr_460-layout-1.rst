place-1 and full-1: the first layout of popa_rcr_460
====================================================

The derivative's first synthesized netlist (``make DESIGN=popa_rcr_460 synth``,
40,168 cells with the 11 macros, 5,154 flops) was laid out by ``make
DESIGN=popa_rcr_460 layout-eco`` at commit e694fd2 (its settings; the shared
scripts of commit c0430e9), with the synthesized netlist kept as it stood
(``-o``). Each whole run took about 15 minutes on 8 threads.

place-1
-------

The floorplan step printed the outline from the bank grid and the
utilization that it leaves::

    floorplan: core width 4 x 646.70 + 339.80 of channels and band = 2927.04 um
    floorplan: die 2931.84 x 2460.78 um (committed), aspect 1.191
    macros: west column 0.0, channel 1 138.8, channel 2 138.3, east band 63.2 um
    macros: rows outside the srams, halos and keep-outs 1672900 um2; cells with scan flops 671687 um2 x 1.075 = 43.2% placeable

``pins: 152 ports placed from the pin list``. At placement, slow corner,
ideal clocks, 0.35 ns setup uncertainty and 5% derates, the worst setup slack
is +0.630 ns and TNS 0. The 25 worst ends are all read-data capture registers
at bank pins (banks 9, 5, 3, 7 and 2, +0.63 to +0.94 ns), the macro's 9.07 ns
clock-to-data path, as in popa_rcr. ``make DESIGN=popa_rcr_460 layout-check``
measured 43.86% placeable utilization (732,842 um2 over 1,670,684 um2) and
passed with every chain (16 clk chains of 318 to 319 flops, the tck chain of 62).

The placer put the accumulator in channel 2 and the east band (median x
2,165 um), as popa_rcr's placement does, and the TAP (median 1,127, 926 um)
and the MBIST controller (1,344, 1,281 um) in the slot of column 2 rather
than at the south end of channel 1 that the plan names. tck paths have over
46 ns of slack there, so no constraint was added.

full-1
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree (flow's estimate)
     - 999 ``sg13g2_buf_8`` pads in 16 rounds, register trees at 2.803 ns,
       clk registers 2.509 to 2.846 ns, SRAM clock pins 2.472 to 2.487 ns;
       48 clock gates on the trunk
   * - After the tree, setup
     - +0.12 ns, TNS 0
   * - Global route
     - setup +0.38 ns; 3,633 tracks over the adjusted capacity on 2,787
       edges (Metal2 2,934 of the 3,798 of the last iteration), "all have
       free tracks", 0 edges short of tracks
   * - Detailed route
     - 0 violations (5_route_drc.rpt and eco_route_drc.rpt empty)
   * - ECO (own extraction)
     - hold +0.001 ns before, 26 delay cells, +0.065 ns after; setup
       +0.378 ns; 10 drivers over 2.0 ns of slew repaired; SRAM inputs'
       worst hold +0.070 ns
   * - Final checks
     - decap lowest window 4.15% (20 um steps), 110 spare groups, farthest
       row site 120.7 um

The global route's overflow is against the adjusted capacity only: the
adjustments (Metal2 0.65, Metal3 0.5, upper layers 0.15) leave pin access
room, and every edge over them still has free tracks of its own.

Own checks on full-1's final database (``CHECK_DIR=build/popa_rcr_460/checks``):

::

    clk: 5114 sinks, insertion 2.471 to 3.012 ns, skew 0.541 ns (limits 3.0 and 0.6 ns)
    MISS clk: 10 sinks over 3.0 ns of insertion, the latest 3.012 ns at u_core.u_accumulator.u_fifo.gen_word[14].word_data[7]$_DFF_PP0_/CLK
    tck: 62 sinks, insertion 0.799 to 0.804 ns, skew 0.005 ns
    MISS 2 windows hold less than 4.0% decap, the worst 3.45%      (window at 2822, 1178 um)
    MISS 3 sampled row sites lie beyond 150 um of a whole spare group, the farthest 150.8 um   (at 194.4, 825.9 um)
    check_supply: supply pins, TopMetal2 and pin sides met

The latest sinks are egress FIFO words in the east band, behind a trunk of six
``sg13g2_buf_16`` stages (root, both slots, both channels, east), one more than
popa_rcr's. The short decap window lies at the east trunk tap, whose rows hold
2,317 um2 of tree buffers and pads, 617 um2 of clock gates and 2,542 um2 of
flops in 10,000 um2 of window (5,584 um2 of rows). The far row site is in the
corridor south of the carrier table, under which the spare groups planned on
the table had been legalized away.

Not run on full-1: check-ir (the MBIST drop needs the netlist MBIST run of
the derivative), check-density and check-supply-pins (its start is release
1.1's DEF, which is no reference for the derivative). The whole sign-off run
on full-1 is not a record of one layout (section Sign-off runs).

full-2 and full-3
-----------------

Both are whole ``make DESIGN=popa_rcr_460 layout-eco`` runs (about 15 minutes
each, 8 threads) on the same synthesized netlist as full-1. They ran in
build/popa_rcr_460/flow while the whole sign-off run of full-1 read that
folder.

full-2
~~~~~~

Cause of full-1's insertion miss: the trunk was a chain of six
``sg13g2_buf_16`` stages (root, both slots, both channels, east), one more
than popa_rcr's, and the east band's gated trees set the pads' target.
Fix (flow/clock_trunk.tcl, shared): a region in an empty bank slot takes its
spine and gate branch from the trunk stage before it, with no stage of its
own. Cause of the decap miss at the east trunk tap: 999 ``sg13g2_buf_8`` pads
and the tree buffers filled its rows. Fix (derivative's settings):
``CLOCK_PAD_CELL = sg13g2_buf_2``. The spare grid was tried at a reach of
125 um (SPARE_GRID_REACH) for the far site south of the table.

::

    clock_repair: 980 pad buffers in 16 rounds, register trees at 2.668 ns
    clock_repair: clk registers 2.603 to 2.708 ns (mean 2.651), sram clock pins 2.270 to 2.316 ns
    clk: 5114 sinks, insertion 2.298 to 2.808 ns, skew 0.510 ns (limits 3.0 and 0.6 ns)   (check-clock PASS)
    check_decap: every window of logic holds at least 4.0% decap
    MISS 27 sampled row sites lie beyond 150 um of a whole spare group, the farthest 154.5 um   (at 190.4, 825.9 um)
    eco: after eco round 2, hold 0.066 ns ..., setup 0.149 ns at u_core.gen_lane[0].u_lane.u_clock_gate.u_icg_slot_1/SCE (slow)
    mbist VDD: worst drop 12.0 mV (1.004%) at u_core.gen_bank[6]... ; 1.255% at 1.25 times the power
    mbist VSS: worst drop 10.8 mV (0.898%); 1.122% at 1.25 times the power
    check_ir: mbist drop within 1.6% on both rails   (MBIST netlist run of 11 macros passed, 183,067 of 183,082 pins annotated)
    DENSITY FAIL: 3 of 35 rules failed (M2Fil.h M3Fil.h M5Fil.h)
      M2Fil.h 20.60%, M3Fil.h 20.86%, M5Fil.h 24.80% (min 25%), one 800 um window (400,800)-(1200,1600)

The denser spare grid did not help (the groups planned on the table are
legalized away), so it was taken out again. The density window lies wholly
over the logic region (slot 1 east of the table, channel 1, slot 2), where no
bank's own metal lifts it as in every window of popa_rcr. Measured on
(500,1000)-(1100,1500): Metal2 9.64% drawn + 10.18% fill, Metal3 10.98% +
9.19%. The fill's squares (2.4 um, then 1 um) find little room between the
routed wires; not fixed (candidates: bars of 1 x 5 um along the layer's
direction, shifted-origin passes of the small squares, as a derivative-only
setting so that popa_rcr's GDS stays as released).

full-3
~~~~~~

Fix (flow/spare_cells.tcl, shared): a macro other than a bank standing in an
empty slot (the table) takes a spare group at each corner outside its halo.
SPARE_GRID_REACH back to 135 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
     - full-3
   * - Setup at placement / after tree / global route (ns)
     - +0.63 / +0.12 / +0.38
     - 
     - +0.63 / +0.04 / +0.37
   * - Pads, register target (ns)
     - 999 buf_8, 2.803
     - 980 buf_2, 2.668
     - 980 buf_2, 2.668
   * - Over adjusted capacity (edges, tracks); edges short of tracks
     - 2,787, 3,633; 0
     - 2,183, 2,788; 0
     - 2,333, 2,933; 0
   * - Route DRC (route, ECO)
     - 0, 0
     - 0, 0
     - 0, 0
   * - ECO hold / setup (ns), delay cells
     - +0.065 / +0.378, 26
     - +0.066 / +0.149, 21
     - +0.065 / +0.149, 16
   * - check-clock clk insertion, skew (ns)
     - 2.471-3.012, 0.541 (MISS)
     - 2.298-2.808, 0.510
     - 2.298-2.837, 0.540
   * - check-decap
     - 2 windows, 3.45% (MISS)
     - pass
     - pass (final check lowest 6.72%)
   * - check-spares farthest (um)
     - 150.8 (MISS)
     - 154.5 (MISS)
     - 140.9, 114 groups
   * - check-supply
     - pass
     - pass
     - pass

full-3's setup worst path after the ECO is scan_en into the lane's clock gate
copy in slot 1 (SCE, +0.149 ns at the function period); at placement the
read-data capture registers at bank pins bind (+0.63 ns). The own checks on
full-3's final database (``make DESIGN=popa_rcr_460 check-layout``, run
after the layout) give::

    clk: 5114 sinks, insertion 2.298 to 2.837 ns, skew 0.540 ns (limits 3.0 and 0.6 ns)
    check_clock: insertion and skew met on every clock
    check_decap: every window of logic holds at least 4.0% decap
    row sites sampled every 2 um: 226954, farthest 140.9 um from a whole spare group, 0 beyond 150 um
    check_supply: supply pins, TopMetal2 and pin sides met
    mbist activity PASS 6s MBIST PASS: every macro passed
    mbist VDD: worst drop 12.0 mV (1.004%) at u_core.gen_bank[6]..., 1.255% at 1.25 times the power
    mbist VSS: worst drop 10.8 mV (0.898%), 1.122% at 1.25 times the power
    M2Fil.h    20.69% (1 windows)       min 25.00%   FAIL, worst window (400.000,800.000) - (1200.000,1600.000)
    M3Fil.h    20.81% (1 windows)       min 25.00%   FAIL
    M5Fil.h    24.62% (1 windows)       min 25.00%   FAIL
    DENSITY FAIL: 3 of 35 rules failed (M2Fil.h M3Fil.h M5Fil.h), 0 other problems

The density miss is open and stands in the pending list. Its window lies
wholly over the logic region, where no bank's own metal lifts the density
as it does in every window of popa_rcr, and the fill's squares find too little
room between the routed wires. A fill of narrow bars along each layer's
direction, as a setting of the derivative alone so that popa_rcr's GDS stays
as released, is the fix to try next. check-supply-pins was not run: it
compares with release 1.1's pins, which are no reference for the derivative.
popa_rcr's unchanged-layout check was not repeated after the shared changes of
full-2 and full-3, which act only on an empty bank slot; popa_rcr's make
signoff in a new clone (run release-6) rebuilds its layout with them.

Checks on bad inputs (place-1's DEF, make DESIGN=popa_rcr_460 layout-check
CHECK_INPUT=...): bank 3 flipped (tests/cases/flip_macro.py) gives "MISS bank 3
faces its pins east, not west"; the table moved 700 um south
(move_cells.py) gives the overlap with bank 0 and "MISS the carrier table is
not in the empty slot of column 1 with its pins east"; tck moved to x 1200 um
(move_pin.py) gives "MISS test port tck is outside channel 1". Read from a DEF,
the check also misses CORE_AREA (the DEF's core follows the rows, which stop
at the supply bars), on the good DEF too; on the database it passes.

.. image:: popa_rcr_460-full-3.png
   :alt: routed layout of popa_rcr_460, run full-3

Sign-off runs
-------------

The first whole sign-off run of the derivative (``signoff run
signoff/popa_rcr_460.toml``, commit e694fd2) started on full-1's final
layout, but full-2 and full-3 wrote the same folder while it ran. Its checks
read different layouts at different times, so it is no record of one layout
and its figures are not used. It ended with 29 checks passed and ``record``
failed.

The run of record is signoff-460-1, a whole run on full-3's final layout at
commit 8a05b2c (the settings and scripts that built full-3), with nothing
written to the layout's folder while it ran (2,041 s)::

    PASS  slack        63 of 63 items passed, 250 s
    PASS  clocks       24 of 24 items passed, 361 s
    PASS  gatesim      24 of 24 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 576 s
    PASS  power        4 of 4 items passed, 578 s
    PASS  ir           2 of 2 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  lvs          11 of 11 items passed, 2031 s
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for popa_rcr_460: run once with --record, and commit it
    SIGNOFF OPEN popa_rcr_460 (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every mode (func, mbist, shift) was timed at the slow, typical and fast
corners. The only open check is ``record``, because the derivative's figures
are recorded at its release, and it stands in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-460-1)
     - Limit
     - full-3
   * - Setup, func and mbist, slow corner
     - 0
     - +0.429 ns
   * - Hold, every mode, fast corner
     - 0
     - +0.065 ns
   * - Shift setup, slow corner
     - 0
     - +19.149 ns
   * - Clock latency, skew at the registers (sign-off)
     - 3.0 ns, 0.6 ns
     - 2.640 ns, 0.317 ns
   * - Port skew
     -
     - 0.181 ns
   * - Static drop, workload
     - 1.6%
     - 0.309% (3.7 mV)
   * - Power, full-load workload, func, typical corner
     - 19.0 mW
     - 17.068 mW
   * - Workload window
     - at least 4,000,000 ns
     - 4,023,591 ns
   * - Tile period, gap (bench)
     - 184, 16 cycles
     - 168, 14 cycles
   * - Coverage, lines and branches
     - 90%
     - 99.1%, 96.6%
   * - Mutants, all and control
     - 85%, 70%
     - 93.3% (28 of 30), 85% (17 of 20)
   * - Cells at synthesis, after layout
     - 126,000
     - 40,157, 54,034
   * - DRC, LVS, antenna, routing
     - clean
     - clean

The power splits into clock 5.712, sequential 6.140, combinational 4.324 and
macro 0.891 mW. The flow's estimate on the same final database (``make
DESIGN=popa_rcr_460 power-estimate POWER_DB=.../6_final.odb
POWER_SPEF=.../6_final.spef``) reads 15.089 mW, of which the clock tree is
5.585 mW; it counts half of the flops' clock-pin power, as for popa_rcr.
Sign-off's per-instance file, grouped by ``scripts/power_breakdown.py``
against release 2.0's (run release-5):

================ ========= ========= ====== ======
kind             2.0 count 460 count 2.0 mW 460 mW
================ ========= ========= ====== ======
macro            13        11        1.017  0.891
spare            1044      1026      0.000  0.000
flop             5513      5154      7.417  6.140
clock gate       115       124       0.205  0.212
clock tree       2500      3345      6.396  5.474
repair: rebuffer 8357      7196      1.702  1.294
repair: hold     942       1640      0.066  0.075
repair: other    2032      1660      0.311  0.206
port buffer      145       145       0.069  0.040
physical         102994    113806    0.013  0.013
logic            40136     32281     3.673  2.723
total            163791    166388    20.867 17.068
================ ========= ========= ====== ======

================== ========= ========= ====== ======
flops by unit      2.0 count 460 count 2.0 mW 460 mW
================== ========= ========= ====== ======
bank interfaces    1032      860       0.395  0.323
table interface    87        86        0.033  0.036
bank channels      318       312       0.550  0.470
lanes              512       333       1.882  1.467
egress fifo        1133      1133      0.674  0.712
accumulator        614       614       1.378  1.078
parser             150       150       0.478  0.399
estimator          1010      1010      0.885  0.746
frequency loop     521       521       0.843  0.609
table control      16        15        0.059  0.058
mbist controller   56        56        0.205  0.209
tap controller     62        62        0.027  0.027
reset synchronizer 2         2         0.007  0.008
total              5513      5154      7.417  6.140
================== ========= ========= ====== ======

The clock tree holds 845 more cells than release 2.0's, most of them the 980
``sg13g2_buf_2`` balancing pads (release 2.0: 755 ``sg13g2_buf_8``), so the
tree's power is close to release 2.0's although the derivative has 6.5% fewer
flops. The pads are the largest lever left for the derivative's power; the
goal is met without them.

The runs call for no RTL change: placement has +0.63 ns and sign-off +0.43 ns
of setup, and the bench, the coverage and the mutants pass. The derivative's
RTL is frozen at commit 19b8302 (implementation notes, Floorplan of
popa_rcr_460).

release-4 and release-5: make signoff of release 2.0 from new clones
====================================================================

release-4
---------

release-4 is ``make signoff SIGNOFF_ARGS=--record`` in a new clone of commit
4c0b8ca, with an empty HOME and an empty build folder, started at 04:46. It
rebuilt release 1.1 from commit 76ced24 (``make base-1.1``, which rebuilt
release 1.0 from 7422af2 in turn; both final DEFs passed their recorded
checksums), synthesized and laid out the 2.0 RTL, wrote the views and ran the
whole sign-off. Its final DEF is identical to that of run full-11
(``a001c13a...``), and its GDS has the same records but for time stamps.

The sign-off passed every check but one::

    PASS  frozen       4 of 4 items passed, 455 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  rtl          7 of 7 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 2196 s
    PASS  lvs          11 of 11 items passed, 2511 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row popa_rcr:goals:power_mw: remove the row
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=49368 ... power_mw=20.867 period_ns=11.764 setup_slack_ns=0.63843 hold_slack_ns=0.057641
    SIGNOFF FAIL popa_rcr (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The power goal was met (20.867 mW against 22.0 mW), and the pending list
still named it, which sign-off refuses. Commit a8a9963 emptied the list, and
the release was made again from a new clone of it (release-5). The own checks
of release-4 ran on after the sign-off, on the same layout.

release-5
---------

release-5 is the same command in a new clone of commit a8a9963, whose only
change from 4c0b8ca is the emptied pending list, with an empty HOME and an
empty build folder, started at 05:56. It took 77 minutes and ended with exit
0. Its final DEF is again ``a001c13a...``, its GDS has full-11's records but
for time stamps, and its layout picture is byte for byte the same.

::

    PASS  frozen       4 of 4 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  power        4 of 4 items passed, 691 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  rtl          7 of 7 items passed, 1804 s
    PASS  drc          3 of 3 items passed, 2156 s
    PASS  lvs          11 of 11 items passed, 2412 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=49368 die_area_um2=8.3651e+06 core_area_um2=8.0966e+06 cell_area_um2=9.2422e+05 wire_length_um=4.722e+06 power_mw=20.867 period_ns=11.764 setup_slack_ns=0.63843 hold_slack_ns=0.057641 timed_endpoints=59596 exceptions=20 excepted_endpoints=11040 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proved 5,526 of 5,526 registers, 47 outputs and 3,742 macro inputs
against the synthesized 2.0 RTL. ``rtl`` passed with 477 of 20,341 compare
points on random runs. ``record`` wrote runs/signoff.csv, which this commit
holds.

The own checks and netlist simulations that followed all passed:

::

    clk: 5477 sinks, insertion 2.281 to 2.843 ns, skew 0.562 ns (limits 3.0 and 0.6 ns)
    windows of 100 um at 10 um steps: 14548 hold logic, 61582 do not, 0 under 4.0%
    row sites sampled every 2 um: 222518, farthest 131.3 um from a whole spare group at (2.4, 1574.4) um, 0 beyond 150 um
    SUPPLY PINS PASS
    mbist VDD: worst drop 17.8 mV (1.480%) ... mbist VSS: worst drop 18.2 mV (1.516%), at 162.5 mW
    DENSITY PASS: 35 of 35 rules passed; TM2.c and TM2.d are left to the chip
    VIEWS LEF PASS
    VIEWS LIB PASS: 152 ports in 3 views
    LEF PINS EQUAL
    scan shift PASS 4s SCAN PASS: 17 chains, 397 shift cycles
    xcheck reset PASS 3s XCHECK PASS: no control output unknown after reset

and the clean MBIST run, the 13 faulty-memory runs and the four run-tag cases
passed. The views' closures and the Liberty arcs equal those of full-11's
views to the last digit, which the integration notes' tables come from.

The release run then ran in the same clone on its results::

    signoff run signoff/popa_rcr.toml --release --out build/signoff/release

It took 39 minutes::

    PASS  frozen       4 of 4 items passed, 413 s
    PASS  rtl          7 of 7 items passed, 1688 s
    PASS  lvs          11 of 11 items passed, 2306 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

Not run in release-5: the kit's extra DRC rules (run drc-extra-2 on full-11's
GDS, the same records) and ``make power-estimate`` (runs place-3 and full-6).

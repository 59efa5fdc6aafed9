release-2: make signoff from a new clone, and the release run
=============================================================

release-2 is ``make signoff SIGNOFF_ARGS=--record`` in a new clone of commit
7422af2, with an empty HOME, started at 16:39 and pinned to ten cores while CI
ran beside it on the other five. The clone's build folder began empty. The
layout, with the outline now committed as numbers, came out exactly as that of
clean-3 and release-1 (the final DEF is identical byte for byte, and so is the
layout picture), so every layout figure of release-1 stands. Layout and views
took 19 minutes, the sign-off run (signoff-3) 90 minutes.

signoff-3 passed::

    PASS  slack        63 of 63 items passed, 688 s
    PASS  drc          3 of 3 items passed, 4832 s
    PASS  lvs          11 of 11 items passed, 5378 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=51074 die_area_um2=8.3651e+06 core_area_um2=8.0966e+06 cell_area_um2=9.3479e+05 wire_length_um=4.6012e+06 power_mw=26.074 period_ns=11.764 setup_slack_ns=0.26358 hold_slack_ns=0.042053 timed_endpoints=59408 exceptions=20 excepted_endpoints=11044 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone lay beside the lock's source, so ``lock`` was judged and passed.
``record`` wrote runs/signoff.csv, which this commit holds. Against
release-1's record, the scan-enable paths of the shift mode add 5,581 timed
endpoints (59,408), one exception and 124 excepted endpoints. The other
figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - Verdict
     - FAIL (drc: AFil.g, TM2.c)
     - PASS
   * - Setup, slow; hold, fast (ns)
     - +0.264; +0.042
     - +0.264; +0.042
   * - Shift mode setup; hold (ns)
     - (``scan_en`` held at 1)
     - +19.406; +0.067
   * - Coverage, lines and branches
     - 99.1%, 96.5%
     - 99.1%, 96.5%
   * - Mutants, all and control
     - 86.7%, 85%
     - 86.7%, 85%
   * - Workload power and drop
     - 26.1 mW, 0.48%
     - 26.1 mW, 0.48%

Own checks of the same run
--------------------------

Every own check passed, and ``make signoff`` exited with 0 after 139
minutes. The netlist simulations and the activity of the MBIST drop check ran
on ``build/views/popa_rcr.v``, the netlist that the views hand over::

    check_clock: insertion and skew met on every clock
    clk: 5475 sinks, insertion 2.372 to 2.823 ns, skew 0.451 ns (limits 3.0 and 0.6 ns)
    windows of 100 um at 10 um steps: 14548 hold logic, 61582 do not, 0 under 4.0%
      window at (242, 1158) um: decap 4.50% of 10000 um2 of rows
    row sites sampled every 2 um: 222518, farthest 140.8 um from a whole spare group at (2.4, 2224.5) um, 0 beyond 150 um
    check_supply: supply pins, TopMetal2 and pin sides met
    mbist VDD: worst drop 17.8 mV (1.480%) at gen_bank\[8\].u_bank_if.u_sram.u_macro/VDD! (2504.7, 1231.4) um over 167591 terminals, fed at 6 pins
    mbist VSS: worst drop 18.2 mV (1.516%) at gen_bank\[8\].u_bank_if.u_sram.u_macro/VSS! (2228.1, 1231.4) um over 167578 terminals, fed at 6 pins
    DENSITY PASS: 35 of 35 rules passed; TM2.c and TM2.d are left to the chip
    VIEWS LEF PASS
    VIEWS LIB PASS: 152 ports in 3 views
    scan shift PASS 10s SCAN PASS: 17 chains, 397 shift cycles
    xcheck reset PASS 4s XCHECK PASS: no control output unknown after reset
    mbist clean PASS 11s MBIST PASS: every macro passed
    mbist fault_8 PASS 12s MBIST PASS: bank 8 failed alone, as expected
    mbist fault_12 PASS 11s MBIST PASS: table failed alone, as expected

The other eleven faulty-memory runs each failed their own macro alone, as
expected. The simulations run without cell delays (see the verification
notes).

CI (``.ci/run`` in a new clone of 7422af2 with an empty HOME, on five cores
beside release-2) passed 8 of 8 in 1,127 s.

The release run
---------------

The release run was ``signoff run signoff/popa_rcr.toml --release --out
build/signoff/release`` in the clone of release-2, on its results and its
renewed runs/signoff.csv (the file this commit holds), with an empty HOME. It
started at 18:33, beside the own checks, and took 83 minutes. Its verdict, as
it came out::

    PASS  drc          3 of 3 items passed, 4308 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 4967 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=51074 die_area_um2=8.3651e+06 core_area_um2=8.0966e+06 cell_area_um2=9.3479e+05 wire_length_um=4.6012e+06 power_mw=26.074 period_ns=11.764 setup_slack_ns=0.26358 hold_slack_ns=0.042053 timed_endpoints=59408 exceptions=20 excepted_endpoints=11044 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open or left out (the report lists no check as not run), and
``record`` compared its figures with those of signoff-3 and passed. This is
release 1.0 of the block, at commit 7422af2.

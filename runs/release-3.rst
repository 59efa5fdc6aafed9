release-3: make signoff of release 1.1 from a new clone, and the release run
===========================================================================

release-3 is ``make signoff SIGNOFF_ARGS=--record`` in a new clone of commit
76ced24, with an empty HOME and an empty build folder, started at 23:32. It
rebuilt release 1.0 from commit 7422af2 (``make base-1.0``, whose final DEF
passed the recorded checksum), made the metal-only revision on it (``make
layout-revision``), synthesized the 1.1 RTL as ``files.synth``, wrote the
views and ran the whole sign-off (signoff-4), the own checks and the netlist
simulations. It took 75 minutes and ended with exit 0. The revision's final
DEF and layout picture are identical to those of revision-1, and its GDS
differs from revision-1's only in the time stamps of its records.

signoff-4 passed::

    PASS  frozen       6 of 6 items passed, 452 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  rtl          7 of 7 items passed, 1699 s
    PASS  slack        63 of 63 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 403 s
    PASS  ir           2 of 2 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  lvs          11 of 11 items passed, 2304 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=51310 die_area_um2=8.3651e+06 core_area_um2=8.0966e+06 cell_area_um2=9.3479e+05 wire_length_um=4.6012e+06 power_mw=26.075 period_ns=11.764 setup_slack_ns=0.26358 hold_slack_ns=0.042053 timed_endpoints=59396 exceptions=20 excepted_endpoints=11036 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr: 30 passed; not applicable: rebuilt, levels, faults, record

The clone lay beside the lock's source, so ``lock`` was judged and passed.
``frozen`` now has a start and passed with 0 changes on base layers, pins,
pin order, outline, ports and TopMetal1, no cell added, removed, resized or
moved, and 11 nets rerouted. ``equiv`` proved every one of the 5,524
registers of the final netlist equal to the synthesized 1.1 RTL. ``rtl``
passed with the note that 488 of its 20,335 compare points (the lanes'
``stage1_i`` registers) rest on 64 random runs of 20,000 cycles. The drc deck
ran without the kit's extra rules, as a design of over 10,000 cells does;
drc-extra-1 ran them on the same layout.

``record`` wrote runs/signoff.csv, which the next commit holds. Against
release-2's record:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.0)
     - release-3 (1.1)
     - Why
   * - Setup, slow; hold, fast (ns)
     - +0.264; +0.042
     - +0.264; +0.042
     - The worst paths do not pass the changed pins
   * - Shift mode setup; hold (ns)
     - +19.406; +0.067
     - +19.405; +0.067
     -
   * - Timed endpoints, excepted endpoints
     - 59,408, 11,044
     - 59,396, 11,036
     - The four synchronizer flops' reset pins are tied high, so their
       recovery and removal checks are gone
   * - Workload power
     - 26.074 mW
     - 26.075 mW
     -
   * - Wire length
     - 4,601,220 um
     - 4,601,247 um
     - 11 nets routed again
   * - Cells at synthesis (``files.synth``)
     - 51,074
     - 51,310
     - The 1.1 RTL synthesized anew; the layout is not made from it
   * - Coverage; mutants, all and control
     - 99.1%, 96.5%; 86.7%, 85%
     - 99.1%, 96.5%; 100%, 90%
     - The bench's table and clock checks

The own checks and netlist simulations passed::

    clk: 5475 sinks, insertion 2.372 to 2.823 ns, skew 0.451 ns (limits 3.0 and 0.6 ns)
    windows of 100 um at 10 um steps: 14548 hold logic, 61582 do not, 0 under 4.0%
      window at (242, 1158) um: decap 4.50% of 10000 um2 of rows
    spare groups: 103 with 927 cells, 102 whole, 0 used, 1 split, 0 not whole for a fault; 0 loads on spare outputs
    row sites sampled every 2 um: 222518, farthest 140.8 um from a whole spare group at (2.4, 2224.5) um, 0 beyond 150 um
    check_supply: supply pins, TopMetal2 and pin sides met
    mbist VDD: worst drop 17.8 mV (1.480%) at gen_bank\[8\].u_bank_if.u_sram.u_macro/VDD! (2504.7, 1231.4) um over 167591 terminals, fed at 6 pins
    mbist VSS: worst drop 18.2 mV (1.516%) at gen_bank\[8\].u_bank_if.u_sram.u_macro/VSS! (2228.1, 1231.4) um over 167578 terminals, fed at 6 pins
    DENSITY PASS: 35 of 35 rules passed; TM2.c and TM2.d are left to the chip
    BASE LAYERS PASS: 11 of 11 layers below Metal1 equal in .../eco/6_final.gds and .../base-1.0/.../base/6_final.gds (top popa_rcr)
    VIEWS LEF PASS
    VIEWS LIB PASS: 152 ports in 3 views
    scan shift PASS 4s SCAN PASS: 17 chains, 397 shift cycles
    xcheck reset PASS 1s XCHECK PASS: no control output unknown after reset
    mbist clean PASS 4s MBIST PASS: every macro passed
    mbist fault_12 PASS 3s MBIST PASS: table failed alone, as expected
    mbist tag_1 PASS 6s MBIST PASS: request lowered and raised once with rst_n low, bank 3 failed alone in a new run
    mbist tag_2 PASS 6s MBIST PASS: request lowered and raised 2 times with rst_n low, bank 6 failed alone in a new run
    mbist tag_3 PASS 6s MBIST PASS: request lowered and raised 3 times with rst_n low, bank 9 failed alone in a new run
    mbist tag_4 PASS 7s MBIST PASS: request lowered and raised 4 times with rst_n low, table failed alone in a new run

All 13 faulty-memory runs passed (each macro failed alone), and the views
check printed its six notes on the ``tck`` mean, whose cause run tck-1 gives.

The release run
---------------

``signoff run signoff/popa_rcr.toml --release --out build/signoff/release``
ran in the same clone on its results, beside the last own checks.

It took 38 minutes and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 362 s
    PASS  drc          3 of 3 items passed, 1963 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 2243 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared the run's figures with the record that signoff-4 had just
written and passed. Release 1.1 is commit 76ced24. The extra DRC rules that
a release leaves out at this size ran once on the same layout in
drc-extra-1.

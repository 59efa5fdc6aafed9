release-7: Popa-RCR-460 1.0, with release 2.0 kept
==================================================

release-7 is a new clone of commit 2a2b0c0 at 20:33, with an empty HOME and an
empty build folder, beside the lock's source so that ``lock`` is judged.
``make signoff SIGNOFF_ARGS_popa_rcr=--release
"SIGNOFF_ARGS_popa_rcr_460=--record --release"`` built both levels side by
side and then stopped short of sign-off, for two faults of the project:

- Sign-off refuses ``--record`` with ``--release`` (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``),
  so the derivative's sign-off run ended at once.
- The recipe's sign-off run and own checks were separate make calls that each
  depended on the build, so each of them started the layout again. The
  derivative's own checks laid it out a second time, with the same final DEF.

The recipe's shell was stopped before ``popa_rcr``'s sign-off run began, and
the builds ran to their end. The rest ran in the same clone on those builds,
one whole sign-off run at a time, as the steps of the recipe do. The recipe
was then mended (commit e602b70): the build runs once for each level, and a
level's record is written by a run of its own before its release run. The
mended ``make signoff`` had not yet been run from a new clone when this
record was written; runs release-8 and release-9 ran it (runs/release-8.rst).

Builds
------

Both rebuilt releases passed their checksums::

    cd .../build/base-1.1/build/flow_b/results/ihp-sg13g2/popa_rcr/eco && sha256sum -c .../runs/base-1.1.sha256
    6_final.def: OK
    cd .../build/base-2.0/build/flow_b/results/ihp-sg13g2/popa_rcr/base && sha256sum -c .../runs/base-2.0.sha256
    6_final.def: OK

The derivative's final DEF (sha256 ``159ad0e0...``) is that of full-5 and
trial-4 in the project's checkout, in both of its layouts in the clone. Its
GDS equals full-5's in all 16,601,228 records but time stamps
(``scripts/compare_gds.py``).

Derivative, record run
----------------------

``signoff run signoff/popa_rcr_460.toml --record`` (from 21:05, 36 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  slack        63 of 63 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  power        4 of 4 items passed, 1370 s
    PASS  rtl          7 of 7 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  lvs          11 of 11 items passed, 2118 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=168 bench_pilot_gap_cycles=14 synth_cells=40157 die_area_um2=7.2146e+06 core_area_um2=6.9815e+06 cell_area_um2=8.1137e+05 wire_length_um=4.1992e+06 power_mw=16.928 period_ns=11.764 setup_slack_ns=0.6268 hold_slack_ns=0.057784 timed_endpoints=55432 exceptions=20 excepted_endpoints=10330 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr_460: 30 passed; not applicable: frozen, rebuilt, levels, record

The record is commit ba5953a. Its figures equal trial-4's quick run.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3 (signoff-460-1)
     - release-7
   * - Power, workload
     - 17.068 mW
     - 16.928 mW
   * - Setup, hold (func and mbist)
     - +0.429, +0.065 ns
     - +0.627, +0.058 ns
   * - Shift setup, hold
     - +19.149 ns, not recorded
     - +18.882, +0.066 ns
   * - Static drop, VDD and VSS
     - 0.31%
     - 0.316%, 0.252%
   * - Port-register skew (clk, slow)
     - 0.317 ns
     - 0.176 ns
   * - Faults
     - none planted
     - 5 of 5 caught

Derivative, own checks and netlist simulations
----------------------------------------------

The recipe's own checks of the derivative ran in the clone beside the record
run, on the netlist handed over in the views:

- ``check-clock``: ``clk: 5114 sinks, insertion 2.487 to 2.919 ns, skew 0.432
  ns``; ``tck: 62 sinks, insertion 0.281 to 0.331 ns, skew 0.050 ns``.
- ``check-decap``: no window of 15,118 under 4%, the flow's lowest 7.19%.
  ``check-spares``: farthest row site 141.2 um. ``check-supply`` passed.
- ``check-ir``, parallel MBIST: 1.004% (VDD) and 0.897% (VSS).
- ``check-density``: DENSITY PASS, 35 of 35 rules.
- ``check-views``: VIEWS LEF PASS, VIEWS LIB PASS (152 ports in 3 views).
  ``check-abstract``: ABSTRACT PASS, 154 pins.
- Netlist simulations: 17 chains (375 shift cycles), the four-state reset
  check, the clean MBIST run of 11 macros started from the TAP, each of the
  11 macros faulty alone and 4 run-tag cases, 18 of 18 passed.

popa_rcr, own checks
--------------------

The recipe's own checks of ``popa_rcr`` ran by hand in the clone, as its steps
give them:

- ``check-layout``: clock 2.281 to 2.843 ns (skew 0.562 ns), decap, spares,
  supply, supply pins against release 1.1's, MBIST drop and density (35 of 35)
  passed. ``check-views`` and ``check-lef`` passed.
- ``equivalence-2.0``: EQUIVALENT (main's synthesized netlist against release
  2.0's).
- ``check-release-2.0``: ``check-release-2.0: DEF a001c13a...`` and
  ``compare_gds: 16875230 records equal but for time stamps and the renamed
  instance names``.
- 20 netlist simulations passed (17 chains, 397 shift cycles, the reset check,
  the clean MBIST run, each of 13 macros faulty alone, 4 run-tag cases).

Release runs
------------

The record was committed (ba5953a) and pulled into the clone, whose sign-off
inputs are then those of 2a2b0c0 with the record. A first start of the release
run, before the pull, was stopped within a minute and its folder emptied.
``signoff run signoff/popa_rcr_460.toml --release`` (from 21:44, 39 minutes)::

    PASS  drc          3 of 3 items passed, 2039 s
    PASS  lvs          11 of 11 items passed, 2220 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 121 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr_460: 31 passed; not applicable: frozen, rebuilt, levels

This is the release of Popa-RCR-460 1.0. ``popa_rcr``'s release run followed
in the same clone (``signoff run signoff/popa_rcr.toml --release``, from 22:24,
46 minutes)::

    PASS  frozen       4 of 4 items passed, 562 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=20.867 period_ns=11.764 setup_slack_ns=0.63843 hold_slack_ns=0.057641 ...
    SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

Its figures are release-5's, so release 2.0 still signs off with the release
bars at this commit.

The kit's extra DRC rules
-------------------------

``signoff run signoff/popa_rcr_460.extra_rules.toml --only drc`` on full-5's
GDS (sha256 ``a10730ec...``, equal to release-7's but for time stamps) ran
862 rules in 3,937 s and left no marker (run drc-extra-460). The SRAMs are
the kit's and were not checked inside, and density is the own check's.

CI
--

``.ci/run`` in a new clone with an empty HOME passed 15 of 15 at f510d10
(1,849 s) and at cdd91e1 (1,879 s), each beside a sign-off run of release-7.

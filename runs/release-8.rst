release-8 and release-9: ``make signoff`` of both levels in one command
=======================================================================

Release-7 signed off both levels, but ran its last steps by hand after two
faults of the recipe (runs/release-7.rst). These two runs are the mended
``make signoff`` from a new clone, each with an empty HOME and an empty build
folder, beside the lock's source so that ``lock`` is judged, with the command::

    make signoff SIGNOFF_ARGS_popa_rcr=--release SIGNOFF_ARGS_popa_rcr_460=--release

Both levels' records are in runs/signoff.csv (``popa_rcr``'s from release-5,
the derivative's from release-7, commit ba5953a), so each level's one sign-off
run is its release run and compares its figures with the record.

release-8, commit 55045d1
-------------------------

Commit 55045d1 holds the design, flow and sign-off inputs of 2a2b0c0
(release-7); the commits between changed the record, documents, the recipe
(e602b70) and the extra-rules configuration. The command ran from 23:50 to
01:38 (1 hour 48 minutes) and exited 0.

- Builds: both rebuilt releases passed their checksums (``6_final.def: OK``
  for release 1.1 and release 2.0). The derivative's final DEF is sha256
  ``159ad0e0...``, full-5's and release-7's. Its layout ran once, its views
  were written at 00:03 and its sign-off run followed, beside ``popa_rcr``'s
  build.
- Derivative, ``signoff run signoff/popa_rcr_460.toml --release`` (00:03 to
  00:39)::

      PASS  drc          3 of 3 items passed, 1827 s
      PASS  lvs          11 of 11 items passed, 1979 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  faults       5 of 5 items passed, 101 s
      PASS  record       17 of 17 items passed, 0 s
      figures: bench_tile_cycles=168 bench_pilot_gap_cycles=14 synth_cells=40157 ... power_mw=16.928 period_ns=11.764 setup_slack_ns=0.6268 hold_slack_ns=0.057784 ...
      SIGNOFF PASS popa_rcr_460: 31 passed; not applicable: frozen, rebuilt, levels

- ``popa_rcr``, ``signoff run signoff/popa_rcr.toml --release`` (00:39 to
  01:22), after the derivative's run had ended::

      PASS  frozen       4 of 4 items passed, 420 s
      PASS  power        4 of 4 items passed, 731 s
      PASS  lvs          11 of 11 items passed, 2542 s
      PASS  goals        6 of 6 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       17 of 17 items passed, 0 s
      figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=49368 ... power_mw=20.867 period_ns=11.764 setup_slack_ns=0.63843 hold_slack_ns=0.057641 ...
      SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

- Derivative, own checks (beside ``popa_rcr``'s sign-off run): ``clk: 5114
  sinks, insertion 2.487 to 2.919 ns, skew 0.432 ns``; ``tck: 62 sinks,
  insertion 0.281 to 0.331 ns``; decap: no window of 15,118 under 4%, lowest
  7.23%; spares: farthest row site 141.2 um; MBIST drop 1.004% (VDD) and
  0.897% (VSS); DENSITY PASS, 35 of 35 rules; VIEWS LEF PASS, VIEWS LIB PASS
  (152 ports in 3 views); ABSTRACT PASS (154 pins). 18 netlist simulations
  passed: 17 chains (375 shift cycles), the reset check, the clean MBIST run
  of 11 macros, each macro faulty alone, 4 run-tag cases.
- ``popa_rcr``, own checks: clock 2.281 to 2.843 ns (skew 0.562 ns), decap (no
  window of 14,548 under 4%), spares (131.3 um), supply, SUPPLY PINS PASS
  against release 1.1, MBIST drop, DENSITY PASS (35 of 35); VIEWS LEF PASS,
  VIEWS LIB PASS; ``LEF PINS EQUAL`` against release 1.1's abstract;
  equivalence-2.0 ``Verdict: EQUIVALENT``; ``check-release-2.0: DEF
  a001c13a...`` and ``compare_gds: 16875230 records equal but for time stamps
  and the renamed instance names``. 20 netlist simulations passed: 17 chains
  (397 shift cycles), the reset check, the clean MBIST run, each of 13 macros
  faulty alone, 4 run-tag cases.

Release-8 did not compare ``popa_rcr``'s bench logs with release 2.0's. That
was done after it by hand, in its clone: sign-off's bench alone
(``--only bench``) on release 2.0's sources as rebuilt there
(``build/base-2.0``) passed, and its 12 logs equalled release-8's sign-off
bench logs but for the bench's ``$finish`` place (the bench body now lies in a
file shared by both tops), the wall time and the host figures. The comparison
became ``make compare-bench-2.0`` (scripts/compare_bench_logs.py), part of
``popa_rcr``'s own checks in ``make signoff`` from commit 7251f4f, and
``make compare-bench-faults`` saw it reject five faulty copies of the logs (a
figure moved by one, a dropped verdict, a missing log, an empty log, a changed
``$finish`` time), each with its own message (run bench-2.0-1, in the
project's checkout at 7251f4f's content: ``BENCH LOGS EQUAL: 12 of 12``).

release-9, commit 7251f4f
-------------------------

Commit 7251f4f adds ``compare-bench-2.0`` to ``popa_rcr``'s own checks in
the recipe, and nothing else that the build or sign-off reads. The command
ran from 01:43 to 03:32 (1 hour 49 minutes) and exited 0. CI ran beside it
(below).

- Builds: ``6_final.def: OK`` for release 1.1 and release 2.0. The
  derivative's final DEF is sha256 ``159ad0e0...`` again; its views were
  written at 01:57.
- Derivative, ``--release`` (01:57 to 02:34)::

      PASS  ir           2 of 2 items passed, 1460 s
      PASS  drc          3 of 3 items passed, 1837 s
      PASS  lvs          11 of 11 items passed, 2038 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  faults       5 of 5 items passed, 106 s
      PASS  record       17 of 17 items passed, 0 s
      figures: bench_tile_cycles=168 bench_pilot_gap_cycles=14 synth_cells=40157 ... power_mw=16.928 period_ns=11.764 setup_slack_ns=0.6268 hold_slack_ns=0.057784 ...
      SIGNOFF PASS popa_rcr_460: 31 passed; not applicable: frozen, rebuilt, levels

- ``popa_rcr``, ``--release`` (02:34 to 03:16)::

      PASS  frozen       4 of 4 items passed, 409 s
      PASS  power        4 of 4 items passed, 721 s
      PASS  lvs          11 of 11 items passed, 2493 s
      PASS  goals        6 of 6 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       17 of 17 items passed, 0 s
      figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=49368 ... power_mw=20.867 period_ns=11.764 setup_slack_ns=0.63843 hold_slack_ns=0.057641 ...
      SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

- Every item text of both sign-off reports (365 items of the derivative's,
  364 of ``popa_rcr``'s) equals release-8's, but for the clone's folder in
  the four bench faults' log paths.
- Own checks of both levels: the same lines as release-8's (clock, decap,
  spares, supply, MBIST drop, density, views, abstract, ``LEF PINS EQUAL``,
  ``SUPPLY PINS PASS``, ``Verdict: EQUIVALENT``, ``check-release-2.0: DEF
  a001c13a...``, ``compare_gds: 16875230 records equal ...``), and
  ``BENCH LOGS EQUAL: 12 of 12 logs equal but for the $finish place, wall
  time and host figures``. ``popa_rcr``'s MBIST drop read 1.480% (VDD) and
  1.516% (VSS), as in release 2.0. 38 netlist simulations passed (20 of
  ``popa_rcr``, 18 of the derivative), and none failed.
- The recipe's summary::

      SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS popa_rcr_460: 31 passed; not applicable: frozen, rebuilt, levels

This is the release run of Popa-RCR-460 1.0 at commit 7251f4f, with release
2.0 kept.

CI
--

``.ci/run`` in a new clone of 7251f4f with an empty HOME passed 15 of 15 in
1,794 s, beside release-9's sign-off runs.

Not run here
------------

The kit's extra DRC rules were not run again: release-9's derivative GDS is
that of full-5's layout, on which drc-extra-460 ran (runs/drc-extra.rst), and
``popa_rcr``'s equals release 2.0's record by record. The release-6 statement
that ``popa_rcr``'s bench logs were identical byte for byte to release 2.0's
could not be checked again: sign-off's logs carry the wall time, so two runs'
logs differ in that line at least. The comparison is now the scripted one
above.

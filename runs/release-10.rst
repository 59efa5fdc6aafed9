release-10 and release-11: release 2.1 and Popa-RCR-460 1.1
===========================================================

Releases 2.1 of ``popa_rcr`` and 1.1 of ``popa_rcr_460`` carry one mend of the
ingress parser: a packet held by a cut is taken on the FIFO credit alone, also
while an MBIST run is requested (commit 09d81d7). Before it, a tile cut by a
new packet while a run was requested stopped traffic and the run for good,
because the parser returned to the gap with the packet held and waited for a
slot that the MBIST hold kept shut, while the MBIST controller waited for the
parser to be idle. The same commit moves the NCO's ``theta_in_four_cycles``
assertion to the loop's free-running clock with a reset disable, which adds no
logic. The parser's change reaches the netlist (``popa_rcr`` 49,340 cells at
synthesis against release 2.0's 49,368, the same 5,513 registers), so both
levels were laid out anew from their unchanged floorplans and flow settings.

Trial layouts
-------------

full-12 (``popa_rcr``) and 460-full-6 (the derivative) ran ``make
layout-eco`` in the project's checkout at commit 09d81d7, side by side at 8
threads each.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-12
     - 460-full-6
     - 460-full-7
   * - Global routing overflow
     - 17,033 tracks on 10,001 edges, none short
     - 5,290 tracks on 4,203 edges, none short
     - the same
   * - Router DRC after the ECO
     - 0
     - 0
     - 0
   * - ECO: hold at the fast corner, delay cells
     - +0.028 to +0.066 ns, 13 cells
     - +0.016 to +0.066 ns, 12 cells
     - the same
   * - Sign-off ``slack`` (``--only slack,electrical``): setup, hold
     - +0.456 ns, +0.063 ns
     - +0.283 ns, +0.055 ns
     - +0.283 ns, +0.055 ns
   * - Sign-off ``electrical``
     - 28 of 28
     - 25 of 28
     - 28 of 28
   * - Final DEF sha256
     - ``50e4a3e4...``
     - ``a17b5cb2...``
     - ``847258da...``

460-full-6 failed ``electrical`` on one pin in all three modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2974/Y 314.6 fF (at most 300)

``rebuffer2974`` is an ``sg13g2_inv_1`` from the repair at global routing. Its
load is 281 fF at the typical corner and 314.6 fF with the slow corner's
capacitance scale of 1.12. The ECO's own timing saw the same miss in its final
report but repaired only drivers over the set output slew (2.0 ns), and this
one switches at 2.00 ns. The ECO now also takes every driver in the slow
corner's capacitance violations to the stronger cell of its family, or a
buffer at its output (commit 56a3110). 460-full-7 is the derivative's layout
again with that ECO: ``rebuffer2974 from sg13g2_inv_1 to sg13g2_inv_4 for its
drive``, and nothing else changed. ``popa_rcr`` has no such driver, so its ECO
makes the same changes with either script and full-12 stands.

Against the releases before the mend, setup fell from +0.638 to +0.456 ns
(``popa_rcr``) and from +0.627 to +0.283 ns (derivative). The derivative's
fall is more than the 2% of the period (0.235 ns) that sign-off's ``record``
allows, and both layouts are new, so both levels take new records
(``--record``) in the release run.

Release run
-----------

release-10 is a new clone of commit 4437a10 at 17:51, with an empty HOME and an
empty build folder, beside the lock's source so that ``lock`` is judged::

    make signoff SIGNOFF_ARGS_popa_rcr=--record SIGNOFF_ARGS_popa_rcr_460=--record

Both layouts repeated the trials exactly: final DEFs ``50e4a3e4...`` (full-12)
and ``847258da...`` (460-full-7). Release 1.1 rebuilt to its checksum.

The derivative's sign-off failed on one check of the project's own making::

    FAIL  faults       ...
        error pilot_gap_long: patch exited with 1: 1 out of 2 hunks FAILED -- saving rejects to file rtl/ingress_parser.sv.rej
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=168 bench_pilot_gap_cycles=14 synth_cells=40292 die_area_um2=7.2146e+06 core_area_um2=6.9815e+06 cell_area_um2=8.0906e+05 wire_length_um=4.3885e+06 power_mw=16.926 period_ns=11.764 setup_slack_ns=0.28313 hold_slack_ns=0.05502 timed_endpoints=55440 exceptions=20 excepted_endpoints=10330 max_delays_ns=198.53
    SIGNOFF FAIL popa_rcr_460 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The fault ``tests/faults/pilot_gap_long.patch`` still named the gap's load as
it was written before the grade's ``PILOT_GAP`` parameter (commit 83cdc6f), so
it had not applied since that commit, and no run between that commit and this
one had planted the derivative's faults. Its first hunk now loads
``PILOT_GAP + 2`` (commit b316a2a), and ``--only faults`` caught all five
faults in the project's checkout.

The derivative's own checks then missed the spare-cell reach::

    row sites sampled every 2 um: 226954, farthest 150.6 um from a whole spare group at (649.4, 39.7) um, 2 beyond 150 um
    MISS 2 sampled row sites lie beyond 150 um of a whole spare group, the farthest 150.6 um

The site lies in the south-west corner of the TAP's placement region. Two
groups of the spare grid were planned inside that region, which the TAP's
cells fill, and the legalizer moved them to the row above the region and
spread one of them over 50 um (group 1), so the far corner of its outline was
out of reach. Popa-RCR-460 1.0 had the same region and grid, with the
farthest site at 141.2 um. A group planned inside a placement region now keeps
its place and gains two more just outside the region's west and east sides at
its height (``flow/spare_cells.tcl``). A first version that moved such groups
out instead (460-full-8, not kept) left the middle of the MBIST controller's
region at 153.3 um in the flow's own final check. ``popa_rcr`` has no
placement region, so its spare grid and layout do not change.

The rest of release-10 passed. ``popa_rcr``'s record run::

    PASS  frozen       4 of 4 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  power        4 of 4 items passed, 812 s
    PASS  lvs          11 of 11 items passed, 2589 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=97 bench_pilot_gap_cycles=14 synth_cells=49327 die_area_um2=8.3651e+06 core_area_um2=8.0966e+06 cell_area_um2=9.2185e+05 wire_length_um=4.6566e+06 power_mw=20.571 period_ns=11.764 setup_slack_ns=0.45574 hold_slack_ns=0.062654 timed_endpoints=59584 exceptions=20 excepted_endpoints=11040 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks and all 20 netlist simulations passed (clock 2.229 to 2.702
ns, skew 0.473 ns; decap lowest 6.11%; spares 129.7 um; MBIST drop 1.480% and
1.517%; density 35 of 35; views, LEF against release 1.1's and supply pins
against release 1.1's). The derivative's own checks passed but for the spare
reach above, and its 18 netlist simulations passed. ``make signoff`` exited
with status 2. Its ``popa_rcr`` record is commit 3ddd196.

release-11
----------

release-11 is a new clone of commit 3ddd196 at 19:31, with an empty HOME and
an empty build folder, beside the lock's source::

    make signoff SIGNOFF_ARGS_popa_rcr=--release SIGNOFF_ARGS_popa_rcr_460=--record

Its recipe rebuilt release 1.1 (and with it release 1.0), release 2.1 from
commit 4437a10 and Popa-RCR-460 1.1 from commit e93b2a7, each to its
checksum (``6_final.def: OK``), and laid out both levels: final DEFs
``50e4a3e4...`` (full-12) and ``cb4435e8...`` (460-full-9), as in the
project's checkout.

Derivative, ``--record``::

    PASS  faults       5 of 5 items passed, 116 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=168 bench_pilot_gap_cycles=14 synth_cells=40292 die_area_um2=7.2146e+06 core_area_um2=6.9815e+06 cell_area_um2=8.0985e+05 wire_length_um=4.3896e+06 power_mw=16.921 period_ns=11.764 setup_slack_ns=0.23658 hold_slack_ns=0.066909 timed_endpoints=55440 exceptions=20 excepted_endpoints=10330 max_delays_ns=198.53
    SIGNOFF PASS popa_rcr_460: 30 passed; not applicable: frozen, rebuilt, levels, record

Its own checks::

    clk: 5114 sinks, insertion 2.384 to 2.930 ns, skew 0.545 ns (limits 3.0 and 0.6 ns)
    windows of 100 um at 10 um steps: 15118 hold logic, 50202 do not, 0 under 4.0%
    row sites sampled every 2 um: 226954, farthest 137.5 um from a whole spare group at (198.4, 825.9) um, 0 beyond 150 um
    mbist VSS: worst drop 10.8 mV (0.899%) at u_core.gen_bank\[6\].u_bank_if.u_sram.u_macro/VSS! (1758.2, 1231.4) um over 167666 terminals, fed at 6 pins
    DENSITY PASS: 35 of 35 rules passed; TM2.c and TM2.d are left to the chip
    VIEWS LIB PASS: 152 ports in 3 views
    ABSTRACT PASS: 154 pins, 152 of them from the pin list
    check-release-460-1.1: DEF cb4435e8221b4de562fa5a00fd76ca38b7b3469dfd18a553b533f55f995f023e
    compare_gds: 16633802 records equal but for time stamps
    BENCH LOGS EQUAL: 12 of 12 logs equal but for the $finish place, wall time and host figures
    scan shift PASS 4s SCAN PASS: 17 chains, 375 shift cycles

with ``equivalence-460-1.1`` EQUIVALENT and all 18 netlist simulations
passed. The derivative's record is commit b511d3d.

``popa_rcr``, ``--release`` (20:41 to 21:20)::

    PASS  frozen       4 of 4 items passed, 397 s
    PASS  power        4 of 4 items passed, 644 s
    PASS  drc          3 of 3 items passed, 2046 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr: 31 passed; not applicable: rebuilt, levels, faults

Its own checks repeated release-10's figures line for line (clock 2.229 to
2.702 ns, skew 0.473 ns; decap, 0 of 14,548 windows under 4%; spares 129.7 um;
MBIST drop 1.480% and 1.517%) and passed, with ``SUPPLY PINS PASS``,
``DENSITY PASS: 35 of 35 rules``, ``VIEWS LIB PASS: 152 ports in 3 views``,
``LEF PINS EQUAL``, ``equivalence-2.1`` EQUIVALENT, ``check-release-2.1: DEF
50e4a3e4...`` with 16,911,585 GDS records equal and ``BENCH LOGS EQUAL: 12 of
12``. All 20 netlist simulations passed (17 chains with 397 shift cycles, the
reset check, the clean MBIST run, each of 13 macros faulty alone, 4 run-tag
cases). ``make signoff`` exited 0 after 2 hours 3 minutes.

Derivative, ``signoff run signoff/popa_rcr_460.toml --release --out
build/signoff/popa_rcr_460-release`` in the same clone on the same results,
against the record that its ``--record`` run wrote, which is commit b511d3d's
(21:20 to 21:57)::

    PASS  drc          3 of 3 items passed, 1804 s
    PASS  lvs          11 of 11 items passed, 1973 s
    PASS  faults       5 of 5 items passed, 126 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr_460: 31 passed; not applicable: frozen, rebuilt, levels

Not run for these releases: the kit's extra DRC rules on either GDS.

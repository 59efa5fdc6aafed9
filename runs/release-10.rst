release-10: release 2.1 and Popa-RCR-460 1.1
============================================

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

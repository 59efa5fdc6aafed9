Runs
====

Every layout run of the block, in order. WNS and TNS are setup at the slow
corner, hold at the fast corner, each as the flow reported it at the stage
reached (extracted parasitics only at "final"). Overflow is that of global
routing, DRC the router's count after detailed routing, and area the
standard-cell area without fill. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - placement
     - -0.81
     - -1.31
     - -0.63 (no tree)
     - 0.0995 (placement)
     -
     - 886,480
     - `place-1 <place-1.rst>`_
   * - place-2
     - placement
     - +0.26
     - 0
     - -0.64 (no tree)
     - 0.0993 (placement)
     -
     - 858,084
     - `place-2 <place-2.rst>`_
   * - cts-1
     - clock tree
     - -0.83
     - -98.1
     - +0.10
     -
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-2
     - clock tree
     - +0.32
     - 0
     - +0.10
     -
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-3
     - clock tree
     - +0.42
     - 0
     - +0.10
     -
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-4
     - clock tree
     - +0.26
     - 0
     - +0.10
     -
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-5
     - global route
     - -0.187
     - -0.6
     - +0.104
     - none
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-6
     - global route
     - +0.177
     - 0
     - +0.104
     - none
     -
     -
     - `clock tree <cts.rst>`_
   * - cts-7
     - global route
     - -0.022
     - -0.04
     - +0.101
     - none
     -
     - 911,451
     - `clock tree <cts.rst>`_
   * - route-1
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - `routing <route.rst>`_
   * - route-2
     - detailed route
     -
     -
     -
     -
     - 0
     -
     - `routing <route.rst>`_
   * - route-3
     - final
     - -0.377
     - -1.25
     - +0.056
     -
     - 0
     - 923,306
     - `routing <route.rst>`_
   * - route-4
     - GDS
     - -0.377
     - -1.25
     - +0.056
     -
     - 0
     - 923,306
     - `routing <route.rst>`_
   * - full-1
     - GDS
     - +0.244
     - 0
     - +0.083
     - none
     - 0
     - 924,350
     - `full-1 <full-1.rst>`_
   * - full-2
     - final
     - -0.338
     - -1.33
     - -0.116
     - none
     - 0
     - 946,739
     - `full-2 to eco-5 <full-2.rst>`_
   * - eco-2
     - ECO on full-2
     - -0.540 (ECO)
     - -
     - +0.051 (ECO)
     - -
     - 0
     - -
     - `full-2 to eco-5 <full-2.rst>`_
   * - full-3
     - ECO, checks passed
     - -0.312
     - -1.11
     - +0.060
     - none
     - 0
     - 957,749
     - `full-2 to eco-5 <full-2.rst>`_
   * - full-4
     - final
     - +0.089
     - 0
     - -0.010
     - none
     - 0
     - 934,817
     - `full-2 to eco-5 <full-2.rst>`_
   * - full-5
     - ECO, checks passed
     - +0.089
     - 0
     - +0.039
     - none
     - 0
     - 934,861
     - `full-2 to eco-5 <full-2.rst>`_
   * - eco-4
     - ECO on full-5, GDS
     - +0.200
     - 0
     - +0.039
     - none
     - 0
     - 934,875
     - `full-2 to eco-5 <full-2.rst>`_
   * - eco-5
     - ECO without change, GDS
     - +0.200
     - 0
     - +0.039
     - none
     - 0
     - 934,875
     - `full-2 to eco-5 <full-2.rst>`_
   * - clean-1
     - ECO, GDS
     - +0.062 (ECO)
     - 0
     - +0.053 (ECO)
     - none
     - 0
     - -
     - `clean-1 to release-1 <clean.rst>`_
   * - grid-1
     - final (4 threads)
     - +0.48
     - 0
     - -
     - none
     - 0
     - -
     - `grid-1 to grid-4 <grid.rst>`_
   * - grid-2
     - final (4 threads)
     - -0.23
     - -0.64
     - -
     - none
     - 0
     - -
     - `grid-1 to grid-4 <grid.rst>`_
   * - grid-3
     - final (4 threads)
     - -
     - -
     - -
     - none
     - 0
     - -
     - `grid-1 to grid-4 <grid.rst>`_
   * - grid-4
     - final (4 threads)
     - -
     - -
     - -
     - none
     - 0
     - -
     - `grid-1 to grid-4 <grid.rst>`_
   * - clean-2
     - ECO, GDS
     - +0.077 (ECO)
     - 0
     - +0.055 (ECO)
     - none
     - 0
     - -
     - `clean-1 to release-1 <clean.rst>`_
   * - clean-3
     - ECO on clean-2's route, GDS
     - +0.219
     - 0
     - +0.055
     - none
     - 0
     - 934,792
     - `clean-1 to release-1 <clean.rst>`_
   * - release-1
     - make signoff, new clone
     - +0.219
     - 0
     - +0.055
     - none
     - 0
     - 934,792
     - `clean-1 to release-1 <clean.rst>`_
   * - release-2
     - make signoff, new clone (layout identical to clean-3)
     - +0.219
     - 0
     - +0.055
     - none
     - 0
     - 934,792
     - `release-2 <release-2.rst>`_
   * - base-1
     - release 1.0 rebuilt from commit 7422af2 (``make base-1.0``)
     - +0.076
     - 0
     - +0.056
     - none
     - 0
     - 934,792
     - `base-1 and revision-1 <revision.rst>`_
   * - revision-1
     - metal-only change of base-1 (11 pins moved, 11 nets rerouted)
     - sign-off +0.264
     -
     - sign-off +0.042
     - none
     - 0
     - 934,792
     - `base-1 and revision-1 <revision.rst>`_
   * - release-3
     - make signoff of release 1.1, new clone (layout identical to revision-1)
     - sign-off +0.264
     -
     - sign-off +0.042
     - none
     - 0
     - 934,792
     - `release-3 <release-3.rst>`_
   * - place-3
     - placement (release 2.0 RTL, pins from release 1.1's list)
     - +0.46
     - 0
     - - (no tree)
     -
     -
     -
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-3
     - ECO, GDS
     - +0.72 (flow)
     - 0
     -
     - none short
     - 0
     -
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-4
     - ECO, GDS
     - sign-off +0.431
     - 0
     - sign-off +0.054
     - none short
     - 0
     - 923,472
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-5
     - ECO (rejected: setup -2.966 after upsizing 115 drivers)
     - -2.966 (ECO)
     -
     - +0.068 (ECO)
     -
     -
     -
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-6
     - ECO, GDS
     - sign-off +0.430
     - 0
     - sign-off +0.054
     - none short (3,284 tracks over)
     - 0
     - 923,522
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-7
     - ECO, GDS (second clone)
     - sign-off +0.481
     - 0
     - sign-off +0.048
     - none short
     - 0
     - 925,052
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-8, full-9
     - ECO, GDS (decap misses at the trunk)
     -
     -
     -
     -
     - 0
     -
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-10
     - fill (stopped: tree target 3.18 ns)
     -
     -
     -
     -
     -
     -
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-11
     - ECO, GDS (second clone, commit 4c0b8ca)
     - sign-off +0.638
     - 0
     - sign-off +0.058
     - none short (8,945 tracks over)
     - 0
     - 924,221
     - `release 2.0 layouts <layout-2.rst>`_
   * - release-4
     - make signoff of release 2.0, new clone of 4c0b8ca (layout identical to
       full-11)
     - sign-off +0.638
     - 0
     - sign-off +0.058
     - none short
     - 0
     - 924,221
     - `release-4 and release-5 <release-4.rst>`_
   * - release-5
     - make signoff of release 2.0, new clone of a8a9963 (layout identical to
       full-11)
     - sign-off +0.638
     - 0
     - sign-off +0.058
     - none short
     - 0
     - 924,221
     - `release-4 and release-5 <release-4.rst>`_
   * - release-6
     - make signoff of popa_rcr at main, new clone of 8a05b2c (layout equal
       to full-11 but for one instance name)
     - sign-off +0.638
     - 0
     - sign-off +0.058
     - none short
     - 0
     - 924,221
     - `release-6 <release-6.rst>`_
   * - 460-place-1
     - popa_rcr_460, placement (commit e694fd2)
     - +0.63
     - 0
     - (no tree)
     -
     -
     - 732,842
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-1
     - popa_rcr_460, ECO, GDS
     - +0.378 (ECO)
     - 0
     - +0.065 (ECO)
     - none short (3,633 tracks over)
     - 0
     -
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-2
     - popa_rcr_460, ECO, GDS
     - +0.149 (ECO)
     - 0
     - +0.066 (ECO)
     - none short (2,788 tracks over)
     - 0
     -
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-3
     - popa_rcr_460, ECO, GDS (commit 8a05b2c)
     - sign-off +0.429
     - 0
     - sign-off +0.065
     - none short (2,933 tracks over)
     - 0
     - 821,898
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-trial-1
     - popa_rcr_460, ECO, GDS (regions, scan_en branch, branch pads)
     - quick sign-off +0.336
     - 0
     - quick sign-off +0.069
     - none short (9,808 tracks over)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-trial-2
     - popa_rcr_460, ECO, GDS (leaf clusters of 120 um)
     - quick sign-off +0.549
     - 0
     - quick sign-off +0.050
     - none short (6,090 tracks over)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-full-4
     - popa_rcr_460, ECO, GDS (tck root buffers, fill bars)
     - quick sign-off +0.470
     - 0
     - quick sign-off +0.052
     - none short (not kept)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-trial-4
     - popa_rcr_460, ECO, GDS (leaf clusters of 90 um)
     - quick sign-off +0.627
     - 0
     - quick sign-off +0.058
     - none short (6,007 tracks over)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-trial-5
     - popa_rcr_460, ECO, GDS (120 um, SRAM lead 0.30 ns; not kept)
     - +0.303 (ECO)
     - 0
     - +0.065 (ECO)
     - none short (3,276 tracks over)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-full-5
     - popa_rcr_460, ECO, GDS (commit 2a2b0c0; repeats 460-trial-4)
     - see release-7
     - 0
     - see release-7
     - none short (6,007 tracks over)
     - 0
     -
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - release-8, release-9
     - make signoff of both levels, new clones of 55045d1 and 7251f4f
       (final DEFs identical to full-5's and, with the table macro's name
       written back, to release 2.0's)
     - sign-off +0.627 (460), +0.638
     - 0
     - sign-off +0.058 (460), +0.058
     - none short
     - 0
     - 8.1137e5 (460, as sign-off rounds it), 924,221
     - `release-8 and release-9 <release-8.rst>`_
   * - 100mhz place-1 to place-5
     - popa_rcr_100mhz, placement (RTL of 73733de, 53,473 cells)
     - -0.300 to +0.067 (function); -0.480 (flow, ``scan_en``)
     - -0.480 (place-5)
     - no tree
     - 1,422 (place-2), 81 (place-3)
     -
     -
     - `popa_rcr_100mhz trials <popa_rcr_100mhz-place.rst>`_
   * - 100mhz grid-1, place-6
     - popa_rcr_100mhz, placement and a trial tree (RTL of 83cdc6f, 53,803
       cells; commit 7ed7f6d)
     - -0.229 (func, reset recovery); +0.172 after the tree
     - -0.229; 0 after the tree
     - +0.139 (slow corner, after the tree)
     - not run
     -
     - 994,674
     - `popa_rcr_100mhz trials <popa_rcr_100mhz-place.rst>`_
   * - 100mhz place-7
     - popa_rcr_100mhz, placement with the parser mend (53,616 cells; build
       inputs of commit 4437a10)
     - -0.014 (func, a scan output)
     - -0.01
     - no tree
     - not run
     -
     - 993,203
     - `popa_rcr_100mhz trials <popa_rcr_100mhz-place.rst>`_
   * - full-12
     - popa_rcr, ECO, GDS (parser mend, commit 09d81d7)
     - quick sign-off +0.456
     - 0
     - quick sign-off +0.063
     - none short (17,033 tracks over)
     - 0
     -
     - `release-10 <release-10.rst>`_
   * - 460-full-6
     - popa_rcr_460, ECO, GDS (parser mend, commit 09d81d7; not kept)
     - quick sign-off +0.283
     - 0
     - quick sign-off +0.055
     - none short (5,290 tracks over)
     - 0
     -
     - `release-10 <release-10.rst>`_
   * - 460-full-7
     - popa_rcr_460, 460-full-6 with the ECO's capacitance repair (commit
       56a3110)
     - quick sign-off +0.283
     - 0
     - quick sign-off +0.055
     - none short (5,290 tracks over)
     - 0
     -
     - `release-10 <release-10.rst>`_
   * - 460-full-8
     - popa_rcr_460, spare groups moved out of the placement regions (not
       kept)
     - not timed
     - 
     - 
     - none short
     - 
     -
     - `release-10 <release-10.rst>`_
   * - 460-full-9
     - popa_rcr_460, spare groups beside the placement regions (commit
       e93b2a7)
     - quick sign-off +0.237
     - 0
     - quick sign-off +0.067
     - none short (5,290 tracks over)
     - 0
     -
     - `release-10 <release-10.rst>`_

Sign-off runs (whole runs of the sign-off command on a layout's final DEF and
GDS, unless the layout column names ``--only``):

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Record
   * - signoff-1
     - full-2
     - FAIL: slack, electrical, drc (density), record
     - `signoff-1 <signoff-1.rst>`_
   * - signoff-2
     - release-1
     - FAIL: drc (AFil.g, TM2.c); 27 passed
     - `clean-1 to release-1 <clean.rst>`_
   * - drc-1
     - clean-3 with the fill of commit 4215ae9 (``--only drc``)
     - FAIL: drc (TM2.c only)
     - `clean-1 to release-1 <clean.rst>`_
   * - signoff-3
     - release-2
     - PASS: 29 passed, none open
     - `release-2 <release-2.rst>`_
   * - release-2 ``--release``
     - release-2
     - PASS: 30 passed, nothing open (release 1.0)
     - `release-2 <release-2.rst>`_
   * - base-slack
     - base-1 (``--only slack,record``)
     - PASS: slack and record against release-2's figures
     - `base-1 and revision-1 <revision.rst>`_
   * - eco-1
     - revision-1 (``--only frozen,equiv,rtl,routing,antenna,structure,crossings``)
     - PASS: 7 passed
     - `base-1 and revision-1 <revision.rst>`_
   * - tag-1
     - release 1.1 RTL (``--only bench,coverage,mutants``)
     - PASS: coverage 99.1%, 96.5%; mutants 100%, 90%
     - `tag-1 <mbist-tag.rst>`_
   * - drc-extra-1
     - revision-1, the kit's extra rules (``--only drc``)
     - PASS: 862 rules, no marker
     - `drc-extra-1 <drc-extra.rst>`_
   * - signoff-4
     - release-3
     - PASS: 30 passed, none open
     - `release-3 <release-3.rst>`_
   * - release-3 ``--release``
     - release-3
     - PASS: 31 passed, nothing open (release 1.1)
     - `release-3 <release-3.rst>`_
   * - capture-1
     - clean-3, shift mode with ``scan_en`` free (``--only timing,goals``)
     - FAIL: slack (``scan_en`` into the falling-edge ``tdo`` and ``tdo_en``)
     - `capture-1 and capture-2 <capture.rst>`_
   * - capture-2
     - clean-3, ``scan_en`` into the ``tck`` chain as a crossing (``--only``
       timing checks, placement, goals)
     - timing passed; goals missed only the bench figures it did not run
     - `capture-1 and capture-2 <capture.rst>`_
   * - power-1
     - release 1.1 rebuilt (``--only power``, 2.0's limits)
     - PASS: 26.075 mW
     - `power-1 <power-1.rst>`_
   * - function-1
     - release 2.0 RTL (``make function``)
     - PASS: lock, design, bench, coverage 99.1% and 96.5%, mutants 96.7%
       and 90%
     - verification notes, Coverage and mutants
   * - full-4, full-6, full-7, full-11
     - ``--only`` every layout, timing and power group
     - full-4 FAIL on electrical (5 pins); full-6, full-7 and full-11 passed
       all 16 (20.920, 20.907 and 20.867 mW)
     - `release 2.0 layouts <layout-2.rst>`_
   * - drc-extra-2
     - full-11's GDS, the kit's extra rules (``--only drc``)
     - PASS: 862 rules, no marker
     - `drc-extra-1 and drc-extra-2 <drc-extra.rst>`_
   * - release-4
     - release-4
     - FAIL: goals (the met power goal still on the pending list); 29 passed
     - `release-4 and release-5 <release-4.rst>`_
   * - release-5
     - release-5
     - PASS: 30 passed, none open (release 2.0)
     - `release-4 and release-5 <release-4.rst>`_
   * - release-5 ``--release``
     - release-5
     - PASS: 31 passed, nothing open (release 2.0)
     - `release-4 and release-5 <release-4.rst>`_
   * - release-6
     - release-6
     - PASS: 30 passed, record compared (popa_rcr at main)
     - `release-6 <release-6.rst>`_
   * - signoff-460-0
     - popa_rcr_460, 460-full-1, while 460-full-2 and 460-full-3 wrote the
       same folder
     - not a record of one layout (29 passed, record failed)
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - signoff-460-1
     - popa_rcr_460, 460-full-3, every mode
     - OPEN: 29 passed, record open (pending); 17.068 mW
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - function_460
     - popa_rcr_460 RTL at 6923d17 (``--only lock,design,bench,coverage,mutants``)
     - PARTIAL, all five passed: coverage 99.1% and 96.6%, mutants 29 of 30
       and 17 of 20
     - verification notes, Coverage and mutants of popa_rcr_460
   * - release-7 (derivative, ``--record``)
     - popa_rcr_460, release-7's layout (full-5's DEF), clone of 2a2b0c0
     - PASS: 30 passed, record written (Popa-RCR-460 1.0)
     - `release-7 <release-7.rst>`_
   * - release-7 (derivative, ``--release``)
     - popa_rcr_460, release-7's layout, with the record of ba5953a
     - PASS: 31 passed, nothing open, record compared (Popa-RCR-460 1.0)
     - `release-7 <release-7.rst>`_
   * - release-7 (popa_rcr, ``--release``)
     - popa_rcr, release-7's layout (release 2.0's DEF)
     - PASS: 31 passed, nothing open, record compared (release 2.0 kept)
     - `release-7 <release-7.rst>`_
   * - drc-extra-460
     - full-5's GDS, the kit's extra rules (``--only drc``)
     - PASS: 862 rules, no marker
     - `drc-extra-1 and drc-extra-2 <drc-extra.rst>`_
   * - release-8 (both levels, ``--release``)
     - release-8's layouts, ``make signoff`` in a clone of 55045d1
     - PASS popa_rcr_460 and PASS popa_rcr: 31 passed each, nothing open,
       record compared
     - `release-8 and release-9 <release-8.rst>`_
   * - bench-2.0-1
     - release 2.0's sources and this project's at 7251f4f's content
       (``--only bench`` each, ``make compare-bench-2.0``)
     - PARTIAL, bench passed in both; 12 of 12 logs equal
     - `release-8 and release-9 <release-8.rst>`_
   * - release-9 (both levels, ``--release``)
     - release-9's layouts, ``make signoff`` in a clone of 7251f4f
     - PASS popa_rcr_460 and PASS popa_rcr: 31 passed each, nothing open,
       record compared (Popa-RCR-460 1.0, release 2.0 kept)
     - `release-8 and release-9 <release-8.rst>`_
   * - lead-faults
     - popa_rcr_460 (``--only faults``)
     - PASS: 5 of 5 faults caught
     - verification notes, Testbench of popa_rcr_460
   * - 460-trial-1, 460-trial-2 quick
     - ``--only slack,clocks,electrical,power``
     - FAIL on electrical (``tck`` fanout 9); the rest passed, 17.315 and 16.572 mW
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-full-4, 460-trial-4 quick
     - ``--only slack,clocks,electrical,power``
     - all four passed, 16.542 and 16.928 mW
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 100mhz-function
     - popa_rcr_100mhz, RTL of 83cdc6f (``--only
       lock,design,bench,coverage,mutants``, ``make DESIGN=popa_rcr_100mhz
       function``)
     - PARTIAL: 5 passed, none failed; coverage 100% of lines and branches,
       mutants 30 of 30 and 19 of 20 (survivor 100, ``stage0_valid`` without
       its reset); gap 15, tile 98
     - verification notes, Testbench of popa_rcr_100mhz
   * - 100mhz-early
     - place-6's DEF (``--early``, ``make DESIGN=popa_rcr_100mhz early``)
     - PARTIAL: 4 passed (lock, constrained, exceptions, sdc), none failed
     - `popa_rcr_100mhz trials <popa_rcr_100mhz-place.rst>`_
   * - 100mhz-function-2, 100mhz-early-2
     - popa_rcr_100mhz at commit 1ef2dce (``make DESIGN=popa_rcr_100mhz
       function``, then ``early`` on the placed DEF, sha256 ``4c0739b0...``)
     - PARTIAL: 6 passed (lock, design, bench, coverage, mutants, faults),
       none failed, gap 15, tile 98, mutants 30 of 30 and 19 of 20, faults 5
       of 5; early PARTIAL: 4 passed (lock, sdc, constrained, exceptions),
       none failed, 76,452 timed endpoints
     - verification notes, Coverage and mutants of popa_rcr_100mhz
   * - 100mhz-faults
     - popa_rcr_100mhz, commit 1ef2dce's five own faults (``--only faults
       -j 4``)
     - PARTIAL: faults passed, 5 of 5 caught (314 s)
     - verification notes, Coverage and mutants of popa_rcr_100mhz
   * - trial1-slack, trial2-slack, trial4-slack
     - full-12, 460-full-6, 460-full-7 and 460-full-9 in the project's
       checkout (``--only slack,electrical``)
     - full-12 passed both (+0.456, +0.063 ns); 460-full-6 FAIL on
       electrical (one pin at 314.6 fF against 300); 460-full-7 and 460-full-9
       passed both (+0.283 and +0.237 ns setup)
     - `release-10 and release-11 <release-10.rst>`_
   * - trial1-layout
     - full-12 (``--only rtl,equiv,antenna,routing,drc``)
     - PARTIAL: all five passed
     - `release-10 and release-11 <release-10.rst>`_
   * - release-10 (both levels, ``--record``)
     - ``make signoff`` in a clone of 4437a10; full-12 and 460-full-7
     - PASS popa_rcr: 30 passed, record written (release 2.1's record); FAIL
       popa_rcr_460: 29 passed, ``faults`` failed on a stale patch
     - `release-10 and release-11 <release-10.rst>`_
   * - release-11 (``popa_rcr`` ``--release``, derivative ``--record``)
     - ``make signoff`` in a clone of 3ddd196; full-12 and 460-full-9
     - PASS popa_rcr_460: 30 passed, record written (Popa-RCR-460 1.1);
       PASS popa_rcr: 31 passed, nothing open, record compared (release
       2.1)
     - `release-10 and release-11 <release-10.rst>`_
   * - release-11 (derivative, ``--release``)
     - release-11's derivative results, with the record of b511d3d
     - PASS: 31 passed, nothing open, record compared (Popa-RCR-460 1.1)
     - `release-10 and release-11 <release-10.rst>`_

Own-check runs on the final layout, outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
     - Record
   * - views-1
     - clean-3 (release-1)
     - ``check-views`` passed; netlist simulations on the handed-over netlist
       passed (16 runs)
     - `views-1 and views-bad-1 <views.rst>`_
   * - views-bad-1
     - views with a moved and a missing pin, a missing arc and a late output
     - ``check-views`` failed on each
     - `views-1 and views-bad-1 <views.rst>`_
   * - density-1
     - clean-3 with the fill of commit 4215ae9
     - ``check-density`` passed, 35 of 35 rules
     - `density-1 and density-bad-1 <density.rst>`_
   * - density-bad-1
     - the same GDS without the front-end fill
     - ``check-density`` failed on AFil.g (31.92%)
     - `density-1 and density-bad-1 <density.rst>`_
   * - tck-1
     - base-1's views
     - the ``tck`` mean arrival carries the constraints' driving cell, which
       the tree arcs leave out
     - `tck-1 <tck.rst>`_
   * - release-3 checks
     - release-3
     - every own check, ``check-views`` and 20 netlist simulations passed
       (base layers equal to release 1.0's)
     - `release-3 <release-3.rst>`_
   * - base-layers-bad-1, spares-bad-1, tag-netsim-1
     - copies of base-1's GDS and database, and base-1's netlist
     - each check failed on its bad inputs and passed on the good ones
     - `base-1 and revision-1 <revision.rst>`_
   * - full-6 checks
     - full-6
     - ``check-layout`` missed decap (30 windows, worst 2.37%); every other own
       check and all 20 netlist simulations passed
     - `release 2.0 layouts <layout-2.rst>`_
   * - full-11 checks
     - full-11
     - ``check-decap`` (lowest 6.55%), ``check-clock`` (skew 0.562 ns),
       ``check-spares`` (131.3 um), ``check-views`` and ``check-lef`` passed
     - `release 2.0 layouts <layout-2.rst>`_
   * - checks-bad-2
     - copies of release 1.1's DEF, LEF and Liberty with one fault each
     - ``check-supply-pins``, ``check-lef``, the pin list and the Liberty
       comparison failed on each and passed on the good files
     - `checks-bad-2 <checks-2.rst>`_
   * - release-4 and release-5 checks
     - release-4, release-5
     - every own check, ``check-views``, ``check-lef`` and 20 netlist simulations passed
     - `release-4 and release-5 <release-4.rst>`_
   * - 460-full-1 checks
     - 460-full-1
     - ``check-clock`` missed (3.012 ns), ``check-decap`` missed (3.45%),
       ``check-spares`` missed (150.8 um); ``check-supply`` passed
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-3 checks
     - 460-full-3
     - ``check-layout``: clock (skew 0.540 ns), decap, spares (140.9 um),
       supply and MBIST drop (1.004%, 0.898%) passed; ``check-density``
       failed on M2Fil.h, M3Fil.h and M5Fil.h in one window over the logic
       region (pending)
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-placed netlist simulations
     - 460-place-1's netlist
     - 17 chains, the reset check (IDCODE ``0x10460001``), the MBIST run with
       every macro clean and with each of the 11 macros faulty alone, and 4
       run-tag cases passed; 12 bad-input cases caught
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-3 netlist simulations
     - 460-full-3's final netlist (``make DESIGN=popa_rcr_460 sim-netlist``)
     - 18 passed: 17 chains (375 shift cycles), the four-state reset check,
       the clean MBIST run of 11 macros, each of banks 0 to 9 and the table
       faulty alone, and 4 run-tag cases (69 s)
     - `popa_rcr_460 layouts <popa_rcr_460-layout-1.rst>`_
   * - 460-full-4 checks
     - 460-full-4
     - ``check-clock`` passed (skew 0.585 ns, over full-3's 0.540 ns),
       decap (lowest 6.61%), spares (134.6 um), supply and MBIST drop passed;
       ``check-density`` passed 35 of 35 with the fill bars
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - 460-trial-4, 460-trial-5 clock checks
     - 460-trial-4, 460-trial-5
     - ``check-clock`` passed: skew 0.432 and 0.522 ns
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - density-460-2 and drc-460-2
     - full-3's merged GDS filled with the bars (``check-density``;
       ``--only drc`` on a copy of the configuration)
     - DENSITY PASS, 35 of 35 rules; drc PASS, 3 of 3
     - implementation notes, Closure of popa_rcr_460
   * - release-8 and release-9 checks
     - release-8, release-9 (both levels)
     - every own check of both levels, ``check-views``, ``check-lef``,
       ``check-abstract``, ``equivalence-2.0``, ``check-release-2.0`` and 38
       netlist simulations (20 and 18) passed; ``compare-bench-2.0`` in
       release-9: 12 of 12 logs equal
     - `release-8 and release-9 <release-8.rst>`_
   * - bench-logs-bad-1
     - five faulty copies of bench-2.0-1's logs (``make compare-bench-faults``)
     - the comparison failed on each with its own message
     - `release-8 and release-9 <release-8.rst>`_
   * - release-2.0-main
     - main's popa_rcr layout with the closure's shared scripts and the fill
       setting (``make check-release-2.0``)
     - DEF sha256 ``a001c13a...`` (release 2.0's); GDS equal to release
       2.0's in 16,875,230 records but time stamps
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - hold-100mhz-1
     - both released levels at commit 10ab5bf, from an empty build folder on
       a new machine (``make equivalence-2.0 layout-eco check-release-2.0
       compare-bench-2.0`` and the same for ``DESIGN=popa_rcr_460``), beside
       the grade's four-state bench (``make DESIGN=popa_rcr_100mhz bench``)
     - both netlists EQUIVALENT to their releases'; release 2.0 and
       Popa-RCR-460 1.0 rebuilt with their checksums (runs/base-2.0.sha256,
       runs/base-460-1.0.sha256); main's DEFs ``a001c13a...`` (with the
       rename) and ``159ad0e0...``, GDS equal in 16,875,230 and 16,601,228
       records but time stamps; bench logs 12 of 12 equal for each; grade
       bench 12 of 12 BENCH PASS
     - README, Popa-RCR 100 MHz
   * - ci-11
     - ``.ci/run`` in a new clone of commit 1ef2dce, empty HOME, on a new
       machine
     - 22 of 22 steps passed in 1,003 s; the grade's placed DEF has
       place-6's sha256 ``4c0739b0...``; grade function: coverage 100% and
       100%, mutants 30 of 30 and 19 of 20, own faults 5 of 5
     - README, Popa-RCR 100 MHz
   * - 100mhz-repeat-1
     - popa_rcr_100mhz at commit 722967e on a new machine: ``make
       DESIGN=popa_rcr_100mhz layout-cts``, ``check-clock``,
       ``power-estimate`` on the trial tree, ``check-ir-phases``,
       ``check-ir-phases-fault`` and ``report-unit-slack`` on the placement
     - placed DEF sha256 ``4c0739b0...`` as place-6; clk 2.215 to 2.657 ns,
       skew 0.442 ns; 23.174 mW; drop 1.220/1.441% and 1.218/1.461%, both
       phases at once 2.005/2.502% (misses, as it must): grid-1's figures
       exactly
     - implementation notes, Power of popa_rcr_100mhz
   * - ci-12
     - ``.ci/run`` in a new clone of commit cfcdaa4, empty HOME
     - 22 of 22 steps passed in 1,093 s; the grade's placed DEF again
       ``4c0739b0...``
     - README, Popa-RCR 100 MHz
   * - 100mhz-netsim-2
     - popa_rcr_100mhz, the netlist of place-6's placed database at commit
       d6830bf (``make DESIGN=popa_rcr_100mhz -k sim-netlist`` and
       ``sim-cases``)
     - 32 passed: 17 chains (481 shift cycles), the four-state reset check,
       the clean MBIST run, each of the 25 macros faulty alone failing its own
       flag, and 4 run-tag cases; 15 bad inputs each caught by its check
     - `popa_rcr_100mhz trials <popa_rcr_100mhz-place.rst>`_
   * - compare-gds-bad
     - release 2.0's GDS with one coordinate changed, cut short, missing, and
       main's GDS without the rename
     - ``scripts/compare_gds.py`` failed on each
     - `popa_rcr_460 closure <popa_rcr_460-layout-2.rst>`_
   * - views-460-1 and abstract-bad-460-1
     - full-3's views (``make DESIGN=popa_rcr_460 views``, ``check-views``,
       ``check-abstract``); 13 faulty abstracts and a missing file
       (``make check-abstract-faults``)
     - views made and both checks passed; the abstract check failed on each
       bad input with its own message
     - integration notes, Derivative popa_rcr_460
   * - hold-2.1-1
     - the project's checkout at commit 12fae83's rules, full-12 and
       460-full-7 (``make equivalence-2.1 check-release-2.1
       compare-bench-2.1 compare-bench-faults`` and the derivative's four,
       with releases rebuilt from 4437a10)
     - both rebuilds to their checksums, both netlists EQUIVALENT, DEFs
       ``50e4a3e4...`` and ``847258da...`` equal, GDS 16,911,585 and
       16,662,296 records equal, bench logs 12 of 12 each, five faulty log
       copies rejected for each level; the derivative's release was then
       moved to e93b2a7, whose checks run in release-11
     - verification notes, Equivalence and the RTL comparison
   * - check-release-bad-2.1
     - ``make check-release-2.1`` on a final DEF with one added blank, on a
       folder without a DEF, and for the wrong level
     - failed on each with its own message
     - verification notes, Equivalence and the RTL comparison
   * - 100mhz-function-3
     - popa_rcr_100mhz with the parser mend and the new cases (``--only
       lock,design,bench,coverage,mutants,faults -j 4``)
     - PARTIAL, 6 passed, none failed: coverage 100% of 1,185 lines and 501
       branches, mutants 30 of 30 and 19 of 20 (survivor 100), faults 5 of 5;
       gap 15, tile 98
     - verification notes, Coverage and mutants of popa_rcr_100mhz
   * - ci-13
     - ``.ci/run`` in a new clone of commit 3ddd196, empty HOME, at a lower
       priority beside release-11's builds
     - 22 of 22 steps passed in 1,369 s; the grade's placed DEF
       ``2837d711...`` as place-7
     - README, Popa-RCR 100 MHz

base-1 and revision-1: release 1.1 as a metal-only change
=========================================================

base-1: release 1.0 rebuilt
---------------------------

``make base-1.0`` exported commit 7422af2 into ``build/base-1.0`` and ran its
own ``make layout-eco views`` there (7 minutes on 8 threads, and 2 for the
views). The final DEF's checksum is now recorded in ``runs/base-1.0.sha256``,
and the rule holds every later rebuild to it::

    87331f212b75d97577d44e8ff003458d776c1ec4b786a0d565764eee4783d994  6_final.def

Release-2's own DEF cannot be compared byte for byte, because its build folder
went with the machine it ran on and no checksum of it was recorded then. The
rebuild was held to release-2 by its sign-off figures instead:
``signoff run --only slack,record`` in the export (run base-slack) passed the
record check against release-2's ``runs/signoff.csv``::

    PASS  slack        63 of 63 items passed, 138 s
    PASS  record       4 of 4 items passed, 0 s
    figures: period_ns=11.764 setup_slack_ns=0.26358 hold_slack_ns=0.042053

The slacks are release-2's to the last digit (+0.263577 and +0.042053 ns). The
rule fails
plainly when the commit is missing from the checkout's history::

    base-1.0: release 1.0 (commit 1111111111111111111111111111111111111111) is not in this checkout's history

revision-1: the metal-only change
---------------------------------

``make layout-revision`` copies the final database of base-1 into the flow
variant ``eco`` and runs ``flow/metal_eco.tcl`` on it. The script checks that
each pin stands on its release 1.0 net, moves 11 pins, routes the nets again,
and writes ``6_1_fill.odb``, from which the flow's report and GDS steps run
as usual. The front-end fill is release 1.0's own part, and the metal fill is
drawn again only within 10 um of metal that changed.

The first tries failed the script's own TopMetal1 test and were stopped:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Every touched net's wire destroyed, layers as in the first route
     - ``net4913``, the inverted request with seven loads across 1,400 um,
       came back with a TopMetal1 jog: ``metal eco: net4913 was routed on
       TopMetal1``
   * - The same, with Metal5 as the top layer of the global route
     - The same jog
   * - Metal5 as the detailed router's top layer too
     - ``DRT-9675: 525 nets have wire above the top routing layer and are
       routed anew``. The route ended with 1,802 violations at its last
       reported iteration, and the extraction then refused the layout
       (``RCX-0577``, 308 faults)
   * - Nets that lose a pin routed anew, nets that only gain pins keep their
       wire (the kept script)
     - 0 violations, 0 antenna violations, no rerouted net on TopMetal1

The kept script routed 8 nets anew and joined 3 (``net1631``, ``net1632``,
``net4913``) to their new pins. The changed pins have large slack in the
flow's own timing (hold at least 0.236 ns on the TAP pins, 0.468 ns on the
MBIST gate; the reset pins tied high have no checks).

Metal fill, as drawn by ``flow/fill.py revise``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed shapes
     - Fill shapes removed
     - Fill shapes added
   * - Metal1, Metal5, TopMetal1
     - 0
     - 0
     - 0
   * - Metal2
     - 41
     - 284
     - 260
   * - Metal3
     - 33
     - 332
     - 306
   * - Metal4
     - 5
     - 194
     - 161

Sign-off on the revision, ``--only frozen,equiv,rtl,routing,antenna,
structure,crossings`` with the 1.1 RTL synthesized as ``files.synth``::

    PASS  structure    6 of 6 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  crossings    14 of 14 items passed, 110 s
    PASS  frozen       6 of 6 items passed, 138 s
    PASS  rtl          7 of 7 items passed, 343 s
    PASS  routing      6 of 6 items passed, 440 s

``frozen`` read 0 changes on base layers, pins, pin order, outline, ports and
TopMetal1, with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0 and ``nets_rerouted`` 11. ``equiv`` proved all 5,524
registers of the final netlist equal to the 1.1 synthesis. ``rtl`` proved
5,036 of 5,524 registers against the 1.1 RTL, and its note says that 488 of
its 20,335 compare points (the lanes' ``stage1_i`` registers) rest on 64
random runs of 20,000 cycles rather than a proof.

The views of the revision (``make views``) hold the same pins as release
1.0's. Against the views of base-1:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - ``popa_rcr.lef``
     - Identical (sha256 6c2e3a85...9c6215869c for both)
   * - ``popa_rcr_{slow,typ,fast}.lib``
     - The same arcs and numbers of values, which differ by at most 0.61 ps
       (slow), 0.35 ps (typical) and 0.19 ps (fast)
   * - ``popa_rcr_*_arrival.txt``, ``popa_rcr_func.sdc``
     - Identical
   * - ``popa_rcr_spares.txt``
     - A state column added (every cell of 102 groups whole, group 3 split)

Not run in revision-1: drc, lvs and the rest of sign-off, which run in the
whole sign-off of release 1.1.

Checks of release 1.1 on bad inputs
-----------------------------------

base-layers-bad-1 ran ``check-base-layers`` (4 threads, about 10 minutes a
file) on release 1.0's GDS against copies made by
``tests/cases/base_layer_faults.py``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - The same GDS
     - PASS, 11 of 11 layers
   * - An Activ fill shape moved by 10 nm
     - MISS, Activ.filler 1/22 (2 polygons, 0.1 um2)
   * - A GatPoly fill shape added (release 1.0 has none to move)
     - MISS, GatPoly.filler 5/22 in the final file only
   * - An ``sg13g2_inv_1`` moved by one site (0.48 um)
     - MISS, Activ, GatPoly, Cont and pSD
   * - One lone contact removed
     - MISS, Cont.drawing 6/0 (1 polygon, 0.0256 um2)
   * - A text label moved by 10 nm, or renamed
     - MISS, TEXT.drawing 63/0
   * - A truncated file, a missing file, a wrong top cell
     - MISS
   * - One of a doubled contact removed (the mask is unchanged)
     - PASS
   * - A Metal1 fill shape moved, a Metal2 shape removed (through ``make``)
     - PASS

The first contact copy removed a contact that has an exact twin in its cell,
so the mask was unchanged and the check passed, rightly; the generator now
removes a contact that no other touches.

spares-bad-1 ran ``check-spares`` on release 1.0's database and on DEF copies
made by ``tests/cases/untie_spare.py`` and ``move_cells.py``. It failed on an
untied spare, an unnamed spare with a loaded output, a design pin moved onto a
group's tie net, a spare tied by another group's tie cell, a name in
``SPARE_USED`` that is tied off or is no spare, and a group's buffer moved by
300 um (group 12 split, 1,711 sites beyond 150 um, up to 234.8 um) or by
20 um (2 sites beyond 150 um). Naming a used cell of group 40 in
``SPARE_USED`` passed, with group 40 reported as used.

tag-netsim-1 ran ``sim-mbist-tag`` on release 1.0's handed-over netlist:
``tag_1`` passed, and ``tag_2`` to ``tag_4`` failed with ``MBIST FAIL: done
reads 1 in scan 4 with rst_n low, register 0002 (the earlier result)``. The
two new bad inputs of ``make sim-cases`` (the request tied high, the tag
stuck at 0) failed only in the run-tag mode, and the whole target ended in
CASES PASS on the 1.1 netlist.

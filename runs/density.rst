density-1 and density-bad-1: the kit's density rules on the block's layers
==========================================================================

Sign-off no longer judges the kit's density rules, which are global to a die,
so the own check ``make check-density`` holds the block's layers to them. It
runs the kit's KLayout density deck (``rule_decks/density.drc`` of the IHP
SG13G2 KLayout DRC, KLayout 0.30.8, 4 threads) with the rule values of
``sg13g2_tech_mod.json`` over ``sg13g2_tech_default.json``, the files that
the kit's own runner picks. The script is that of the commit that adds
scripts/check_density.py. The GDS carries no prBoundary, so the deck takes the
layout extent, (0, 0) to (3399.36, 2460.78), which is the outline
(8,365,077 um2).

density-1 is ``make check-density`` on
``build/flow_b/results/ihp-sg13g2/popa_rcr/base/6_final.gds``, the layout of
clean-3 with the fill of commit 4215ae9 (the GDS of drc-1). The deck ran for
1,455 s (24 minutes in all) with a peak of 2.3 GB, and the windowed Metal1
rules took 11 minutes of it. The time limit is now 4,500 s, three times that
run. density-1 itself ran under a limit of 10,800 s, set before the run
time was known. It passed::

    AFil.g     35.67% (Activ)           min 35.00%   pass
    M2.j       35.61% (Metal2)          min 35.00%   pass
    TM2.c      0.00% (TopMetal2)        min 25.00%   not judged, the chip's rule (fails on the block)
    DENSITY PASS: 35 of 35 rules passed; TM2.c and TM2.d are left to the chip

.. list-table::
   :header-rows: 1

   * - Rule
     - Measured
     - Limit
     - Verdict
   * - AFil.g, AFil.g1 (Activ, global)
     - 35.67%
     - 35% to 55%
     - pass
   * - AFil.g2, AFil.g3 (Activ, 800 um windows)
     - no window beyond
     - 25% to 65%
     - pass
   * - GFil.g (GatPoly, global)
     - 19.92%
     - at least 15%
     - pass
   * - M1.j, M1.k
     - 37.67%
     - 35% to 60%
     - pass
   * - M2.j, M2.k
     - 35.61%
     - 35% to 60%
     - pass
   * - M3.j, M3.k
     - 38.64%
     - 35% to 60%
     - pass
   * - M4.j, M4.k
     - 44.03%
     - 35% to 60%
     - pass
   * - M5.j, M5.k
     - 38.67%
     - 35% to 60%
     - pass
   * - M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k (800 um windows)
     - no window beyond
     - 25% to 75%
     - pass
   * - TM1.c, TM1.d
     - 33.41%
     - 25% to 70%
     - pass
   * - LBE.i, Slt.i on Metal1 to TopMetal2 (further rules of the deck)
     - 0.00% LBE, no slit markers
     - at most 20% LBE
     - pass
   * - TM2.c, TM2.d (the chip's)
     - 0.00%
     - 25% to 70%
     - not judged (TM2.c fails, TM2.d passes)

The deck gives a window's density only for a window that fails, so the
windowed rules have no figure. TopMetal2 belongs to the chip, and the block
draws none, so TM2.c (global minimum 25%) can only be met at the chip. The
check prints both TopMetal2 rules and leaves them out of its verdict.

density-bad-1 ran the same check on the GDS without the front-end fill.
``flow/fill.py merge`` put only the metal parts (``8 10 30 50 67 126`` of
``build/flow_b/objects/fill``) into ``6_1_merged.gds``, giving
``build/density_bad/6_final_no_feol.gds``, and ``make check-density
DENSITY_GDS=build/density_bad/6_final_no_feol.gds
CHECK_DIR=build/density_bad/checks`` (1,466 s) failed on AFil.g alone, with
every other rule run and listed as in density-1::

    AFil.g     31.92% (Activ)           min 35.00%   FAIL, 1 marker
    AFil.g2    no window beyond         min 25.00%   pass
    DENSITY FAIL: 1 of 35 rules failed (AFil.g), 0 other problems

The front-end fill thus carries 3.75 points of Activ (313,339 um2). The same
part holds no GatPoly fill, and GatPoly stands at 19.92% in both runs from the
cells and SRAMs alone. The check's other ways to fail were tried on the small
front-end part: a missing GDS, a time limit of 3 s, an unknown top cell (the
deck exits with 1) and a missing KLayout binary all fail, and the report
reader rejects an unreadable file and a marker of an undefined category. The
deck's boundary sanity markers stay off, as the kit sets them by default.

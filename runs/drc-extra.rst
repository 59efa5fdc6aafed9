drc-extra-1: the kit's extra DRC rules on the release 1.1 GDS
=============================================================

Every earlier sign-off left the kit's extra DRC rules out (``[decks]
extra_rules = false``), as the sign-off does for a release of over 10,000
cells. drc-extra-1 ran them once on the GDS of run revision-1 with a
configuration of its own, ``signoff/popa_rcr.extra_rules.toml``, which holds
the same files and macros with ``extra_rules = true``::

    signoff run signoff/popa_rcr.extra_rules.toml --only drc --out build/signoff/drc-extra

The GDS was ``6_final.gds`` with sha256 ``4b5bd304000d1ca759b411ce685c9c153d54949e3de268bd8e30aebb6083e8d6``.
Release-3's GDS, built later from a new clone, has the same size and the
same GDS records but for the time stamps of the library and of its 281 cells
(a record-by-record comparison), and its DEF is identical, so this run stands
for release-3's layout.
The run took 35 minutes, most of it on one core::

    PASS  drc          3 of 3 items passed, 2104 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL popa_rcr (not signed off): 1 passed; not run: ...

The deck ran 862 rules and left no marker (``drc_violations`` 0), so there is
nothing to mend on metal and nothing to list for the base layers. The SRAMs
are the kit's and were not checked inside, and density is judged by the own
density check, as in every sign-off of the block.

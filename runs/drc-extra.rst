drc-extra-1 and drc-extra-2: the kit's extra DRC rules on the release GDS
=========================================================================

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

drc-extra-2: the kit's extra DRC rules on the release 2.0 GDS
-------------------------------------------------------------

drc-extra-2 ran the same configuration, pointed at the new layout's files, on
the GDS of run full-11 (sha256 ``b9ab888649132c569c74c697f1b66d2ea6e8e4a048fdedf323df702282c0f832``),
in the second clone::

    signoff run signoff/popa_rcr.extra_rules.toml --only drc --out build/signoff/drc-extra-2

release-4's final DEF is identical to full-11's (sha256 ``a001c13a...``), and
its GDS has the same records as full-11's but for the time stamps of the
library and its cells (16,875,230 records compared), so this run stands for
release 2.0's layout. It took 36 minutes::

    PASS  drc          3 of 3 items passed, 2141 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
            note: density was not checked

862 rules ran and left no marker (``drc_violations`` 0). The SRAMs are the
kit's and were not checked inside, and density is judged by the own density
check.

drc-extra-460: the kit's extra DRC rules on Popa-RCR-460 1.0
-------------------------------------------------------------

``signoff/popa_rcr_460.extra_rules.toml`` holds the derivative's files and
macros with ``extra_rules = true``. It ran on the GDS of full-5 (sha256
``a10730ec7398a1348f33dd2eac9f17926bb6919a59c6ef516ab7ca6e3a13e9d3``), whose
records equal release-7's GDS but for time stamps::

    signoff run signoff/popa_rcr_460.extra_rules.toml --only drc -j 2 --out build/signoff/drc-extra-460
    PASS  drc          3 of 3 items passed, 3937 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules and left no marker (``drc_violations`` 0), so the fill
bars break none of the kit's fill rules that only the extra deck checks (their
1 um minimum width and the 0.42 um space between fill shapes).

Design review
=============

The architecture was reviewed before design work, from the requirements and
the architecture alone, by working concrete cases through it and recomputing
its budgets. A second reading of the same documents added cases 9 to 14. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none) and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) and the project's
own checks.

Release 2.0's power plan (implementation notes, Power) changes the clocking,
so it was reviewed the same way before its RTL, from the requirements, the
specification, the plan and the RTL that it touches, with a side-by-side
simulation of the old and new bank and table interfaces under MBIST runs,
aborts and core resets. That review found no serious case. Its minor cases
are 15 to 22.

The one-lane derivative ``popa_rcr_460`` was reviewed before its RTL, from the
requirements, its plan and release 2.0's repository, by working concrete cases
through its datapath, its error and mode cases and its budgets. The datapath
and the budgets held on every case worked: the bank map up to address 1,655, a
tile of 168 cycles, a gap of 14 cycles, the rotations of the single lane ready
at cycle 15 + 4n where 15 + 12n is needed, about 17 mW on the workload and an
MBIST drop of about 1.4%. The review found the serious cases 23 and 24 and the
minor cases 25 to 27, and the plan was corrected before the work began. The
tests and runs named for rows 23 to 27 have since been made: the
specification's section; the MBIST simulation of the derivative's final
netlist of run full-3, with each of its 11 macros faulty alone (18 netlist
runs passed); the floorplan check and a die-area goal on the outline fixed at
the derivative's RTL freeze; ``make base-2.0`` and ``make equivalence-2.0``
inside ``popa_rcr``'s ``make signoff`` (run release-6, SIGNOFF PASS with
``record`` compared and 20.867 mW); both workload runs; the size check at the
first synthesis (40,157 cells, by unit in the implementation notes); and the
TAP run and the netlist reset check reading ``0x10460001``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The channel estimate came from raw pilots while the data were
       derotated by the running stored phase. At R = 4 and 250 Hz the four
       repeats lie 90 degrees apart and sum to zero, and the integrator never
       settles because the detector sees the whole offset.
     - serious
     - Pilots referred to their mid-time at the stored frequency, the detector
       measures only the error, data symbol ``n`` derotated by ``fdata`` times
       its distance from the mid-time, the stored phase kept out of the data
       path (specification, Arithmetic).
     - ``offset`` run (R = 1 and 4, 100 Hz and 250 Hz from a stored 0, 16
       tiles, every RE against the sent QPSK symbol); model check
   * - 2
     - A channel-2 read-to-write delay of 4 to 6 cycles and an ``in_valid``
       gap of 1 or 2 cycles put word 2's read in the cycle of word 0's
       write-back on one single-port bank (carrier 639, bank 6).
     - serious
     - Reads on even and writes on odd slots of a free-running counter, odd
       read-to-write delay in both channels, a one-cycle wait register
       (specification, Soft-symbol banks).
     - Slot assertions in ``sram_bank``; ``gaps`` run (carriers 636 and 639,
       R = 2 and 4, gaps of 1 to 3 cycles at every data beat)
   * - 3
     - With stalls only before a tile, ``out_ready`` falling after beat 0 of a
       last-repeat tile needs a FIFO of a whole tile (2,800 scan flops), which
       the channel cannot hold, and a cut tile overflows even that.
     - serious
     - ``in_ready`` may fall before a tile and on the first beat of any data
       word, never in the gap, under a credit rule, with a FIFO of 16 words
       (specification, Egress).
     - ``backpressure`` run (``out_ready`` low for 300 cycles from each of the
       84 beats, a cut tile under backpressure), scoreboard order check, gap
       figure of that run
   * - 4
     - A two-stage synchronizer on ``trst_n`` keeps the TAP in reset for two
       ``tck`` edges after release, so an IDCODE read from the first edge
       fails.
     - minor
     - ``trst_n`` resets and releases the TAP flops directly, its release timed
       by recovery and removal.
     - ``tap`` run (release at several ``tck`` phases, IDCODE from the first
       edge); recovery and removal in ``func`` timing
   * - 5
     - A core reset alone during MBIST restarts the run, but the table clear
       ends after about 1,030 cycles and ``in_ready`` rises while
       ``A_BIST_EN`` is high, so tiles are lost and March data leaves.
     - minor
     - ``in_ready`` low from the next tile boundary while the synchronized
       request or any ``A_BIST_EN`` is high, ``A_BIST_EN`` changed only with
       the datapath idle and all enables low around it, table cleared after
       the run.
     - ``mbist`` run (``rst_n`` alone 5,000 cycles into a run, tiles offered
       from the first cycle after reset); idle-cycle assertions in both SRAM
       wrappers
   * - 6
     - ``rst_n`` alone clears done and fail while the TAP's synchronized done
       is still high, so a failed run can read as a pass.
     - minor
     - Done and fail cleared only by a new run or by the TAP reset, never by
       ``rst_n``.
     - ``mbist`` run (stuck bit in bank 5, ``rst_n`` at 20 offsets before a
       capture, must read done with bank 5's flag)
   * - 7
     - The rotated banks' Metal4 supply pins run east-west, parallel to the
       planned east-west Metal5 straps, the row rails miss the straps, and
       both rails' TopMetal1 edge bars cross the other rail's straps.
     - minor
     - North-south TopMetal1 straps reach macro pins and rails by stacked
       vias, Metal5 only over a macro pin, edge bars on Metal5.
     - Power-grid check at the floorplan stage of the flow; early sign-off;
       drop fed from the six pins per rail
   * - 8
     - The pilot-to-data gap counted from acceptance to acceptance reads 21
       when the source idles for 5 cycles, though the block's own gap is 16.
     - minor
     - The gap is counted by the block alone, up to the first cycle with
       ``in_ready`` high for the first data beat.
     - ``gaps`` and ``workload`` runs, figure ``bench_max_pilot_gap_cycles``
   * - 9
     - Parallel MBIST accesses all 13 macros every cycle, about 23 times the
       memory activity of the full-load workload on which the grid is signed
       off. The macros' read margin assumes the full supply.
     - serious
     - The drop is computed with the activity of the MBIST run simulated on
       the final netlist and held to the workload's 1.6% per rail. The
       present grid read 2.19% and 2.33%, so each supply bar is doubled on
       Metal3, which gives 1.48% and 1.52% with the same outline.
     - ``check-ir`` in ``make check-layout``, runs clean-1 and clean-2
   * - 10
     - The two pilot slots were averaged before the frequency offset was
       removed. A correctly stored 900 Hz offset turns them 162 degrees apart,
       so the estimate shrinks to 0.16h, and above 1 kHz its sign inverts.
     - serious
     - Both pilot symbols are derotated to their mid-time at the stored
       frequency before the average as well as before the detector
       (specification, Pilot rotation).
     - ``offset`` run (stored 900 Hz); model check
   * - 11
     - Tiles A and B at R = 1, ``out_ready`` low late in A. B starts with
       exactly room for A's words in flight, A fills the FIFO during B's
       pilots, and B's first data word has no place, while the gap must end
       within 16 cycles.
     - serious
     - The first beat of a tile needs the FIFO's free words to exceed the
       words in flight, which reserves the tile's first word. A word start
       counts the word being accepted.
     - ``backpressure`` run; scoreboard; gap figure
   * - 12
     - A configuration packet that cuts a tile of the same carrier is written
       first, and the closed tile then writes back its old word, so the new
       configuration is lost.
     - minor
     - The cutting beat is held until the cut tile has been completed with
       zeros and written back (specification, Malformed input).
     - ``malformed`` run (cut by a configuration of the same carrier, next
       tile checked against the model)
   * - 13
     - A second MBIST request reads the first run's pass before the new run
       has started, and a request lowered and raised during ``rst_n`` looks
       like a finished run.
     - minor
     - A run tag toggles when the request falls; done counts only for the
       current tag. From release 1.1 done also clears whenever the
       synchronized request is low, and the request's synchronizer runs
       while ``rst_n`` is low (specification, Memory BIST).
     - ``mbist`` run (request raised again, request toggled during
       ``rst_n``), ``mbist_tag`` run (request lowered and raised 1 to 4 times
       during ``rst_n``)
   * - 14
     - ``trst_n`` through a reset synchronizer clears done asynchronously
       while the controller still sees the synchronized request, so it may
       start a run or reach an illegal state.
     - minor
     - ``trst_n`` reaches ``clk`` through a level synchronizer, and done and
       fail are cleared synchronously once the synchronized request is low.
     - ``resets`` run (``trst_n`` at its minimum length against a finished
       run); crossing check
   * - 15
     - Lever P2 claimed that ``access_data`` differs only where no bank
       takes it. A read that follows an even cycle without a write-back
       loads the channel's ``bank_data`` from an ``access_data`` formed from
       the held stage word, and that value reaches the macro's ``A_DIN`` on
       a read, which ignores it.
     - minor
     - The plan's claim is limited to bank and FIFO writes, and an
       assertion holds that each takes a valid word.
     - ``write_takes_valid_word`` in ``accumulator``; every bench run
   * - 16
     - Lever P3's claim of four idle cycles at the end of the collar's
       window fails when ``rst_n`` falls while ``bist_active`` is high: the
       window then closes three cycles after the reset.
     - minor
     - The plan names the case. The collar registers are reset to 0 by
       ``rst_n`` itself, and the assertion is disabled only while ``rst_n``
       is low.
     - ``collar_idle_while_stopped`` in both memory interfaces; ``resets``
       and ``mbist`` runs
   * - 17
     - Lever P3 counted 208 collar flops, and the table interface's address
       has 10 bits, so there are 207.
     - minor
     - Count corrected.
     - run power-1
   * - 18
     - Lever P5 quoted 0.27 mW for the parser's held beat and carrier, and
       run power-1 gives 0.258 mW.
     - minor
     - Figure corrected.
     - run power-1
   * - 19
     - Levers P2 and P5 have enables that are combinational from the lanes
       and from the ingress ports, while a gate's clock pin leads its
       registers, so these enables have less time than the loads they
       replace. P5 also adds a ``scan_en`` input to the parser.
     - minor
     - Both costs are stated, and the enables' setup is read at the first
       placement.
     - run place-3 (worst setup of the gate enables at the slow corner)
   * - 20
     - Lever P6 called the floorplan new, while release 2.0 keeps release
       1.1's outline, pins and pin order.
     - minor
     - The plan says that only the placement and the tree are made anew.
     - sign-off's frozen check against release 1.1's final DEF
   * - 21
     - Lever P8 changes what the banks hold, which release 2.0's
       same-function rule excludes.
     - minor
     - P8 is not taken.
     - none needed
   * - 22
     - The plan's figures rest on run power-1, which had no record.
     - minor
     - Record added with the grouped breakdown.
     - run power-1 and its record
   * - 23
     - The requirements name twelve banks, a 1024x64 table, MBIST of all 13
       macros and an outline of about 1.4:1 at 52% placeable utilization. Ten
       banks and a 512x64 table in the bank grid give 11 macros and about
       2.93 x 2.46 mm (1.19:1) at about 42%, so these items fail as written
       for the derivative.
     - serious
     - The specification states the derivative's own requirements and their
       reasons: 460 carriers need 16,560 words in bank pairs, which four pairs
       (452 carriers) cannot hold, the MBIST covers all 11 macros in one
       parallel run from the TAP, and the outline follows the bank grid. Every
       other target of the requirements is kept (specification, Derivative
       popa_rcr_460).
     - The specification's section Derivative popa_rcr_460; the MBIST
       simulation of the derivative's final netlist, 11 macros in one run
       with a faulty model of each macro type; the floorplan check holding the
       derivative's outline once it is fixed at its RTL freeze
   * - 24
     - Holding release 2.0 to its final DEF checksum by a rebuild from main
       cannot work. No checksum of 2.0 was recorded, any edit of a shared
       script, setting or bench file that moves one cell of ``popa_rcr``
       changes it, and the bench and model were locked with the 640-carrier
       counts.
     - serious
     - ``make base-2.0`` rebuilds release 2.0 from its commit (a8a9963) and
       holds its final DEF to release-5's checksum, as for releases 1.0 and
       1.1. At main, ``popa_rcr``'s flow inputs stay as they are, its
       synthesized netlist is proved equivalent to release 2.0's, and its
       bench figures, power figure and sign-off record still compare. The
       bench and model are unlocked so that they take the configuration.
     - ``make base-2.0`` and ``make equivalence-2.0`` (main's synthesized
       ``popa_rcr`` netlist proved against release 2.0's), both in ``make
       signoff`` until the parser mend, and since then ``make base-2.1`` and
       ``make equivalence-2.1`` against release 2.1; ``popa_rcr``'s sign-off
       with ``record`` compared
   * - 25
     - The workload run fails a frame with more than 63,750 busy cycles. The
       derivative's 460 tiles at one lane take about 77,280, so its workload
       prints BENCH FAIL and the power check gets no activity.
     - minor
     - Every count of the bench is a value of the configuration, the frame
       bound among them (460 x 184 = 84,640 cycles for the derivative).
     - The derivative's ``workload`` run; ``popa_rcr``'s ``workload`` run with
       its figures unchanged
   * - 26
     - The derivative's locked cell figure of 84,000 lets sign-off accept up
       to 126,000 cells at 1.5 times, more than ``popa_rcr``'s 96,000, for a
       smaller block.
     - minor
     - Kept. The figure is twice the derivative's own estimate of 42,000
       cells, scaled from ``popa_rcr``'s synthesis by unit, as ``popa_rcr``'s
       64,000 is twice its own. It bounds a runaway synthesis, and the count
       is reported against the estimate.
     - The size check at the derivative's first synthesis, with its cells by
       unit against the estimate of 42,000
   * - 27
     - IDCODE ``0x10460001`` has version 1, as release 1.0 of ``popa_rcr``
       (``0x10640001``) has, so software that decodes only the version reads
       the derivative as release 1.0.
     - minor
     - Software compares all 32 bits, the part numbers 0x0460 and 0x0640 tell
       the blocks apart, and the integration notes say so.
     - The derivative's ``tap`` run and its netlist reset check, both reading
       ``0x10460001``

Speed grade popa_rcr_100mhz
---------------------------

The 100 MHz speed grade ``popa_rcr_100mhz`` was reviewed before its RTL, from
the requirements, its plan and the released repository, by working concrete
cases through the bank map, the testbench, the MBIST and the budgets. These
held on every case worked, as estimates from release 2.0's timing and power:
the read path at about +0.5 ns behind the read multiplexer at 10 ns, the port
budgets at 10 ns (ingress +0.50 ns, egress +1.31 and +1.47 ns from release
2.0's arcs), a tile of 99 cycles at a gap of 16 (63,360 of the 64,000 busy
cycles of a frame), back-to-back tiles of one carrier, the bank map (slot 56
spans addresses 1,008 to 1,025), an MBIST run of 20,480 cycles and the power
of each phase, the drop on the workload and the cell estimate. Clock insertion
was not shown to fail, but with little margin, because the latest sink arrives
at 2.843 ns in release 2.0 and at 2.919 ns in Popa-RCR-460 1.0 against the
limit of 3.0 ns. The review found the serious cases 28 to 31 and the minor
case 32, and the plan was corrected before the work began.

Of the tests and runs named for rows 28 to 32, these have run in the grade's
first part: the grade's bench at its exact gap of 15 in all twelve runs, with
every memory model in its role and the faults of row 29 (run 100mhz-function
and the four-state bench); the released levels' bench logs against their
releases' (``make compare-bench-2.0``, ``make DESIGN=popa_rcr_460
compare-bench-460-1.0``, 12 of 12 each); the MBIST drop of each phase and the
fault case with both phases costed together (grid-1, the placement of
place-6); the power breakdown of the first placement against the estimate
(grid-1's trial tree, 23.174 mW against 23.8 mW); and the floorplan check on
place-6. Sign-off's own figures for rows 28 and 31 in a whole run
(``bench_max_pilot_gap_cycles`` with the locked bench, and the workload power
on the routed layout) and the outline frozen at the RTL freeze (row 32) wait for
the grade's first full pass.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The testbench checks the pilot-to-data gap for an exact count, the 14
       cycles that the parser's fixed count gives. One more stage on the pilot
       path makes it 15, so a testbench locked before the grade's timing
       changes fails every tile run.
     - serious
     - Each bench top sets the exact gap as a configuration value (14 for
       ``popa_rcr`` and ``popa_rcr_460``). The grade's pilot-path stages are
       set from its first placement at 10 ns, its gap is stated in the
       specification (Speed grade popa_rcr_100mhz), and the testbench is
       locked again only after that, before the grade's first full pass.
     - The grade's bench runs at its own exact gap;
       ``bench_max_pilot_gap_cycles`` at most 16 in sign-off; the released
       levels' bench logs compared line by line with those of their releases
       (``make compare-bench-2.1``, ``make compare-bench-460-1.1``)
   * - 29
     - The testbench's 1024x64 memory model treats every instance as the
       carrier table. The 24 bank halves would write into the table image,
       count as table writes, report no bank address and overflow the 16
       slots of the March trace, and a fault planted at address 1,234 of bank
       5 would match both halves and fire in neither.
     - serious
     - Each model instance is given a role (table, low half, or high half
       with an address offset of 1,024). The March traces cover 25 macros over
       1,024 words, and faults are planted by macro half and address.
     - The grade's ``traffic``, ``malformed`` and ``mbist`` runs with every
       model in its role; a faulty low half, high half and table, each
       failing the run with its own flag alone; faults at words 1,023 and
       1,024 of one bank
   * - 30
     - The project's MBIST drop check costs every macro at its March power in
       every cycle. With 25 macros it reads about 2.3% against 1.6%, although
       each phase draws less than release 2.0's run, and an average over the
       run would hide each phase's peak instead.
     - serious
     - Each phase is judged alone, over its own cycles, with only its 13 or 12
       macros at March power (specification, Memory BIST of the grade).
     - The grade's MBIST drop check for each phase, seen to fail once with
       the macros of both phases costed together
   * - 31
     - Release 2.0's flops, clock tree and clock gates scaled to 100 MHz
       alone give 23.35 mW. The first estimate of 23.5 mW left 0.15 mW for
       about 6,500 new cells, and 500 free-running pipeline flops would take
       the whole margin to 25.9 mW.
     - serious
     - The estimate is kept by unit with the added registers (about
       23.8 mW), every added stage is clocked only while it holds a valid
       word, and the estimate is compared with the breakdown of the first
       placement at 10 ns.
     - The power breakdown of the first placement at 10 ns against the
       estimate; sign-off's workload power against the goal of 25.9 mW
   * - 32
     - The outline of 3.71 x 2.47 mm put rows 1 and 6 at the die edge and the
       macro columns edge to edge, with no band for the north and south
       supply bars (34 um in ``popa_rcr``, on layers that the macros block),
       no halos and no corridors. The paragraph of the grade's requirements
       also named three replaced figures and listed four.
     - minor
     - The outline is derived again with the bar bands, halos and corridors,
       about 3.78 x 2.57 mm (9.7 mm2, 1.47:1), and the two-phase MBIST is
       named among the replaced figures (specification, Speed grade
       popa_rcr_100mhz).
     - The floorplan check and the grade's first placement, with the outline
       fixed at the grade's RTL freeze

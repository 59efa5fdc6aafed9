place-1 to place-7: the first placed trials of popa_rcr_100mhz
================================================================

The speed grade's trials ran the layout flow through placement
(``make DESIGN=popa_rcr_100mhz layout-place`` and the stock flow's own
targets with ``LAYOUT_NAME``), on 4 threads, at the slow corner with 5% OCV,
0.35 ns setup uncertainty, scan flops and clock gates and ideal clocks. The
netlist of place-1 to place-5 is the RTL of commit 73733de (53,473 cells); that
of grid-1 and place-6 adds the pipeline fixes of commit 83cdc6f (53,803 cells,
6,853 registers). place-6 is ``make DESIGN=popa_rcr_100mhz layout-place`` at
commit 7ed7f6d; its placed DEF equals grid-1's (sha256 ``4c0739b0...``), so the
trial tree and the drop runs on grid-1 hold for place-6.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Function worst slack (ns)
     - Global-route overflow (tracks)
   * - place-1
     - density 0.45, west column 480 um
     - -0.300 (lanes stretched 1.3 mm along channel A)
     -
   * - place-2
     - density 0.60
     - -0.323 (lanes)
     - 1,422, mostly beside the table
   * - place-3, place-5
     - west column 510 um
     - +0.067 (angle CORDIC)
     - 81
   * - place-4
     - a placement region per bank between its halves
     - global placement diverged (-41 ns); reverted
     -
   * - grid-1, place-6
     - pipeline fixes; VDD straps over the macros from 19.4 um, 4.5 um
       TopMetal1 straps
     - +0.249 (lane stage 1 into stage 2)
     - not run

place-5 placed the unfixed RTL with every function path met (+0.067 ns at the
angle CORDIC, +0.216 ns in the lanes, +0.255 ns in the estimator, +0.314 ns at
the high halves' read capture), but release 2.0's floorplan with its tree had
shown the CORDIC, the lanes' gain and stage 2 and two port paths missing at
10 ns after the tree (implementation notes, Timing of popa_rcr_100mhz at 10 ns),
so the fixes went in before the tree was judged.

The drop of each MBIST phase on place-5 missed: phase 0 1.435% (VDD) and
1.656% (VSS), phase 1 2.472% and 1.646%. The analysis warned that 12 block
pins of VDD had metal that no via joins::

    [WARNING PSM-9101] Net VDD: 12 pin(s) of blocks have metal that no wire or via joins to a source

They are the VDD! stubs within 38.8 um of the pin edge in the R0 halves, whose
nearest VDD strap stood 88 um above the macro's south edge. grid-1 moved the
VDD straps to start 19.4 um from either edge and widened the TopMetal1 straps
to 4.5 um; the warning is gone and both rails read connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - MBIST drop (``make check-ir-phases``), placed, estimated parasitics
     - place-5 VDD / VSS
     - grid-1 (place-6) VDD / VSS
   * - Phase 0 (13 macros)
     - 1.435% / 1.656%
     - 1.220% / 1.441%
   * - Phase 1 (12 macros)
     - 2.472% / 1.646%
     - 1.218% / 1.461%
   * - All 25 macros at once (must miss)
     - 3.461% / 2.872%
     - 2.005% / 2.502%

place-6
-------

``make DESIGN=popa_rcr_100mhz layout-check``::

    outline: die 3813.12 x 2577.96 um, core 2.40 3.78 3810.72 2574.18
    placeable utilization 40.32% (cells 994674 um2 over rows 2467131 um2), target 40%
    check_floorplan: all floorplan and scan targets met

Worst setup path into each unit at placement, with sign-off's ``func``
constraints, ideal clocks and parasitics estimated from the placement (``make
DESIGN=popa_rcr_100mhz report-unit-slack``, run 100mhz-repeat-1 on the same
placed database; the ``mbist`` constraints read the same worst path):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Start, end
     - Cause
   * - Bank 11 (bank 8: +0.357)
     - -0.229
     - ``u_reset_sync.held`` to the high half's ``write_q`` (RESET_B)
     - reset release across 1.8 mm before the reset tree is buffered
   * - Lanes 0 and 1
     - +0.249, +0.378
     - stage 1 to stage 2; the local gain digit ``s[2]`` to ``stage2_q``
     - arithmetic depth over 1.6 mm of lane spread
   * - Ports
     - +0.417
     - channel 1's ``bank_data[48]`` to ``scan_out[12]``
     - the chain's end crosses the die to the south pins
   * - Bank read captures (banks 0, 4, 5, 7, 1, 9, 3, 10, 2, 6)
     - +0.442 to +1.378
     - a macro's ``A_DOUT`` to its capture register
     - 7.27 ns clock to data and the wire to a capture register that stands
       up to 957 um from its macro
   * - Estimator
     - +0.610
     - the NCO's ``rotation_sin`` to the derotated pilot ``new_q``
     - two products and a 28-bit subtraction, fed from the loop across the
       west column
   * - Frequency loop
     - +0.883
     - vectoring ``y`` to the registered shift ``y_ahead``
     - two chained 26-bit additions a cycle
   * - Table interface
     - +0.929
     - the table macro's ``A_DOUT`` to its capture register
     - 7.27 ns clock to data
   * - Accumulator
     - +1.572
     - ``scan_in[15]`` to a FIFO word's scan input
     - the scan input's port budget, timed in ``func`` too
   * - Parser
     - +1.995
     - ``in_carrier[7]`` to ``in_ready``
     - the ingress port budget
   * - Bank channels, MBIST, table control
     - +2.550 to +3.586
     - ``u_reset_sync.held`` to their registers' RESET_B
     - reset release
   * - TAP (``tck``)
     - +7.305
     - bank 9 high half's fail flag to ``data_shift[24]``
     - the qualified crossing of the flags, at the 100 ns ``tck``

With the flow's own constraints, which time ``scan_en`` at half the period and
``scan_mode`` at one period before their trees are built, the worst is -2.074
ns (``scan_en`` to bank 11's collar SCE, TNS -10.27 ns). The flow builds the
``scan_en`` tree after the clock tree.

Trial clock tree on grid-1 (the stock flow's CTS stage with the grade's
``bank_rows_clock_trunk.tcl``; ``make check-clock`` at the slow corner,
parasitics estimated from the placement)::

    clk: 6841 sinks, insertion 2.215 to 2.657 ns, skew 0.442 ns (limits 3.0 and 0.6 ns)
    tck: 62 sinks, insertion 0.314 to 0.345 ns, skew 0.030 ns (limits 3.0 and 0.6 ns)
    check_clock: insertion and skew met on every clock

After the tree and its repair, ``func`` setup is +0.172 ns (``scan_out[8]``)
and hold +0.139 ns at the slow corner; the flow's constraints read +0.169 ns.
Slew stays over the library's 2.51 ns on six clock-gate enable nets (bank 10's
collar gates 3.90 ns, the loop's gate copies 3.37 ns), and the macros'
``A_DOUT`` pins read over their capacitance limit; neither was repaired in the
trial. Earlier trees on place-1 (cts-1 to cts-3) gave 2.28 to 2.76 ns and skew
0.47 ns; cts-2 stopped in ``clock_repair.tcl`` and cts-3 lost 1.16 ns of setup
to a repair chain on an MBIST address path, neither seen on grid-1.

Power (``make power-estimate`` on grid-1's trial tree, the workload of four
frames at 10 ns simulated on the netlist, typical corner): 23.174 mW against
the plan's estimate of 23.8 mW and the goal of 25.9 mW. By kind: clock tree
8.748, flops 5.654, logic 4.463, repair buffers 2.729, macros 1.132, clock
gates 0.343 mW. With the new registers (lanes 542 flops against 512,
estimator 1,038 against 1,010, loop 573 against 521) the flops draw 5.654 mW
against 5.637 mW for place-1's netlist without them (cts-1: 24.269 mW in all,
with a larger tree of 2,903 cells against 2,159).

Early sign-off (``make DESIGN=popa_rcr_100mhz early`` on place-6's DEF)::

    SIGNOFF PARTIAL popa_rcr_100mhz (not signed off): 4 passed; not applicable: placement; not run: ...

Netlist simulations of place-6's placed netlist (run 100mhz-netsim-2, ``make
DESIGN=popa_rcr_100mhz -k sim-netlist`` and ``sim-cases`` at commit d6830bf)::

    scan shift PASS 4s SCAN PASS: 17 chains, 481 shift cycles
    xcheck reset PASS 2s XCHECK PASS: no control output unknown after reset
    mbist tag_3 PASS 5s MBIST PASS: request lowered and raised 3 times with rst_n low, bank 5 high half failed alone in a new run
    CASES PASS: every bad input failed its check

with the clean MBIST run and each of the 25 macros faulty alone (its own flag,
and no other) passing too: 32 simulations, and 15 bad inputs each caught.
place-5's netlist had passed the same set before the pipeline fixes.

Not run on the trial: global and detailed routing, hold repair, extraction,
the ECO, fill, the views and a whole sign-off run.

place-7
-------

place-7 is the grade's placement with the parser mend and the move of the
NCO's theta assertion (commit 09d81d7 and later; the grade's build inputs are
those of commit 4437a10). Synthesis gives 53,616 cells and 6,853 registers
(place-6: 53,803). The placement repeats exactly at 4 threads: two builds in
the project's checkout gave the placed DEF sha256 ``2837d711...``.

::

    placeable utilization 40.26% (cells 993203 um2 over rows 2467131 um2), target 40%
    check_floorplan: all floorplan and scan targets met

Worst setup paths at placement (``make DESIGN=popa_rcr_100mhz
report-unit-slack``, ``func``)::

    ports                    -0.014 ns  from u_core.gen_split_bank[1].u_low_if.data_q$_DFF_PP0_/Q  to scan_out[6]
    gen_lane[0]               0.356 ns  from u_core.gen_lane[0].u_lane.stage1_q[8]$_DFF_PP0_/Q  to u_core.gen_lane[0].u_lane.stage2_q[19]$_DFF_PP0_/D
    u_loop                    0.513 ns  from u_core.u_loop.u_nco.u_rotate.step[1]$_DFFE_PP0P_/Q  to u_core.u_loop.u_nco.rotation_cos[11]$_DFFE_PP0P_/D

The worst path is now a scan chain's end at its south pin (place-6: +0.417
ns). Bank 11's reset recovery, place-6's worst at -0.229 ns, no longer
leads: the worst path into every bank is now its read-data capture (+0.766 to
+1.471 ns), and the reset release paths into the channels, the MBIST
controller and the table control read +2.579 ns and more. Both changes come
from the new placement, not from the floorplan, and both paths wait for the
reset and scan trees of the first full pass. Early sign-off on place-7's DEF: SIGNOFF PARTIAL, 4
passed, none failed, 76,452 timed endpoints.

Not run on place-7: the trial tree, the power estimate, the MBIST drop and the
netlist simulations, whose figures above are place-6's.


views-1 and views-bad-1: hand-off views, their check and the netlist simulations
================================================================================

Both runs read the final database of release-1 (``6_final.odb`` of
``build/flow_b``, routed and repaired) and the GDS with the new fill of run
drc-1, with the working tree at commit 34d2b59 and the changes of this record.

views-1
-------

``make views`` wrote every view into ``build/views`` in 65 s (three sessions
of the router at 8 threads, one corner each). The logs now go to
``build/views_logs``, so that the run leaves the layout's run folder as it
was. The first pass showed two faults in the views, and both were mended
before the pass recorded here.

- The timing model leaves out every exception that ends in ``-to``. The
  Liberty views therefore held, on ``trst_n``, a recovery check at the falling
  edge of ``tck`` (the ``tdo`` and ``tdo_en`` flops) and a setup and hold check
  against ``clk`` (its synchronizer), both cut in the block's constraints. A
  chip that keeps the TAP budget would have seen the first as a miss of about
  1.2 ns. The views session now disables those check arcs before it writes
  the model, and ``trst_n`` keeps only its release against the rising ``tck``
  edge::

      views: trst_n checks disabled at u_tap.tdo$_DFF_NN0_, u_tap.tdo_en$_DFF_NN0_, u_mbist.u_sync_trst_n.meta$_DFF_P_

- The port budgets count from the mean clock arrival at the registers, which
  the Liberty cannot hold. The session now writes it beside each view
  (``popa_rcr_<corner>_arrival.txt``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk`` mean arrival (ns)
     - 2.6849
     - 1.7021
     - 1.1610
   * - ``clk`` tree arcs, min to max (ns)
     - 2.287 to 2.838
     - 1.434 to 1.825
     - 0.976 to 1.255
   * - ``tck`` mean arrival (ns)
     - 0.5054
     - 0.3167
     - 0.2102
   * - ``tck`` tree arcs, min to max (ns)
     - 0.431 to 0.471
     - 0.274 to 0.300
     - 0.186 to 0.203

The mean of ``tck`` lies above its ``max_clock_tree_path`` arc at every corner
(by 0.007 to 0.035 ns), so the tree arcs of ``tck`` do not cover every
register that the mean counts. The cause was not found. It does not move a
TAP closure by more than 0.1 ns against budgets of 50 ns.

``make check-views`` took 4 s and passed::

    outline: SIZE 3399.360 BY 2460.780 um equals the die
    supply: VDD has 6 shapes on TopMetal1, 3 north and 3 south
    supply: VSS has 6 shapes on TopMetal1, 3 north and 3 south
    pins: 154 terminals in the database, 154 pins in the LEF
    VIEWS LEF PASS
    VIEWS LIB PASS: 152 ports in 3 views

Worst closure in ns, at the mean arrival and by the tree arcs alone (the
second figure is reported, not judged):

.. list-table::
   :header-rows: 1

   * - Ports, check
     - Slow
     - Typical
     - Fast
   * - Ingress inputs, setup
     - 1.744 / 1.584
     - 3.731 / 3.603
     - 4.870 / 4.772
   * - Ingress inputs, hold
     - 0.515 / 0.109
     - 0.306 / 0.032
     - 0.170 / -0.019
   * - ``in_ready``, latest
     - 5.330 / 4.932
     - 5.896 / 5.628
     - 6.198 / 6.013
   * - ``in_ready``, earliest
     - 1.213 / 1.060
     - 0.682 / 0.560
     - 0.423 / 0.328
   * - ``out_ready``, setup
     - 1.872 / 1.711
     - 3.517 / 3.388
     - 4.441 / 4.342
   * - ``out_ready``, hold
     - 1.058 / 0.652
     - 0.554 / 0.281
     - 0.285 / 0.096
   * - Egress outputs, latest
     - 3.898 / 3.500
     - 4.820 / 4.553
     - 5.344 / 5.159
   * - Egress outputs, earliest
     - 0.522 / 0.369
     - 0.329 / 0.206
     - 0.204 / 0.110
   * - TAP inputs, setup
     - 47.260 / 47.287
     - 48.165 / 48.176
     - 48.692 / 48.695
   * - TAP inputs, hold
     - 0.555 / 0.473
     - 0.310 / 0.261
     - 0.181 / 0.152
   * - ``tdo``, ``tdo_en``, latest
     - 49.105 / 49.024
     - 49.303 / 49.258
     - 49.415 / 49.388
   * - ``tdo``, ``tdo_en``, earliest
     - 0.451 / 0.494
     - 0.269 / 0.286
     - 0.167 / 0.172

The worst ingress hold at the fast corner (``in_carrier[5]``, 0.170 ns at the
mean) agrees with the sign-off timing of the same layout in run capture-1
(+0.161 ns on ``in_carrier[5]`` at the fast corner, its mean arrival of
``clk`` being 1.143 ns). Taken from the tree arcs alone it would miss by
0.019 ns, because their lower bound is the earliest clock pin.

The three netlist simulations ran on ``build/views/popa_rcr.v`` as written
(with supply pins, 30,171 decap cells and 15 antenna cells), with the kit's
models copied into each run folder with supply ports added::

    supply_ports: supplies VDD VSS: VDD VSS on 55 masters; \VDD! \VDDARRAY! \VSS! on 2 masters
    scan shift PASS 11s SCAN PASS: 17 chains, 397 shift cycles
    xcheck reset PASS 5s XCHECK PASS: no control output unknown after reset
    mbist clean PASS 13s MBIST PASS: every macro passed
    mbist fault_12 PASS 11s MBIST PASS: table failed alone, as expected

Each of the 13 faulty-macro runs flagged its own macro alone. The three
targets ran side by side (``make -j3``), and the run took 3 min 10 s in all, next to
``make sim-cases``.
``make sim-xcheck`` alone still writes and simulates its own netlist without
supply pins, and passed (the models then pass unchanged).

``make sim-cases`` on the handed-over netlist caught every bad input but one.
``scan_enable_low`` ties SCE low at the middle flop of chain 9,
``u_accumulator.stage_data[252]``, whose D and SCD are the same net
(``net15212``) in this layout, so the shift is unchanged and the case cannot
fail. The case needs a flop whose D differs from its scan input.

views-bad-1
-----------

``tests/cases/views_faults.py`` wrote two faulty copies of the views under
``build/views_bad``, and ``make check-views VIEWS_INPUT=...`` failed on each
(exit 2):

- ``lef``, with ``in_valid`` moved 10 um up the west edge and ``scan_in[3]``
  removed::

      MISS in_valid: shapes differ, LEF {{Metal3 0 1352640 720 1352840}} against database {{Metal3 0 1342640 720 1342840}}
      MISS database terminal scan_in[3] is not a LEF pin
      VIEWS LEF FAIL: 2 misses

- ``lib``, with the setup arc of ``in_start`` removed from the slow view and
  7 ns added to the clock-to-output tables of ``out_valid`` in the fast view::

      MISS slow: in_start has no setup arc against clk (setup_rising or recovery_rising)
      MISS fast: out_valid latest misses the 5.3 ns budget by 1.402 ns
      VIEWS LIB FAIL: 2 misses

It also failed on a folder without views (``cannot read .../popa_rcr.lef``,
``cannot read the arrivals``) and on a typical view cut short
(``argument list without )``).

Not checked
-----------

- The SPEF, the GDS, the spare map and the SDC copies are written but not
  compared with the database by the check.
- In views-1 the mode constraints in the views were copies of the project's,
  which source the sign-off command's helper from its installed path. Since
  commit fc7fe25 each mode's constraints are read by the timer in a session of
  their own and written back with every value resolved, and the session fails
  if the result names a file of the machine.
- ``rst_n`` keeps a setup arc against ``clk`` in the Liberty views although
  the block bounds it as a crossing. No budget applies to it, and the check
  does not judge it.
- The simulations run without cell delays or timing checks, so they show
  function and connectivity of the handed-over netlist, not its timing.

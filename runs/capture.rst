capture-1 and capture-2: scan capture in sign-off, and the margins of hold and drop
===================================================================================

Until commit ccc67bf the shift mode of sign-off held ``scan_en`` at 1, so only
the shift paths were timed there, and capture and the scan-enable tree were
timed only by the flow's own constraints (at the function period, with
``scan_en`` free). The shift mode now holds ``scan_mode`` at 1 and leaves
``scan_en`` free, with its input delay on ``clk`` under the scan ports' budget
of half the 50 ns shift period. Both runs are ``signoff run --only`` on the
layout of clean-3 (the layout of release-1), with the timing checks.

capture-1 (``--only timing,goals``) failed on two endpoints alone::

    fail setup/shift/slow_1p08V_125C: -4.9859 ns (at least 0), scan_en to u_tap.tdo$_DFF_NN0_/SCE; 2 of 16671 endpoints miss, by 9.971 ns in all
    fail setup/shift/fast_1p32V_m40C: -2.333 ns (at least 0), scan_en to u_tap.tdo$_DFF_NN0_/SCE; 2 of 16671 endpoints miss, by 4.666 ns in all

Both are the falling-edge ``tdo`` and ``tdo_en`` flops at the head of chain 16
on ``tck``. ``scan_en`` may change up to 25 ns after the ``clk`` edge, and a
falling ``tck`` edge comes 25 ns after the rising one, so no half-period window
around one edge serves flops of both polarities. No cell change can mend that.
Every other path passed, among them capture on ``clk`` (setup +19.4 ns at the
slow corner) and the scan-enable tree to every clock gate and scan flop on
``clk``. ``tck`` is asynchronous to ``clk``, so ``scan_en`` now reaches the
``tck`` registers as a crossing: ``set_max_delay -ignore_clock_latency`` of one
shift period (50 ns, counted with the 25 ns input delay) and its hold cut,
with the test program holding ``tck`` for a whole period around each change of
``scan_en`` (integration notes, Scan). No path between ``clk`` and ``tck``
registers needed an exception in capture beyond the crossings that the other
modes already have.

capture-2 (``--only slack,constrained,exceptions,sdc,placement,goals``) passed
every timing check. ``goals`` failed only on the two bench figures that the
run did not measure, and its outline goal passed (die 8,365,100 um2).

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Slow
     - Typical
     - Fast
   * - Setup slack (ns)
     - +19.406
     - +21.479
     - +22.630
   * - Hold slack (ns)
     - +0.236
     - +0.143
     - +0.067

The flow needed no change for it: its constraints already time ``scan_en``
against ``clk`` at the function period, with a fifth of the shift budget, so
the layout's scan-enable tree was repaired to a tighter bound than sign-off
asks. Its weakest branch is a ``sg13g2_buf_1`` that drives 244 fF with a
1.54 ns slew to five clock gates of the egress FIFO. That is within the
library's limits and the electrical check, with 20 ns of setup slack.

Hold margin
-----------

Hold at the fast corner is +0.042 ns in sign-off (release-1, and capture-1 on
the same layout). The five worst hold paths are all from a channel's write
data or address register into a bank's ``A_DIN`` or ``A_ADDR`` pin, through one
delay cell of the hold ECO::

    u_channel_1.bank_data[30]  -> gen_bank[5]  A_DIN[30]   +0.0421 ns
    u_channel_1.bank_data[30]  -> gen_bank[4]  A_DIN[30]   +0.0434 ns
    u_channel_1.bank_address[2] -> gen_bank[1] A_ADDR[2]   +0.0474 ns
    u_channel_1.bank_address[2] -> gen_bank[0] A_ADDR[2]   +0.0492 ns
    u_channel_2.bank_data[12]  -> gen_bank[11] A_DIN[12]   +0.0579 ns

The next path of another kind is at +0.140 ns (``scan_in[16]`` into ``tdo``).
The macro's hold time is 0.359 ns there, and the macro clock pin arrives
0.03 ns before the register (the 0.35 ns clock lead is set at the slow corner).
The ECO repairs hold to 0.05 ns in its own extracted timing, and it read
+0.053 ns where sign-off read +0.042 ns (clean-1), so its timing is about
11 ps more optimistic than sign-off's on these paths. A rebuilt layout is
repaired to the same 0.05 ns target, which leaves about 40 ps for that
difference. The rebuild is exact at a fixed thread count (release-1 gave the
layout of clean-3 bit for bit in its figures), so the margin is not used up by
the rebuild itself. The margin is enough, but it has no room for a second
source of error of that size, and the ECO's target is the place to add it if
the extraction changes.

Parallel MBIST drop
-------------------

The parallel MBIST drop is 1.48% (VDD) and 1.52% (VSS) against 1.6%, set at
bank 8's supply pins. The study at placement of grid-1 to grid-4 split the
drop by moving the feed points. Fed at the six pins alone it read 43.1 and
52.1 mV, and fed along every strap every 40 um it still read 2.4 and 3.1 mV.
The rails and the macros' via stacks to their Metal4 pins together carry at
most that remainder, about a twentieth of the drop, and the rest sits in the
TopMetal1 straps, the bars and the pins. On the present 18 mV, a change to the
via stacks at the banks' pins could win at most about 1 mV (0.1%), and it
needs a new grid, route and sign-off. It was not taken in this
release, so the margin stays 0.08% on VSS, and it is listed as a weakness.

tck-1: the tck mean arrival against the Liberty's tree arcs
===========================================================

Release 1.0's views put the mean ``tck`` arrival at the registers 0.007 to
0.035 ns above the ``max_clock_tree_path`` arc of the same Liberty view, and
the cause had not been found. tck-1 loaded each corner of the rebuilt release
1.0 (base-1) as ``flow/views.tcl`` does, listed the arrival of every clock pin
on ``tck`` with its edge, and repeated it in a session that reads only the
constraints written for the timing model, with no driving cell on the clock
ports (an ideal edge). Release 1.1 has the same clock trees and the same
views script.

The views session reads ``constraints/func.sdc`` first, and its driving cell
(``sg13g2_buf_8`` on ``clk`` and ``tck``) stays on the ports. The mean thus
holds the driving cell's delay and the slower tree that its slew gives. The
model writer's tree arcs start from an ideal edge at the pin, and the views
check reads them at a slew of zero. No register is left out of the arcs and
none is counted in error: at an ideal edge the latest and earliest of the 60
rising-edge registers equal the arcs to 0.01 ps at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean in the arrival file (ns)
     - Tree arcs at slew 0 (ns)
     - Port slew, driving-cell delay (ns)
     - Mean at an ideal edge (ns)
   * - slow
     - 0.5054
     - 0.43123 to 0.47070
     - 0.0587, 0.029
     - 0.44493
   * - typ
     - 0.3167
     - 0.27434 to 0.29964
     - 0.0354, 0.016
     - 0.28398
   * - fast
     - 0.2102
     - 0.18549 to 0.20314
     - 0.0219, 0.009
     - 0.19297

About half of each offset is the driving cell's delay and half the slew's
effect on the tree. Ruled out: the two falling-edge flops (``tdo``,
``tdo_en``), which the mean leaves out and the falling arcs cover exactly;
macros, clock gates and latches, of which ``tck`` has none; the SPEF and the
derates; and a mix of rise and fall. ``clk`` carries the same offset (2.6849
against 2.6522 ns at the slow corner), inside its wider arcs. Liberty written
from the ideal-edge session is identical to the released views, so the
driving cell moves only the arrival files.

``check_views.py`` passes with either set of arrivals. With the ideal-edge
arrivals no closure at the mean is worse than the closure by the tree arcs,
and the largest changes are TAP input hold at the slow corner (0.555 to
0.494 ns) and ingress hold at the fast corner (0.170 to 0.159 ns). Release 1.1
keeps the arrival files as measured. A session without the driving cells, or
a second session that reads only the model's constraints, would give the
ideal-edge figures; neither is in the flow.

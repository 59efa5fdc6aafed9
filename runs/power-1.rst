power-1: where release 1.1's power goes
=======================================

power-1 is the first run of release 2.0's work. It ran sign-off's power check
alone (``signoff run --only power``, with the limits of release 2.0) on release
1.1's layout, rebuilt by ``make synth layout-revision`` at commit 80a918b (its
final DEF has the checksum that ``make base-1.1`` holds, 634105fc). The check
simulates the full-load workload (``+test=workload``, 640 carriers at four
repeats, four frames) on the final netlist and reads the extracted parasitics,
in func mode at the typical corner.

::

    PASS  power        4 of 4 items passed, 178 s
    figures: power_mw=26.075
    internal 18.048, switching 7.982, leakage 0.045 mW
    clock 7.808, sequential 11.638, combinational 5.602, macro 1.026 mW
    workload_ns 4,028,391, workload_energy_nj 105,038

The per-instance file (``power/instances.tsv``) was grouped by
``scripts/power_breakdown.py``. Flops and clock gates keep their hierarchical
names and are grouped by unit. The synthesized logic has flat names and is
counted by kind only. The clock tree is every ``clkbuf_*`` and trunk buffer
and the 448 balancing pads (``clock_pad_*``, 0.690 mW).

================ ========= ======
kind             1.1 count 1.1 mW
================ ========= ======
macro            13        1.026 
spare            927       0.000 
flop             5511      11.638
clock gate       70        0.122 
clock tree       2510      7.669 
repair: rebuffer 8316      1.509 
repair: hold     1659      0.086 
repair: other    1492      0.211 
port buffer      141       0.059 
physical         104734    0.012 
logic            42205     3.742 
total            167578    26.075
================ ========= ======

================== ========= ======
flops by unit      1.1 count 1.1 mW
================== ========= ======
bank interfaces    1032      3.229 
table interface    87        0.271 
bank channels      316       0.893 
lanes              512       1.795 
egress fifo        1133      0.679 
accumulator        614       2.091 
parser             150       0.656 
estimator          1010      0.890 
frequency loop     521       0.838 
table control      16        0.059 
mbist controller   56        0.205 
tap controller     62        0.027 
reset synchronizer 2         0.007 
total              5511      11.638
================== ========= ======

=================== ========= ======
clock gates by unit 1.1 count 1.1 mW
=================== ========= ======
bank interfaces     12        0.018 
table interface     1         0.001 
bank channels       6         0.013 
lanes               4         0.011 
egress fifo         37        0.049 
accumulator         4         0.017 
estimator           4         0.006 
frequency loop      2         0.005 
total               70        0.122 
=================== ========= ======

Most of the flop power is clock-pin power of registers that are clocked in
every cycle and load new data in few of them. Those clocked in every cycle
draw 3 to 4 uW each, against 0.3 to 0.8 uW for the registers behind a clock
gate. The largest groups, by register:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Power (mW)
     - Each (uW)
   * - read-data capture of the 12 bank interfaces (``read_data``)
     - 768
     - 2.250
     - 2.93
   * - accumulator read pipeline (``stage_data``, ``stage_number``)
     - 350
     - 1.409
     - 4.03
   * - MBIST collar address of the 12 bank interfaces (``address_q``)
     - 132
     - 0.487
     - 3.69
   * - bank channels' read-data return (``read_data``)
     - 128
     - 0.536
     - 4.19
   * - parser's held beat (``held_data``)
     - 48
     - 0.186
     - 3.87
   * - table interface's read-data capture
     - 64
     - 0.186
     - 2.91

The clock tree's leaves are ``sg13g2_buf_4`` of up to eight registers each,
at 3.7 uW a leaf where the registers are clocked in every cycle (865 such
leaves, 3.17 mW). These figures are the basis of the power plan in the
implementation notes (Power).

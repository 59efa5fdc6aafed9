checks-bad-2: the release 2.0 checks on bad inputs
===================================================

Release 2.0 adds four scripts that judge or list against release 1.1:
``check-supply-pins`` (``scripts/check_supply_pins.py``), ``check-lef``
(``scripts/compare_lef.py``), the pin list (``scripts/pin_list.py``) and the
Liberty comparison of the integration notes (``scripts/compare_liberty.py``).
checks-bad-2 ran each on copies of release 1.1's files (``make base-1.1`` and
its views) with one fault each, and on the good files. The flow's power
estimate was seen to fail on a netlist with one gate changed
(``sg13g2_and2_1`` to ``sg13g2_or2_1`` in ``u_loop.u_nco.u_rotate``), whose
workload run failed at its first wrong beat (``power-estimate: FAIL after
278s: testbench: exit 1``), and on an activity file cut to half its nets
(56.9% of the pins annotated, under its 90%).

::

    == check-lef, clk moved 1 um
    pin clk: shape or direction differs
    154 pins, 154 before; antenna figures changed on 0 pins; obstruction lines 12 before, 12 after
    LEF PINS DIFFER
    exit 1
    == check-supply-pins, drop
    VDD: TopMetal1 (2826450 2450780) (2829450 2460780) of the start is missing
    VDD: 5 pins, 6 in the start
    VSS: 6 pins, 6 in the start
    SUPPLY PINS FAIL
    exit 1
    == check-supply-pins, raise
    VDD: 6 pins, 6 in the start
    VSS: TopMetal1 (2845350 2450780) (2848350 2460780) of the start is missing
    VSS: TopMetal2 (2845350 2450780) (2848350 2460780) is not in the start
    VSS: 6 pins, 6 in the start
    SUPPLY PINS FAIL
    exit 1
    == check-supply-pins, release 1.1 against itself
    VDD: 6 pins, 6 in the start
    VSS: 6 pins, 6 in the start
    SUPPLY PINS PASS
    exit 0
    == pin_list.py, a DEF whose PINS count is one too many
    /tmp/bad2/pins.def: 154 pins read, the section says 155
    exit 1
    == pin_list.py on release 1.1's DEF against the committed list
    equal to flow/pins.tsv
    == compare_liberty.py, a view with the out_data[17] pin renamed
    exit 1
    8
    only in before out_data[17] clk rising_edge cell_fall
    only in before out_data[17] clk rising_edge cell_rise
    599 arcs in both views, 8 in one only
    pin related timing_type table before after change

Not tried: ``check-lef`` on a LEF with another size or an added pin, and
``check-supply-pins`` on a pin moved along its edge (the comparison is of
whole shapes, so any move differs).

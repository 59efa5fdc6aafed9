release-6: popa_rcr at main, beside the derivative
==================================================

release-6 is ``make signoff`` (without ``--record``) in a new clone of
commit 8a05b2c, with an empty HOME and an empty build folder, started at
14:30. That commit holds the configuration parameters of the units, the
derivative's top and flow settings, the shared bench body and the shared
layout scripts with their settings for an empty bank slot. The run rebuilt
release 1.1 from commit 76ced24 (and with it release 1.0) and release 2.0 from
commit a8a9963 (``make base-2.0``), and both final DEFs passed their recorded
checksums::

    cd .../build/base-1.1/build/flow_b/results/ihp-sg13g2/popa_rcr/eco && sha256sum -c .../runs/base-1.1.sha256
    6_final.def: OK
    cd .../build/base-2.0/build/flow_b/results/ihp-sg13g2/popa_rcr/base && sha256sum -c .../runs/base-2.0.sha256
    6_final.def: OK

It then synthesized ``popa_rcr`` from main's RTL, laid it out, wrote the
views and ran the whole sign-off::

    PASS  bench        16 of 16 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  frozen       4 of 4 items passed, 433 s
    PASS  power        4 of 4 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 1888 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  lvs          11 of 11 items passed, 2580 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS popa_rcr: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no copy of the lock's source
beside it, as in every earlier release run; in the project's checkout
``signoff lock`` passes for both levels. ``record`` compared every main figure
with runs/signoff.csv of release 2.0 and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (a8a9963)
     - release-6 (8a05b2c)
   * - Power, full-load workload
     - 20.867 mW
     - 20.867 mW
   * - Setup, hold (func and mbist)
     - +0.638, +0.058 ns
     - +0.638, +0.058 ns
   * - Shift setup, hold
     - +19.292, +0.078 ns
     - +19.292, +0.078 ns
   * - Tile period, gap
     - 97, 14 cycles
     - 97, 14 cycles
   * - Coverage, mutants
     - 99.1%, 96.5%; 96.7%, 90%
     - 99.1%, 96.5%; 96.7%, 90%
   * - Cells at synthesis
     - 49,368
     - 49,368
   * - Workload drop
     - 0.40%
     - 0.40%

The synthesized netlist of main differs from release 2.0's in one line, the
carrier table macro's instance name, which the table wrapper's choice of macro
now puts under a generate scope (``u_table_if.u_sram.gen_1024.u_macro``).
``make equivalence-2.0`` proved the two netlists equal (EQUIVALENT, exit 0).
The final DEF of release-6 has sha256 d27ced8f..., and with that one instance
name written back as release 2.0's it has release-5's checksum,
a001c13a64f2da17685d36c51801ff80ef3e57d52080fa297a17342ffc39c106. The layout
of ``popa_rcr`` at main is therefore release 2.0's, cell for cell and wire for
wire, under that one name.

The own checks then ran on release-6's layout and passed, and ``make signoff``
exited 0: ``check-layout`` (clock insertion and skew, decap, spares, supply
pins and TopMetal2, supply pins against release 1.1's, the parallel MBIST drop,
``DENSITY PASS: 35 of 35 rules passed``), ``check-views`` (``VIEWS LEF PASS``,
``VIEWS LIB PASS: 152 ports in 3 views``), ``check-lef`` (``LEF PINS EQUAL``)
and all 20 netlist simulations of the handed-over netlist.

tag-1: the MBIST run tag across a core reset
============================================

In release 1.0 (commit 7422af2) the ``clk``-domain synchronizers of the MBIST
request and of the one-bit run tag are held by ``rst_n``. The falls of a
request that is lowered and raised while ``rst_n`` is low therefore never reach
the controller, whose done and done tag stay as the finished run left them. After
an even number of falls the TAP's tag equals the finished run's tag again, so
the TAP reports the earlier result for the new request and no run starts after
the release. In release 1.1 both synchronizers have no core reset, and done and
the collar fail flags are cleared whenever the synchronized request is low, so
a request raised again always starts a new run. IDCODE is 0x20640001 in 1.1.

The bench's new run ``mbist_tag`` finishes a run on clean memories, then lowers
and raises the request 1, 2, 3 and 4 times by DR scans of the MBIST register
while ``rst_n`` is low with ``clk`` running, and releases ``rst_n``. A stuck bit
is set in one macro for the new run alone, so the earlier clean result cannot
pass. Every capture after a raise must read 0x0001 until the new run can have
ended, the result must then show exactly that macro's fail flag, and
``in_ready`` must stay low for a run and its table clear. The run also holds
the reset cases that these rules touch, and it reads no IDCODE.

Each version ran every run of the bench in the simulator, as the make
include's ``SIM_BENCH`` builds one run, with the RTL sources of design.json
taken from ``build/base-1.0/rtl`` (1.0) or ``rtl`` (1.1)::

    $(SIM) --cache <cache folder> --top popa_rcr_tb $(SIM_CELLS) $(BENCH_PACKAGES) tb/models/*.sv \
      <RTL sources> tb/popa_rcr_tb.sv +test=mbist_tag +period_ns=11.764

The same twelve runs were repeated in Verilator (``--binary --timing``, with a
behavioural latch in place of the kit's clock-gate cell) on both versions, with
the same verdicts and the same lines.

Release 1.0
-----------

``mbist_tag`` failed with 11 lines::

    ERROR: cycle 71157 (837091000): 2 falls and raises in reset: MBIST register 0003 in reset after raise 2
    ERROR: cycle 71336 (839191000): 2 falls and raises in reset: MBIST register 0003 in cycle 0 of the new run, which cannot have ended yet
    ERROR: cycle 93284 (1097391000): 2 falls and raises in reset: MBIST register 0003, expected 4003
    ERROR: cycle 93285 (1097411000): 2 falls and raises in reset: in_ready was low for only 1027 cycles, too few for a new run
    ERROR: cycle 93462 (1099491000): result before 3 falls and raises in reset: MBIST register 0003, expected 4003
    ERROR: cycle 116660 (1372391000): 3 falls and raises in reset: MBIST register 0003 in reset after raise 2
    ERROR: cycle 162521 (1911891000): 4 falls and raises in reset: MBIST register 0003 in reset after raise 2
    ERROR: cycle 163235 (1920291000): 4 falls and raises in reset: MBIST register 0003 in reset after raise 4
    ERROR: cycle 163413 (1922391000): 4 falls and raises in reset: MBIST register 0003 in cycle 0 of the new run, which cannot have ended yet
    ERROR: cycle 185361 (2180591000): 4 falls and raises in reset: MBIST register 0003, expected 0007
    ERROR: cycle 185362 (2180604000): 4 falls and raises in reset: in_ready was low for only 1027 cycles, too few for a new run

The line at cycle 93462 belongs to the case of two falls: no run had started,
so the register still held the clean result when the next case began. With
three falls the earlier result is reported in reset after the second raise,
and the run after the release is a new one with its own result.

``resets`` (3 lines) and ``tap`` (13 lines) failed on IDCODE alone, which 1.0
reads as 0x10640001::

    ERROR: cycle 1988 (23391000): IDCODE across a core reset: IDCODE read 10640001
    ERROR: cycle 1427 (16791000): trst_n released 4 ns before a tck edge: IDCODE read from the first tck edge after trst_n is 10640001

The nine other runs passed on 1.0, the new table and clock checks of the
memory models included.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Case in ``mbist_tag``
     - 1.0
     - 1.1
   * - Finished run on clean memories
     - pass
     - pass
   * - One fall and raise in reset, stuck bit in bank 3
     - pass
     - pass
   * - Core reset after a finished run (result kept, no run)
     - pass
     - pass
   * - Two falls and raises in reset, stuck bit in the table
     - fail: done in reset and after the release, no run, 0003 for 4003
     - pass
   * - Three falls and raises in reset, stuck bit in bank 10
     - fail: done in reset after the second raise; the new run is correct
     - pass
   * - Four falls and raises in reset, stuck bit in bank 0
     - fail: as with two
     - pass
   * - ``trst_n`` after a finished run (request and result cleared, no run)
     - pass
     - pass
   * - ``trst_n`` during a run (aborted, table cleared)
     - pass
     - pass
   * - ``rst_n`` during a run (restarted, earlier flag forgotten)
     - pass
     - pass
   * - ``rst_n`` as ``A_BIST_EN`` rises (restarted)
     - pass
     - pass
   * - Both resets during a run (aborted, no restart)
     - pass
     - pass
   * - Traffic after the runs, table against the model
     - pass
     - pass

Release 1.1
-----------

All twelve runs passed in the simulator and in Verilator. Sign-off's bench,
coverage and mutants checks then ran on 1.1 (``signoff run --only
bench,coverage,mutants``) and passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - tag-1
   * - Twelve bench runs in Verilator
     - 9.06 s (``mbist_tag`` 1.47 s, 247,169 cycles)
   * - Lines
     - 99.1% (1,117 of 1,127)
   * - Branches
     - 96.5% (443 of 459)
   * - Mutants over all modules
     - 30 of 30 caught (3 proved equivalent, 1 set aside)
   * - Mutants in control logic
     - 18 of 20 caught (1 proved equivalent)

Sign-off set aside and redrew 17 further mutants by rule, without proof, as
changing only a RAM's idle pins, unused reads, the order of words or scan
mode. The two survivors are ``~write_q`` stuck at 1 in a bank's
``read_issued`` and ``quantity_valid`` inverted at the estimator's
``exponent``.

Checks seen to fail
-------------------

Each new check was run on a copy of the 1.1 RTL with one change, made in a scratch
folder under ``build/``, in the simulator:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs
     - Failed on
   * - Bank clock enable ``access_valid | bist_select`` stuck at 1
     - ``traffic``, ``mbist``
     - extra clock edges, every bank
   * - Table clock enable with ``select_last`` inverted
     - ``traffic``, ``mbist``
     - extra clock edges, table
   * - Bank clock enable with ``select_before`` stuck at 0
     - ``mbist``
     - missing edge after each fall of ``A_BIST_EN``
   * - Bank clock enable with ``select_last`` stuck at 0
     - ``traffic``, ``mbist``, ``mbist_tag``
     - ``mbist_tag`` alone, missing edge after the one-edge select
   * - Bit 15 of the written-back NCO phase inverted
     - ``traffic``, ``mbist``
     - ``traffic``, table words at the end
   * - No table clear after an aborted run
     - ``mbist_tag``
     - 471 table words after ``trst_n`` during a run
   * - Fail flags not cleared at the start of a run
     - ``mbist_tag``
     - 0013 for 0003 after ``rst_n`` during a run

Inverting bit 15 adds half a turn, which cancels after an even number of
write-backs, so ``mbist`` (four tiles of every carrier at the end) does not
see it.

Not run here: the netlist simulations of the bench, which now carry the
models' new table and clock checks, and sign-off's design check.

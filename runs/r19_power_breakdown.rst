R19: where the power of release 1.0 goes
========================================

Release 1.0 drew 76.9 mW on the testbench's sustained workload at TT (R10,
R11). This run breaks that figure down, as the reason for each measure of the
low-power layout of release 1.3.

The sign-off command's power check ran alone on the routed layout of release
1.0, rebuilt by ``make gds`` at commit edd74c5 (its DEF equals that of R13,
and R13's equals R10's and R11's):

::

   signoff run signoff/chz.toml --only power -j 8 --out build/signoff/r19-power
   PASS  power        4 of 4 items passed, 326 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=76.896

``scripts/power_breakdown.py`` reads the run's table of instance power
(``power/instances.tsv``), its figures and activity, and the routed netlist.
It adds the specification's fixed memory figures (3 mW a bank, 5 mW for the
store), as the power check does, and stops unless the table and those figures
add up to ``power_mw`` within 1%. Given a report without ``power_mw`` it stops
with "the report has no power_mw, so the power check did not run". Its groups
agree with the check's own figures (``clock_power_mw`` 5.335,
``sequential_power_mw`` 14.646, ``combinational_power_mw`` 8.065,
``macro_power_mw`` 48.850).

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - clock network (buffers and gates)
     - 647
     - 2.226
     - 3.106
     - 0.003
     - 5.335
     - 6.9%
   * - registers
     - 11,425
     - 12.388
     - 2.227
     - 0.031
     - 14.646
     - 19.0%
   * - combinational logic
     - 35,954
     - 3.247
     - 4.810
     - 0.007
     - 8.065
     - 10.5%
   * - memories, with 26.0 mW of fixed figures
     - 8
     - 21.565
     - 0.253
     - 1.031
     - 48.850
     - 63.5%

The logic, ``power_mw`` less ``macro_power_mw``, draws 28.046 mW. So the
goal of release 1.3 for the logic, 85% of it, is 23.839 mW, and the goal for
the total, 10% below 1.0, is 69.2 mW. Leakage is 1.073 mW in all, 1.4% of the
total, so threshold voltage has little to give.

Of the memories' 48.850 mW, 26.0 mW are the fixed figures, which no design
change moves. The Liberty views charge 1.345 pJ on each clock edge, rising
and falling, whatever ``ce_in`` is, so 8 x 2.69 pJ a cycle, 21.52 mW, is
clock-pin energy. Their data pins take 0.05 mW and their leakage 1.03 mW.
These views are typical-only, so every memory figure here is an estimate.

The registers are 11,336 ``SDFHx1`` and 81 ``SDFHx2`` in LVT. Their internal
power is mostly clock-pin energy: at TT a clock edge pair costs an
``SDFHx1`` 1.15 uW at 1 GHz whatever its data does (OpenSTA on the kit's TT
Liberty, LVT and RVT within 2%). 8,088 of the registers draw more than 1 uW,
so most are clocked in nearly every cycle.

By unit
-------

Cells that synthesis left without a unit in their names (repair buffers,
logic gates) take the unit of the first registers that they reach. Clock
buffers shared by several units are counted as the clock tree.

.. list-table::
   :header-rows: 1

   * - unit
     - clock gates (mW)
     - registers (mW)
     - logic (mW)
     - memories (mW)
     - total (mW)
   * - history banks, with their seven macros
     - 0.000
     - 1.769
     - 0.299
     - 20.023
     - 22.091
   * - lanes, with the pair gates
     - 0.016
     - 7.566
     - 5.153
     -
     - 12.735
   * - clock tree
     - 5.244
     -
     -
     -
     - 5.244
   * - coefficient store, with its macro
     - 0.001
     - 0.093
     - 0.038
     - 2.827
     - 2.959
   * - rotator
     - 0.042
     - 1.655
     - 1.092
     -
     - 2.789
   * - scheduler
     - 0.000
     - 1.407
     - 0.277
     -
     - 1.684
   * - crossbar
     - 0.000
     - 0.875
     - 0.583
     -
     - 1.458
   * - halfband
     - 0.014
     - 0.782
     - 0.427
     -
     - 1.223
   * - write queues
     - 0.013
     - 0.370
     - 0.106
     -
     - 0.489
   * - formatter
     - 0.000
     - 0.106
     - 0.045
     -
     - 0.151
   * - register port
     - 0.006
     - 0.020
     - 0.002
     -
     - 0.028
   * - ports, ties and resets
     -
     - 0.003
     - 0.041
     -
     - 0.044

The memories' figures exclude the 26.0 mW of fixed figures, which add 3 mW to
each bank and 5 mW to the store.

Register groups that load far less often than they are clocked:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - power (mW)
     - per flop (uW)
     - loads
   * - lane dump (``dump``)
     - 560
     - 0.588
     - 1.05
     - once an output, on its last product
   * - lane hold (``newer_low``, ``newer_high``, ``older_high``)
     - 672
     - 0.931
     - 1.39
     - on ``load_newer`` or ``load_older``
   * - bank write data (``data``)
     - 448
     - 0.601
     - 1.34
     - on a write, 7% of cycles
   * - bank read word (``bank_word``)
     - 448
     - 1.049
     - 2.34
     - new data only after a read
   * - crossbar words (``pair_word``)
     - 448
     - 0.875
     - 1.95
     - its pair's read, and zero otherwise
   * - lane pipeline (operands, pre-adder, multiplier, accumulator)
     - 3,024
     - 5.607
     - 1.85
     - every cycle of the pair's clock

The pair gates run 93.5% of the workload's cycles (their enable covers the
pipeline from the first word to the last accumulate of each batch), while a
lane holds a tap in 81.9% of them (the model's lane load).

Memory accesses
---------------

From the duty of each macro's ``ce_in`` and ``we_in`` over the whole
workload, reset and start-up included:

.. list-table::
   :header-rows: 1

   * - memory
     - accesses per 1,000 cycles
     - reads
     - writes
     - idle cycles
   * - each bank (the seven agree within 0.1)
     - 677.6
     - 608.1
     - 69.5
     - 322.4
   * - store
     - 51.9
     - filter reads and the register port's writes
     -
     - 948.1

The model's schedule at 14 lanes gives, in steady state, 643.7 reads and 73.1
writes per bank and 54.9 store reads per 1,000 cycles
(``python3 model/check_schedule.py``), so 28% of bank cycles and 95% of store
cycles are idle. Every one of them costs the bank or the store its clock
energy.

What follows
------------

* The memories' clock energy (21.5 mW, an estimate) is the largest consumer
  that a design change can reach: an edge only for an access would save about
  a third of the banks' and 95% of the store's.
* In the logic the registers lead. About 2,000 flops in the groups above load
  on a minority of their clock edges, and the lane pipeline is clocked 93.5% of
  cycles for 81.9% of work.
* The clock tree (5.2 mW, 565 ``BUFx12f``) drives a slew of 25.6 ps at TT
  against the kit's 60 ps, so its cells are larger than the slew needs.
* Combinational logic (8.1 mW) is mostly the lanes' multipliers and adders on
  new data in every busy cycle, and the leakage is small.

Not covered: glitch power, which the check leaves out, and the register
port's own workload, which is a handful of accesses at start-up.

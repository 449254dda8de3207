Release 1.0 power at TT and SS (run release_1_1_baseline)
=========================================================

1. Purpose
----------

Release 1.1 recovers leakage by swapping LVT cells for their RVT twins. Before any swap,
release 1.0 was measured at the typical corner and at SS (0.63 V, 100 C) on the same
activity, and its threshold-voltage mix was counted by cell class.

The databases are those of run release_1_0b (commit 6b5542e, a clean build whose inputs
equal those of every later commit up to this one). The netlists, parasitics and bench
activity are that run's (``build/reports/6_final``). Power comes from ``make idle-power``
with ``POWER_CORNER=typical`` and ``POWER_CORNER=slow`` (scripts/idle_power.tcl and
scripts/idle_power_report.py), and the mix from ``make vt-mix`` (scripts/vt_mix.py). The
SRAM figures rest on the kit's typical-only fakeram Liberty and are estimates. The
standard-cell parts below have the SRAMs taken off, but at SS the cells beside the SRAMs
still see the SRAMs' typical pin timing.

2. Power
--------

Standard-cell power in mW, from flat sessions of the unit with extracted parasitics. The
idle run has no thread in a transaction and probes at full rate, the workload run has every
thread in a transaction with a probe and two accesses every cycle.

.. list-table::
   :header-rows: 1

   * - Corner, run
     - Part
     - Internal
     - Switching
     - Leakage
     - Total
   * - TT idle
     - unit, standard cells
     - 2.9051
     - 0.8273
     - 0.2274
     - 3.9597
   * - TT idle
     - top level's cells
     - 2.1076
     - 0.7249
     - 0.0182
     - 2.8507
   * - TT idle
     - one slice
     - 0.0997
     - 0.0128
     - 0.0261
     - 0.1386
   * - TT workload
     - unit, standard cells
     - 19.7109
     - 11.5565
     - 0.2013
     - 31.4686
   * - TT workload
     - top level's cells
     - 3.2707
     - 1.8783
     - 0.0144
     - 5.1634
   * - TT workload
     - one slice
     - 2.0548
     - 1.2077
     - 0.0233
     - 3.2858
   * - SS idle
     - unit, standard cells
     - 2.3864
     - 0.6444
     - 2.1897
     - 5.2206
   * - SS idle
     - top level's cells
     - 1.7307
     - 0.5666
     - 0.1803
     - 2.4777
   * - SS idle
     - one slice
     - 0.0820
     - 0.0097
     - 0.2512
     - 0.3429
   * - SS workload
     - unit, standard cells
     - 16.2774
     - 8.9717
     - 1.9514
     - 27.2005
   * - SS workload
     - top level's cells
     - 2.6722
     - 1.4745
     - 0.1532
     - 4.3000
   * - SS workload
     - one slice
     - 1.7004
     - 0.9355
     - 0.2248
     - 2.8607

The eight slices together are eight times one slice within 0.02 mW. The SRAMs add an
estimated 2.06 mW idle and 38.74 mW under the workload at both corners.

The idle ratio follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle / full load
     - Leakage share
     - Dynamic share
     - Against 15%
   * - TT
     - 12.6%
     - 0.7%
     - 11.9%
     - PASS
   * - SS
     - 19.2%
     - 8.1%
     - 11.1%
     - FAIL

Leakage rises about tenfold from TT to SS, and 2.01 of the 2.19 mW at SS idle is in the
slices. The SS ratio is above the plan's estimate of about 18%. With the idle dynamic power
of 3.03 mW unchanged, 15% at SS needs the unit's standard-cell leakage below about 0.9 mW,
a cut of about 60%.

3. Threshold-voltage mix
------------------------

Counts of the routed release 1.0 cells as LVT / RVT / SLVT, in percent. Taps, fill and
decap (38,975 in the slice, 58,116 at the top) and macros are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice cells
     - Slice mix
     - Top cells
     - Top mix
   * - flops
     - 3,862
     - 100 / 0 / 0
     - 1,907
     - 99.9 / 0.1 / 0
   * - lockup latches
     - 8
     - 100 / 0 / 0
     - 1
     - 0 / 100 / 0
   * - clock gates
     - 35
     - 100 / 0 / 0
     - 16
     - 100 / 0 / 0
   * - clock tree
     - 835
     - 79.5 / 20.5 / 0
     - 518
     - 83.2 / 16.8 / 0
   * - hold buffers
     - 957
     - 0 / 100 / 0
     - 1,775
     - 0 / 100 / 0
   * - port buffers
     - 183
     - 0 / 100 / 0
     - 462
     - 11.3 / 88.7 / 0
   * - combinational logic
     - 19,340
     - 30.2 / 69.8 / 0
     - 17,020
     - 31.0 / 69.0 / 0
   * - all
     - 25,220
     - 41.3 / 58.7 / 0
     - 21,699
     - 35.4 / 64.6 / 0

Every buffer and inverter that drives the clock trees is LVT. The RVT cells of the clock-tree
class are the tree builder's dummy loads (``clkload*``). The top's logic class holds about
1,400 repair buffers.

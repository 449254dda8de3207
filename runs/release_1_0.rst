Release 1.0, both levels from a clean checkout (release_1_0)
=============================================================

The release run is release_1_0b, on commit 6b5542e, in which ``make signoff`` ran every step
itself. This record keeps the earlier run of commit 1f927ec, whose sign-off steps were refused.

1. Run
------

``make signoff`` ran on a clean checkout of commit 1f927ec with an empty build folder, on 14 flow
threads:

.. code-block:: text

   make signoff SIGNOFF_CORES=14 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS='--release --record'

It ran from 02:56 to 06:50 UTC, 3 h 54 min of wall time.

The target built both levels to GDS with the unit's two ECOs, then ran the project scripts and
the views. Its two sign-off steps stopped at once, because the command takes ``--record`` only in
a run of its own:

.. code-block:: text

   signoff run signoff/tcu_slice.toml -j 2 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The flags of a running make are fixed on its command line, so both sign-off runs were started by
hand on the same checkout and build, with ``--release`` alone, at the points where the target
runs them: the slice's beside the unit's build, and the unit's as soon as the build had passed,
beside the project scripts. The target's views step then found the unit's sign-off parasitics of
that run. Commit 9dbb5f3 documents ``--release`` alone as the target's release flags. The target
itself therefore ended with its two sign-off steps failed, and has not run once with every step
passing.

The steps and their times (UTC, from the target's step log and the two runs' logs) are given
below.

=====================================  ==========  ==========  ===============================
Step                                   Start       End         Result
=====================================  ==========  ==========  ===============================
Slice synthesis to views               02:56       03:31       pass
Slice sign-off, --release, -j 3        03:36       04:05       SIGNOFF PASS, 28 passed
Unit synthesis to GDS                  03:31       04:46       0 markers after seven passes
Unit sign-off parasitics, slew ECO     04:46       05:53       0 markers after eight passes
Parasitics and threshold swap          05:53       05:58       no cell swapped
Unit sign-off, --release, -j 10        05:58       06:27       SIGNOFF PASS, 30 passed
Project scripts                        05:58       06:48       every step passed
Views, read-back and its bad copies    06:48       06:50       pass, 44 of 44 read-back checks
=====================================  ==========  ==========  ===============================

2. Build
--------

The build reproduced runs slice_modes and top_one_route exactly. The slice's synthesis gave 24,609
cells by the flow's report (24,607 by sign-off's count), and the unit's 16,342 (16,334). The
unit's detailed route read the same markers pass by pass as run top_one_route's (10,755, 1,686,
1,073, 69, 2, 2, 0, in 63 minutes), and no signal wire lies on M8. On sign-off's extraction of
that database the slew ECO found what run top_one_route had found:

.. code-block:: text

   ECO before, worst of SS and FF:
   worst slack max -0.6
   worst slack min 4.3
   ECO: 159 cells added, resized or moved; 430 nets routed again
   ECO: full route, wires of 21865 signal nets removed
   ECO: 0 signal nets with M8 wires after the route
   ECO after, worst of SS and FF:
   worst slack max 10.9
   worst slack min 5.4

Its full route converged in eight passes (11,049, 1,637, 1,275, 58, 20, 18, 18, 0). The threshold
swap then found no setup path under its 10 ps target (``VT-ECO: 0 cells swapped in all``).

3. Sign-off
-----------

Both runs ended with the release bars applied, and the record check passed at both levels, so
every main figure lies within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are those of the earlier runs to the last digit, as given below.

=====================================  ======================================  ======================================
Figure                                 Slice                                   Unit
=====================================  ======================================  ======================================
Setup, func / capture / mbist          +63.7 / +179.7 / +209.7 ps (SS/TT/FF)   +10.9 / +209.7 / +300.6 ps
Setup, shift                           +2,056 / +2,386 / +2,416 ps             +2,620 / +3,285 / +3,609 ps
Hold, every mode                       +19.0 / +9.7 / +1.8 ps                  +29.6 / +14.8 / +5.4 ps
Port skew of clk at SS                 43.0 ps                                 39.1 ps (limit 58.8)
Clock-pin slew at TT                   45.4 ps                                 23.2 ps
IR drop                                0.19% VDD                               1.24% VDD
Workload power at TT                   13.32 mW                                111.1 mW
DRC deck                               pass, 36 of 132 windows                 pass, 266 of 1,326 windows
Coverage, mutants                      100% / 100%, 100%, control 95%          99.8% / 99.3%, 29 of 30, control 20 of 20
Cells, synthesis and placed            24,607 and 25,220                       16,334 and 21,699 (193,274 all levels)
Die                                    116.64 x 108.00 um (12,597 um2)         501.12 x 250.56 um (125,561 um2)
=====================================  ======================================  ======================================

Sign-off's slew check passed in every mode and corner with no pin over its limit. The worst pin
was a slice's test_mode pin at 43.2 ps at SS against the view's 50 ps. On the north and south port
nets alone, a scratch sta session on the release database with sign-off's SS extraction (its
script is not in the repository) read 60.9 ps at the worst of the 219 first-cell pins of the input
ports (txn_ts[7]), a margin of 259 ps to the 320 ps limit, and 56.8 ps at the worst of the 46
output drivers (abort_vector[2]).

Sign-off's summary figure of port skew reads 40.5 ps at the unit. That is shift mode at TT, whose
limit is 0.5 ns. In the modes at speed the clk port registers read 39.1, 39.4 and 38.8 ps at SS,
TT and FF against 58.8 ps.

4. Project scripts and views
----------------------------

``make signoff-scripts`` passed every step on the release databases, with the figures of run
top_one_route: the floorplan checks (68 chains, longest 484 against a mean of 478.7), SLVT share
(0% at both levels, the top's 21,699 cells 35.4% LVT), the four-state reset check (``RESET X
PASS``), the netlist simulation (``NETSIM PASS``, 11,219 clk cycles against 50,000: 68 chains, and
16 SRAMs from the TAP and again over APB), flat timing (16 of 16 sessions, setup into the slices
+44.1 ps at SS), clock boundaries at SS and FF, and the idle ratio (12.6% of full-load
standard-cell power), each with its bad-input case. The chain map and the clock-boundary figures
are the same as those of run top_one_route, line for line.

``make views`` then built the 33 files of the manifest from the release databases in 90 seconds.
``make views-check`` read them back in fresh sessions and passed 44 of 44 checks: 501 ports alike
in the unit's netlist, LEF and Liberty at each corner, the GDS outlines (501.12 x 250.56 um with
503 pins, 116.64 x 108.00 um with 186 pins), 22,295 and 25,310 nets in each corner's SPEF, and
every checksum. The wrapper is timed with the three clocks alone, without a mode's case values or
port budgets, so its slack figures show that the views can be timed and nothing more: scan_en,
which the delivered constraints time only in shift, reads -735.7 ps at SS there. ``make
views-check-test`` saw the read-back reject a LEF without one pin, a SPEF
without one net and a manifest with one wrong checksum, each on exactly its own count.

5. Not run
----------

The picture in the README was drawn from run top_one_route's database, which this run reproduced,
and was not drawn again.

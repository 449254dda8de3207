Release 1.0, make signoff with every step passing (release_1_0b)
================================================================

1. Run
------

``make signoff`` ran on a clean checkout of commit 6b5542e with an empty build folder, on 14 flow
threads:

.. code-block:: text

   make signoff SIGNOFF_CORES=14 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release

It ran from 07:15:51 to 10:44:28 UTC, 3 h 29 min of wall time, and every step passed. The steps
and their times (UTC, from the target's step log ``build/signoff_logs/steps.txt`` and the
database and log times of the build) are given below.

=====================================  ==========  ==========  ===============================
Step                                   Start       End         Result
=====================================  ==========  ==========  ===============================
Slice synthesis to views               07:15       07:50       pass
Slice sign-off, --release, -j 2        07:50       08:23       SIGNOFF PASS, 28 passed
Unit synthesis to GDS                  07:50       09:03       0 markers after seven passes
Unit sign-off parasitics, slew ECO     09:03       10:03       0 markers after eight passes
Parasitics and threshold swap          10:03       10:07       no cell swapped
Unit sign-off, --release, -j 10        10:07       10:28       SIGNOFF PASS, 30 passed
Project scripts                        10:07       10:43       every step passed
Views, read-back and its bad copies    10:43       10:44       pass, 44 of 44 read-back checks
=====================================  ==========  ==========  ===============================

The commits between 1f927ec (run release_1_0) and 6b5542e change no input of the build or of
sign-off, and this run is the first in which the target itself ran both sign-off steps: in run
release_1_0 they were refused (``--record`` with ``--release``) and run by hand.

2. Build
--------

The build reproduced run release_1_0. The unit's detailed route read the same markers pass by pass
(10,755, 1,686, 1,073, 69, 2, 2, 0, from 08:03 to 09:01), and on sign-off's extraction of that
database the slew ECO made the same changes:

.. code-block:: text

   ECO: 159 cells added, resized or moved; 430 nets routed again
   ECO: full route, wires of 21865 signal nets removed
   ECO: 0 signal nets with M8 wires after the route
   VT-ECO after: setup 10.86 ps at SS, hold 5.36 ps at FF
   VT-ECO: 0 cells swapped in all

Its full route converged in eight passes (11,049, 1,637, 1,275, 58, 20, 18, 18, 0).

3. Sign-off
-----------

.. code-block:: text

   SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars, and the record check passed at both levels (14 of 14 items at
the slice, 17 of 17 at the unit). Every figure of the two report files (98 at the slice, 131 at
the unit) equals run release_1_0's except the RTL simulation's run time (slice 8.3 s against
9.1 s, unit 9.4 s against 10.9 s), compared by a scratch script over the two files. The main
figures are therefore those of record release_1_0, section 3: setup +63.7 ps at the slice and
+10.9 ps at the unit at SS, hold +1.8 ps and +5.4 ps at FF, clk port skew 43.0 ps and 39.1 ps at
SS, workload power 13.32 mW and 111.1 mW at TT, IR drop 0.19% and 1.24% of VDD. No pending row
exists at either level.

4. Project scripts and views
----------------------------

``make signoff-scripts`` passed every step: the floorplan checks of both levels (68 chains,
longest 484 against a mean of 478.7), SLVT share (0% at both levels; LVT 41.3% in the slice's
25,220 cells and 35.4% in the top's 21,699), ``RESET X PASS``, ``NETSIM PASS`` in 11,219 clk cycles
against 50,000 (68 chains, and 16 SRAMs from the TAP and again over APB), flat timing (16 sessions,
0 failures; setup into the slices +44.1 ps at SS, hold into them +12.6 ps at FF), ``CLOCK PASS``
at SS and FF (top registers' mean clk arrival 574.4 ps at SS and 346.9 ps at FF) and the idle
ratio (12.6% of full-load standard-cell power, limit 15%), each with its bad-input case.

``make views`` wrote the 33 files of the manifest, ``make views-check`` passed 44 of 44 checks
and ``make views-check-test`` saw the read-back reject its three broken copies. The chain map and
both MBIST sequence files are byte for byte those of the earlier build of run top_one_route.

5. After the run
----------------

From a later commit, on this run's databases and sign-off's SS extraction:

- ``make top-picture slice-picture`` drew both pictures again, byte for byte the committed images.
- ``make port-slew`` measured the north and south port nets at SS:

.. code-block:: text

   PORTSLEW txn      first     37    37       60.9      259.1  input590/A (txn_ts[7])
   PORTSLEW abort    driver    24    24       56.8      263.2  output612/Y (abort_vector[2])
   PORTSLEW input ports: worst 43.9 ps at the port txn_ts[7], from the driving cell before the wire
   PORTSLEW inputs: 219 first-cell pins, worst 60.9 ps at input590/A, margin 259.1 ps to 320 ps
   PORTSLEW outputs: 46 driver pins, worst 56.8 ps at output612/Y, margin 263.2 ps to 320 ps

  ``make port-slew-test`` saw it stop on the same SPEF with every fifth net removed (52 port nets
  without parasitics). txn_ts[7] reads 14.8 fF in all (``report_net`` in a scratch session).

6. Not run
----------

No DRC deck, LVS or check was run beyond those of the target and of section 5.

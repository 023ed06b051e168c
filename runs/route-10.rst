Route 10
========

``make signoff SIGNOFF_FLAGS=--record`` in one command from an empty build folder at dbc2b99, on
15 cores (signoff 1.6d), after a trial of the same top route on a copy of ``route-9``'s top. Figures
are at the slow corner with OCV unless a line says otherwise.

**Result: SIGNOFF PASS at ``qps_slice`` and at ``qps_top``, from one command.** The command exits
with status 2, because the project's rule report still fails at both levels on clock trunk wire
off the trunk layers (row ``routed_checks``). The top's trunk wire off M6-M7 fell from 575.22 um
(``route-9``) and 484.90 um (``route-8``) to 428.20 um.

What changed since route 9
--------------------------

Two changes to the top's route, both in dbc2b99:

- The double-spacing trunk rule leaves the four legs, the short nets from the last buffers to the
  slices' clock pins (``flow/scripts/top_global_route.tcl``). In ``route-9`` the global router did
  not converge with the rule on them and took it off them itself after 120 extra iterations
  (``GRT-0273``), which made the stage 20 minutes longer. The rule stays on the trunk, the spine
  and the two column lines::

     Clock trunk rule taken off 212 nets, the 4 legs to the block clock pins among them
     (block_clock_east_north, block_clock_east_south, block_clock_west_north,
     block_clock_west_south), kept on the blocks' clock feed: block_clock_east,
     block_clock_east_column, block_clock_root, block_clock_west, block_clock_west_column, clk_core

- Before detailed routing, the trunk nets' route guides that run below the clock layers move up to
  them (``flow/scripts/trunk_guides.tcl``, the top's ``PRE_DETAIL_ROUTE_TCL``). The global router
  gives non-leaf clock nets the clock layer range, yet left runs of them on M2 to M5: on
  ``route-8``'s global route, 26 wire guides (96.33 um) of seven trunk nets, among them a 38 um M5
  run of ``clknet_4_10_0_clk_core_regs``, a net routed again after timing repair, and a 16.5 um M5
  run of ``clknet_0_u_merge/queue[1].u_fifo/g_entry[3].entry_clock`` in the column beside the
  configuration SRAM. The detailed router follows its guides, so such runs stayed off the trunk
  layers. Each guide of a trunk net that is a run longer than one gcell below M6 moves to M6
  (horizontal) or M7 (vertical), with gcell guides for a via stack wherever another guide of the
  net overlaps it. This is the top's third attempt at the trunk wire, after the global router's
  clock layer range and the track plan (VSS on the fifth supply slot and no M6-M7 derating,
  488a0e3).

The slice's inputs are unchanged, and its stages, views and sign-off figures are those of
``route-9``.

Trial on route 9's top
----------------------

The two changes first ran on a copy of ``route-9``'s top from its clock tree database (global route
and detailed route only), beside the slice's detailed route of this build:

.. code-block:: text

   [global route, 13.4 min, no GRT-0273]
   Trunk guides: 46 wire guides (182.97 um) of 10 of 218 trunk nets moved to M6-M7, 235 via-stack
   guides added, 0 left where no other guide of their net overlaps them
   [detailed route] 6807, 710, 362, 8, 4, 4, 3, 0 violations, 26.9 min at 8 threads
   [rule report on the routed database, before the timing ECO]
   FAIL  1424 trunk wires (428.20 um of 6654.80 um) off M6-M7 in 215 nets

This global route, with the rule on the six feed nets, left more trunk runs below M6 than
``route-8``'s, which had the rule on no net (182.97 um of wire guide against 96.33 um), and the new
step moved all of them. The trial's figures
are the same as this build's below, since the same inputs ran at the same thread counts.

How it ran
----------

The command ran from 20:25:59 to 22:51:47, 145.8 minutes, with the trial above on eight more
threads beside it for its first 40 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 23,963 cells
     - 18,818 cells
   * - clock tree
     - 3,656 hold buffers, 0 registers moved
     - 4,174 hold buffers, 2 registers moved, 1.9 min
   * - global route
     - no overflow, 184 hold buffers
     - no overflow, 137 hold buffers, 12.9 min
   * - detailed route
     - 9,901, 1,519, 1,154, 60, 2, 2, 0 violations, 32.9 min at 12 threads
     - 6,807, 710, 362, 8, 4, 4, 3, 0 violations, 20.8 min at 8 threads
   * - timing ECO
     - 4 threshold-voltage moves: setup +4.46 ps, hold at FF +2.56 ps, 115 s
     - 11 threshold-voltage moves, 1 cell resized or new, 3 nets routed again: setup -0.51 ->
       +3.65 ps, hold at FF -7.54 -> +2.33 ps, 1,159 s

Sign-off
--------

.. code-block:: text

   figures: synth_cells=23963 die_area_um2=13128 cell_area_um2=4492.9 power_mw=38.278
            setup_slack_ns=0.00446 hold_slack_ns=0.002563
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: synth_cells=18818 die_area_um2=1.1997e+05 cell_area_um2=3642.7 power_mw=177.16
            setup_slack_ns=0.003647 hold_slack_ns=0.002333
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup slack at sign-off is +3.6 ps against +24.2 ps in ``route-9``: the new route left
one path at -0.51 ps before the timing ECO, which a threshold-voltage move mended.

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-9``
     - ``route-10``
   * - flat timing, func and shift, slow
     - setup +4.7 ps, hold +15.7 ps
     - setup +4.7 ps, hold +17.2 ps
   * - flat timing, func and shift, fast
     - hold +2.0 ps
     - hold +2.3 ps
   * - skew across 22,340 registers
     - 68.5 ps (slow), 64.1 ps (fast)
     - 70.3 ps (slow), 65.3 ps (fast), at most 100
   * - latest register
     - 511.7 ps (slow), 332.4 ps (fast)
     - 515.5 ps (slow), 335.7 ps (fast), at most 590
   * - trunk wire off the trunk layers, slice
     - 2,025 wires, 596.04 of 3,741.35 um
     - the same
   * - trunk wire off the trunk layers, top
     - 1,453 wires, 575.22 of 6,628.48 um
     - 1,424 wires, 428.20 of 6,654.80 um
   * - crossing paths, scan chains, scan shifts, four-state checks
     - pass
     - pass

The top's five largest trunk nets off M6-M7 now hold 7.9 to 12.5 um each, all of it short wire on
M2 to M5 round their buffers (``route-9``: 74.65 um in one net)::

   FAIL  1424 trunk wires (428.20 um of 6654.80 um) off M6-M7 in 215 nets
   note  clknet_0_u_config_lookup\/issue_clock: 30 wires, 12.48 um (M2 4.23, M3 4.52, M4 2.95, M5 0.78 um)
   note  clknet_leaf_3_clk_core: 19 wires, 10.02 um (M2 2.38, M3 3.44, M4 3.20, M5 0.99 um)
   note  clknet_0_u_merge\/queue\[1\].u_fifo\/g_entry\[0\].entry_clock: 24 wires, 9.95 um (M2 2.14, M3 5.71, M4 0.06, M5 2.03 um)
   note  clknet_0_clk_core_regs: 23 wires, 9.11 um (M2 0.61, M3 0.35, M4 3.91, M5 4.24 um)
   note  clknet_0_u_merge\/queue\[1\].u_fifo\/g_entry\[2\].entry_clock: 16 wires, 7.89 um (M2 1.03, M3 6.37, M4 0.04, M5 0.45 um)

What is left is the detailed router's own wire near the pins: access jogs and joins between
neighbouring pins of one net below the clock layers, the cause measured at both levels before
(row ``routed_checks``). After the new step no trunk net has a wire guide longer than one gcell
below M6; what it keeps there are the gcell guides of its pins' via stacks.

Clock feed of the slices
------------------------

Arrival at the output of each leg buffer, beside the slice's clock pin (the top's sign-off SPEF of
each corner, one corner a session):

.. list-table::
   :header-rows: 1

   * - Leg
     - ``route-9`` slow
     - ``route-10`` slow
     - ``route-9`` fast
     - ``route-10`` fast
   * - west south
     - 196.1 ps
     - 197.0 ps
     - 133.6 ps
     - 134.6 ps
   * - west north
     - 197.0 ps
     - 197.2 ps
     - 134.4 ps
     - 134.8 ps
   * - east north
     - 200.6 ps
     - 203.2 ps
     - 137.4 ps
     - 139.3 ps
   * - east south
     - 199.5 ps
     - 205.4 ps
     - 136.4 ps
     - 141.6 ps
   * - spread
     - 4.5 ps
     - 8.4 ps
     - 3.8 ps
     - 7.0 ps

The clock report puts the four slice pins at 198.9 to 207.3 ps (8.4 ps) at the slow corner, inside
the plan's 10 ps but wider than ``route-9``'s 4.4 ps. The cause is in the global route: the east
column line leaves its buffer on M7 at x = 317 um, jogs 8.5 um west on M6 to x = 309 um, runs down
there on M7 and jogs back on M6 to the south leg buffer (its guides in ``route.guide``), so it
carries 18.1 um of M6 against 1.5 um in ``route-9``, and 25.9 fF of wire against 21.5 fF in the
west column (22.3 fF in ``route-9``). Why the router left x = 317 um, which the rule's double
spacing and the M7 strap groups allowed in ``route-9``, was not traced.

Clock report
------------

``make clock-report`` on this build, at the slow corner (the slice's is that of ``route-8``):

.. code-block:: text

   qps_top
     register    4392 sinks, arrival  445.2 to  502.2 ps, mean  466.8
     gate          55 sinks, arrival  322.6 to  378.9 ps, mean  354.0
     sram           2 sinks, arrival  436.4 to  438.7 ps, mean  437.5
     block          4 sinks, arrival  198.9 to  207.3 ps, mean  202.6

Release runs
------------

``make release`` (``signoff run --release`` at both levels) at 5ee65ee, after the figures were
committed, read the same databases: ``SIGNOFF PASS qps_slice: 29 passed`` and ``SIGNOFF PASS
qps_top: 30 passed`` (not applicable: frozen, antenna, rebuilt, faults, and levels at the slice),
with the record group passing (16 of 16 and 19 of 19 items), in 33.2 minutes.

Pictures
--------

``make routed-pictures`` on this build wrote ``qps_top.routed.png`` (and its small copy) and
``qps_top.congestion.png`` in ``runs/``; the top's congestion map is taken again for the first time
since release 1.0, because the picture script's global route now ends in about a minute without
the rule on the legs.
The slice's pictures are those of ``route-9``, whose slice this build repeats.

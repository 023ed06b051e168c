Route 13
========

Both levels laid out again for the count after reset (design review section Count after reset
review), on 15 cores (signoff 1.6d). The final build is ``make signoff SIGNOFF_FLAGS=--record`` at
9ec0e10 in the build folder of the attempt below. The RTL of 62556a5 had changed at the root of
every stage, so every stage of both levels ran on it (``make handoff``); 9ec0e10 changed only the
top's final stage, which ran again before the final sign-off runs of both levels, the project's
routed checks and the hand-off views. Figures are at the slow corner with OCV unless a line says
otherwise.

**Result: SIGNOFF PASS at ``qps_slice`` (28 groups) and at ``qps_top`` (29 groups).** The
project's rule report still fails at both levels on clock trunk wire off the trunk layers (row
``routed_checks``): 613.27 um in the slice and 374.17 um at the top, against 615.03 and 373.88 um
in ``route-12``. Every other routed check passes, and the hand-off ``func`` SDC of both levels
passes its check.

What changed since route 12
---------------------------

- RTL of the slice (62556a5): the older part of the count of low-latency verdicts in flight starts
  saturated at every reset, and a write of ``HOLD_LIMIT`` restarts the count's epoch through a
  new flag from the slice's registers (one flip-flop).
- Top final stage (9ec0e10): registers farther than 60 um from their clock leaf buffer move to
  the nearest leaf of the same tree, and both leaf nets are routed again
  (``flow/scripts/clock_sink_eco.tcl``).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What failed
     - Cause
     - Fix for the next
   * - 1, the saturated count alone
     - stopped by hand in the top's detailed route
     - the design review of the change found that a lowered ``HOLD_LIMIT`` could still end the
       first epoch before the events of verdicts taken before the reset (row D2)
     - the epoch restart at a write of ``HOLD_LIMIT`` (in 62556a5)
   * - 2, at 62556a5
     - top clocks: slew at TT 79.0 ps against 60 ps at
       ``u_dequeue_route/dequeue_valid[1]$_SDFF_PP0_/CLK``, 1 of 4,484 pins; slice SIGNOFF PASS
     - the register lay 102.3 um from its leaf buffer (``clknet_leaf_106_clk_core_regs``), whose
       other four sinks sat beside it. STA at TT on sign-off's parasitics gave 20.3 ps at the
       driver and 79.0 ps at the pin; BUFx8 SL, BUFx12f L and SL and BUFx16f SL gave 77.4, 75.1,
       74.2 and 73.3 ps, so the wire sets the slew
     - 9ec0e10: the final stage moved the register to ``clknet_leaf_127_clk_core_regs``, whose
       driver is 23.8 um away, and routed both nets again (27 router violations after the
       first pass, 0 after the second)

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 24,753 cells (sign-off count; 24,752 in ``route-12``)
     - 18,818 cells (sign-off count)
   * - floorplan and placement
     - starting utilization 53.9%, routed 60.5%
     - starting utilization 52.0%, routed 52.6%
   * - clock tree
     - 3,257 hold buffers
     - 3,738 hold buffers
   * - global route
     - no overflow (M4 to M6 derated by 15%)
     - no overflow
   * - detailed route
     - 10,456, 1,797, 1,232, 119, 43, 11, 11, 0 violations, 37.7 min at 12 threads
     - 6,826, 690, 330, 11, 2, 2, 2, 0 violations, 19.9 min at 8 threads
   * - timing ECO
     - 2 threshold-voltage moves, no resized cell, no net routed again: setup +2.63 ps, hold at
       FF +2.73 ps (its own extraction)
     - 3 threshold-voltage moves, 11 cells sized down for hold, 7 resized or new cells, 10 nets
       routed again: setup +71.37 ps, hold at FF +2.81 ps, 16.5 min
   * - final stage
     - slew ECO: 0 pins over the limit
     - clock sink ECO: 1 register moved, 2 leaf nets routed again; slew ECO: 0 pins over the
       limit

Sign-off
--------

.. code-block:: text

   figures: bench_slice_descriptors_per_kcycle=499 bench_slice_latency_cycles=10 synth_cells=24753
            die_area_um2=13102 core_area_um2=12830 cell_area_um2=4592 wire_length_um=1.8101e+05
            power_mw=38.351 period_ns=1.111 setup_slack_ns=0.002633 hold_slack_ns=0.002732
            timed_endpoints=19376 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_descriptors_per_kcycle=1000 bench_latency_cycles=19 bench_reserve_descriptors_per_kcycle=752
            bench_storm_acceptance_permille=999 synth_cells=18818 die_area_um2=1.1977e+05
            core_area_um2=1.1814e+05 cell_area_um2=3612.2 wire_length_um=3.4551e+05 power_mw=177.45
            period_ns=1.111 setup_slack_ns=0.068226 hold_slack_ns=0.002814 timed_endpoints=20980
            exceptions=31 excepted_endpoints=376 max_delays_ns=11.111
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 100% of lines at both levels and 99.57% (slice) and 99.55% (top) of branches.
Mutants: 29 of 30 and 20 of 20 in control at the slice, 29 of 30 and 20 of 20 at the top. The survivors are
the slice's hold-buffer entry 127 next-pointer gate stuck enabled and, at the top, bit 7 of the
next value of slice 2's sweep index inverted, as in ``route-12``. IR drop is 0.39% in the slice
and 2.07% at the top. The slice's worst setup is +2.6 ps and its worst hold +2.7 ps at FF; the
top's are +68.2 ps, to ``qm_verdict[2]``, and +2.8 ps at FF.

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-12``
     - ``route-13``
   * - flat timing, func and shift, slow
     - setup +10.0 ps, hold +4.9 ps
     - setup +7.2 ps, hold +15.5 ps
   * - flat timing, func and shift, fast
     - hold +2.1 ps
     - hold +2.8 ps
   * - skew across the engine's registers
     - 90.6 ps (slow), 73.3 ps (fast)
     - 93.1 ps (slow), 69.7 ps (fast) across 22,524, at most 100
   * - latest register
     - 532.6 ps (slow), 348.9 ps (fast)
     - 524.9 ps (slow), 341.9 ps (fast), at most 590
   * - trunk wire off the trunk layers, slice
     - 2,118 wires, 615.03 of 4,109.81 um in 397 nets
     - 2,094 wires, 613.27 of 4,102.03 um in 394 nets
   * - trunk wire off the trunk layers, top
     - 1,363 wires, 373.88 of 6,372.44 um in 226 nets
     - 1,303 wires, 374.17 of 6,138.14 um in 217 nets
   * - routed utilization
     - 60.7% and 52.8%
     - 60.5% and 52.6%
   * - SLVT share
     - 2.2% of 32,041 slice cells and 0.6% of 24,647 top cells
     - 2.0% of 32,261 slice cells and 0.6% of 24,600 top cells
   * - free feed-through tracks, padding, crossing paths, scan chains, scan shifts, four-state
       checks
     - pass
     - pass

The rule report fails on the trunk wire alone, as before. ``make clock-report`` at the slow corner:

.. code-block:: text

   qps_slice
     register    4533 sinks, arrival  259.2 to  349.1 ps, mean  307.1
     gate         164 sinks, arrival  129.9 to  216.6 ps, mean  208.9
     sram           5 sinks, arrival  307.9 to  344.0 ps, mean  324.7
   qps_top
     register    4392 sinks, arrival  437.1 to  485.7 ps, mean  464.1
     gate          55 sinks, arrival  306.1 to  381.1 ps, mean  354.1
     sram           2 sinks, arrival  423.7 to  430.0 ps, mean  426.9
     block          4 sinks, arrival  198.7 to  203.1 ps, mean  200.7

The four slice clock pins lie within 4.4 ps (10.6 ps in ``route-12``). The slice's registers and
SRAMs spread over 89.9 ps (76.0 ps in ``route-12``, plan 60 ps, row ``slice_clock_skew``), and the
engine's skew stays within 100 ps. Before the clock sink ECO the top's latest register was the
moved one, at 495.7 ps.

Scan chains
-----------

The new flag of the slice's registers lengthens one slice chain: 1,134, 1,133, 1,133 and 1,133
flip-flops. The whole top chains are 5,653, 5,653, 5,653 and 5,652. The scan chain check on both
routed databases counted these lengths, and a shift through every chain of both final netlists
passed.

Hand-off SDC
------------

``make handoff`` wrote each level's ``func`` SDC from ``constraints/LEVEL.func.sdc`` on the final
database and checked it against the same constraints written in a session of its own. Both passed
10 of 10 checks.

Pictures
--------

``make routed-pictures`` on this build wrote ``qps_slice.routed.png``, ``qps_top.routed.png`` (and
its small copy) and both congestion maps in ``runs/``.

Not run
-------

``make release`` has not run on this build. The first attempt's databases were overwritten by
the second. The trunk build trial has not run on this layout.

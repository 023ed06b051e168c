Route 12
========

Both levels laid out again for the in-flight count of the fence (design review section In-flight
count review), on 15 cores (signoff 1.6d). The final build is ``make signoff
SIGNOFF_FLAGS=--record`` in the build folder of the attempts below: started at 90fee17, stopped by
the slice's global route, and started again at 5377409, which changed only that stage. The RTL had
changed at the root of every stage, so every stage of both levels ran on the inputs of 5377409,
followed by the sign-off runs of both levels, the project's routed checks and ``make handoff``.
Figures are at the slow corner with OCV unless a line says otherwise.

**Result: SIGNOFF PASS at ``qps_slice`` (28 groups) and at ``qps_top`` (29 groups).** The project's
rule report still fails at both levels on clock trunk wire off the trunk layers (row
``routed_checks``): 615.03 um in the slice and 373.88 um at the top, against 610.37 and 394.84 um
in ``route-11``. Every other routed check passes, and the hand-off ``func`` SDC of both levels
passes its check.

What changed since route 11
---------------------------

- RTL of the slice (0698653): the kept event is gone; the slice counts its verdicts to the
  low-latency queue that have no event yet, in two 16-bit parts for the two latest epochs of
  ``HOLD_LIMIT``, and every busy context drains while the count is zero; a new context also
  starts drained on the event of its reservation cycle; the flow-table entry has a mark bit and a
  14-bit tag.
- Timing ECO and slew ECO (90fee17): drivers of nets over their slew limit step to a faster
  flavor and then to larger sizes in the timing ECO, whose reroute takes the change; the final
  stage's slew ECO finds drivers whose names hold escaped brackets.
- Slice global route (5377409): M4 to M6 derated by 15% instead of 25%.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What failed
     - Cause
     - Fix for the next
   * - 1, first hash with a 14-bit tag
     - slice structure: ``dispatch_descriptor[100]`` unread
     - the tag ``m[21:8] ^ {5'b0, m[31:23]}`` left bit 22 of the mixed word out of set and tag,
       so digest bit 22 reached nothing
     - the tag folds ``m[31:22]``, so every digest bit is read (in 0698653)
   * - 2, count of two 21-bit parts
     - slice: SIGNOFF PASS, 28 groups, setup +2.16 ps, hold +3.05 ps. Top electrical: 12 pins over
       the 320 ps slew limit, worst 327.8 ps at FF, on the select net of slice 2's verdict FIFO in
       the merge. CI's flow gate on the same RTL: starting utilization 54.1%, outside 1 point of
       53%
     - the net met the limit with 40% in hand at global route; the slew ECO moved nothing, because
       it looked the driver up by the timer's unescaped name. The slice's cells at the floorplan
       stage had grown by about 95 um2 over route 11's
     - 90fee17 (with it, the top's timing ECO took the driver from BUFx10 LVT to BUFx16f LVT, 12
       pins to 0); the zero flag read from the count's registers and 16-bit parts, starting
       utilization 53.9% in CI's flow gate (in 0698653), so both levels ran again
   * - 3, at 90fee17
     - slice global route: GRT-0116, 38 edges over capacity, 32 on M6
     - the east pin band beside the input FIFO, where every fifth M6 track is an obstruction and
       the pins take M4 and M6, under the flow's 25% derate
     - 5377409: the slice's global route derates M4 to M6 by 15%

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 24,752 cells (sign-off count; 24,200 in ``route-11``)
     - 18,818 cells (sign-off count)
   * - floorplan and placement
     - die 100.518 x 130.349 um, starting utilization 53.9%, placed 54.6%; floorplan check 29
       passed (CI's flow gate)
     - die 423.31 x 282.94 um, starting utilization 52.0%, placed 52.3%
   * - clock tree
     - 1,872 hold buffers
     - 3,864 hold buffers
   * - global route
     - no overflow (M4 to M6 derated by 15%); 1 buffer for slew, 52 for setup, 114 for hold;
       setup -39.4 ps at the estimate
     - no overflow; setup +57.0 ps at the estimate
   * - detailed route
     - 10,372, 1,780, 1,268, 165, 111, 20, 20, 0 violations, 48.9 min at 12 threads
     - 6,681, 631, 335, 7, 0 violations, 25.2 min at 8 threads
   * - timing ECO
     - 8 threshold-voltage moves, no resized cell, no driver over its slew limit: setup -40.58 ->
       +2.40 ps, hold at FF +0.69 -> +2.20 ps (its own extraction)
     - 29 threshold-voltage moves, 1 cell sized down for hold, 2 nets routed again, no driver over
       its slew limit: hold at FF -4.89 -> +2.10 ps (14 misses to 0), setup +71.53 ps, 11.5 min
   * - slew ECO
     - none: 0 pins over the limit
     - none: 0 pins over the limit

Sign-off
--------

.. code-block:: text

   figures: bench_slice_descriptors_per_kcycle=499 bench_slice_latency_cycles=10 synth_cells=24752
            die_area_um2=13102 core_area_um2=12830 cell_area_um2=4575.1 wire_length_um=1.7819e+05
            power_mw=38.381 setup_slack_ns=0.002403 hold_slack_ns=0.002197 timed_endpoints=19372
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_descriptors_per_kcycle=1000 bench_latency_cycles=19 bench_reserve_descriptors_per_kcycle=752
            bench_storm_acceptance_permille=999 synth_cells=18818 die_area_um2=1.1977e+05
            core_area_um2=1.1814e+05 cell_area_um2=3613.4 wire_length_um=3.4737e+05 power_mw=177.62
            setup_slack_ns=0.071531 hold_slack_ns=0.002102 timed_endpoints=20980 exceptions=31
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 100% of lines at both levels and 99.57% (slice) and 99.55% (top) of branches.
Mutants: 29 of 30 and 20 of 20 in control at the slice, 29 of 30 and 20 of 20 at the top. The survivors are
the two of ``route-11``: the slice's hold-buffer entry 127 next-pointer gate stuck enabled and, at
the top, bit 7 of the next value of slice 2's sweep index inverted. IR drop is 0.39% in the slice
and 2.08% at the top. The slice's worst setup is +2.4 ps and its worst hold +2.2 ps at FF; the
top's are +71.5 ps and +2.1 ps at FF, between two registers of the configuration lookup.

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-11``
     - ``route-12``
   * - flat timing, func and shift, slow
     - setup +11.8 ps, hold +12.1 ps
     - setup +10.0 ps, hold +4.9 ps
   * - flat timing, func and shift, fast
     - hold +1.4 ps
     - hold +2.1 ps
   * - skew across the engine's registers
     - 72.8 ps (slow), 61.7 ps (fast)
     - 90.6 ps (slow), 73.3 ps (fast) across 22,520, at most 100
   * - latest register
     - 516.4 ps (slow), 336.4 ps (fast)
     - 532.6 ps (slow), 348.9 ps (fast), at most 590
   * - trunk wire off the trunk layers, slice
     - 2,097 wires, 610.37 of 3,964.48 um in 390 nets
     - 2,118 wires, 615.03 of 4,109.81 um in 397 nets
   * - trunk wire off the trunk layers, top
     - 1,397 wires, 394.84 of 6,143.74 um in 238 nets
     - 1,363 wires, 373.88 of 6,372.44 um in 226 nets
   * - routed utilization
     - 59.7% and 52.7%
     - 60.7% and 52.8%
   * - SLVT share
     - 1.9% of 31,184 slice cells and 0.5% of 24,823 top cells
     - 2.2% of 32,041 slice cells and 0.6% of 24,647 top cells
   * - free feed-through tracks, padding, crossing paths, scan chains, scan shifts, four-state
       checks
     - pass
     - pass

The rule report fails on the trunk wire alone, as before. The engine's skew rose from 72.8 to
90.6 ps at the slow corner and stays within 100 ps; the slice's own registers and SRAMs spread
over 76.0 ps.

``make clock-report`` at the slow corner:

.. code-block:: text

   qps_slice
     register    4532 sinks, arrival  277.9 to  353.9 ps, mean  309.9
     gate         164 sinks, arrival  129.3 to  244.8 ps, mean  213.7
     sram           5 sinks, arrival  305.9 to  341.7 ps, mean  323.3
   qps_top
     register    4392 sinks, arrival  442.0 to  501.0 ps, mean  468.5
     gate          55 sinks, arrival  326.3 to  381.7 ps, mean  358.2
     sram           2 sinks, arrival  441.1 to  456.6 ps, mean  448.8
     block          4 sinks, arrival  194.3 to  204.9 ps, mean  199.6

The four slice clock pins lie within 10.6 ps (4.3 ps in ``route-11``), and the slice's registers
and SRAMs spread over 76.0 ps (67.1 ps in ``route-11``, plan 60 ps, row ``slice_clock_skew``).

Hand-off SDC
------------

``make handoff`` wrote each level's ``func`` SDC from ``constraints/LEVEL.func.sdc`` on the final
database and checked it against the same constraints written in a session of its own. Both passed
10 of 10 checks; the slice's has no exception, and the top's holds the 17 of the project's SDC
(8 hold false paths, 2 maximum delays, 7 maximum delays that ignore clock latency), with case
analysis 0 on ``scan_en`` and ``test_mode``.

Scan chains
-----------

The count's flip-flops in place of the kept event's lengthen each slice chain: 1,133 flip-flops
in each of the four (1,129, 1,129, 1,129 and 1,128 in ``route-11``). The top segments are 1,120,
1,120, 1,120 and 1,119, and the whole top chains 5,652, 5,652, 5,652 and 5,651, so chain 3 now
inverts a pattern and chains 0 to 2 do not. The scan chain check on both routed databases counted these lengths, and a shift through every chain of both final netlists passed.

Pictures
--------

``make routed-pictures`` on this build wrote ``qps_slice.routed.png``, ``qps_top.routed.png`` (and
its small copy) and both congestion maps in ``runs/``.

Not run
-------

``make release`` has not run on this build. The slice's route and final stages ran with
``slice_grt_capacity.tcl`` from attempt 3 on; the attempts' other databases were overwritten by
the final build. The trunk build trial has not run on this layout.

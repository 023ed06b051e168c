Route 11
========

Both levels laid out again for the fence change (design review section Fence change review), in
one build folder that started empty, on 15 cores (signoff 1.6d). Two sign-off failures in the slice
stopped the first two attempts, and the fixes went into the flow before the next. Each attempt
reran only the stages whose inputs had changed (the stamps count content), so every stage of the
final results ran on the inputs of e7c45b1. The sign-off runs of both levels (``make
signoff-slice`` and ``make signoff-top`` with ``SIGNOFF_FLAGS=--record``), the project's routed
checks and ``make handoff`` then ran on those results. Figures are at the slow corner with OCV
unless a line says otherwise.

**Result: SIGNOFF PASS at ``qps_slice`` (28 groups) and at ``qps_top`` (29 groups).** The project's
rule report still fails at both levels on clock trunk wire off the trunk layers (row
``routed_checks``): 610.37 um in the slice and 394.84 um at the top, against 596.04 and 428.20 um
in ``route-10``. Every other routed check passes, and the hand-off ``func`` SDC of both levels
passes its new check.

What changed since route 10
---------------------------

- RTL of the slice (6bfda84): the slice keeps its latest dequeue event, and a context reserved
  after its recorded packet's event starts drained; a fence, a stale redirect and every held
  low-latency descriptor mark the entry's sequence; a drained context frees in the cycle after its
  last release. The kept event adds 28 flip-flops and a clock gate.
- Slice outline (c20bf2b): the die is held at the outline of the RTL freeze, 100.518 x 130.349 um,
  instead of being sized from ``CORE_UTILIZATION``. Starting utilization rose from 53.1% to 53.4%.
- Hand-off ``func`` SDC (f9a3952): written from the project's constraints on the final netlist and
  checked against them, in place of the flow's ``6_final.sdc``.
- Three flow fixes that the attempts below called for: slew repair with 20% in hand at the slice's
  global route (e4e31c1), one more M5 strap pair near the slice's east core edge (689616c), and a
  slew ECO in the final stage of both levels (e7c45b1).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What failed
     - Cause
     - Fix for the next
   * - 1
     - slice electrical: 28 pins over the 320 ps slew limit at SS, 29 at FF, worst 341.5 ps (SS)
       and 357.4 ps (FF), all on one 91-pin select net of the input FIFO
     - the net met the limit at the global route's estimate; its routed wire is slower. The driver
       (BUFx10) put out 111 ps, so the rest was wire, and ``repair_design`` on the routed database
       inserted nothing
     - the slice's global-route repair aims 20% below the limit (13 nets split by 25 buffers)
   * - 2
     - slice IR: VDD dropped 0.507% (3.55 mV, limit 0.5%) at the east core edge, y = 66 um; every
       other check passed, electrical included
     - the M5 straps end 5.2 um short of the east core edge, so the rails' east ends hang from one
       strap, with the hold buffers and output registers of the east pins under them
     - one more VDD-VSS pair of M5 straps 1.83 um inside the east core edge
   * - 3
     - slice electrical: 9 pins over the limit at SS, worst 322.6 ps, on a 53-pin select net of the
       input FIFO driven by a BUFx5 in LVT
     - as in attempt 1: the placement moved with the new straps, and this net's routed wire came
       within 3 ps of the limit that its estimate met with 20% in hand
     - a slew ECO in the final stage steps such a driver to a faster flavor, which needs no new
       placement or wire (``flow/scripts/slew_eco.tcl``): the BUFx5 became SLVT, 322.6 -> 314.2 ps

Attempt 3's slice passed every other sign-off group, IR included. Its layout is that of the final
results except for the one cell that the slew ECO changed.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 24,200 cells (sign-off count; 23,963 in ``route-10``)
     - 18,818 cells
   * - floorplan and placement
     - die 100.518 x 130.349 um, starting utilization 53.4%, placed 53.8%; floorplan check 29
       passed
     - die 423.31 x 282.94 um, starting utilization 52.0%, placed 52.1%; floorplan check 48 passed
   * - clock tree
     - 3,398 hold buffers
     - 3,949 hold buffers
   * - global route
     - no overflow; 30 buffers in 15 nets for slew, 82 for setup, 192 for hold; setup +0.22 ps at
       the estimate
     - no overflow; 173 buffers in 116 nets for slew, 87 hold buffers
   * - detailed route
     - 9,800, 1,481, 1,141, 23, 5, 5, 0 violations, 42.5 min at 12 threads
     - 6,949, 655, 343, 5, 0 violations, 26.9 min at 8 threads
   * - timing ECO
     - no change needed: setup +11.78 ps, hold at FF +3.19 ps (its own extraction)
     - 52 threshold-voltage moves, 81 resized or new cells (57 delay cells), 158 nets routed
       again: hold at FF -14.53 -> +1.56 ps (51 misses to 0), setup +49.30 ps, 21.5 min
   * - slew ECO
     - 1 threshold-voltage move (BUFx5 LVT to SLVT), 9 pins over the limit to 0
     - none: 0 pins over the limit

Sign-off
--------

.. code-block:: text

   figures: bench_slice_descriptors_per_kcycle=499 bench_slice_latency_cycles=10 synth_cells=24200
            die_area_um2=13102 core_area_um2=12830 cell_area_um2=4491.6 wire_length_um=1.7541e+05
            power_mw=38.128 setup_slack_ns=0.011778 hold_slack_ns=0.003193 timed_endpoints=19306
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_descriptors_per_kcycle=1000 bench_latency_cycles=19 bench_reserve_descriptors_per_kcycle=752
            bench_storm_acceptance_permille=999 synth_cells=18818 die_area_um2=1.1977e+05
            core_area_um2=1.1814e+05 cell_area_um2=3634.8 wire_length_um=3.4732e+05 power_mw=176.72
            setup_slack_ns=0.049299 hold_slack_ns=0.001561 timed_endpoints=20980 exceptions=31
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 100% of lines at both levels and 99.57% (slice) and 99.54% (top) of branches. Mutants:
29 of 30 and 20 of 20 in control at each level. The survivors are the slice's hold-buffer entry
127 next-pointer gate stuck enabled and, at the top, bit 7 of the next value of slice 2's sweep
index inverted; both are listed as weaknesses in the README with the reason no port-level test
sees them. IR drop is 0.39% (VDD) and 0.37% (VSS) in the slice (attempt 2: 0.507%) and 2.02% and
2.06% at the top. The top's worst hold is +1.56 ps at FF, from ``in_desc[59]``, and its worst
setup +49.3 ps at SS.

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-10``
     - ``route-11``
   * - flat timing, func and shift, slow
     - setup +4.7 ps, hold +17.2 ps
     - setup +11.8 ps, hold +12.1 ps
   * - flat timing, func and shift, fast
     - hold +2.3 ps
     - hold +1.4 ps
   * - skew across the engine's registers
     - 70.3 ps (slow), 65.3 ps (fast)
     - 72.8 ps (slow), 61.7 ps (fast) across 22,452, at most 100
   * - latest register
     - 515.5 ps (slow), 335.7 ps (fast)
     - 516.4 ps (slow), 336.4 ps (fast), at most 590
   * - trunk wire off the trunk layers, slice
     - 2,025 wires, 596.04 of 3,741.35 um
     - 2,097 wires, 610.37 of 3,964.48 um in 390 nets
   * - trunk wire off the trunk layers, top
     - 1,424 wires, 428.20 of 6,654.80 um
     - 1,397 wires, 394.84 of 6,143.74 um in 238 nets
   * - routed utilization
     - 59.5% and 52.7%
     - 59.7% and 52.7%
   * - SLVT share
     - 2.5% and 0.6%
     - 1.9% of 31,184 slice cells and 0.5% of 24,823 top cells
   * - free feed-through tracks, padding, crossing paths, scan chains, scan shifts, four-state
       checks
     - pass
     - pass

The rule report fails on the trunk wire alone, as in ``route-10``: the slice's figure rose with
its new clock gate and denser placement, and the top's fell. The largest nets off the trunk
layers hold under 10 um each, short wire on M2 to M5 round their buffers::

   FAIL  2097 trunk wires (610.37 um of 3964.48 um) off M5-M6 in 390 nets
   note  clknet_2_1_0_clk_core_regs: 39 wires, 9.83 um (M2 1.51, M3 3.61, M4 4.71 um)
   FAIL  1397 trunk wires (394.84 um of 6143.74 um) off M6-M7 in 238 nets
   note  clknet_4_15_0_clk_core_regs: 22 wires, 9.93 um (M2 0.95, M3 4.82, M4 3.46, M5 0.69 um)

``make clock-report`` at the slow corner:

.. code-block:: text

   qps_slice
     register    4515 sinks, arrival  273.2 to  340.3 ps, mean  308.5
     gate         165 sinks, arrival  131.9 to  225.1 ps, mean  213.9
     sram           5 sinks, arrival  308.9 to  336.6 ps, mean  325.2
   qps_top
     register    4392 sinks, arrival  443.6 to  486.3 ps, mean  465.7
     gate          55 sinks, arrival  312.4 to  375.7 ps, mean  355.4
     sram           2 sinks, arrival  431.0 to  435.0 ps, mean  433.0
     block          4 sinks, arrival  198.4 to  202.7 ps, mean  200.4

The four slice clock pins lie within 4.3 ps (8.4 ps in ``route-10``). The slice's registers and
SRAMs now spread over 67.1 ps, against 55.3 ps in ``route-8`` and the plan's 60 ps (row
``slice_clock_skew``).

Hand-off SDC
------------

``make handoff`` wrote each level's ``func`` SDC from ``constraints/LEVEL.func.sdc`` on the final
database and checked it against the same constraints written in a session of its own. Both
passed 10 of 10 checks: the slice's has no exception, and the top's holds the 17 of the project's
SDC, with case analysis 0 on ``scan_en`` and ``test_mode``:

.. code-block:: text

   exception                                 hand-off  reference
   set_false_path -hold                             8          8
   set_max_delay                                    2          2
   set_max_delay -ignore_clock_latency              7          7
   all                                             17         17
   PASS hand-off SDC build/handoff/qps_top/qps_top.func.sdc: 10 checks passed

These are one ``set_max_delay -ignore_clock_latency 1111`` and one ``set_false_path -hold`` for each
of the seven register-port crossings, a maximum delay from ``rst_core_n`` (1,111 ps) and from
``rst_reg_n`` (10,000 ps), and one hold false path from both resets.

The same check on the flow's own ``6_final.sdc`` of this build, which ``make handoff`` copied
before, fails at both levels:

.. code-block:: text

   qps_slice: FAIL  no set_case_analysis 0 on scan_en
              FAIL  set_false_path at line 774 starts from scan_en
              FAIL hand-off SDC build/qps_slice/results/6_final.sdc: 4 of 10 checks failed
   qps_top:   FAIL  set_max_delay -ignore_clock_latency at line 825 names a whole clock: -from clk_core
              FAIL  set_false_path -hold at line 1010 names a whole clock: -from clk_core
              FAIL  set_false_path at line 1019 starts from scan_en
              set_false_path                   1 (hand-off)   0 (reference)
              set_false_path -hold            10              8
              set_max_delay -ignore_clock_latency  9          7
              FAIL  exceptions match the reference (5 in the hand-off SDC only, 0 in the reference only)

The five extra exceptions at the top are the two whole-clock bounds, the two whole-clock hold
false paths and the false path from both scan controls.

Scan chains
-----------

The kept event's 28 flip-flops lengthen each slice chain by 7: the slice chains are 1,129, 1,129,
1,129 and 1,128 flip-flops, the top segments 1,119, 1,119, 1,119 and 1,122 as before, and the whole
top chains 5,635, 5,635, 5,635 and 5,634 (the scan chain check on both routed databases, and a shift through every chain of both
final netlists passed).

Pictures
--------

``make routed-pictures`` on this build wrote ``qps_slice.routed.png``, ``qps_top.routed.png`` (and
its small copy) and both congestion maps in ``runs/``, reduced to 900 pixels wide. The slice's
densest routing lies at its east pin band, where the IR drop and both slew misses of the attempts
were.

Not run
-------

``make release`` has not run on this build, and ``make signoff`` has not run in one command at
e7c45b1. The engine's flat hold at the fast corner (+1.4 ps) lies inside the timing ECO's 2 ps
margin, which the ECO applies to each level alone. The trunk build trial has not run on this
layout.

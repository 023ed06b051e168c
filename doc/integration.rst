Tavistock-QPS integration
=========================

``qps_top`` is a hard block of 423.314 x 282.943 um that you place once for each downstream MAC
pipe. Descriptors from the classifier enter at its west edge and verdicts leave for the queue
manager at its east edge. The register port and both clocks enter at the north edge, and the scan
ports at the south edge. Four copies of the hardened slice ``qps_slice`` stand two to a column at
the west and east edges, and the configuration and counter SRAMs stand in the spine between the
columns. Signals are routed on M1 to M7, and M8 and M9 carry power.

What you see at the ports and registers is described in Tavistock-QPS interface. Figures below
come from the run each row or sentence names, with its run record: the build ``route-13`` (run
record Route 13), which is the current layout, release 1.1 (``release-1.1``, run record Release
1.1), whose layout is the build ``route-10`` of the RTL before the fence changes, or an earlier run.
``route-13`` ends SIGNOFF PASS at both levels, with hold met at every port and every register (the
tightest, +2.8 ps at the fast corner, lies between two registers of the merge). The block is not signed off while the
project's rule report fails on clock trunk wire off the trunk layers.

Outline and placement
---------------------

The block is built and checked at R0 only, and every edge, coordinate and track below is for R0.
The origin is the lower-left corner of the die, and the core is inset by about 1.1 um on every
side (421.146 x 280.530 um).

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner (um)
     - Orientation
   * - ``u_slice0``
     - ``qps_slice``, 100.518 x 130.349 um
     - 1.080, 145.920
     - R0
   * - ``u_slice1``
     - ``qps_slice``
     - 1.080, 7.680
     - R0
   * - ``u_slice2``
     - ``qps_slice``
     - 321.678, 145.920
     - MY
   * - ``u_slice3``
     - ``qps_slice``
     - 321.678, 7.680
     - MY
   * - ``u_config_lookup/u_sram/u_macro``
     - ``fakeram7_2048x39``
     - 131.597, 58.128
     - MY
   * - ``u_counters/u_sram/u_macro``
     - ``fakeram7_256x256``
     - 258.455, 176.448
     - R0

Every slice faces the spine with its pin band. The channel between the two slices of a column is
7.89 um wide (y 138.029 to 145.920 um) and carries the ingress bus from the west edge and the
queue-manager bus to the east edge.

Pins
----

Every signal pin is a stub 0.5 um long at the die edge, as wide as the minimum wire of its layer.
Pins sit on every second track of their layer. M5 pins keep clear of the M5 straps, and M6 pins
keep off the tracks of the VDD and VSS slots (section Feed-through tracks).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge
   * - west
     - ``in_valid``, ``in_desc[127:0]``, ``in_ready``
     - 130
     - 65 on M4, 65 on M6
     - y 136.400 to 146.640 um
   * - east
     - ``qm_verdict_valid``, ``qm_verdict[63:0]``, ``qm_verdict_ready``, ``qm_dequeue_valid``,
       ``qm_dequeue_flow[10:0]``, ``qm_dequeue_sequence[15:0]``
     - 94
     - 47 on M4, 47 on M6
     - y 137.808 to 145.232 um
   * - north
     - ``clk_core``
     - 1
     - M7
     - x 211.664 um
   * - north
     - ``rst_core_n``
     - 1
     - M5
     - x 211.644 um
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_request``, ``reg_write``, ``reg_address[15:0]``,
       ``reg_write_data[31:0]``, ``reg_acknowledge``, ``reg_read_data[31:0]``
     - 85
     - M5
     - x 219.228 to 228.156 um
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - M5
     - x 211.260 to 212.124 um

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Track pitch
     - First track
     - Pins on
   * - M4
     - horizontal
     - 0.048 um
     - y 0.012 um
     - odd tracks, 0.096 um apart
   * - M5
     - vertical
     - 0.048 um
     - x 0.012 um
     - odd tracks
   * - M6
     - horizontal
     - 0.064 um
     - y 0.016 um
     - odd tracks outside the VDD and VSS slots
   * - M7
     - vertical
     - 0.064 um
     - x 0.016 um
     - track 3,307 (``clk_core``)

The exact pin shapes are in the block's LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer, edge
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - M7, north
     - 1.111 ns
     - 10 ns
     - 35 ps, 8 ps
   * - ``clk_reg``
     - M5, north
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns, in phase with ``clk_core``
     - 35 ps, 8 ps

Inside the block, ``clk_core`` feeds the four slices' clock pins by an H-tree of BUFx24 buffers,
four on every branch, and feeds the top's own registers through a tree that is delayed to the middle
of the slices' insertion. The delays below count from the block's clock pin.

.. list-table::
   :header-rows: 1

   * - From the pin to
     - Slow corner
     - Typical corner
     - Fast corner
     - Run
   * - the top's ``clk_core`` port registers, mean
     - 434.3 ps
     - 329.3 ps
     - 269.5 ps
     - ``release-1.1``, sign-off
   * - the clock pins of the four slices (4 buffers each)
     - 198.7 to 203.1 ps
     - not taken
     - not taken
     - ``route-13``, clock report of the routed top
   * - every ``clk_core`` register of the engine
     - latest 524.9 ps, spread 93.1 ps
     - not run
     - latest 341.9 ps, spread 69.7 ps
     - ``route-13``, flat timing
   * - the ``clk_reg`` port registers, mean
     - 81.3 ps
     - 61.2 ps
     - 49.8 ps
     - ``release-1.1``, sign-off

Across the engine the registers stay within the specification's 590 ps of insertion at both
corners, and within its 100 ps of skew (``route-13``).

The Liberty views give each clock pin a clock-tree path from the earliest to the latest clock
latency of the top's registers and SRAMs and of each slice's clock pin plus the slice view's own
path, without derates. For ``clk_core`` that is 373.8 to 480.7 ps at the slow corner, 287.3 to
376.3 ps at the typical and 234.7 to 316.3 ps at the fast (rising edge), and for ``clk_reg`` 56.3
to 62.7, 44.0 to 49.6 and 37.1 to 42.2 ps (``route-13``). The paths leave out the drive of your clock net and
the OCV derates, which the sign-off figures in the table above include.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, not from its clock pin,
so the outside delays below are counted from that arrival. The views were written with the
sign-off drivers removed. Sign-off drove every input from a BUFx4_ASAP7_75t_L and loaded every
output with 4 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Outside, maximum
     - Outside, minimum
   * - ``func``
     - ``in_valid``, ``in_desc``, ``in_ready``
     - ``clk_core``
     - 500 ps
     - 0
   * - ``func``
     - ``qm_*``
     - ``clk_core``
     - 720 ps
     - 0
   * - ``func``
     - ``reg_*``
     - ``clk_reg``
     - 5 ns
     - 0
   * - ``func``
     - ``scan_in[2:0]``, ``scan_out[3:0]``
     - ``clk_core``
     - 500 ps
     - 0
   * - ``func``
     - ``scan_in[3]``
     - ``clk_reg``
     - 500 ps
     - 0
   * - ``func``
     - ``rst_core_n``, ``rst_reg_n``
     - asynchronous
     - 1,111 ps and 10 ns as a maximum delay
     - no hold check
   * - ``shift``
     - ``scan_*``, ``in_*``, ``qm_*``
     - ``clk_core``
     - 2 ns
     - 0
   * - ``shift``
     - ``reg_*``
     - ``clk_reg``
     - 2 ns
     - 0
   * - ``shift``
     - ``rst_core_n``, ``rst_reg_n``
     - asynchronous
     - 10 ns as a maximum delay
     - no hold check

In ``func``, ``scan_en`` and ``test_mode`` are held at 0, and in ``shift`` both are held at 1.
The inside budgets are derived in Tavistock-QPS specification, section Port budgets.

At sign-off every port path meets setup at every corner in both modes. The tightest are on the
east edge, ``qm_dequeue_sequence[13]`` in with 7.7 ps and ``qm_verdict[0]`` out with 39.5 ps at
the slow corner (``top-route-5``). In ``release-1.0`` every port path meets setup at sign-off,
and every one meets hold except ``scan_in[1]``, which reaches the scan input of
``u_slice_access/access_valid[1]`` 4.51 ps early at the fast corner in both modes. Since ``route-7``
the timing ECO mends that path, and in ``route-13`` every port path meets hold at sign-off (the
top's worst hold slack, +2.8 ps at the fast corner, lies between two registers of the merge).

Resets
------

Both resets are active low. Each is asserted asynchronously into a synchronizer in its own
domain and reaches the flip-flops as a synchronous reset, so its clock must run while it is low.
Assertion reaches the core's flip-flops at the fourth ``clk_core`` edge after ``rst_core_n``
falls, and release at the fifth or sixth edge after it rises. The core then initializes for 2,048
cycles with ``in_ready`` low.

You can release the two resets in either order. A register access that you start in the first
``clk_reg`` cycle after either reset ends waits until initialization is done and then completes.
In ``test_mode`` the reset ports drive the synchronous resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Clears all core state and runs initialization again. Descriptors, verdicts, held
       descriptors and counter events in flight are lost. ``in_ready`` and ``qm_verdict_valid``
       are low until initialization ends, and dequeue events are dropped until then. A register
       request still high at the end is then carried out. The staging register of ``CONFIG_A`` is
       cleared too, so a ``CONFIG_B`` write carried out this way commits aging rate 0 and critical
       score 0. Write both halves again after a core reset. The queue manager can keep its
       low-latency queues and send the events of verdicts taken before the reset. Fences then
       drain on their own events or hold timers for a while after initialization. When the queue
       manager's queues were reset too, end the count's first epoch early before traffic starts
       (Tavistock-QPS specification, Redirect fence).
   * - ``rst_reg_n``
     - Returns the register side of the handshake to idle and lowers ``reg_acknowledge``. An access
       that the core has already taken finishes there and its result is discarded. The core and
       its traffic are not reset.

The full rules are in Tavistock-QPS specification, section Reset of one domain alone.

Power
-----

Supply hookup
~~~~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9 straps, and M8 straps lie
under them across the whole die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, spacing, pitch
     - VDD at
     - VSS at
     - Straps per rail
   * - M9 (pins, full die height)
     - vertical
     - 1.6, 1.6, 10.8 um
     - x = 2.28 um + k x 10.8 um
     - x = 5.48 um + k x 10.8 um
     - 39
   * - M8 (pin stubs at the west and east edges)
     - horizontal
     - 1.6, 1.1, 5.4 um
     - y = 2.28 um + k x 5.4 um
     - y = 4.98 um + k x 5.4 um
     - 52

Below M8 the top has minimum-width M7 and M6 wires on the supply tracks of the track plan, M5
straps of 0.12 um in pairs every 5.4 um, and M1 and M2 rails. The slices' M6 supply pins are
reached through via stacks from M7.

The block must be fed from bumps directly above it. The specification plans bumps on a 50 um grid
for each rail, each over the M9 straps under its pad. The static IR-drop limit of 3% per rail is
shared as 0.5% in the slice and 2.5% at the top, measured from the bumps, so no share of it is
left for the chip's own wiring between bump and M9. Any drop that your package or bump wiring adds
must come out of the margin that the figures below leave.

Power by level
~~~~~~~~~~~~~~

Power was computed at the typical corner (0.70 V) in ``func`` on the testbench's sustained
workload, with parasitics extracted and no glitch power, in the release runs of release 1.1. VDD
and VSS each carry the whole current of their level.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - SRAMs
     - Clock network
     - Registers
     - Logic
     - Of which leakage
     - Current on each rail
     - Pins annotated
   * - ``qps_slice``, one copy
     - 38.28 mW
     - 30.82 mW
     - 2.66 mW
     - 2.19 mW
     - 2.61 mW
     - 0.69 mW
     - 54.7 mA
     - 100% of 103,756
   * - ``qps_top``, its own cells and SRAMs
     - 24.05 mW
     - 17.10 mW
     - 3.03 mW
     - 2.08 mW
     - 1.83 mW
     - 0.29 mW
     - 34.4 mA
     - 100% of 83,221
   * - engine, the top and four slices
     - 177.16 mW
     - 140.38 mW
     - 13.67 mW
     - 10.85 mW
     - 12.27 mW
     - 3.05 mW
     - 253.1 mA
     -

Every figure here is an estimate, because each SRAM's power is its typical Liberty view plus the
specification's analysis figure (4 mW for a 256x64, 2 mW for a 128x64 and 6 mW for a top SRAM).
The top's run counts each slice with the 38.28 mW of the slice's own run.

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst static drop
     - Share of the 3%
     - Fed at
   * - ``qps_slice``
     - VDD
     - 2.78 mV, 0.40%
     - 0.5%
     - its 200 M6 pin shapes
   * - ``qps_slice``
     - VSS
     - 2.58 mV, 0.37%
     - 0.5%
     - its 204 M6 pin shapes
   * - ``qps_top``
     - VDD
     - 14.5 mV, 2.08%
     - 2.5%
     - 594 points on the M9 straps under the VDD bumps
   * - ``qps_top``
     - VSS
     - 14.5 mV, 2.07%
     - 2.5%
     - 450 points on the M9 straps under the VSS bumps

The figures come from the release runs of release 1.1. The drops of the two levels add, to about
2.5% on each rail against the 3% limit. The top's analysis feeds each rail at its bumps, a 50 um
grid per rail with 16 um pads, each pad modelled as nine points 2 um apart on every M9 strap of its
rail under it, and draws each slice's current at its M6 pins. The figures are estimates, because
the SRAMs' power is their typical view plus the specification's analysis figures. Your bump
placement decides the real drop.

Feed-through tracks
-------------------

One M7 track in five stays free of the block's wiring for your feed-throughs. The free tracks are
track 0 and every fifth track after it, at x = 0.016 um + k x 0.32 um, 1,324 of them across the
whole die height. Each carries neither signal nor supply. The four tracks after a free track form
a slot, and in every eight slots the first carries VDD and the fifth VSS as minimum-width wires,
so that no supply band is wider than six tracks and every global-routing cell keeps signal tracks
on M6 and M7 for the clock trunks.
The rule report on the routed top found no signal shape on any of them (``route-10``).

The block's LEF abstract opens these tracks. ``write_abstract_lef`` obstructs M7 over the whole
die, so the views stage writes the M7 obstruction again as strips between the free tracks
(``flow/scripts/feedthrough_lef.tcl``). Each strip ends at the edge of the wires on the tracks
beside a free track, so a minimum-width wire on the free track keeps the track pitch's spacing to
them. Every other layer stays obstructed over the whole die.

Inside the slices one M6 track in five is kept free in the same way, 408 tracks a slice with no
signal shape on them (``slice-route-5``). The slice's abstract and the block's abstract both
obstruct M6 over the slices.

Scan
----

Each top chain runs from ``scan_in[k]`` through its own segment of top flip-flops, then through
chain k of ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in that order, to
``scan_out[k]``. Chain 3 opens with the 89 ``clk_reg`` flip-flops, then a lockup latch, then
``clk_core`` flip-flops. The kit's scan flip-flop has only an inverted output, so chains 0 to 2,
whose lengths are odd, invert the pattern and chain 3 does not. Only the four reset synchronizer
flip-flops are left off the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Each slice
     - Whole chain
   * - 0
     - 1,117
     - 1,134
     - 5,653
   * - 1
     - 1,121
     - 1,133
     - 5,653
   * - 2
     - 1,121
     - 1,133
     - 5,653
   * - 3
     - 1,120
     - 1,133
     - 5,652

Shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns in phase. The chain check
on the routed databases counted these lengths, and a pattern shifted through every chain of both
final netlists (``route-13``).

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Supply
     - Temperature
     - Sign-off
     - Views
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - timing in both modes
     - ``qps_top_slow.lib``, ``qps_slice_slow.lib``
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - timing in both modes, power and IR drop
     - ``qps_top_typical.lib``, ``qps_slice_typical.lib``
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - timing in both modes
     - ``qps_top_fast.lib``, ``qps_slice_fast.lib``

Sign-off timed ``func`` and ``shift`` at every corner with 5% OCV on cells and nets. The Liberty
views model ``func`` only, and ``shift`` is delivered as its SDC. ASAP7 has one set of RC rules,
so one SPEF a level serves every corner.

Estimates
---------

Each SRAM has only a typical timing view, which is used at every corner with a 10% derate. The
slices enter the top's own sign-off as their Liberty views, not as their layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - slack of any path that touches an SRAM, at both levels and in flat timing
     - the SRAMs' typical view
   * - SRAM power, and therefore the power and IR drop of both levels
     - the SRAMs' typical view and the specification's analysis figures
   * - the top's sign-off slack, clock and port figures
     - the slice's Liberty view
   * - the top's IR drop
     - the bump grid of the specification, and each slice's current drawn at its M6 pins

Flat timing reads both final netlists with their SPEF and needs no slice abstract, so it stands
apart from the third row.

Hand-off views
--------------

``make handoff`` builds every level to its views and copies them to ``build/handoff/LEVEL``. Its
rules are in ``flow/rules.mk``, and the views below come from ``route-13``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Read by
   * - GDS
     - ``qps_slice.gds``
     - ``make slice-final``
     - slice sign-off DRC and LVS, the top's final stage, which merges it, and the top's levels
       check
   * - GDS
     - ``qps_top.gds``
     - ``make top-final``
     - top sign-off DRC and LVS
   * - LEF
     - ``qps_slice.lef``
     - ``make slice-views`` (``flow/scripts/views.tcl``)
     - top sign-off, which found no difference from the LEF of the top's layout, and
       ``make top-views``
   * - LEF
     - ``qps_top.lef``
     - ``make top-views``, with the free M7 tracks opened (``flow/scripts/feedthrough_lef.tcl``,
       1,324 tracks in ``release-1.1``)
     - no check in the flow; OpenROAD read back the same script's LEF of ``top-route-6``
   * - Liberty, one a corner
     - ``qps_slice_slow.lib``, ``_typical``, ``_fast``
     - ``make slice-views``, one session a corner
     - top sign-off timing at all three corners and its pin comparison with the LEF, and
       ``make top-views``
   * - Liberty, one a corner
     - ``qps_top_slow.lib``, ``_typical``, ``_fast``
     - ``make top-views``, one session a corner, then the clock-tree paths of each corner in a
       session of its own (``flow/scripts/clock_tree_path.tcl``)
     - no check
   * - scan-inserted netlist
     - ``qps_slice.v``, ``qps_top.v``
     - ``make slice-final``, ``make top-final``
     - flat timing, scan shift and four-state check (``make routed-checks``)
   * - SPEF, one for every corner
     - ``qps_slice.spef``, ``qps_top.spef``
     - ``make slice-final``, ``make top-final``
     - flat timing, and the view writer of each level
   * - SDC, ``func``
     - ``qps_slice.func.sdc``, ``qps_top.func.sdc``
     - ``make handoff`` (``flow/scripts/handoff_sdc.tcl``), which reads
       ``constraints/LEVEL.func.sdc`` on the final netlist and its SPEF and writes it out, each
       port delay referred to the clock pin of the register nearest the mean arrival at all three
       corners
     - the hand-off SDC check in ``make handoff``, while sign-off and flat timing read
       ``constraints/LEVEL.func.sdc``
   * - SDC, ``shift``
     - ``qps_slice.shift.sdc``, ``qps_top.shift.sdc``
     - copied from ``constraints/LEVEL.shift.sdc``
     - sign-off and flat timing in ``shift``

Sign-off writes its own final netlist and extracts its own parasitics from the database, so it
reads neither of those hand-off files.

The functional SDC holds the project's constraints as they apply to the final netlist. Both scan
controls are held at 0 by case analysis, and each register port crossing keeps its own bound,
with no exception between the whole clocks. The flow's own SDC is not handed off, because it keeps
the whole-clock crossing bounds that synthesis reads before the scan swap and leaves ``scan_en``
and ``test_mode`` free for repair. After writing each level's SDC, ``make handoff`` writes the
same constraints on the final netlist again in an OpenROAD session of its own
(``scripts/check_handoff_sdc.tcl``), and ``scripts/check_handoff_sdc.py`` compares the two files.
The check fails if either scan control has no case analysis of 0, if an exception names a whole
clock or starts from a scan control, if the exceptions of the two files differ, or if a line
cannot be parsed. You can run it on the small bad inputs in ``tests/cases/handoff_sdc`` with
``make check-handoff-sdc-cases``, which needs no database.

The slice also has two earlier abstracts, used while the slice was still being built.

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - Files
     - Built by
     - Read by
   * - placed, ideal clock
     - ``build/qps_slice/placed/qps_slice.lef`` and one Liberty view a corner
     - ``make slice-abstract`` (``flow/scripts/slice_abstract.tcl``)
     - the top's synthesis, floorplan and placement, and ``signoff run --early`` of the
       synthesized top in CI
   * - global-routed, placement parasitics
     - ``build/qps_slice/grt/qps_slice.lef`` and one Liberty view a corner
     - ``make build/qps_slice/grt/qps_slice.lef`` (``views.tcl`` with ``VIEW_STAGE=grt``)
     - the top's clock tree, routing and threshold-voltage repair with ``TOP_TREE_VIEWS=grt``
       (``top-route-4``, ``top-route-5``)

Checks of the views' databases (``route-13``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``qps_slice``
     - ``qps_top``
   * - sign-off rule check of the routing, LVS
     - 0 violations, no short
     - 0 violations, no short
   * - sign-off DRC
     - passes
     - passes
   * - sign-off setup and hold
     - +2.63 ps and +2.73 ps
     - +68.23 ps and +2.81 ps
   * - gatesim
     - passes, 24 of 24 runs
     - passes, 24 of 24 runs
   * - rule report, clock trunks
     - 2,094 trunk wires (613.27 of 4,102.03 um) off M5 and M6
     - 1,303 trunk wires (374.17 of 6,138.14 um) off M6 and M7

Slice abstracts against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads each slice as the Liberty view that ``flow/scripts/views.tcl`` writes with
``write_timing_model``, one session a corner. Flat timing (``scripts/flat_timing.tcl``) reads both
netlists instead, with the slice SPEF on every copy. The two were compared on the routed databases
of ``slice-route-5`` and ``top-route-5``, path by path, for paths from top registers and ports
through a slice pin to the slice's first register, and from a slice register through a slice pin
to a top register, at the slow and the fast corner in ``func``.

The hold misses that flat timing reported on the ``scan_in`` paths (-33.4 ps at the slow corner,
-15.2 ps at the fast) came from the port budget reference and not from the slices. The SDC counts
every port delay from the register whose clock arrival is nearest the mean. The top's flow and
sign-off count only the top's own registers, but flat timing counted the slices' registers as
well, which are clocked earlier on average. The reference therefore moved from 486.6 to 453.3 ps at the slow
corner and from 304.4 to 289.6 ps at the fast, while data path and capture clock agreed to 0.1 ps.
Setup on the same paths read 37.6 and 17.2 ps better in flat timing, for the same reason.
Flat timing now holds the clock out of the slices while it reads the SDC, and frees ``scan_en``
in ``shift`` before the read, so that the gated registers count as well. The port paths then agree
within 0.6 ps in both modes. Flat timing reads the ``scan_in[0]`` path at -0.3 ps at the fast
corner, where sign-off reads -0.41 ps.

Paths out of a slice differed for another reason. ``write_timing_model`` builds each
clock-to-output arc from the late arrival without derates, and at the slow corner its tables lie
between 5 ps below and 11 ps above the slice's own late arrival at the same load. The top then
read hold on these paths 9 to 14 ps optimistic at the fast corner, and the path from
``u_slice0/verdict_data[48]`` to ``u_merge/arrival_data[48]`` met hold at the top by 13.3 ps but
missed by 0.41 ps in flat timing. ``views.tcl`` now sets each clock-to-output table to the arrival
it measures at 4 fF, the early one in the fast view, where hold binds, and the late one in the
others. This lowers the fast view's tables by 9 to 16 ps. Paths out of a slice then agree within
1.1 ps for hold at the fast corner and within 2.7 ps for setup at the slow corner, and the top's
own timing on the new views lists ``u_merge/arrival_data[48]`` at -0.01 ps beside the
``scan_in[0]`` path at -0.41 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Hold, top / flat (ps), as routed
     - Hold, top / flat (ps), with both fixes
     - Setup, top / flat (ps), with both fixes
     - Cause of the difference
   * - ``scan_in[2]`` to ``u_counters/queue[3]`` FIFO word 2, scan input
     - slow
     - -0.1 / -33.4
     - -0.1 / 0.5
     - 369.4 / 369.9
     - port reference
   * - 
     - fast
     - 1.1 / -13.8
     - 1.1 / 1.1
     - 451.3 / 451.3
     - port reference
   * - ``scan_in[0]`` to ``u_merge/arrival_data[67]``, scan input
     - slow
     - 17.6 / -15.7
     - 17.6 / 18.2
     - 352.9 / 353.5
     - port reference
   * - 
     - fast
     - -0.4 / -15.2
     - -0.4 / -0.3
     - 446.7 / 446.7
     - port reference
   * - ``u_slice0/verdict_data[48]`` to ``u_merge/arrival_data[48]``
     - slow
     - 63.0 / 37.4
     - 57.1 / 37.4
     - 841.8 / 840.7
     - the slow view keeps the late arrival
   * - 
     - fast
     - 13.3 / -0.4
     - 0.0 / -0.4
     - 964.7 / 953.8
     - clock-to-output table, now early
   * - ``u_slice1/verdict_data[7]`` to ``u_merge/arrival_data[71]``
     - slow
     - 96.8 / 70.3
     - 89.2 / 70.3
     - 802.0 / 800.2
     - the slow view keeps the late arrival
   * - 
     - fast
     - 31.1 / 17.0
     - 17.2 / 17.0
     - 940.9 / 930.1
     - clock-to-output table, now early
   * - ``u_slice3/dispatch_credit`` to ``u_dispatch/credit_return[3]``
     - slow
     - 254.2 / 236.5
     - 246.4 / 236.5
     - 607.3 / 604.6
     - the slow view keeps the late arrival
   * - 
     - fast
     - 135.1 / 125.5
     - 124.5 / 125.5
     - 822.5 / 813.6
     - clock-to-output table, now early
   * - ``u_slice0/scan_out[0]`` to ``u_slice1/scan_in[0]``
     - slow
     - 258.2 / 245.0
     - 252.7 / 245.0
     - 669.1 / 601.9
     - both arcs of the views
   * - 
     - fast
     - 113.0 / 109.0
     - 99.5 / 109.0
     - 884.3 / 833.5
     - both arcs of the views
   * - ``u_dispatch/dispatch_valid[0]`` to ``u_slice0/dispatch_valid``
     - slow
     - 302.8 / 299.8
     - 302.8 / 299.8
     - 607.5 / 563.5
     - check arc without OCV, 78 ps slew at the pin
   * - 
     - fast
     - 143.5 / 139.2
     - 143.5 / 139.2
     - 827.4 / 807.3
     - check arc without OCV
   * - ``u_dequeue_route/dequeue_valid[3]`` to ``u_slice3/dequeue_valid``
     - slow
     - 200.3 / 209.1
     - 200.3 / 209.1
     - 691.7 / 630.7
     - check arc without OCV, 178 ps slew at the pin
   * - 
     - fast
     - 85.1 / 89.5
     - 85.1 / 89.5
     - 880.9 / 853.5
     - check arc without OCV, 102 ps slew at the pin
   * - ``u_timebase/time_now[3]`` to ``u_slice2/time_now[3]``
     - slow
     - 428.5 / 459.9
     - 428.5 / 459.9
     - 447.5 / 361.6
     - check arc at an ideal slew, 365 ps at the pin
   * - 
     - fast
     - 223.3 / 242.2
     - 223.3 / 242.2
     - 732.4 / 686.6
     - check arc at an ideal slew, 263 ps at the pin

Note that one table serves both checks of a corner, so the slow view still reads hold out of a
slice 10 to 20 ps optimistic, and the fast view reads setup out of a slice 7 to 11 ps optimistic.
The setup and hold arcs at the slice inputs carry no OCV and assume an ideal slew at the pin, so
the top reads setup into a slice 17 to 86 ps optimistic, and hold between 31 ps pessimistic and
12 ps optimistic. Each such path in the table keeps more than 300 ps of setup and 85 ps of hold in
flat timing, and flat timing over the whole engine finds no hold miss other than the two named
above, so it remains the check for these paths.

The views now also give every input the kit's slew limit of 320 ps, which ``write_timing_model``
leaves out. The routed top drives 428 slice input pins above it at the slow corner and 293 at the
fast, up to 740.7 ps at ``u_slice2/dispatch_descriptor[15]``. Flat timing finds 431 at the
first cell behind those inputs, up to 742.9 ps at the slow corner. Neither the top's repair nor its
sign-off could see them with the earlier views, so expect the top's electrical check to fail on
them until the top is repaired on the new views.

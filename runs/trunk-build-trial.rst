Trunk build trial
=================

The fifth attempt at the clock trunk wire that the rule report finds off the trunk layers (row
``routed_checks``): the trunk nets of release 1.1 sorted by what made them, a redesign that places
the trunk cells for the rule and pre-routes every trunk net as fixed wire in the clock tree stage,
and trials of it on copies, in four rounds. The second round (section Second round) found the
cause of the first round's DRT-1231, routed two slice trials to the end and brought the slice's
figure from release 1.1's 596.04 um to 68.25 um. The third round (section Third round) ran the
second round's fixes from the clock tree stage at both levels, the top on its own trial slice's
views, and with a maze that no longer floods large nets brought the figures to 60.20 um in the
slice and 42.56 um at the top, with sign-off's routing, LVS, slack and clock checks passing at both
levels, without reaching the gates. The fourth round (section Fourth round) gave the slice's clock
port free neighbouring tracks and turned the small gated trees into leaves, their delay made by
where each gate is tapped. Slice trial J brought the slice to 0.00 um of 4,047.11 um in its 151 trunk
nets, with every other rule of the report and sign-off's routing, DRC, LVS, slack and clock checks
passing; top trial I, on slice I's views, left 30.56 um in 18 of 207. Figures are at the slow
corner with OCV unless a line says otherwise.

Measurement
-----------

``make trunk-census`` (``scripts/trunk_census.tcl``) read release 1.1's routed DEFs and now also
sorts the trunk nets by the step of the flow that placed each net's driver, told by the driver's
name and by whether a clock gate stands above it, and gives each class the nets that the fourth
attempt's third round left to the router (its lists are in ``runs/trunk-preroute-trial.qps_slice.left.txt``
and ``runs/trunk-preroute-trial.qps_top.left.txt``, lines of that trial's stage output). The span of
a net is the half-perimeter of the box round its pins; ``<5 um`` counts the nets under 5 um with
their wire off the trunk layers.

.. code-block:: text

   qps_slice                      nets off nets  trunk um   off um  <5 um   off um   left   off um
   SRAM line repeaters               6        6    214.07     3.77      0     0.00      0     0.00
   builder's delay buffers          16       16    304.85    24.66      1     1.25      1     5.45
   builder's levels below a gate   190      190   2513.95   390.19    117   216.97     46   117.92
   builder's levels, free tree       7        7    388.31    27.94      0     0.00      4    21.38
   clock gate output               164      163    241.94   144.26    164   144.26     42    29.29
   clock port                        1        1     78.22     5.23      0     0.00      1     5.23
   all                             384      383   3741.35   596.04    282   362.47     94   179.27

   qps_top
   H-tree to the slices              9        8    666.92     6.33      0     0.00      4     1.31
   SRAM line repeaters               3        3    109.40     1.32      0     0.00      1     0.23
   balance buffers before gates      4        4      2.57     2.57      4     2.57      4     2.57
   builder's delay buffers          11       11    437.35    13.02      0     0.00      5     6.92
   builder's levels below a gate    83       83   2294.69   235.44     14    31.26     53   169.06
   builder's levels, free tree      44       42   2887.29   106.68      2     7.28     22    59.54
   clock gate output                55       55     76.44    54.82     55    54.82     15    13.54
   clock port                        2        2     52.80     0.61      0     0.00      2     0.61
   port-to-root delay buffers        7        7    127.34     7.41      6     6.66      2     1.58
   all                             218      215   6654.80   428.20     81   102.59    108   255.37

The trees behind the clock gates carry most of it. In the slice, 354 of the 384 trunk nets lie
below a gate (its output net and the builder's levels under it) with 534.45 of the 596.04 um; every
gate output net spans under 5 um, an ICGx1 and the one buffer that it drives side by side, and 117
of the builder's levels under a gate are as short. The path to a slice register behind a gate is
the root, two levels to the gate, the gate and three levels behind it. At the top the same part
holds 138 of 218 nets and 290.26 of 428.20 um, and the short cascades are the gate outputs (55),
the four balance buffers in front of three gates and six of the seven delay buffers between the
clock port and the roots, each a buffer beside the next. The SRAM lines, the H-tree and the
builder's delay buffers are long nets with little wire off the layers.

By the depth of its driver, cells from the clock port, the slice's trunk nets lie mostly at depths 7
and 8 (330 of 384 nets, 497.48 um off), the top's at 12 to 16 (181 of 218, 368.92 um off).

No clock gate makes a net a leaf alone: at either level no clock net with tree buffers among its
loads is a leaf by one clock gate or SRAM. In the slice, five nets of the builder's gate tree
(``clknet_leaf_0_clk_core`` and ``clknet_leaf_37_clk_core`` to ``clknet_leaf_40_clk_core``) drive
two or three clock gates and one of the builder's delay buffers each, so each gate on them is tapped
from a net that reaches other gates.

What the measurement chooses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The short nets are cascades of cells whose delay holds the skew: a gate and the buffer that gives
it drive, a tree level under a gate, a balance buffer, a port delay. Tapping a gate from a later net
does not serve here, since every gate already hangs on a leaf net of the builder's gate tree and its
registers would then come one gate delay late, and a larger gate would change the cells that make
the delay. The redesign therefore keeps every cell and every level, and changes where the cells of
the trunk stand and how their nets are wired: each cell on a trunk net goes to a site where its
trunk pins have clear straight stacks to the lower trunk layer, at least two tracks from the stacks
of its own net and a free track from any other trunk net, and every trunk net is written as fixed
wire on the trunk layers from those stacks before any other cell is legalized round it. A cascade
of two cells side by side becomes two stacks joined by a trunk-layer leg as short as the stack
rules allow.

Redesign
--------

The clock tree stage (``flow/scripts/post_cts.tcl``) builds, hooks up and balances the trees as
release 1.1 does, gives the trunk nets the clock_trunk rule, and at the top keeps it on the clock
feed of the slices alone (``flow/scripts/clock_trunk_feed.tcl``, moved from the global route). Then,
before the hold repair and the legalizer, ``flow/scripts/trunk_place.tcl`` places the trunk cells and
plans the trunk nets' wire, with the procedures of ``flow/scripts/trunk_wire.tcl``:

1. The trunk nets are taken by the rule report's definition. The trunk cells are the tree buffers,
   inverters and clock gates with a pin on one (in release 1.1's slice, 1,064 cells, because the
   leaf buffers' inputs are trunk pins).
2. The clock ports' and slices' clock pins get their stacks first. The cells follow, those of the
   longest nets first, so that the long runs find their tracks before the short nets fill the area.
3. Each cell tries the free sites within four rows and 30 sites of the place that the tree builder
   or the hookups gave it (snapped to the row grid, since the hookups' cells stand off it until the
   legalizer runs), nearest first, at most 120 of them. A site must lie on a row, off blockages,
   fixed cells and the trunk cells placed before, and may lie on an ordinary cell, which the
   legalizer moves afterwards. On a site, every trunk pin must have a straight stack from its M1
   shape up to the lower trunk layer: each cut on a track of its upper metal within half a pitch of
   the cut below, so the metal between two cuts is a landing pad, with patches where a pad falls
   short of the minimum area, and its M2 over its own cell. The stack keeps its spacing to supply
   metal (the wide-wire spacing to straps wider than the minimum), obstructions (the reserved
   tracks), macros, block pins, the cell's own M2 (the clock gates' CLK pin and obstruction), and
   every stack and trunk wire placed before: the layer's side spacing across its direction (one
   nanometre more on M4 to M7, for the line-end keep-out), a pitch at line ends, and the kit's
   corner spacing between shapes apart on both axes (0.02 um on M2 and M3, 0.04 um on M4 to M7). On
   the trunk layers the side spacing between signal nets doubles where either carries the
   clock_trunk rule. Stack tops of one net end on one track of the lower trunk layer or at least two
   tracks apart, and stacks of one net keep their spacing to each other as two nets do.
4. Where the cell is the last of a short net to be placed and the net's other stack tops share one
   track, the sites that put the cell's stack on that track come first, so that a leg along the
   track joins them without the upper layer. Otherwise the site must give the net a clear tree on
   the trunk layers: legs along the lower layer to one spine track of the upper layer, or a maze
   route over both layers' tracks within 2 or 5 um (for nets over 20 um also 10 um) of the pins, with
   the net's cuts between the layers two tracks apart and every run brought to the minimum area. A
   run's metal is counted from its centre line plus half a width at each end, which the fourth
   attempt overstated by a width (the minimum-area faults on M6 at the top). A tree that fails on
   ten sites (one for a net over 20 um) leaves its net to the router.
5. The first site where all holds is taken and the cell is fixed (FIRM). A cell that finds no site
   keeps its place and status, and the nets of its trunk pins are left to the router and listed with
   the cause.
6. Each complete net keeps its plan (cuts, wires and patches) as a property on the net, and the
   planned nets and their cells are marked dont_touch.

The hold repair and the legalizer with the flow's padding then run as before, round the fixed trunk
cells. The global router routes every net, the trunk nets included, so the global route stage and
its repairs time the trunk on wire estimated on the clock layers; a net that has wire is left out
of the global route and would be timed without any. Ahead of the detailed route,
``flow/scripts/trunk_preroute.tcl`` (the level's ``PRE_DETAIL_ROUTE_TCL``; at the top, run first by
``flow/scripts/trunk_guides.tcl``) writes each plan as fixed wire and checks every trunk net: its
wire must be all fixed and reach every pin, or it is taken off and the net is routed by the router
from its guides, listed. The timing ECO (``flow/scripts/timing_eco.tcl``) skips dont_touch cells in
its threshold-voltage and size moves, and stops with an error where a net that it would route again,
or that the router's retry would strip, is dont_touch, so a pre-routed trunk net never meets the
stock router again.

What stays as released: the tree builder's settings, the SRAM lines, the top's H-tree and the
delays between the clock port and the roots, the balance of the top's gates, the track plan and
the supply. Every delay is still made by cells. A cell moves at most four rows (1.08 um) and 30
sites (1.62 um), and the hold repair runs after the moves on the final places.

Trials
------

Each trial ran the flow's stage targets on a copy, from release 1.1's placed database (the clock
tree stage on ``3_place.odb``), at 8 threads. Trial A carried the redesign as the review left it;
trial B added the cap of ten tree searches for short nets, the test of a spine within reach for the
stacks of short nets, the M2 keep-out over the cells' pins that the router still had to reach, a
check with ``pin_access`` ahead of the detailed route, and the fix that lets the search move the
hookups' fixed tree buffers; trial C widened the keep-out to every signal pin of a trunk cell, owned
by the pin's net, and let the access check look at pre-routed nets' pins too. Trial C is the code of
this record, behind ``QPS_TRUNK_BUILD``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice A
     - slice B
     - slice C
     - top C
   * - trunk cells moved, mean, largest
     - 326, 0.28 um, 1.62 um
     - 328, 0.29 um, 1.62 um
     - 342, 0.28 um, 1.62 um
     - 294, 0.32 um, 1.51 um
   * - trunk nets planned as fixed wire
     - 356 of 384
     - 365 of 384
     - 362 of 384
     - 186 of 218
   * - clock tree stage
     - 14.6 min
     - 16.5 min
     - 16.0 min
     - 31.7 min
   * - hold buffers, clock tree and global route (release 1.1: slice 3,656 + 184, top 4,174 + 137)
     - 3,123 + 213
     - 3,120 + 219
     - 3,118 + 263
     - 4,157 + stopped
   * - global route overflow
     - 0
     - 0
     - 0
     - stopped, RSZ-3006
   * - detailed route
     - stopped at 40%, DRT-1231
     - stopped at 40%, DRT-1231
     - stopped at 40%, DRT-1231
     - not run

No trial reached the detailed route's end, so none has a rule report, a sign-off routing, DRC or
LVS run, an ECO or a timing figure on extracted wire. Every trial missed the first gate at the clock
tree stage already: with 19 to 32 trunk nets left to the router per level, the trunk wire off the
trunk layers cannot be 0.00 um. The slice trials went on to the detailed route all the same,
because the pre-route's wire had to meet the router before a full build could use it, and that is
where they stopped. The top was run once, on trial B's global-route views of the slice, and stopped
in its global route stage.

The clock tree stage's skew report before the hold repair, on placement parasitics, matched
release 1.1 to a fraction of a picosecond (slice A: latency 142.63 to 349.64 ps, 207.02 ps, against
142.78 to 349.47 ps, 206.69 ps), since the cells move at most 1.62 um. The hold repair needed fewer
buffers than release 1.1 at both stages of the slice.

What stopped the first round
----------------------------

Three faults, each seen in every run where it could arise:

- **DRT-1231 in the slice.** The detailed router stops at 40% of its first iteration on
  ``Pin clkbuf_3_5_0_pipeline\/s2_clock/Y does not have access point``, a BUFx12f whose input and
  output nets are both pre-routed. ``pin_access`` run on the same database after the wire was
  written found an access point on every pin (``0 pins without an access point``), so the check
  ahead of the route does not see what the router sees, and neither M2 keep-out moved the fault.
  The fourth attempt started each stack at the router's own preferred access point and did not meet
  it; this redesign starts from the pin's M1 shape, because the clock tree stage has no access
  points yet. Starting the stacks at the access points that the global route stage computes, and
  checking each written pin against them, is the next thing to try.
- **RSZ-3006 at the top's global route.** ``repair_design`` could not buffer the net of
  ``u_dispatch/u_bus_gate/u_icg/SE``, because the clock gate is dont_touch. Marking the trunk cells
  dont_touch bars the repairs from their data pins too; marking the trunk nets alone, with the ECO's
  own guard on the cells of planned nets, is the fix.
- **Nets without a tree.** In slice C, 22 nets were left: five long nets whose pins lie 20 to 80 um
  apart (the clock port's net and four roots of gated trees), whose single spine or maze within 10 um
  found no clear course, and 17 nets from a clock gate of ``hold_buffer`` to its first buffer, whose
  stack tops find no usable M6 track within reach. In the slice, M6 keeps every fifth track free for
  the top's feed-throughs and two slots in eight for the supply, and with the trunk rule's free track
  each side at most one trunk spine fits in five tracks, so the 128 gates of ``hold_buffer`` and
  their buffers compete for few spine tracks. At the top, 32 of 218 nets were left, all without a
  tree.

The clock tree stage also grew from 5.6 to 16 minutes in the slice and from 1.9 to 32 minutes at
the top, most of it in maze searches that fail.

The flow stays as released, and release 1.1 stands. The redesign's scripts are in the repository
behind ``QPS_TRUNK_BUILD`` (unset, the flow builds as released) for the next trial.

Not done in the first round: the east column line guides of the slices' clock feed, the rule
report, sign-off checks, timing, skew and insertion of any trial, and a full build.

Second round
------------

The flow with the switch unset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``trunk-switch-off``: ``make signoff`` at d7d8cee, the commit that carried the first round, in
a copy of release 1.1's build folder, at the flow's own thread counts. The changed inputs made it
rebuild both levels from the clock tree. Its ``6_final.odb``, ``6_final.def`` and ``6_final.v``
equal release 1.1's byte for byte at both levels (the GDS files differ in their time stamps alone),
both levels ended SIGNOFF PASS, and the rule report gave release 1.1's 596.04 and 428.20 um. With
the switch unset the flow is release 1.1's. The second round changes ``timing_eco.tcl`` once more
(it now leaves alone every cell on a dont_touch net); with the switch unset no net and no cell is
dont_touch at the ECO's input at either level (counted on that build's ``5_2_route.odb``), so the
ECO takes the same moves, but no build has run at the second round's commit.

Cause of the DRT-1231
~~~~~~~~~~~~~~~~~~~~~

The detailed router takes a pin into a worker through the pin's access points alone: a worker that
holds a pre-routed cut on the pin and none of its access points stops with DRT-1231. Workers are
made of whole gcells (570 nm here). ``pin_access`` computes a pin's points once for each class of
instances (one master, orientation and offset from the tracks of M1 to M3). The BUFx12f output has
two bars along M2 and an upright shape at the cell's edge. Among the points that the block stores
for that pin, those on the upright shape appear only for the classes where it lies on an M1 track;
the bars carry points on M1's tracks in every class. In trial C the stack started on the upright
shape, the model's only point, which in that cell's class lies between two M1 tracks, and the
cell's preferred access point lay on a bar two gcells away, across a worker's edge: the router's
DRT-1231 there shows that it had no access point beside the stack. Tcl reads only a pin's preferred
point; the stored points of one master's pin run together over its classes, so they cannot give a
class's own set.

Fixes
~~~~~

- The model of a pin's points (``trunk_wire.tcl``, ``terminal``) now also takes the bars along M2,
  on each M1 track where an M2 track meets them, and where a pin has points on M1's tracks it keeps
  only those, so that each stack starts where the router finds an access point.
- Ahead of the detailed route, ``trunk_preroute.tcl`` runs ``pin_access`` and checks each stack's
  first cut: on an M1 track, or in the gcell of the pin's preferred access point
  (``cut_accessed``; on trial C's global-routed database it flags the BUFx12f output's net). A net that fails, and each net that the clock tree stage left without a
  plan, is planned again with those points, its cells where they stand; the stage lists each net it
  plans again and each it leaves to the router.
- Only the planned trunk nets are dont_touch; their cells stay FIRM, so the legalizer leaves them,
  and the timing ECO leaves every cell on a dont_touch net alone.
- After the trials (not yet run in one): the model keeps only points whose cut's M1 pad keeps M1's
  spacing to the cell's other shapes, the check takes a first cut only at such a point or at the
  preferred access point, and line ends on M4 to M7 keep two pitches (see What stops it now).

Trials
~~~~~~

All on copies, from release 1.1's placed databases, with the scripts of 92aaf28 (trial D and top D
differ from it in comments alone); the later fixes came from these trials and have not run in one.

- **Slice C2**: trial C's clock tree and global route (first-round code), then the second round's
  pre-route, detailed route, ECO and final stage at 8 threads.
- **Slice D**: the second round from the clock tree stage, at 7 threads.
- **Top D**: the second round from the clock tree stage on trial B's global-route views of the
  slice, at 6 threads (clock tree, global route) and 7 (detailed route on), with its ECO on trial
  C2's routed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice C2
     - slice D
     - top D
   * - trunk nets planned at the clock tree stage
     - 362 of 384 (trial C)
     - 360 of 384
     - 184 of 218
   * - trunk cells moved, mean, largest
     - 342, 0.28 um, 1.62 um (trial C)
     - 322, 0.31 um, 1.57 um
     - 295, 0.31 um, 1.78 um
   * - clock tree stage, of it the trunk placement
     - 16.0 min (trial C)
     - 15.5 min, 10.3 min
     - 29.7 min, 27.5 min
   * - hold buffers, clock tree and global route (release 1.1: slice 3,656 + 184, top 4,174 + 137)
     - 3,118 + 263 (trial C)
     - 3,126 + 160
     - 4,168 + 111
   * - global route overflow
     - 0
     - 0
     - 0
   * - pre-route: stacks checked, nets off the access points, planned again, of them with a plan
     - 766, 153, 175, 146
     - 1,137, 4, 28, 5
     - 770, 7, 41, 10
   * - trunk nets pre-routed as fixed wire, left to the router
     - 355, 29
     - 361, 23
     - 187, 31
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - timing ECO (release 1.1: slice 4 moves, 0 new cells), the ECO's own timing
     - 44 threshold-voltage moves, 0 new cells; setup +6.99 ps (func, slow), hold +2.02 ps (fast)
     - 5 threshold-voltage moves, 0 new cells; setup +7.77 ps (func, slow), hold +2.12 ps (fast)
     - 7 threshold-voltage moves, 0 new cells (release 1.1: 11 moves, 1 new cell, 3 nets routed again);
       setup +16.84 ps (func, slow), hold +2.13 ps (fast)
   * - rule report: trunk wire off the trunk layers (release 1.1: 596.04 of 3,741.35 um in 383 of 384
       nets; top 428.20 of 6,654.80 um in 215 of 218)
     - 98.22 of 4,586.11 um in 29 of 384 nets
     - 68.25 of 4,476.70 um in 23 of 384 nets
     - 87.33 of 7,587.82 um in 31 of 218 nets (after the detailed route and again after the final
       stage)
   * - sign-off ``--only routing,drc,lvs,slack,clocks``
     - lvs, slack, clocks and drc pass; routing fails on 3 markers of M4's line-end keep-out between
       two pre-routed nets; sign-off's clock latency 286.4 ps and skew 60.8 ps (release 1.1: 287.4
       and 56.4 ps), setup +7.0 ps, hold +2.0 ps
     - lvs, slack, clocks and drc pass; routing fails on 101 M1 markers (72 metal spacing, 29 corner
       spacing) between 72 clock gate output nets and their own clock gates; clock latency 285.3 ps,
       skew 62.4 ps, setup +7.8 ps, hold +2.1 ps
     - ``--only routing,lvs,slack,clocks`` (DRC not run): lvs, slack and clocks pass; routing fails on
       4 M5 line-end markers between two pre-routed nets and 2 M1 markers at one clock gate; clock
       latency 435.2 ps and skew 54.6 ps (release 1.1: 434.3 and 54.2 ps), setup +16.8 ps, hold
       +2.1 ps, with slice trial C2's routed views

.. image:: trunk-build-trial-2.qps_slice.png
   :width: 600

Slice trial D routed (``6_final.odb``, the flow's picture script ``flow/scripts/save_image.tcl``,
reduced to 900 pixels).

The pre-route check flagged 153 of trial C's 362 planned nets, among them the BUFx12f output of the
first round's fault (its stack now starts on the upper bar), and with the stacks planned again the detailed route ran to the end without
DRT-1231. In slice C2 and D every pre-routed net kept all its wire on M5-M6; the wire off the
layers lies in the nets left to the router alone. Planning the stacks on the router's points at
the clock tree stage (trial D) cut the nets that the check flags from 153 to 4.

Slice C3
~~~~~~~~

Trial C's clock tree and global route once more (first-round code), with 9a6f2dd's pre-route,
detailed route, ECO and final stage at 8 threads: the first trial run with the fixes of T13 and T14.
The pre-route checked 600 stacks, found 276 nets with a stack off the access points (trial C's
stacks started on shapes' middles, many off M1's tracks), planned 298 again, 255 of them with a plan,
and left 43 of 384 nets to the router. The detailed route ended with 0 violations; the ECO made 44
threshold-voltage moves and no new cell (setup +7.56 ps, hold +2.15 ps). The rule report found
120.34 of 4,526.00 um of trunk wire off M5-M6, in the 43 nets left to the router. Sign-off's
``--only routing,drc,lvs,slack,clocks`` passed every group: routing, DRC, LVS, slack (setup +7.6 ps,
hold +2.1 ps) and clocks (latency 286.6 ps, skew 61.0 ps). With its fixes the pre-routed trunk wire
is clean in sign-off's rule check; what remains is the count of nets left to the router, which a
trial from the clock tree stage with the same code would bring down (slice D left 23), not yet run.

What stops it now
~~~~~~~~~~~~~~~~~

No trial met the gates, and the flow stays as released; release 1.1 stands.

- **Nets left to the router.** They carry all the wire off the trunk layers. In slice D, 23 nets:
  16 from a clock gate of ``hold_buffer`` to its first buffer, whose input stacks find no M6 spine
  within reach (13 of them) or meet a neighbouring net's stack, the clock port's net, four roots of
  the input FIFO's gated trees and two of the pipeline's. In top D, 31 nets, most without a clear
  tree past the reserved feed-through tracks, the M6 supply slots or the net's own cuts, and some
  whose stacks meet the supply. The slice's M6 keeps every fifth track free for the top's
  feed-throughs and two slots in eight for the supply, and with the trunk rule's free track each
  side the gates of ``hold_buffer`` and their buffers compete for few spine tracks. Changing the
  track plan or the supply slots was not tried; at the top it would start from the floorplan and
  add sign-off's IR drop to the gates.
- **M1 spacing in the clock gates** (design review T14). The bar points that trial D's model took
  put the first cut's M1 pad of 72 clock gate outputs within 18 nm of the gate's own M1 shapes:
  sign-off's routing check found 101 markers, and the detailed router none, since the fixed wire
  is not its to judge. The model now keeps only points whose pad keeps M1's side and corner spacing
  to the cell's other shapes, and the pre-route's check takes a first cut on a cell's pin only at
  one of those points or at the pin's preferred access point. On trial D's global-routed database
  the check flags 76 nets, all 72 of the markers' among them, and plans again 6 of the 100 nets it
  then holds; the cells stand where the old model put them, so the fix needs a trial from the clock
  tree stage, which has not run; slice C3 (below) ran the fix on trial C's placement and passed
  sign-off's routing check.
- **Line-end keep-out on M4 and M5** (design review T13). Sign-off's routing check found 3 markers
  in slice C2 between two pre-routed nets whose pads on one M4 track ended 50 nm apart, and 4 at
  the top between two pre-routed nets on M5. Line ends on M4 to M7 now keep two pitches in the
  spacing model, and slice C3 passed sign-off's routing check with it; no trial from the clock
  tree stage has run with it. The top's check also found 2
  M1 markers at one clock gate, the fault of T14.
- **Time.** The trunk placement takes 10.3 minutes of the slice's clock tree stage and 27.5 of the
  top's, and the top's pre-route planned its 41 nets again in 11 minutes.

Not done in the second round: a top trial on a second-round slice's views from its clock tree
stage (top D was placed and its tree built on trial B's views), the east column line guides of the
slices' clock feed, the top's sign-off DRC, flat timing, skew and insertion across the engine, the
four slice clock pins, and a full build. The clock figures in the table are sign-off's for each
level alone.


Third round
-----------

Run ``trunk-build-trial-4``. Every trial ran (slice G not to the end) from release 1.1's placed database of its level (a
copy), from the clock tree stage to GDS, then the rule report on the routed DEF
(``scripts/check_routed.tcl``) and sign-off's ``--only routing,drc,lvs,slack,clocks`` (the top's
DRC in a run of its own), each with its own ``--out``. Each top trial built its tree on the
global-route views of the slice trial beside it and took its ECO on that slice's routed views, the
order that step 4 of the redesign asks for.

- **Slice E** and **top E**: fd60b21's scripts (the second round with 9a6f2dd's fixes), at 7
  threads: the trial from the clock tree stage that the second round left undone.
- **Slice F** and **top F**: c001172's scripts, at 7 threads.
- **Slice G**: b37f06b's aligned pass (without its pre-route change), clock tree stage and global
  route at 4 threads, detailed route on at 7.

Changes of the round
~~~~~~~~~~~~~~~~~~~~

- **The maze no longer floods a large net** (``trunk_wire.tcl``, ``find_tree``). Its estimate was
  the distance to the box round the tree built so far, which is zero inside the box: on slice trial
  D's global-routed database a 16-pin root of the input FIFO's gated trees stopped at 30,000 steps
  2.3 um from its tree, and in every earlier trial the four FIFO roots and the pipeline's were left
  to the router. The pins now join nearest first, each search heads for the tree's nearest node,
  and the estimate counts a tenth over, which breaks ties towards the goal. On the same database,
  planned again in a session of their own, that FIFO root and the pipeline's s1 root found trees in
  1.1 and 1.2 s (none at 30,000 steps before), and the s2 and s3 roots in 1.0 s (9.8 and 14.5 s).
- **The maze keeps room between its own cuts.** A path that changed layer twice within two pitches
  failed the tree's last check ("cuts of one net too close": 2 of the nets left at the clock tree
  stage of slice E, 6 of top E); the search now refuses a cut within two pitches of one on its own
  path (``path_cuts``). Slice F and top F left none for that cause.
- **The aligned pass** (a clock gate placed so that its output's stack lands on the track of its
  buffer's input, joined by a leg on M5 alone) counts only sites that can reach the track, and
  (slice G) searches round the place that puts the pin on the track rather than round the cell's
  own place: in a copy of slice F's clock tree stage with the trunk placement's trace on, 10 of the
  17 gate nets left had no aligned site in the window at all, their gate up to 2.8 um from the
  buffer's input.
- **The pre-route keeps the stacks that pass** when it plans a net again (b37f06b, not yet run in a
  trial): planned again whole, with its cells' neighbours legalized, a flagged 16-pin tree of slice
  F lost stacks that had passed. On slice F's global-routed database, in a session of its own, it
  pre-routed 363 nets against the trial's 362.
- A cut from the slice's clock port down to M5 was tried in a session of its own and taken out: the
  port stands on the M6 track between the reserved feed-through track and a signal port, with
  ports on every M6 track beside it, so no stack from it finds M6 free (design review T17).

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - slice E
     - slice F
     - slice G
     - top E
     - top F
   * - trunk nets planned at the clock tree stage
     - 360 of 384
     - 365
     - 367
     - 185 of 218
     - 204
   * - trunk cells moved, mean, largest
     - 320, 0.28 um, 1.62 um
     - 327, 0.36 um, 2.48 um
     - 347, 0.56 um, 4.86 um
     - 300, 0.31 um, 1.84 um
     - 289, 0.43 um, 2.43 um
   * - trunk placement; clock tree stage (wall clock, shared machine)
     - 940 s; 21 min
     - 422 s; 12 min
     - 472 s; 17 min (4 threads)
     - 1,762 s; 31 min
     - 559 s; 12 min
   * - hold buffers, clock tree and global route (release 1.1: slice 3,656 + 184, top 4,174 + 137)
     - 3,133 + 302
     - 3,133 + 299
     - not read
     - 4,167 + 109
     - 4,161 + 94
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - pre-route: stacks checked, nets off the access points, planned again, of them with a plan
     - 1,137, 4, 28, 5
     - 1,177, 8, 27, 5
     - 1,182, 8, 25, 4
     - 773, 7, 40, 9 (in 810 s)
     - 900, 7, 21, 3 (in 19 s)
   * - trunk nets pre-routed as fixed wire, left to the router
     - 361, 23
     - 362, 22
     - 363, 21
     - 187, 31
     - 200, 18
   * - detailed route
     - 0 violations
     - 0 violations
     - not finished
     - 0 violations
     - 0 violations
   * - timing ECO (release 1.1: slice 4 moves, 0 new cells; top 11 moves, 1 new cell), the ECO's own
       worst setup (func, slow) and hold (fast)
     - 1 threshold-voltage move, 0 new cells; +7.79 ps, +2.79 ps
     - 5 moves, 0 new cells; +4.17 ps, +2.39 ps
     - not run
     - 9 moves, 0 new cells; +16.78 ps, +2.25 ps
     - 31 moves, 0 new cells; +21.09 ps, +2.05 ps
   * - rule report: trunk wire off the trunk layers (release 1.1: 596.04 of 3,741.35 um in 383
       nets; top 428.20 of 6,654.80 um in 215)
     - 83.91 of 4,501.66 um in 23 nets
     - 60.20 of 4,455.93 um in 22 nets
     - not run
     - 92.93 of 7,598.62 um in 31 nets
     - 42.56 of 7,577.54 um in 18 nets
   * - sign-off ``--only routing,drc,lvs,slack,clocks``
     - lvs, slack, clocks, drc pass; routing fails on 1 M4 corner-spacing marker between two nets
       that the router routed (``clknet_0_hold_buffer/g_next[8].next_clock`` and a signal net)
     - all five pass
     - not run
     - routing, lvs, slack, clocks pass; DRC not run
     - routing, lvs, slack, clocks pass; DRC started in a run of its own and not finished
   * - sign-off's setup and hold slack, clock latency and skew (release 1.1: slice 287.4 and
       56.4 ps, top 434.3 and 54.2 ps)
     - +7.8 ps, +2.8 ps; 287.7 ps, 61.3 ps
     - +4.2 ps, +2.4 ps; 291.1 ps, 59.5 ps
     - not run
     - +16.8 ps, +2.2 ps; 435.0 ps, 54.0 ps
     - +21.1 ps, +2.0 ps; 436.1 ps, 53.5 ps

Slice G's detailed route and top F's sign-off DRC were still running when the machine that held
the trial builds stopped; the builds were lost with it, so G's last rows, its hold buffers at
global route and top F's DRC are not known, and no picture of the round's layouts is kept.

Slice E repeats slice D: with 9a6f2dd's fixes from the clock tree stage, the M1 faults at the clock
gates are gone (sign-off's routing check found none of D's 101), and the trunk placement planned
the same 360 nets. Its one routing marker lies between two nets that the detailed router made, next
to a gate net left to it. With the new maze, the FIFO's and the pipeline's large roots are planned
at the clock tree stage at both levels, the top leaves 14 nets there instead of 33, and the trunk
placement takes under half the time.

What limits the third round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No trial met the gates at both levels, and no top has run on slice J's views, so the flow stays as
released and release 1.1 stands. Every figure of wire
off the trunk layers lies in the nets left to the router.

- **The gates of ``hold_buffer`` and their BUFx24** (design review T18): 17 of slice F's 22 nets
  and 16 of the 17 nets that G's clock tree stage left. Each of the 128 gates drives one BUFx24 that drives two buffers; the gate is
  placed last, its output stands at its right edge and the buffer's input at its left, and the M6
  tracks in that region are taken by the reserved feed-through tracks, the supply slots and the
  other gates' trees. The search round the aligned place (slice G) left 16 gate nets at the clock tree stage
  against F's 17. What would
  remove the cascade is the redesign's own rule, a gate tapped so that its buffer is not needed or
  the buffer spaced on a trunk-layer leg, which has not been built.
- **The slice's clock port** (T17): boxed in on M6, left to the router in every trial (7.42 um off
  the layers in slice F); moving it needs a new pin placement at both levels, from the floorplan.
- **Stacks that the pre-route finds off the access points** (T19): the three FIFO roots and one
  pipeline root of slice F that the clock tree stage planned were flagged and lost in planning
  again; they carry 30.16 um of slice F's 60.20 um.
- **At the top**, 18 nets in top F: the four slice feed legs from the H-tree (``block_clock_*``),
  the clock port's net, one tree with no clear way past the M7 supply, and 12 nets of the gated
  trees that the pre-route planned again and lost at a pin whose stack met a sibling stack one
  track away (4), the M6 supply (4), another net's metal (3) or no spine within reach (1).

Not done in the third round: a top trial on slice G's views, the east column line guides of the
slices' clock feed, flat timing, skew and insertion across the engine and the four slice clock
pins, a full build. The clock figures in the table are sign-off's for each level alone.

Fourth round
------------

Run ``trunk-build-trial-5``. Two changes remove the causes that the third round found in 18 of
slice F's 22 nets left to the router, both behind ``QPS_TRUNK_BUILD``:

- **The slice's clock port stands clear** (``flow/scripts/slice_pins.tcl``, design review T17). It
  takes the M6 track nearest the pin band's centre whose two neighbours are signal tracks, and
  both stay free of pins (the port moved from 65.232 to 65.168 um; 65.104 and 65.232 um are
  empty). The signal pins shift by a track, so the trials start from the floorplan: the slice's
  floorplan and placement, and the top's synthesis, floorplan and placement on the new slice
  abstract, ran with the released scripts.
- **Small gated trees become leaves, their delay made by the tap**
  (``flow/scripts/clock_gate_taps.tcl``, T18). A clock gate whose tree reaches at most 8 registers
  through buffers alone drives its registers itself, and its tree's buffers go. The delay that
  they made, which balanced the gated registers against the free ones, is made where the gate is
  tapped: its clock input moves to a leaf net of the tree (a net that already reaches registers or
  clock gates, so that no trunk net turns into a leaf), directly or behind one delay cell on that
  net (BUFx2 or an HB delay cell), whichever brings its registers' mean arrival nearest to what it
  was at the slow and the fast corner, in three rounds of choice and measurement. The net from the
  delay cell drives the gate alone, so no trunk net is added. Each of the hold buffer's 128 gates
  clocks 7 registers; 121 (123 on the released pins) have trees of buffers alone and take the
  step. No gate at the top qualifies.

The pre-route keeps a flagged net's passing stacks (b37f06b), run in a trial here for the first
time. Trials, each at 7 threads:

- **Slice I** (408df34's scripts): from the slice's floorplan to GDS, the rule report on the routed
  DEF and sign-off's ``--only routing,drc,lvs,slack,clocks``.
- **Top I** (the same scripts): from the top's synthesis on slice I's placed abstract to GDS, its
  tree and route on slice I's global-route views and its ECO on slice I's routed views, then the
  rule report and sign-off's ``--only routing,lvs,slack,clocks``.
- **Slice H**: the same scripts on a copy of release 1.1's placed slice (the released pins), T18's
  change alone, from the clock tree stage through the global route and the pre-route; its
  detailed route was stopped to give its threads to slice J.
- **Slice I2**: 18a8b4e's taps (five rounds, each gate's last miss added to its next estimate), on
  slice I's placed database; the clock tree stage only. Its registers missed their mean arrival of
  before by -19.9 to +21.6 ps slow and -12.3 to +3.1 ps fast, against I's -7.3 to +16.8 and -9.9 to
  +0.8 ps, so the taps went back to three rounds (bf51895).
- **Slice J** (b09530b's scripts): slice I's placed database from the clock tree stage, with two
  fixes from slice I (below): a free site on each side of a placed trunk cell (56fbdc5) and ICGx2
  for a gate that drives its registers itself (b09530b).

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - slice H
     - slice I
     - slice J
     - top I
   * - gates that drive their registers, tree buffers removed; delay cells in front of the gates
     - 123, 492; HB1xp67 43, HB2xp67 73, HB4xp67 5, 2 gates without
     - 121, 484; HB1xp67 38, HB2xp67 81, HB4xp67 2
     - 121 (ICGx2), 484; HB2xp67 44, HB3xp67 67, HB4xp67 8, 2 gates without
     - none qualifies
   * - registers' mean arrival against the tree builder's, per gate, slow; fast
     - -10.2 to +43.6 ps; -11.2 to +13.0 ps
     - -7.3 to +16.8 ps; -9.9 to +0.8 ps
     - -5.9 to +41.3 ps; -7.0 to +18.3 ps
     - none
   * - trunk nets (release 1.1: slice 384, top 218), planned at the clock tree stage
     - 138, 137
     - 151, 151
     - 151, 151
     - 207, 191
   * - hold buffers, clock tree and global route (release 1.1: slice 3,656 + 184, top 4,174 + 137)
     - 2,998 + 406
     - 3,559 + 120
     - 3,691 + 199
     - 3,808 + 110
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - trunk nets pre-routed as fixed wire, left to the router
     - 134, 4
     - 150, 1
     - 150, 1
     - 188, 19
   * - detailed route
     - stopped
     - 0 violations
     - 0 violations
     - 0 violations
   * - timing ECO (release 1.1: slice 4 moves, 0 new cells; top 11 moves, 1 new cell), the ECO's own
       worst setup (func, slow) and hold (fast)
     - not run
     - 26 threshold-voltage moves, 4 delay cells; +5.48 ps, +2.04 ps
     - 25 moves, 0 new cells; +8.71 ps, +2.14 ps
     - 12 moves, 1 new cell; +55.28 ps, +2.05 ps
   * - rule report: trunk wire off the trunk layers (release 1.1: slice 596.04 of 3,741.35 um in 383
       nets; top 428.20 of 6,654.80 um in 215)
     - not run
     - 19.50 of 4,014.13 um in 1 net of 151
     - 0.00 of 4,047.11 um in 151 nets; the report's 8 checks pass
     - 30.56 of 7,336.55 um in 18 nets of 207
   * - sign-off ``--only routing,drc,lvs,slack,clocks`` (the top without DRC)
     - not run
     - routing, DRC, LVS, slack pass; clocks fail: clock slew 67.1 ps at the typical corner on 91
       register pins behind the gates (limit 60)
     - all five pass (clock slew 36.2 ps)
     - routing, LVS, slack, clocks pass; DRC started in a run of its own and stopped unfinished
   * - sign-off's setup and hold slack, clock latency and skew (release 1.1: slice 287.4 and
       56.4 ps, top 434.3 and 54.2 ps)
     - not run
     - +5.5 ps, +2.0 ps; 284.2 ps, 63.9 ps
     - +8.7 ps, +2.1 ps; 285.4 ps, 72.7 ps
     - +55.3 ps, +2.1 ps; 444.8 ps, 57.2 ps

.. image:: trunk-build-trial-5.qps_slice.png
   :width: 600

Slice trial J routed (``6_final.odb``, the flow's picture script ``flow/scripts/save_image.tcl``,
reduced to 900 pixels).

Slice J leaves no trunk wire off M5-M6; slice I left 19.50 um in one net of 151, against 60.20 um in 22 of 384 in slice F and
596.04 um in 383 in release 1.1: the clock port's net and the hold buffer's gate nets, which the
router took in every earlier trial, are pre-routed, and with 484 tree buffers gone the slice has 151
trunk nets against 384. Sign-off's routing, DRC and LVS checks pass on both. The gate taps cost slice I
its clock check, since an ICGx1 that drives 7 registers (design review T21) breaks the slew limit at
the typical corner; with ICGx2 slice J passes it (36.2 ps). Slice J's pre-route still left the one
FIFO root to the router (T20), which routed it on M5-M6 alone, so its 0.00 um rests on the router
for that net. Slice J meets each gate that a slice can meet alone: 0.00 um and the report's other
rules at zero, 0 router violations, sign-off's routing, DRC and LVS, setup and hold met after the
ECO in both modes at both corners (sign-off's slack check), hold buffers 3,691 + 199 against
release 1.1's 3,656 + 184 (+1% and +8%), and an ECO without new cells. Skew and insertion across
the engine and the four slice clock pins need a top on its views, which has not run; the slice's
own skew is 72.7 ps against release 1.1's 56.4 ps.

At the top the step finds no gate with 8 registers or fewer, and top I leaves about as many nets to
the router as top F.

What limits the fourth round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No trial met the gates at both levels, and no top has run on slice J's views, so the flow stays as
released and release 1.1 stands.

- **Slice: one input FIFO root left to the router** (design review T20). Its level-4 buffer stands
  beside the same buffer of its sibling FIFO; planned again in the pre-route, the stack on its
  input meets the access pad of the sibling's output on M2. In slice J a free site between the two
  cells did not clear it (the same net, the same blocker), so the pad reaches past a site; the
  clock tree stage's plan of that stack passed, so the stage and the pre-route judge the
  neighbour's output differently. The router kept that net on M5-M6 in slice J, not in slice I.
- **Slice: the taps' spread** (T21's fix): with ICGx2 the taps of a few gates missed the tree
  builder's arrivals by up to +41.3 ps slow and +18.3 ps fast, and the slice's skew rose to 72.7 ps
  (slice I: 63.9 ps; release 1.1: 56.4 ps).
- **Slice I's ECO** added 4 delay cells (release 1.1: none), in front of four port registers, for
  hold misses of up to 5.19 ps after the route; slice J's added none.
- **The taps' balance at the two corners**: an HB delay cell's slow delay is about 2.3 times its
  fast one (48.6 and 21.0 ps for HB2xp67 in slice I), and the gated registers came on time at the
  slow corner (median +3.4 ps) but early at the fast one (median -4.9 ps), so the cells do not
  scale between the corners as the buffers that they stand for did.
- **At the top**, 19 of 207 nets left to the router (18 of them with wire off M6-M7): the four
  slice feed legs from the H-tree, the clock port's net and one FIFO root with no clear tree past
  the M6 and M7 supply and obstructions, and 13 nets whose stack at a pin meets the M6 supply (3),
  another net's metal (7), the cell's edge (2) or a sibling stack one track away (1), as in top F.

Not done in the fourth round: a top trial on slice J's views (the released top flow, and a top with
the trunk build), the top's sign-off DRC (started and stopped unfinished), flat timing, skew and insertion across the engine and the four slice clock pins, a full
build. The clock figures in the table are sign-off's for each level alone.

Trunk pre-route trial
=====================

The fourth attempt at the clock trunk wire that the rule report finds off the trunk layers (row
``routed_checks``): a measurement of that wire on release 1.1's routed databases, then a trunk
pre-route tried on copies of release 1.1's global-routed databases. Figures are at the slow corner
with OCV unless a line says otherwise.

**Result: the trial missed at both levels, so the flow stays as released.** The rounds of the
pre-route cut the trunk wire off the trunk layers from 596.04 to 216.46 um in the slice and from
428.20 to 267.85 um at the top, with 0 router violations and setup and hold met at both corners
after the timing ECO. They did not reach zero, because a quarter of the slice's trunk nets and half
of the top's found no clear straight stack or tree and were left to the router, and sign-off's rule
check found a few spacing and area violations between pre-routed nets.

Measurement
-----------

``make trunk-census`` (``scripts/trunk_census.tcl``) reads each level's routed DEF of release 1.1
with the rule report's own trunk-net selection and landing-pad rules, and reproduces its totals to
the hundredth of a micron (slice 596.04 of 3,741.35 um in 383 of 384 trunk nets, top 428.20 of
6,654.80 um in 215 of 218). It joins a net's metal below the trunk layers into pieces (segments,
patches and cut metal whose boxes meet) and sorts each piece by the pins it reaches: a join between
two or more pins, an access jog at one pin, or the rest, which touches no pin. The span of a net is
the half-perimeter of the box round its pins.

.. code-block:: text

   qps_slice                                              joins          jogs           rest
     span          nets off nets  trunk um   off um  pieces     um  pieces     um  pieces     um
     under 5 um     282      281    578.19   362.47    213   306.17    178    56.12      2     0.19
     5 to 20 um      48       48    440.56    66.05     11    24.76    118    39.36      7     1.92
     over 20 um      54       54   2722.60   167.52     18    25.97    304   118.75     33    22.80
     all            384      383   3741.35   596.04    242   356.90    600   214.23     42    24.91

   qps_top
     under 5 um      81       81    138.29   102.59     72    96.76     22     5.83      0     0.00
     5 to 20 um      44       43    604.86    92.84     36    61.98     95    29.70      5     1.15
     over 20 um      93       91   5911.65   232.77     52    88.86    358   114.93     86    28.98
     all            218      215   6654.80   428.20    160   247.59    475   150.47     91    30.14

Joins between neighbouring pins carry most of the wire, 357 of 596 um in the slice and 248 of 428
um at the top, and most of them sit in nets under 5 um, where a driver and its load stand side by
side (in the slice, 282 of the 384 trunk nets). They run on M2 and M3. Every piece of the rest is a
dip from the trunk layers down and back up.

The access jogs, by length and by the first thing in the way of a straight via stack from the pin
to the lower trunk layer. The test looks at a square round the pin's access point on each layer
from M2 up, as wide as the layer's minimum width plus its spacing on each side:

.. code-block:: text

   length           slice jogs       um    top jogs       um
   under 0.1 um           113      7.66         104      6.74
   0.1 to 0.3 um          189     36.45         167     33.42
   0.3 to 1 um            278    139.78         190     90.94
   1 to 3 um               19     26.98          13     16.03
   over 3 um                1      3.36           1      3.34

   blocker                slice jogs       um    top jogs       um
   M5 strap pair           44     21.52          37     16.22
   M6 supply slot           0      0.00         116     45.52
   another net's metal    292    107.78         191     52.77
   neighbouring pin         0      0.00           0      0.00
   none found             264     84.93         131     35.96

In the slice 416 of the 600 jogs end one M5 track or more from their pin, so the jog carries the net
sideways on M4 to a trunk track that does not pass over the pin. At the top, the M6 supply slots
stand over 116 of the jogs. The neighbouring-pin class is empty at both levels by construction,
because cell pins are on M1 and the test starts on M2, and the blocker split moves with the window:
with a window twice as wide, 548 of the slice's jogs find another net's metal in the way.

Pre-route
---------

``flow/scripts/trunk_preroute.tcl`` (as it stood at 204d1f4; the file now writes the trunk build
trial's planned wire) runs as the level's ``PRE_DETAIL_ROUTE_TCL``, after the global
route stage has placed the last cell and before the detailed route. It is not part of the flow:
the trials below set it in a copy's layout settings (``flow/qps_slice/layout.mk``, and at the top
after ``flow/scripts/trunk_guides.tcl`` in a hook of two lines). The trials ran the flow's own
stage targets on the copy (``do-5_2_route``, the timing ECO script, ``do-5_3_fillcell do-5_route``
and ``do-finish do-gds``), because the project's stamps would rebuild a level from its floorplan
once its layout settings change. The script takes the trunk nets by the rule report's definition
and works in four steps.

1. It moves every tree buffer, inverter and clock gate with a trunk pin that has no straight stack
   past the supply wiring to the nearest free place within three rows and 12 sites where every trunk
   pin has one, holds it there and legalizes the rest with the padding of the flow.
2. From each trunk pin's access point it finds a via stack up to the lower trunk layer whose cuts sit
   on the tracks of their upper metal within half a pitch of the cut below, so the metal between two
   cuts is a pad joining them. Pads short of the minimum area get a patch on the cut. Every stack
   keeps the layer spacing to other metal, the wide-wire spacing (72 nm) to the supply straps, and,
   on the trunk layers, the trunk rule's one free track to anything else. Stacks of one net keep
   their spacing to each other as well.
3. It joins the stack tops on the two trunk layers, first by legs along the lower layer to one spine
   track of the upper layer and, where no spine is clear, by a maze route over both layers' tracks
   within 2 um, then 5 um, of the net's pins.
4. It writes the whole net as one fixed wire, so the detailed router routes round it and leaves it
   alone. A net with a pin that has no clear stack, or without a clear tree, is left to the router
   whole.

The timing ECO strips and routes again only the nets of cells that it resizes or adds. In every
trial below it changed no cell on a trunk net (0 nets routed again), so no pre-routed net met the
stock router again, but the ECO was not changed to guard against it.

Trials
------

All trials start from copies of release 1.1's global-routed databases (``5_1_grt.odb``, the clock
trees as built, delay buffers included), and run the detailed route, the timing ECO and the final
stage; the top's trials read release 1.1's slice views. ``signoff run --only routing,drc,lvs`` ran
on each routed level, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Figure
     - first, slice
     - second, slice
     - second, top
     - third, slice
     - third, top
   * - trunk cells moved
     - 94
     - 129
     - 236
     - 129
     - 236
   * - trunk nets pre-routed
     - 268 of 384
     - 286 of 384
     - 94 of 218
     - 290 of 384
     - 110 of 218
   * - detailed route, violations by iteration
     - 10,028 to 0 in 9, 42.3 min at 12 threads
     - 9,896 to 0 in 7, 67.7 min at 7 threads
     - 7,264 to 0 in 7, 24.0 min at 8 threads
     - 10,407 to 0 in 8, 57.9 min at 8 threads
     - 7,371 to 0 in 7, 28.1 min at 8 threads
   * - timing ECO: setup (slow), hold (fast), threshold-voltage moves
     - +5.22 ps, +2.62 ps, 8
     - +5.64 ps, +3.59 ps, 3
     - +8.44 ps, +2.06 ps, 13
     - +6.11 ps, +2.23 ps, 3
     - +7.37 ps, +2.17 ps, 20
   * - rule report, trunk wire off the trunk layers
     - 287.35 of 4,119.24 um in 116 nets; 62 cells closer than the padding
     - 216.07 of 4,153.97 um in 98 nets
     - 289.88 of 6,746.77 um in 124 nets
     - 216.46 of 4,154.78 um in 94 nets
     - 267.85 of 6,809.75 um in 108 nets
   * - sign-off routing
     - 78 violations on pre-routed nets
     - 2 (corner spacing, M4)
     - 4 (corner spacing, M5; minimum area, M6)
     - 2 (corner spacing, M4)
     - 8 (corner spacing, M5, 4; minimum area, M6, 4)
   * - sign-off DRC
     - 17 markers (V4 and V5 spacing)
     - pass, 0 markers judged
     - pass, 0 markers judged
     - pass, 0 markers judged
     - pass, 0 markers judged
   * - sign-off LVS
     - pass
     - pass
     - pass
     - pass
     - pass

Every ECO left the router's violations at 0 and routed no net again. The second and third trials
differ in the pre-route alone: the third holds each moved cell in a free place while the legalizer
runs, spaces the stack tops of one net two tracks apart, and keeps the maze's cuts two tracks apart.
The third pre-route wrote 2,676 um of trunk-layer wire in the slice and 2,993 um at the top. The
total trunk wire rose from 3,741.35 to 4,154.78 um in the slice and from 6,654.80 to 6,809.75 um
at the top, because legs and spines take longer courses than the router's trees.

Release 1.1 for comparison: 596.04 um off M5-M6 in 383 slice nets and 428.20 um off M6-M7 in 215 top
nets, 0 violations in sign-off's routing and DRC.

The first slice trial found the pre-route's own faults. Its legalizer ran without the flow's
padding (62 cells too close), and the router does not check a fixed net against fixed metal, so
sign-off's rule check found 78 violations that the router had not reported: spacing on M5 from the
legs to the 0.12 um supply straps (18, the wide-wire rule), corner spacing on M4 to the straps' via
pads (11), cut spacing on V4 and V5 between stacks of one net on neighbouring tracks (43), with
their DRC markers (17), and end-of-line keep-out on M2 between two stacks of one net (6). The second version sources the padding before it legalizes, keeps the
wide-wire and corner spacings to the supply and spaces the stacks of one net as two nets.

What limits the figure
----------------------

No trial reached zero. The wire that stays off the trunk layers is in the nets the pre-route left
to the router, which then routes them as before: 94 of 384 slice nets and 108 of 218 top nets in
the third trials. In the third trials a net was left to the router for one of these reasons:

.. code-block:: text

   qps_slice, 94 nets
     36  no stack: its pin's only stack would end one M5 track from another stack top of the net
     21  no stack: another stack's metal on M2, M4 or M5
     14  no tree: a reserved M6 track in the way
     14  no tree: two cuts of the net up to M6 would come closer than two tracks
      6  no tree: supply metal on M5 or M6
      3  no tree: another net's metal on M5

   qps_top, 108 nets
     39  no stack: supply metal on M6, the supply slots
     18  no stack: its pin's only stack would end one M6 track from another stack top of the net
      8  no stack: another stack's metal, or other metal on M5
     20  no tree: a reserved M6 or M7 track in the way
     17  no tree: supply metal on M6 or M7
      6  no tree: two cuts of the net up to M7 would come closer than two tracks

At the top, most pins without a stack sit under the M6 supply slots: a clock buffer that moves
within three rows still finds a supply wire or a reserved track over its pins on most sites, since
with the trunk rule's free track each side only two tracks of every five in a signal slot can carry
a trunk. In the slice, stacks of one net that would end one M5 track apart leave the most, because
two sinks of one net side by side reach M5 on neighbouring tracks. Beside that, both levels keep a few spacing
violations between two pre-routed nets (corner spacing on M4 and M5, and two M6 pieces below the
minimum area) that the pre-route's own spacing test does not model.

The flow therefore stays as released, no full build was spent on the pre-route, and the east column
line of the slices' clock feed was not given guides, because that change belonged to the same
build. The trial figures stand in ``signoff/pending`` as the fourth attempt.

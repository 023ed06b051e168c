Release 1.0
===========

Release 1.0 is commit 66c1359. Its layout comes from one ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder on a clean clone at 38a0ea1, and its verdicts from ``make release`` on
the same build at 66c1359. The commits between them change no stage input: they write the recorded
figures to ``runs/signoff.csv``, bring ``signoff/pending`` and the integration notes to the run, and
correct the stamp of the top's placement (``flow/rules.mk``, see Stamps below). Figures are at the
slow corner with OCV unless a line says otherwise.

**The design is not signed off.** ``qps_slice`` ends SIGNOFF PASS. ``qps_top`` fails on one hold
path of 4.51 ps at the fast corner, and the project's rule report fails at both levels on clock trunk
wire off the trunk layers.

What changed since the route-6 runs
-----------------------------------

- The assertions arm after six consecutive cycles of reset, and the top bench takes verdicts only
  once the core reset has acted (65a35d1). Each fence flush first waits until every queued
  descriptor is accepted (b68bb35). Both came from the top's gate-level runs.
- Supply vias whose metal would stick out past a strap end are skipped (0690abc). This removes the
  M5 bends that the top's DRC found in the slice: the slice's floorplan skips 6 of 7,218 VIA56 and
  the top's 340 VIA67 in each of its two M6-M7 passes.
- The placed slice's views carry the 320 ps input slew limit (455675e), so the top's placement
  repairs the slice inputs. The top's global route took 3.5 minutes, against 68 in ``top-route-6``.
- The slice routes with 12 threads (7e335f9), and the top's views open the free M7 tracks
  (c13d00e) and carry the measured clock-tree paths (16c09d5).

make signoff
------------

.. code-block:: text

   start 2026-12-22T01:19:44Z commit 38a0ea10acc094541a3e76364c83f1f9442da973
   qps_slice: exit status 0
   qps_top: exit status 1
   routed_checks: exit status 143
   real    115m30.262s

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 23,963 cells, 51 s
     - 18,818 cells, 32 s
   * - clock tree
     - 3,737 hold buffers, 4.9 min
     - 4,053 hold buffers, slice pins at 213.9 to 215.1 ps, 1.9 min
   * - global route
     - no overflow, 174 hold buffers, slack -0.95 ps, 6.0 min
     - no overflow, 122 slews and 136 hold buffers repaired, 3.5 min
   * - detailed route
     - 9,886, 1,429, 1,072, 69, 10, 10, 0 violations, 30.0 min at 12 threads
     - 6,462, 851, 416, 5, 0 violations, 20.1 min at 8 threads
   * - timing ECO
     - 1 threshold-voltage move, hold at FF -> +2.04 ps, 103 s
     - 1 threshold-voltage move and 1 cell sized, hold at FF stays -4.51 ps, 529 s
   * - final stage
     - 2.0 min
     - 3 supply stripes that no via reaches removed, 6.5 min

The timing ECO's own table for the top:

.. code-block:: text

   mode   corner   setup input    setup ECO   hold input     hold ECO misses input/ECO
   func   slow           73.52        73.52         5.44        12.71              0/0
   func   fast          193.11       193.11        -4.51        -4.51              2/1
   shift  slow         4906.19      4906.19         5.44        12.71              0/0
   shift  fast         4931.27      4931.27        -4.51        -4.51              2/1

Sign-off
--------

The whole runs of ``make signoff`` (``--record``, signoff 1.6d):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 532 s
   PASS  drc          3 of 3 items passed, 557 s
         note: the deck ran on 36 of the die's 154 windows; --seed draws others
   figures: synth_cells=23963 die_area_um2=13128 cell_area_um2=4486.3 power_mw=38.301
            setup_slack_ns=0.002321 hold_slack_ns=0.002037
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  slack        40 of 42 items passed, 54 s
         fail hold/func/FF: -0.004511 ns (at least 0), scan_in[1] to
              u_slice_access/access_valid[1]$_SDFF_PP0_/SI; 1 of 10333 endpoints miss
         fail hold/shift/FF: -0.004511 ns (at least 0), scan_in[1] to
              u_slice_access/access_valid[1]$_SDFF_PP0_/SI; 1 of 10317 endpoints miss
   PASS  gatesim      24 of 24 items passed, 200 s
   PASS  drc          3 of 3 items passed, 1186 s
         note: the deck ran on 250 of the die's 1247 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=18818 die_area_um2=1.1997e+05 cell_area_um2=3637.4 power_mw=177.3
            setup_slack_ns=0.073524 hold_slack_ns=-0.004511
   SIGNOFF FAIL qps_top (not signed off): 28 passed; failed: slack

Against ``top-route-6``, the top's gatesim (24 of 24, from every random start) and DRC now pass.
The slack miss is a scan input path: ``scan_in[1]`` reaches the scan input of
``u_slice_access/access_valid[1]`` through two hold buffers, 4.51 ps early at FF. The timing ECO
sized a repeater elsewhere (``u_merge/wire6299``, BUFx12f to BUFx12) and its repair session, which
estimates the parasitics of the nets that it touches, then counted this endpoint as mended, so it
placed no delay cell. Extraction after the ECO found the slack unchanged (row ``qps_top:slack``).

The release runs (``make release``, ``--release``) at 66c1359 read the same databases:

.. code-block:: text

   start 2026-12-22T03:31:39Z commit 66c135926a1077297a9f6dd4a1f4f3b620c6554d
   == release qps_slice
   PASS  drc          3 of 3 items passed, 273 s
   PASS  gatesim      22 of 22 items passed, 305 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == release qps_top
   FAIL  slack        40 of 42 items passed, 56 s
   PASS  gatesim      24 of 24 items passed, 197 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL qps_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna,
         rebuilt, faults
   real    23m14.398s

Both release runs compared every figure with the record (16 of 16 and 19 of 19). The release bars
left the slice's verdict as it was, and the top fails on the same hold path, now marked open by its
pending row but failed under the release bars.

Routed checks
-------------

The routed checks of ``make signoff`` were stopped (exit status 143, see Stamps below) and run on
their own on the same databases with ``make routed-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-6``
     - ``release-1.0``
   * - flat timing, func and shift, slow
     - setup +2.3 ps, hold +13.6 ps
     - setup +2.3 ps, hold +12.7 ps
   * - flat timing, func and shift, fast
     - hold +2.1 ps
     - hold -4.4 ps (the path of the slack miss)
   * - skew across 22,340 registers
     - 90.5 ps (slow), 75.9 ps (fast)
     - 100.0 ps (slow), 74.8 ps (fast), at most 100
   * - latest register
     - 528.7 ps (slow), 350.7 ps (fast)
     - 526.4 ps (slow), 343.3 ps (fast)
   * - trunk wire off the trunk layers, slice
     - 2,011 wires, 587.01 of 3,907.12 um
     - 2,096 wires, 589.35 of 4,091.06 um
   * - trunk wire off the trunk layers, top
     - 1,602 wires, 1,424.80 of 6,160.90 um
     - 1,635 wires, 1,312.25 of 6,532.18 um
   * - crossing paths, scan chains, scan shifts, four-state checks
     - pass
     - pass

The engine's skew at the slow corner reached its limit. In the slice's own view, without the port
driver and the 5% derate, its registers and SRAMs spread from 210.5 to 296.1 ps (85.6 ps), and the
top balances its own registers (426.4 to 496.6 ps in the clock report) to the middle of that range,
so the slice's tree sets the engine's spread (row ``slice_clock_skew``). The clock report puts the
slice's registers at 266.6 to 342.5 ps, with the driver and the derate.

The cause of the trunk wire was traced on copies of the route-6 databases with the rule report's
own procedures. In the slice the global-route guides keep to M5 and M6, and the detailed router
makes the off-layer wire: 55% joins trunk pins below M5 (sibling buffers, a clock gate and its
first buffer) and 41% are access jogs. Routing the trunk nets alone left 92% of it. At the top 85%
lies in 80 trunk nets whose guides already leave M6 and M7. The track plan puts the VDD and VSS
slots side by side, so 11 M7 tracks (0.70 um) in every 2.56 um are blocked, wider than a 0.57 um
routing cell, and where a trunk layer has no capacity left the global router moves the rest of the
net below its minimum layer. Moving VSS to the fifth slot and removing the M6-M7 capacity derating
cut the trunk guide below M6 from 1,051 to 54 um at global route, with no overflow and 1.2% less
wire. That trial emulated the grid in the database and has not been built.

Stamps
------

The routed checks' own make found the top's placement stamp changed and started the top again from
placement, beside the top's views and sign-off. The stamp had been taken at the start of
``make signoff``, when the slice had not yet written ``scan_chain_lengths.txt``, so it hashed a
missing file. The routed checks were stopped after the top's first two placement steps had been
written again (steps that no later stage reads). The top's placement had run after the slice wrote
the file, so the results match the stamps that now include it. The results were marked current
by hand (``touch`` in stage order), after which every stamp rule reported no change, and
4490d45 makes the stamp wait for the slice's global placement, with a missing input stopping
make. That fix has not yet run in a ``make signoff`` of its own.

Hand-off views
--------------

``make signoff`` wrote every view of both levels to ``build/handoff``: GDS, LEF, Liberty for the
slow, typical and fast corners, the final netlist, SPEF, and the ``func`` and ``shift`` SDC. The
top's LEF opens 1,324 free M7 tracks, and its views give ``clk_core`` a clock-tree path of 377.5 to
481.3 ps at the slow corner and 234.6 to 317.1 ps at the fast (rising edge):

.. code-block:: text

   Opened 1324 free M7 tracks in .../qps_top.lef, with 1324 strips of obstruction
   Clock clk_core at the slow corner: 4398 sinks, rise 377.5 to 481.3 ps, fall 411.7 to 535.4 ps
   Clock clk_reg at the slow corner: 91 sinks, rise 56.7 to 63.7 ps, fall 63.9 to 70.8 ps

Pictures
--------

``runs/qps_slice.routed.png``, ``runs/qps_top.routed.png`` and the global-route congestion maps
``runs/qps_slice.congestion.png`` and ``runs/qps_top.congestion.png`` are from this build
(``make routed-pictures``).

After the release
-----------------

The hold miss was traced on a copy of the top's routed database. ``repair_timing`` tried a hold
buffer after the ``scan_in[1]`` port and undid it, and the undo left the global router's estimate on
the port net (14.33 fF against 7.43 fF extracted at FF, about 8 ps more delay) and took its wires
off. The delay-cell check then found the endpoint above its 2.1 ps target. f784de1 reads the SPEF
again after ``repair_timing`` and routes every signal net left without wires. On the copy the stage
then placed one delay cell and routed 3 nets again:

.. code-block:: text

   mode   corner   setup input    setup ECO   hold input     hold ECO misses input/ECO
   func   fast          193.11       193.11        -4.51         3.56              1/0
   shift  fast         4931.27      4931.27        -4.51         3.56              1/0

with 0 router violations, in 1,094 s at 3 threads. That is not a build: the change reruns both
levels' route stages, and sign-off has not seen it.

Not run here: a DRC of the slice outside its 36 windows (the top's run covers the slice's
instances on its own windows), and the top's trunk fix beyond global route.

Top placement 1
===============

The top of commit 2c656ca was synthesized with the slice as a macro, floorplanned and placed at
1.111 ns with ``make top-place``, on 8 threads. The slice was read through the abstract of its
placed database (``flow/scripts/slice_abstract.tcl``), one session for each corner, with an ideal
clock inside the slice. Figures come from ``flow/scripts/report_placed.tcl``.

.. code-block:: text

   Corner slow: setup WNS 88.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
   Corner fast: setup WNS 213.0 ps, TNS 0.0 ps, hold WNS -5.4 ps
   Cells: 16980 without buffers and ties, 1597 buffers, 29 ties, 7624 taps and end caps
   SLVT: 0 of 18606 standard cells (0.0%)
   Area: standard cells 2561 um2, macros 55979 um2, core 112507 um2, utilization 52.0%
   Die: 413.113 x 276.142 um

Setup is met at both corners. The worst hold path is the east input ``qm_dequeue_flow`` into its
port register at the fast corner (-5.4 ps), which hold repair after the clock tree will take.

The die is 413 x 276 um instead of the plan's 398 x 265 um, because the placed slice came out at
98 x 127 um against the plan's 95 x 123 um. The top's own cells count 16,980, close to the
estimate of 17,000. The counted slack leaves out paths inside the slices, because the slice is
timed by its abstract.

The layout picture is ``qps_top.placed.png``: the configuration SRAM stands upright in the west
half of the spine and the counter SRAM in the east half, with the ingress and queue-manager
channels between the slices of each column.

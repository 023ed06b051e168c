Slice placement 1
=================

The slice of commit 2c656ca (``FENCE_CONTEXTS`` 8, per-entry FIFO clock gates) was synthesized,
floorplanned and placed at 1.111 ns with ``make slice-place``, on 8 threads. Timing was read with
``flow/scripts/report_placed.tcl`` at both corners, with 5% derates, 10% on the SRAMs, 35 ps of
setup uncertainty, ideal clocks and placement parasitics.

.. code-block:: text

   Corner slow: setup WNS -53.3 ps, TNS -989.6 ps, hold WNS 4.8 ps
   Corner fast: setup WNS 264.2 ps, TNS 0.0 ps, hold WNS -6.3 ps
   Cells: 22304 without buffers and ties, 1669 buffers, 33 ties, 1479 taps and end caps
   SLVT: 27 of 24006 standard cells (0.1%)
   Area: standard cells 3320 um2, macros 3170 um2, core 12189 um2, utilization 53.2%
   Die: 97.985 x 127.057 um

The worst path runs from the S4 decayed-score register of way 3 through the sanction and hold
decision, the hold-buffer reserve check and the descriptor issue into the input FIFO's count:

.. code-block:: text

   Startpoint: pipeline/g_decayed[3].low_sum[4]$_DFF_P_
   Endpoint: issue/input_fifo/count[2]$_SDFF_PP0_
     666.63 v pipeline/_08298_/B3 (OA33x2_ASAP7_75t_L)
     843.89 ^ issue/_227_/A2 (OA211x2_ASAP7_75t_R)
    1113.53 ^ issue/input_fifo/count[2]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)
     -53.29   slack (VIOLATED)

The slack lies within the 5% target of this stage (-55 ps), so the trial netlist stands. The path
is the issue loop of the reserve rule: a hold decided in S4 must stop the descriptor that issues
in the same cycle. It is the first candidate for an RTL change before freeze, for example deciding
the reserve one cycle ahead with one more entry held back.

Hold at the fast corner (-6.3 ps, into the hold-buffer SRAM) is left to repair after the clock
tree. Global routing, DRC and the manufacturability report were not run at this stage.

The layout picture is ``qps_slice.placed.png``. Banks 0 and 1 stand at the west corners, banks 2
and 3 at the east (pin-edge) corners, and the hold buffer between banks 0 and 1.

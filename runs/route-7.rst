Route 7
=======

Both levels built with the corrected timing ECO (f784de1), the new track plan (488a0e3) and the
register move off branch nets of the clock tree (3c464aa), and judged by whole sign-off runs with
``--record`` (signoff 1.6d). Figures are at the slow corner with OCV unless a line says otherwise.

**Result: SIGNOFF PASS at ``qps_slice`` and at ``qps_top``.** The project's rule report still fails
at both levels on clock trunk wire off the trunk layers (row ``routed_checks``).

What changed since release 1.0
------------------------------

- The timing ECO reads the SPEF again after ``repair_timing`` and routes nets left unwired
  (f784de1). This mends the top's hold miss of release 1.0 on ``scan_in[1]``.
- The track plan puts VSS on the fifth of every eight supply slots instead of the second, so no
  supply band on M6 and M7 is wider than a global-routing cell, and the top's global route keeps
  M6-M7 at full capacity (488a0e3).
- ``flow/scripts/clock_sink_level.tcl`` moves a register that the tree builder left on a branch
  net to the nearest leaf buffer of that branch (3c464aa). The build of 488a0e3 failed the top's
  clocks group on one such register, ``u_merge/u_output_skid/count[0]``, 98 um from its BUFx12f
  branch driver, with a clock slew of 111.38 ps at TT (at most 60). In this build it moved two
  registers at the top (4.75 and 9.61 um from their new buffers) and none in the slice.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` started from an empty build folder at 3c464aa (after
6ccfd76 only closed a pending row). The slice went through to its views and sign-off, and the
top's clock tree stage stopped on a Tcl error: ``can't set "branch(west)": variable isn't array``.
The register move had left a scalar ``branch`` at global scope, and ``clock_block_hookup.tcl``
uses that name for an array. c055a1e starts that script's arrays empty; the same command then ran
in the same build folder, found the slice's stages current (their inputs unchanged, the slice's
netlist, DEF and views byte for byte the same as in the build of 488a0e3) and ran the top from
its clock tree on, both sign-off runs and the routed checks in 64.8 minutes. So this is not yet
one command from an empty folder (row ``signoff_one_command``).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``qps_slice``
     - ``qps_top``
   * - synthesis
     - 23,963 cells
     - 18,818 cells
   * - clock tree
     - 3,656 hold buffers, 0 registers moved, 5.1 min
     - 4,174 hold buffers, 2 registers moved, 1.6 min
   * - global route
     - no overflow, 184 hold buffers, slack -39.2 ps after repair, 7.2 min
     - no overflow, 10.3 min
   * - detailed route
     - 9,901, 1,519, 1,154, 60, 2, 2, 0 violations, 25.2 min at 12 threads
     - 6,704, 686, 380, 8, 1, 1, 0 violations, 17.3 min at 8 threads
   * - timing ECO
     - 4 threshold-voltage moves: setup -24.88 -> +4.46 ps, hold at FF +1.80 -> +2.56 ps, 114 s
     - 6 threshold-voltage moves, 1 cell resized or new, 2 nets routed again: hold at FF
       -7.79 -> +2.38 ps, setup stays +27.48 ps, 491 s

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   figures: synth_cells=23963 die_area_um2=13128 cell_area_um2=4492.9 power_mw=38.278
            setup_slack_ns=0.00446 hold_slack_ns=0.002563
   SIGNOFF PASS qps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: synth_cells=18818 die_area_um2=1.1997e+05 cell_area_um2=3647.9 power_mw=177.15
            setup_slack_ns=0.027483 hold_slack_ns=0.002384
   SIGNOFF PASS qps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Routed checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``release-1.0``
     - ``route-7``
   * - flat timing, func and shift, slow
     - setup +2.3 ps, hold +12.7 ps
     - setup +4.7 ps, hold +15.7 ps
   * - flat timing, func and shift, fast
     - hold -4.4 ps
     - hold +2.4 ps
   * - skew across 22,340 registers
     - 100.0 ps (slow), 74.8 ps (fast)
     - 88.7 ps (slow), 79.0 ps (fast), at most 100
   * - latest register
     - 526.4 ps (slow), 343.3 ps (fast)
     - 531.9 ps (slow), 348.5 ps (fast), at most 590
   * - trunk wire off the trunk layers, slice
     - 2,096 wires, 589.35 of 4,091.06 um
     - 2,025 wires, 596.04 of 3,741.35 um
   * - trunk wire off the trunk layers, top
     - 1,635 wires, 1,312.25 of 6,532.18 um
     - 1,438 wires, 484.90 of 6,642.42 um
   * - crossing paths, scan chains, scan shifts, four-state checks
     - pass
     - pass

The top's trunk wire off M6-M7 fell by 63%. On the build of 488a0e3 (440.35 um, same track
plan, before the register move) the rule report's own procedures found 43.8 um of global-route
guide left below M6, against 1,051 um before the new track plan; the rest has the slice's cause,
the detailed router's access jogs (38%) and joins between trunk pins below the trunk layers (55%).

Release runs
------------

``make release`` (``signoff run --release`` at both levels) at 1ec3101, after the figures were
committed, read the same databases: ``SIGNOFF PASS qps_slice: 29 passed`` and ``SIGNOFF PASS
qps_top: 30 passed`` (not applicable: frozen, antenna, rebuilt, faults, and levels at the slice),
with the record group passing at both levels, in 28.3 minutes.

Not run on this build: the clock report and the routed pictures. The pictures
in ``runs/`` are still those of release 1.0.

Runs
====

``signoff.csv`` holds the figures that ``signoff run --record`` wrote for both levels in
``route-13``; the tool writes it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (slow)
     - TNS (slow)
     - Hold WNS (fast)
     - Overflow
     - DRC
     - Cell area
   * - ``fence-trial``
     - 393b63d
     - synthesis, 8, 16 and 24 contexts
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 24,085, 27,607 and 30,837 cells
   * - ``slice-place-1``
     - 2c656ca
     - slice detailed placement
     - -53.3 ps
     - -989.6 ps
     - -6.3 ps, before the tree
     - not run
     - not run
     - 3,320 um2 in a 12,189 um2 core
   * - ``top-place-1``
     - 2c656ca
     - top detailed placement
     - +88.3 ps
     - 0
     - -5.4 ps, before the tree
     - not run
     - not run
     - 2,561 um2 in a 112,507 um2 core
   * - ``slice-route-1``
     - bca9a6e, flow at 2ccaaf2
     - slice detailed route, third iteration
     - +0.013 ps at global route
     - 0 at global route
     - +10.0 ps at global route, after 4,191 hold buffers
     - 0 (global route)
     - 2,085 after the second iteration
     - 7,725 um2 of cells and SRAMs in a 12,830 um2 core (60%)
   * - ``top-cts-trial``
     - 81fad72
     - top clock tree, stopped in hold repair (RSZ-0060)
     - -1,797.8 ps, after setup repair
     - -79,608 ps
     - -1,082.2 ps, after 5,693 hold buffers
     - not run
     - not run
     - 2,896 um2 of cells at the floorplan in a 118,129 um2 core
   * - ``top-route-1``
     - bca9a6e, flow at dd56c0e
     - top detailed route, first iteration, then stopped
     - +3.3 ps at global route
     - 0 at global route
     - +10.0 ps at global route, after 5,736 and 421 hold buffers
     - 0 (global route)
     - 11,570 after the first iteration
     - 62,479 um2 of cells, slices and SRAMs in a 118,129 um2 core (53%)
   * - ``slice-route-2``
     - bca9a6e, flow at dbc7af1
     - slice GDS after detailed route iteration 2; whole sign-off run
     - -9.3 ps (flow's final report, extracted)
     - -36.4 ps over 8 endpoints
     - 21 hold endpoints short (flow's final report)
     - 0 (global route)
     - 1,844 after iteration 2
     - 7,728 um2 of cells and SRAMs in a 12,830 um2 core (60%)
   * - ``slice-route-3``
     - bca9a6e, flow at 267df9d
     - threshold-voltage repair on the routed database of ``slice-route-2``, GDS, views, whole
       sign-off run
     - +2.0 ps (sign-off, func, SS)
     - 0
     - +2.1 ps (sign-off, FF)
     - 0 (global route)
     - 1,844 after iteration 2; sign-off's rule check 12,445
     - 7,728 um2 of cells and SRAMs in a 12,830 um2 core (60%)
   * - ``top-route-2``
     - bca9a6e, flow at 65207a1
     - top GDS after detailed route iteration 2 (mirrored south slices); sign-off stopped after
       the timing groups
     - +21.0 ps (flow's final report, extracted)
     - 0
     - -6.5 ps (sign-off, FF, 5 endpoints)
     - 0 (global route)
     - 5,089 after iteration 2
     - routed utilization 52.7%
   * - ``top-route-3``
     - bca9a6e, flow at 82880b6
     - top GDS after detailed route iteration 2 (no slice mirrored in X); sign-off up to its last
       groups, then the machine was replaced
     - +15.5 ps (flow's final report, extracted)
     - 0
     - -2.4 ps (sign-off, FF, 1 endpoint)
     - 0 (global route)
     - 370 after iteration 2
     - routed utilization 52.7%
   * - ``slice-route-4``
     - bca9a6e, flow at cbf111f
     - the slice again from an empty build folder to GDS, views and the whole sign-off run;
       repeats ``slice-route-3``
     - +2.0 ps (sign-off, func, SS)
     - 0
     - +2.1 ps (sign-off, FF)
     - 0 (global route)
     - 1,844 after iteration 2; sign-off's rule check 12,445
     - 4,513 um2 of cells and 3,170 um2 of SRAMs in a 12,830 um2 core (59.9%)
   * - ``top-route-4``
     - bca9a6e, flow at cbf111f
     - top from an empty build folder to GDS, views and the whole sign-off run; routed checks
     - +7.7 ps (sign-off, func, SS)
     - 0
     - -0.41 ps (sign-off, FF, 1 endpoint)
     - 0 (global route)
     - 465 after iteration 2; sign-off's rule check 24,949
     - 3,660 um2 of cells and 58,590 um2 of macros in a 118,129 um2 core (52.7%)
   * - ``slice-route-5``
     - bca9a6e, flow at e78dd70
     - the slice's route again with the router's patches kept, GDS, views, whole sign-off run
     - +2.0 ps (sign-off, func, SS)
     - 0
     - +2.1 ps (sign-off, FF)
     - 0 (global route)
     - 1,844 after iteration 2; sign-off's rule check 1,649, DRC 25 markers
     - 4,513 um2 of cells and 3,170 um2 of SRAMs in a 12,830 um2 core (59.9%)
   * - ``top-route-5``
     - bca9a6e, flow at e78dd70
     - the top's route again with the router's patches kept, GDS, views, whole sign-off run,
       routed checks, hand-off views
     - +7.7 ps (sign-off, func, SS)
     - 0
     - -0.41 ps (sign-off, FF, 1 endpoint)
     - 0 (global route)
     - 465 after iteration 2; sign-off's rule check 363, DRC 243 markers
     - 3,660 um2 of cells and 58,590 um2 of macros in a 118,129 um2 core (52.7%)
   * - ``slice-route-6``
     - 4cf06e9 (RTL with the armed assertions), flow at d986dd1
     - the slice from synthesis with the SRAMs on the tracks and their own clock lines, detailed
       route to convergence, GDS, views, whole sign-off run: SIGNOFF PASS
     - +2.3 ps (sign-off, func, SS)
     - 0
     - +2.4 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iteration 6; sign-off's rule check 0, DRC 0 markers
     - 4,475 um2 of cells and 3,170 um2 of SRAMs in a 12,871 um2 core (59.7%)
   * - ``top-route-6``
     - 4cf06e9, flow at cb87a85
     - the top on the routed slice of slice-route-6 with the H-tree feed, detailed route to
       convergence, GDS, views, whole sign-off run, routed checks (one make signoff)
     - +71.8 ps (sign-off, func, SS)
     - 0
     - +2.1 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iteration 6; sign-off's rule check 0, DRC 20 markers (M5 bends)
     - 3,807 um2 of cells and 58,711 um2 of macros in a 118,493 um2 core (52.8%)
   * - ``release-1.0``
     - 38a0ea1 (release runs at 66c1359)
     - both levels from an empty build folder to GDS with the timing ECO, views, whole sign-off runs
       with ``--record`` (one make signoff, 115.5 min), routed checks, release runs: SIGNOFF PASS
       qps_slice, qps_top fails on slack alone
     - slice +2.3 ps, top +73.5 ps (sign-off, func, SS)
     - 0
     - slice +2.0 ps, top -4.5 ps (sign-off, FF, 1 endpoint)
     - 0 (global route)
     - 0 after iterations 6 (slice) and 4 (top); sign-off's rule check 0, DRC 0 markers judged
     - slice 4,486 um2 of cells in a 12,871 um2 core (59.5%), top 3,637 um2 of cells and 58,692
       um2 of macros in a 118,349 um2 core (52.7%)
   * - ``route-7``
     - 3c464aa (slice, from an empty build folder), c055a1e (top, from its clock tree)
     - both levels to GDS with the timing ECO, views, whole sign-off runs with ``--record``,
       routed checks: SIGNOFF PASS qps_slice and qps_top; rule report fails on trunk wire alone
     - slice +4.5 ps, top +27.5 ps (sign-off, func, SS)
     - 0
     - slice +2.6 ps, top +2.4 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iterations 6 (slice) and 6 (top); sign-off's rule check 0, DRC 0 markers judged
     - slice 4,493 um2 of cells in a 12,871 um2 core, top 3,648 um2 of cells and the macros in a
       118,350 um2 core
   * - ``route-8``
     - d598951, one make signoff from an empty build folder (133.4 min)
     - both levels to GDS with the timing ECO, views, whole sign-off runs with ``--record``,
       routed checks: SIGNOFF PASS qps_slice and qps_top; rule report fails on trunk wire alone;
       slice clock pins 21.9 ps apart at the top
     - slice +4.5 ps, top +27.5 ps (sign-off, func, SS)
     - 0
     - slice +2.6 ps, top +2.4 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iterations 6 (slice) and 6 (top); sign-off's rule check 0, DRC 0 markers judged
     - slice 4,493 um2 of cells in a 12,871 um2 core, top 3,648 um2 of cells and the macros in a
       118,349 um2 core
   * - ``slice-clock-trial``
     - d598951, on copies of the placed slice of ``route-8``
     - slice clock tree and global route, leaf regions of at most 8 sinks, with and without the
       balance of gated groups: no narrower spread, 17 ps more insertion
     - not timed
     - not timed
     - not timed
     - not measured
     - not run
     - 3,109 and 2,789 hold buffers at the clock tree stage, against 3,656
   * - ``route-9``
     - 993f925, one make signoff from an empty build folder (168.1 min)
     - both levels to GDS with the timing ECO, views, whole sign-off runs with ``--record``,
       routed checks, release runs: SIGNOFF PASS qps_slice and qps_top; rule report fails on trunk
       wire alone; slice clock pins within 4.4 ps
     - slice +4.5 ps, top +24.2 ps (sign-off, func, SS)
     - 0
     - slice +2.6 ps, top +2.0 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iterations 6 (slice) and 17 (top); sign-off's rule check 0, DRC 0 markers judged
     - slice 4,493 um2 of cells in a 12,871 um2 core, top 3,645 um2 of cells and the macros in a
       118,349 um2 core
   * - ``top-guide-trial``
     - dbc2b99, on a copy of the top of ``route-9`` from its clock tree (run record Route 10,
       section Trial on route 9's top)
     - top global and detailed route with the legs off the trunk rule and the trunk guides moved up
       to M6-M7: no GRT-0273, trunk wire off M6-M7 428.20 um before the timing ECO
     - not timed
     - not timed
     - not timed
     - 0 (global route)
     - 0 after iteration 7
     - not measured
   * - ``route-10``
     - dbc2b99, one make signoff from an empty build folder (145.8 min)
     - both levels to GDS with the timing ECO, views, whole sign-off runs with ``--record``,
       routed checks, release runs: SIGNOFF PASS qps_slice and qps_top; rule report fails on trunk
       wire alone (top 428.20 um); slice clock pins within 8.4 ps
     - slice +4.5 ps, top +3.6 ps (sign-off, func, SS)
     - 0
     - slice +2.6 ps, top +2.3 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iterations 6 (slice) and 7 (top); sign-off's rule check 0, DRC 0 markers judged
     - slice 4,493 um2 of cells in a 12,871 um2 core, top 3,643 um2 of cells and the macros in a
       118,349 um2 core
   * - ``release-1.1``
     - 49d368c, ``make release`` (36.2 min) on the build of ``route-10``, no stage input changed
     - release runs of both levels: SIGNOFF PASS qps_slice (29 groups) and qps_top (30 groups), record
       group 16 of 16 and 19 of 19; not accepted, the rule report fails on trunk wire (slice
       596.04 um, top 428.20 um)
     - slice +4.5 ps, top +3.6 ps (sign-off, func, SS)
     - 0
     - slice +2.6 ps, top +2.3 ps (sign-off, FF)
     - 0 (global route)
     - 0; sign-off's rule check 0, DRC 0 markers judged
     - slice 4,493 um2 of cells in a 12,871 um2 core, top 3,643 um2 of cells and the macros in a
       118,349 um2 core
   * - ``trunk-preroute-trial``
     - bc4c564 with ``flow/scripts/trunk_preroute.tcl`` as ``PRE_DETAIL_ROUTE_TCL``, on copies of
       release 1.1's global-routed databases (run record Trunk pre-route trial)
     - detailed route, timing ECO and final stage of each level, sign-off routing, DRC and LVS: third
       round leaves 216.46 um (slice) and 267.85 um (top) of trunk wire off the trunk layers, 2 and 8
       violations in sign-off's rule check, DRC and LVS pass
     - slice +6.1 ps, top +7.4 ps (timing ECO, slow)
     - not measured
     - slice +2.2 ps, top +2.2 ps (timing ECO, fast)
     - not measured
     - router 0 at both levels; sign-off's rule check 2 and 8
     - not measured
   * - ``trunk-build-trial``
     - the scripts of the run record Trunk build trial with ``QPS_TRUNK_BUILD`` set, on copies of
       release 1.1's placed databases (trials A and B on earlier states of the same scripts)
     - slice A to C: clock tree and global route, detailed route stopped at 40% on DRT-1231; top C:
       clock tree, global route stopped on RSZ-3006; 362 of 384 slice and 186 of 218 top trunk nets
       planned as fixed wire (trial C)
     - not measured
     - not measured
     - not measured
     - 0 (slice global route, trials A to C)
     - not run
     - not measured
   * - ``trunk-switch-off``
     - d7d8cee, ``make signoff`` with ``QPS_TRUNK_BUILD`` unset, in a copy of release 1.1's build
       folder, rebuilt from the clock tree
     - both levels to GDS, both sign-off runs and the project's checks; routed databases, DEFs and
       netlists equal to release 1.1's at both levels, rule report 596.04 and 428.20 um off the
       trunk layers
     - as ``release-1.1`` (same databases)
     - as ``release-1.1``
     - as ``release-1.1``
     - 0 at both levels
     - SIGNOFF PASS at both levels
     - as ``release-1.1``
   * - ``trunk-build-trial-2``
     - 92aaf28's scripts with ``QPS_TRUNK_BUILD`` set, on copies of release 1.1's placed databases
       (run record Trunk build trial, section Second round)
     - slice C2 (trial C's clock tree and global route) and slice D: to GDS, rule report and
       sign-off's routing, DRC, LVS, slack and clock checks; top D: to the detailed route and its
       rule report, to GDS with its ECO, and sign-off's routing, LVS, slack and clock checks; trunk wire off the trunk layers 98.22 um (C2), 68.25 um (D) and
       87.33 um (top D, after the detailed route)
     - slice +7.0 ps (C2), +7.8 ps (D), top +16.8 ps (D), sign-off's slack check
     - 0 (slice C2 and D, top D)
     - slice +2.0 ps (C2), +2.1 ps (D), top +2.1 ps (D), sign-off's slack check
     - 0 (slice D, top D)
     - slice C2 and D: sign-off's DRC passes, its routing check fails (3 M4 line-end markers in C2,
       101 M1 spacing markers in D); top D: DRC not run, routing check fails (4 M5 line-end and 2 M1
       markers); router 0 violations in all three
     - 31,301 (C2) and 31,187 (D) slice cells
   * - ``trunk-build-trial-3``
     - 9a6f2dd's scripts with ``QPS_TRUNK_BUILD`` set, from trial C's global-routed slice (run
       record Trunk build trial, section Slice C3)
     - slice to GDS, rule report (120.34 um off M5-M6 in 43 nets) and sign-off's routing, DRC, LVS,
       slack and clock checks, all passing
     - +7.6 ps, sign-off's slack check
     - 0
     - +2.1 ps, sign-off's slack check
     - 0 (trial C's global route)
     - router 0 violations; sign-off DRC and routing pass
     - not measured
   * - ``trunk-build-trial-4``
     - fd60b21's (slice and top E), c001172's (slice and top F) and b37f06b's (slice G) scripts with
       ``QPS_TRUNK_BUILD`` set, on copies of release 1.1's placed databases (run record Trunk build
       trial, section Third round)
     - slices E and F, tops E and F: clock tree stage to GDS, rule report and sign-off's routing,
       LVS, slack and clock checks (DRC in the slices); slice G to the detailed route, not finished;
       trunk wire off the trunk layers 83.91 um (slice E), 60.20 um (slice F), 92.93 um (top E),
       42.56 um (top F)
     - slice +7.8 ps (E), +4.2 ps (F), top +16.8 ps (E), +21.1 ps (F), sign-off's slack check
     - 0 (slices E and F, tops E and F)
     - slice +2.8 ps (E), +2.4 ps (F), top +2.2 ps (E), +2.0 ps (F), sign-off's slack check
     - 0 (all five trials)
     - router 0 violations (E and F at both levels); slice F: sign-off's DRC and routing pass; slice
       E: DRC passes, routing fails on 1 M4 corner-spacing marker between router-made nets; tops E
       and F: routing passes, DRC not run (E) or not finished (F)
     - not measured
   * - ``trunk-build-trial-5``
     - 408df34's scripts with ``QPS_TRUNK_BUILD`` set (slices H and I, top I), b09530b's (slice J,
       from slice I's placed database);
       run record Trunk build trial, section Fourth round
     - slice I from its floorplan and top I from its synthesis to GDS, rule report and sign-off's
       routing, DRC (slice), LVS, slack and clock checks; slice H through the global route; slice J
       from the clock tree stage to GDS with the same checks; trunk wire off the trunk layers 19.50
       um in 1 of 151 slice nets (I), 0.00 um of 4,047.11 um in 151 (J), 30.56 um in 18 of 207 top
       nets (I)
     - slice +5.5 ps (I), +8.7 ps (J), top +55.3 ps (I), sign-off's slack check
     - 0 (slices I and J, top I)
     - slice +2.0 ps (I), +2.1 ps (J), top +2.1 ps (I), sign-off's slack check
     - 0 (slices H, I and J, top I)
     - router 0 violations (slices I and J, top I); slice I: sign-off's DRC and routing pass, its
       clock check fails on clock slew behind the gates (67.1 ps at the typical corner, limit 60);
       slice J: routing, DRC, LVS, slack and clock checks pass; top I:
       routing, LVS, slack and clock checks pass, DRC stopped unfinished
     - 30,836 (I) and 30,997 (J) slice cells
   * - ``route-11``
     - e7c45b1, three attempts in one build folder that started empty; separate stage, sign-off,
       check and hand-off targets
     - both levels to GDS with the timing and slew ECOs, views, sign-off runs with ``--record``,
       routed checks, hand-off views with the SDC check: SIGNOFF PASS qps_slice and qps_top;
       rule report fails on trunk wire alone (slice 610.37 um, top 394.84 um)
     - slice +11.8 ps, top +49.3 ps (sign-off, func, SS)
     - 0
     - slice +3.2 ps, top +1.6 ps (sign-off, FF)
     - 0 (global route)
     - 0 after iterations 7 (slice) and 5 (top); sign-off's rule check 0
     - slice 4,492 um2 of cells in a 12,830 um2 core, top 3,635 um2 of cells and the macros
       in a 118,144 um2 core
   * - ``route-12``
     - 5377409 (attempts at 0698653's first hash, the 21-bit count and 90fee17 in the same build
       folder); ``make signoff SIGNOFF_FLAGS=--record``
     - both levels to GDS with the timing and slew ECOs, views, sign-off runs with ``--record``,
       routed checks, hand-off views with the SDC check: SIGNOFF PASS qps_slice and qps_top; rule report fails on trunk
       wire alone (slice 615.03 um, top 373.88 um)
     - slice +2.4 ps, top +71.5 ps (sign-off, func, SS)
     - 0
     - slice +2.2 ps, top +2.1 ps (sign-off, FF)
     - 0 (global route; the slice's M4 to M6 derated by 15%)
     - 0 after iterations 8 (slice) and 5 (top); sign-off's rule check 0
     - slice 4,575 um2 of cells in a 12,830 um2 core, top 3,613 um2 of cells and the macros
       in a 118,144 um2 core
   * - ``route-13``
     - 9ec0e10 (every stage at 62556a5 first, after an attempt stopped in the top's detailed route);
       ``make signoff SIGNOFF_FLAGS=--record``
     - both levels to GDS with the timing, clock sink and slew ECOs, views, sign-off runs with
       ``--record``, routed checks, hand-off views with the SDC check: SIGNOFF PASS qps_slice and
       qps_top; rule report fails on trunk wire alone (slice 613.27 um, top 374.17 um)
     - slice +2.6 ps, top +68.2 ps (sign-off, func, SS)
     - 0
     - slice +2.7 ps, top +2.8 ps (sign-off, FF)
     - 0 (global route; the slice's M4 to M6 derated by 15%)
     - 0 after iterations 8 (slice) and 8 (top); sign-off's rule check 0
     - slice 4,592 um2 of cells in a 12,830 um2 core, top 3,612 um2 of cells and the macros
       in a 118,144 um2 core

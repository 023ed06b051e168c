# Tavistock-QPS

Tavistock-QPS is the downstream queue-protection engine of one MAC pipe of a CMTS MAC chip. It
takes one 128-bit descriptor per cycle from the classifier, scores each microflow of every service
flow under DOCSIS queue protection, and tells the queue manager whether each packet stays in its
low-latency queue or goes to the classic queue. A sanctioned microflow is fenced, so its later
packets wait in the engine until the queue manager reports that its earlier low-latency packets
have left. Four identical slices `qps_slice`, each tracking 1,024 microflows, are hardened once
and placed four times under the top `qps_top`. The target is ASAP7 at 900 MHz.

![Routed top: four slices at the corners and the spine's two SRAMs between them](runs/qps_top.routed.small.png)

Release 1.1 is commit 49d368c (run record `runs/release-1.1.rst`). Its layout is the build of
`route-10` (run record `runs/route-10.rst`): one `make signoff` from an empty build folder at
dbc2b99, with both levels to GDS, both sign-off runs and the project's checks in 146 minutes. No
stage input changed up to 49d368c, where `make release` judged that build. Release 1.0 was commit
66c1359.

**Release 1.1 passes `signoff` at both levels but is not accepted.** `qps_slice` and `qps_top` end
SIGNOFF PASS, and the project's rule report fails at both levels on clock trunk wire off the trunk
layers: 596.04 um in the slice (off M5-M6, of 3,741.35 um of trunk wire) and 428.20 um at the top
(off M6-M7, of 6,654.80 um). At both levels the cause is the detailed router's short wire round
the clock buffers, joins between neighbouring pins of one net below the trunk layers and access
jogs at the pins, which five attempts at each level have not removed. The design is therefore not
signed off. What stays open is summed up at the end of this file.

## Targets

Each figure comes from the run named beside it (records in `runs/`, table in `runs/runs.rst`).
`release-1.1` is the build of `route-10` judged at 49d368c; the project's checks in it ran in
`route-10`'s `make signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, top | 1 descriptor per cycle (goal 990 per 1,000 cycles) | 999 per 1,000 cycles | `release-1.1` |
| Throughput, slice | 1 per 2 cycles (goal 495 per 1,000) | 499 per 1,000 cycles | `release-1.1` |
| Unfenced latency | at most 20 cycles | 19 cycles | `release-1.1` |
| Collision-storm acceptance | at least 0.99 | 0.999 | `release-1.1` |
| Coverage, lines and branches | 90% each | slice 100% and 99.6%, top 100% and 99.5% | `release-1.1` |
| Mutants caught | 26 of 30, 14 of 20 in control, at each level | 29 of 30 and 20 of 20 at each level | `release-1.1` |
| Setup and hold, slice | met in both modes at SS with OCV, hold also at FF | setup +4.5 ps, hold +2.6 ps | `release-1.1` |
| Setup and hold, top | as for the slice | setup +3.6 ps, hold +2.3 ps | `release-1.1` |
| Flat timing of the engine | as for the slice | setup +4.7 ps, hold +17.2 ps (slow) and +2.3 ps (fast) | `release-1.1` |
| Skew | within 100 ps | engine 70.3 ps (slow) and 65.3 ps (fast); the four slice clock pins within 8.4 ps (slow) and 7.0 ps (fast) | `release-1.1` |
| Insertion delay | at most 590 ps | engine 515.5 ps (slow) and 335.7 ps (fast) | `release-1.1` |
| Static IR drop per rail | 3%, 0.5% in the slice and 2.5% at the top | slice 0.40%, top 2.08% with bumps as sources and the slices' power, both estimates | `release-1.1` |
| SLVT share | at most 28% | slice 2.5% of 31,254 cells, top 0.6% of 25,085 | `release-1.1` |
| Starting utilization | 53% slice, 52% top | 53.1% and 52.0% (59.5% and 52.7% routed) | `release-1.1` |
| Outline | slice 1:1.3, top 1.5:1; area within the RTL freeze goals | slice 13,128 um2, top 423.7 x 283.2 um (119,972 um2) | `release-1.1` |
| Scan chains | four balanced chains a level | slice 1,121 to 1,122, top 5,606 to 5,607, every chain shifts in both netlists | `release-1.1` |
| Rule report on the routed DEF | zero for each rule | reserved tracks 0 and padding 0 at both levels; trunk wire off its layers **596.04 um** in the slice and **428.20 um** at the top | `release-1.1` |
| Cells | about 21,000 a slice, 17,000 at the top | 23,963 and 18,818 synthesized, 107,043 over both levels | `release-1.1` |
| Global route | no overflow | none at either level | `release-1.1` |
| Detailed route | no violation | 0 at both levels | `release-1.1` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 groups | `release-1.1` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 groups | `release-1.1` |

## Using the repository

The project needs these tools:

- `signoff`, the installed sign-off command, which judges every level
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`)
- Verilator and Icarus Verilog
- Rumur (Debian package `rumur`), for `make model` only

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci` on a clean checkout |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its gate checks, the floorplan check and the scan chain check, and `signoff run --early` on the placed slice and the synthesized top |
| `make signoff` | Both levels to GDS, the hand-off views, the whole `signoff run` of the slice and then the top, and the project's checks of the routed design; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make release` | `signoff run --release` at both levels on the routed results, after the figures of `make signoff SIGNOFF_FLAGS=--record` are committed |
| `make bench`, `make mutants` | The benches or the mutants at both levels |
| `make slice-place`, `make slice-cts`, `make slice-grt`, `make slice-route`, `make slice-final`, `make slice-views` | The slice flow up to that stage, under `build/qps_slice` |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | The same for the top, which needs the routed slice from its clock tree on, or with `TOP_TREE_VIEWS=grt` the global-routed slice |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level, under `build/handoff`; the `func` SDC is written from the project's constraints on the final netlist and checked against the same constraints written in a session of its own |
| `make routed-checks` | The project's checks of the routed design: rule report, utilization, channels and SLVT share, flat timing, the paths between the two clocks, scan chain count and balance, a shift through every chain and the four-state reset check |
| `make trunk-census` | Sorts each routed level's clock trunk wire off the trunk layers by net span and into joins between pins, access jogs and the rest, the jogs by what stands over their pins, and the trunk nets by the flow step that made them |
| `QPS_TRUNK_BUILD=1` on a flow target | The trunk build trial: the slice's clock port on an M6 track with free neighbours (from the floorplan), small gated trees turned into leaves with their delay made by the gate's tap, trunk cells placed for the clock trunk rule in the clock tree stage and the trunk nets written as fixed wire ahead of the detailed route (run record `runs/trunk-build-trial.rst`); not part of the flow: its trials route to the end but do not meet its gates |
| `make clock-report` | Clock arrival at every sink of both routed levels, by kind and by leaf net |
| `python3 scripts/worst_paths.py build/signoff/LEVEL` | The five worst setup and hold paths of each mode and corner from a sign-off run's timing reports |
| `make check-floorplan` | Holds both placed levels to the floorplan targets |
| `make check-floorplan-cases`, `make check-gate-cases`, `make check-scan-cases`, `make check-routed-cases`, `make check-flat-cases`, `make scan-shift-cases`, `make xcheck-cases`, `make check-crossings-cases`, `make check-handoff-sdc-cases` | Shows each of the project's own checks failing on its bad inputs in `tests/cases/` |
| `make model` | The two Murphi model checks of the fence, outside CI |

`build/` holds every result and is rebuilt from the committed files. A stage is redone when the
content of its inputs changes. The clock tree and later stages' inputs changed after release 1.1
when the trunk build trial went in behind its switch, so the next `make signoff` rebuilds both
levels from the clock tree. With the switch unset, that rebuild at d7d8cee (run
`trunk-switch-off`) gave release 1.1's routed databases and netlists byte for byte at both levels.
The timing ECO has changed since (it leaves alone every cell on a dont_touch net, and with the
switch unset there is none), and no build has run at that commit.

## Closed and open

Each open item has its row in `signoff/pending` with its figure and run.

- Closed: every sign-off group at both levels (`release-1.1`, the build of `route-10`), hold at the
  top included; `make signoff`
  in one command from an empty build folder (`route-8` at d598951, `route-9` at 993f925 and
  `route-10` at dbc2b99); flat timing, skew and insertion across the engine; the four slice clock
  pins within 10 ps (8.4 ps slow and 7.0 ps fast in `route-10`); function,
  coverage, mutants, throughput and latency; scan chains and shifts; utilization, outline, SLVT
  share, reserved tracks and padding; the top's views.
- Open: clock trunk wire off the trunk layers at both levels (row `routed_checks`), each level's
  figure left by five attempts. At the top the track plan cut it from 1,312.25 to 484.90 um
  (`route-8`), and moving the trunk guides that the global router had left below M6 up to M6-M7
  brought it to 428.20 um (`route-10`, release 1.1). What remains at both levels is the detailed
  router's short wire round the buffers: access jogs and joins between neighbouring pins
  (`make trunk-census`, run record `runs/trunk-preroute-trial.rst`), mostly in the trees behind the
  clock gates. A scripted pre-route of the trunk nets, tried on copies of release 1.1, left
  216.46 um in the slice and 267.85 um at the top. The fifth attempt places the trunk cells for the
  rule in the clock tree stage and plans every trunk net as fixed wire (`QPS_TRUNK_BUILD`, run
  record `runs/trunk-build-trial.rst`). Its second round's trials (`trunk-build-trial-2`) on copies of release 1.1 routed
  to 0 router violations and left 68.25 um in the slice (23 of 384 nets left to the router) and
  87.33 um at the top (31 of 218), with timing met after the ECO at both levels, but sign-off's
  routing check found M1 spacing and M4 and M5 line-end faults that its pre-routed wire made. With
  those fixed, a slice trial from the first round's global route (`trunk-build-trial-3`) passed
  sign-off's routing, DRC, LVS, slack and clock checks with 120.34 um left in the 43 nets left to
  the router. Its third round (`trunk-build-trial-4`), from the clock tree stage on copies of
  release 1.1 with a maze that no longer floods large nets, left 60.20 um off M5-M6 in the 22 of
  384 slice nets left to the router (slice trial F) and 42.56 um off M6-M7 in 18 of 218 top nets
  (top trial F, on slice F's views), with sign-off's routing, LVS, slack and clock checks passing
  at both levels and its DRC in the slice. No trial meets the gate of 0.00 um, so it is not in the
  flow: what is left lies in the nets behind the `hold_buffer` clock gates, the slice's clock
  port, and nets that the pre-route plans again and loses (design review T17 to T19). The fourth
  round (`trunk-build-trial-5`), from the floorplan with the slice's clock port on a track with
  free neighbours and with each small gated tree turned into a leaf whose delay is made by where
  its gate is tapped, left 30.56 um off M6-M7 in 18 of the top's 207 trunk nets (top trial I),
  and in the slice, with a stronger gate for the taps, 0.00 um of 4,047.11 um in its 151 trunk
  nets, with sign-off's routing, DRC, LVS, slack and clock checks passing (slice trial J, on a copy
  from the placed slice; one of its nets was left by the pre-route and routed on M5-M6 by the
  router). No top has yet run on that slice's views, so skew and insertion across the engine are
  not measured, and the trial is not in the flow.
- Open: the slice's clock insertion of about 311 ps against the plan's 250 ps; its spread of
  55.3 ps over registers and SRAMs meets the plan's 60 ps (row `slice_clock_skew`, `route-8`).
- Weakness: in `route-10` the global router ran the east column line of the slices' clock feed
  8.5 um west of its straight course for 68 um, so the east slices are clocked 6 to 8 ps after the
  west ones (4.4 ps spread in `route-9`); inside the plan's 10 ps, cause not traced.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and derived sizes
- `doc/interface.rst`: ports and registers, and what happens where requests meet
- `doc/integration.rst`: placing the engine in the chip, with pins, clocks, power, scan and the hand-off views
- `doc/design_review.rst`: the review table
- `runs/`: run records and the run table

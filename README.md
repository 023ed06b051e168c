# Tavistock-QPS

Tavistock-QPS is the downstream queue-protection engine of one MAC pipe of a CMTS MAC chip. It
takes one 128-bit descriptor per cycle from the classifier, scores each microflow of every service
flow under DOCSIS queue protection, and tells the queue manager whether each packet stays in its
low-latency queue or goes to the classic queue. A sanctioned microflow is fenced, so its later
packets wait in the engine until the queue manager reports that its earlier low-latency packets
have left. Four identical slices `qps_slice`, each tracking 1,024 microflows, are hardened once
and placed four times under the top `qps_top`. The target is ASAP7 at 900 MHz.

![Routed top: four slices at the corners and the spine's two SRAMs between them](runs/qps_top.routed.small.png)

The current layout is the build `route-13` (run record `runs/route-13.rst`), made for the
fence's count after reset: every stage of both levels ran on the RTL of 62556a5, and after the
top's clock slew check failed there, `make signoff SIGNOFF_FLAGS=--record` at 9ec0e10 ran the
top's final stage again with its clock sink ECO, followed by both levels' hand-off views, the
sign-off run of each level and the project's checks of the routed design. Release 1.1 is commit 49d368c (run record `runs/release-1.1.rst`), the
build `route-10` of the RTL before the fence changes. Release 1.0 was commit 66c1359.

**`route-13` passes `signoff` at both levels but is not accepted.** `qps_slice` and `qps_top` end
SIGNOFF PASS, and the project's rule report fails at both levels on clock trunk wire off the trunk
layers: 613.27 um in the slice (off M5-M6, of 4,102.03 um of trunk wire) and 374.17 um at the
top (off M6-M7, of 6,138.14 um). At both levels the cause is the detailed router's short wire round the clock buffers, joins between
neighbouring pins of one net below the trunk layers and access jogs at the pins, which five
attempts at each level have not removed. The design is therefore not signed off. What stays open
is summed up at the end of this file.

## Targets

Each figure comes from the run named beside it (records in `runs/`, table in `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, top | 1 descriptor per cycle (goal 990 per 1,000 cycles) | 1,000 per 1,000 cycles | `route-13` |
| Throughput, slice | 1 per 2 cycles (goal 495 per 1,000) | 499 per 1,000 cycles | `route-13` |
| Unfenced latency | at most 20 cycles | 19 cycles | `route-13` |
| Collision-storm acceptance | at least 0.99 | 0.999 | `route-13` |
| Coverage, lines and branches | 90% each | slice 100% and 99.6%, top 100% and 99.5% | `route-13` |
| Mutants caught | 26 of 30, 14 of 20 in control, at each level | slice 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | `route-13` |
| Setup and hold, slice | met in both modes at SS with OCV, hold also at FF | setup +2.6 ps, hold +2.7 ps | `route-13` |
| Setup and hold, top | as for the slice | setup +68.2 ps, hold +2.8 ps | `route-13` |
| Flat timing of the engine | as for the slice | setup +7.2 ps, hold +15.5 ps (slow) and +2.8 ps (fast) | `route-13` |
| Skew | within 100 ps | engine 93.1 ps (slow) and 69.7 ps (fast); the four slice clock pins within 4.4 ps (slow) | `route-13` |
| Insertion delay | at most 590 ps | engine 524.9 ps (slow) and 341.9 ps (fast) | `route-13` |
| Static IR drop per rail | 3%, 0.5% in the slice and 2.5% at the top | slice 0.39%, top 2.07% with bumps as sources and the slices' power, both estimates | `route-13` |
| SLVT share | at most 28% | slice 2.0% of 32,261 cells, top 0.6% of 24,600 | `route-13` |
| Starting utilization | 53% slice, 52% top | 53.9% and 52.0% (60.5% and 52.6% routed) | `route-13` |
| Outline | slice 1:1.3, top 1.5:1; area within the RTL freeze goals | slice 100.518 x 130.349 um (13,102 um2, the frozen outline), top 423.314 x 282.943 um (119,774 um2) | `route-13` |
| Scan chains | four balanced chains a level | slice 1,133 to 1,134, top 5,652 to 5,653, every chain shifts in both netlists | `route-13` |
| Rule report on the routed DEF | zero for each rule | free feed-through tracks 0 and padding 0 at both levels; trunk wire off its layers **613.27 um** in the slice and **374.17 um** at the top | `route-13` |
| Cells | about 21,000 a slice, 17,000 at the top | 24,753 and 18,818 synthesized; 32,261 a slice and 24,600 at the top after routing | `route-13` |
| Global route | no overflow | none at either level | `route-13` |
| Detailed route | no violation | 0 at both levels | `route-13` |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 groups | `route-13` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 groups | `route-13` |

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
content of its inputs changes. `route-13` is `make signoff` on the inputs of 9ec0e10.

The trunk build trial's scripts (`QPS_TRUNK_BUILD`, with `flow/scripts/trunk_preroute.tcl`) stay
in the tree outside the flow and CI. Their last trials ran at dbf2642 on copies of release 1.1's
databases (run record `runs/trunk-build-trial.rst`), the pre-route alone at bc4c564 (run record
`runs/trunk-preroute-trial.rst`), and none has run on the layout of `route-13`.

## Closed and open

Each open item has its row in `signoff/pending` with its figure and run.

- Closed: every sign-off group at both levels (`route-13`), hold at the top included; flat timing,
  skew and insertion across the engine; function, coverage, mutants, throughput and latency; scan chains and shifts; utilization, outline, SLVT share, reserved tracks and padding;
  the top's views, and the hand-off `func` SDC of both levels against the project's constraints
  (`make handoff`). The fence's tests at the ports, each failing on the RTL before the change
  that it covers: top `test=passed_event` (a context reserved after the event of its recorded
  packet, a second sanction after a freed fence, and another service flow's packet passed and
  dequeued between the event and the sanction), top `test=passed_event,then=renumber` (a service
  flow that numbers afresh while its packet 0 is still queued), slice `test=busy_set` (a drained
  context freeing while another flow looks up its set in every issue slot), slice
  `test=busy_set,then=stale_mark` (a microflow that steps back after its stale redirects, and an
  epoch restarted by a write of `HOLD_LIMIT`) and top `test=core_reset,then=reset_events` (events
  of packets queued before a core reset alone, at the reset values and with the settings written
  back after the reset).
- Open: clock trunk wire off the trunk layers at both levels (row `routed_checks`), each level's
  figure left by five attempts: 613.27 um in the slice and 374.17 um at the top in `route-13`,
  against 615.03 and 373.88 um in `route-12`. What remains is the detailed router's
  short wire round the buffers: access jogs and joins between neighbouring pins
  (`make trunk-census`, run record `runs/trunk-preroute-trial.rst`), mostly in the trees behind the
  clock gates. The fifth attempt, the trunk build trial (`QPS_TRUNK_BUILD`), brought a slice on a
  copy of release 1.1 to 0.00 um with sign-off's routing, DRC, LVS, slack and clock checks passing
  (slice trial J) and a top to 30.56 um (top trial I), but no top has run on trial J's views, and
  the trial is not in the flow (run record `runs/trunk-build-trial.rst`).
- Open: the slice's clock insertion of about 310 ps against the plan's 250 ps, and its spread of
  89.9 ps over registers and SRAMs against the plan's 60 ps (76.0 ps in `route-12`); the engine's
  skew stays within the specification's 100 ps, at 93.1 ps (row `slice_clock_skew`, `route-13`).
  The four slice clock pins lie within 4.4 ps at the slow corner, inside the 10 ps that the top's
  H-tree aims for (10.6 ps in `route-12`).
- Weakness: one drawn mutant survives at each level, 29 of 30 caught (`route-13`). The slice's
  (`qps_slice_hold_buffer.sv`, the next-pointer gate of hold-buffer entry 127 stuck enabled) only
  acts once entry 127 is taken, which the last-in first-out free list and the reserve rule
  (Tavistock-QPS specification, Redirect fence, step 7) keep from happening (at most 126 entries are in use). The top's (bit 7 of
  the next value of slice 2's sweep index inverted) differs from the RTL only in cycles in which
  nothing reads the index, once reset has run. No test at the ports can observe either, and
  neither argument is a proof that sign-off runs.
- Weakness: mutants of the count drawn by hand beyond sign-off's draw (the reset value of the
  older part, no epoch end, no drain on an empty count, events taken from the newer part too early,
  verdicts not counted, an epoch end one unit late, no restart at a write, a verdict lost in the
  cycle of an epoch end) are each caught by the benches, but two kinds survive: an event not taken
  in the cycle of an epoch end, which only delays a release as a lost event does, and the
  saturation of either part, which takes 65,535 verdicts, beyond the benches' run length. The
  reference model leaves saturation out as well.
- Weakness: a context whose recorded packet's event came before the context was reserved, while
  another of the slice's low-latency packets is still in flight, waits for a later event of its
  own service flow, for the count of low-latency verdicts in flight to reach zero, or for its
  timer. When its list fills the hold buffer, the engine stops until the slice's packets in
  flight have left, no longer for the hold timer. Knowing the latest event of every service flow
  would take 8,192 bits a slice, which the engine's 22 SRAMs and the slice's cell limit do not
  allow (Tavistock-QPS design review, row C1). A lost dequeue event holds the count above zero
  until an epoch passes in which the slice sends nothing to the low-latency queue (row C2). After
  every reset the count drains nothing until its first epoch ends, because the queue manager may
  still send events of verdicts taken before a core reset (row C4), and then stands above the
  packets in flight, as after lost events, until an epoch passes with no verdict to the
  low-latency queue. Fences then drain on their own events or hold timers, and a stop at the
  hold-buffer reserve lasts until the timer (row D3). After a reset of the whole pipe, end the
  first epoch early before traffic (Tavistock-QPS specification, Redirect fence). A
  recorded sequence of a sent packet can still wrap or meet a fresh numbering, and its fence then
  waits in the same way (Tavistock-QPS specification, Redirect fence).

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and derived sizes
- `doc/interface.rst`: ports and registers, and what happens where requests meet
- `doc/integration.rst`: placing the engine in the chip, with pins, clocks, power, scan and the hand-off views
- `doc/design_review.rst`: the review table
- `runs/`: run records and the run table

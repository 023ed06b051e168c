Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives
the failing case, its severity, the fix that the specification now carries or the reason for none,
and the test or run that covers it. Runs are named by level and plusargs, for example slice
``test=fence`` is the slice bench run ``+test=fence``, and top ``test=latency,then=unscored`` runs
``+test=latency +then=unscored`` on one engine.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - A fenced flow's next descriptor sees the fence in S2 while the last release empties the list
       and frees the context. It is appended to a free or reassigned context, never released, and
       after 128 such leaks the buffer is full for good.
     - serious
     - Each context counts its holds in flight and frees only when drained, empty and with none in
       flight.
     - Slice pipeline model check. Slice ``test=fence`` places a lookup on the last release in 96
       episodes, 48 of them with the three descriptors issued 0, 2 and 6 cycles apart over all 24
       event offsets, and every slice run ends with each pointer sent once and 128 entries free.
   * - R2
     - With the buffer full, up to three holds already past issue have no entry. Stopping issue
       blocks the shared dispatch bus for the rest of the fence.
     - serious
     - Three entries stay in reserve. The plan's forced drain at the reserve was later replaced by a
       stall of descriptor issue (case S1 below), bounded by the hold timer.
     - Top ``test=reserve``: one fenced flow with its dequeue events withheld while other flows run,
       no pointer lost or duplicated and no early release. Slice ``test=reserve``.
   * - R3
     - The single-port counter SRAM retires one event per two cycles, and credit back-pressure on
       events would halve acceptance in a collision storm.
     - serious
     - Events never stop the data path. The excess is dropped and counted in ``LOST_EVENTS`` with a
       sticky bit.
     - Top ``test=storm``: acceptance 999 per 1,000, counted plus lost events equal the model's.
   * - R4
     - The victim was the least stored score, so a dead entry stored high outlives an active one.
     - serious
     - Victim and collision use the decayed score in S4. The shared-rate approximation is stated in
       the specification.
     - Slice ``test=table``: sets with given scores and times, evicted way and collision count
       against the model.
   * - R5
     - The sweep has no aging rate, so rewriting the time leaves a stale score, and not rewriting
       it lets the elapsed time wrap.
     - serious
     - The sweep only clamps the last-update time to now - 2^15. ``time_now`` reaches every slice
       each cycle.
     - Slice ``test=aging`` and top ``test=aging``: pauses of 8,000 and 70,000 units, verdict and
       read-back score against the model.
   * - R6
     - A register write just after reset is acknowledged and then wiped by initialization.
     - serious
     - The core takes no register request until initialization is done.
     - Top ``test=core_reset`` and ``test=reg_reset`` write the last-cleared configuration word in
       the first ``clk_reg`` cycle after each reset and read it back.
   * - R7
     - A fenced flow's packet with protection off, or a classic-bound one, overtakes the held
       descriptors.
     - serious
     - Every descriptor looks up the table and joins a fence it hits.
     - Top ``test=latency,then=unscored``. Slice ``test=fence``.
   * - R8
     - S3 held the SRAM output, the overlay, a subtract and a multiply, about 1,155 ps against
       1,051 ps.
     - serious
     - Bank data is registered in S2 and the decay products stay in carry-save form into S4.
     - Placed slice timing at the slow corner (runs record of the trial netlist).
   * - R9
     - The configuration SRAM overlaps the channel band and the counter SRAM lands on a channel
       mouth or pin band.
     - serious
     - Both top SRAMs stand at least 25 um from every slice edge.
     - Floorplan check in CI. Top global-route congestion map.
   * - R10
     - A slice clock pin on M4 puts root wire outside M5-M6.
     - serious
     - The slice clock pin is on M6 and the top's on M7.
     - Rule report on the routed DEFs.
   * - R11
     - No strap wider than the minimum fits between two reserved M6 tracks.
     - serious
     - M6 straps are groups of minimum-width wires on free tracks.
     - Rule report on the routed DEFs, sign-off grid and IR at both levels.
   * - R12
     - The top's drop estimate of 1.8% to 3.7% exceeds a 2.0% share.
     - minor
     - The split is 0.5% in the slice and 2.5% at the top, with several source points per bump.
     - Sign-off IR at both levels.
   * - R13
     - Slices at the die corners leave an 18 um channel.
     - minor
     - The slices of a column are centered with at most 12 um between them.
     - Floorplan check in CI.
   * - R14
     - 367 slice pins on M4 alone fill 90% of the pin band.
     - minor
     - Slice pins use M4 and free M6 tracks.
     - Slice global route without overflow at the pins.
   * - R15
     - The even-phase wait leaves no spare in the 20-cycle latency.
     - minor
     - The slice's 10 cycles include the wait.
     - Top ``test=latency`` prints ``latency_cycles``, 19 on the RTL.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - S1
     - A flow sanctioned at a long queue delay keeps sending. Its holds fill the buffer to the
       reserve and the forced drain releases it to the classic queue while its low-latency packets
       are still queued, which reorders the flow.
     - serious
     - The forced drain is removed. Descriptor issue stops while only the reserve is free, and
       releases and dequeue matching go on. The cost is that a full buffer stops the slice and,
       through the in-order dispatch bus, the engine, until a dequeue event or the hold timer
       drains a context. A context whose recorded packet has already been shown gone no longer
       waits (rows E1 to E3).
     - Slice ``test=reserve`` and top ``test=reserve``: no release before the drain, no pointer lost.
   * - S2
     - A microflow whose entry was evicted misses with packets still in the low-latency queue, is
       sanctioned, and is redirected at once, overtaking them.
     - serious
     - A miss is never sanctioned. Its packet goes to the low-latency queue and records its
       sequence, and sanctions start with the next packet, always through a fence.
     - Slice ``test=table`` and ``test=fence``, both levels' ``test=workload`` against the model.
   * - S3
     - A sanctioned packet with no free context goes to the low-latency queue, but the entry keeps
       the older sequence, so a later fence releases early.
     - serious
     - The context is reserved in S4, and the entry's sequence is written exactly when the packet
       goes to the low-latency queue.
     - Slice ``test=timer`` exhausts the contexts and checks the entry's sequence, and slice
       ``test=fence`` checks the sequence rule for every verdict kind.
   * - S4
     - A record more than half the sequence space old reads as a future sequence, so the fence
       waits for its timer.
     - serious
     - A sanctioned descriptor whose entry's sequence is 2^15 or more behind is redirected at once
       and counted in ``STALE_REDIRECTS``.
     - Slice ``test=fence``: a sequence 2^15 - 1 ahead is held, one 2^15 ahead is redirected at once
       and counted.
   * - S5
     - After ``rst_reg_n`` alone, the core finishes an old access and acknowledges a new request
       that it never performed.
     - serious
     - The core's busy level returns through a synchronizer that resets to busy, and the register
       side starts no handshake until it reads idle.
     - Top ``test=reg_reset``: a slice read held in the core while ``rst_reg_n`` pulses, then a new
       access checked for its own result.
   * - S6
     - An asynchronously asserted reset drives synchronous resets without a timed path, so part of
       the output skid can reset one cycle before the rest.
     - serious
     - Both edges of each reset pass two further flip-flops in its domain, and every synchronous
       reset comes from a copy of the last one.
     - Synchronizer structure in sign-off crossings. Top ``test=core_reset`` checks where the reset
       arrives.

Further findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - F1
     - A microflow sanctioned again after its fence has freed records the same sequence, whose
       packet has usually left. The new fence waits for the next dequeue event of the service flow,
       or for the hold timer when the service flow sends nothing else. With the microflow still
       sending, its list fills the buffer to the reserve and, with row S1, stops the engine for the
       hold timer.
     - serious
     - First rated minor and left. Now fixed by row E1: a fence marks the entry's sequence stale,
       so the next sanction is redirected at once.
     - Slice ``test=timer``, top ``test=passed_event``.
   * - F2
     - The plan gives the slice no salt port, so one salt cannot be set for the engine.
     - minor
     - Each slice has its own ``SALT`` register, written through the top.
     - Slice ``test=registers``.
   * - F3
     - Drained contexts released lowest index first: one microflow that sends at the slice's full
       rate keeps a list entry ready at every release slot, and a second drained context is never
       served.
     - serious
     - Drained contexts are served round robin from the one after the last served.
     - Slice pipeline model check (starvation bound). Slice ``test=starvation``.
   * - F4
     - A drained context with one held descriptor, another microflow issuing every four cycles and
       the output FIFO popped every four cycles: issue takes every free output place and the release
       never goes.
     - serious
     - A release and a descriptor are decided in the same cycle from the same count, and the release
       takes its place first. A stricter rule that kept a further place free for any waiting release
       was tried and cost the slice 40 descriptors per 1,000 cycles.
     - Slice pipeline model check. Slice ``test=places``.
   * - F5
     - ``HOLD_LIMIT`` shorter than a low-latency queue wait releases a microflow's held packets ahead
       of its queued one. A service flow that numbers 2^15 packets while one is queued makes an old
       record read as stale. A dequeue event for a classic dequeue drains another microflow early.
     - minor
     - No change in the design. The three conditions on the traffic are stated in the
       specification.
     - Fence message model check, which fails with each condition removed.

Fence change review
-------------------

A context could be reserved after the dequeue event of its recorded packet had been sent, either
because the event came before the sanction or because a second sanction after a freed fence
recorded the same sequence again. It then waited for its hold timer, and its list stopped the
engine as in rows S1 and F1. A drained context with an empty list also never freed while another
service flow's descriptors looked up its set in every issue slot. The changed plan (Redirect
fence, steps 2 and 6 and the paragraphs after step 7, and the flow-table rows) was reviewed
against the requirements by working concrete cases through it, and the message model was run
on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - A fence that inverts bit 15 of the entry's old sequence closes its stale window 2^15 numbers
       after that sequence. A microflow that stays sanctioned reaches it, opens a fence that records
       its own held packet, and waits for its timer. A descriptor held by a fence left the mark
       behind in the same way, which the message model found.
     - serious
     - A sanction that opens a fence or is redirected as stale, and every held low-latency
       descriptor, write the descriptor's own sequence with bit 15 inverted, so the mark moves with
       the microflow. Replaced by the mark bit of row C7, which does not wrap.
     - Fence message model check. Slice ``test=fence`` (held mark) and top ``test=passed_event``.
   * - E2
     - The kept event was dropped by any descriptor of its service flow, including a classic one
       whose sequence field is not defined, and the interface did not say whether an event dropped
       in the cycle of a reservation still counts.
     - minor
     - Only a low-latency descriptor drops it, and the drop takes effect from the next cycle.
       Replaced: the kept event is gone (section In-flight count review).
     - Fence message model check.
   * - E3
     - The sentence "the entry's sequence is written only when the packet goes to the low-latency
       queue" became false with the mark.
     - minor
     - Reworded: the entry takes the descriptor's sequence as it is only then.
     - None needed.
   * - E4
     - The kept event adds 28 flip-flops, so the scan chain lengths of the Test section no longer
       hold.
     - minor
     - The chain lengths are measured again on each new build and restated. The kept event's
       flip-flops are gone, and the count's are in the chains.
     - Scan chain check in CI.
   * - E5
     - The model section did not say which model carries the mark, the kept event and the new free
       rule.
     - minor
     - The model section names them.
     - Both model checks.
   * - E6
     - A context reserved after another service flow's event has followed its own service flow's
       event still waits for a later event or its timer, because the slice keeps one event. Keeping
       the latest event of each of the slice's 512 service flows would take 512 words of 16 bits,
       which the frozen outline cannot hold.
     - minor
     - Replaced: the kept event is gone, and the count of low-latency verdicts in flight drains
       such a context once the slice has nothing in flight. The case itself stays open as row C1.
     - Top ``test=passed_event``.
   * - E7
     - A drained context with an empty list never freed while another service flow's descriptors,
       looking up the same set in every issue slot, counted as its holds in flight from S3 whether
       they hit its way or not.
     - serious
     - Only a hit on the context's way counts from S3, so the context frees in the cycle after its
       last release.
     - Slice pipeline model check. Slice ``test=busy_set``.

In-flight count review
----------------------

A context reserved after its recorded packet's event still waited for its timer when another
service flow's event had come in between, because the slice kept one event, and that kept event
could belong to an earlier numbering of its service flow and drain a context whose recorded packet
was still queued. A mark written by stale redirects also read as a recorded sequence once its
service flow had numbered far enough on or afresh. The change (Redirect fence step 2, the
paragraphs after step 7 and the first and third conditions, the flow-table rows and the entry
format) drops the kept event, compares the event of the reservation cycle with the new context,
adds the count of low-latency verdicts in flight with its two epochs, and gives the entry a mark
bit. It was reviewed twice against the requirements by working concrete cases through it at the
slice's ports in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - C1
     - The count reaches zero only when the slice has no low-latency packet in flight. With another
       service flow's packets each held 3,000 cycles in the queue manager, a context reserved 49
       cycles after its recorded packet's event waited for its timer, and with 160 descriptors of
       the microflow held the slice took nothing for 3,007 cycles, until those packets had left.
     - serious
     - Left. Knowing the latest event of each of the slice's 512 service flows takes 8,192 bits. The
       slice's five SRAMs are full, the requirements fix the engine at 22 SRAMs, and in flip-flops
       the table would take the slice past its cell limit and its utilization target. A stop now
       ends when the slice's packets in flight have left, instead of at the hold timer, except
       after a reset, when the count drains nothing for a while (row D3).
     - None at the ports. Top ``test=passed_event`` (case c, another service flow's packet passed
       and dequeued between the event and the sanction) covers the report's input.
   * - C2
     - One lost event held the count above zero until the slice sent nothing to the low-latency
       queue for twice ``HOLD_LIMIT``, which never happens under steady traffic. The count in two
       epochs that replaced that rule does no better: an event carries no epoch, so newer packets'
       events take the place of the lost one in the older part, and that place moves on into the
       newer part at each epoch end.
     - serious
     - Left. A lost event is dropped at the end of the first epoch in which the slice sends no
       verdict to the low-latency queue, as the specification states. Dropping it under traffic
       needs an epoch in the verdict and the event, which the queue-manager ports do not carry.
     - None at the ports.
   * - C3
     - The rule that cleared the count after twice ``HOLD_LIMIT`` without a verdict dropped
       verdicts that had waited 2,540 cycles at the top for ``qm_verdict_ready``, and a later event
       then took the count to zero early.
     - serious
     - That rule is gone. The first condition on the traffic now bounds the time from the verdict
       in S5 to its event, waits at the top included, which the hold timer needed too, because a
       context's timer starts after its recorded packet's verdict has left S5.
     - Fence message model check.
   * - C4
     - After a core reset alone, the queue manager's events of verdicts taken before it brought
       the new count to zero, and a fence opened after the reset released its held descriptors
       about 15 cycles after the first such event while its recorded packet was still queued.
     - serious
     - The older part of the count starts saturated at every reset, so no event is taken from the
       count and no context drains on it until the first epoch ends. The first traffic condition,
       which must hold across the reset, brings every such event in by then, and a write of
       ``HOLD_LIMIT`` restarts the epoch (row D2). The count then stands above the packets in
       flight by the first epoch's events until an epoch passes without a low-latency verdict
       (row D3).
     - Top ``test=core_reset,then=reset_events``, first round. Fence message model check (one
       core reset) and its broken copy with a count cleared by the reset.
   * - C5
     - With events lost, a count of 21 bits wraps after 2^21 verdicts and drains every context.
     - serious
     - Each part saturates and then takes neither verdicts nor events until it is dropped. The
       parts are 16 bits wide, so that the slice's starting utilization stays within its target.
     - None in the bench (2^16 verdicts without their events take over 130,000 cycles).
   * - C6
     - Row E6, the README and the ``qm_dequeue_valid`` row still described the kept event, and the
       change of the entry format had no row.
     - minor
     - Restated, and row C8 added.
     - None needed.
   * - C7
     - Stale redirects from 0x8006 to 0xC004 left the mark 0x4004. When the microflow numbered on
       from 0x8005, the mark read as a recorded sequence and a fence waited for an event that no
       packet would send.
     - serious
     - The entry has a mark bit. A stale sanction, a new fence and a hold set it, a packet sent to
       the low-latency queue clears it, and a marked entry is stale whatever its sequence. A
       recorded sequence of a sent packet can still wrap or meet a fresh numbering, and its fence
       then waits for an event of its service flow or for the count.
     - Slice ``test=busy_set,then=stale_mark``.
   * - C9
     - A service flow that numbered afresh from 0, with its packet 0 still queued, had a context on
       0 start drained on the kept event of its earlier numbering, and released 21 cycles after
       the sanction.
     - serious
     - The kept event is gone. A context starts drained only on the event of its reservation cycle
       or on a count of zero, and the count cannot reach zero while packet 0 is queued.
     - Top ``test=passed_event,then=renumber``.
   * - C8
     - The mark bit takes a bit of the tag, so two microflows of one set share a tag twice as
       often: one compare in 16,384 against a valid way instead of one in 32,768.
     - minor
     - Accepted. A shared entry merges the two microflows' scores, as it did before at half the
       rate.
     - None needed.

Count after reset review
------------------------

The change that starts the older part of the count saturated at every reset (Redirect fence, the
paragraphs after step 7, and the ``qm_dequeue_valid`` row) was read against the requirements, and
cases were worked through it at the slice's and the top's ports in simulation, with the queue
manager keeping its queues through a core reset. Row D2 added the restart of the epoch at a write of
``HOLD_LIMIT``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - D1
     - Both benches failed with the change. Top ``test=passed_event,then=renumber`` and slice
       ``test=busy_set,then=stale_mark`` waited for their timers, because every run starts from a
       reset and the count drains nothing in the first epoch. The reference model still cleared
       the count at a reset, and the bench's queue manager emptied its queues at a core reset.
     - serious
     - The runs that test drains by the count (top ``test=passed_event``, slice ``test=reserve`` and
       ``test=busy_set,then=stale_mark``) end the first epoch early before their traffic, as the
       specification describes for a reset of the whole pipe. The model starts the count
       saturated, and the bench's queue manager can keep its queues through a core reset.
     - Both benches.
   * - D2
     - Before a core reset the system ran ``PRESCALE`` 9,000 and ``HOLD_LIMIT`` 10, so events came
       within 81,000 cycles. Both were written back 12,000 cycles after the reset, and the lowered
       limit ended the first epoch at the next time unit of 900 cycles. The events of verdicts
       taken before the reset came 30,000 cycles after it, and a fence's held descriptors left 13,
       15 and 17 cycles after the first of them while its recorded packet was queued. A raised
       ``PRESCALE`` followed by a lowered ``HOLD_LIMIT`` cut an epoch short in the same way without
       a reset.
     - serious
     - Each write of ``HOLD_LIMIT`` restarts the epoch, so an epoch lasts at least the written
       number of units after the last write. The first traffic condition must hold at every
       moment, so the write that lengthens the limit in cycles goes first.
     - Top ``test=core_reset,then=reset_events``, second round (the settings written back after
       the reset). Slice ``test=busy_set,then=stale_mark`` (a lost event's place dropped
       ``HOLD_LIMIT`` units after a write, not at the end of the epoch before it).
   * - D3
     - After a reset, row C1's case with 160 descriptors of the microflow held stopped the engine
       until the hold timer: ``in_ready`` was low for 10,191 cycles after power-on and 10,190 after
       a core reset at ``PRESCALE`` 100 and ``HOLD_LIMIT`` 100, and still 9,690 three epochs after
       a core reset under steady low-latency traffic, where the RTL before the change never
       stopped. With 65,535 or more low-latency verdicts of one slice in an epoch both parts stay
       saturated.
     - serious
     - Left. An event carries no epoch, so the places of the first epoch's events move on as a
       lost event's do (row C2), and no count can tell them apart. The specification states how
       long a context waits then, and after a reset of the whole pipe you end the first epoch
       early before traffic, which the benches do.
     - None at the ports beyond the bench runs above.
   * - D4
     - Row C4 still left the fault to the system, against the new ``qm_dequeue_valid`` row. The
       README's weaknesses, the model section and the sentence naming what saturates a part of the
       count were unchanged, and the change had no review rows.
     - minor
     - Restated.
     - None needed.
   * - D5
     - The rule stood in four places, and the integration notes bounded the wait by the first
       ``HOLD_LIMIT`` time units, which a write shortens and the surplus of row D3 lengthens. The
       early end did not say that traffic waits for the final limit, although every timer expires
       at every time unit while the limit is 1. Timer drains after a reset count as if an event
       were lost.
     - minor
     - The rule stands once, in the specification's Redirect fence section, and the other
       documents point to it. The early end sends the first descriptor only after the final limit
       is written, and the timer drains after a reset are stated.
     - None needed.

Clock trunk review
------------------

The trunk placement and pre-route (run record Trunk build trial, section Redesign) was read
against the specification's clock sections before its first trial, hunting faults in skew, hold,
insertion, routing and IR drop at both levels and corners. Each row gives the case, the fix that
went into the scripts before the trial, or the reason for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - T1
     - Trunk wire written in the clock tree stage keeps its nets out of the global route, which then
       gives them no guides. The top's guide step stops on a trunk net without guides before the
       detailed route, and a net whose wire is taken off there cannot be routed.
     - serious
     - The clock tree stage keeps each plan as a property on its net, and the wire is written ahead
       of the detailed route, after the global route has routed every net.
     - Slice trials A to C: the plans were written ahead of the detailed route after a global
       route of every net, with no overflow.
   * - T2
     - The global route stage times a pre-routed trunk net with no parasitics, so its hold and
       setup repairs work against clock arrivals that lack the trunk's wire delay.
     - serious
     - As T1: the trunk nets are globally routed on the clock layers like any clock net, and the
       timing ECO works on the extracted wire.
     - Not covered: no trial reached the ECO (run record Trunk build trial).
   * - T3
     - The SRAM lines' cells and the top's delays between the clock port and the roots stand off the
       row grid until the legalizer runs. The search stepped whole rows from the cell's own y, found
       no site, and the cell was then fixed where it stood, overlapping its neighbours.
     - serious
     - The search starts from the nearest row and site. A cell that finds no site keeps its status
       and is legalized with the rest.
     - Slice trials A to C and top trial C: every trunk cell found a site, none off the grid.
   * - T4
     - The line-end keep-out of M4 to M7 reaches 0.25 nm past the side spacing, so a stack's pad on
       the next track near another net's line end breaks it. The cells' own M2 (the clock gates'
       CLK pin and obstruction) was not in the index, and a stack's M2 could reach past its cell
       towards a neighbour's M2.
     - serious
     - One nanometre more side spacing on M4 to M7, the trunk cells' own M2 indexed at each site,
       and a stack's M2 held over its own cell.
     - Not covered: no trial reached sign-off.
   * - T5
     - The top's H-tree buffers, fixed by the hookup, could never keep their mirrored sites, because
       their own boxes counted as taken.
     - moderate
     - The trunk cells' own boxes are left out of the taken places, and each cell tries its own
       site first.
     - Not covered: top trial C stopped before timing.
   * - T6
     - Every trunk net was marked dont_touch, the nets left to the router among them, so a router
       retry on such a net in the timing ECO stopped the ECO.
     - minor
     - Only the planned nets and their cells are marked.
     - Not covered: no trial reached the ECO.
   * - T7
     - Past the cap on tree searches, a cell took its next site and left every net it completed,
       including one whose tree had been found.
     - minor
     - Only the nets whose search failed are left.
     - Slice trials B and C, clock tree stage log.
   * - T8
     - The stacks of a net that is later left stay in the index and crowd the nets placed after it.
     - minor
     - None in this trial. The count of nets left measures it.
     - Slice trial C left 22 nets, top trial C 32.
   * - T9
     - The balances (the SRAM lines' 12 ps rebuild, the top's gate balance and port delays) are set
       before the trunk cells move by up to 1.6 um.
     - minor
     - None before the trial. The trial reports skew, insertion and the slice pins' spread after
       the ECO at both corners.
     - Not covered: no trial reached timing on extracted wire.
   * - T10
     - IR drop at the top: no supply shape changes, and the clock power rises little.
     - none
     - None needed.
     - Not covered: needs a routed top.
   * - T11
     - Found in the trials: the detailed router stopped on DRT-1231 at a BUFx12f output whose input
       and output nets were both pre-routed, while ``pin_access`` on the same database found an
       access point on every pin.
     - serious
     - Fixed in the second round. The cause: a worker that holds a pre-routed cut on a pin and none
       of its access points stops, and the stack had started on a shape where that cell's class
       has no access point. Stacks now start on the tracks of M1 and M2 where a pin has points
       there, and the pre-route plans again each net whose first cut is neither on an M1 track nor
       in the gcell of the pin's preferred access point.
     - Slice trials A to C (fault); slice C2 and D (detailed route to 0 violations, no DRT-1231).
   * - T12
     - Found in the trials: the trunk cells marked dont_touch bar the global route stage's repairs
       from their data pins, and ``repair_design`` stopped on a clock gate's SE net (RSZ-3006).
     - serious
     - Fixed in the second round: only the planned trunk nets are dont_touch, the cells stay FIRM,
       and the timing ECO leaves every cell on a dont_touch net alone.
     - Top trial C (fault); top trial D (global route stage passed, overflow 0).
   * - T13
     - Found in the trials: sign-off's rule check found the line-end keep-out broken between two
       pre-routed nets, on M4 where their pads on one track ended 50 nm apart and on M5 at the top,
       which the spacing model, with a pitch at line ends, let pass.
     - serious
     - Fixed: line ends on M4 to M7 keep two pitches. Slice trial C3 passed sign-off's routing check
       with it, and so did slice trial F and top trial F, from the clock tree stage.
     - Slice trial C2 (3 M4 markers in sign-off's routing check); top trial D (4 on M5); slice F
       and top F (none).
   * - T14
     - Found in the trials: stacks started on points of a pin's bars along M2 put their cut's M1 pad
       within 18 nm of the clock gate's own M1 shapes, which sign-off's routing check found (101
       markers on 72 gate output nets) and the detailed router did not judge in the fixed wire.
     - serious
     - Fixed (slice trial C3 passed sign-off's routing check with it, and slice trials E and F from
       the clock tree stage found none of these markers): the model keeps only points whose pad keeps M1's
       side and corner spacing to the cell's other shapes, and the pre-route's check takes a first
       cut on a cell's pin only there or at the preferred access point (on trial D's global-routed
       database it flags all 72 nets).
     - Slice trial D; top trial D (2 markers at one gate); slice trials E and F (none).
   * - T15
     - Found in the trials: the maze's estimate was the distance to the box round the tree built so
       far, zero anywhere inside it, so the search on a large net flooded the box. The four input
       FIFO roots and the pipeline's 16-pin roots stopped at the step cap in every trial up to E
       and were left to the router.
     - serious
     - Fixed: the pins join nearest first, each search heads for the tree's nearest node, and the
       estimate counts a tenth over. The FIFO root and the pipeline's s1 root that failed on slice
       D's global-routed database found trees in 1.1 and 1.2 s.
     - Slice trial F and top trial F (every large root planned at the clock tree stage; trunk
       placement 422 s against 940 s in slice E).
   * - T16
     - Found in the trials: a maze path that changed layer twice within two pitches failed the
       tree's own cut check ("cuts of one net too close"), which left the net: 2 nets in slice E, 6
       in top E.
     - moderate
     - Fixed: the search refuses a cut within two pitches of one on its own path.
     - Slice trial F and top trial F (no net left for that cause).
   * - T17
     - Found in the trials: the slice's clock port stands on an M6 track between the reserved
       feed-through track and a signal port, with ports on every M6 track beside it, so no stack
       from it finds M6 free and its net is left to the router in every trial (7.42 um off the
       trunk layers in slice F).
     - serious
     - Fixed in the trial (``QPS_TRUNK_BUILD``): the clock takes the M6 track nearest the band's
       centre whose two neighbours are signal tracks, both kept free of pins. The clock port's net
       was planned at the clock tree stage and pre-routed as fixed wire.
     - Slice trials A to G (fault); slice trial I and top trial I (the top built on that slice).
   * - T18
     - Found in the trials: each of the 128 ``hold_buffer`` clock gates drives one BUFx24 that drives
       two buffers, a side-by-side cascade that the redesign's first rule bars. The gate is placed
       last, among M6 tracks taken by the reserved feed-through tracks, the supply slots and the
       other gates' trees, and 16 to 17 of these nets are left to the router in every trial (of
       slice F's 22 nets left, 17).
     - serious
     - Fixed in the trial: a gate whose tree reaches at most 8 registers through buffers alone
       drives them itself, its tree's buffers go, and their delay is made where the gate is tapped,
       on a leaf net directly or behind one delay cell (``clock_gate_taps.tcl``); 121 of the 128
       gates, 484 buffers removed, 151 trunk nets left in the slice of 384. The registers' mean
       arrival moved against the tree builder's by -7.3 to +16.8 ps slow and -9.9 to +0.8 ps fast
       (slice I); the HB delay cells are relatively faster at the fast corner than the buffers
       they replace (median -4.9 ps).
     - Slice trials E, F and G (fault); slice trials H, I and J.
   * - T19
     - Found in the trials: a net that the pre-route flags (a first cut off the access points) is
       planned again whole, with its cells' neighbours legalized, and loses stacks that had passed:
       slice F's three FIFO roots and a pipeline root, planned at the clock tree stage, were lost
       there and carry 30.16 um of its 60.20 um.
     - serious
     - Partly fixed: a net planned again keeps its stacks that pass the access check. On slice F's
       global-routed database, in a session of its own, 363 nets were pre-routed against 362; no
       trial has run it.
     - Slice trial F (fault); slice trial I (4 of the 5 nets planned again kept a plan, 150 of 151
       pre-routed).
   * - T20
     - Found in the trials: two trunk cells of sibling trees placed side by side put one's input
       beside the other's output; planned again in the pre-route, the stack on the input met the
       access pad of the neighbour's output on M2, and the net (an input FIFO root) was left to
       the router with 19.50 um off M5-M6, the only trunk wire off the layers in slice I.
     - serious
     - Open. A free site on each side of every placed trunk cell (slice J) did not clear it: the
       same net met the same pad. The clock tree stage's plan of that stack passed, so the stage
       and the pre-route judge the neighbour's output pad differently. In slice J the router
       routed the net on M5-M6 alone (0.00 um off the layers), which the design cannot count on.
     - Slice trial I (fault); slice trial J (fault in the pre-route, no wire off the layers).
   * - T21
     - Found in the trials: an ICGx1 that drives its 7 registers itself gave a clock slew of up to
       67.1 ps at the typical corner on 91 register pins, against sign-off's limit of 60 ps.
     - serious
     - Fixed in the trial: a gate that drives its registers itself takes ICGx2 of its flavour
       (clock slew 36.2 ps at most). Its taps then missed the tree builder's arrivals by up to
       +41.3 ps slow for a few gates, and the slice's skew rose to 72.7 ps.
     - Slice trial I (sign-off's clock check failed); slice trial J (passed).

Tavistock-QPS specification
===========================

Tavistock-QPS is the downstream queue-protection engine of one MAC pipe of a CMTS MAC chip.
It sits between the classifier and the queue manager. For every descriptor it decides whether the
packet stays in its service flow's low-latency queue or is redirected to the classic queue, following
DOCSIS queue protection ("The DOCSIS Queue Protection Algorithm to Preserve Low Latency", RFC 9957,
is the background for the scoring).

The engine takes one 128-bit descriptor per cycle, looks up the service flow's protection settings
and hands the descriptor to one of four identical slices. Each slice tracks 1,024 microflows in a
4-way flow table, scores them, and sanctions a microflow whose score and queue delay are both too
high. A sanctioned microflow is fenced: its later descriptors are held in the slice until dequeue
events from the queue manager show that its earlier low-latency packets have left, and only then
are they released to the classic queue, in order. The top merges the slices' verdicts to the queue
manager and counts sanctions and collisions per service flow.

The design is built for ASAP7 at 900 MHz. The slice ``qps_slice`` is hardened once and placed four
times under the top ``qps_top``. Ports and registers are in the interface description
(Tavistock-QPS interface).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 1.111 ns (900 MHz) in ``func``, 10 ns in ``shift``
     - everything but the register side of the register port
   * - ``clk_reg``
     - 10 ns (100 MHz), asynchronous to ``clk_core``
     - register port

Two modes are timed. In ``func`` both ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` 1 and
``scan_en`` 0 the design works as in ``func``, except that the reset ports act directly. In ``shift`` both are 1
and both clocks run at 10 ns. Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous one.

Only the register port crosses between ``clk_core`` and ``clk_reg``, and the ``func`` constraints
name each crossing on its own. The request, acknowledge and busy levels are bounded into the first
stage of their synchronizers, and the held write flag, address, write data and read data into their
capture registers. Each bound runs from the launching registers to the capturing D pins, is 1,111 ps
without clock latency and has no hold check. Every other path between the two clocks keeps its
ordinary setup and hold checks against the nearest clock edges that the timer finds, so a path that
bypasses a synchronizer is timed as a normal path instead of being hidden by an exception. The only
path between the clocks without an exception is that of scan chain 3, from its lockup latch into the
SI pin of the first ``clk_core`` flip-flop, which ``scan_en`` keeps unread in ``func``. In ``shift``
the clocks are timed together and only the hold of the same crossings is skipped, because no shift
cycle reads their D pins. You can list the paths between the clocks with
``scripts/check_crossings.sh design``, and ``scripts/check_crossings.sh cases`` shows the check
failing on the bad inputs in ``tests/cases/crossings``.

Each reset (``rst_core_n``, ``rst_reg_n``, active low) is asserted asynchronously into a two-flop
synchronizer in its own domain and passes two further plain flip-flops before it drives any
synchronous reset. Assertion therefore reaches every flip-flop on one timed edge, and a reset that
falls just before a clock edge cannot leave part of a state machine reset and part not. In
``test_mode`` the synchronized reset is replaced by the port, so that a tester controls it.

Each unit of the core takes its reset from its own copy of the synchronizer's last flip-flop, so
assertion reaches the core's flip-flops at the fourth ``clk_core`` edge after ``rst_core_n`` falls,
and release at the fifth or sixth edge after it rises. The core then initializes for 2,048 cycles: every configuration word is cleared (protection off), every counter word is zeroed
and every flow-table entry is written 0 (invalid). ``in_ready`` stays low until initialization ends.
It first rises at the 2,049th ``clk_core`` edge after the release, which is the 2,054th or 2,055th
edge after ``rst_core_n`` rises, or the 2,050th in ``test_mode``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - All core state is cleared and initialization runs again. Descriptors, verdicts, held
       descriptors and counter events in flight are lost. ``in_ready`` and ``qm_verdict_valid`` fall
       at the fourth core edge after ``rst_core_n`` falls and stay low until initialization ends, and dequeue events are
       dropped until then. The queue manager can keep its low-latency queues, so dequeue events of
       verdicts taken before the reset can still arrive after it, and the count of section Redirect
       fence takes no event until its first epoch ends. A register request that is still high when initialization ends is then carried out
       and acknowledged. The staging register of ``CONFIG_A`` is cleared too, so a ``CONFIG_B``
       write carried out this way commits aging rate 0 and critical score 0. Write both halves
       again after a core reset.
   * - ``rst_reg_n`` alone
     - The register side of the handshake returns to idle and ``reg_acknowledge`` goes low. An
       access that the core has already taken finishes there and its result is discarded. The
       register side takes no new request until the core reports idle through a synchronizer that
       resets to busy, so a new access can never receive an old access's acknowledge.

Data formats
------------

Fields are listed most significant first.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
   * - Descriptor, 128 bits
     - reserved 18, flow digest 32, low-latency sequence 16, queue delay 16, buffer pointer 20,
       length 14, service flow 11, low-latency flag 1
   * - Verdict, 64 bits
     - buffer pointer 20, length 14, service flow 11, low-latency sequence 16, queue 1, cause 2
   * - Configuration word, 39 bits
     - protection enable 1, latency threshold 10, aging rate 12, critical score 16
   * - Flow-table entry, 64 bits
     - valid 1, tag 14, mark 1, score 16, last-update time 16, last low-latency sequence 16
   * - Counter word, 256 bits
     - eight service flows, each a 16-bit collision count (upper) and a 16-bit sanction count
       (lower), service flow ``8*word + lane`` in lane ``lane``, lane 0 least significant
   * - Hold-buffer entry, 64 bits
     - 3 unused, buffer pointer 20, length 14, service flow 11, low-latency sequence 16

The reserved descriptor bits are not read. The verdict's queue bit is 0 for the low-latency queue and
1 for the classic queue. Its cause is 0 passed, 1 sanctioned, 2 released from a fence and 3 not
protected.

Time and arithmetic
-------------------

The timebase ``TIME`` is 16 bits wide and advances once every ``PRESCALE`` core cycles (reset value
900, so one unit is 1 us; 0 acts as 1). ``TIME`` and the prescaler are held at 0 during reset and
initialization. In the cycle in which ``in_ready`` first rises, ``TIME`` is 0 and the prescaler
starts. A write to ``PRESCALE`` takes effect from the next increment. Each descriptor is stamped with
``TIME`` of the cycle in which it is accepted, and the stamp is its time in the slice. The aging sweep
uses the current time.

All of the following are exact integer operations.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - elapsed
     - (now - last-update time) mod 2^16
   * - decay
     - elapsed x aging rate, 28 bits, not scaled
   * - decayed score
     - max(0, score - decay)
   * - charge
     - (length x queue delay) >> 10, saturated to 65,535
   * - new score
     - min(65,535, decayed score + charge)
   * - sanction
     - new score > critical score, and queue delay > latency threshold
   * - at or after
     - sequence a is at or after b when (a - b) mod 2^16 < 2^15

Queue delay and latency threshold share one unit, and the threshold is compared zero-extended.

A descriptor is scored when its low-latency flag is 1 and its service flow's protection enable is
1. Every other descriptor is unscored.

Slice
-----

Hash
~~~~

The slice hashes the service flow and the digest with its own salt (register ``SALT``) into an 8-bit
set index and a 14-bit tag::

   m   = digest ^ salt ^ {sf[10:0], sf[10:0], sf[10:1]}
   set = m[7:0] ^ m[31:24]
   tag = m[21:8] ^ {4'b0, m[31:22]}

Changing ``SALT`` while entries are valid leaves them under their old set and tag. Write it only
while no traffic runs, or accept that the old entries age out.

Flow table
~~~~~~~~~~

Each of the 256 sets has four ways, one per 256x64 SRAM bank. Every descriptor looks up its set.
A way hits when it is valid and its tag equals the descriptor's. A way is fenced while a busy fence
context holds its set and way. A descriptor sees the fenced ways of its lookup in S2, so a fence
that frees after that lookup still keeps its way out of the descriptor's victim choice.

A scored descriptor is handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Entry
   * - hit on a fenced way
     - held in that context's list
     - score and time unchanged, mark set, sequence = descriptor's
   * - hit, no sanction
     - low latency, passed
     - new score, time = stamp, mark clear, sequence = descriptor's
   * - hit, sanction, entry marked or (descriptor sequence - entry sequence) mod 2^16 >= 2^15
     - classic, sanctioned, at once
     - new score, time = stamp, mark set, sequence = descriptor's
   * - hit, sanction, a context free
     - held as the first descriptor of a new context
     - new score, time = stamp, mark set, sequence = descriptor's
   * - hit, sanction, no context free
     - low latency, sanctioned
     - new score, time = stamp, mark clear, sequence = descriptor's
   * - miss, a way that is not fenced
     - low latency, passed
     - new entry: score = charge, time = stamp, mark clear, sequence = descriptor's
   * - miss, all four ways fenced
     - low latency, passed (untracked)
     - none written

A miss is never sanctioned. The first packet of a microflow has no history in the table, so a
sanction on it could not know whether the microflow still has packets in the low-latency queue. The
descriptor therefore goes to the low-latency queue and its sequence is recorded, so that a later
fence has a packet to wait for.

The mark is clear only when the entry's sequence is that of a packet sent to the low-latency
queue. A marked entry, or a sequence half the sequence space or more behind the descriptor's, means
that the microflow has no packet left in the low-latency queue that a fence would wait for, so a
sanctioned descriptor in that case is redirected at once instead of waiting for a dequeue event that
will not come.

A sanction that opens a fence or is redirected as stale, and every low-latency descriptor held by a
fence, sets the mark. When the fence frees, a dequeue event, the count of low-latency verdicts in
flight or the timer has shown that the recorded packet left, so every later sanction of the
microflow finds the entry marked and is redirected at once. The next low-latency packet of the
microflow that is sent clears the mark. A ``TABLE`` read shows the mark. A sweep leaves the mark
and the sequence as they are.

A miss takes the lowest invalid way first, then the way with the least decayed score (the lowest
way on a tie), and never a fenced way. All four decayed scores use the incoming descriptor's aging
rate, because an entry does not record its service flow, so ways of service flows with other rates
are compared approximately. A miss is a collision when its victim was valid with a decayed score above
zero, or when every way was fenced.

An unscored descriptor that hits a fenced way is held like any other, so that no packet of a fenced
microflow overtakes the held ones. Otherwise it receives verdict queue = not(low-latency flag) with
cause not protected. When it goes to the low-latency queue and hits a way that is not fenced, the
entry's sequence is set to the descriptor's. An unscored descriptor never allocates an entry and is
never counted as a collision.

Every sanction and every collision of a descriptor raises one counter event for its service flow.

Aging sweep
~~~~~~~~~~~

The sweep keeps elapsed times from wrapping. Every 16 time units it visits one entry, so that all
1,024 entries are visited within 16,384 units (16.4 ms at 1 us). Entry index i is set i[9:2] and way
i[1:0]. The first step after reset visits entry 0 when ``TIME`` reaches 16, and each later step the
next entry. When the visited entry is valid and (now - last-update time) mod 2^16 >= 2^15, the sweep sets
the time to now - 2^15 and leaves the score alone. Any aging rate of 2 or more has by then decayed
the largest score to zero, so the next hit computes the exact score, and no elapsed time exceeds
2^15 + 16,384.

Pipeline
~~~~~~~~

The slice accepts one operation per two cycles. An operation is a descriptor, a sweep step or a
table read. Operations enter S1 on even cycles, so every bank is read at the end of an even cycle and
written at the end of an odd one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input FIFO of four descriptors, waiting for the even phase
   * - S1
     - hash, read of all four banks, charge
   * - S2
     - bank data registered, fence lookup of the set
   * - S3
     - overlay of the operation two ahead when it wrote the same set, tag compare, decay products
   * - S4
     - decayed scores, hit or victim, new score, sanction, context reserved, bank write
   * - S5
     - hold-buffer write, counter event
   * - S6
     - verdict register into the output FIFO of four verdicts

The same-flow loop is two cycles. The S4 result feeds the S3 overlay of the operation two cycles
behind, which is the only operation that reads the set before the write lands. A context reserved in
S4 is forwarded to the fenced-way mask of that same following operation. A sweep step has priority
over a table read, and a table read over a descriptor, so that traffic cannot starve the register
port.

A descriptor is issued only when its verdict has a place in the output FIFO, counting verdicts and
releases already in flight, so the pipeline never stops once an operation is issued. A release and a
descriptor are decided in the same cycle from the same count, which includes the verdict leaving in
that cycle, and the release takes its place first, so that issue cannot take every place that
releases need. The top returns a credit for every verdict it
takes from the slice. Sweep steps and table reads make no verdict and need no place.

Redirect fence
~~~~~~~~~~~~~~

Each slice has ``FENCE_CONTEXTS`` contexts, 8 as section Fence contexts derives. A context holds
the service flow, the fenced entry's set and way, the recorded sequence (the entry's sequence at the
sanction), a hold timer, the head and tail of a list in the 128-entry hold buffer, and a record of
its holds that are still between lookup and the buffer write. The next pointers and the free list are flip-flops.

1. A sanction with a free context allocates it in S4. The sanctioned descriptor and every later
   descriptor of the microflow are written to the list instead of being sent.
2. Each dequeue event is compared with every busy context in one cycle. A context drains when the
   event's service flow equals its own and the event's sequence is at or after the recorded one.
   The event of the cycle in which a context is reserved in S4 is compared with the new context
   too, which then starts drained. The slice also counts its low-latency verdicts in flight, and
   in each cycle that starts with that count at zero every busy context drains and a context
   reserved in S4 starts drained.
3. A drained context releases its list in order, as classic verdicts with cause released, one per
   two cycles in all (the buffer is read at the end of odd cycles). Drained contexts are served
   round robin, starting after the one served last, so a microflow that keeps sending cannot
   starve another drained context. Descriptors that arrive meanwhile join the tail.
4. A context whose hold timer reaches ``HOLD_LIMIT`` time units drains as in step 2, sets the sticky
   ``TIMER`` bit and increments ``TIMER_DRAINS``. A timer already at or above a lowered
   ``HOLD_LIMIT`` drains its context at the next time unit. The timer counts time-unit increments
   from the allocation, so the drain comes between ``HOLD_LIMIT`` - 1 and ``HOLD_LIMIT`` units after the
   sanction. This recovers from a lost dequeue event. A context that an event or the count of
   step 2 drains in the cycle of its expiry is not counted.
5. A sanction with no free context is not redirected and increments ``UNFENCED_SANCTIONS``.
6. A context frees only when it is drained, its list is empty and none of its holds is still in
   flight. A hold is in flight from a hit on the context's way in S3 until its buffer write in S5,
   and a lookup of the context's set in S2 also keeps the context, because the fenced-way mask is
   registered at the end of that cycle. A drained context therefore frees at the end of the cycle
   after its last release unless a hold is in flight then, and the next lookup finds it free. A
   descriptor whose lookup lands on the cycle of the last release is still appended and released.
7. Descriptor issue stops while the free entries of the hold buffer, less the holds in flight, are
   three or fewer. A descriptor counts as a hold in flight from its lookup in S2 when its set has a
   fenced way, or the way whose context is being reserved, and from S4 on exactly. The three reserve entries absorb the operations that can lie between issue and
   S5. Dequeue matching and releases go on, sweeps and table reads still issue, and
   ``RESERVE_STALLS`` counts the cycles in which a descriptor waited.

A verdict to the low-latency queue adds one to the count at the end of its S5 cycle, and each
dequeue event takes one away at the end of the cycle in which it is compared (an event that finds
the count at zero leaves it there). At zero every packet that the slice has sent to the
low-latency queue has left, whichever events showed it, so every recorded packet has left. A
context whose recorded packet has left therefore waits only for events still to come: a later
event of its own service flow, or the events of the slice's other low-latency packets in flight.

The count is kept in two parts, one for each of the two latest epochs of ``HOLD_LIMIT`` time units.
A verdict adds to the newer part, and an event takes one from the older part while it is above
zero, else from the newer part. An epoch ends at every ``HOLD_LIMIT``-th time-unit increment. Its
timer restarts at each end and at each write of ``HOLD_LIMIT``, because the units counted before a
write can be shorter than the units that the new limit is meant for, when ``PRESCALE`` has just
been raised, and an epoch cut short would drop places of packets still in flight. At the end of each epoch, every packet that was counted in the older part has had
its event under the first condition below, so whatever remains there stands for lost events and is
dropped, and the newer part becomes the older. Each part has 16 bits. A part that reaches 2^16 - 1, which
only a reset, lost events or more than 65,534 low-latency packets of one slice in flight can cause, takes
neither verdicts nor events until it is dropped, because one taken from a saturated count could
reach zero while packets are still in flight. While the older part is above zero no event is taken
from the newer one.

The older part starts saturated at every reset. After a reset of the core alone the queue manager
can still hold packets of verdicts taken before it, and their events, which arrive within the first
epoch under the first condition below, would take the places of later verdicts. Until the first
epoch ends, at the ``HOLD_LIMIT``-th increment of ``TIME`` after initialization or after the last
write of ``HOLD_LIMIT``, no context drains on the count and no event is taken from it. The newer
part then holds every verdict to the low-latency queue of that epoch, so the count stands above the
packets in flight by the events of that epoch, and those places behave as the places of lost events
do (next paragraph). With 65,535 or more such verdicts the newer part saturates too, and the count
takes no event until the end of the first epoch in which the slice sends fewer.

An event carries no epoch, so the events of newer packets can take the places that lost events
left in the older part, and those places then move on into the newer part. A lost event is
therefore dropped only at the end of the first epoch in which the slice sends no verdict to the
low-latency queue. Under steady low-latency traffic it holds the count above zero, and contexts
then drain by their own events and timers only.

A context that the count does not drain waits for an event of its own service flow at or after its
recorded sequence, or for its hold timer, between ``HOLD_LIMIT`` - 1 and ``HOLD_LIMIT`` time units
after the sanction. After a reset this applies from initialization until the first epoch ends, and
after that, if the slice sent verdicts to the low-latency queue whose events arrived in the first
epoch, until the end of the first epoch in which it sends none. Drains by the timer in that time set
``TIMER`` and count in ``TIMER_DRAINS`` although no event was lost, and a stop at the reserve of
step 7 can last until the timer expires.

When the queue manager holds no packet of the engine, after a reset of the whole pipe for example,
end the first epoch early so that the count drains contexts from the start. Write ``HOLD_LIMIT`` 1
to each slice, wait for the next increment of ``TIME``, write the limit that you want, and only then
send the first descriptor. No low-latency packet is in flight meanwhile, so the first condition
below holds, and no timer runs.

Step 7 replaces a forced drain of the plan, which released a flow as soon as the buffer reached its
reserve even though its low-latency packets had not yet left. Requirements allow a release only
after the dequeue events show the drain, so the slice waits instead. While descriptor issue is
stopped the slice sends nothing new to the low-latency queue, so the count reaches zero once the
low-latency packets already sent have left, and every context drains then. A stop therefore lasts
at most as long as those packets take to leave the queue manager, or, when an event is lost or
the count still stands above the packets in flight after a reset, until the end of the first whole
epoch after the stop began or until the hold timer expires. While it
lasts, descriptors for this slice wait at the dispatch bus and descriptors for the other slices
wait behind them.

Order holds under three conditions on the traffic, which the queue manager and its configuration
must meet.

- ``HOLD_LIMIT`` - 1 time units is longer than the longest time from a verdict to the low-latency
  queue in S5 to the arrival of its packet's dequeue event at the slice. This includes any wait
  for ``qm_verdict_ready`` at the top as well as the wait in the queue. A timer that expires while
  a held microflow's packet is still on its way would release its later packets ahead of it, and
  an epoch that ends then would take that packet out of the count, so a lost dequeue event only
  delays the release when this holds. It must hold at every moment, also between writes of
  ``PRESCALE`` and ``HOLD_LIMIT`` (write first the one that lengthens the limit in core cycles),
  and across a reset of the core alone for the verdicts taken before it, with the reset values
  until they are written, so that their events arrive within the first epoch after it.
- A service flow numbers fewer than 2^15 low-latency descriptors while one of its low-latency
  packets or dequeue events is still in flight (about 1.6 ms at 20 million packets per second).
  The stale-sequence rule and the event match read sequences in that window. A service flow also
  numbers afresh only while none of its low-latency packets or dequeue events is in flight.
- Dequeue events report low-latency dequeues only, one for each verdict to the low-latency queue
  that the engine has sent, before or after a reset of the core alone. An event for a classic dequeue, or a second event for
  one packet, would drain a context early, through the event match or through the count.

The fence orders a microflow's step into the classic queue, not its return. A microflow whose fence
has freed and that is no longer sanctioned goes back to the low-latency queue, and its next packet
can leave before its released packets that still wait in the classic queue. Preventing this would
need classic dequeue events, which the queue manager does not send.

A microflow that is sanctioned again after its fence has freed, with no low-latency packet in
between, finds its entry marked and is redirected at once as stale, however its service flow has
numbered since. Its earlier packets in the classic queue are ahead of it, so order is kept. A
recorded sequence of a packet that was sent can still wrap, when the microflow stays idle while its
service flow numbers 2^15 or more descriptors, or when the service flow numbers afresh. The fence
opened then holds the microflow until a later event of its service flow at or after the recorded
sequence, or until the count reaches zero.

Initialization
~~~~~~~~~~~~~~

After reset the slice writes 0 (invalid) to all 256 sets of all four banks, frees every context and
fills the free list with all 128 buffer entries. No operation issues until this ends, which takes fewer
cycles than the top's initialization.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ingress
     - port register and two-entry skid buffer, so ``in_ready`` comes from a flip-flop; stamps each
       accepted descriptor
   * - timebase
     - ``TIME`` and its prescaler, sent to every slice each cycle
   * - configuration lookup
     - 2048x39 SRAM read with the service flow as address; a register access to it takes a cycle in
       which ingress does not advance
   * - dispatch
     - one registered broadcast bus to the four slices with a valid each; the owner slice is
       service flow[1:0]; four credits per slice
   * - merge
     - a four-entry verdict FIFO per slice, round robin, two-entry output skid whose state flops
       alone see ``qm_verdict_ready``
   * - counters
     - 256x256 SRAM, read-modify-write at one event per two cycles behind an eight-entry coalescing
       buffer fed by a four-entry event FIFO per slice
   * - dequeue routing
     - port register, then a register stage with a valid to the owner slice
   * - register port
     - four-phase handshake on ``clk_reg``, request and busy level through two-flop
       synchronizers, address and data held stable and crossing as qualified data
   * - initialization
     - clears configuration and counters after reset, 2,048 cycles

Dispatch keeps order. A descriptor whose slice has no credit waits at the bus, and later
descriptors wait behind it. With service flows spread over the slices the engine accepts one
descriptor per cycle, and each slice takes one per two cycles.

Counter events never stop the data path. Counts are exact while events average one per two cycles
after coalescing. An event that finds its slice's event FIFO full is dropped, increments
``LOST_EVENTS`` and sets the sticky ``LOST`` bit.

Every interface between the top and a slice is registered on both sides, so no combinational path
crosses a slice boundary.

Latency
~~~~~~~

Without contention an unfenced descriptor takes at most 20 cycles from its acceptance at ``in_`` to
its verdict at ``qm_``: 5 from ingress to dispatch, 10 in the slice including the wait for the even
phase, 4 from merge to pin, and one spare.

Floorplan and clocking
----------------------

Sizes
~~~~~

Utilization is the area of standard cells and macros over the core area, with a hardened slice
counted as a macro at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SRAM
     - Utilization
     - Outline
   * - slice
     - about 3,000 um2 (21,000 cells)
     - 4 x 16.72 x 42.0 + 16.72 x 21.6 = 3,170 um2
     - 53%
     - 1:1.3, 6,170 / 0.53 = 11,640 um2, about 95 x 123 um
   * - top
     - about 2,200 um2 (17,000 cells)
     - 20.33 x 166.6 + 33.25 x 84.0 = 6,180 um2, plus four slices
     - 52%
     - 1.5:1, (4 x 11,640 + 8,380) / 0.52 = 105,700 um2, about 398 x 265 um

These outlines are set again from the measured areas at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bca9a6e. Any later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit. The outlines below were sized from the
areas measured after scan insertion at that commit, and replace the estimates above. The flow
holds the slice die at its outline, so a later change to the slice must fit in it, and sizes the
top core from its utilization around the four slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Macros
     - Utilization
     - Die
   * - slice
     - 3,645 um2 (scan flip-flops included)
     - 3,170 um2
     - 53%
     - 100.5 x 130.3 um
   * - top
     - 2,896 um2 (scan flip-flops included)
     - 6,180 um2 of SRAM and four slices of 13,102 um2
     - 52%
     - 423.3 x 282.9 um

The slice die is 1.3 times as high as it is wide and the top die 1.5 times as wide as it is high.
The slice grew by 6% over the estimate above, mostly from the scan flip-flops, and the top grew with
it.

Fence contexts
~~~~~~~~~~~~~~

``FENCE_CONTEXTS`` sets how many microflows a slice can redirect at once, not its throughput, and
moves the slice's size most. Trial synthesis of the slice at the slow corner counted these
standard cells, leaving out buffers and ties (runs record ``fence-trial``).

.. list-table::
   :header-rows: 1

   * - ``FENCE_CONTEXTS``
     - Cells
   * - 8
     - 24,085
   * - 16
     - 27,607
   * - 24
     - 30,837

Every value lies above the estimate of 21,000 cells per slice, so ``FENCE_CONTEXTS`` is 8, the
nearest. With clock gates on every FIFO entry, the placed slice at 8 contexts counts 22,304 cells
and the top's own logic 16,980 (runs records ``slice-place-1`` and ``top-place-1``). The slice stays
about 6% over its estimate, and the design is neither padded nor cut to meet it.

Placement
~~~~~~~~~

The top has two slices in a column on each side of a spine. Every slice abuts the spine with its pin
edge, so the dispatch, verdict, event and dequeue buses run straight from spine to slice. The west
slices are placed R0 and the east ones MY. The plan mirrored the south slices in X as well; the
slice's height is not a whole number of 16 nm steps, so mirrored slices could not have both their
M4 and their M6 pins on the top's tracks, and with their M6 pins 24 nm off the grid the top's
detailed route left about 4,600 violations on M6, V6 and M7 at their pin bands (run record Top
route 2). Every slice therefore keeps the master's y direction, and both rows sit on the 0.192 um
grid of M4 and M6 tracks where every M6 signal pin lands on a signal track. The two slices of a
column are centered vertically, within one period of the track plan (40 M6 tracks, 2.56 um), with a plain channel of
at most 12 um between them, which carries the ingress bus from the west edge and the
queue-manager bus to the east edge. The ingress and output
port registers sit at the channel mouths. The configuration SRAM stands upright in the west half of
the spine and the counter SRAM in the east half, each at least 25 um from every slice edge, so that
M1 to M4 stay free in front of the channel mouths and the slices' pin bands. The clock enters at
the north edge at the spine's center on M7.

Inside the slice the pin edge faces the spine. Banks 0 and 1 stand at the far corners and banks 2
and 3 at the pin-edge corners, all with pins facing the center, and the hold buffer stands between
banks 0 and 1. SRAMs are placed R0 or MY only, so that their M4 pins keep their direction. Each
SRAM is then moved by the least amount that puts the centers of its M4 pins on M4 tracks, counted
from the track grid's own origin, and its pin column between two M3 tracks and between two M5
tracks, at both levels. The router then reaches every pin in plane on M4. With the pins 12 nm off
the M4 tracks the slice's detailed route broke 25 nets at banks 2 and 3 (DRT-0206, run record
Slice route 2). The
slice's signal pins are on M4 and on unreserved M6 tracks in the band between banks 2 and 3, and its
clock pin is on M6.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, after 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``in_`` (west)
     - 500 ps
     - 1,111 - 500 - 35 = 576 ps
   * - ``qm_`` (east)
     - 720 ps
     - 1,111 - 720 - 35 = 356 ps, so ``qm_verdict*`` leave from flip-flops and ``qm_verdict_ready``
       reaches only the skid
   * - ``reg_`` (north)
     - 5 ns on 10 ns
     - 4.965 ns
   * - ``scan_`` in ``shift``
     - 2 ns on 10 ns
     - 7.965 ns

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The insertion-delay limit of 590 ps is shared as about 250 ps inside the slice and about 250 ps from
``clk_core`` to the slice pins, with the top's own flip-flops balanced to the slices'. SRAM clock
pins join the register tree after it is built. Skew stays within 100 ps across the whole engine.

The tree builder balances the levels under clock gates against the free branches, with BUFx4 to
BUFx12f below a BUFx24 root, and estimates clock wire on the trunk layer. Each SRAM is taken off the
clock before the tree is built and then gets a line of its own: a BUFx4 beside its clock pin, fed
from the register tree through a BUFx12f repeater every 40 um. The line leaves the tree at the net
whose arrival brings the SRAM nearest the registers' mean arrival, and a line that misses it by
more than 12 ps is built again with the miss taken into account. The banks stand at the slice's
corners, up to 86 um from the nearest register branch, and a buffer hung on that branch clocked
them up to 50 ps after the latest register (run record Slice route 6). A clock gate is clocked a gate and a subtree ahead of its
registers (about 180 ps in the slice), so no late decision may drive a gate's enable.

At the top, the four slices' clock pins are taken off the clock before the tree is built and fed
by an H-tree of their own: a BUFx24 beside the clock port, a trunk down the spine to the height
midway between the two rows of slice clock pins, a split east and west to the two columns, a split
north and south, and a BUFx24 beside each pin. Every branch has four buffers at mirrored places on
M6 and M7, so the four pins are clocked close together. The aim is 10 ps at both corners. The
routed top of run record Route 13 reaches 4.4 ps at the slow corner, and those of Route 12, Route 11 and
Route 10 reached 10.6, 4.3 and 8.4 ps (7.0 ps at the fast corner in Route 10, where the global router
took the east column line 8.5 um off its course). The column
lines stand clear of the M7 strap groups, because the global router drops a clock run below its
layer range where a strap group leaves no free track. The top's own tree, with its clock gates on
the builder's macro tree and the free registers on its register tree, is then delayed as a whole by
buffers between the clock port and both roots (or the H-tree is delayed, whichever comes earlier)
until the free registers meet the middle of the slices' insertion (the pins' arrival plus the middle
of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the slice's view). Each clock gate
whose registers come more than 12 ps before the free registers' mean is delayed by buffers at its
clock input. The delay that both roots share keeps its derates
out of the paths between the top's registers. The top's clock nets keep M6 and M7 through the
router's clock layer range but not the trunk rule, with which the global router did not converge
(run record Top route 1, section Global route). The nets that feed the slices' clock pins from the
clock port keep the rule, so that no signal wire runs on the track next to them: without it, a
signal wire beside the east column line for 66 um clocked the east slices 11 and 21 ps after the
west ones (run record Route 8). The four short legs from the last buffers to the slices' pins
lose the rule with the rest: with it on them the global router did not converge in 120 extra
iterations and dropped it there itself (run record Route 9). The rule stays on the trunk, the spine
and the two column lines.

The static IR-drop limit of 3% per rail is shared as 0.5% in the slice and 2.5% at the top, because
the drops of the two levels add. For the analysis a 256x64 SRAM draws 4 mW, a 128x64 one 2 mW and
each top SRAM 6 mW. The slice uses M1 and M2 rails, M5 straps and M6 straps with pins. Every fifth
M6 track is reserved and no strap wider than the minimum fits between two reserved tracks, so the
M6 straps are groups of minimum-width wires on free tracks. The top adds M8 and M9 over the whole die
and reaches the slices' M6 pins through via stacks whose M7 landing pads stay off reserved M7
tracks. M8 and M9 straps are 1.6 um wide, M8 with a strap of each rail every 5.4 um and M9 every
10.8 um. Bumps sit on a 50 um grid per rail, the VDD grid centered on the die and the VSS grid half
a pitch off it in x and y. Each 16 um pad is modelled as nine source points, 2 um apart, on every M9
strap of its rail that lies wholly under it, and each slice draws the power of its own sign-off
run.

Timing ECO
~~~~~~~~~~

After detailed routing each level passes a scripted timing ECO on the routed database
(``flow/scripts/timing_eco.tcl``), before fill. It times each mode at each corner in a session of
its own from the committed constraints and the extracted parasitics, then moves cells between
threshold-voltage flavors, sizes cells, and adds hold buffers, with a BUFx2 delay cell at any
endpoint that repair leaves short. Touched nets are routed again incrementally. The top's ECO reads
the routed slice's views, as its sign-off does. Its margins are 2 ps for setup and hold.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The flow applies three rules that only tighten the kit's, and a report on the routed DEF must count
zero against each.

.. list-table::
   :header-rows: 1

   * - Rule
     - How
   * - Clock nets from the root to the last buffer level run on M6-M7 at the top and M5-M6 in the
       slice
     - a non-default rule of double spacing at the minimum width (M5 to M7 allow only listed
       widths) and layer ranges on those nets
   * - Every cell with five or more signal pins, scan flip-flops included, has one site of padding
       on each side
     - placement padding on those masters before every legalization
   * - One M7 track in five at the top and one M6 track in five in the slice stay free of block
       routing
     - routing obstructions on those tracks

A trunk net is a clock net whose sinks are all tree buffers, inverters or a slice's clock pin. The
report counts every routed segment of a trunk net that lies off the level's two trunk layers, jogs
and access segments included. The via stack that takes a trunk down to a buffer pin is not wire,
and neither are its landing pads: the metal around each cut, a pad that joins a cut from below to a
cut from above where their metal meets, and the router's patch on a cut. The top's trunk nets lose
the double-spacing rule before global routing (see Clock tree and power), so at the top the report
shows which nets carry the rule but judges only their layers.

The global router keeps the trunk nets' runs on the clock layers through its layer range for
non-leaf clock nets, but at the top it still left some below them: on the global route of run
record Route 8, 26 wire guides of seven trunk nets (96.33 um) lay on M2 to M5, one of them 38 um of
M5 on a net routed again after timing repair. Before detailed routing at the top
(``flow/scripts/trunk_guides.tcl``), every guide of a trunk net that is a run longer than one gcell
below the clock layers moves to the clock layer of its direction (M6 for horizontal, M7 for
vertical), with gcell guides for the via stack wherever another guide of the net overlaps it. The
detailed router's own access jogs and joins between neighbouring pins below the clock layers remain,
and the miss stays listed with its figure.

Test
----

The design has full scan, with four balanced chains in each slice and four at the top. Each top
chain passes its own top segment and then chain k of every slice. Only the reset synchronizers stay
off the chains. The ``clk_reg`` flip-flops sit at the head of top chain 3 behind a lockup latch.
Clock gates use the ASAP7 ICG cell behind a wrapper, with ``scan_en`` on the test enable.

Every flip-flop becomes its scan twin before the core is sized, and the chains are stitched by
location after global placement. The scan ports stand in the RTL, with ``scan_out`` tied low in the
slice, and are declared as inserted for sign-off. The kit's scan flip-flop has only an inverted
output, so a chain inverts once for each flip-flop on it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Slice
     - Top segment
     - Whole top chain
   * - 0
     - 1,133
     - 1,120
     - 5,652
   * - 1
     - 1,133
     - 1,120
     - 5,652
   * - 2
     - 1,133
     - 1,120
     - 5,652
   * - 3
     - 1,133
     - 1,119 (89 ``clk_reg`` flip-flops, the lockup latch, then ``clk_core``)
     - 5,651

A chain never ends on a synchronizer's first stage. The tester holds ``scan_en`` and ``test_mode``
at 1 for the whole shift, with both clocks at 10 ns.

Model checks
------------

Two Murphi models check the fence before and alongside the RTL. ``make model`` runs them with
Rumur, outside CI, and also runs 32 broken copies of them, each of which must fail with its own
error.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - What it checks
   * - fence and queue manager (``fence_messages.m``)
     - one service flow, three microflows, six descriptors, two contexts, four buffer entries with a
       reserve of three, sequences modulo 8 (half the space is 4), two dequeue events in flight,
       the two parts of the count of low-latency verdicts in flight, one low-latency packet of
       another service flow, and one reset of the core alone
     - ownership of every buffer entry and held descriptor, released data, the order in which
       packets leave the queue manager, that every descriptor is eventually sent and every
       context freed, that the count equals the packets in flight since the reset and the places
       not yet dropped (the newer part alone while the older part is saturated), that no context
       waits for an event compared in or after the cycle of its reservation, that no context waits
       while nothing is in flight and no place is lost once the first epoch after the reset has
       ended, and that no fence opens for a microflow whose last fence has drained with no low-latency packet since
   * - slice pipeline (``slice_pipeline.m``)
     - one set of two ways, three microflows, two contexts, five buffer entries with a reserve of
       three, output FIFO of four
     - the pipeline cycle by cycle with the S4-to-S3 overlay, the forwarded context reservation,
       holds in flight, the reserve, releases on odd cycles, drains by dequeue events, the empty
       count or timers in any cycle and
       contexts that start drained: one verdict per descriptor, order per microflow, no leaked or
       doubly used entry, no hold that finds the buffer empty, no starvation of a drained context,
       and no drained context with an empty list that stays busy for more than one cycle while
       no descriptor of its microflow is in flight

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time, two threads
   * - fence and queue manager
     - 5,541,714
     - 23,752,879
     - 197 s
   * - slice pipeline
     - 427,165
     - 2,133,972
     - 53 s

The broken copies run on one thread, so that each reports the same error on every run. They take
about eight more minutes, so the whole of ``make model`` takes about thirteen.

The message model abstracts scoring into a free choice of sanction and keeps scored descriptors
only. Another service flow appears only as one low-latency packet in flight at a time, which moves
the count and whose event is compared as it leaves. A verdict to the low-latency queue joins the
count when it is decided, because its S5 cycle comes before the S4 of the next operation. A
reservation can meet a dequeue event in its own cycle. At most one lost event is counted at a time.
Epochs end only while no low-latency packet is in flight, packets of verdicts taken before a reset
included, so the model does not check that an epoch end drops no place of a packet still in flight.
That rests on the first condition on the traffic. The core is reset once, after the third
descriptor and with two or three still to come. Descriptors, held descriptors and dequeue events
inside the engine are lost, and the table, the contexts, the buffer and the count start again with
the older part saturated. The queue manager keeps its packets and later sends the events of the
low-latency ones, and the service flow numbers on. While the older part is saturated, each event of
a packet counted since the reset leaves a place on the newer part, which is checked together with
the lost places. The other service flow sends no new verdict while such a place stands, which keeps
the count bounded.
The service flow numbers afresh at most once, when nothing of it is left but its table entries and
at most two descriptors are still to come. Only differences of sequences are read, so the model
shifts every stored sequence instead. Numbering afresh at any time, epochs that end at any time, or
a reset after the first descriptor (11.7 million states) made the model run past five minutes. The pipeline model leaves out sweep steps and table reads,
has a one-entry input FIFO, and reduces scores, sequences, marks, events, the count and timers to
free choices of sanction, victim, drain and a drained start. The marks are therefore checked in the
message model only.

The check against a needless fence holds however the service flow numbers, because the mark is a
bit of its own. A copy that never marks the entry opens such a fence. A copy in which a sent packet
leaves the mark set redirects the microflow's next sanction at once while its packet is still
queued, and fails on order. The mark that a held descriptor sets changes nothing in the model,
because the sanction has already marked the entry and nothing clears the mark while the fence is
busy.

Eight broken copies cover the count and the numbering. A count that events do not decrement, one
that takes a verdict only when the verdict reaches the queue manager, and an epoch that ends with a
packet still queued each make the count differ from the packets in flight. An event for a classic
dequeue does the same, and so does a count that starts at zero after a reset of the core alone,
because it takes the event of a packet queued before the reset in place of a later verdict. Without
the drain of busy contexts on an empty count, or without the drained
start of a context reserved then, a context waits although nothing is in flight. Without the compare
of the reservation's own cycle, a context waits for an event that it was shown. A service flow that
numbers afresh while one of its packets is still queued has that packet's sequence read as stale,
and its next sanction overtakes it, so a service flow numbers afresh only while nothing of it is in
flight.

In the pipeline model, a copy that counts every context of the looked-up set as a hold in flight in
S3, instead of a hit on the context's way, keeps a drained context with an empty list busy while
another microflow looks up the set in consecutive issue slots. The model also shows that a drained context
is empty at the start of an odd cycle only while a hold of its microflow is in S4, because the last
release and every S2 lookup fall on odd cycles. The S2 term of the free rule therefore never
decides a free, and a copy without it fails no check. A descriptor that looked up the set in S2
and then missed the context's way may still carry the context's fenced bit in S4 after the context
has freed. The model allows this only for a missed way, where the bit keeps the way out of the
victim choice. When every other way is fenced, such a miss finds all ways fenced and passes
untracked, as a collision.

The pipeline model found two faults of the first decisions, both fixed above: a fixed
lowest-index-first release starved a drained context while another microflow sent at the full
rate, and descriptor issue could take every output place that a release needed when the release was
decided apart from the issue. The message model
showed the three conditions on the traffic given under Redirect fence, and the accepted limit on a
microflow's return to the low-latency queue. Each of these counterexamples is a testbench case.

Tavistock-QPS interface
=======================

This is what you see at the ports and registers of ``qps_top`` and of the hardened slice
``qps_slice``. Formats, units and arithmetic are in the specification (Tavistock-QPS specification,
sections Data formats and Time and arithmetic).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - north, center
     -
     - core clock
   * - ``rst_core_n``
     - in
     - north, center
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - west
     - ``clk_core``
     - descriptor offered; it may fall again before the descriptor is taken
   * - ``in_ready``
     - out
     - west
     - ``clk_core``
     - descriptor taken when both are high; low during reset and initialization
   * - ``in_desc[127:0]``
     - in
     - west
     - ``clk_core``
     - descriptor
   * - ``qm_verdict_valid``
     - out
     - east
     - ``clk_core``
     - verdict offered; it stays high, and ``qm_verdict`` steady, until the verdict is taken, unless
       ``rst_core_n`` lowers it
   * - ``qm_verdict_ready``
     - in
     - east
     - ``clk_core``
     - verdict taken when both are high
   * - ``qm_verdict[63:0]``
     - out
     - east
     - ``clk_core``
     - verdict
   * - ``qm_dequeue_valid``
     - in
     - east
     - ``clk_core``
     - a low-latency packet left the queue manager; no ready, one per cycle at most; one for each
       verdict to the low-latency queue, also for one taken before a core reset, and none for a
       classic dequeue; it arrives within ``HOLD_LIMIT`` - 1 time units of the verdict's S5 cycle,
       any wait on ``qm_verdict_ready`` included, or is lost, which only delays releases
       (Tavistock-QPS specification, Redirect fence)
   * - ``qm_dequeue_flow[10:0]``
     - in
     - east
     - ``clk_core``
     - its service flow
   * - ``qm_dequeue_sequence[15:0]``
     - in
     - east
     - ``clk_core``
     - its low-latency sequence number
   * - ``clk_reg``
     - in
     - north
     -
     - register clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - north
     - asynchronous
     - register-port reset, active low
   * - ``reg_request``
     - in
     - north
     - ``clk_reg``
     - four-phase request
   * - ``reg_write``
     - in
     - north
     - ``clk_reg``
     - 1 write, 0 read
   * - ``reg_address[15:0]``
     - in
     - north
     - ``clk_reg``
     - word address
   * - ``reg_write_data[31:0]``
     - in
     - north
     - ``clk_reg``
     - write data
   * - ``reg_acknowledge``
     - out
     - north
     - ``clk_reg``
     - four-phase acknowledge
   * - ``reg_read_data[31:0]``
     - out
     - north
     - ``clk_reg``
     - read data, valid while ``reg_acknowledge`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - static in ``func``
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - ``clk_core`` in ``shift``
     - scan chains

Dequeue events are dropped while the core is in reset or initializing.

Register handshake
~~~~~~~~~~~~~~~~~~

You raise ``reg_request`` with ``reg_write``, ``reg_address`` and ``reg_write_data`` stable, and hold
all four until ``reg_acknowledge`` rises. ``reg_read_data`` is valid while ``reg_acknowledge`` is
high. You then lower ``reg_request``, and the port lowers ``reg_acknowledge``. Only one access is
outstanding at a time. An access to an unmapped address is acknowledged, a read returns 0 and a
write is ignored. The core takes no request until initialization is done, so an access that you
start in the first ``clk_reg`` cycle after either reset ends simply waits for it.

Top registers
-------------

Addresses are word addresses. Reset values are those after initialization. Bits that no field
names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000 + 2 x sf
     - ``CONFIG_A``
     - read, write
     - [27:16] aging rate, [15:0] critical score, [31:28] read 0
     - 0
   * - 0x0001 + 2 x sf
     - ``CONFIG_B``
     - read, write
     - [31] protection enable, [9:0] latency threshold, [30:10] read 0
     - 0
   * - 0x1000 + sf
     - ``COUNTERS``
     - read, write
     - [31:16] collision count, [15:0] sanction count, each saturating at 65,535
     - 0
   * - 0x3000
     - ``STATUS``
     - read, write 1 to clear
     - [0] initialization done (read only), [1] ``LOST`` sticky
     - 0x1 after initialization
   * - 0x3001
     - ``PRESCALE``
     - read, write
     - [15:0] core cycles per time unit, 0 acts as 1
     - 900
   * - 0x3002
     - ``LOST_EVENTS``
     - read
     - [15:0] dropped counter events, saturating
     - 0
   * - 0x3003
     - ``TIME``
     - read
     - [15:0] current time
     - 0
   * - 0x4000 + 0x1000 x k + a
     - slice k register a
     - as in the slice
     - see Slice registers, a from 0x000 to 0xFFF
     -

A write of ``CONFIG_A`` only loads a staging register. A write of ``CONFIG_B`` commits its own fields
and the staged aging rate and critical score to the configuration SRAM in one write, so a lookup
never sees half a word. The staging register is shared by all service flows: write ``CONFIG_A`` and
then ``CONFIG_B`` of the same service flow, with no other ``CONFIG_A`` write between them. Either
half reads the SRAM word directly.

A write of ``COUNTERS`` sets both counts of that service flow to the written value.

Slice registers
---------------

These are reached through the top at 0x4000 + 0x1000 x k, and at the slice's access port at
``access_address``. Bits that no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000 to 0x7FF
     - ``TABLE``
     - read
     - address {way[1:0], set[7:0], half}, half 0 is entry[31:0], half 1 is entry[63:32]
     - 0
   * - 0x800
     - ``STATUS``
     - read, write 1 to clear bit 0
     - [0] ``TIMER`` sticky, [12:8] busy contexts, [23:16] free hold-buffer entries
     - 0x00800000
   * - 0x801
     - ``SALT``
     - read, write
     - [31:0] hash salt
     - 0x9E3779B9
   * - 0x802
     - ``HOLD_LIMIT``
     - read, write
     - [15:0] hold timer limit in time units
     - 10,000
   * - 0x803
     - ``UNFENCED_SANCTIONS``
     - read
     - [15:0] sanctions with no free context, saturating
     - 0
   * - 0x804
     - ``TIMER_DRAINS``
     - read
     - [15:0] contexts drained by the hold timer, saturating
     - 0
   * - 0x805
     - ``STALE_REDIRECTS``
     - read
     - [15:0] sanctions redirected at once on a marked entry or a stale sequence, saturating
     - 0
   * - 0x806
     - ``RESERVE_STALLS``
     - read
     - [15:0] cycles in which a descriptor waited for the hold-buffer reserve, saturating
     - 0

Writes to ``TABLE`` and to read-only registers are acknowledged and ignored. A ``HOLD_LIMIT`` of 0
drains a context at the next time unit, and ends an epoch of the count of low-latency verdicts in
flight at every time unit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register write and lookup of the same configuration word
     - The write takes one SRAM cycle in which ingress does not advance. Descriptors looked up before
       it see the old word and those after it the new one. A descriptor whose verdict left before
       ``reg_request`` rose saw the old word, every descriptor accepted after ``reg_acknowledge``
       rises sees the new word, and any other may see either.
   * - The two halves of a configuration word
     - Committed together by the ``CONFIG_B`` write, so no lookup sees a mix.
   * - Counter read or write and an increment of the same word
     - Register accesses and events pass the same read-modify-write unit in turn. A read returns
       every event retired before it. Events still in an event FIFO or in the coalescing buffer when
       the read is taken are counted afterwards, so for events within a few tens of cycles of the
       read the order is free. A write replaces the counts, and events retired after it add to the
       written value.
   * - Table read and a table operation
     - A table read is an operation of the slice pipeline. It returns the entry as left by every
       operation issued to the slice before it, and by none issued after it.
   * - Dequeue event and fence allocation in the same cycle
     - A context reserved in S4 starts drained when the event compared in that cycle belongs to its
       service flow and is at or after its recorded sequence, or when the slice's count of
       low-latency verdicts in flight is zero at the start of that cycle. It is matched against
       every event compared after the reservation, and it drains in the first cycle that starts
       with the count at zero.
   * - Dequeue event and a verdict to the low-latency queue in the same cycle
     - The count of low-latency verdicts in flight takes both, so it is unchanged. An event that
       finds the count at zero, or the part that it would be taken from saturated, is dropped from
       it, even when a verdict adds one in the same cycle.
   * - Dequeue event and release of the last held descriptor
     - A context that is already drained ignores further events. It frees when its list is empty
       and no hold is in flight.
   * - Several drained contexts
     - Served round robin, starting after the context served last, one verdict per two cycles in
       all.
   * - Verdicts of different slices
     - Round robin at the merge. Order is kept within a slice and therefore within a microflow, but
       not between slices.
   * - ``rst_reg_n`` during an access
     - See the specification, section Reset of one domain alone.

Slice ports
-----------

Every slice input is registered in the slice before use, and every output leaves from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``
     - in
     - core clock, pin on M6
   * - ``rst_core_n``
     - in
     - reset, active low, synchronous to ``clk_core``
   * - ``dispatch_valid``
     - in
     - descriptor for this slice
   * - ``dispatch_descriptor[109:0]``
     - in
     - descriptor bits [109:0]
   * - ``dispatch_config[38:0]``
     - in
     - configuration word of its service flow
   * - ``dispatch_stamp[15:0]``
     - in
     - its stamp
   * - ``dispatch_credit``
     - out
     - one pulse per freed input FIFO entry, four credits after reset
   * - ``time_now[15:0]``
     - in
     - current time, every cycle
   * - ``verdict_valid``, ``verdict_data[63:0]``
     - out
     - verdict
   * - ``verdict_credit``
     - in
     - one pulse per freed entry of the top's verdict FIFO, four credits after reset
   * - ``event_valid``, ``event_flow[10:0]``, ``event_sanction``, ``event_collision``
     - out
     - counter event, no flow control
   * - ``dequeue_valid``, ``dequeue_flow[10:0]``, ``dequeue_sequence[15:0]``
     - in
     - dequeue event for a service flow of this slice
   * - ``access_valid``, ``access_write``, ``access_address[11:0]``, ``access_write_data[31:0]``
     - in
     - register access, one pulse, one outstanding at a time
   * - ``access_done``, ``access_read_data[31:0]``
     - out
     - completion, one pulse with the read data
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

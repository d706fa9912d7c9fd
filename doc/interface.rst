Gharial-RRT interface specification
===================================

This document gives every port and register of Gharial-RRT and the outcome
wherever two requests can meet on one address or resource. Field layouts of
headers, verdicts, descriptors and context words are in the design plan
(section Data formats), and the merge and timer rules in its sections Merge
rules and Gap timer and events.

Top-level ports
---------------

Every valid/ready port transfers on a rising edge of ``clk_core`` where
both are high. A sender holds its data and valid until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``rx0_valid``, ``rx1_valid``
     - in
     - 1
     - core
     - header valid, one per RX port
   * - ``rx0_ready``, ``rx1_ready``
     - out
     - 1
     - core
     - header ready, from a flop
   * - ``rx0_hdr``, ``rx1_hdr``
     - in
     - 96
     - core
     - header
   * - ``rx_time``
     - in
     - 32
     - core
     - current time in ns
   * - ``vd0_valid``, ``vd1_valid``
     - out
     - 1
     - core
     - verdict valid, one per RX port, in header order of that port
   * - ``vd0_ready``, ``vd1_ready``
     - in
     - 1
     - core
     - verdict ready from RX DMA
   * - ``vd0_data``, ``vd1_data``
     - out
     - 32
     - core
     - verdict
   * - ``tx_valid``
     - out
     - 1
     - core
     - descriptor valid
   * - ``tx_ready``
     - in
     - 1
     - core
     - descriptor ready from the TX scheduler
   * - ``tx_desc``
     - out
     - 64
     - core
     - ACK or NAK descriptor
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address in the register window
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type; NONSEQ and SEQ start an access
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size; only 3'b010 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset pins drive the internal resets
   * - ``scan_in``
     - in
     - 13
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 13
     -
     - scan chain outputs

``rx*_ready`` is low while the core is in reset, until every partition has
finished clearing its stores, and while ``CTRL.rx_enable`` is clear. A
header is accepted when ``rx*_valid`` and ``rx*_ready`` are both high at an
edge. Each accepted header gets exactly one verdict on the ``vd`` port of
the same number, in acceptance order. ``vd*_valid`` and ``tx_valid`` are
low during a core reset and until the first verdict or descriptor after it.
Each reset pin is held low for at least two cycles of its own clock.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

Every access is a single 32-bit transfer. The slave inserts wait states
(``ahb_hreadyout`` low) while the access crosses into ``clk_core`` and
back, 5 wait states at the rated clocks. An access gets a two-cycle ERROR
response and has no effect when its size is not 32 bits, when it writes
``CMD`` while ``STATUS.cmd_busy`` is set, or when the core is in reset (see
Reset outcomes). Addresses not listed below read 0 and ignore writes, with
an OKAY response. IDLE and BUSY transfers get a zero-wait OKAY.

Registers
---------

All registers live in ``clk_core`` and are 32 bits wide. Bits not listed
read 0. Ticks are 128 ns.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``rx_enable``; [1] ``clear_counters`` (write 1 clears every
       counter, reads 0). An event in the cycle of the clear is not counted.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0
     - [0] ``init_done`` (every partition has cleared its stores);
       [1] ``cmd_busy``
   * - 0x08
     - ``CMD``
     - RW
     - 0x0
     - [10:0] ``conn``; [17:16] ``op`` (1 open, 2 close, 3 query). A write
       with ``op`` other than 0 starts the command and sets ``cmd_busy``
   * - 0x0C
     - ``CMD_PSN``
     - RW
     - 0x0
     - [23:0] initial expected PSN for open. An open takes ``CMD_PSN`` as
       it stands at the ``CMD`` write and ``REORDER_INIT`` as it stands when
       the slice executes it.
   * - 0x10
     - ``REORDER_INIT``
     - RW
     - 78
     - [12:0] reorder time written by open, in ticks. An open takes
       ``CMD_PSN`` as it stands at the ``CMD`` write and ``REORDER_INIT`` as
       it stands when the slice executes it.
   * - 0x14
     - ``REORDER_MIN``
     - RW
     - 8
     - [12:0] lower bound of the reorder time. ``REORDER_MIN`` must not
       exceed ``REORDER_MAX``.
   * - 0x18
     - ``REORDER_MAX``
     - RW
     - 800
     - [12:0] upper bound of the reorder time. ``REORDER_MIN`` must not
       exceed ``REORDER_MAX``.
   * - 0x1C
     - ``NAK_RETRY``
     - RW
     - 156
     - [12:0] interval after which a NAK is raised again for the same hole
   * - 0x20
     - ``NAK_PACE``
     - RW
     - 39
     - [15:0] least spacing of NAKs that pass for one connection. The
       pacing lane keeps 15 bits of time, so values of 32,768 and above
       are not supported
   * - 0x24
     - ``ACK_COUNT``
     - RW
     - 4
     - [3:0] coalesced ACK events that flush an entry (0 acts as 1). An
       entry whose count already meets a lowered ``ACK_COUNT`` is flushed
       with its next ACK event.
   * - 0x28
     - ``ACK_AGE``
     - RW
     - 16
     - [15:0] age in ticks that flushes an entry
   * - 0x40
     - ``CNT_HEADERS``
     - RO
     - 0
     - headers accepted on both RX ports
   * - 0x44
     - ``CNT_INORDER``
     - RO
     - 0
     - in-order verdicts transferred on both ``vd`` ports
   * - 0x48
     - ``CNT_OUTOFORDER``
     - RO
     - 0
     - out-of-order verdicts transferred
   * - 0x4C
     - ``CNT_DUPLICATE``
     - RO
     - 0
     - duplicate verdicts transferred
   * - 0x50
     - ``CNT_DROP``
     - RO
     - 0
     - drop verdicts transferred
   * - 0x54
     - ``CNT_NAK``
     - RO
     - 0
     - NAK descriptors written to the descriptor queue
   * - 0x58
     - ``CNT_ACK``
     - RO
     - 0
     - ACK descriptors written to the descriptor queue
   * - 0x5C
     - ``CNT_ACK_OWED``
     - RO
     - 0
     - ACK events that set ``ack_owed`` instead of being queued
   * - 0x60
     - ``CNT_MISS``
     - RO
     - 0
     - context cache misses in all slices
   * - 0x80 to 0x8C
     - ``QUERY_INTERVAL0`` to ``3``
     - RO
     - 0
     - interval word of the last query, bits [31:0] at 0x80 up to
       [127:96] at 0x8C
   * - 0x90
     - ``QUERY_TIMER``
     - RO
     - 0
     - timer word of the last query

Counters wrap at 2^32. ``cmd_busy`` clears when the slice has executed the
command; for a close, also once the NACK partition has sent every
descriptor queued before the close and removed the connection's ACK entry
and pacing lane; for a query, once the query registers hold the result.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back headers on one connection, one port
     - Processed in acceptance order; each sees the previous one's update.
       Full rate on cache hits.
   * - Headers on one connection from both ports
     - Each port's verdicts keep that port's order. The order between the
       two ports is free (the slice arbiter alternates when both queues are
       ready); each header sees the update of every header processed
       before it.
   * - Both ports on one slice
     - Round-robin, one header per cycle in total.
   * - A command and a header on one connection
     - The command is processed ahead of headers still waiting in the
       slice's queues; headers that reached M earlier are processed first.
       The order against headers in flight is therefore free. Software
       stops traffic to a connection before closing or opening it.
   * - A timeout op and a header on one connection
     - Order free. The timeout op re-checks the live context in M, so an
       expiry that a header resolved first raises nothing.
   * - A header's ACK event and a timeout op or close on a slice's last
       event slot
     - A close, or an urgent timeout op, takes the slot. A timeout op is
       urgent 16 cycles after it was found. An op for an owed ACK alone is
       urgent after 32 cycles, or after 16 once a scanner finds an expired
       gap of another connection that the busy timeout slot cannot take.
       Until
       then, only a header of the op's own connection takes the slot. A
       header that does not take the slot sets ``ack_owed``, counts in
       ``CNT_ACK_OWED``, and its ACK is sent later by a timeout op, unless
       an ACK event of a later header of the connection covers it first.
       Otherwise the header takes the slot.
   * - An eviction and a fill of one connection
     - The fill takes the eviction buffer's copy; the stale store word is
       never used.
   * - Two NAK events for one pacing word in flight
     - The later one takes the earlier one's written word.
   * - An ACK and a NAK for one connection in the NACK partition
     - A passing NAK replaces the ACK entry, which is deleted unsent.
   * - A close marker and a queued ACK for the connection
     - The ACK entry is deleted unsent; descriptors queued before the
       marker leave before ``cmd_busy`` clears.
   * - ``CMD`` written while ``cmd_busy``
     - ERROR response, no effect.
   * - Open of a connection that is already open
     - Open is for a closed connection; software closes an open connection
       before opening it again.

Reset outcomes
~~~~~~~~~~~~~~

Both clocks must run while either reset pin is low, power-up included.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Core reset alone, mid-traffic
     - ``rx*_ready`` and ``vd*_valid`` fall within three core cycles of
       ``rst_core_n`` falling, and ``tx_valid`` within four, because the
       NACK partition sees the reset through its own input flop. Headers, verdicts, events and
       descriptors in flight are lost. Registers return to their reset
       values and every connection is closed. The fabric side keeps
       running.
   * - AHB access while the core is in reset
     - ERROR response, no effect. The core counts as in reset from the
       fabric's view from a fabric edge that sees ``rst_core_n`` low,
       through the reset stretch, until its synchronized ready flag has
       crossed back into ``clk_fabric``.
   * - First AHB access after ``rst_core_n`` rises
     - ERROR, because the reset stretch is still running. Accesses get OKAY
       once the core's ready flag has crossed. Counting the first
       ``clk_fabric`` edge after the rise as edge 1, an access whose address
       phase is at edge 10 or earlier gets ERROR, and one at edge 12 or
       later gets OKAY; edge 11 depends on the clocks' phase.
       ``STATUS.init_done`` rises about 256 core cycles later.
   * - First header after ``rst_core_n`` rises
     - Not accepted until every partition has cleared its stores;
       ``rx*_ready`` then rises.
   * - Fabric reset alone, no access in flight
     - The slave enters reset at the second ``clk_fabric`` edge after the
       pin falls, and ``ahb_hreadyout`` is high from the third.
       ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY during the reset.
       The core and all traffic are unaffected.
   * - Fabric reset alone while an access waits for the core
     - The access is lost on the bus. Its handshake with the core runs to
       the end and its response is discarded, so the core sees it once.
       A write still takes effect.
   * - First AHB access after ``rst_fabric_n`` rises
     - The fabric reset ends at the second ``clk_fabric`` edge after the
       pin rises, when its synchronizer releases the slave. Until then the
       slave is in reset and ignores the bus, as it does while the pin is
       low. An access whose address phase is at the next edge is served
       normally. If an old handshake is still running, that access is held
       with wait states until the handshake has finished.

Partition ports
---------------

Every partition port is driven by a flop and sampled into a flop. All run
on ``clk_core``. ``rst_core_n`` at a partition is a synchronous reset,
active low, driven by a top-level flop.

``rrt_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``hdr_valid``
     - in
     - 2
     - a header for this slice on port 0 or 1 (both may be high)
   * - ``hdr_data0``, ``hdr_data1``
     - in
     - 56
     - header bus of each port: [4:0] tag, [13:5] local index, [37:14] PSN,
       [38] AckReq, [39] RC opcode, [55:40] arrival tick
   * - ``hdr_credit``
     - out
     - 2
     - one pulse for each ingress queue entry freed, per port, loaded at
       the edge at which the header leaves its queue
   * - ``vd_valid``
     - out
     - 1
     - verdict valid, no back-pressure
   * - ``vd_port``
     - out
     - 1
     - RX port of the header
   * - ``vd_tag``
     - out
     - 5
     - completion tag of the header
   * - ``vd_data``
     - out
     - 7
     - verdict status: [1:0] kind, [2] gap open, [5:3] ranges, [6] miss.
       The top adds the PSN and AckReq bit, which it kept from the header
   * - ``ev_valid``
     - out
     - 1
     - event valid
   * - ``ev_data``
     - out
     - 35
     - event
   * - ``ev_credit``
     - in
     - 1
     - one pulse for each event queue slot freed in the NACK partition
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle command pulse; at most one command is outstanding
   * - ``cmd_op``
     - in
     - 2
     - 1 open, 2 close, 3 query
   * - ``cmd_local``
     - in
     - 9
     - local connection index
   * - ``cmd_psn``
     - in
     - 24
     - initial expected PSN for open
   * - ``cfg_reorder_init``, ``cfg_reorder_min``, ``cfg_reorder_max``,
       ``cfg_nak_retry``
     - in
     - 13 each
     - register values, static while traffic runs
   * - ``time_now``
     - in
     - 16
     - current tick
   * - ``stat_cmd_done``
     - out
     - 1
     - pulse when a command has finished in the slice. A command takes an
       E cycle of its own. A query's first beat comes in that cycle and the
       other four in the next four, beside later verdicts.
       ``stat_cmd_done`` comes in the E cycle of an open or a close, with a
       close's marker, and with a query's last beat.
   * - ``stat_query_valid``
     - out
     - 1
     - query beat valid, five beats in consecutive cycles
   * - ``stat_query_data``
     - out
     - 32
     - interval word [31:0], [63:32], [95:64], [127:96], then timer word
   * - ``stat_miss``
     - out
     - 1
     - pulse for each cache miss
   * - ``stat_ack_owed``
     - out
     - 1
     - pulse for each ACK event that set ``ack_owed``
   * - ``stat_init_done``
     - out
     - 1
     - high once the stores are cleared after reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs (tied low until the chains are stitched)

``rrt_nack``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``ev_valid``
     - in
     - 4
     - event valid, one bit per slice
   * - ``ev_data0`` to ``ev_data3``
     - in
     - 35 each
     - events of slices 0 to 3
   * - ``ev_credit``
     - out
     - 4
     - one pulse for each event queue entry freed, per slice
   * - ``tx_valid``, ``tx_ready``, ``tx_desc``
     - out, in, out
     - 1, 1, 64
     - descriptor port, wired straight to the top's pins
   * - ``cfg_nak_pace``
     - in
     - 16
     - ``NAK_PACE``
   * - ``cfg_ack_count``
     - in
     - 4
     - ``ACK_COUNT``
   * - ``cfg_ack_age``
     - in
     - 16
     - ``ACK_AGE``
   * - ``time_now``
     - in
     - 16
     - current tick
   * - ``stat_nak``, ``stat_ack``
     - out
     - 1 each
     - pulse for each NAK or ACK descriptor written to the queue
   * - ``stat_close_done``
     - out
     - 1
     - pulse when a close marker's earlier descriptors have all left
   * - ``stat_init_done``
     - out
     - 1
     - high once the pacing store is cleared after reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - as for the slice

=====================
Seward-RCA Interface
=====================

.. sectnum::

Overview
========

Seward-RCA is a delegated-region consistency agent for one host link. The
host delegates aligned regions of its memory to the accelerator, the
accelerator's L2 fabric reports each line it writes into those regions, and
the agent reports the dirty blocks back toward the host link as records
stamped in order with a 32-bit sequence tag. An epoch of a region is closed
once every write of that epoch has completed and the host has acknowledged
the last tag.

The internal design is given in the Seward-RCA Specification. Every
clk-side port is synchronous to the rising edge of clk
and every AHB-Lite port to the rising edge of hclk. A cycle is one clk
period unless hclk is named. The two-bank derivative rca_top_b2 has the same
ports, and what differs in it is given in section 12. The 1.3 GHz speed
grade rca_top_1300 has the same ports, registers and pins, and its clock and
budgets are given in section 13.

Top-level ports
===============

Clocks, resets and scan
-----------------------

The clock, reset and scan ports of rca_top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Function
   * - clk
     - 1
     - in
     - Agent clock, 1.2 GHz (833.3 ps) in functional mode, 100 MHz in scan
       shift
   * - rst_n
     - 1
     - in
     - Agent reset, active low, asserted asynchronously, released through
       a two-edge reset synchronizer
   * - hclk
     - 1
     - in
     - AHB-Lite clock, 300 MHz (3.333 ns), asynchronous to clk
   * - ahb_hresetn
     - 1
     - in
     - AHB-Lite reset, active low, released synchronously to hclk
   * - scan_en
     - 1
     - in
     - Scan shift enable, also enables every clock gate
   * - scan_mode
     - 1
     - in
     - Scan mode, holds the synchronized resets released
   * - scan_in
     - 71
     - in
     - Scan chain inputs
   * - scan_out
     - 71
     - out
     - Scan chain outputs

The scan chains are numbered as follows. Slice i holds chains 8i to 8i + 7,
chains 64 to 69 are the top's clk chains and chain 70 is the top's hclk
chain. Every chain stays in one clock domain and holds at most 2,000 flops.
In functional mode scan_en and scan_mode must be held low.

Fabric ports
------------

Each of the eight fabric ports pairs a notification channel with a
completion channel. Port i serves slice i and carries only line addresses
with bits [7:5] equal to i. The fields of port i occupy bits
[W·i + W − 1 : W·i] of each bus, where W is the field width in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - fab_ntf_valid
     - 8 × 1
     - in
     - Notification valid
   * - fab_ntf_ready
     - 8 × 1
     - out
     - Notification ready (registered)
   * - fab_ntf_addr
     - 8 × 40
     - in
     - Line address, byte address bits [45:6]
   * - fab_ntf_region
     - 8 × 5
     - in
     - Region number
   * - fab_ntf_epoch
     - 8 × 8
     - in
     - Epoch of the write
   * - fab_cpl_valid
     - 8 × 1
     - in
     - Completion valid
   * - fab_cpl_ready
     - 8 × 1
     - out
     - Completion ready (registered)
   * - fab_cpl_region
     - 8 × 5
     - in
     - Region of the completed write
   * - fab_cpl_epoch
     - 8 × 8
     - in
     - Epoch of the completed write

Delegation messages
-------------------

The host link sends delegation messages on the port below. The fields that
a message type uses are given in section 3.2.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - hl_dlg_valid
     - 1
     - in
     - Message valid
   * - hl_dlg_ready
     - 1
     - out
     - Message ready (registered)
   * - hl_dlg_type
     - 2
     - in
     - DELEGATE 0, CLOSE 1, REVOKE 2, ACK 3
   * - hl_dlg_region
     - 5
     - in
     - Region number
   * - hl_dlg_base
     - 30
     - in
     - Region base, byte address bits [45:16]
   * - hl_dlg_size
     - 6
     - in
     - Region size as log2 of its bytes, 16 to 36
   * - hl_dlg_epoch
     - 8
     - in
     - First open epoch of a delegated region
   * - hl_dlg_tag
     - 32
     - in
     - Acknowledged sequence tag

Egress
------

The egress carries two records a cycle toward the host link. Lane j
occupies bits [W·j + W − 1 : W·j] of each bus. Both lanes share one ready.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - hl_wb_valid
     - 2 × 1
     - out
     - Record valid, one bit a lane
   * - hl_wb_ready
     - 1
     - in
     - Ready for both lanes
   * - hl_wb_kind
     - 2 × 1
     - out
     - WRITEBACK 0, CLOSED 1
   * - hl_wb_block
     - 2 × 35
     - out
     - Block address, line address bits [39:5]
   * - hl_wb_mask
     - 2 × 32
     - out
     - Dirty lines of the block, bit n for line n
   * - hl_wb_region
     - 2 × 5
     - out
     - Region number
   * - hl_wb_epoch
     - 2 × 8
     - out
     - Epoch of the record
   * - hl_wb_tag
     - 2 × 32
     - out
     - Sequence tag

AHB-Lite slave
--------------

The configuration port is an AHB-Lite slave on hclk. HPROT, HBURST and
HMASTLOCK are not used and have no ports.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - ahb_hsel
     - 1
     - in
     - Slave select
   * - ahb_haddr
     - 12
     - in
     - Byte address, bits [1:0] ignored
   * - ahb_htrans
     - 2
     - in
     - Transfer type, NONSEQ and SEQ start a transfer
   * - ahb_hwrite
     - 1
     - in
     - Write when high
   * - ahb_hsize
     - 3
     - in
     - Transfer size, only 32 bits (2) is served
   * - ahb_hwdata
     - 32
     - in
     - Write data
   * - ahb_hready
     - 1
     - in
     - Bus ready, the previous transfer has ended
   * - ahb_hreadyout
     - 1
     - out
     - Slave ready, low during wait states
   * - ahb_hresp
     - 1
     - out
     - Response, OKAY 0, ERROR 1
   * - ahb_hrdata
     - 32
     - out
     - Read data
   * - ahb_irq
     - 1
     - out
     - Interrupt, level, synchronous to hclk

Edges and budgets
-----------------

The pins are placed by interface on the die's edges, with the budgets below.
Budgets are the specification's input and output delays, counted from the
mean clock arrival at the registers. Every input is driven by a
BUFx4_ASAP7_75t_L and every output drives 10 fF. The ECO revision's values
are given where they differ from the base.

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 14 14 12

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - ECO revision
   * - fab_ntf_*, fab_cpl_* inputs
     - north, port i above slice i
     - clk
     - 375 ps
     -
     - 442 ps
   * - fab_ntf_ready, fab_cpl_ready
     - north, port i above slice i
     - clk
     -
     - 375 ps
     - 375 ps
   * - hl_dlg_* inputs, hl_dlg_ready
     - east, south end
     - clk
     - 333 ps
     - 350 ps
     - south, east of the keep-out
   * - hl_wb_ready, hl_wb_* outputs
     - east, south end
     - clk
     - 333 ps
     - 350 ps
     - 433 ps, south, east of the keep-out
   * - ahb_*, hclk
     - west, south end
     - hclk
     - 1.67 ns
     - 1.67 ns
     -
   * - clk, rst_n
     - south, west of the keep-out
     -
     - none, rst_n is asynchronous
     -
     -
   * - scan_*
     - south, west of the keep-out
     - clk or hclk by chain
     - 4 ns in shift, 83 ps nominal in func
     - 4 ns in shift, 83 ps nominal in func
     -

Transfers and formats
=====================

Ready and valid
---------------

A transfer happens at a rising clk edge at which valid and ready are both
high. The sender never waits for ready before raising valid, and once valid
is raised it holds valid and the fields unchanged until the transfer. Every
ready and valid output of the agent comes from a flop, so it changes only at
clk edges. No port accepts a transfer while the logic behind it is in reset
or initializing.

Message types
-------------

The message types and the fields that each uses are given below. Fields that
a type does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Type
     - Code
     - Fields used
     - Effect
   * - DELEGATE
     - 0
     - region, base, size, epoch
     - Delegates a free region with that open epoch
   * - CLOSE
     - 1
     - region
     - Closes the open epoch and opens the next one
   * - REVOKE
     - 2
     - region
     - Closes the open epoch and frees the region once it is closed
   * - ACK
     - 3
     - tag
     - Acknowledges every tag up to and including this one

A region is a power of two from 64 KB (size 16) to 64 GB (size 36), aligned
to its size, so base bits [size − 17 : 0] must be zero. A line address L
lies inside the region when L[39 : size − 6] equals base[29 : size − 16]. A
DELEGATE with a size outside 16 to 36, or with a base that is not aligned,
is logged with ERR_MSG_STATE and dropped.

hl_dlg_ready is high whenever the agent is out of reset and initialized.
The port never stalls behind a close, so an ACK is always accepted.

Tags are compared as serial numbers. Tag a is after tag b when
(a − b) mod 2^32 lies between 1 and 2^31 − 1. An ACK whose tag is not after
SEQ_ACKED changes nothing and is not an error. Otherwise an ACK whose tag is
not after the last stamped tag (SEQ_NEXT − 1) sets SEQ_ACKED to its tag,
and one whose tag is after it is logged with ERR_MSG_STATE and dropped.

Egress records
--------------

The egress carries the two record kinds below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 12 18 20

   * - Record
     - kind
     - block
     - mask
     - region
     - epoch
     - tag
   * - WRITEBACK
     - 0
     - block address
     - dirty lines, never zero
     - region
     - epoch of the lines
     - next tag
   * - CLOSED
     - 1
     - zero
     - zero
     - region
     - the closed epoch
     - next tag

A WRITEBACK reports lines of one block that were recorded in one epoch. It
comes either from an early eviction, when a full set needs a way, or from
the walk of a closing epoch. Every line set in a mask was notified in that
region and epoch, and every recorded line of an epoch is set in at least one
WRITEBACK of that epoch before its CLOSED. A line is reported more than once
only when it was notified again after its block was evicted.

Lane 0 always carries the lower tag. A single record goes on lane 0, and
lane 1 is valid only while lane 0 is valid, with a tag one greater. While
hl_wb_ready is low, both lanes keep their valid and fields. Tags are
stamped in order, one greater for every record, starting from 0 after
reset. A record gets tag t only if (t − SEQ_ACKED) mod 2^32 is at most
2^31 − 2, so the egress stalls once 2^31 − 2 tags are unacknowledged.

WRITEBACK and ACK cover the record only. The host may read the data of a
line reported in epoch e of a region only after the CLOSED of that region
and epoch. A line reported by an early eviction can have a write of the same
epoch still on its way to memory, and only CLOSED states that every such
write has completed.

Region states
=============

A region is FREE, LIVE or REVOKING, and a LIVE region can also hold a
closing epoch. The effect of each message in each state is given below. A
message marked as an error is logged with ERR_MSG_STATE and dropped, and the
region keeps its state. ACK does not depend on any region's state.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Message
     - FREE
     - LIVE, open e
     - LIVE, open e + 1, closing e
     - REVOKING, closing e
   * - DELEGATE (epoch d)
     - LIVE, open d
     - error
     - error
     - error
   * - CLOSE
     - error
     - LIVE, open e + 1, closing e, close queued
     - error
     - error
   * - REVOKE
     - error
     - REVOKING, closing e, close queued
     - error
     - error
   * - close completes
     -
     -
     - LIVE, open e + 1
     - FREE

Epochs count modulo 256. The table entry (RT_STATE) changes within two
cycles of the message's acceptance. A DELEGATE reaches every slice's checks
within 8 cycles of its acceptance. The new state of a CLOSE or REVOKE
reaches the slices when its close starts (section 5.3), and a close
completes when its CLOSED record is stamped. Closes run one at a time in the
order in which their messages were accepted.

Fabric rules
============

Notification checks
-------------------

Every accepted notification is counted in the in-flight counter of its
region and epoch parity (epoch bit 0) in its own slice, whatever its checks
give. It is then recorded only if it passes every check below. The first
check that fails, in the order of the table, gives the error that is logged.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Order
     - The notification passes when
     - Error otherwise
   * - 1
     - its region is LIVE or REVOKING
     - ERR_NOT_DELEGATED
   * - 2
     - its line address lies inside the region
     - ERR_RANGE
   * - 3
     - line address bits [7:5] equal the port number
     - ERR_SLICE
   * - 4
     - its epoch is the open epoch, or the closing epoch and it is not
       marked late
     - ERR_LATE if it is the closing epoch and marked late, ERR_EPOCH
       otherwise

A notification is marked late when the walk of its own epoch (its region,
and an epoch of its parity) has begun in the slice by its first cycle in the
slice's port register or skid entry, and only then. A notification of the
open epoch that is accepted during the closing epoch's walk is therefore
not late. It passes check 4 even if it still waits when its own epoch
later closes, and the drain step of that walk waits for it.

Completions and the in-flight count
-----------------------------------

Every accepted notification, including one that failed its checks, must get
exactly one completion on the same port with the same region and epoch. The
fabric may send a completion only after its notification was accepted, that
is from the cycle after the notification's transfer. A completion decrements
the counter of its region and epoch parity. A completion that finds the
counter at zero is logged with ERR_CPL_ZERO and dropped. fab_cpl_ready is
high whenever the slice is out of reset and initialized.

The counters are 10 bits wide, one for each region and epoch parity in each
slice. fab_ntf_ready is registered from the counters, so it is low in the
cycle after any counter of that slice holds 1,021 or more, and a counter
never passes 1,023. The port is therefore never throttled by the counters
as long as no counter exceeds 1,020. fab_ntf_ready also falls while the
slice's pipeline is stalled, for example behind a held egress. A notification accepted at edge a is counted at edge a + 1,
and a completion accepted at edge c is applied at edge c + 1. At one
notification a cycle on one region and epoch in one slice, the count stays
at or below 1,020 when every completion is accepted at most 1,020 cycles
after its notification. That is the longest completion latency that keeps
the port at full rate.

Epoch change and drain
----------------------

The fabric learns of an epoch change from the agent. When the close of a
region starts, the agent sends the region's new state to every slice and
then sets IRQ_STATUS.drain_request, with the region in STATUS.close_region.
From that cycle both the closing epoch and the new open epoch are recorded.
The accelerator's control then does the following:

#. It reads the new open epoch through the region-table window (RT_INDEX,
   RT_STATE) and moves its writers to it. After a REVOKE it stops every
   writer of the region.
#. It waits until every notification of the closing epoch has been
   accepted and no more will be sent.
#. It writes the region number to DRAIN and clears
   IRQ_STATUS.drain_request.

The agent then waits until every slice's count of the closing epoch is
zero, walks the slices for that region and parity, waits until the host has
acknowledged the epoch's last tag, and sends CLOSED. Completions of the
closing epoch must go on arriving until then. Notifications of the new open
epoch must not be sent before drain_request is raised for the region,
because until then the slices know only the old state and log them with
ERR_EPOCH, even though RT_STATE already shows the new epoch.

Register map
============

Registers
---------

The registers are 32-bit words at the byte offsets below. RO is read-only,
RW read-write, W1C write-one-to-clear, and WO write-only, which reads 0.
Writes to RO registers and to unmapped offsets are ignored, and unmapped
offsets read 0, all with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 46 24

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] identification
     - 0x52434101
   * - 0x004
     - CONFIG
     - RO
     - [3:0] slices, [7:4] banks, [13:8] regions
     - 0x00002048
   * - 0x008
     - CTRL
     - RW
     - [0] irq_enable_global
     - 0x00000000
   * - 0x010
     - STATUS
     - RO
     - [0] init_done, [1] close_busy, [2] drain_wait, [12:8] close_region
     - 0x00000001 once initialized
   * - 0x014
     - IRQ_STATUS
     - W1C
     - [0] closed, [1] drain_request, [2] error
     - 0x00000000
   * - 0x018
     - IRQ_ENABLE
     - RW
     - [2:0] one enable for each IRQ_STATUS bit
     - 0x00000000
   * - 0x01C
     - DRAIN
     - WO
     - [4:0] region whose closing epoch has drained
     - reads 0
   * - 0x020
     - ERR_FIRST
     - RO
     - [31] valid, [23:16] epoch, [12:8] region, [7:4] source, [3:0] code
     - 0x00000000
   * - 0x024
     - ERR_COUNT
     - RO
     - [31:0] errors logged, saturating
     - 0x00000000
   * - 0x028
     - ERR_CLEAR
     - WO
     - any write clears ERR_FIRST and ERR_COUNT
     - reads 0
   * - 0x030
     - EV_NTF
     - RO
     - [31:0] accepted notifications, all ports, wrapping
     - 0x00000000
   * - 0x034
     - EV_WB
     - RO
     - [31:0] WRITEBACK records transferred on the egress, wrapping
     - 0x00000000
   * - 0x038
     - EV_EVICT
     - RO
     - [31:0] records from early evictions, counted as they leave their
       slice, wrapping
     - 0x00000000
   * - 0x03C
     - EV_CLOSED
     - RO
     - [31:0] CLOSED records transferred on the egress, wrapping
     - 0x00000000
   * - 0x040
     - RT_INDEX
     - RW
     - [4:0] region shown in RT_STATE, RT_BASE and RT_SIZE
     - 0x00000000
   * - 0x044
     - RT_STATE
     - RO
     - [1:0] state, [2] closing, [15:8] open epoch, [23:16] closing epoch
     - 0x00000000
   * - 0x048
     - RT_BASE
     - RO
     - [29:0] base of the last DELEGATE taken for the region since reset,
       kept after the region becomes FREE (0 for a region never delegated)
     - 0x00000000
   * - 0x04C
     - RT_SIZE
     - RO
     - [5:0] size of the last DELEGATE taken for the region since reset,
       kept after the region becomes FREE (0 for a region never delegated)
     - 0x00000000
   * - 0x050
     - SEQ_NEXT
     - RO
     - [31:0] tag of the next record
     - 0x00000000
   * - 0x054
     - SEQ_ACKED
     - RO
     - [31:0] last acknowledged tag
     - 0xFFFFFFFF

Unlisted bits read 0. CONFIG gives 8 slices, BANKS banks a slice (4) and 32
regions. Its value in rca_top_b2 is given in section 12.2.

Field rules
-----------

The status, interrupt, event and sequence fields behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Rule
   * - STATUS.init_done
     - High once every bank has cleared its tags after rst_n
   * - STATUS.close_busy
     - High from the start of a close until its CLOSED is stamped
   * - STATUS.drain_wait
     - High while the close under way waits for its DRAIN write
   * - STATUS.close_region
     - Region of the close under way, kept after it completes
   * - IRQ_STATUS.closed
     - Set when a CLOSED record is stamped
   * - IRQ_STATUS.drain_request
     - Set when a close starts to wait for its DRAIN write, once its new
       state has reached every slice. A write of 1 has no effect while
       STATUS.drain_wait is high, so the bit stays set while any close
       waits for its DRAIN write
   * - IRQ_STATUS.error
     - Set with every logged error
   * - RT_STATE.state
     - 0 FREE, 1 LIVE, 2 REVOKING
   * - RT_STATE.closing
     - High while the region has a closing epoch, that is LIVE with a close
       queued or under way, or REVOKING
   * - RT_STATE epochs
     - Each epoch field reads 0 when the region has no such epoch
   * - EV_NTF
     - Counts a notification at edge a + 3 if it was accepted at edge a
   * - EV_WB, EV_CLOSED
     - Count a record transferred on the egress at edge t, EV_WB at edge
       t + 2 and EV_CLOSED at edge t + 1
   * - EV_EVICT
     - Counts a record at edge t + 3 if it left its slice at edge t
   * - SEQ_NEXT
     - Counts a record at the edge at which it is stamped. Up to four
       stamped records can still wait for their transfer on the egress

A bit of IRQ_STATUS that is set by an event and cleared by a write in the
same cycle stays set. ahb_irq is CTRL[0] AND the OR of
(IRQ_STATUS AND IRQ_ENABLE). It is computed on the clk side and passes a
two-flop synchronizer to hclk and an output register, so it follows a
change within four hclk edges. It is low while ahb_hresetn is asserted, and
from the fourth hclk edge after rst_n is asserted.

A DRAIN write is taken when STATUS.drain_wait is high and its bits [4:0]
equal STATUS.close_region. Bits [31:5] are ignored. Any other DRAIN write is
logged with ERR_DRAIN and ignored, and the close under way goes on waiting.

Errors
======

Error codes
-----------

The error codes are given below, with the unit that reports each and what
the log's region and epoch fields hold.

.. list-table::
   :header-rows: 1
   :widths: 22 7 13 58

   * - Code
     - Value
     - Source
     - Cause, region and epoch logged
   * - ERR_NONE
     - 0
     -
     - No error
   * - ERR_NOT_DELEGATED
     - 1
     - slice
     - Notification for a FREE region, its region and epoch
   * - ERR_RANGE
     - 2
     - slice
     - Notification outside its region, its region and epoch
   * - ERR_EPOCH
     - 3
     - slice
     - Notification of neither live epoch, its region and epoch
   * - ERR_SLICE
     - 4
     - slice
     - Notification on the wrong port, its region and epoch
   * - ERR_CPL_ZERO
     - 5
     - slice
     - Completion on a zero count, its region and epoch
   * - ERR_LATE
     - 6
     - slice
     - Notification of the closing epoch after the walk began, its region
       and epoch
   * - ERR_MSG_STATE
     - 8
     - top
     - Delegation message that does not fit the region's state, a malformed
       DELEGATE or an ACK of an unstamped tag, with hl_dlg_region and
       hl_dlg_epoch as received
   * - ERR_DRAIN
     - 9
     - top
     - DRAIN write that no close waits for, the value written as region and
       epoch 0

First-error log
---------------

ERR_FIRST holds the first error logged since reset or since the last write
to ERR_CLEAR, with valid set. Its source field is the slice number (0 to 7)
or 8 for the top. When several errors are logged in one cycle, ERR_FIRST
takes the one with the lowest source number, and at the top ERR_MSG_STATE
before ERR_DRAIN. ERR_COUNT counts every error reported and stops at
0xFFFFFFFF. An error in the same cycle as a write to ERR_CLEAR is kept as
the first error of the new log, with a count of one.

A notification's error is found when it leaves the port register, in the
cycle after its acceptance unless the pipeline holds it, and a completion's
error in the cycle after its acceptance. A delegation message's error is
found in the cycle after its acceptance. An error found in the cycle that
ends at edge k is counted in ERR_COUNT, held in ERR_FIRST if it is the
first, and sets IRQ_STATUS.error, all at edge k + 3.

A slice can find two errors in one cycle, one in its notification checks
and one at its completion port. It then reports the notification's error
with err_second high, and the top counts both. ERR_FIRST can take only the
notification's error from that report, so every error is counted once.

Resets
======

Reset of the agent clock domain
-------------------------------

rst_n resets every clk-side flop. The ready and valid outputs fall at a clk
edge, no later than the third edge after rst_n falls. Every record,
count, region and register on the clk side is lost, including the
registers read over AHB. The hclk side stays out of reset. It sees the clk
side in reset within 2 clk cycles plus 3 hclk cycles after rst_n falls, and
from then until it sees the initialization finished it answers every AHB
access with a two-cycle ERROR response with no wait state before it. An
access that started earlier ends with OKAY if the clk side had served it,
otherwise with ERROR.

After rst_n is released, each bank clears its tag words (256 writes). The
fabric ports of a slice become ready when its banks are done, and
hl_dlg_ready when all eight slices are done, between 256 and 300 cycles
after the release. AHB accesses are served from the first hclk edge at which
the hclk side sees the initialization finished, within three hclk cycles of
it.

Reset of the AHB-Lite domain
----------------------------

ahb_hresetn resets only the hclk side of the slave. While it is asserted,
ahb_hreadyout is high, ahb_hresp is OKAY and ahb_irq is low, and no transfer
is taken. The transfer in the first cycle after the release is taken. Every
register and all clk-side state is kept. A write that was waiting when
ahb_hresetn fell can take effect or not.

Minimum lengths
---------------

The two resets have the minimum lengths below, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum
     - Derivation
   * - rst_n
     - 4 clk cycles, and 2 clk cycles plus 3 hclk cycles (11.7 ns, or 14
       clk cycles, at the nominal clocks)
     - The two synchronizer flops clear at once. The registered copies
       have no asynchronous clear, so the top's copies fall at the first
       clk edge, the top's flops and the slices' registered copies at the
       second and the slices' flops at the third. One more
       cycle covers rst_n falling just after an edge. The clk side's ready
       flag falls at the second edge and reaches the AHB slave through a
       two-flop synchronizer, which with the arrival phase takes 3 hclk
       cycles. An access whose request is in the crossing when rst_n falls
       is refused by the clk side at the second edge, or at the third if
       the request has only just risen, and the refusal returns the same
       way. The slave has therefore given up such an access before the
       release, and its two-cycle ERROR response ends within three hclk
       cycles after it.
   * - ahb_hresetn
     - 3 hclk cycles
     - The request falls at the first hclk edge in reset. The clk side sees
       it after two clk edges and drops its acknowledge at the third, within
       one hclk cycle at the nominal clocks. The acknowledge then passes two
       hclk synchronizer stages, so the crossing is idle before the first
       transfer after the release.

Both resets can be asserted together, in either order and for any overlap,
as long as each meets its own minimum.

AHB-Lite accesses
=================

Only 32-bit transfers (ahb_hsize 2) are served. A transfer of any other
size gets a two-cycle ERROR response with no wait state before it, and has
no effect. A register access crosses to clk and back through a four-phase
request and acknowledge with two-flop synchronizers, and the slave holds
ahb_hreadyout low until it returns. At the nominal clocks an access takes
at most 8 wait states. The read data is valid in the cycle that ends the
access with OKAY.

Requests that meet
==================

The outcome where two requests meet on one address or resource is given
below. Where the order is free, either outcome listed can happen.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Notification to a block whose merge-buffer entry is in its bank
       read
     - Forwarded into that entry's write, so one way holds both lines
   * - Notification to a block with a waiting merge-buffer entry
     - Merged into the entry
   * - Notification to a bank that the walker is reading
     - The merge buffer has the bank first. The walker takes idle update
       slots and at least one in four, so its reads end within 2,048
       cycles. Its records then leave at the egress's two a cycle, shared
       with the other slices, so a whole walk takes up to 2,048 cycles plus
       half its record count
   * - Notification of the closing epoch still on its way to its bank when
       the walk arrives
     - The bank's walk waits in its drain step until the notification is
       written at E5, and reads its first set no sooner than two cycles
       after that write (Seward-RCA Specification, section 4.6)
   * - Notification to a block whose way is being evicted
     - The eviction's WRITEBACK holds the earlier lines, and the new line
       is recorded in a new way and reported in a later WRITEBACK of the
       same block and epoch
   * - Notification and its own completion
     - The notification is counted at least one edge before the completion
       can reach the counter. An increment and a decrement of one counter
       at one edge both take effect
   * - Notification of a region within 8 cycles of its DELEGATE
     - Order free, checked against either state
   * - Notification of the new open epoch before drain_request
     - Logged with ERR_EPOCH, not recorded
   * - ACK and a close under way
     - The ACK is accepted. SEQ_ACKED is compared with the epoch's last
       tag once that tag is known, so an ACK sent earlier also counts
   * - Second CLOSE of a closing region
     - Logged with ERR_MSG_STATE and dropped, the first close goes on
   * - DELEGATE or REVOKE of a region that is closing
     - Logged with ERR_MSG_STATE and dropped. A REVOKE sent after the
       CLOSED is taken
   * - CLOSE or REVOKE of another region during a close
     - Taken and queued, run after the closes accepted before it
   * - DRAIN write for the wrong region, or with no close waiting
     - Logged with ERR_DRAIN and ignored
   * - DRAIN write and the start of its close
     - The write is judged when it reaches the clk side during its wait
       states. It is taken if STATUS.drain_wait is high then, and logged
       with ERR_DRAIN otherwise
   * - AHB access while rst_n is asserted or the clk side initializes
     - ERROR, no effect
   * - AHB access waiting when rst_n falls
     - Order free, OKAY if already served, ERROR otherwise
   * - AHB access while ahb_hresetn is asserted
     - Not taken, ahb_hreadyout high, OKAY
   * - AHB access waiting when ahb_hresetn falls
     - Order free, a write takes effect or not
   * - Two records on the egress in one cycle
     - Lane 0 holds the lower tag
   * - Records of one slice
     - Keep their order. The order between slices is free
   * - WRITEBACK records and the CLOSED of their epoch
     - Every WRITEBACK of a region and epoch comes before its CLOSED
   * - Event and W1C clear of one IRQ_STATUS bit in one cycle
     - The bit stays set
   * - Notification error and completion error in one slice and cycle
     - Both counted, the notification's error is the one that can be
       logged first
   * - Error and a write to ERR_CLEAR in one cycle
     - The error is the first of the new log, with a count of one

Slice interface
===============

Ports of rca_slice
------------------

rca_slice is the partition placed eight times. Its fabric ports are the top's
port i passed straight through, and its remaining ports face the top's spine
on the slice's south edge. Every port is synchronous to clk. The budgets of
the slice ports are given in the Seward-RCA Specification, section 9.3.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 66

   * - Port
     - Width
     - Dir
     - Function
   * - clk
     - 1
     - in
     - Agent clock
   * - rst_n
     - 1
     - in
     - Reset from the top's registered copy, active low, synchronous to clk
   * - slice_id
     - 3
     - in
     - Slice number, tied at the top to the instance's index (0 to 7)
   * - scan_en, scan_mode
     - 1 each
     - in
     - As at the top
   * - scan_in, scan_out
     - 8 each
     - in, out
     - The slice's eight chains
   * - fab_ntf_*, fab_cpl_*
     -
     -
     - Fabric port, one field of the top's buses
   * - bc_valid
     - 1
     - in
     - Region-state update valid, one a cycle
   * - bc_region
     - 5
     - in
     - Region updated
   * - bc_live
     - 1
     - in
     - The region has an open epoch
   * - bc_base, bc_size
     - 30, 6
     - in
     - Region base and size
   * - bc_open_epoch
     - 8
     - in
     - Open epoch
   * - bc_closing
     - 1
     - in
     - The region has a closing epoch
   * - bc_closing_epoch
     - 8
     - in
     - Closing epoch
   * - wk_valid
     - 1
     - in
     - Walk start, one cycle
   * - wk_region, wk_parity
     - 5, 1
     - in
     - Region and epoch parity of the walk
   * - cl_region, cl_parity
     - 5, 1
     - in
     - Counter queried
   * - cl_zero
     - 1
     - out
     - The queried counter is zero (registered)
   * - wb_valid, wb_ready
     - 1, 1
     - out, in
     - Writeback stream handshake
   * - wb_marker
     - 1
     - out
     - The record is the walk's end marker
   * - wb_block
     - 35
     - out
     - Block address
   * - wb_mask
     - 32
     - out
     - Dirty lines
   * - wb_region
     - 5
     - out
     - Region
   * - wb_epoch
     - 8
     - out
     - Epoch
   * - err_valid
     - 1
     - out
     - Error report, one cycle an error
   * - err_code, err_region, err_epoch
     - 4, 5, 8
     - out
     - Error code, region and epoch
   * - err_second
     - 1
     - out
     - A completion error was found in the same cycle as the reported
       notification error
   * - ev_evict
     - 1
     - out
     - One-cycle pulse in the cycle after a record from an early eviction
       is transferred (registered)
   * - init_done
     - 1
     - out
     - The banks have cleared their tags, high until the next reset

Broadcast, walk and count query
-------------------------------

A broadcast update taken at the edge at which bc_valid is high is written
into the slice's shadow entry of bc_region at the following edge, and E1
checks from then on see it. The region is FREE in the shadow when bc_live
and bc_closing are both low, LIVE when bc_live is high, and REVOKING when
only bc_closing is high. The top sends every update to all eight slices
with the same latency.

wk_valid starts the walk of (wk_region, wk_parity) in every bank. A
notification of wk_region with an epoch of parity wk_parity that is accepted
after the edge at which wk_valid is high, and before the region's next
broadcast update, is marked late (section 5.1). It fails with ERR_LATE if
its epoch is the closing one. One accepted at that edge or earlier is not
late, and if it is recorded it reaches its bank before the walk reads its
set. The top starts a walk only after every slice reported cl_zero for that
region and parity, and starts no second walk before the first one's eight
markers have arrived.

cl_region and cl_parity are registered at the slice's edge, and cl_zero is
a register behind them. In each cycle cl_zero is high when the counter
addressed by cl_region and cl_parity two edges earlier was zero at the
previous edge. The top holds cl_region and cl_parity steady while it waits
and reads cl_zero from the third cycle after setting them.

Writeback record and marker
---------------------------

The slice sends one record a cycle on wb_* under the ready and valid rule.
A WRITEBACK has wb_marker low and carries the block address
(line address bits [39:5]), the dirty lines, the region and the full epoch,
rebuilt from the way's epoch parity and the slice's shadow of the region.
A marker has wb_marker high, the region and closing epoch of the walk, and
zero block and mask. The slice sends it once no record of the walk's region
and epoch is left in the slice, early evictions included, so every such
record has been sent once the marker has been sent.

Two-bank derivative
===================

Levels and ports
----------------

The two-bank derivative rca_top_b2 is the agent built with two banks in
each slice. Its slice level rca_slice_b2 is placed eight times in it, as
u_slice_0 to u_slice_7. The two levels have exactly the ports of rca_top and
rca_slice (sections 2 and 11.1), with the same names and widths in the
same fab_*, hl_* and ahb_* groups. The clocks (clk and hclk), the modes
(func and shift), the scan chains, transfers, records, registers, errors
and resets are the base's. The pins lie on the base revision's edges with
its budgets (section 2.6), not the ECO revision's, and the block leaves the
base's 80 × 50 um keep-out at the centre of its south edge.

The names of the derivative's levels in the hand-off are given below. The
Liberty libraries are named by corner (slow, typical and fast).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Cell
     - Liberty libraries
   * - rca_slice_b2
     - rca_slice_b2
     - rca_slice_b2_slow, rca_slice_b2_typical, rca_slice_b2_fast
   * - rca_top_b2
     - rca_top_b2
     - rca_top_b2_slow, rca_top_b2_typical, rca_top_b2_fast

Registers
---------

CONFIG is the only register that reports the bank count. It is a constant,
so it holds its value from reset and reads it whenever the clk side serves
an access. ID is the base's (0x52434101), so software tells the two tops
apart by CONFIG.banks. The fields of CONFIG in both tops are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Field
     - Bits
     - rca_top
     - rca_top_b2
   * - slices
     - [3:0]
     - 8
     - 8
   * - banks
     - [7:4]
     - 4
     - 2
   * - regions
     - [13:8]
     - 32
     - 32
   * - Reset and read value
     -
     - 0x00002048
     - 0x00002028

STATUS.init_done rises once both banks of every slice have cleared their
tags. The banks clear in parallel, so the ports become ready within the
base's 256 to 300 cycles after the release of rst_n (section 8.1).

Rates and times
---------------

The fabric sees the same address map. Port i still carries the line
addresses with bits [7:5] equal to i, and hl_wb_block and wb_block carry the
35-bit block address, line address bits [39:5]. Only the bank select inside
a slice moves (Seward-RCA Specification, section 13.2). The figures that
change are given below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - rca_top
     - rca_top_b2
   * - Blocks of 2 KB tracked by the agent
     - 32,768 (64 MB)
     - 16,384 (32 MB)
   * - Random notifications sustained by a slice
     - 1 a cycle
     - 0.5 a cycle
   * - Records of one walk, at most
     - 32,768
     - 16,384
   * - Cycles of those records at the egress, at most
     - 16,384
     - 8,192

A slice still takes one notification a cycle on a stream. On random
addresses fab_ntf_ready falls more often, because a slice sustains half the
base's rate, and the throughput goals are given in the Seward-RCA
Specification, section 13.5. A close runs the steps of section 5.3 after its
DRAIN write. The walk's reads end within 2,048 cycles, as at four banks, and
with hl_wb_ready high its records then add at most the cycles in the table.

Speed grade 1300
================

The speed grade rca_top_1300 is the agent with the base's function closed
at a clk period of 769.2 ps (1.3 GHz). Its slice level rca_slice_1300 is
placed eight times in it, as u_slice_0 to u_slice_7. The two levels have
exactly the ports of rca_top and rca_slice, with the same names, widths,
pins and edges, and the block leaves the base's 80 × 50 um keep-out at the
centre of its south edge. Transfers, records, registers (ID and CONFIG
included, which read as in rca_top), errors, resets, scan chains and every
cycle count are the base's. hclk stays at 3.333 ns.

The port budgets are the base's fractions of the period, as below; the
AHB-Lite budgets stay 1.67 ns on hclk.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Ports
     - rca_top
     - rca_top_1300
   * - ``fab_`` inputs and ready outputs
     - 375 ps
     - 346.2 ps
   * - ``hl_`` inputs (delegation, hl_wb_ready)
     - 333 ps
     - 307.7 ps
   * - ``hl_`` outputs (egress, hl_dlg_ready)
     - 350 ps
     - 323.1 ps

The names of the speed grade's levels in the hand-off are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Cell
     - Liberty libraries
   * - rca_slice_1300
     - rca_slice_1300
     - rca_slice_1300_slow, rca_slice_1300_typical, rca_slice_1300_fast
   * - rca_top_1300
     - rca_top_1300
     - rca_top_1300_slow, rca_top_1300_typical, rca_top_1300_fast

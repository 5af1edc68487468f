=========================
Seward-RCA Specification
=========================

.. sectnum::

Design overview
===============

Seward-RCA is one of the chip's two delegated-region consistency agents,
one for each host link. The host delegates up to 32 aligned regions of its
memory to the accelerator, each with an epoch. The accelerator's L2 fabric
reports every line that it writes into a region, and the agent keeps a
table of the dirty 2 KB blocks. It reports dirty blocks toward the host
link as WRITEBACK records, each stamped in order with a 32-bit sequence
tag, and it closes an epoch only when every write of that epoch has
completed and the host has acknowledged the epoch's last tag.

The agent is built in ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C)
and has two levels. The partition rca_slice is hardened once and placed
eight times, as u_slice_0 to u_slice_7. Each slice serves one eighth of the
address space through its own fabric port and holds four banks of dirty
table. The top level rca_top holds the common logic in its own cells: the
region table and its broadcast, the close engine, the writeback merge with
the sequence stage, the host-link ports and the AHB-Lite registers. The
ports, records, registers and resets are given in the Seward-RCA Interface.

The planned sizes are given below. BANKS is the sizing parameter. It is 4
as planned and can be 2, because the bank is selected by address bits. The
base is built at 4, and the two-bank derivative of section 13 at 2.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Level
     - Instances (estimate)
     - SRAMs
     - Sizing
   * - rca_slice
     - 35,000
     - 8 fakeram_256x128
     - BANKS = 4 (2 or 4)
   * - rca_top, own logic
     - 25,000
     - none
     -
   * - Agent
     - about 305,000
     - 64
     -

BANKS is fixed after the first synthesis, at whichever of 4 and 2 comes
nearer to 35,000 instances a slice. If 4 is still well under that figure,
the estimate is corrected, and nothing is added to reach it.

Addresses and tables
====================

Line address
------------

Lines are 64 bytes and blocks are 2 KB, so a block holds 32 lines. A
notification carries a 40-bit line address, which is bits [45:6] of the
byte address. The line address is divided as below at four banks. Its
fields at two banks are given in section 13.2.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [4:0]
     - line
     - Bit of the block's dirty mask
   * - [7:5]
     - slice
     - Slice and fabric port
   * - [9:8]
     - bank
     - Bank in the slice
   * - [17:10]
     - set
     - SRAM word in the bank
   * - [39:18]
     - tag
     - Block address bits above the set, held in the way

The block address is line address bits [39:5] (35 bits).

Tag and mask words
------------------

Each bank holds one tag SRAM and one mask SRAM, both 256 words of 128
bits with one read-write port and no write mask. A word holds four ways,
and way w occupies bits [32w + 31 : 32w]. The fields of a way in the tag
word are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - Bits of the way
     - Field
     - Width
     - Content
   * - [31]
     - valid
     - 1
     - The way holds a block
   * - [30:29]
     - age
     - 2
     - Recency, 0 for the most recent
   * - [28]
     - parity
     - 1
     - Bit 0 of the epoch whose lines the way holds
   * - [27:23]
     - region
     - 5
     - Region number
   * - [22:0]
     - tag
     - 23
     - Block address bits above the set, bit 22 zero at four banks and
       used at two

The mask word holds each way's 32-line dirty mask in the same position,
with bit n for line n of the block. Epoch parity is enough in a way because
a region has at most two live epochs, the open one and the one closing, and
these differ in bit 0.

A slice tracks BANKS × 256 × 4 blocks of 2 KB, which is 8 MB at four banks,
and the agent tracks 64 MB.

Clocks, resets and modes
========================

Clocks and modes
----------------

The agent has the two clocks below, asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - Clock
     - Port
     - func
     - shift
     - Logic
   * - clk
     - clk
     - 833.3 ps
     - 10 ns
     - Slices and top-level logic
   * - hclk
     - hclk
     - 3.333 ns
     - 10 ns
     - AHB-Lite side of the slave

The modes are func (scan_en 0, scan_mode 0) and shift (scan_en 1,
scan_mode 1). Setup uncertainty is 25 ps and hold uncertainty 8 ps in both.
Timing carries 5% OCV on cells and nets and 10% on the SRAMs. The SRAM's
Liberty view is typical only, so every timing and power figure that
depends on an SRAM is an estimate.

Resets
------

Each clock domain has its own active-low reset. rst_n is asynchronous. The
rca_reset_sync wrapper asserts it at once and releases it after two clk
edges. Registers in the top take copies of its output. These copies reset
every other clk flop of the top synchronously and drive the rst_n port of
each slice, where the slice registers it once more for its own flops. The
top's copies and each slice's copy are plain flops on clk with no
asynchronous clear. Only the two synchronizer flops clear asynchronously,
so every other flop can be a scan flop. Each ready and valid output toward
the fabric and the host link comes from a flop reset by the same copy as
the logic behind it, so it changes only at clk edges and falls in the cycle
in which that logic enters reset.

ahb_hresetn is released synchronously to hclk, as AHB-Lite requires. The
AHB slave uses it as a synchronous reset, timed like its other inputs.
While it is asserted the slave drives HREADYOUT high and HRESP OKAY, and it
takes a transfer in the first cycle after the release.

After rst_n is released each bank writes zeros to all 256 words of its tag
SRAM. The mask SRAM is not cleared, because a way's mask is written whole
when the way is allocated. The fabric and delegation ports stay not ready
until every bank is done. What a reset of one domain alone does, and each
reset's minimum length, are given in the Seward-RCA Interface, section 8.

Scan
----

Scan is full mux-D scan on SDFH flops. Their only output is QN, so a chain
can invert its data. There are 71 chains: eight in each slice, six clk
chains in the top and one hclk chain. A chain stays in one clock domain,
holds at most 2,000 flops, and never ends on a synchronizer's first stage.
The reset synchronizer flops are not scanned. In shift mode scan_mode holds
the synchronized reset released, and scan_en enables every clock gate
(rca_clock_gate around an ICG cell) through its test enable. The slice has
130 gates (98 at BANKS = 2) and the top 82, 80 of them on clk and 2 on
hclk; section 15 lists them. The flops behind one gate follow each other
in their chain, so that a chain crosses between the trees behind two gates
only where one group ends. The scan ports are declared in the RTL at both
levels, with the outputs tied low until the chains are stitched.

Slice
=====

Notification pipeline
---------------------

A notification passes the stages below. It is recorded at E5 when nothing
else waits for its bank, so it is written within five cycles of its port
register.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Stage
     - Placed in
     - Work
   * - E0
     - north strip
     - Port register, count in the in-flight counter at the end of the
       cycle
   * - E1
     - north strip
     - Region, range, slice and epoch checks against the region shadow,
       bank, set and line decode
   * - E2
     - bank channel
     - Bank entry register, which absorbs the wire to the far bank
   * - E3
     - bank channel
     - Merge buffer match and forward, or allocate, in one cycle
   * - E4
     - bank channel
     - Read of the tag and mask words
   * - E5
     - bank channel
     - Way compare, age update, victim choice, mask merge and write of both
       words

A completion has its own port register (C0) in the north strip and is
applied to its counter at C1. A notification that fails a check at E1 is
logged and goes no further.

Bank read-modify-write
----------------------

A bank alternates a read cycle and a write cycle. A read at E4 is always
followed by the write of the same set at E5, and the next read can start in
the cycle after that write, so a bank takes one update every two cycles.
The read data of both SRAMs passes through the way compare and the mask
merge into the write data within one cycle. That loop is the design's
first timing risk, and the first placement is judged on it (estimate,
because it rests on the typical-only SRAM view).

If the loop cannot meet 833 ps, the fallback registers the read data and
pairs reads and writes on demand (read A, read B, write A, write B), with a
forward from A's write data to B when both address one set. An idle bank
then starts its read at E3 from E2's set, beside the merge-buffer match,
and drops the read if the notification merges into a waiting entry, so the
write stays at E5. The fallback is model-checked before it is built.

Merge buffer
------------

Each bank has a merge buffer of four entries. An entry holds a block
address, region, epoch parity and a 32-line mask, and entries go to the
bank in the order in which they were allocated. At E3 a notification is
compared with the entry in its read cycle and with every waiting entry. It
is handled as follows:

#. If it matches the entry in its read cycle, its line is forwarded into
   that entry's write.
#. Otherwise, if it matches a waiting entry, its line is merged into that
   entry's mask.
#. Otherwise it takes a free entry.
#. With no free entry it waits at E3, and the stall reaches back to the
   port, whose registered ready falls.

A match needs the same block address, region and epoch parity. A
notification that meets an entry in its write cycle does not match and
takes a new entry, whose read in a later cycle sees the written word.

Replacement and early eviction
------------------------------

At E5 the entry's block is looked up among the four ways of its set. A way
hits when it is valid and its tag, region and parity equal the entry's.
On a hit the entry's mask is ORed into the way. On a miss the entry takes
the lowest-numbered invalid way. In a full set the victim is the
lowest-numbered way of age 3, and its block, mask, region and parity go to
the writeback queue as an early eviction before the new block takes the
way.

Ages rank the valid ways by recency. When way w is hit or allocated, every
other valid way younger than w's old age increments its age, saturating at
3, and w takes age 0. An allocated way counts as age 3 before the
update. Ties can form only at age 3, so a full set always holds a way of
age 3.

In-flight counters
------------------

Each slice keeps 32 × 2 counters of 10 bits, one for each region and epoch
parity. A notification is counted in the cycle after it is accepted into
E0, wherever it then waits and whatever its checks give, and a completion
is applied one stage after its own port register. A completion can be
accepted at the earliest in the cycle after its notification, so it never
reaches its counter first. The registered fab_ntf_ready falls while any
counter is within two of 1,023, so an increment never overflows. A
completion that finds a zero count is logged and dropped. The count query
(cl_region, cl_parity) reads one counter for the close engine and returns
the registered cl_zero.

Walker
------

Each bank has a walker. When wk_valid arrives, the walker first lets every
entry of the walk's region and parity that is not marked late, from E0
through the merge buffer, reach the bank. It then visits every set through
the same read and write alternation. For each set it invalidates every way
of that region and parity and sends those ways to the writeback queue. A
valid way always holds at least one dirty line, since a way is only
allocated by a line.

The merge buffer has priority for the bank's update slots. The walker takes
every idle slot and at least one slot in four, so the random rate holds
during a walk and every walk ends.

The slice marks a notification late in its first cycle in the port
register or skid entry if the walk of its own epoch (its region, and an
epoch of its parity) has begun by then. A late notification of the closing
epoch is counted, logged with ERR_LATE and not recorded. One that was
accepted before the walk began and still waits in E0 is not late, and is
drained to the bank. A notification of the open epoch that is accepted
during the closing epoch's walk is not late either, so if it still waits in
E0 when its own epoch later closes, it is recorded and the drain step of
that walk waits for it.

The walker leaves its drain step in the cycle after the last entry of the
walk's region and parity has been written at E5, and reads its first set in
the cycle after that. A walk's first read therefore comes no sooner than
two cycles after that write. A walker that left one cycle sooner would
still read the written words, so only the walk's timing shows the rule. It
is measured in one directed case. Bank 0 of slice 0 is stopped behind the
held egress, with one notification of the closing epoch as the only entry
of its merge buffer, its line in set 100 and no other block of that region
in the agent. The walk has reached the slice and every other bank is idle.
From the first cycle that hl_wb_ready is high again, the line's WRITEBACK
must come no sooner than 218 cycles. The drain step takes 2 of them and the
reads of sets 0 to 100 take 200. The other 16 cycles are the bank's waiting
eviction with the notification's read and write before the drain step, and
the record's way from the walk's read to the egress after it. A design with
a longer pipeline meets the bound with a larger count.

Writeback queue
---------------

The writeback queue takes early evictions and walk writebacks from the four
banks. A bank passes its records on through holding registers, the walk
holding registers for the ways of a walked set and the eviction register for
an early eviction. Each bank has a queue of two records, and the slice sends
one record a cycle from the banks' queues by round robin, from the slice's
south edge on wb_*. A bank whose update would produce a record waits while
its own queue is full. Each WRITEBACK carries the full 8-bit epoch, rebuilt
from the way's parity and the region shadow. It is the open epoch when the
parity equals the open epoch's bit 0, and the closing epoch otherwise.

A bank's walk is finished only once its eviction register holds no record
of the walked region and epoch. The slice adds its marker when every bank
has finished its walk and no record of the walked region and epoch waits
anywhere in the slice, that is in a bank's walk holding registers, in a
bank's eviction register (an early eviction of that epoch) or in the banks'
queues. Every WRITEBACK of an epoch, early evictions included, therefore
takes a tag at or before the epoch's last tag.

Top-level logic
===============

Region table and broadcast
--------------------------

The region table holds 32 entries of state, open epoch, closing epoch, base
and size. It sits in the host-link block and changes in the cycle after a
delegation message is accepted. Every change that the slices must see is
sent to all eight slices over a pipelined broadcast, one update a cycle,
with equal latency to every slice. A DELEGATE is broadcast when it is
accepted, and a close is broadcast at its first and last steps. A
broadcast reaches every slice's shadow within 8 cycles of the message or
step that caused it.

Close engine
------------

A CLOSE or REVOKE takes effect in the region table when it is accepted and
puts the region in the close queue, which holds one entry for each region.
The close engine runs one close at a time, in queue order, in the steps
below.

#. Broadcast the region's new state (open and closing epoch). Once it has
   reached every slice, set IRQ_STATUS.drain_request and STATUS.close_region.
#. Wait for the fabric's drain confirmation, a write of the region number
   to DRAIN, which says that no more notifications of the closing epoch
   will be sent. Until then both epochs are recorded. Then wait until every
   slice reports the closing epoch's count at zero.
#. Broadcast the walk (wk_valid, region, parity) and collect the eight
   slices' markers at the sequence stage. The last tag stamped by the time
   the eighth marker is taken is the epoch's last tag.
#. Wait until the host has acknowledged that tag and every count of the
   closing epoch is still zero.
#. Stamp and send CLOSED (region, closing epoch), set IRQ_STATUS.closed and
   free the closing epoch. After a REVOKE the region becomes FREE.

The drain step is needed because the accelerator's writers must move to the
new epoch before the old one can be counted out. A CLOSE, DELEGATE or
REVOKE that does not fit the region's state is logged and dropped, so the
delegation port never stalls behind a close and an ACK always passes. The
count check in step 4 makes sure that a late notification of the closing
epoch has also completed before the parity is used again.

Writeback merge and sequence stage
----------------------------------

Each half of the die (slices 0 to 3 and 4 to 7) merges its four writeback
streams by round-robin into two heads, placed in the spine below its own
slices. A half holds at most one record of any slice in its heads, so the
order of each slice's records is kept. The four heads meet at the sequence
stage in the south-east corner, which takes two of them a cycle with the
priority alternating between the halves. The egress therefore carries two
records a cycle even when only one half has any.

The stage stamps the records it takes, lane 0 first, from the registered
count of the cycle before, so the arbiter and the 32-bit counter are not in
one path. Markers are taken from the heads like records but are not sent
and take no tag. Stamping stops while the next tag is 2^31 − 1 ahead of the
last acknowledged one, so the serial-number compare of step 4 stays exact.

AHB-Lite slave and crossing
---------------------------

The AHB-Lite slave sits at the west end of the spine on hclk, and the
registers sit on the clk side beside it. An access crosses to clk through
a four-phase request and acknowledge with two-flop synchronizers, and the
slave adds wait states until the acknowledge returns. The acknowledge
carries an ok flag, which is low when the access was not made.

The request's address, write flag and write data load at the hclk edge at
which the request rises, and the clk side samples them only after its
two-flop synchronizer has passed the request. The read data and the ok flag
are set at the same clk edge as the acknowledge, and the hclk side samples
them only after its two-flop synchronizer has passed the acknowledge. A
maximum delay of one period of the receiving clock bounds each data wire,
so every data bit has settled before it is sampled.

The clk side's ready flag (out of reset and initialized) crosses to hclk
through its own synchronizer. While it is low, the slave answers a new
access with ERROR at once. While the clk side is in reset or initializing,
it acknowledges a request with the ok flag low, so an access already in the
crossing ends with ERROR as well. The interrupt is formed on the clk side
and synchronized to hclk.

Error log and event counters
----------------------------

Each slice reports errors on err_* and early evictions on ev_evict, one a
cycle. The top keeps the first-error log and the error count, and counts
accepted notifications, WRITEBACK records, early evictions and CLOSED
records in 32-bit wrapping counters.

Floorplan
=========

Slice outline
-------------

The slice outline is about 68 × 395 um. The four banks are stacked north to
south, each an 84.5 um row (the SRAM's 84 um and a gap that keeps the lowest
pins of the next SRAM reachable). A bank's tag SRAM (16.72 × 84 um) is placed on
the slice's west edge, mirrored so that its pins face east, its mask SRAM on
the east edge with its pins facing west, and its logic in the 34 um channel
between. The front end (E0 and E1, counters, region shadow) forms a strip
along the north edge, and the writeback queue and broadcast receiver a
strip along the south edge. The fabric pins are on the north edge, and the
spine pins (broadcast, walk, count query, writebacks, errors, clock, reset
and scan) on the south edge.

Top die
-------

The top die is 631.0 × 468.7 um, against about 634 × 480 um planned. The
slices form one row under the north edge with 10 um channels, behind a
10 um strip for the fabric port buffers, and slice i is placed above fabric
port i. A 75 um spine runs along the
south edge under them. The pin edges are given in the Seward-RCA Interface,
section 2.6.

The 80 × 50 um keep-out for the process monitor and thermal sensor sits at
the centre of the south edge, inside the spine (x 275.5 to 355.5 um, y 0
to 50 um, from the die's south-west corner). It is blocked for cells and for
routing on every layer. The spine passes above it in a 25 um band that
carries the west half's two heads, the broadcast and the register bus. The
AHB slave and the clk side of its crossing sit at the spine's west end. The
host-link block (delegation ingress, region table, close engine, sequence
stage and egress registers) sits in the south-east corner, within 100 um
of both the east edge's southern end and the south edge east of the
keep-out.

Power grid
==========

The slice's grid ends on M6. It has M1 rails, vertical M5 straps that also
reach the SRAMs' M4 supply pins, and horizontal M6 straps that form the
slice's supply pins. The top's grid is an M8 and M9 mesh fed from a bump
array on M9, with via stacks through M7 to the slices' M6 pins and to the
spine's own rails.

The static drop limit of 3% a rail is split between the levels, because
their drops add. The slice has 1% and the top 2%. Each SRAM is counted as
4 mW, so the SRAMs of one slice draw 32 mW and those of the agent 256 mW
(estimate).

Clock plan
==========

clk enters at the south edge, just west of the keep-out near the die's
centre. The top's tree runs a balanced trunk east and west along the spine
to each slice's clock pin at the centre of its south edge. Each slice's
tree rises up the bank channels and carries the SRAM clock pins on the
register tree. hclk enters on the west edge and serves only the AHB side of
the slave.

The top's own registers are balanced to the slices' registers, not to the
slice pins, so the top's tree delays them by the slice's own insertion as
the routed slice's timing view gives it. The budget is 300 ps from the clk
pin to the slice pins and 350 ps inside the slice, which adds up to the
specification's 650 ps insertion. The top's registers must lie within
40 ps of the slices' mean register arrival. The limits of 650 ps insertion
and 120 ps skew are flat figures over every register and SRAM of the agent,
measured by the project's flat timing at SS and FF in both modes.

Sizes and margins
=================

Throughput
----------

A bank has single-port SRAMs, so an update needs a read cycle and a write
cycle, and a bank takes one update every two cycles. On random addresses a
slice's notifications spread evenly over its banks. To keep the queues in
the merge buffers short, a bank is loaded to at most half of its rate, a
quarter of an update a cycle, so a slice sustains BANKS × 1/4 random
notifications a cycle. That is one a cycle at four banks, the port's own
rate, and half a cycle at two banks. On a stream, consecutive lines fall in
one block, and each notification merges into a waiting entry or is
forwarded into the write under way. One update thus absorbs at least two
notifications, and a slice sustains one a cycle.

Merge buffer and counters
-------------------------

The merge buffer has four entries a bank, sized by the random goal. At half
load a bank's four entries are all taken only while notifications to it
arrive faster than its rate for several updates in a row, and the random
goal allows 2% for these stalls (section 10). The in-flight counters have 10 bits. With 1,023 writes
of one region and parity outstanding in a slice, the completion latency
that keeps the port at full rate is 1,020 cycles (Seward-RCA Interface,
section 5.2). Eight-bit counters would cap a one-region stream at 0.85
notifications a cycle at a 300-cycle latency.

A walk visits 256 sets, and the walker gets at least one update slot in
four, each of two cycles, so its reads end within 2,048 cycles. Its
writebacks leave through the egress at two records a cycle for the whole
agent, so with the egress ready a walk ends within 2,048 cycles plus half
the number of its records. The walk and close at two banks are given in
section 13.4.

Port budgets
------------

The top's port budgets are the specification's and are given in the
Seward-RCA Interface, section 2.6. The slice's port budgets are the
project's own and are derived here. They count, like the top's, from the
mean clock arrival at the registers.

The fabric ports pass from the top's north pins through one buffer in the
10 um strip to the slice's north pins. The top's share of such a path is
35 ps for that buffer and its wire and 40 ps for the balance between the
top's registers and the slices' mean (section 8), 75 ps in all. The slice's
fabric inputs are budgeted for the ECO revision's 442 ps plus that share,
517 ps, and its ready outputs get the same 517 ps. The top's layout flow
times the fabric ready outputs at 442 ps in both revisions, although the
specification asks 375 ps of them, so the slice needs no change in the ECO
revision. Inside the slice a fabric path then keeps 833.3 − 517 − 25 =
291 ps, which covers a pin-to-register path in the north strip.

The slice registers every spine port in its south strip, while the top's
spine wires run along the die to the half merges and the south-east corner.
The top therefore gets 60% of the period (500 ps) on every spine port, and
the slice keeps 308 ps. The slice's port budgets are given below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - fab_ntf_*, fab_cpl_* inputs
     - func
     - 517 ps
     -
   * - fab_ntf_ready, fab_cpl_ready
     - func
     -
     - 517 ps
   * - rst_n, bc_*, wk_*, cl_region, cl_parity, wb_ready
     - func
     - 500 ps
     -
   * - cl_zero, wb_*, err_*, ev_evict, init_done
     - func
     -
     - 500 ps
   * - scan_in, scan_out
     - func
     - 333 ps
     - 333 ps
   * - every data port
     - shift
     - 4 ns
     - 4 ns

The scan data pins are still in functional mode and are timed there only so
that every port is constrained. Their 333 ps is the top's nominal 83 ps
(10% of the period at its scan pins) with about 210 ps of wire and the
40 ps balance term.

Uncertainty and OCV
-------------------

The uncertainty is the specification's 25 ps for setup and 8 ps for hold, 3%
and 1% of the period. The clock trees are propagated in timing, so the
uncertainty covers the clock source's jitter and a margin, not skew. The
OCV of 5% on cells and nets and 10% on the SRAMs is applied on top of it.

Outline and utilization
-----------------------

The slice's width follows from one bank row: two SRAMs of 16.72 um and the
34 um channel make 67.44 um, which rounds to 68 um. Its height is four bank
rows of 84 um (336 um) and the north and south strips (59 um together). The
core of 68 × 395 um is 26,860 um², of which the eight SRAMs take 11,236 um²
(41.8%). At the specification's 62%, counted as standard-cell and macro
area over the core, the standard cells may take 5,417 um², or 0.155 um² an
instance at 35,000 instances. The outline's height is set from the first
synthesis to meet 62%. The first synthesis gave 27,436 cells, so the
outline came to 69.6 × 381.5 um with a core of 67.4 × 379.4 um, and the
placed slice stands at 63.0% (run first-place-slice). The top came to
631.0 × 468.7 um.

The top's width is eight slices of 68 um, seven channels of 10 um and 10 um
at each side, 634 um. Its height is the 10 um fabric strip, the 395 um
slices and the 75 um spine, 480 um. The spine holds the top's own
25,000 instances at low density, which leaves room for the ECO's buffers.
The 25 um band above the keep-out carries about 400 signals, against about
1,600 tracks on M2, M4 and M6.

Footprint
---------

A slice tracks BANKS × 256 sets × 4 ways × 2 KB, which is 8 MB at four banks,
and the agent tracks 64 MB. At two banks both halve (section 13.3).

Throughput goals
================

The testbench prints two figures, each the accepted notifications per clk
cycle summed over the eight ports, over a steady window after warm-up, with
the egress always ready. The goals at four banks are given below, and those
at two banks in section 13.5.

.. list-table::
   :header-rows: 1
   :widths: 28 32 10 30

   * - Figure
     - Workload
     - Goal
     - Sign-off figure
   * - stream_ntf_per_cycle
     - every port streams sequential lines, completions 300 cycles after
       their notifications
     - 7.99
     - bench_stream_ntf_per_cycle
   * - random_ntf_per_cycle
     - every port at full rate on random lines within a quarter of the
       tracked footprint
     - 7.84
     - bench_random_ntf_per_cycle

Streaming is required at exactly one notification a cycle on every port,
and 7.99 leaves only the rounding of the window. The random goal is 98% of
eight, which leaves 2% for saturated random arrivals into finite merge
buffers.

ECO provisions
==============

The ECO revision moves the hl_dlg_* and hl_wb_* pins to the south edge east of
the keep-out, raises the fabric input delay to 442 ps and the egress output
delay to 433 ps. The clock tree is frozen, no flop moves, at most 3% of a
level's instances may be added or moved, and the RTL is unchanged. Each ECO
netlist is proved equivalent to the RTL.

The base design is prepared for it in three ways. Every host-link port
register is placed in the south-east corner, so both pin sides are near.
The base flow times the fabric inputs, the fabric ready outputs and the
egress outputs at the revision's budgets, while the sign-off constraints
state the base budgets. Placement density stays low near the host-link
block, so new port buffers legalize without moving registers.

The base's buffer chains between the host-link registers and their pins
run toward the east edge. The ECO therefore moves each chain cell that lies
more than 60 um off the way between its port's registers and the new pin
onto that way, into the place of fill cells of the same width. The
tolerance keeps the cells moved, with the fill that they displace, at about
a third of the 3% allowed (512 of 1,421 instances).

The slice goes into the revision unchanged, because its own port budgets
(section 9.3) already cover the revision's fabric budgets. The terms are
given below, counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - Fabric input
     - Fabric ready
   * - Revision's budget at the top's pin
     - 442 ps
     - 375 ps
   * - Port buffer and its wire in the fabric strip
     - 35 ps
     - 35 ps
   * - Balance of the top's registers to the slices' mean
     - 40 ps
     - 40 ps
   * - Needed at the slice's pin
     - 517 ps
     - 450 ps
   * - Slice's own budget
     - 517 ps
     - 517 ps

The fabric inputs need exactly the slice's 517 ps, and the ready outputs
need 67 ps less than it gives them, so neither changes in the revision
(Seward-RCA Design Review, finding R11).

Verification
============

The specification and a transaction-level reference model in
SystemVerilog come before the RTL. Two Murphi models are checked before the
protocol RTL is written, at the smallest sizes at which requests collide.

The message model (Delegation, notification and close messages) covers
DELEGATE, CLOSE, REVOKE, ACK, notification, completion, WRITEBACK, marker
and CLOSED at two regions and two slices, with four epochs so that a
parity is used again. Tags are cut to 3 bits with a window of three
unacknowledged tags, and counters and queues hold two entries. The fabric
writes one line a region and slice, memory holds the epoch of the last
write that reached it, and an early eviction may take any record. A message
or record that a state does not expect is an error of the model. It checks
that tags arrive in order, that a WRITEBACK names a live epoch, that no
CLOSED goes out before its last tag is acknowledged and every write of its
epoch has completed, and that after CLOSED every write of that epoch was
recorded, named in a WRITEBACK and is in memory. The drain step can be
switched off, which shows the lost write of the case without it.

The pipeline model covers one slice cycle by cycle, E0 to E5 with the
completion port and counters, the merge buffer, the walker and the forward,
with only the stalls and bypasses stated in section 4. It checks that no
completion meets a zero count, that every walk ends, that an uncontended
notification is written within five cycles and that every accepted
notification is written back before the walk's marker.

The self-checking testbench is written from this specification by a
different author than the RTL. Its runs and the findings that they cover
are listed in the Seward-RCA Design Review. The stock fakeram_256x128
simulation model ORs each write into the word, so the project's SRAM
wrapper is simulated with its own model, which writes the word.

No results are given here. Measured figures are kept in the run records,
each under the run that made it.

Two-bank derivative
===================

Levels
------

The two-bank derivative is the agent's frozen RTL built at BANKS = 2 from a
package of its own. Its slice level rca_slice_b2 is hardened once and placed
eight times in its top level rca_top_b2, as u_slice_0 to u_slice_7. The two
level files differ from rca_slice and rca_top only in their module names.
Each slice holds two banks, each with its own merge buffer, walker, tag SRAM
and mask SRAM, and every rule stated for one bank holds unchanged.
Where the text above counts four banks, the derivative has two. The base
levels stay at BANKS = 4 as released.

The derivative's levels are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Level
     - Placed
     - SRAMs
     - Sizing
   * - rca_slice_b2
     - eight times in rca_top_b2
     - 4 fakeram_256x128
     - BANKS = 2
   * - rca_top_b2, own logic
     - once
     - none
     -
   * - Agent
     -
     - 32
     -

The ports, clocks (clk and hclk), modes (func and shift), resets and the 71
scan chains are the base's, and so are the pin edges and the keep-out of the
base revision. The hand-off names of both levels are given in the Seward-RCA
Interface, section 12.1. The floorplan figures of sections 6 and 9.5
describe the base only, and the derivative's are given in section 13.7.

Line address
------------

At two banks the bank field is a single bit, so the set and tag fields
move down by one bit. The line address is divided as below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - [4:0]
     - line
     - Bit of the block's dirty mask
   * - [7:5]
     - slice
     - Slice and fabric port
   * - [8]
     - bank
     - Bank in the slice
   * - [16:9]
     - set
     - SRAM word in the bank
   * - [39:17]
     - tag
     - Block address bits above the set, held in the way

The tag takes 23 bits and fills the way's tag field [22:0] (section 2.2).
The block address is still line address bits [39:5] (35 bits), which a
record rebuilds from the way's tag, the set, the bank bit and the slice
number.

Footprint and initialization
----------------------------

A slice tracks 2 × 256 sets × 4 ways = 2,048 blocks of 2 KB, which is 4 MB,
and the agent tracks 16,384 blocks, or 32 MB.

After rst_n is released each bank clears its 256 tag words, and the banks
clear in parallel. Initialization therefore takes as long as at four banks
(Seward-RCA Interface, section 8.1).

Walk and close
--------------

Each bank has its own walker and still holds 256 sets, so the bound on a
walk's reads does not depend on the bank count. The walker gets at least one
update slot in four and a slot takes two cycles, so the reads end within
256 × 4 × 2 = 2,048 cycles, as at four banks. A walk finds at most one
record for each way, which is 2,048 records in a slice and 16,384 in the
agent, half the base's figures. They leave through the egress at two a
cycle, so with the egress ready a walk ends within 2,048 + 8,192 = 10,240
cycles, against 18,432 at four banks.

A close takes the steps below once the close engine has taken its DRAIN
write (section 5.2). Only the walk's records depend on the bank count.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Step
     - Two banks
     - Four banks
   * - Count check
     - From the ninth cycle after the DRAIN write, which covers the eight
       registers of the count query, until every slice's count of the
       closing epoch is zero
     - Same
   * - Walk reads
     - At most 2,048 cycles
     - At most 2,048 cycles
   * - Walk records at the egress
     - At most 16,384 records, 8,192 cycles
     - At most 32,768 records, 16,384 cycles
   * - Acknowledgement and CLOSED
     - Until the host has acknowledged the epoch's last tag and every count
       of the closing epoch is still zero. With the counts at zero and the
       egress accepting, CLOSED is stamped at the fourth edge after the
       later of the edge at which the eighth marker is taken and the
       acceptance of the ACK that covers the last tag, one cycle later for
       each DELEGATE accepted while it waits
     - Same

Throughput goals
----------------

A slice sustains one notification a cycle on a stream, as at four banks,
and half a notification a cycle on random addresses (section 9.1). During a
walk a loaded bank keeps three update slots in four, 0.375 updates a cycle
against its random load of 0.25, so the random rate holds. The goals for
the derivative's eight ports are given below. The workloads are those of
section 10, with the random lines within a quarter of the derivative's
footprint (8 MB).

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Figure
     - Goal
     - Derivation
     - Sign-off figure
   * - stream_ntf_per_cycle
     - 7.99
     - 8 × 1, less the rounding of the window
     - bench_stream_ntf_per_cycle
   * - random_ntf_per_cycle
     - 3.92
     - 98% of 8 × 0.5
     - bench_random_ntf_per_cycle

The random goal keeps the base's allowance of 2% for stalls at full merge
buffers.

Size
----

The derivative's first synthesis gave the counts below, beside the base's.
The planned 22,500 instances a slice assumed that the slice would lose a
third of its cells with half its banks. The slice lost 27% at synthesis and
30% once placed, because the front end, the counters, the region shadow
and the writeback queue do not depend on the bank count. The figure of the
derivative's slice is corrected to about 24,000 placed instances, and the
agent comes to about 243,000 against the base's 325,000, a quarter fewer.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Planned
     - First synthesis
     - Placed
     - Base, placed
   * - rca_slice_b2
     - 22,500
     - 20,018
     - 24,381
     - 34,742
   * - rca_top_b2, own logic
     - 25,000
     - 26,120
     - 48,207
     - 47,391

Floorplan
---------

The slice keeps the base's width, strips and channel, and has two bank rows
instead of four. Its core is 67.45 um wide, two SRAMs of 16.72 um and the
34 um channel. At the specification's 62%, the first synthesis's 3,329 um²
of standard cells and 5,618 um² of SRAMs need a core 214.1 um high, above
the least height of two 84.5 um bank rows and two 12 um strips (193 um).
The outline is 69.6 × 216.3 um (15,054 um², against the goal of at most
17,000 um²), with the front-end strip 33.0 um and the writeback-queue strip
12.2 um high. The placed slice stands at 63.4%.

The top stays eight slices wide under the north edge, so it loses height,
not width. Its width is eight slices of 69.6 um, seven channels of 10 um
and 1 um at each side, 631.0 um. Its height is the 10 um fabric strip, the
216.3 um slices and the 75 um spine, 303.5 um, so the die is 631.0 ×
303.5 um (191,509 um², against the goal of at most 210,000 um²). The
keep-out, the spine's band above it and the pin edges are the base
revision's. The host-link and AHB-Lite pins stay within the south quarter
of their edges (75 um), which the lower die brings below the spine's top
at 76 um.

Speed grade 1300
================

Levels and function
-------------------

The speed grade closes the agent at 769.2 ps (1.3 GHz) at SS (0.63 V,
100 C) for a host stack that writes up to eight lines a cycle at that clock.
Its levels are rca_slice_1300, hardened once and placed eight times in
rca_top_1300, at BANKS = 4 with 64 fakeram_256x128. Its function is the
base's: the same RTL, package and units, so every rule, cycle bound and
register of sections 1 to 11 holds as written, CONFIG included. The two
level files differ from rca_slice and rca_top only in their module names.
A notification is still recorded within five cycles of its port register,
and the merge buffer's match and forward stay one cycle.

The ports, prefixes, pin edges, keep-out, modes (func and shift), clocks
(clk, hclk at 3.333 ns, 10 ns in shift), uncertainties (25 ps setup, 8 ps
hold), layer limits (slice M1 to M6, top M1 to M7 with M8 and M9 for
power), the 71 scan chains and the static-drop split (1% slice, 2% top) are
the base's. Each SRAM is counted at 4.34 mW, its 4 mW at 1.2 GHz scaled
with the clock.

Microarchitecture
-----------------

No RTL change was needed. Placed and routed at 769.2 ps with scan flops,
clock gates, OCV and uncertainty, every path that the plan named as close
(the slice's read-modify-write loop, the fabric address into the head
register, the top's 32-bit event and error counters, hl_wb_ready into the
egress skid enables, the region-state broadcast and the merge arbiter into
the sequence counter) closed by synthesis at the new clock, sizing,
threshold voltage and placement. The paths and figures are in the run
record of the speed grade. The implementation differs from the base's in
three places, none of which changes the netlist's function:

* The slice's repair holds each scan output to 60 ps of slew. A chain can
  end in the front-end strip, 350 um from its output on the south edge, and
  the unbuffered wire made the top's paths to its scan outputs too slow.
* The slice's global routing keeps back 15% of M2 rather than 20%.
* Both levels take the base's signal pins one by one from lists written
  from the base's released layouts (section 14.4).

Port budgets
------------

Every budget is a fraction of the period. Sign-off judges the top at the
base's fractions, and the layout flow times the fabric port and the egress
at the fractions of a later pin revision, so that such a revision needs no
new layout of the paths behind them. The pin revision of the speed grade
is not part of this release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top ports
     - Fraction
     - Sign-off
     - Layout flow
   * - ``fab_`` inputs and ready outputs
     - 45%
     - 346.2 ps
     - 407.7 ps (53%)
   * - ``hl_`` inputs (delegation, hl_wb_ready)
     - 40%
     - 307.7 ps
     - 307.7 ps
   * - ``hl_`` outputs (egress, hl_dlg_ready)
     - 42%
     - 323.1 ps
     - egress 400.0 ps (52%)
   * - ``ahb_``
     -
     - 1.67 ns on hclk
     - 1.67 ns
   * - scan data in functional mode
     - 10%
     - 76.9 ps
     - 76.9 ps

The slice's budgets follow from the top's as the base's do. Its fabric
inputs and ready outputs get the top's layout budget of 407.7 ps with the
top's 75 ps share (section 9.3), 482.7 ps, which leaves 261.5 ps inside
the slice. The spine ports get 60% of the period, 461.5 ps, in both
directions, and the scan data pins 326.9 ps, the top's nominal 76.9 ps with
210 ps of wire and the 40 ps balance term. Every port in shift mode gets
4 ns, as in the base.

Outline and pins
----------------

The slice's outline follows from its own cell area at the specification's
62%, and where that fits the base's outline the base's is kept. The first
synthesis at 769.2 ps gave 4,618 um² of standard cells (the base's 4,620
um²) beside 11,236 um² of SRAMs, which at 62% needs a core 379.35 um high,
the base's height. The outline is therefore the base's, 69.6 × 381.5 um
(26,555 um², within the goal of 29,000 um²), and the top's follows at
631.0 × 468.7 um (295,783 um², within 320,000 um²).

Both levels keep the base's pin placement: each signal pin stands where
the base's released final layout has it, with the same layer and shape, so
that a chip floorplan takes either grade (make check-pins-1300). The speed
grade is a drop-in for the base in outline, pins, supply straps and
keep-out. Its abstract and timing models are its own, since the clock and
budgets differ.

Clock gating and power
======================

Gating rules
------------

Every register group of 8 bits or more that holds its value on an enable
is clocked through rca_clock_gate, the wrapper of the library's ICG cell.
The gate's test enable is scan_en, so that shift clocks every flop. Its
enable is the group's load condition or a registered part of it, ORed with
the reset of its own domain: the synchronized rst_n for clk and ahb_hresetn
for hclk. A gated register therefore sees its synchronous reset, and no
signal of one clock enters a gate of the other. A gated register keeps its
load multiplexer, and takes exactly the values that it took before gating
on every cycle.

A gate's enable is timed against the gate's clock pin, which is earlier
than its flops' by the tree behind it, and an ICG needs 38 to 52 ps of
enable setup against about 22 ps at a scan flop's D pin. Each enable is
therefore formed from registers near the gate. Where a load condition
arrives late, the gate takes its registered part alone and the late term
stays in the load multiplexer:

* The half merges' FIFO entries are gated on the registered write pointer
  (fifo_write_q). Push comes across the spine from a slice's wb_valid pin
  and stays in the load.
* The egress skid pair is gated on its registered state. hl_wb_ready stays
  in the load.
* The slice's merge entries are gated on the valid flags and the
  allocation. The match stays in the load, so that the match and forward
  path is still one cycle.
* No SRAM read data, fabric address or wb_ready port enters an enable.

The tree behind each gate is built at its leaves by the tree builder, so
that the flat insertion grows by about one gate delay.

Gated groups
------------

The slice's gates are listed below, per slice at BANKS = 4. Open is the
share of cycles in which the gate is enabled in the workload run.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 12 18

   * - Unit and gate
     - Gates
     - Enable, besides the reset
     - Bits each
     - Open
   * - bank walk and evict holding registers
     - 8
     - a walk write, a merge write
     - 248, 68
     - as released
   * - bank skid (u_skid_gate)
     - 4
     - a held entry taken
     - 42
     - 2.6%
   * - bank update (u_update_gate)
     - 4
     - a read started
     - 70
     - 12.5%
   * - bank initialization (u_init_gate)
     - 4
     - initialization active
     - 9
     - 3.9%
   * - walker set (u_set_gate)
     - 4
     - drain, or a granted scan step
     - 8
     - 3.9%
   * - merge entry key (u_key_gate)
     - 16
     - an allocation to the entry
     - 37
     - 2.6%
   * - merge entry mask (u_mask_gate)
     - 16
     - a valid notification while the entry is valid or allocated
     - 32
     - 3.4%
   * - writeback queue entries (u_first_gate, u_second_gate)
     - 8
     - a pop, or a record into an empty or one-entry queue
     - 74
     - 3.6 to 3.7%
   * - writeback queue skid (u_skid_gate)
     - 1
     - skid empty with a head or a walk
     - 82
     - 13.3%
   * - front skid (u_skid_gate)
     - 1
     - a skid load
     - 53
     - 0.4%
   * - counters, one per region
     - 32
     - an increment or decrement of the region
     - 20
     - as released
   * - region shadow, one per region
     - 32
     - a broadcast or walk of the region
     - 55
     - as released

The top's gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 12 18

   * - Unit and gate
     - Gates
     - Enable, besides the reset
     - Bits each
     - Open
   * - region table entries
     - 32
     - a DELEGATE, CLOSE or REVOKE of the region
     - 44
     - under 0.1%
   * - region table state and error
     - 2
     - a table message, or a close that ends
     - 96, 13
     - under 0.1%
   * - half merge FIFO entries
     - 16
     - the registered write pointer at the entry
     - 81
     - 50%
   * - head queue entries
     - 16
     - a push onto the entry, lane 0 or 1
     - 81
     - 6.4%
   * - head queue read select
     - 2
     - entry 0 valid
     - 8
     - 51%
   * - broadcast source word
     - 1
     - a message or a close in progress
     - 65
     - 54%
   * - egress skid pair
     - 1
     - the output register holds a record and the skid is empty
     - 225
     - 51%
   * - close engine queue, epoch and mark
     - 3
     - a CLOSE or REVOKE, the start state, the mark state
     - 160, 8, 32
     - under 0.1%
   * - error log
     - 1
     - a clear or a registered increment
     - 54
     - 0%
   * - event counts (notifications, evictions, closes)
     - 3
     - a registered nonzero increment
     - 32
     - 34%, 0%, under 0.1%
   * - sequence acknowledge
     - 1
     - an ACK message
     - 45
     - 3.2%
   * - register crossing access and read data
     - 2
     - a request started, a request pending
     - 43, 32
     - 0.3%
   * - AHB-Lite write and read data (hclk)
     - 2
     - the write state, a read acknowledge in the wait state
     - 32, 32
     - 0.2%, 0.9%

Ungated registers
-----------------

A register group stays ungated when it is a synchronizer or reset copy,
which must see every edge, a pipeline register that loads on most cycles,
a count written every cycle, or a group of fewer than 8 bits. The slice
leaves 623 of its 6,634 flops ungated (465 of 4,748 at BANKS = 2) and the
top 1,982 of its 6,877. The largest such groups load on every cycle: the
slice's head register, its E1 register and each bank's E2 entry, the top's
broadcast trunk and branch words (whose count-query fields have no valid),
its merge pair registers and its egress output pair. The writeback output
register loads on most cycles, with wb_ready as its only hold term. The
check's 17-bit error register stays ungated: its only registered enable is
open on a third of cycles. The table of every ungated
group with its class, its bits and its activity in the workload run is
written from each final netlist by make ungated-registers, which fails on a
group that its class does not fit.

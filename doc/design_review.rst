========================
Seward-RCA Design Review
========================

.. sectnum::

Findings
========

The plan of the agent was reviewed before design work, by reading only,
against the requirements. Each finding below is a case that the plan got
wrong, worked step by step. Its fix is now part of the Seward-RCA
Specification and the Seward-RCA Interface. A second review of the revised
plan found the two cases R13 and R14. Testbench runs are named by their
plusarg, and the two Murphi models by their titles (the message model and
the pipeline model).

The findings are listed below with their severity, their fix and what
covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writes were counted at E1, after the port accepted them at E0. With
       the egress held off, a notification can wait uncounted in E0 while
       its completion meets a zero count and is dropped. The count then
       never returns to zero, so every later close of the region hangs, or
       the close goes ahead before the line is recorded.
     - serious
     - Count in the cycle after acceptance, apply a completion one stage
       after its port register, drop the registered ready while a counter
       is within two of its maximum, and drain from E0 before a walk.
     - +test=r1_cpl_overtake, the counter assertion against the reference
       model in every run, the pipeline model
   * - R2
     - A walk that took every other bank slot left the merge buffer
       exactly the random load of a quarter update a cycle, so the slice
       fell to about 0.8 notifications a cycle for the length of every
       walk.
     - serious
     - The merge buffer has priority, and the walker takes idle slots and
       at least one in four.
     - +test=close_load (rate during the walk held to the random goal), the
       pipeline model (every walk ends)
   * - R3
     - The fallback read-modify-write with registered read data recorded a
       lone notification at E6, and a fixed read, read, write, write order
       added up to two more cycles, past the five allowed.
     - serious
     - An idle bank starts its read at E3 beside the merge-buffer match and
       drops it if the notification merges, and slots pair on demand.
     - The RTL assertion of five cycles from E0 in every run, the pipeline
       model
   * - R4
     - HREADYOUT was held low in reset, which AHB-Lite forbids, and the
       slave left reset two edges after the bus, so a write in the first
       cycle after the release ended OKAY and was lost.
     - serious
     - ahb_hresetn is a synchronous reset of the slave, with HREADYOUT high
       and OKAY in reset, the first transfer taken and a minimum length of
       three hclk cycles.
     - +test=reset_ahb, the assertion that HREADYOUT is high in reset
   * - R5
     - Ready and valid outputs cleared by the asynchronous reset could
       change between clock edges, inside the setup window of a fabric or
       host link that stays out of reset, and duplicate or lose a
       transfer.
     - serious
     - Every ready and valid output comes from a flop reset synchronously
       by the registered copy of the reset that also resets the logic
       behind it.
     - +test=reset_clk (edge monitor, rst_n at random offsets, and its
       reset_phase step: no ready or valid output changes at the first clk
       edge after rst_n falls), the timing check that no output is reached
       from a synchronizer's clear
   * - R6
     - The top's clock was balanced at the slice pins. The slice adds 250
       to 300 ps inside, so the top's registers and the slices' differed
       by more than the 120 ps skew limit, and the ready outputs lost that
       much of their budget.
     - serious
     - The top's registers are balanced to the slices' registers from the
       routed slice's insertion, and 650 ps and 120 ps are flat limits over
       every register and SRAM.
     - The flat timing run on both routed levels at SS and FF in both
       modes
   * - R7
     - With one fixed lane for each half of the die, a region dirtying only
       slices 0 to 3 left lane 1 idle during its walk.
     - minor
     - Each half offers two heads, and the sequence stage takes two of the
       four.
     - +test=egress_half
   * - R8
     - A stream goal of 7.92 allowed one lost cycle in a hundred, where one
       notification a cycle is required.
     - minor
     - The goal is 7.99, and the 2% allowance of the random goal is
       derived in the specification.
     - +test=stream (stream_ntf_per_cycle), +test=workload
       (random_ntf_per_cycle)
   * - R9
     - Eight-bit counters capped a one-region stream at 0.85 a cycle when
       completions took 300 cycles.
     - minor
     - Ten-bit counters, with the longest completion latency at full rate
       stated (1,020 cycles).
     - +test=stream (300-cycle completion latency)
   * - R10
     - Without a bound on unacknowledged tags, after 2^31 tags the
       serial-number compare took an old ACK as covering the last tag and
       sent CLOSED too early.
     - minor
     - Stamping stops while the next tag is 2^31 − 1 ahead of the last
       acknowledged one.
     - The formal proof of the sequence stage and close engine at a 4-bit
       tag (tests/formal), the message model
   * - R11
     - The fabric ready outputs had no stated budget in the ECO revision.
     - minor
     - They keep 375 ps in both revisions and are timed at 442 ps in the
       base flow.
     - The report of the fabric ready outputs at 442 ps on the routed base
       slice and top
   * - R12
     - BANKS = 3 had no address map.
     - minor
     - BANKS is 2 or 4.
     - The parameter check in the RTL and the reference model
   * - R13
     - The accelerator was never told of an epoch change. Its writers
       either went on with the closing epoch, so the count never reached
       zero and the close hung, or moved to an epoch that the slices did
       not know yet, so the writes were rejected and lost.
     - serious
     - The close sets IRQ_STATUS.drain_request with the region in STATUS,
       the fabric moves its writers to the new open epoch and writes DRAIN
       once no more notifications of the closing epoch will come, and both
       epochs are recorded until then.
     - The message model (drain step), +test=close_load (writers on the
       closing epoch up to drain_request, then on the open epoch from
       RT_STATE), +test=r1_cpl_overtake (a notification held on port 1
       past drain_request, a notification completed before DRAIN while it
       is still in the pipeline), +test=errors (DRAIN for the wrong region,
       new epoch before drain_request)
   * - R14
     - An early eviction can report a line whose write has not reached
       memory yet. A host that read the line on its WRITEBACK or ACK could
       read stale data.
     - serious
     - WRITEBACK and ACK cover the record only, and the host reads a line's
       data only after that epoch's CLOSED.
     - The message model with line data and early evictions, +test=workload,
       +test=evict (an early eviction ahead of its line's completion, with
       CLOSED after that completion and the ACK of the last tag)

Review of the releases after 1.0
================================

The plan for the releases after 1.0, which complete the top's hand-off and
add a two-bank derivative, was reviewed once in the same way, against the
released project. Its findings D2 to D4 concern release 1.0.1 and are
listed below. D1 and D5 concern the two-bank derivative and are covered
with it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2
     - A clean ``make signoff`` of both revisions took about four hours on
       15 cores. Separate release runs after it would repeat every check,
       the top's DRC of over an hour twice among them, and a clean run
       started before the release's new checks had landed would miss them.
     - minor
     - The release run is the clean ``make signoff`` at the release bars
       (``make signoff-release``), made last. The slice is judged beside
       the top's layouts, and the top, the pin revision and the project's
       own checks side by side.
     - The release record runs/release-1.0.1.rst, which gives the run's
       time
   * - D3
     - An abstract with obstructions over the whole block on every layer
       would leave the chip no room to place its process monitor and
       thermal sensor in the keep-out, or to route to them.
     - serious
     - The top's LEF leaves the keep-out free of obstructions and pins on
       every layer.
     - ``make check-lef``, and ``check-lef-case``, whose abstract with
       obstructions over the whole block must fail
   * - D4
     - A model check of setup and hold to clk for every input would fail a
       correct model, since the AHB-Lite inputs are timed to hclk, rst_n
       has recovery and removal arcs and the scan ports have no functional
       arc. A tolerance of 2% of an arc would allow 20 ps on a 1 ns
       clock-to-output arc, more than the pin revision's 5 ps of margin.
     - serious
     - The expected arcs are listed by port and clock, and every arc must
       agree with flat timing within 3 ps and be at most 2 ps optimistic.
     - ``make check-model`` and ``check-model-eco`` on the three corners of
       each revision, and ``check-model-case``, whose model with its
       longest arc moved by 10 ps must fail

Review of the two-bank derivative
=================================

The cases below hold the two-bank derivative (rca_slice_b2 and rca_top_b2)
to the plan review's findings D1 and D5, to D2 to D4 again for its own
views and release run, and to the behaviour that the bank count changes.
Testbench runs are those of the bench at two banks, run by the
sign-off command's bench, coverage, mutants and gate-level groups in the
derivative's whole runs (runs/release-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - BANKS is a constant of the package that the slice, the register
       file, the bench, the model and the Makefile read, and a hardened
       block takes no parameter override, so the derivative could not be
       built without editing the base's files, and any such edit would run
       the base's synthesis again.
     - serious
     - The derivative reads a package of its own (BANKS = 2), and the base
       files that name a level have copies of their own, written by
       scripts/derive_b2.py with the level names changed. The bench is one
       file for every level: its design list names the level by a define,
       and its figures follow BANKS. The derivative's rules are in
       derivative.mk, which make reads beside the Makefile. The build
       inputs are held to the last release's.
     - ``make check-base-inputs`` (the files of the last release's commit)
       and ``check-base-inputs-case``, ``make check-derived`` and
       ``check-derived-case``, all in CI, and ``make check-layouts`` on the
       rebuilt layouts of every level in CI
   * - D2
     - A release run of the derivative that re-ran the base, or judged the
       levels one after the other with the own checks after them, would
       not fit a session.
     - minor
     - ``make signoff-b2`` judges the slice beside the top's layout, then
       the top beside the own checks, hand-off and bad cases, and leaves
       the base to its hash check.
     - The release record runs/release-1.1.rst, which gives the run's time
   * - D3
     - The derivative's abstract could cover the keep-out, which lies where
       it lies in the base on a lower die.
     - serious
     - The abstract is written and opened as the base's.
     - ``make check-lef-b2`` (no obstruction or pin over x 275.5 to
       355.5 um, y 0 to 50 um), and the base's ``check-lef-case`` on the
       same script
   * - D4
     - The derivative's timing model could be checked against the base's
       flat timing, or pass with arcs of the base's slice.
     - serious
     - The model is written from the derivative's flat design and checked
       against flat timing of the derivative, arc by arc.
     - ``make check-model-b2`` on the three corners (2,152 arcs each, within
       3 ps and at most 2 ps optimistic), and the base's
       ``check-model-case`` on the same script
   * - D5
     - The derivative's outline was not in its locked limits.
     - serious
     - Goals of at most 17,000 um² for rca_slice_b2 and 210,000 um² for
       rca_top_b2, with the floorplan check holding 62% utilization.
     - The goals in both whole runs (15,054 um² and 191,509 um²), and
       ``make check-floorplan-b2`` (63.2% placed)
   * - B1
     - At full offered rate on random lines a bank slowed to one update in
       four cycles could still give 4.0 notifications a cycle against the
       goal of 3.92, so a rate that meets the goal does not show that every
       bank takes its share.
     - moderate
     - A monitor bound into the bench reports each bank's occupancy beside
       the random rate: the tag SRAM's write cycles in the measurement
       window over half its cycles, 1.0 for a saturated bank.
     - +test=workload at two banks: FIGURE random_ntf_per_cycle 7.37 and
       FIGURE bank_occupancy of all 16 banks, 0.876 to 0.962, in
       ``make bank-occupancy-b2`` (the sign-off bench takes no bind)
   * - B2
     - A walk and its DRAIN at two banks find half the records of the base,
       so a bench floor set for four banks fails a correct walk, and one set
       too low would pass a walk that loses a bank.
     - moderate
     - The bench counts the walk's records by the bank count, and its
       random goal is 1.96 × BANKS.
     - +test=close_load, both runs (a close of region 11 and a
       revoke of region 30 under the random workload, DRAIN to CLOSED in
       1,886 to 2,011 cycles for 1,990 to 3,735 records, 5.63 to 5.75
       notifications a cycle during the walks) and
       +test=egress_half (2,049 records of four slices at two records a
       cycle)
   * - B3
     - Software tells the two tops apart only by CONFIG.banks, and the RTL
       and the reference model read it from the same package, so a wrong
       package would pass the register compare.
     - moderate
     - CONFIG reads 0x00002028 in rca_top_b2. The bench's occupancy
       monitor finds exactly BANKS tag SRAMs in every slice of the
       instance tree, which ties the package's bank count to the banks
       that exist.
     - The CONFIG read in every test's final checks, compared with the
       reference model, at RTL and in the gate-level runs (24 of 24), and
       the monitor's count of tag SRAMs in +test=workload

Plan review of release 1.1.1
============================

The plan for release 1.1.1 and the speed grade that follows it was reviewed
once in the same way. Its findings E1 and E4 concern release 1.1.1 and are
listed below. E2, E3 and E5 concern the speed grade and are covered with it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A test of the walk's drain step that counted cycles from the DRAIN
       write would depend on the write's crossing from hclk, which lands a
       clk cycle later in one write of three at 769.2 ps, and would miss
       on the unchanged design by the cycle that a walker leaving its
       drain step early gains.
     - moderate
     - The bound runs between two clk-side port events, from the first
       cycle that hl_wb_ready is high again to the WRITEBACK, in a case in
       which the walk reaches the slice before the last write of its
       region is made. It is stated as a lower bound that follows from the
       drain rule (Seward-RCA Specification, section 4.6), which a longer
       pipeline still meets.
     - +test=evict, walk_after_drain: 218 cycles at both bank counts and at
       833.3 and 769.2 ps, against 217 with the walker's drain term
       inverted in bank 0, in the mutant checks of every level
   * - E4
     - New cases in the workload run would move the activity that gives
       the power and IR figures, which the record check holds.
     - minor
     - The new cases are steps of +test=errors and +test=evict, and
       +test=workload is unchanged.
     - The record check in the release run of every configuration

Plan review of the speed grade 1300
===================================

Findings E2, E3 and E5 of the same review concern the speed grade, and are
covered with it as below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - A speed-grade field in CONFIG would fail every run of the bench,
       whose reference model checks all 32 bits of CONFIG in its final
       checks.
     - serious
     - The register map stays the base's, CONFIG included. The bench and
       the reference model are the specification's locked files, copied
       unchanged.
     - The lock check and every bench run of rca_slice_1300 and
       rca_top_1300 (16 of 16 at the top, through the locked bench at
       769.2 ps), in their function groups and whole runs
   * - E3
     - A speed grade laid out at the 45% fabric budget would leave a later
       pin revision at 53% short on the slice's fabric address path.
     - moderate
     - The speed grade is laid out at the revision's fractions (fabric
       inputs 407.7 ps, egress 400.0 ps) and judged at the base's
       fractions; the slice's fabric budget, 482.7 ps, follows from the
       layout budget.
     - make flat-timing-1300-layout: fabric inputs at 407.7 ps and egress
       at 400.0 ps, flat, at SS and FF in both modes
   * - E5
     - Sizing toward 769.2 ps could outgrow the base's slice outline,
       which has room for under 6% more cell area at 62%.
     - moderate
     - The outline follows from the speed grade's own cell area at 62%,
       keeps the base's where that fits, and is bounded by goals of
       29,000 and 320,000 um²; the README says whether it is a drop-in.
     - The goals in the whole runs of both levels, the floorplan check
       (utilization of the placed slice) and make check-pins-1300

Plan review of release 1.3
==========================

The plan of release 1.3 (power and area recovery) was reviewed by reading,
against the requirements and the records of release 1.2. Its five findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A breakdown held within 2% of the top's whole figure could not
       judge the top's targets: 2% of 555.0 mW is 11.1 mW, over twice the
       4.4 mW that the 25% target asks of the top's own 17.5 mW.
     - serious
     - Each part that a target judges agrees within 2% with the figures
       that it divides: the top's own logic with the top's figure less its
       slices', a slice's logic with the slice's figure less its SRAMs'.
     - make power-breakdown, which fails over 2%, and
       make power-breakdown-case
   * - F2
     - Gating the half merges' FIFO entries on push would move the 1.3 GHz
       top's worst path (a slice's wb_valid into a FIFO entry, +1.1 ps) to
       the gate's enable, with an earlier clock and 38 to 52 ps of enable
       setup.
     - serious
     - The entries are gated on the registered write pointer
       (fifo_write_q), push stays in the load, and in general a late load
       term stays in the multiplexer.
     - The 1.3 GHz top's worst paths and its whole run
   * - F3
     - Removing every cell that a constraint added would take away the pin
       revision's margin at its 442 ps fabric and 433 ps egress budgets.
     - moderate
     - The cells that the layout budgets need stay, as a class of their
       own; the base and the speed grade are laid out at the revision's
       budgets as before.
     - make flat-timing-eco at 442 and 433 ps, and
       make flat-timing-1300-layout at 407.7 and 400.0 ps
   * - F4
     - The pin revision's disturbed-cell goal was fixed at 1,421, 3% of the
       released base's logic instances; with fewer cells in the new base,
       a revision disturbing up to 1,421 would pass and break the 3% rule.
     - moderate
     - The goal is a share, the disturbed cells over the base's logic
       cells (the revision's placed cells less those added and with those
       removed), at most 0.03.
     - The goal disturbed_share in the revision's whole run
   * - F5
     - A synchronized clk reset in an hclk gate's enable would be an
       unlisted crossing, and the gate would not open in a reset of
       ahb_hresetn alone.
     - serious
     - Each gate's enable includes the reset of its own domain:
       the synchronized rst_n on clk, ahb_hresetn on hclk.
     - The crossings check of each whole run and +test=reset_ahb and
       +test=reset_clk of the locked bench

Checked and found sound
=======================

The review also worked through the following parts of the plan and found no
fault: the tag word and the 64 MB footprint, epoch parity with at most one
close a region at a time, the order of each slice's writebacks and the
marker rule for an epoch's last tag, the slice outline and top die against
62% utilization, the pin counts on every edge, the tracks above the
keep-out, the AHB port budgets, the split of the IR-drop limit, the ECO's
buffer count against 3%, and the sign-off and CI time at these sizes.

Testbench runs
==============

The testbench runs named above are listed below with what each does.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Content
   * - +test=r1_cpl_overtake
     - Holds the egress until port 0 stalls, sends a notification for an
       idle region with its completion one cycle later, then closes the
       region and expects CLOSED with the line written back and no error.
       The same is done for a notification of a closing epoch before its
       DRAIN write. A notification of a closing epoch waits on port 1,
       throttled by its counter, past drain_request, and no walk may start
       until DRAIN follows its transfer. A CLOSED that waits for its ACK
       must take the next tag ahead of writebacks queued behind the held
       egress. Port 0 keeps its ready with 1,020 writes of one counter in
       flight and drops it by 1,023
   * - +test=workload
     - Sustained random workload on all eight ports, FIGURE
       random_ntf_per_cycle, activity for power
   * - +test=stream
     - Sequential lines on all eight ports with completions 300 cycles
       late, FIGURE stream_ntf_per_cycle
   * - +test=close_load
     - Closes and revokes under the full random workload through the drain
       step, with the accepted rate printed during each walk. The writers
       keep the closing epoch until drain_request and then take the open
       epoch read from RT_STATE
   * - +test=egress_half
     - Writebacks from slices 0 to 3 only, expecting two records a cycle
   * - +test=reset_clk
     - rst_n alone in mid-traffic at its minimum length and at random
       offsets, AHB accesses during it and in the first cycle after it
   * - +test=reset_ahb
     - ahb_hresetn alone in mid-traffic at its minimum length, a write in
       each of the four cycles after the release, both resets together
   * - +test=errors
     - Every error code, the first-error log, the count and its clear.
       Every region is closed and then revoked, with a write of the closing
       epoch on each port at the drain step that must be written back and
       one after the walk began that must be refused as late. Writes of a
       closing epoch held in port 0's register and skid entry across the
       walk command are written back with no error. Before each close and
       each revoke of the region sweep, every port sends 24 writes of the
       region at its current epoch with completions 4 to 40 cycles late,
       and ERR_COUNT must not move, so a lost increment of any counter at
       either parity shows as a completion that meets a zero count
   * - +test=reset_both
     - Both resets together, and each reset in each cycle of an AHB
       transfer between the clocks. Two closes from reset with no record
       between them, the second held until the ACK of tag 0
   * - +test=evict
     - Set conflicts that force early evictions, with each writeback's
       contents and each slice's order checked. A block is evicted while a
       write to it is still in flight, and its CLOSED must wait for that
       completion and for the ACK of the last tag. Banks stopped behind
       the held egress hold writes of a closing epoch across the walk
       command. One of them gives the walk's drain bound of 218 cycles

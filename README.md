# Seward-RCA

Seward-RCA is a delegated-region consistency agent for an accelerator's host
coherent link, built in ASAP7 for 1.2 GHz at the SS corner (0.63 V, 100 C).
The host delegates up to 32 aligned regions of its memory to the accelerator.
Eight address-interleaved slices record every line that the accelerator
writes in 4-way dirty tables of 2 KB blocks (two SRAMs in each of four banks),
and the shared logic merges their writebacks two a cycle toward the host link,
stamps them with a 32-bit sequence tag, and closes a region's epoch once every
write of it has completed and the host has acknowledged the last tag. The
agent tracks 64 MB and has two levels: the partition `rca_slice`, hardened
once and placed eight times, and the top level `rca_top` with the region
table, close engine, writeback merge, host-link ports and AHB-Lite registers.

![Routed top level: eight slices under the north edge, the spine and the keep-out on the south edge](doc/images/rca_top.png)
![Routed slice: the four tag SRAMs on the west side, the four mask SRAMs on the east side and the logic between them](doc/images/rca_slice.png)
![Routed pin revision: the host-link pins on the south edge east of the keep-out](doc/images/rca_top_eco.png)

A two-bank derivative is built beside them from the same RTL at BANKS = 2,
with levels of its own: `rca_slice_b2`, placed eight times, and
`rca_top_b2`. It has 32 SRAMs, tracks 32 MB and is 631.0 × 303.5 um
against the base's 631.0 × 468.7 um.

![Routed two-bank top: the same slice row, spine and keep-out on a lower die](doc/images/rca_top_b2.png)
![Routed two-bank slice: two bank rows between the front-end and writeback-queue strips](doc/images/rca_slice_b2.png)

A 1.3 GHz speed grade is built beside them from the same RTL at BANKS = 4,
closed at 769.2 ps at SS, with levels of its own: `rca_slice_1300`, placed
eight times, and `rca_top_1300`. It is a drop-in for the base: the same
outline (631.0 × 468.7 um), pins, supply straps and keep-out, with its own
clock, budgets and timing models.

![Routed 1.3 GHz top: the base's outline, slice row, spine and keep-out](doc/images/rca_top_1300.png)
![Routed 1.3 GHz slice: the base's outline and bank rows](doc/images/rca_slice_1300.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan review's findings in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Releases

The releases are listed below with the commit that each release run judged.

| Release | Commit | What changed | Runs that judged it |
|---|---|---|---|
| 1.0 | a208722 | Base and pin revision signed off; hand-off of GDS, netlists, DEF, SPEF, SDC, the slice's LEF and Liberty, and pin tables | release runs of rca_slice at 41da8a6, rca_top at 4f7a039 and rca_top_eco at a208722 (runs/release-1.0.rst) |
| 1.0.1 | 55fd4a8 | The top's own LEF and Liberty at SS, TT and FF for both revisions with their checks; flat timing and scan shift of the pin revision; the pin revision's port buffer chains moved onto their way (its layout is new, the base's is release 1.0's byte for byte); the floorplan check on the final layouts | the clean `make signoff-release` (runs/release-1.0.1.rst) |
| 1.1 | 6a7e7b7 | The two-bank derivative `rca_slice_b2` / `rca_top_b2` beside the base, signed off at both levels with its own checks and hand-off; the base's build inputs held to release 1.0.1's | whole runs with `--record` at 63eb7a3, the clean `make signoff-b2-release` (runs/release-1.1.rst) |
| 1.1.1 | 5007516 | One testbench for every level, naming the level by a define and its bank figures by BANKS; tests that catch the derivative's two surviving mutants (a counter's lost increment, the walk's drain bound of 218 cycles); the derivative's layouts added to the released-layout check; no layout changed | function groups of every level at 8b93b17, the clean `make signoff-release` and `make signoff-b2-release` (runs/release-1.1.1.rst) |
| 1.2 | 7195eba | The 1.3 GHz speed grade `rca_slice_1300` / `rca_top_1300` beside the base, the base's RTL closed at 769.2 ps with the locked bench and model, on the base's outlines and pins (a drop-in), signed off at both levels with its own checks and hand-off; the released levels' build inputs unchanged but for the GNUmakefile's include | whole runs with `--record` on the layouts of 901a3ce, the clean `make signoff-1300-release`, then `make check-base-inputs` and `make check-layouts` in the same clone (runs/release-1.2.rst) |

## Targets and results

The targets of the requirements are listed below with the figure measured for
each and the run that made it. The run table is `runs/runs.csv` and the sign-off
command's figures are in `runs/signoff.csv`. "Slice run 4" is the whole
sign-off run of the slice at commit 36bb75f (SIGNOFF PASS), "top run 2" that
of the top at commit 2aa9b4f, "clean run" is `make signoff` in a fresh clone of
commit 450e619 with an empty build folder, and "flat" is `make flat-timing`
on the layouts of slice run 4 and top run 2. The base's layouts did not
change between these runs and release 1.0.1. "Revision run" is the whole
sign-off run of the pin revision of release 1.0.1 with `--record` at commit
0422605, "flat eco" is `make flat-timing-eco` on that revision, and
"floorplan check" is `make check-floorplan check-floorplan-eco` at commit
f12d097. Every SRAM figure rests on the typical-only SRAM Liberty view and
is an estimate.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 833.3 ps | slice setup +22.9 ps, hold +12.4 ps; top setup +13.8 ps, hold +10.4 ps; flat setup +5.7 ps, hold +10.5 ps | slice run 4, top run 2, flat | yes |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC; sign-off `sdc` passes | slice run 4, top run 2 | yes |
| SLVT share of cells | at most 35% | slice 10.4% (3,596 of 34,740 logic cells), top 15.9% (7,521 of 47,342), revision 15.9%, on the final layouts | floorplan check | yes |
| Fabric notification and completion input delay | 375 ps (revision 442 ps) | constrained at 375 ps, `sdc` and `slack` pass; revision +5.4 ps at 442 ps, +1.7 ps flat | top run 2, revision run, flat eco | yes |
| Delegation input delay | 333 ps | constrained, `slack` passes | top run 2 | yes |
| Egress output delay | 350 ps (revision 433 ps) | constrained, `slack` passes; +137.9 ps flat at 350 ps; revision +54.2 ps flat at 433 ps | top run 2, flat, flat eco | yes |
| AHB-Lite input and output delay | 1.67 ns | constrained, `slack` passes | top run 2 | yes |
| Fabric ready outputs | 375 ps in both revisions | +90.2 ps at 375 ps, +23.2 ps at 442 ps; revision +91.2 ps at 375 ps | flat, flat eco | yes |
| Clock insertion delay, flat | at most 650 ps | 540 ps at SS, 334 ps at FF, in both revisions | flat, flat eco | yes |
| Clock skew, flat | at most 120 ps | 84 ps at SS, 73 ps at FF, in both revisions | flat, flat eco | yes |
| Static IR drop | 3% (1% slice, 2% top), SRAM 4 mW | slice 0.48%, top 1.36% | slice run 4, top run 2 | yes |
| Die area at RTL freeze | slice 27,000 um2, top 300,000 um2 | 26,555 and 295,783 um2 | slice run 4, top run 2 | yes |
| Streaming notifications | 7.99 a cycle | 8.00 | bench +test=stream | yes |
| Random notifications | 7.84 a cycle | 8.00 | bench +test=workload | yes |
| Slice utilization | 62% | 63.0% placed, 65.5% final with taps and repair | floorplan check, slice run 4 | yes |
| Channels between slices | at most 12 um | 10 um | floorplan check | yes |
| Cells | about 35,000 a slice, 25,000 top | 27,259 and 26,310 synthesized; 34,742 and 47,391 placed; about 325,000 placed in the agent | slice run 4, top run 2 | estimate corrected |
| Coverage | 90% lines and branches | slice 99.6% lines, 98.7% branches; top passes | slice run 4, top run 2 | yes |
| Mutants | 26 of 30, 14 of 20 | slice 30 and 20, top 29 and 19 (the two survivors shown equivalent) | mutant check of commit 8b93b17 (runs/mutants.rst, release 1.1.1) | yes |
| Gate-level runs | every run from every start | 24 of 24 at each level | slice run 4, top run 2 | yes |
| ECO clock tree | no clock cell or flop changed | 0 of 498 clock cells, 0 of 6,877 registers | revision run, `make check-eco` | yes |
| ECO disturbed instances | at most 3% a level | top 229 of 1,421 allowed (512 with fill), slice 0 | revision run, `make check-eco` | yes |

### Two-bank derivative

The derivative's targets are the base's, with its own rate goals and
outline goals, and are listed below. "Slice b2 run" is the whole sign-off
run of `rca_slice_b2` with `--record` at commit 63eb7a3 (SIGNOFF PASS, 28
checks), "top b2 run" that of `rca_top_b2` on the same layouts (SIGNOFF
PASS, 29 checks), "flat b2" is `make flat-timing-b2` and
"floorplan check b2" is `make check-floorplan-b2` on the same layouts, and
"occupancy" is `make bank-occupancy-b2`. The function groups were also run
alone at both levels (runs/derivative-function.rst).

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 833.3 ps | slice setup +52.8 ps, hold +11.7 ps; top setup +25.1 ps, hold +11.5 ps; flat setup +17.0 ps, hold +11.7 ps | slice b2 run, top b2 run, flat b2 | yes |
| Setup and hold uncertainty | 25 ps, 8 ps | the base's SDC; sign-off `sdc` passes | slice b2 run, top b2 run | yes |
| SLVT share of cells | at most 35% | slice 1.9% (465 of 24,379 logic cells), top 17.1% (8,242 of 48,159) | floorplan check b2 | yes |
| Fabric inputs and ready outputs | 375 ps | inputs +115.4 ps, ready +127.5 ps flat at 375 ps (ready +60.5 ps at 442 ps) | flat b2 | yes |
| Delegation input delay | 333 ps | constrained, `slack` passes | top b2 run | yes |
| Egress output delay | 350 ps | +161.4 ps flat | top b2 run, flat b2 | yes |
| AHB-Lite input and output delay | 1.67 ns | constrained, `slack` passes | top b2 run | yes |
| Clock insertion delay, flat | at most 650 ps | 452 ps at SS, 270 ps at FF | flat b2 | yes |
| Clock skew, flat | at most 120 ps | 59 ps at SS, 47 ps at FF | flat b2 | yes |
| Static IR drop | 1% slice, 2% top, SRAM 4 mW | slice 0.52%, top 1.26% | slice b2 run, top b2 run | yes |
| Die area | goals: slice at most 17,000 um2, top at most 210,000 um2 | 15,054 and 191,509 um2 | slice b2 run, top b2 run | yes |
| Streaming notifications | 7.99 a cycle | 8.00 | bench +test=stream at two banks | yes |
| Random notifications | 3.92 a cycle | 7.37, every bank between 0.876 and 0.962 occupied | bench +test=workload at two banks, occupancy | yes |
| Slice utilization | 62% | 63.4% placed, 65.5% final | floorplan check b2, slice b2 run | yes |
| Channels between slices | at most 12 um | 10 um | floorplan check b2 | yes |
| Cells | planned about 22,500 a slice | 20,018 and 26,120 at first synthesis; 24,381 and 48,207 placed; about 243,000 placed in the agent | slice b2 run, top b2 run | estimate corrected |
| Coverage | 90% lines and branches | slice 99.6% lines, 99.1% branches; top 99.1%, 98.4% | slice b2 run, top b2 run | yes |
| Mutants | 26 of 30, 14 of 20 | slice 30 and 20, top 30 and 20 | mutant check of commit 8b93b17 (runs/mutants.rst, release 1.1.1) | yes |
| Gate-level runs | every run from every start | 24 of 24 at each level | slice b2 run, top b2 run | yes |

### Speed grade 1300

The speed grade's targets are the base's at 769.2 ps, with the locked
limits' outline goals, and are listed below. "Slice 1300 run" is the whole
sign-off run of `rca_slice_1300` with `--record` on the layouts of commit
901a3ce (SIGNOFF PASS, 28 checks), "top 1300 run" that of `rca_top_1300`
on the same layouts (SIGNOFF PASS, 29 checks), "flat 1300" is `make
flat-timing-1300` and "flat 1300 layout" `make flat-timing-1300-layout` on
the same layouts, "floorplan check 1300" is `make check-floorplan-1300`,
and "functions 1300" the function groups of both levels at commit 808eb62
(runs/speed-1300.rst and runs/mutants.rst).

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 769.2 ps | slice setup +6.6 ps, hold +13.0 ps; top setup +18.2 ps, hold +11.5 ps; flat setup +3.6 ps, hold +11.6 ps | slice 1300 run, top 1300 run, flat 1300 | yes |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC; sign-off `sdc` passes | slice 1300 run, top 1300 run | yes |
| SLVT share of cells | at most 35% | slice 10.6% (3,690 of 34,709 logic cells), top 16.6% (7,839 of 47,235) | floorplan check 1300 | yes |
| Fabric inputs | 45%, 346.2 ps (layout 53%, 407.7 ps) | +72.4 ps flat at 346.2 ps; +10.9 ps flat at 407.7 ps | top 1300 run, flat 1300, flat 1300 layout | yes |
| Fabric ready outputs | 45%, 346.2 ps | +58.8 ps flat (−2.7 ps if a revision held them to 407.7 ps, which the base's revision does not) | flat 1300, flat 1300 layout | yes |
| Host-link inputs | 40%, 307.7 ps | constrained, `slack` passes | top 1300 run | yes |
| Egress outputs | 42%, 323.1 ps (layout 52%, 400.0 ps) | +104.4 ps flat at 323.1 ps; +27.5 ps flat at 400.0 ps | top 1300 run, flat 1300, flat 1300 layout | yes |
| AHB-Lite input and output delay | 1.67 ns | constrained, `slack` passes | top 1300 run | yes |
| Clock insertion delay, flat | at most 650 ps | 597 ps at SS, 364 ps at FF | flat 1300 | yes |
| Clock skew, flat | at most 120 ps | 64 ps at SS, 51 ps at FF | flat 1300 | yes |
| Static IR drop | 1% slice, 2% top, SRAM 4.34 mW | slice 0.57%, top 1.48% | slice 1300 run, top 1300 run | yes |
| Die area | goals: slice at most 29,000 um2, top at most 320,000 um2; the base's where it fits | 26,555 and 295,783 um2, the base's outline and pins (a drop-in) | slice 1300 run, top 1300 run, `make check-pins-1300` | yes |
| Streaming notifications | 7.99 a cycle | 8.00 | locked bench +test=stream at 769.2 ps | yes |
| Random notifications | 7.84 a cycle | 8.00 | locked bench +test=workload at 769.2 ps | yes |
| Slice utilization | 62% | 63.2% placed, 65% final | floorplan check 1300, slice 1300 run | yes |
| Channels between slices | at most 12 um | 10.03 um | floorplan check 1300 | yes |
| Cells | planned about 35,000 a slice, 25,000 top | 27,118 and 26,227 at first synthesis; 34,709 and 47,235 placed logic cells; about 325,000 placed in the agent | runs/speed-1300.rst, floorplan check 1300 | estimate corrected |
| Coverage | 90% lines and branches | slice 99.6% lines, 99.1% branches; top 99.1%, 98.4% | slice 1300 run, top 1300 run | yes |
| Mutants | 26 of 30, 14 of 20 | slice 30 and 20; top 29 and 18 (survivors 30 and 98 shown equivalent; 106 at rca_slice_front.sv:68 not reached by the locked bench at 769.2 ps) | functions 1300, top 1300 run (runs/mutants.rst) | yes, with one survivor listed |
| Gate-level runs | every run from every start | 24 of 24 at each level | slice 1300 run, top 1300 run | yes |

## Status

The layouts in the repository are those of the repairs of release 1.2's
RTL (section "Repairs of release 1.2's RTL" below), made on release 1.3's
power and area recovery, which has no release run yet. The last whole
runs of the repaired layouts give SIGNOFF PASS at all seven levels: the
base slice and top, the pin revision, both levels of the two-bank
derivative and both levels of the 1.3 GHz grade, whose top was closed on a
third layout. The own checks of every level pass on these layouts. Only
the base top's and the two-bank slice's whole runs had the bench's last
step (late_mark_ended). It passed in runs of the bench alone at the base
slice, the pin revision, the two-bank top and both 1.3 GHz levels.
`signoff/pending` is empty. The target tables above give the figures of
the runs that they name, which were made on earlier layouts; the figures of
the repaired layouts are in that section's table. The sections of the
earlier releases give the verdicts of those releases' layouts.

Before release 1.3, both levels and the pin revision are signed off, the base in release 1.0
and the pin revision of release 1.0.1 in its whole revision run and the
release run (runs/release-1.0.1.rst). The two-bank derivative's levels are
signed off in their whole runs and the release run of release 1.1
(runs/release-1.1.rst), and its own checks pass. Release 1.1.1 judged all
five configurations again with the one bench in clean release runs
(runs/release-1.1.1.rst). The 1.3 GHz speed grade's levels are signed off
in their whole runs (runs/speed-1300.rst) and in the release run of
release 1.2 (runs/release-1.2.rst), and its own checks pass. `signoff/pending` is
empty. The
project's own checks (four-state reset check, scan shift through all 71
chains of both revisions, flat timing at SS and FF in both modes of both
revisions, equivalence of both levels' and the revision's final netlists
with the RTL, the floorplan and scan target check on the final layouts,
the revision's comparison with its base, the top's abstract and timing
models against the layouts, and the released layouts' checksums) all pass.
The two protocol models and the formal tag-window proof pass.

The remaining margins and the worst paths of each level are in
runs/closure.rst and, for the pin revision, runs/eco-revision.rst. The
worst setup paths of the top and of flat timing are the 32-bit event
counters of the register block (+13.8 ps and +5.7 ps). In the revision the
worst flat setup paths are fabric address inputs at 442 ps (+1.7 ps), the
base's paths.

The sign-off command's DRC deck runs on a sample of 10 um windows drawn at
random, about a fifth of each die (602 of the top's 3,008 windows, 55 of
the slice's 273), so the rest of the layout is not checked by it. The
markers of the 17 rules that stock ASAP7 blocks also break (about 430,000 at
the top) are not judged. LVS traces metal and vias to the cells' pins with
no device extracted, because the kit has no LVS deck.

The speed grade's top keeps one mutant survivor that is not shown
equivalent: number 106 at rca_slice_front.sv:68 (the port register's load
without its empty term), which the base's test=close_load catches at
833.3 ps and which no run of the locked bench reaches at 769.2 ps
(runs/mutants.rst). The RTL there is the base's; the bench may not change
in this release, so no test was added. The speed grade's worst setup paths
are the slice's fabric address into the head register (+6.6 ps) and a
slice's writeback valid into the half merges' FIFO entries (+18.2 ps at the
top, +3.6 ps flat).

In release 1.2, `make check-layouts` alone in a fresh clone stopped once
before the pin revision (no rule named the base top's SPEF, which the
revision's stamp reads); release 1.3's Makefile has that rule.

RTL freeze is declared at commit 079ca41. A later change to `rtl/` needs a
reason from a report, a review or a failing test, given in its commit
message.

## Repairs of release 1.2's RTL

Five defects that every level shares were repaired on the RTL and flow of
release 1.3, and every level was laid out and judged again
(runs/repairs.rst).

* A slice's end marker now waits for every record of the walked region and
  epoch, early evictions in a bank's writeback queue or eviction register
  included, so every WRITEBACK of an epoch comes before its CLOSED and at
  or before its last tag (Seward-RCA Specification, section 4.7).
* A notification is marked late only when the walk of its own epoch has
  begun, so a notification of the open epoch that waits through the
  closing epoch's walk is recorded (Seward-RCA Interface, section 5.1).
* A clear of IRQ_STATUS.drain_request has no effect while a close waits
  for its DRAIN write, so the drain procedure no longer loses the request
  of the next queued close (Seward-RCA Interface, section 6.2).
* The top's reset copies and each slice's copy are plain flops on clk, so
  the ready and valid outputs change only at clk edges (Seward-RCA
  Specification, section 3.2).
* The register crossing's reasons in the sign-off configurations and the
  SDC state the true order of its data and qualifiers.

The bench has a step for each of the first four defects, each seen to fail
on the RTL before its repair: in test=evict (the marker with the record in
a bank's queue and in its eviction register, and the late mark), in
test=r1_cpl_overtake (drain_request) and in test=reset_clk (rst_n falling
at 30% and 70% of a clk cycle). The bench and the reference model are no
longer the specification's locked files; the model changed only for the
drain_request rule. Both benches turn the RTL's assertions on once the
first reset has reached every flop, since the plain reset copies let the
first clk edges see the start state.

Layout changes followed at four levels. The 1.3 GHz slice gives
slice_id, which the top ties to each copy's number, a tenth of the period
as its budget, and holds every pin to 290 ps of slew in placement. The
two-bank top bounds its tree to 20 ps of skew and buffers a leaf only when
it is 40 ps ahead of the mean. The 1.3 GHz top keeps all of M2 in global
routing, keeps the register of a sent CLOSED (u_regs.closed_q) beside the
count that it feeds at the AHB end, and holds every pin to 290 ps of slew
in every stage's repair. The clock delay on the 1.3 GHz slice's error
registers (`clock_delay_patterns` in `flow/cts.tcl`) is no longer set by
any level; it was last used by the layouts of commit dbff60a.

A later bench step, late_mark_ended in test=evict, answers mutant survivor
102 of the base top (99 of the two-bank top): a notification held into its
own close after its region's walk has ended must not be refused as late.
It fails on that mutant applied by hand at the top, the two-bank top and
the slice level (runs/repairs.rst, section 2).

The last whole run of each level on the repaired layouts is listed below
(runs/repairs.rst, section 5). "Repair steps" marks a run whose bench had
the steps for the four defects but not late_mark_ended.

| Level | Whole run with `--record` | Setup at SS, hold at FF | Power | Notes |
|---|---|---|---|---|
| `rca_slice` | SIGNOFF PASS, 28 checks (9149466) | +27.3 ps, +12.6 ps | 62.76 mW | IR 0.53%, mutants 29 of 30 and 20 of 20; repair steps |
| `rca_top` | SIGNOFF PASS, 29 checks (eb471d0) | +42.3 ps, +11.9 ps | 511.41 mW (555.0 mW in release 1.2) | IR 1.27%, mutants 29 of 30 and 19 of 20 (survivor 102 caught by late_mark_ended); with late_mark_ended |
| `rca_top_eco` | SIGNOFF PASS, 30 checks (ddb2b60) | +27.8 ps, +11.9 ps | 511.39 mW | IR 1.27%, frozen tree and registers with 135 cells disturbed (0.41%), mutants 29 of 30 and 18 of 20; repair steps |
| `rca_slice_b2` | SIGNOFF PASS, 28 checks (eb471d0) | +57.6 ps, +5.8 ps | 32.17 mW | IR 0.41%, mutants 29 of 30 and 20 of 20; with late_mark_ended |
| `rca_top_b2` | SIGNOFF PASS, 29 checks (ba94975) | +8.0 ps, +12.0 ps | 266.24 mW | IR 1.18%, port skew 27.0 ps, mutants 29 of 30 and 18 of 20 (survivor 99); repair steps |
| `rca_slice_1300` | SIGNOFF PASS, 28 checks (9149466) | +11.4 ps, +9.0 ps | 68.15 mW | IR 0.50%, mutants 29 of 30 and 20 of 20; repair steps |
| `rca_top_1300` | SIGNOFF PASS, 29 checks (9149466) | +19.7 ps, +12.4 ps | 555.41 mW (600.9 mW in release 1.2) | IR 1.38%, mutants 29 of 30 and 17 of 20 (survivors 102 and 107, runs/mutants.rst); third layout on the final slice; repair steps |

## Release 1.3 (in progress)

The figures of this section were measured on release 1.3's layouts before
the repairs above, whose layouts replace them.

Release 1.3 recovers power and area at every level from the shared RTL and
flow, with function, ports, register map, clocks, modes, budgets, layer
limits, outlines and signal pins as released and the locked bench and
reference model (runs/power-recovery.rst).

* Clock gating: 82 gates in the top's own logic hold 4,949 of its 6,931
  register bits, and the slice's gates go from 72 to 130 (98 at two banks),
  each with scan_en as test enable and its own domain's reset in the enable
  (Seward-RCA Specification, section 15). `make check-clock-gates` holds
  each gate of every final netlist to scan_en's tree and its level's clock
  tree, and `make ungated-registers` writes the table of the flops that no
  gate feeds, by class.
* Added cells: the layout tool's buffers against crosstalk onto nets into
  and over the slices (about 10,800 at the base top) are left out, since
  sign-off times without crosstalk (tools/README.rst); the flops behind one
  gate follow each other in their scan chain, which took the slice's hold
  buffers from 4,841 to about 1,500; the top's leaves far ahead of the
  tree's mean get a buffer, so that port registers stay within 5% of the
  period of their mean.
* Breakdown: `make power-breakdown` splits each level's own logic power by
  class, unit and added cell, and holds it within 2% of the sign-off figure
  that it divides; its tables for release 1.2 are runs/power-breakdown-1.2.rst.
* Outlines: every slice keeps its released core height while its cells
  fill it to at most 1.5 points over 62%, so that the base and the speed
  grade keep 69.6 × 381.5 um and the derivative its 69.6 × 216.3 um.
* The pin revision's disturbed-cell goal is a share of the new base's
  logic cells, at most 3%, and its ECO stage grows a way's box where no fill
  run is wide enough for a cell.

The figures measured so far are given below; runs/power-recovery.rst names
the run of each. The release runs of release 1.3 have not been made.

| Figure | Target | rca_slice | rca_top | rca_slice_b2 | rca_top_b2 | rca_slice_1300 | rca_top_1300 |
|---|---|---|---|---|---|---|---|
| Own logic power, release 1.2 | | 8.08 mW | 17.49 mW | 4.79 mW | 17.10 mW | 8.77 mW | 18.91 mW |
| Own logic power, release 1.3 | slice 10% lower, top 25% lower | 3.74 mW (−54%) | run not finished | 2.63 mW (−45%) | 8.60 mW (−50%) | run stopped | not run |
| Placed logic cells of the top's own logic | 15% fewer than 47,391, 48,207 and 47,283 | | 35,383 (−25.3%) | | 34,526 (−28.4%) | | 36,176 (−23.5%) |
| Agent power | reported beside 555.0, 291.7 and 600.9 mW | | run not finished | | 265.96 mW | | not run |

## Release 1.2

Release 1.2 is the 1.3 GHz speed grade: `rca_slice_1300`, placed eight
times, and `rca_top_1300`, the base's function at BANKS = 4 with 64 SRAMs
closed at 769.2 ps at SS. The levels, configurations
(`signoff/rca_slice_1300.toml`, `signoff/rca_top_1300.toml`) and limits
are their own, and the base, its pin revision and the two-bank derivative
stay as released.

* Function: the base's RTL under the speed grade's level names, with no RTL
  change; the register map, CONFIG included, is the base's. The bench and
  the reference model are the specification's locked files, copied
  unchanged, and every run passes at 769.2 ps with 8.00 notifications a
  cycle streaming and random.
* Timing: sign-off at 45% of the period on the fabric port, 40% on the
  host-link inputs and 42% on its outputs; layout at 53% on the fabric
  inputs and 52% on the egress, for a later pin revision, which is not part
  of this release (its flat timing passes at those budgets). No path needed
  an RTL change, and nothing was left for an ECO stage: each miss of the
  first layouts was fixed at its cause (runs/speed-1300.rst, sections 2 and 5).
* Floorplan: the first synthesis needs the base's slice outline at 62%, so
  both levels keep the base's outlines (26,555 and 295,783 um2) and every
  signal pin's place, layer and shape from the base's released layouts
  (`flow/pins/`, `make check-pins-1300`). The speed grade is a drop-in for
  the base; it has its own abstract and timing models.
* Hand-off: `make handoff-1300` in build/handoff_1300/ under the speed
  grade's names (Seward-RCA Integration Notes, section 11).

The only released build input that changed is `GNUmakefile`, whose new
last line includes `speed1300.mk`. That file adds rules for the speed
grade's own targets and build folders alone, and no variable or target of
the base's `Makefile` or of `derivative.mk` is defined in it, so no
released level's build reads anything new. runs/base-inputs.sha256 is
written again from commit 29a85a6, whose build inputs are release 1.2's.

The release run is `make signoff-1300-release` at commit 7195eba, from a
fresh clone beside the specification's lock folder with an empty build
folder. It gave SIGNOFF PASS on both levels at the release bars with the
lock and record checks passing, every project check passed and every bad
case failed as it must; it took 95 minutes. In the same clone `make
check-base-inputs` passed on the 192 listed inputs and `make check-layouts`
found the final DEFs of the base, the pin revision and the derivative equal
to the released ones (runs/release-1.2.rst). The base and the derivative
were not judged again: their inputs are unchanged since release 1.1.1's
release run but for that include, which these two checks show. The landing checks passed
beside it from another fresh clone, 25 of 25 in 58 minutes.

| Configuration | Verdict | Setup at SS, hold at FF |
|---|---|---|
| `rca_slice_1300` | SIGNOFF PASS, 29 checks | +6.6 ps, +13.0 ps |
| `rca_top_1300` | SIGNOFF PASS, 30 checks | +18.2 ps, +11.5 ps |

## Release 1.1.1

Release 1.1.1 changes no layout. The bench is one file for every level:
`tb/rca_tb.sv` takes the module under test from the define `RCA_DUT` in
each design list, and every figure that counts banks follows BANKS (each
the base's at BANKS = 4). The derivative's copy of the bench is gone, and
before the new steps were added the one bench printed the same lines as
the released benches in all twelve runs at both bank counts. Two runs gained
a step (runs/release-1.1.1.rst, section 3). In test=errors, every port
sends 24 writes of a region at its current epoch, with completions 4 to 40
cycles late, before each close and revoke of the region sweep, and
ERR_COUNT must not move, which catches a counter that loses an increment at
either parity of any region. In test=evict, the walk's drain bound is
measured: the walk reads its first set no sooner than two cycles after the
last E5 write of its region (Seward-RCA Specification, section 4.6), so in
the directed case the WRITEBACK comes no sooner than 218 cycles after
hl_wb_ready rises. The derivative's two surviving mutants of release 1.1
are caught by these steps, and the mutant check at all four levels leaves
no survivor that is not shown equivalent. The workload run is unchanged.

`make check-layouts` now holds the derivative's final DEFs too, and
runs/base-inputs.sha256 lists the 156 build inputs of the base and the
derivative from commit 560d1a7.

The release runs are `make signoff-b2-release` and `make signoff-release`
at commit 5007516, each from a fresh clone beside the specification's lock
folder with an empty build folder, the second started while the first
judged its top. They gave SIGNOFF PASS on all five configurations with the
lock and record checks passing, and every project check passed with every
bad case failing as it must. The final DEFs of every level are the released
ones byte for byte. The derivative's run took 66 minutes and the base's 88
(runs/release-1.1.1.rst).

| Configuration | Verdict | Setup at SS, hold at FF |
|---|---|---|
| `rca_slice` | SIGNOFF PASS | +22.9 ps, +12.4 ps |
| `rca_top` | SIGNOFF PASS | +13.8 ps, +10.4 ps |
| `rca_top_eco` | SIGNOFF PASS | +5.4 ps, +10.4 ps at 442 and 433 ps budgets |
| `rca_slice_b2` | SIGNOFF PASS | +52.8 ps, +11.7 ps |
| `rca_top_b2` | SIGNOFF PASS | +25.1 ps, +11.5 ps |

## Release 1.1

Release 1.1 adds the two-bank derivative, `rca_slice_b2` and `rca_top_b2`,
beside the base and its pin revision, which stay as released: `make
check-base-inputs` holds 116 build inputs of the base (RTL, bench, model,
constraints, flow scripts and settings, sign-off configurations, the
Makefile) to their checksums in release 1.0.1's commit, so the base's
release verdicts stand without a new run. The derivative reads its bank
count from its own package, and each base file that names a level has a
copy written by `scripts/derive_b2.py`: the RTL's level files, the bench,
the four-state and scan-shift benches, the proofs' scripts, and the
floorplan, power grid, placement, picture and model scripts and the checks
that name a level. The other layout stages run the base's scripts. Besides
the level names and the bank count, the copies differ from the base in the
bench's figures that count banks (the random goal 1.96 × BANKS, the walk's
record floor, the random traffic's quarter of the footprint, and bank
numbers that wrap onto the banks that exist), in the top's host-link and
AHB-Lite pins bounded to the south quarter of the lower die's edges, and
in the slice's scan outputs held to 250 ps of slew (runs/release-1.1.rst,
section 3).

The derivative is laid out at the pin revision's budgets and judged at the
base's, as the base is. Its whole runs with `--record` gave SIGNOFF PASS
at both levels, and every own check passes on them: four-state reset,
scan shift through all 71 chains, flat timing at SS and FF in both modes,
equivalence of both final netlists, the floorplan check and the bank
occupancy. Its hand-off (`make handoff-b2`) carries the views of both
levels under the derivative's cell and library names, with the top's
abstract and timing models checked as in release 1.0.1 (integration notes,
section 10).

The release run is `make signoff-b2-release` at commit 6a7e7b7 from a
fresh clone beside the specification's lock folder with an empty build
folder. It gave SIGNOFF PASS on `rca_slice_b2` (29 checks) and
`rca_top_b2` (30) with the lock and record checks passing, and every
project check passed with every bad case failing as it must, in 74 minutes
on 15 cores. Its final DEFs are those of the whole runs byte for byte.

| Configuration | Verdict | Setup at SS, hold at FF |
|---|---|---|
| `rca_slice_b2` | SIGNOFF PASS | +52.8 ps, +11.7 ps |
| `rca_top_b2` | SIGNOFF PASS | +25.1 ps, +11.5 ps |

## Release 1.0.1

Release 1.0.1 completes the hand-off of both revisions. The top's own
abstract and timing model come with each revision: `rca_top.lef`, open over
the keep-out on every layer, and `rca_top_slow.lib`, `rca_top_typical.lib`
and `rca_top_fast.lib`, each written in a session with that corner alone
from the flat design of both levels. `make check-lef` holds the abstract's
pins to the final DEF and finds nothing in the keep-out, and `make
check-model` and `check-model-eco` compare every expected arc with flat
timing: all six models agree within 1.43 ps and are at most 0.34 ps
optimistic (views run at commit 379ebbb). How the chip reads them is in the
integration notes, section 3.

The pin revision is now timed flat and its chains shifted. Its first flat
run missed the 433 ps egress budget by 15.6 ps at SS, because the ECO had
kept the base's buffer chains toward the old east-edge pins. The ECO now
moves the chain cells that lie more than 60 um off their way (229 cells,
with 283 fill cells, of the 1,421 allowed), and the egress has +54.2 ps flat
(runs/eco-revision.rst, section 7). So the revision's layout is new in
release 1.0.1, while the base's layouts are release 1.0's byte for byte,
which `make check-layouts` holds to runs/released-layouts.sha256.

The release run is `make signoff-release` from a fresh clone with an empty
build folder, at commit 55fd4a8. It gave SIGNOFF PASS on `rca_slice`,
`rca_top` and `rca_top_eco` with the record check passing, and every project
check passed with every bad case failing as it must. The run was made twice,
and the second, from a clone beside the specification's lock folder, also
had the lock check passing in every configuration. The run takes about 84
minutes on one machine of 15 cores and 48 GB, where the two tops' DRC
decks, run side by side, take an hour. Its verdicts, time and what it left
out are in runs/release-1.0.1.rst.

| Configuration | Revision | Verdict | Setup at SS, hold at FF |
|---|---|---|---|
| `rca_slice` | both | SIGNOFF PASS | +22.9 ps, +12.4 ps |
| `rca_top` | base | SIGNOFF PASS | +13.8 ps, +10.4 ps |
| `rca_top_eco` | pin revision | SIGNOFF PASS | +5.4 ps, +10.4 ps at 442 and 433 ps budgets |

## Release 1.0

Release 1.0 is the design of commit a208722, with the records that follow
it. The sign-off command's release bars were run on each configuration
(runs/release-1.0.rst):

| Configuration | Revision | Verdict | Setup at SS, hold at FF | Run |
|---|---|---|---|---|
| `rca_slice` | both | SIGNOFF PASS | +22.9 ps, +12.4 ps | release run at 41da8a6 |
| `rca_top` | base | SIGNOFF PASS | +13.8 ps, +10.4 ps | release run at 4f7a039 |
| `rca_top_eco` | pin revision | SIGNOFF PASS | +4.95 ps, +10.35 ps at 442 and 433 ps budgets | release run at a208722 |

The revision of release 1.0 moved the 314 host-link pins (hl_dlg_*,
hl_wb_*) to the south edge east of the keep-out, and raises the fabric
input budget to 442 ps and the egress output budget to 433 ps. Its clock
tree was the base's, and it disturbed 11 cells against the 1,421 (3%)
allowed. Release 1.0.1 replaces its layout, as described above.

## Building and checking

The repository builds from its own checkout with the installed tools.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The landing checks (the test command): the sign-off command's function groups (lock, design, bench, coverage, mutants) at both levels of the base, of the derivative and of the speed grade, the build inputs against the last release and the derivative's and the speed grade's copies, the flow through detailed routing at both levels, the early constraint runs, the routed layout groups, the equivalence proof of both final netlists and the floorplan check, then the pin revision with its checks, flat timing and scan shift, the top's abstract and timing models of both revisions with their checks, and the derivative's flow through routing with its early constraint runs and own checks, the speed grade's slice through its views and its top through placement with their early constraint runs, the clock gates of every final netlist that it builds with the gating checks' bad cases, then the released layouts' checksums. It ends with a line `N passed, N failed`. |
| `make route` | Both levels from RTL to detailed routing (`make slice-place`, `top-gds` and the other stage targets build part of it). |
| `make signoff` | Both levels to GDS and the pin revision, the sign-off command on `rca_slice`, `rca_top` and `rca_top_eco`, and the project's own checks with the revision's, the hand-off views with their checks and every bad case; the top and the revision are judged side by side. `make signoff-release` is the same at the release bars. |
| `make check-layouts` | The final DEFs of every level, the derivative's included, against the released ones' checksums. |
| `make own-checks` | The four-state reset check, the scan shift simulation of all 71 chains, the flat timing of both levels at SS and FF in both modes, and the equivalence proof. |
| `make check-cases` | Each own check on its kept bad input, where it must fail. |
| `make model` | The two protocol models (Murphi, checked with Rumur; outside CI). |
| `bash tests/formal/run.sh` | The tag-window and CLOSED-ordering proof at a 4-bit tag; `bash tests/formal/run_b2.sh` runs it on the derivative's package. |
| `make handoff` | The hand-off views of both levels and both revisions in build/handoff/ and build/handoff_eco/: GDS, netlist, DEF, SPEF per corner, SDC by mode, each level's LEF and Liberty at SS, TT and FF, and a pin table of each level. |
| `make view-checks` | The top's abstract of each revision against its final DEF (`check-lef`), and its three timing models against flat timing (`check-model`, `check-model-eco`). |
| `make signoff-b2` | The two-bank derivative: its slice to GDS and views, the sign-off command on `rca_slice_b2` beside the top's layout, then on `rca_top_b2` beside the derivative's own checks, hand-off with its checks and bad cases, and the checks of the base's inputs and the derived copies. `make signoff-b2-release` is the same at the release bars. |
| `make own-checks-b2` | The derivative's four-state reset check, scan shift through all 71 chains, flat timing at SS and FF in both modes, equivalence of both final netlists, floorplan check and bank occupancy; `make check-cases-b2` runs their bad cases. |
| `make handoff-b2` | The derivative's hand-off views in build/handoff_b2/, under its own cell and library names; `make view-checks-b2` checks the top's abstract and models. |
| `make signoff-1300` | The 1.3 GHz speed grade: its slice to GDS and views, the sign-off command on `rca_slice_1300` beside the top's layout, then on `rca_top_1300` beside the speed grade's own checks, hand-off with its checks and bad cases, and the checks of the released inputs and the derived copies. `make signoff-1300-release` is the same at the release bars. |
| `make own-checks-1300` | The speed grade's four-state reset check, scan shift through all 71 chains, flat timing at SS and FF in both modes at the sign-off budgets (`flat-timing-1300`) and at the layout budgets (`flat-timing-1300-layout`), equivalence of both final netlists, floorplan check and the base's pins (`check-pins-1300`); `make check-cases-1300` runs their bad cases. |
| `make handoff-1300` | The speed grade's hand-off views in build/handoff_1300/, under its own cell and library names; `make view-checks-1300` checks the top's abstract and models, `make worst-paths-1300` prints each level's worst paths. |
| `make check-base-inputs` | The build inputs of the base, the derivative and the speed grade against the checksums in runs/base-inputs.sha256, written from the commit that its header names by `make base-inputs RELEASE_COMMIT=... RELEASE_NAME=...` (now the commit of the repaired layouts). |
| `make check-derived` | The derivative's copies of the base's files against what `scripts/derive_b2.py` writes (`make derived-b2` writes them again); `make check-derived-1300` the speed grade's against `scripts/derive_1300.py`. |
| `make power-breakdown` | Each level's own logic power at TT on the workload activity of its sign-off run, by class, unit and added cell, held within 2% of the sign-off figure that it divides, and its cells by the stage and kind that added them; tables in build/power_breakdown/. `make power-breakdown-case` runs its bad cases. |
| `make check-clock-gates` | Every clock gate of each level's final netlist on scan_en's tree and its level's clock tree; `make ungated-registers` writes the table of the flops that no gate feeds, by class, from `flow/ungated_registers.txt`. Their bad cases are `check-clock-gates-case` and `ungated-registers-case`. |
| `make top-eco` | The pin revision from the base's routed top, in build/rca_top_eco/ (`make check-eco` compares it with the base, `make eco-checks` adds its floorplan check, equivalence, flat timing and scan shift). |

make reads `GNUmakefile`, which takes in the `Makefile` with the base's
rules, then `derivative.mk` with the derivative's rules, `speed1300.mk` with the
speed grade's, and `gating.mk` and `power.mk` with the gating checks and the
power breakdown. Build
results go to `build/`, which may be a link to a cache folder. A stage
is run again only when the content of its inputs changes.

## Tools

The sign-off command `signoff` (version 1.6d) judges the design; its
configuration is in `signoff/`, with the specification's limits in
`signoff/*.limits.toml` and the open items in `signoff/pending`. Synthesis,
placement and routing, the simulator and the equivalence checker are the
team's own tools, named with their versions and the step each one runs in
[tools/README.rst](tools/README.rst). The layout scripts in `flow/` use
OpenROAD's commands. OpenROAD and OpenSTA, KLayout (GDS merge), Verilator,
SymbiYosys with Z3, Rumur and the ASAP7 platform of OpenROAD-flow-scripts are
used as installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file: `rtl/slice/` for the partition, `rtl/top/` for the shared logic, wrappers at the root, the derivative's package and level files (`*_b2.sv`) and the speed grade's level files (`*_1300.sv`) |
| `tb/` | The self-checking testbench, one file for every level (each design list names its level by the define `RCA_DUT`), and the SRAM simulation model, which with `tb/pending` is a locked file of the specification |
| `model/` | The transaction-level reference model and the two Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and their settings by level |
| `eco/` | The pin revision's script, run on the base's routed top |
| `tools/` | Everything that names the team's tools: make include, synthesis script, hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Landing checks, floorplan check, flat timing |
| `tests/` | Formal harness, four-state and scan-shift benches, and `tests/cases/` with the bad inputs |
| `runs/` | The run table and a record of each run that decided something |
| `doc/` | Specification, interface, design review, integration notes |

Files named `*_b2.*` belong to the two-bank derivative. Those whose banner
says so are written by `scripts/derive_b2.py` from the base's file of the
same name without `_b2`, with the level names, the bank count and a few
bench figures changed, and are not edited by hand. Files named `*_1300.*`
belong to the speed grade, and those whose banner says so are written the
same way by `scripts/derive_1300.py`, with the level names and the changes
that its list gives with their reasons. `flow/pins/` holds the base's
signal pins, written from the base's released layouts by
`scripts/base_pins.py` (`make base-pins-1300`), which the speed grade's
floorplan places one by one.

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

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the plan review's findings in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The targets of the requirements are listed below with the figure measured for
each, the run that made it (the run table is `runs/runs.csv`, the sign-off
command's figures are in `runs/signoff.csv`) and whether it is met. "Slice
run 2" is the whole sign-off run of the slice at commit 8397cbb and "top run
1" that of the top at commit 224339f, both on layouts of the RTL as frozen
(the slice's RTL did not change between them); "flat" is `make flat-timing`
on the same layouts. Every SRAM figure
rests on the typical-only SRAM Liberty view and is an estimate.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 833.3 ps | slice setup +22.9 ps, hold +12.4 ps; top setup +13.8 ps, hold +10.4 ps; flat setup +5.7 ps, hold +10.5 ps | slice run 2, top run 1, flat | yes |
| Setup and hold uncertainty | 25 ps, 8 ps | in every SDC; sign-off `sdc` passes | slice run 2, top run 1 | yes |
| SLVT share of cells | at most 35% | slice 10.4%, top 8.0% | floorplan check after placement | yes |
| Fabric notification and completion input delay | 375 ps (flow 442 ps) | constrained at 375 ps, sign-off `sdc` and `slack` pass | top run 1 | yes |
| Delegation input delay | 333 ps | constrained, `slack` passes | top run 1 | yes |
| Egress output delay | 350 ps (flow 433 ps) | constrained, `slack` passes | top run 1 | yes |
| AHB-Lite input and output delay | 1.67 ns | constrained, `slack` passes | top run 1 | yes |
| Fabric ready outputs | 375 ps | +90.2 ps at 375 ps, +23.2 ps at 442 ps | flat | yes |
| Clock insertion delay, flat | at most 650 ps | 540 ps at SS, 334 ps at FF | flat | yes |
| Clock skew, flat | at most 120 ps | 84 ps at SS, 73 ps at FF | flat | yes |
| Static IR drop | 3% (1% slice, 2% top), SRAM 4 mW | slice 0.48%, top 1.36% | slice run 2, top run 1 | yes |
| Streaming notifications | 7.99 a cycle | 8.00 | bench +test=stream | yes |
| Random notifications | 7.84 a cycle | 8.00 | bench +test=workload | yes |
| Slice utilization | 62% | 63.0% placed, 65.5% final with taps and repair | route-slice, slice run 2 | yes |
| Channels between slices | at most 12 um | 10 um | floorplan check | yes |
| Cells | about 35,000 a slice, 25,000 top | 27,259 and 26,318 synthesized; 34,742 and 47,956 placed; about 326,000 placed in the agent | slice run 2, route-top | estimate corrected |
| Coverage | 90% lines and branches | slice 99.6% lines, 98.7% branches; top passes | slice run 2, top run 1 | yes |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 17, top 28 and 17 | mutant runs after commit 25519d4 | yes |
| Gate-level runs | every run from every start | final netlists pass from every start at the top; one random start fails at the first edge | slice run 2, top run 1 | open |

## Status

The design is **not signed off**. Both levels have been laid out to GDS at
full size and through a whole sign-off run; every check passes but the
items listed in `signoff/pending`:

- Gate-level runs from one random start state (seed 2 at the slice, seeds 1
  and 2 on the top's synthesized netlist) fail at the first clock edge on an
  RTL assertion of the other level, before reset has acted. The final
  netlists of the top pass from every start. The cause is not found yet.
- The top's `levels` check stays open until the slice's own run passes.

Both mutant bars are met, but eight survivors have no test yet (walker slot
rule and walk membership, the mask SRAM's initialization enable, a bit of the
range check, among others); `runs/mutants.rst` lists them.

The project's own checks (four-state reset check, scan shift through all 71
chains, flat timing at SS and FF in both modes, equivalence of both final
netlists with the RTL) pass on the same layouts. The two protocol models and
the formal tag-window proof pass. The pin revision (ECO), the hand-off
release and the release bars of the sign-off command are not done.

RTL freeze is declared at commit 079ca41. A later change to `rtl/` needs a
reason from a report, a review or a failing test, given in its commit
message.

## Building and checking

The repository builds from its own checkout with the installed tools.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | The landing checks (the test command): the sign-off command's function groups (lock, design, bench, coverage, mutants) at both levels, the flow through detailed routing at both levels, the early constraint runs, the routed layout groups, the equivalence proof of both final netlists and the floorplan check. It ends with a line `N passed, N failed`. |
| `make route` | Both levels from RTL to detailed routing (`make slice-place`, `top-gds` and the other stage targets build part of it). |
| `make signoff` | Both levels to GDS, the sign-off command on `rca_slice` and then `rca_top`, and the project's own checks. |
| `make own-checks` | The four-state reset check, the scan shift simulation of all 71 chains, the flat timing of both levels at SS and FF in both modes, and the equivalence proof. |
| `make check-cases` | Each own check on its kept bad input, where it must fail. |
| `make model` | The two protocol models (Murphi, checked with Rumur; outside CI). |
| `bash tests/formal/run.sh` | The tag-window and CLOSED-ordering proof at a 4-bit tag. |
| `make handoff` | The hand-off views of both levels in build/handoff/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC. |

Build results go to `build/`, which may be a link to a cache folder. A stage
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
| `rtl/` | SystemVerilog RTL, one module a file: `rtl/slice/` for the partition, `rtl/top/` for the shared logic, wrappers at the root |
| `tb/` | The self-checking testbench and the project's SRAM simulation model |
| `model/` | The transaction-level reference model and the two Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and their settings by level |
| `tools/` | Everything that names the team's tools: make include, synthesis script, hooks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Landing checks, floorplan check, flat timing |
| `tests/` | Formal harness, four-state and scan-shift benches, and `tests/cases/` with the bad inputs |
| `runs/` | The run table and a record of each run that decided something |
| `doc/` | Specification, interface, design review, integration notes |

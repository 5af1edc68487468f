============================
Seward-RCA Integration Notes
============================

.. sectnum::

Block
=====

Seward-RCA is delivered as one hard block, rca_top, of 631.0 × 468.7 um
in ASAP7, built for 1.2 GHz at SS (0.63 V, 100 C). The chip carries two
copies, one for each host link. It contains eight copies of the hardened
partition rca_slice and 64 SRAMs, and it is routed on M1 to M7 with its
power mesh on M8 and M9. Two revisions are delivered, the base and the ECO
revision, which differ only in the host-link pin side and two budgets
(section 9). A two-bank derivative, rca_top_b2, is delivered beside them
as a block of its own (section 10). The ports, registers and reset
behaviour are given in the Seward-RCA Interface.

Hand-off views
==============

``make handoff`` builds the views of both revisions from the routed
databases, the base in build/handoff and the pin revision in
build/handoff_eco. Each folder holds a SHA256SUMS list of its files. The
slice is the same in both revisions.

.. list-table:: Hand-off views by level
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - rca_top merged with the eight slices and the cells (rca_top.gds), and
       the slice alone (rca_slice.gds). The SRAMs are empty cells of their
       own name, to be replaced by the chip's SRAM layout.
   * - Netlist
     - Routed, scan-stitched Verilog netlist of each level
   * - DEF
     - Final placed and routed database of each level
   * - SPEF
     - Extracted parasitics of each level at the slow, typical and fast
       corners
   * - SDC
     - Constraints of each level by mode (func and shift). The top's
       functional constraints read RCA_BUDGET: base (the default) for the
       base revision and eco for the pin revision.
   * - LEF and Liberty
     - The abstract and the timing model at SS, TT and FF of each level,
       each model written in a session with that corner alone. The slice's
       (rca_slice.lef, rca_slice_slow.lib and so on) are the partition
       timing abstract. The top's (rca_top.lef, rca_top_slow.lib,
       rca_top_typical.lib, rca_top_fast.lib) are the block's own views for
       the chip, described in section 3
   * - Pin table
     - Every signal pin of each level with its direction, edge, layer and
       location in um, written from the final DEF (rca_top_pins.txt,
       rca_slice_pins.txt). The revision also carries the order in which
       its host-link pins were placed (rca_top_pin_order.txt).

The base's views come from the layouts judged in the whole sign-off runs of
commits 36bb75f (slice) and 2aa9b4f (top), and the revision's from the ECO
of release 1.0.1 on that base (runs/eco-revision.rst, section 7), whose
layout replaces release 1.0's revision. The runs that wrote and checked
the views of release 1.0.1 are listed in runs/release-1.0.1.rst.

Top abstract and timing model
=============================

The chip places rca_top as a hard block from its own LEF and Liberty. Both
are written from the final database of each revision by ``make handoff``.

Abstract
--------

The LEF gives the outline, every signal pin as laid out (layer and
rectangle), and VDD and VSS as the M9 straps of the power mesh, on which
the chip's bumps land. The block is obstructed on every layer that it
uses (the threshold-voltage implants and M1 to M9) except over the
keep-out of section 7, which is open on every layer and holds no pin.
``make check-lef`` holds the pins of each abstract to its final DEF and
finds no obstruction or pin in the keep-out.

Timing model
------------

Each corner's model is written in a session with that corner alone, from
the flat design of both levels with their extracted parasitics, and from
the functional constraints without the ports' driving cells. ``make
check-model`` compares every arc of each model with flat timing of the
routed block at its corner, and every arc agrees within 3 ps. The model
describes functional mode only.

The model's arcs start at the block's clock pins and hold the block's own
clock tree. A clock-to-output arc includes the insertion from the clk pin
to the launching register, and a setup or hold arc is reduced by the
insertion to the capturing register. The insertion on clk, early and late,
is given below for the base revision; the pin revision's is the same. The
chip's registers that talk to the fabric and host-link ports are balanced to
the clk pin's arrival plus this insertion, which is also where the port
budgets of the Seward-RCA Interface count from.

The model's clock insertion at each corner is listed below, without
derates.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - clk, early and late
     - hclk, early and late
   * - SS
     - 403 and 490 ps
     - 50 and 53 ps
   * - TT
     - 295 and 373 ps
     - 38 and 40 ps
   * - FF
     - 235 and 308 ps
     - 31 and 33 ps

The model's delay arcs carry no on-chip variation, while its setup and
hold arcs carry the block's 5% derate (10% on the SRAMs). The chip derates
the block's instance as it derates its own cells.

The fabric ready outputs (fab_ntf_ready, fab_cpl_ready) are clk-to-output
arcs from registers inside the slices, at the slice's north edge, through
one output buffer of the slice and one of the top. Their late arrival at
SS is 673 to 698 ps from the clk pin, and 764 to 766 ps for port 2, whose
outputs pass five hold buffers at the top. The other clk outputs
(hl_dlg_ready, hl_wb_*) come from the top's own registers.

The AHB-Lite port is timed to hclk alone. Its inputs have setup and hold
arcs to hclk, ahb_hresetn among them, because it is a synchronous reset of
the slave, and its outputs have hclk-to-output arcs. The model has no arc
between hclk and clk, since the block crosses between them through its own
synchronizers, and the chip must time the two clocks as asynchronous
groups. rst_n has recovery and removal arcs to clk at the reset
synchronizer. The block's own constraints bound rst_n to one clk period and
check no hold on it, and the chip sets those exceptions at its own port.

scan_en and scan_mode have no arc, because functional mode holds them low.
scan_in and scan_out keep the arcs of their first and last flop in
functional mode. Shift timing is not modelled, and the chip times scan
shift from the netlists, parasitics and shift-mode constraints.

Pins
====

The pins are placed by interface. The fabric ports are on the north edge,
port i above slice i. The AHB-Lite port with hclk and ahb_hresetn is at the
south end of the west edge. clk, rst_n and the scan ports are on the south
edge west of the keep-out. In the base revision the delegation and egress
ports (hl_dlg_*, hl_wb_*) are at the south end of the east edge, and in the
ECO revision they are on the south edge east of the keep-out. There they are
spread over the x range of the host-link registers that they connect to, in
the order of those registers, on M5 and M7 in turn. The revision's pin list
is handed over with its views. Budgets and the port list are given in the
Seward-RCA Interface, section 2.

Clocks and resets
=================

clk (1.2 GHz) and hclk (300 MHz) are asynchronous to each other and must be
timed as separate clock groups. Both run at 100 MHz in scan shift. The
block's insertion delay on clk is at most 650 ps from its pin to every
register and SRAM, and its skew at most 120 ps. The chip must balance its
own registers that talk to the fabric and host-link ports to the block's
insertion as the Liberty view gives it.

rst_n is asserted asynchronously and needs no timing at the pin. clk must
run while it is asserted. ahb_hresetn must be released synchronously to
hclk, as AHB-Lite requires. The minimum lengths are 14 clk cycles (11.7 ns)
for rst_n, with both clocks running, and 3 hclk cycles for ahb_hresetn,
derived in the Seward-RCA Interface, section 8.3. After rst_n is released
the ports stay not ready for at most 300 clk cycles while the tags are
cleared.

Scan
====

The block has 71 mux-D scan chains on scan_in[70:0] and scan_out[70:0].
Chains 8i to 8i + 7 are in slice i, chains 64 to 69 are the top's clk
chains and chain 70 is the top's hclk chain. Each chain stays in one clock
domain and holds at most 2,000 flops. Shift runs at 100 MHz with scan_en
and scan_mode high. scan_mode holds the synchronized resets released, and
scan_en enables every clock gate. The scan flops have only an inverted
output, so a chain can invert its data. Its order and polarity are read
from the stitched netlist. In functional mode scan_en and scan_mode must be
held low.

Keep-out
========

An 80 × 50 um area at the centre of the south edge (x 275.5 to 355.5 um,
y 0 to 50 um from the block's south-west corner) is left for the die's
process monitor and thermal sensor. It holds no cells of the block, and the
block routes nothing over it on any layer, its power mesh included. The
top's abstract leaves the area open on every layer, so the chip places the
monitor and sensor there and routes to them from the south edge or within
the opening on any layer.

Power
=====

The block's supplies (VDD and VSS) are an M8 and M9 mesh that is fed from
the chip's bump array on M9 above the block. The static drop limit is 3% a
rail from the bumps to any cell, split as 2% in the top and 1% in each
slice. Each SRAM is counted as 4 mW (estimate, from a typical-only model),
256 mW for the block's 64 SRAMs.

ECO revision
============

The ECO revision differs from the base as listed below. Its clock tree is
the base's, with no clock cell added, removed, moved or resized and no flop
moved. At most 3% of each level's instances are added or moved, the RTL is
unchanged and each netlist is proved equivalent to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - ECO revision
   * - hl_dlg_*, hl_wb_* pins
     - east edge, south end
     - south edge, east of the keep-out
   * - Fabric input delay
     - 375 ps
     - 442 ps
   * - Egress output delay (hl_wb_*)
     - 350 ps
     - 433 ps
   * - Fabric ready output delay
     - 375 ps
     - 375 ps

Measured results of both revisions are kept in the run records.

Two-bank derivative
===================

The two-bank derivative rca_top_b2 is the agent with two banks in each
slice. It is a hard block of its own, 631.0 × 303.5 um, with eight copies of
the hardened partition rca_slice_b2 and 32 SRAMs, and it tracks 32 MB. Its
ports, registers, resets, clocks, scan chains, pin edges, keep-out, budgets
and layers are the base revision's. It is laid out at the pin revision's
budgets, as the base is, so that the same pin revision could be taken on
it. CONFIG reads 0x00002028 (two banks) and the ID is the base's.

``make handoff-b2`` builds its views in build/handoff_b2 with a SHA256SUMS
list. The views are those of section 2 under the derivative's names, so
that a chip library can't mistake them for the base's. The cells and
libraries are named below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - rca_slice_b2
     - rca_top_b2
   * - GDS, netlist, DEF
     - rca_slice_b2.gds, .v, .def
     - rca_top_b2.gds (merged with the eight slices), .v, .def
   * - SPEF
     - rca_slice_b2_slow.spef, _typical, _fast
     - rca_top_b2_slow.spef, _typical, _fast
   * - SDC
     - rca_slice_b2_func.sdc, rca_slice_b2_shift.sdc
     - rca_top_b2_func.sdc, rca_top_b2_shift.sdc
   * - LEF
     - rca_slice_b2.lef, macro rca_slice_b2
     - rca_top_b2.lef, macro rca_top_b2, open over the keep-out
   * - Liberty
     - libraries rca_slice_b2_slow, _typical, _fast, cell rca_slice_b2
     - libraries rca_top_b2_slow, _typical, _fast, cell rca_top_b2
   * - Pin table
     - rca_slice_b2_pins.txt
     - rca_top_b2_pins.txt

The constraints are the base's files under the derivative's names, since
they name only ports and clocks. The top's abstract and timing model are
written and read as in section 3, and ``make view-checks-b2`` checks them
against the final DEF and against flat timing at each corner. The keep-out
lies at x 275.5 to 355.5 um and y 0 to 50 um, as in the base. The bump
array and its feed points follow the lower die (424 points).

Speed grade 1300
================

The speed grade rca_top_1300 is the base's agent closed at a clk period of
769.2 ps (1.3 GHz) at SS. It is a hard block of its own with eight copies
of the hardened partition rca_slice_1300 and 64 SRAMs, and it tracks 64 MB.
It is a drop-in for the base: its outline (631.0 × 468.7 um), every signal
pin's place, layer and shape, the supply straps, the keep-out (x 275.5 to
355.5 um, y 0 to 50 um) and the bump array are the base's, and so are its
ports, registers, resets, scan chains and layers. make check-pins-1300
compares each level's pins with the base's released layout. What differs is
the clock, the port budgets (45%, 40% and 42% of the period, section 13 of
the Seward-RCA Interface) and the SRAM power counted for the static drop
(4.34 mW each). The chip times the speed grade with its own timing models,
never the base's.

It is laid out at the budgets of a later pin revision (fabric inputs at
407.7 ps, egress at 400.0 ps), as the base is at 442 and 433 ps, and its
flat timing at those budgets passes (make flat-timing-1300-layout). That
revision is not part of this release.

``make handoff-1300`` builds its views in build/handoff_1300 with a
SHA256SUMS list, under the speed grade's names so that a chip library can't
mistake them for the base's. The cells and libraries are named below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - rca_slice_1300
     - rca_top_1300
   * - GDS, netlist, DEF
     - rca_slice_1300.gds, .v, .def
     - rca_top_1300.gds (merged with the eight slices), .v, .def
   * - SPEF
     - rca_slice_1300_slow.spef, _typical, _fast
     - rca_top_1300_slow.spef, _typical, _fast
   * - SDC
     - rca_slice_1300_func.sdc, rca_slice_1300_shift.sdc
     - rca_top_1300_func.sdc, rca_top_1300_shift.sdc
   * - LEF
     - rca_slice_1300.lef, macro rca_slice_1300
     - rca_top_1300.lef, macro rca_top_1300, open over the keep-out
   * - Liberty
     - libraries rca_slice_1300_slow, _typical, _fast, cell rca_slice_1300
     - libraries rca_top_1300_slow, _typical, _fast, cell rca_top_1300
   * - Pin table
     - rca_slice_1300_pins.txt
     - rca_top_1300_pins.txt

The functional constraints are the speed grade's own, with its period and
budgets; the shift constraints are the base's under the speed grade's
names. The top's abstract and timing model are written and read as in
section 3, and ``make view-checks-1300`` checks them against the final DEF
and against flat timing at each corner.

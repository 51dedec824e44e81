All-layer stepping utr_b
========================

utr_b is the base re-laid out from all layers with utr_b's RTL (the register
answer rule, ID version 0x03), on the base's outline, pins and grid, at the
outdoor stepping's bars of 60 ps hold uncertainty and 0.8 ns transition. The
plan gives its floorplan, clock grouping, spares and margins (*utr plan*,
section All-layer stepping utr_b). This record gives each run that decided
something, with the lines of the reports that decided it.

You build it with ``make b-gds handoff-b``, which takes about nine minutes on
eight threads once utr_b's synthesis is there. ``make b-place-report`` and
``make b-route-report`` give the timing figures, ``make checks-b`` runs the
project's own checks, and ``make views-b`` copies the views that the repository
keeps into handoff/.

Macros and the free column
--------------------------

The base's macro arrangement leaves the band from x = 794.56 um (the east edge
of T) to x = 986.40 um (the west edge of the coefficient pair) free of macros
at every height. The grouping script finds it as the widest gap between the
macros' spans:

.. code-block:: text

   CTS: free column at x = 890.48 um, 191.84 um wide

No macro was moved. Every clock net that went round a macro in the runs below
was mended in the tree, and the data paths met setup by 0.7 ns or more.

Clock nets round a macro
------------------------

The first run grouped the clock loads by macro side as utr_node does. Its
global routes still took one clock net round the west end of C0:

.. code-block:: text

   SPANS: clknet_leaf_4_sample_clk routed 475 um over a span of 231 um (2.05 times), round u_coef.u_c0.u_macro
   SPANS: global routes of 2581 clock nets, 16 over twice their span, 1 of them round a macro

The tree builder had put a buffer of the sample_clk root, which feeds the
groups in the free column, into the multiplier band below C0, and drove it from
a leaf above C0. flow/cts_post_b.tcl now moves every tree cell that stands
alone on one side of a macro on its net into the free column once the tree is
built. It moved that one buffer, and later runs moved one or none. Since then
no clock net of utr_b goes round a macro over twice its span on either route.
Given the base layout as the bad input, the check fails
(``make b-clock-spans-fault``):

.. code-block:: text

   SPANS: FAIL 8 clock nets go round a macro over twice their span
   spans: PASS fault caught, the ungrouped base layout fails

Clock skew
----------

The target is a core_clk skew of at most 0.15 ns and a mean insertion of at
most 1.70 ns at the slow corner, read on the hand-off SPEF, which is extracted
from the final DEF with the LEFs as the sign-off extracts it. Each row is a
whole run from synthesis. Runs 2 and 4 were built from utr_b's netlist before
the register answer change landed, because the flow kept its earlier copy of the
netlist; the others from the final one.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - run
     - skew (ns)
     - mean (ns)
     - note
   * - 2: node's grouping, tree cells moved off the far side of a macro
     - 0.165
     - 1.562
     - the latest registers sit under gates in the free column whose
       registers spread along C0
   * - 3: gates and copies among their registers, not in the column
     - 0.158
     - 2.133
     - rejected: the tree balanced to the farthest gate
   * - 4: as run 2, spares on the global placement
     - 0.158
     - 1.575
     - the router's tree repair took 189 ps to 158 ps
   * - 5: as run 4, spares after placement repair
     - 0.140
     - 1.634
     - the layout carried on; the read-back DEF gives 0.135 ns
   * - 6: as run 5, channel clusters within 20 um of a cell
     - 0.298
     - 1.527
     - rejected; only the spare clusters' places differ from run 5

Run 2's latest branches were the gates held in the free column with their
registers spread along C0 (C0's pin gate, 49 registers to 1.668 ns, and the
copy clock_gate_side_20 to 1.660 ns), and its earliest the fetch entry gates at
1.503 ns. Run 3 put the gates and copies among their registers instead. That
shortened their branches, but the tree then balanced every branch to the
farthest gate, and the mean rose by 0.56 ns.

A scripted step on run 2's routed layout then delayed each early branch by a
buffer ahead of its gate, or after the driver of a leaf net of free registers,
and routed the changed nets again. A buf_1 ahead of a gate added 0.096 to
0.135 ns, far more than the 0.06 ns that the choice assumed, so the latest
registers moved from 1.668 to 1.702 ns, and the skew stayed at 0.164 ns. With
the measured delays only 11 branches could take a buffer, and the skew fell to
0.160 ns. The step was not kept.

Runs 5 and 6 differ only in where a few spare clusters stand, yet their skews
are 0.140 and 0.298 ns, so the routed skew is still not under the flow's
control. Run 5 meets the target with 10 ps in hand. The router's repair of the
tree after routing read 163 ps before it and 109 ps after it on its own
extraction.

Spare clusters
--------------

Release 1.4's base has two weaknesses in its spares (flow/spares.tcl): clusters
that cover every row stand where no logic is, and held wires can shut in a
spare's output. ``make spares-b`` reads both on the final DEF and GDS. On the
base layout it fails:

.. code-block:: text

   spares: FAIL 12 clusters stand with under 1 logic cells within 30 um: c02 0 cells, c03 0 cells, ...
   spares: FAIL 127 spare outputs shut in: spare_c00_xor2_1_0/X, spare_c01_inv_1_0/Y, ...

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - run
     - clusters
     - farthest cell (um)
     - clusters without logic within 30 um
   * - 2: among the rough placement's logic
     - 56
     - 401.6
     - 3
   * - 4: among the global placement's logic
     - 56
     - 376.1
     - 0
   * - 5: after placement repair
     - 54
     - 195.2
     - 1 (c33)

Runs 2 and 4 placed the clusters before placement repair, which then put slew
and rebuffering cells along the die's west edge above B0 (rebuffer6012 at
(11.5, 701.2) um), far from every cluster. Run 5 places them once placement
repair has run, and every cell lies within 200 um. Its cluster c33 stands in the
channel between T and B1, beside one cell at placement, which then moved. The
nearest logic is now 48 um away (hold7286, by T's pins). Run 6 placed such
clusters within 20 um of a cell, but its skew ruled it out, so run 5 keeps this
miss.

The keep-outs over the spare outputs held in every run: all 918 open outputs
of run 5 have a landing for a Via1 and a stacked Via2. The fault target moves
one cluster to the emptiest rows and draws Metal2 over one output:

.. code-block:: text

   spares: FAIL 2 clusters stand with under 1 logic cells within 30 um: c00 0 cells, c33 0 cells
   spares: FAIL 3 spare outputs shut in: spare_c00_a21oi_1_0/Y, spare_c00_nand2_1_0/Y, spare_c00_nand2_1_1/Y
   spares: PASS fault caught, the moved cluster and the covered output both fail

Drop-in
-------

``make pins-b`` compares utr_b's abstract and pin orders with the base's
committed ones, and ``make pins-b-fault`` moves one pin in a copy of the
abstract:

.. code-block:: text

   drop-in: build/handoff/utr_b.lef: 290 pins against 290 in handoff/utr.lef, 344 shapes compared
   drop-in: PASS same outline, pins, layers, shapes and pin orders as the base
   drop-in: FAIL pin core_clk shapes differ, first at Metal2 1516.22 0.0 1516.42 0.72
   drop-in: PASS fault caught, the moved pin fails

Final figures
-------------

Run 5, from the flow's reports, the project's checks and the sign-off of
``signoff run signoff/utr_b.toml -j 4``. Slacks are in ns, with 60 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - slack
     - func, setup
     - func, hold
     - shift, setup
     - shift, hold
   * - slow (1.08 V, 125 C)
     - +0.603
     - +0.283
     - +4.969
     - +0.283
   * - typical (1.2 V, 25 C)
     - +1.943
     - +0.170
     - +5.949
     - +0.170
   * - fast (1.32 V, -40 C)
     - +2.503
     - +0.082
     - +6.490
     - +0.082

The worst setup path runs from C0's read data register (u_coef pin_value[15])
to a product register of the FIR. It was +0.304 ns after detailed placement (B0's
read data into the fetch unit), +0.802 ns after the tree and its repair, and
+0.733 ns on the router's own extraction after routing. The worst hold path is
smp3_q[5] into the intake of channel 3 at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - utr_b
   * - die, bounding box
     - 2,865,290 um2, the base's
   * - utilization of the L-shaped core, routed
     - 55.9%
   * - cell area, with spares
     - 692,883 um2
   * - placed cells, without spares
     - 38,857 (37,561)
   * - hold buffers
     - 951, 1.76% of the cell area (at most 6%)
   * - wire length
     - 2,483,890 um
   * - power at the workload, typical
     - 10.956 mW (at most 10.9), of which clock 4.58 mW
   * - worst transition, slow
     - 0.726 ns at load_slew469/A (at most 0.8)
   * - core_clk skew and mean insertion, slow, by the clock report
     - 0.140 ns (at most 0.15) and 1.634 ns (at most 1.70)
   * - the same on the DEF read back (``make b-clock-readback``)
     - 0.135 ns and 1.637 ns
   * - core_clk skew as the sign-off reads the DEF
     - 0.139 ns
   * - clock nets over twice their span round a macro
     - none on the global routes (20 over twice their span, none round a
       macro) and none on the detailed routes (none over twice)
   * - static IR drop, VDD and VSS
     - 0.028% and 0.063% (at most 3%)
   * - spares
     - 54 clusters, 972 spares and 324 ties, 1.98% of the cell area,
       farthest logic 195.2 um from a whole cluster, 918 open outputs all
       reachable from Metal2
   * - DRC and LVS
     - no marker

What failed or was not run
--------------------------

The sign-off ended ``SIGNOFF FAIL`` with 29 checks passed and only its goals
failed:

.. code-block:: text

   FAIL  goals        5 of 7 items passed, 0 s
           fail power_mw: 10.956 (at most 10.9)
           fail workload_ns/max: 4.6612e+05 (at most 4.6224e+05)

Power misses its goal by 56 uW. Clock power is 4.58 mW against utr_node's
4.23 mW, and the tree holds 19 gates in the free column, 21 gate copies and 16
port buffers; which part of the clock power they take was not traced. No layout
was tried for power, because
the routed skew moved by up to 0.16 ns between runs that differed by a few
spare clusters (section Clock skew). The workload is measured over 466.124 us
against release 1.0's 462.244 us, because utr_b's earlier SRAM write answer
shifts the workload test's traffic. That goal concerns the test, not the layout.

Of the project's own checks, ``make spares-b`` fails on cluster c33, which
has no logic within 30 um (section Spare clusters). Every other own check of
``make checks-b`` passed: the four-state reset check and the scan shift of all
eight chains on the final netlist, the physical figures, the floorplan and
chains (``make b-check-layout``, no failure), the clock report against the
read-back DEF, the clock spans on both routes and the drop-in comparison. Their
fault targets each failed on their bad input. The early sign-off on the placed
DEF ended ``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passed.

The released revisions keep their layouts. The changes to flow/spares.tcl and
flow/scan_stitch.tcl act only under utr_b's settings, and the base's stage
that places the chains and spares, run again in a scratch folder from its
floorplan, wrote a DEF equal to the released base's. The other stages of utr,
utr_eco, utr_meco and utr_node were not run again here. Release 1.5's clean run
then rebuilt all four from the RTL, and their final DEFs equal their releases'
checksums (runs/release.rst, section Release 1.5).

Not run: the stricter antenna deck, and a flow with the spare clusters placed
after the clock tree, which would also reach the cells that timing repair adds
later.

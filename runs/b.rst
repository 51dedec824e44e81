All-layer stepping utr_b
========================

utr_b is the base re-laid out from all layers with utr_b's RTL (the register
answer rule, ID version 0x03), on the base's outline, pins and grid, at the
outdoor stepping's bars of 60 ps hold uncertainty and 0.8 ns transition. The
plan gives its floorplan, clock grouping, spares and margins (*utr plan*,
section All-layer stepping utr_b). This record gives each run that decided
something, with the lines of the reports that decided it. The sections up to
Drop-in record release 1.5's runs, and section Release 1.6 changes and those
after it record release 1.6's.

You build it with ``make b-gds handoff-b``, which takes about five minutes on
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

Release 1.6 changes
-------------------

Release 1.6 mends three weaknesses of release 1.5's utr_b: its routed skew was
not under the flow's control, one spare cluster stood without logic near it,
and its workload test ran other traffic than the released revisions'. The
sections below give the causes, the fixes and the figures before and after,
failed runs included.

Why the skew moved
------------------

Run 6's script change was not kept, so its layout could not be rebuilt. Run 5
was rebuilt and read again as 0.140 ns and 1.634 ns, and its views equal those
that release 1.5 committed. Four layouts were then built with release 1.5's flow, each a
whole run that differs from run 5 only in where the spare clusters stand:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - release 1.5's flow, clusters
     - skew (ns)
     - mean (ns)
   * - run 5, as released
     - 0.140
     - 1.634
   * - channel clusters beside a cell within 20 um (run 6's rule)
     - 0.140
     - 1.553
   * - the same within 15 um
     - 0.143
     - 1.607
   * - lattice moved 60 um along both axes
     - 0.128
     - 1.511
   * - lattice moved -50 um along both axes
     - 0.167
     - 1.642

``flow/clock_compare.py`` compares the clock tree tables of two layouts
(``make build/handoff/utr_b_tree_slow.tsv``) branch by branch, with the routed
length of the clock nets on the paths to the extreme registers. Against run 5,
the layout with the lattice at -50 um sets its latest arrivals behind the gate
copy clock_gate_side_9, and its earliest on the free tree behind clock_side_27:

.. code-block:: text

   COMPARE:   u_csr.u_count_sync.q\[3\]$_DFF_PP0_                gate -                                        B 1.547  A 1.638  -0.091
   COMPARE:   u_delay_line.g_tap\[4\].value\[0\]$_DFF_PP0_       gate clock_gate_side_9                        B 1.713  A 1.627  +0.086
   COMPARE:   u_grant_queue.g_entry\[8\].u_gate.u_cell            41  A 1.596-1.611  B 1.665-1.699  latest +0.088
   COMPARE:   u_scheduler.g_channel\[0\].u_time_gate.u_cell       23  A 1.582-1.595  B 1.634-1.690  latest +0.095

The spare clusters stood in the rows before detailed placement, so a move of
the clusters moved the logic round them. Between the two layouts the registers
and gates moved by 3.8 um at the median, three quarters of them by more than
1 um, and those on the paths above by 2.4 to 3.8 um. The tree builder, working
on that placement, then drew a new tree. Its root cell became an inv_4
instead of an inv_8, and the nets from the root to the free column took other
branch points and lengths:

.. code-block:: text

   COMPARE: wires of the path nets in A
   COMPARE:   clknet_0_core_clk                        from clkbuf_0_core_clk                        386 um  Metal3 0, Metal4 139, Metal5 246
   COMPARE:   clknet_1_0_0_core_clk                    from clkbuf_1_0_0_core_clk                    442 um  Metal2 3, Metal4 232, Metal5 206
   COMPARE:   clknet_leaf_0_core_clk                   from clkbuf_leaf_0_core_clk                   908 um  Metal2 5, Metal3 5, Metal4 741, Metal5 157
   COMPARE: wires of the path nets in B
   COMPARE:   clknet_0_core_clk                        from clkbuf_0_core_clk                        538 um  Metal3 1, Metal4 210, Metal5 326
   COMPARE:   clknet_1_0__f_core_clk                   from clkbuf_1_0__f_core_clk                   581 um  Metal2 1, Metal3 11, Metal4 222, Metal5 347
   COMPARE:   clknet_leaf_0_core_clk                   from clkbuf_leaf_0_core_clk                   705 um  Metal2 2, Metal3 46, Metal4 602, Metal5 56

A new tree need not move the signed-off skew if the builder balances it on the
delays that the sign-off reads. This one did not: it estimated the wires from
the kit's layer figures, and the routed tree read at the slow corner differed from that
estimate branch by branch. On the tree that the first flow below builds with
layer figures, the clock report on the builder's own estimate read 0.107 ns at
the registers (the builder itself reported 121 ps with 45 ps more to come from
routing), and the routed tree read 0.239 ns before its repair, with single
branches later by -0.01 to +0.16 ns against the estimate. tools/README.rst,
section Estimates of utr_b, gives the router's lines. The latest branch, for
one:

.. code-block:: text

   COMPARE:   u_scheduler.g_channel\[3\].u_track_gate.u_cell      28  A 1.499-1.513  B 1.623-1.637  latest +0.124

The router's repair of the routed tree then judged its rounds on the kit's
nominal capacitance, while the sign-off reads the slow corner on 1.12 times
that capacitance. Run 5's repair ended at 0.109 ns by its own reading. The
clock report read the same layout at 0.109 ns on the router's extraction, and
at 0.113 and 0.140 ns on the hand-off extraction at nominal and at 1.12 times
nominal capacitance. The repair could therefore keep a round that made the
signed-off skew worse. The routed skew of a layout was thus a fresh draw of
the tree, the routing error and the repair each time, and not a figure that
the flow aimed at.

Clock skew under the flow's control
-----------------------------------

Three changes act on these causes, all under utr_b's settings:

- Every stage estimates wires from the kit's extraction rules
  (flow/rc_b.tcl), so the tree builder balances on what extraction reads.
- The spare clusters are placed once the tree and its repair stand, with every
  tree cell and gate held and kept clear of the clusters, so only logic makes
  room for them (flow/cts_post_b.tcl). The tree no longer depends on where the
  clusters stand.
- The routed tree's repair judges its rounds on 1.12 times the nominal
  capacitance (``UTR_CLOCK_REPAIR_SLOW``), so its own reading is the
  sign-off's. The two readings now agree within 4 ps.

Each row is a whole run, from the stage named. The skew is read at the slow
corner by the clock report on the hand-off SPEF and by the sign-off's ``clocks``
check on the DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - run
     - skew, report (ns)
     - skew, sign-off (ns)
     - mean (ns)
     - note
   * - spares after the tree, repair on 1.12 times nominal
     - 0.151
     - --
     - 1.596
     - the tree without clusters below it, estimated on layer figures
   * - the same, lattice moved 60 um
     - 0.170
     - --
     - 1.599
     - rejected: the routed tree was a draw of its own
   * - the same, clock nets routed on Metal4 and Metal5 only
     - 0.169
     - --
     - 1.592
     - rejected: the tree is the same, and so was the result on Metal3 to
       Metal5 (0.169 ns by the router)
   * - the same, clock nets under a non-default rule
     - 0.147
     - --
     - 1.672
     - rejected: 23 ps better than its row above, but 73 ps later
   * - the same, builder's bound 0.13 ns
     - --
     - --
     - --
     - stopped: the builder left 194 ps of skew before routing
   * - estimates on the rules with 1.12 times nominal capacitance
     - 0.120
     - --
     - 1.807
     - rejected: the builder added 130 repeaters, mean over 1.70 ns
   * - the same, a buf_16 at the root
     - 0.121
     - --
     - 1.682
     - rejected: 18 ps from the mean's bound
   * - estimates on the kit's rules, one cell beside a channel cluster
     - 0.118
     - --
     - 1.610
     - cluster c33 kept a single cell within 30 um
   * - released layout: the same, two cells within 20 um
     - 0.128
     - 0.128
     - 1.498
     - tree cells built once, 100.5 ps by the builder
   * - spare clusters moved: lattice moved 60 um, from the tree stage
     - 0.139
     - 0.138
     - 1.486
     - 57 clusters, all among logic
   * - late hold fix: routed hold margin 0.1 ns, from detailed routing
     - 0.131
     - 0.131
     - 1.498
     - 1,036 more hold buffers (2.88% of the cell area)

The three layouts share one tree as the builder left it, and the tree's
routed skew before its repair was 131.5, 139.2 and 131.5 ps. The signed-off
skew spreads from 0.128 to 0.138 ns over the three. On the released layout the
earliest registers sit behind u_fetch.g_buffer[0]'s address gate (1.426 ns) and
the latest behind the gate of delay line tap 3 (1.553 ns). With the clusters
moved, the latest branch stayed where it was, and the branches moved by -31 to
+19 ps. The earliest became the registers behind u_dispatch's take gate, 22 ps
earlier than on the released layout, where the logic that made room for a
cluster moved them. The hold fix comes after the tree's repair in the same
step, and moved each register's arrival by -0.5 to +5.3 ps. A margin of
0.06 ns was tried first. It added no buffer, because the routed hold slack was
already 0.079 ns, and wrote the released layout's DEF byte for byte, so it
proved nothing. The margin to the 0.15 ns target is 11 ps at worst, and the mean
insertion is at least 0.20 ns under 1.70 ns. The clock report on the DEF read
back (``make b-clock-readback``) gave 0.131, 0.139 and 0.134 ns.

Spare clusters among logic
--------------------------

Release 1.5's cluster c33 stood beside one cell at placement, which later
moved, and the check then found no logic within 30 um. The placement counted
the cells round a cluster in 10 um bins about the centre of the cluster's box,
while the check takes the mean of the cluster's cell centres, so a cell near
the edge of the window could count for one and not for the other. A channel
cluster now needs two cells within 20 um, counted in the same bins, and the
clusters are placed after the tree, so the tree cells and the repairs before
it are already among the logic that they see. On the three layouts
``make spares-b`` passes:

.. code-block:: text

   spares: 53 clusters, 17 of them where logic fills under a quarter of the rows within 30 um; fewest logic cells round one 2 (c42), at least 1 wanted
   spares: 901 open spare outputs, 901 with a Via1 and Via2 landing clear on Metal2 and Metal3
   spares: PASS every cluster among logic and every spare output open from Metal2 up (13 s)

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - layout
     - clusters
     - share of cell area
     - farthest cell (um)
     - fewest cells within 30 um
   * - released
     - 53
     - 1.97%
     - 193.2
     - 2 (c42)
   * - spare clusters moved
     - 57
     - 2.12%
     - 193.3
     - 2 (c41)
   * - late hold fix
     - 53
     - 1.97%
     - 193.2
     - 2 (c42)

Run 6's rule of one cell within 20 um gave 0.140 ns in its rebuild above, so
the rule was not what broke run 6's skew.

Workload
--------

The workload test drew its traffic from simulated time, and utr_b's bring-up
ended 165 core cycles sooner, so its traffic drew one grant fewer and ran
3.88 us longer. The test is now held to a plan (tests/cases/workload_plan.txt),
written once by ``make workload-plan`` from the workload runs of the released
RTLs, which agree to the cycle. The plan gives the core cycle of 45 anchors in
the bring-up, the time base load, the enable and the traffic start, and each
traffic grant's channel, start minislot and first sample. A revision that
arrives sooner waits at each anchor, and one that arrives later fails. The
test compares each traffic grant and each burst's first sample with the plan
and fails on a difference (the drift check). The testbench description gives
the details (*utr testbench*, section Workload).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - RTL
     - traffic grants
     - traffic beats
     - workload (ns)
   * - utr and utr_eco
     - 72
     - 2,912
     - 462,243.864
   * - utr_meco and utr_node
     - 72
     - 2,912
     - 462,243.864
   * - utr_b, release 1.5's bring-up (``make workload-fault``)
     - 71
     - 2,816
     - 466,123.864 (release 1.5's sign-off)
   * - utr_b
     - 72
     - 2,912
     - 462,243.864

All 120 grants of the run (72 in the traffic phase and 48 in the prefilled
rounds) equal the released revisions'. On rtl/ and build/meco/src the
simulator's whole log of the workload run differs from release 1.5's only in
four new lines (the plan, the traffic start and the two FIGURE lines), and a
trace of every grant, output beat, sample and register access at the ports
(24,802 lines) is equal line for line. On utr_b the trace equals rtl/'s from
52 us on, apart from the ID read (0x03). ``make workload-fault`` plants release
1.5's bring-up (traffic 165 core cycles early) in utr_b's testbench; only the
drift check fails:

.. code-block:: text

   workload:   ERROR 51754.149 ns: workload drift: traffic grant 0 on channel 3 at minislot 144414, planned on channel 1 at minislot 144412
   workload:   ERROR 64411.869 ns: workload drift: traffic burst 3 starts at sample 114 of channel 2, planned at sample 77
   workload:   ERROR 274143.153 ns: workload drift: 68 traffic grants and 71 first samples differ from the plan
   workload:   ERROR 274143.153 ns: workload drift: 71 traffic grants, planned 72
   workload:   ERROR 274143.153 ns: workload drift: 2816 traffic beats, planned 2912
   workload: 5 errors printed, 5 of them from the drift check, 5 errors counted
   workload: PASS fault caught by the drift check

No test was removed or weakened. The plan holds only for the workload run at
seed 1 and the signed-off period as a run's first test; at another seed the
run says so and runs without anchors or the drift check.

Power on both workloads
-----------------------

Each figure is the sign-off's power check (``--only power``) at the typical
corner on the layout and testbench named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - utr_b layout
     - release 1.5's workload
     - mended workload
     - clock network, mended
   * - release 1.5's (run 5)
     - 10.956 mW
     - 11.027 mW
     - 4.588 mW
   * - release 1.6's
     - 10.482 mW
     - 10.553 mW
     - 4.099 mW

The mended workload runs the released revisions' 72 traffic grants over
462.244 us, where release 1.5's ran 71 over 466.124 us, so it reads higher on
either layout. utr_b now meets its 10.9 mW goal on both workloads. The change
of verdict comes from the layout: the clock network of release 1.6's layout
takes 0.489 mW less on the same workload. Nearly all of it is the internal
power of the tree's buffers and inverters, 1.453 against 1.937 mW, with 2,137
of them against 2,241. core_clk's tree, built on the extraction rules, has 222
cells with a single load against 279. No setting was chosen for power.

Where the clock power goes
--------------------------

``make clock-power`` splits the clock network's power of a sign-off run by the
cells that the sign-off counts in it, with each net's switching power on the
net's driver as the sign-off's per-instance report gives it. Gates in the free
column are the gates that the grouping held there. The registers' own power,
clock pins included, is in the sequential group and not in the clock network.
Both utr_b columns are on the mended workload; utr_node's workload run is
equal to the cycle.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - part, cells and mW
     - utr_b, release 1.5
     - utr_b, release 1.6
     - utr_node
   * - gates in the free column
     - 19, 0.044
     - 19, 0.044
     - 17, 0.038
   * - other clock gates
     - 124, 0.259
     - 124, 0.259
     - 126, 0.266
   * - gate copies
     - 21, 0.049
     - 21, 0.048
     - 17, 0.038
   * - side buffers of the clock ports
     - 16, 0.147
     - 16, 0.147
     - 11, 0.104
   * - cells on the clock ports' own nets
     - 4, 0.026
     - 3, 0.006
     - 3, 0.012
   * - tree buffers and inverters
     - 2,241, 1.937
     - 2,137, 1.453
     - 2,061, 1.782
   * - leaf nets, switching
     - 1,492, 0.599
     - 1,448, 0.605
     - 1,373, 0.612
   * - other clock nets, switching
     - 933, 1.528
     - 872, 1.537
     - 862, 1.378
   * - clock network
     - 4.588
     - 4.099
     - 4.229

By the gate that a cell or net stands under, the free-running tree above the
gates takes 3.241 mW of release 1.6's 4.099 mW (79%), the branches below gates
in the free column 0.257 mW, those below the other gates 0.468 mW, and those
below gate copies 0.132 mW. The largest share is thus the free-running tree:
its buffers and inverters and the long nets from the root to the free column
and out of it. The gates, copies and side buffers together take 0.50 mW.

Final figures
-------------

The released layout of release 1.6, from the flow's reports, the project's
checks and ``signoff run signoff/utr_b.toml -j 6 --record``. Slacks are in ns,
with 60 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - slack
     - func, setup
     - func, hold
     - shift, setup
     - shift, hold
   * - slow (1.08 V, 125 C)
     - +0.606
     - +0.252
     - +1.748
     - +0.252
   * - typical (1.2 V, 25 C)
     - +1.968
     - +0.151
     - +3.939
     - +0.151
   * - fast (1.32 V, -40 C)
     - +2.519
     - +0.079
     - +5.208
     - +0.079

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (run 5)
     - release 1.6
   * - die, bounding box
     - 2,865,290 um2, the base's
     - 2,865,290 um2, the base's
   * - utilization of the L-shaped core, routed
     - 55.9%
     - 55.5%
   * - cell area, with spares
     - 692,883 um2
     - 683,192 um2
   * - placed cells, without spares
     - 38,857 (37,561)
     - 37,858 (36,586)
   * - hold buffers
     - 951, 1.76% of the cell area
     - 886, 1.77% of the cell area (at most 6%)
   * - wire length
     - 2,483,890 um
     - 2,449,782 um
   * - power at the workload, typical
     - 10.956 mW, clock 4.58 mW, on release 1.5's workload
     - 10.553 mW, clock 4.10 mW (at most 10.9)
   * - worst transition, slow
     - 0.726 ns
     - 0.754 ns at load_slew1311/A (at most 0.8)
   * - core_clk skew and mean insertion, slow, by the clock report
     - 0.140 and 1.634 ns
     - 0.128 and 1.498 ns (at most 0.15 and 1.70)
   * - the same on the DEF read back
     - 0.135 and 1.637 ns
     - 0.131 and 1.499 ns
   * - core_clk skew as the sign-off reads the DEF
     - 0.139 ns
     - 0.128 ns
   * - clock nets over twice their span round a macro
     - none on either route
     - none on either route (20 over twice their span on the global
       routes, none round a macro)
   * - static IR drop, VDD and VSS
     - 0.028% and 0.063%
     - 0.041% and 0.091% (at most 3%)
   * - spares
     - 54 clusters, 1.98%, 195.2 um, c33 without logic
     - 53 clusters, 954 spares and 318 ties, 1.97% of the cell area,
       farthest logic 193.2 um, every cluster among logic, 901 open
       outputs all reachable from Metal2
   * - DRC and LVS
     - no marker
     - no marker

The worst setup path runs from the NCO's accumulator (u_nco acc[0]) to a
register of delay line tap 4, and the worst hold path from the write address of
channel 0's intake to B0's address pins at the fast corner.

What failed or was not run
--------------------------

The sign-off of the released layout (``signoff run signoff/utr_b.toml -j 6
--record``, before the rows of utr_b left tb/pending) passed 29 checks, and its
goals failed only on the two rows that no longer had a miss under them:

.. code-block:: text

   FAIL  goals        11 of 13 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row utr_b:goals:power_mw: remove the row
           fail pending/workload_ns*: nothing fails under the pending row utr_b:goals:workload_ns*: remove the row

Both rows and the spare row were then taken out of tb/pending. Every own check
of ``make checks-b`` passed on the released layout: the four-state reset check
and the scan shift of all eight chains on the final netlist, the physical
figures, the floorplan and chains, the clock report against the read-back DEF,
the clock spans on both routes, the spare check and the drop-in comparison. On
the two perturbed layouts, ``make spares-b``, ``make b-clock-spans``, ``make
b-clock-readback`` and ``make physical-b`` passed, and the sign-off was run
with ``--only clocks``; their other checks, timing included, were not run.

Of the failed runs, those with the spare clusters after the tree on the kit's
layer figures (0.151 and 0.170 ns) and with the clock nets on upper layers
(0.169 ns) missed the skew target, and the estimates on the rules with 1.12
times nominal capacitance missed the mean insertion (1.807 and 1.682 ns with a
buf_16 root). The run with the builder's bound at 0.13 ns was stopped at the
tree. The rebuilds of release 1.5's flow were only read for skew.

The released revisions keep their layouts. The changes to tools/route_hold.tcl
and flow/spares.tcl act only under utr_b's settings. Release 1.6's clean run
rebuilt utr, utr_eco, utr_meco and utr_node from the RTL, and ``make released``
compares their final DEFs with their releases' checksums (runs/release.rst,
section Release 1.6).

Not run: the stricter antenna deck, the kit's extra DRC rules on the released
layout (``[decks] extra_rules = false``), and a tree built again after a change
before the tree stage.

Power recovery, release 1.7
---------------------------

Release 1.7 brings utr_b from 10.553 mW at the workload to at most 9.5 mW with the
testbench locked, the constraints and the workload unchanged, and every limit and
goal of release 1.6 held. The reports below come from ``make power-report-b`` on
a whole sign-off run of release 1.6's layout, rebuilt from commit cb65c38 (its
final DEF equal to the release's), with ``make clock-power`` for the clock
network's parts.

Where the power goes at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By group and by the kind of cell, the registers and the clock tree take three
quarters of the power. Logic that synthesis left without a unit's name counts as
logic, and cells that repairs added count by kind:

.. code-block:: text

    POWER:   power                    10.553
    POWER:   clock_power               4.099
    POWER:   sequential_power          4.409
    POWER:   combinational_power       1.544
    POWER:   macro_power               0.502
    POWER:   leakage_power             0.010
    POWER: cells by kind: cells, mW
    POWER:   registers                 5848    4.409
    POWER:   clock tree                2140    3.379
    POWER:   logic                    22837    1.364
    POWER:   SRAM                         7    0.502
    POWER:   repair buffers            5294    0.444
    POWER:   clock gates                164    0.366
    POWER:   hold buffers               886    0.089
    POWER: cells by unit: cells, mW
    POWER:   u_csr                      653    1.167
    POWER:   u_scheduler               1118    0.805
    POWER:   u_fir                      761    0.686
    POWER:   u_estimator                744    0.406
    POWER:   u_fetch                    377    0.386
    POWER:   u_coef                     284    0.301
    POWER:   u_timing_table             176    0.240

The report lists every clock gate with its registers, its open share of the
clock's edges and the D toggles of its registers per edge. The 459 core_clk
registers without a gate take 2.40 mW, more than half of the sequential group,
although their D inputs toggle on 0.7% of the edges. The FIR's five gates are
open on 9.7% of the edges, once per output beat, and their 751 registers take
0.65 mW. Most other gates are open on under 5% of the edges:

.. code-block:: text

    POWER: registers by clock gate: flops, open share of clock edges, D toggles per clock edge, register mW, uW per flop
    POWER:   (none)                                   core_clk     459  1.000  0.007   2.399   5.23
    POWER:   u_fir.g_gate[3].u_gate.u_cell            core_clk     279  0.097  0.016   0.231   0.83
    POWER:   u_csr.u_count_gate.u_cell                core_clk      64  0.220  0.004   0.074   1.15
    POWER:   u_estimator.g_pair[2].u_even_gate.u_cell core_clk      40  0.038  0.021   0.019   0.46
    POWER:   u_scheduler.g_channel[1].u_state_gate.u_cell core_clk  56  0.000  0.010   0.007   0.13
    POWER:   u_grant_queue.g_entry[8].u_gate.u_cell   core_clk      41  0.000  0.000   0.001   0.01

Of the free registers, the 128 stages of the channel count synchronizer take
0.61 mW. The rest are small groups of control state, most of which load only
under a condition:

.. code-block:: text

    POWER: registers on a free clock, by name: flops, D and Q toggles per clock edge, mW
    POWER:   u_csr.u_count_sync.q                     core_clk      64  0.002  0.002   0.303
    POWER:   u_csr.u_count_sync.meta                  core_clk      64  0.002  0.002   0.302
    POWER:   u_csr.g_channel[3].quiet                 core_clk       7  0.010  0.010   0.042
    POWER:   u_csr.prescaler                          core_clk       4  0.231  0.231   0.033
    POWER:   u_scheduler.g_channel[0].r_status        core_clk       3  0.000  0.000   0.017
    POWER:   u_output.store_count                     core_clk       3  0.000  0.000   0.017

The core_clk tree by level from the root, with the wire and the power of the
nets that each level's cells drive, splits at the gates. Above them, 218 cells
and 34 mm of wire see every edge and take 2.87 mW. Below them, 1,811 cells and
184 mm of wire take 0.44 mW:

.. code-block:: text

    TREE: core_clk: 2029 tree cells, 222 of them with one load, 153 clock gates, depth 15
    TREE:   level, above the gates | below the gates: cells, one-load cells, wire um, mW
    TREE:       0      1    1      585  0.017 |     0    0        0  0.000
    TREE:       4      7    6     1050  0.151 |     0    0        0  0.000
    TREE:       6     15    1     5681  0.407 |     3    3     1145  0.006
    TREE:       8     44   17     5217  0.422 |    79   58    20117  0.069
    TREE:      10     32    2     3148  0.310 |   476   36    45487  0.131
    TREE:      11     44    4     3037  0.438 |   518   16    43656  0.052
    TREE:      13      0    0        0  0.000 |   288   12    16224  0.026
    TREE:     all    218   47    33875  2.869 |  1811  175   184002  0.441
    TREE:   clock gates 153, wire 1639 um, 0.342 mW
    TREE:   cells above the gates that clock free registers and macros only, gates only, or both:
            registers 140 cells 1.442 mW, gates 29 cells 0.392 mW, both 49 cells 1.035 mW

The free registers thus cost twice: 2.40 mW in their own clock pins, and most of
the 1.44 mW of the 140 tree cells that clock nothing else. A free tree cell is
dear because it switches on every edge, and the 123 buf_4 above the gates take
4.9 uW each in internal power against 0.04 uW for an inv_4 below a gate.

The trees hold 2,137 cells, 2,029 of them on core_clk, for 5,442 registers, seven
macro pins and 153 gates and gate copies. The leaves drive at most eight pins
(the Liberty fanout limit) and clusters at most 80 um across, and each gate's
registers form clusters of their own, a median of 30 registers a gate. The
builder's leaves aim at a slew of 94 ps, so 1,386 leaf cells drive 3.9 pins each
on average, most of them inv_4 (1,284). The 643 cells above the leaves have a
fanout of 3.2, and 179 single-load inverters pad the branches to one insertion.
Below the gates these cells are cheap, so the count is not what costs.

The SRAMs draw 0.50 mW. Each macro's A_MEN (and B_MEN) is high exactly on the
edges of a read or a write, so no macro is enabled without an access. The timing
table's macro, however, has A_WEN and A_REN tied to the write flag and its
inverse, so on at least 76.5% of the edges (98.9% by its wrapper) A_MEN is low
with one of them high, which its Liberty tables charge at 0.31 or 0.53 pJ an
edge, about 0.06 mW:

.. code-block:: text

    POWER: SRAMs: mW, and per port the share of time that MEN, WEN and REN are high, and that MEN is
           low with WEN or REN high, at least (the activity gives each pin alone)
    POWER:   u_buffer0.u_macro                 0.055  A 0.095 0.095 0.000 idle 0.000  B 0.051 0.000 0.051 idle 0.000
    POWER:   u_coef.u_c0.u_macro               0.055  A 0.098 0.001 0.098 idle 0.000
    POWER:   u_timing_table.u_table.u_macro    0.171  A 0.011 0.776 0.224 idle 0.765

Changes of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Five layouts were measured on the workload, each by ``signoff run
signoff/utr_b.toml --only bench,power`` in a folder of its own. The first three
tried the tree above the gates and a power recovery stage on release 1.6's RTL,
the last two the new gating.

.. list-table::
   :header-rows: 1
   :widths: 36 11 11 11 31

   * - layout
     - power (mW)
     - clock (mW)
     - core_clk skew (ns)
     - verdict
   * - release 1.6
     - 10.553
     - 4.099
     - 0.128
     - the layout to improve
   * - tree of inverters alone (``CTS_BUF_LIST`` inv_4, inv_8, inv_16, a
       buf_16 at the root, which the builder needs)
     - 11.784
     - 5.369
     - --
     - rejected: 2,424 core_clk tree cells for 2,018, and the inverters' input
       capacitance took the clock nets' switching from 1.54 to 2.92 mW
   * - tree without buf_4
     - 11.426
     - 4.973
     - --
     - rejected: the builder put buf_8 where buf_4 stood, at twice the
       internal power
   * - power recovery stage on the routed layout (656 cells one size down,
       off paths with under 0.3 ns of slack and nets over 250 um)
     - 10.530
     - 4.103
     - --
     - rejected: 0.023 mW for 0.25 ns of setup (+0.356 ns), since logic takes
       only 1.5 mW; the stage was not committed
   * - new gating, first layout
     - 9.707
     - 4.343
     - 0.227
     - rejected: a tree cell moved into the free column 860 um from its
       loads put 20 FIR registers 0.13 ns after the mean
   * - new gating, synchronizers fenced, moves only past 1.5 times a span
       (released)
     - 9.406
     - 4.153
     - 0.143
     - released

The gating of 245 registers (doc/plan.rst, section Clock gating of utr_b from
release 1.7) took the sequential group from 4.409 to 3.48 mW, and the timing
table's pins took the SRAMs from 0.502 to 0.333 mW. On the first layout,
however, the clock network rose from 4.099 to 4.343 mW: the free-running tree
now had to reach 23 more gates among their registers, and it still reached the
channel count synchronizers, whose 128 stages the placer spread over 850 by
435 um behind 34 leaf cells (0.68 mW of the free tree by the tree table of that
layout). The synchronizers now stand in a fence of 130 by 100 um below the
coefficient pair (flow/floorplan_b.tcl), which took the clock network to
4.153 mW and the logic, whose Gray count wires are shorter, from 1.548 to
1.457 mW.

The same first layout missed the skew bound. The step that moves a tree cell
standing alone across a macro into the free column had moved four cells, and
one of them, an inverter that fed 20 FIR registers beside C1's east end, ended
with a 1.6 mm net. A reviewed change moves a cell only where the way round the
macro would exceed 1.5 times its net's span (doc/design_review.rst, F1 to F10).
On the released layout no cell moved, four nets were left across a macro
within 1.5 times their span, and ``make b-clock-spans`` passed on both routes.

Proof that the function holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep-b`` runs release 1.6's utr_b RTL (its patch from 6a0256e
applied to the patched copy) beside the new one on the sign-off's twelve
testbench runs and four runs of random register traffic, and compares every
output port on every edge:

.. code-block:: text

    lockstep: summary of b: 16 runs, 9996587 edges, 2383890 core cycles compared
    lockstep:   unexplained           0 episodes          0 edges
    lockstep:   refused writes 2035, bursts matched 3030, tainted bursts 0
    16 passed, 0 failed

``make lockstep-b-fault`` plants a CTRL read fault and a demodulator beat fault
in copies of the new RTL, and each was caught in 2 of 2 runs at its own port
and nowhere else. Version B of the lockstep runs the gating assertions in the
simulator, so its sixteen runs also show that no gate was closed on an edge on
which its registers would change. Each assertion form was seen to fail once on a
bad input in a scratch copy, with ``+test=registers``: the output gate without
``pop`` (``a_control_hold`` at 102,997 ns), the reset sequence without
core_in_reset (``a_release_hold`` at 203 ns), and the reset sequence gate closed
during a reset (``a_release_open`` at 15.2 ns), where the testbench alone still
passed. The four-state reset check (``make xprop-b-rtl``) passed on the new RTL.

The sign-off's testbench passes on utr_b's RTL and netlist, with lines at
99.78% and branches at 99.27%, and 29 of 30 mutants (96.7%) and 19 of 20
control mutants (95%) caught. Its Verilator build has no assertions, so its
mutant runs do not see them. The two survivors are listed in tb/README.rst,
section Mutant survivors: the table macro's enable stuck at 1, as before, and
``u_csr.origin_valid`` never reset, which a STATUS read after a core reset alone
would show and no run makes. The equivalence of the placed and final netlists
with the new RTL is proved by ``make equiv-b`` and the sign-off's equiv check.

utr_b's patch keeps its testbench hunks. Its hunks on tb/utr_tb.sv, the only
testbench file that it changes, are byte for byte those of release 1.6, line
offsets included, as this comparison of the two patches' testbench parts shows:

.. code-block:: text

    $ diff <(git show 6a0256e:eco/utr_b.patch | sed -n '/^--- a\/tb/,$p') \
           <(sed -n '/^--- a\/tb/,$p' eco/utr_b.patch) && echo equal
    equal

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

At the workload, by group, from whole sign-off runs of both releases' layouts
(release 1.7's from the release run, whose figures equal those of the
``--only bench,power`` run of the same DEF):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group, mW
     - release 1.6
     - release 1.7
     - change
   * - power
     - 10.553
     - 9.406
     - -1.147
   * - clock network
     - 4.099
     - 4.153
     - +0.054
   * - sequential
     - 4.409
     - 3.463
     - -0.946
   * - combinational
     - 1.544
     - 1.457
     - -0.087
   * - SRAMs
     - 0.502
     - 0.333
     - -0.169
   * - leakage, within the groups above
     - 0.010
     - 0.010
     -

The clock network by part (``make clock-power``), cells with their internal
power and nets with their switching on the driver, in cells and mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - release 1.6
     - release 1.7
   * - gates in the free column
     - 19, 0.044
     - 13, 0.029
   * - other clock gates
     - 124, 0.259
     - 153, 0.341
   * - gate copies
     - 21, 0.048
     - 19, 0.042
   * - side buffers of the clock ports
     - 16, 0.147
     - 14, 0.130
   * - cells on the clock ports' own nets
     - 3, 0.006
     - 6, 0.013
   * - tree buffers and inverters
     - 2,137, 1.453
     - 2,192, 1.590
   * - leaf nets, switching
     - 1,448, 0.605
     - 1,462, 0.457
   * - other clock nets, switching
     - 872, 1.537
     - 935, 1.552
   * - clock network
     - 4.099
     - 4.153
   * - free-running tree, by the gate that a cell stands under
     - 264 cells, 3.241 (79%)
     - 268 cells, 3.068 (74%)

The registers' own power fell by 0.95 mW: the 214 core_clk registers still on
the free clock take 1.10 mW (5.1 uW each), and the 245 newly gated ones sit
behind gates open on 0.4% to 52% of the edges. The slot gates of the scheduler
are open on about half the edges, while a slot of their channel holds a grant,
and the check gates on a quarter, as planned. The clock network did not fall:
the free tree lost the leaves of the gated registers but gained the 23 gates,
and on core_clk its 212 cells above the gates take 2.58 mW for 28.9 mm of wire
(2.87 mW and 33.9 mm in release 1.6). The timing table's macro fell from 0.171
to 0.005 mW, but part of that fall is the power tool's reading rather than the
macro. The sign-off weighs each of the macro's conditional energies by the pins'
duty cycles taken as independent. On release 1.6 that counted an idle state with
both A_WEN and A_REN high (1.94 pJ an edge), which the wrapper never drives, and
on both layouts it counts the access energy (about 50 pJ on 1.1% of the edges)
at a small fraction. By the Liberty tables and the states that the pins really
take, the idle pins cost about 0.06 mW, so the fall of 0.166 mW overstates the
saving by about 0.1 mW. The coefficient macros' accesses are under-counted in
the same way on both layouts.

Power on the busiest run
~~~~~~~~~~~~~~~~~~~~~~~~

The workload carries 5,984 output beats in 61,534 core cycles, 0.097 a cycle.
The bench's busiest run by output beats a cycle is timebase, with 46,081 beats
over 2,044.004 us, 0.169 a cycle. Both releases' layouts were measured on it the
same way, by ``signoff run signoff/utr_b.toml -D workload=test=timebase --only
bench,power``. This figure has no goal, and neither run is the full load of four
channels.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group, mW
     - workload, 1.6
     - workload, 1.7
     - timebase, 1.6
     - timebase, 1.7
   * - power
     - 10.553
     - 9.406
     - 12.165
     - 11.344
   * - clock network
     - 4.099
     - 4.153
     - 4.328
     - 4.483
   * - sequential
     - 4.409
     - 3.463
     - 5.085
     - 4.326
   * - combinational
     - 1.544
     - 1.457
     - 2.038
     - 1.952
   * - SRAMs
     - 0.502
     - 0.333
     - 0.714
     - 0.583

The saving falls from 1.15 mW (10.9%) at the workload to 0.82 mW (6.7%) on
timebase. The new gates open more often as the traffic rises, so the registers'
saving falls from 0.95 to 0.76 mW, while the clock network gains 0.16 mW
instead of 0.05 mW.

Clock skew of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree was built anew on the gated netlist, so release 1.6's proof was made
again on the released layout and three perturbed ones, each a whole run from
the stage that changed, at the released layout's 8 threads: the spare lattice
moved 60 um (``UTR_SPARES_SHIFT=60``, from the tree stage, which places the
spares after the tree), a late hold fix (``UTR_ROUTED_HOLD_MARGIN=0.1``, from
detailed routing), and the placement density raised from 0.55 to 0.56
(``PLACE_DENSITY=0.56``, from the floorplan), which makes the builder build
another tree. core_clk at the slow corner, in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - layout
     - skew, clock report
     - skew, sign-off
     - skew, DEF read back
     - mean insertion (report, sign-off)
   * - released
     - 0.143
     - see below
     - see below
     - 1.528
   * - spare clusters moved
     - 0.146
     - 0.145
     - 0.145
     - 1.546, 1.546
   * - late hold fix (1,056 hold buffers more)
     - 0.146
     - 0.146
     - 0.145
     - 1.529, 1.528
   * - density 0.56, another tree
     - **0.172**
     - **0.172**
     - 0.177
     - 1.534, 1.534

The first two perturbed layouts share the released layout's tree and hold the
bound with 4 to 5 ps to spare, and ``make b-clock-spans``, ``make spares-b`` and
``make physical-b`` passed on both. On the released layout the earliest
registers sit behind u_fetch's index gate and the address gate of buffer 2
(1.445 ns) and the latest behind u_fetch's entry and pin gates of buffer 3 (up
to 1.588 ns). With the clusters moved, the whole tree moved by about 18 ps and
the latest branch became u_csr's time gate (1.607 ns).

The layout with another tree misses the bound, which is a finding of this
release. Its builder left 110 ps of skew (120 ps on the released layout), and
routing then moved the registers by -8 to +82 ps, +26 ps on average, against
the tree step's estimate on the kit's extraction rules. The branches that moved
most are u_fetch's queue gate (+63 ps), the FIR's gate of tap 4 (+61 ps) and
that of tap 2 (+47 ps). The FIR gates stand in the free column at x = 887 um,
while tap 4's 108 registers spread from x = 1,155 to 1,907 um, so their branch
is the longest to route, and they set the late end at 1.625 ns. The routed
repair tried one round, read 203.5 ps, and undid it. The same layout also fails
``make b-clock-spans`` on one leaf net of a port's side buffer round C0 (590 um
over a span of 287 um, 2.06 times, on the global route), which the grouping
left across the macro. Both misses stand in tb/pending. The released layout's
tree holds the bound, but a change before the tree can build one that does not.

Outdoor node derivative
=======================

utr_node is the partition of the outdoor Remote PHY node chip. It has the
function of utr_meco (the register lock, ID version 0x02) on four fifths of the
base die, and meets the outdoor stepping's limits by its own layout: 60 ps of
hold uncertainty on every clock and a maximum transition of 0.8 ns. The plan
gives its outline, macros, channels and grid (*utr plan*, section Outdoor node
derivative). This record gives each attempt that decided something, with the
lines of the reports that decided it.

You rebuild it with ``make node-gds handoff-node``, which takes about three
minutes on eight threads once utr_meco's synthesis is there. ``make
node-place-report`` and ``make node-route-report`` give the figures below, and
``make checks-node`` runs the project's own checks on it.

Placement
---------

Every attempt below was judged by the timing of the detailed placement (slow
corner, ideal clocks, wires estimated from placement) and a global route of the
placed design (``flow/congestion.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - attempt
     - overflow (tracks)
     - WNS placed (ns)
     - cause found
   * - 1: base arrangement, coefficient pair 20 um lower
     - 2,354
     - +0.078
     - C1 overlaps B0 in height, so every vertical route from the south to the
       inner corner passes the 181 um between them (608 and 512 tracks of
       overflow in the two 100 um tiles there)
   * - 2: table by the grant port, B1 and B0 flush west at the bottom of the
       leg
     - 433
     - -0.106
     - the read data of B1 and B0 run to fetch registers placed above B0, and
       the router takes them up the 10 um between B0 and the die's west edge
       (255 tracks of overflow there)
   * - 3: B1 and B0 against the inner corner, a 61 um channel along the west edge
     - 121
     - -0.391
     - none left in routing; the miss is the fetch unit's address logic of B3,
       which the tree and repair close

The first global route of attempt 1 read:

.. code-block:: text

   Metal2          109102         40852           37.44%             0 / 10 / 1541
   Metal3          198215        106351           53.65%             6 /  0 / 250
   Total           965447        313949           32.52%             8 / 13 / 2354

and that of attempt 3:

.. code-block:: text

   Metal2          108970         43286           39.72%             0 /  3 / 47
   Metal3          198291        102857           51.87%             2 /  0 / 45
   Total           916522        298245           32.54%             3 /  4 / 121

After the tree and repair, attempt 3's layout met setup by 0.644 ns on placement
estimates. Its global route ended with 40 tracks over the adjusted capacity on
40 gcell edges, all within the raw capacity, with setup at +0.350 ns and hold at
+0.096 ns, so it went on to detailed routing.

Cut resistance and the sign-off's skew
--------------------------------------

The sign-off read core_clk skew as 0.196 ns on release 1.2's base, against
0.129 ns by ``make clock-report``. The written DEF loses nothing: all 1,488
clock nets of the base decode to the same segments, widths, vias and patches in
the routed database and in the database read back from the DEF with the LEFs.
The difference is the resistance of each via cut. The platform's RC settings,
which every stage reads, set 2.0 ohm per cut on Via1 to Via4 (0.4 on TopVia1,
0.22 on TopVia2) into the database, a tenth of the technology LEF's 20, 4.0 and
2.2 ohm. A DEF carries no layer resistance, so a database read from the LEFs and
the DEF has the LEF's values, and the sign-off extracts with them. Each clock
pin's path from its driver crosses six to eight cuts, so it gains about
108 to 144 ohm. ``flow/clock_rc.tcl`` splits one net's resistance by layer and
by via in either database, and ``flow/clock_rc.py`` compares its extraction
per pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clknet_leaf_14_core_clk of the base (7 loads)
     - routed database
     - LEFs and DEF
     - sign-off
   * - Via1 to Via4, 30 cuts
     - 60 ohm
     - 600 ohm
     -
   * - Metal2 to Metal5, 293.55 um
     - 129.16 ohm
     - 129.16 ohm
     -
   * - total of the SPEF
     - 188.55 ohm
     - 728.55 ohm
     - 731.36 ohm

Every hand-off SPEF, and through it the Liberty views, the constraints and the
clock report, is extracted from the routed database (``flow/extract.tcl``). The
GDS is streamed from the DEF, and the sign-off reads the DEF. With the LEF's cut
resistance the base's SPEF gives 0.198 ns of core_clk skew, within 2 ps of the
sign-off's 0.196 ns. The released revisions keep their views, since changing
them would change what they hand off (README, section What is open).

utr_node reads the LEF's cut resistance in every stage (``flow/rc_node.tcl``,
through LAYER_PARASITICS_FILE), so its tree is built and repaired on the
resistance that the sign-off extracts. Its clock report on the routed database
and the one on the database read back from its final DEF
(``make node-clock-readback``) gave the same figures to the picosecond on every
layout below, and ``make clocks-node`` holds them within 10 ps of each other.
Given the base's report against the node's read-back report as a bad input, the
comparison fails:

.. code-block:: text

   clocks: FAIL utr_clocks_slow.txt: skew 0.129 ns differs from 0.205 ns in clocks_slow.txt by more than 0.01 ns, mean insertion 1.563 ns differs from 1.345 ns in clocks_slow.txt by more than 0.01 ns

Clock tree
----------

The node's own target is a core_clk skew of at most 0.15 ns and a mean insertion
of at most 1.70 ns at the slow corner, by the clock report. Each row is a whole
run from the placement of attempt 3 to detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 38

   * - run
     - skew (ns)
     - mean (ns)
     - note
   * - base tree settings (bound 0.1 ns), platform's cut resistance
     - 0.174
     - 1.540
     - the flow's own reading; the sign-off would read more
   * - bound 0.08 ns, platform's cut resistance
     - 0.169
     - 1.364
     -
   * - bound 0.08 ns, LEF's cut resistance
     - 0.182
     - 1.415
     - routed database and DEF read back agree
   * - bound 0.06 ns and leaf clusters of at most 80 um
     - 0.123
     - 1.641
     - the tree kept 64 ps of its own; routing added about 50
   * - the same, scan ends kept off SRAM read data
     - 0.205
     - 1.345
     - placement moved by the new chain ends
   * - the same, flow transitions held at 0.64 ns in every stage
     - 0.162
     - 1.465
     - power 10.99 mW against 10.9 (section Transition)
   * - the same, transitions held at 0.64 ns only on extracted wires
     - 0.205
     - 1.345
     - the tree of the 0.205 ns run; the layout that was carried on

The same settings give 0.123 to 0.205 ns on layouts that differ only by small
changes upstream, so the tree's routed skew is not under the flow's control.
The cause shows in the routed clock nets: those that span a coefficient macro
must go round one of its ends, because over a macro only Metal5 is free and it
runs east to west. The late branch of the 0.205 ns run, behind the FIR's
alignment gate, has its net ``clknet_4_5__f__00466_`` routed over 577 um
against 179 um of pin span; sixteen clock nets detour by 260 to 680 um. The tree
builder's wire estimate does not see these detours. Three attempts at the cause
missed the target:

* Evening out the trees on the global routes, which do see the detours,
  before detailed routing, with the router's tree repair in the global route's hook:
  0.236 ns.
* Moving the coefficient pair 102 um or 204 um east, so that less logic lies
  above C0: 0.206 ns, and at 204 um a clock net ran round B3 and took the skew to
  1.695 ns.
* Resizing, on the routed layout, the leaf drivers of the registers outside a
  0.12 ns window (150 drivers): 0.198 ns, up from 0.162, because each resized
  driver moves its siblings by changing the load on their common parent.

The router's own tree repair after detailed routing, which the base uses, undid
each of its rounds on the node, with the slew at the registers rising from 76 to
268 to 308 ps.

Loads grouped by macro side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth attempt keeps every clock net's loads on one side of each macro that
would part them, before the tree is built (plan, section Outdoor node
derivative). ``make node-clock-spans`` reports each clock net's routed length
against the half perimeter of its pins, on the global routes and on the detailed
routes, and fails on any net over twice its span that has pins above and below
a macro within its width. A macro's own clock pin counts on the side of the edge
that it stands on. On the ungrouped layouts it fails
(``make node-clock-spans-fault`` on the base):

.. code-block:: text

   SPANS: detailed routes of 1488 clock nets, 8 over twice their span, 8 of them round a macro
   SPANS: FAIL 8 clock nets go round a macro over twice their span

Release 1.3's node layout, rebuilt from commit 7d41a87, has 8 such nets on the
global routes and 8 on the detailed routes, all round C0 or C1. Each row below
is a whole run from the placement of attempt 3, with the core_clk skew and mean
insertion of the clock report at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 26

   * - grouping
     - nets round a macro, detailed
     - skew (ns)
     - mean (ns)
     - what limited it
   * - release 1.3, no grouping
     - 8
     - 0.205
     - 1.345
     -
   * - a buffer for each side at the nearer end of each macro, nested
       macro by macro, held in place during the tree
     - 0
     - 0.138
     - 2.192
     - the clock ran into a band, out to the next buffer at a macro's end and
       back, so the latest branch set a mean over 1.70 ns
   * - the same, with the larger side left on its net
     - 2
     - 0.159
     - 1.588
     - the tree builder put a branch of the larger side across the macro
   * - one buffer for each group of sides, all in the free column between
       the south-west macros and the coefficient pair, gates moved there
     - 0
     - 0.195
     - 1.459
     - a gate and then a buffer stood before every group, and the large groups
       of the ports kept 0.1 ns of spread within them
   * - the same, with a copy of the gate for each group instead of a buffer,
       the largest group left with the gate
     - 0
     - 0.140
     - 1.430
     - met; 10 ps under the bound

The counts of the three rows in between were taken before the check counted a
macro's own clock pin on its edge's side, so they can miss a net to C0's or
C1's clock pin. The last row is the flow now (flow/clock_sides.tcl). 17 gates kept their
largest group and got 17 copies for the others, and 11 buffers took the groups
of the clock ports. The tree builder's own estimate read 0.115 ns of skew, the
detailed routes 0.182 ns, and the router's tree repair after routing brought it
to 0.122 ns by its own reading. The spans read:

.. code-block:: text

   SPANS: global routes of 2238 clock nets, 20 over twice their span, 0 of them round a macro
   SPANS: detailed routes of 2238 clock nets, 1 over twice their span, 0 of them round a macro

The net over twice its span on the detailed routes has no macro between its
pins. The rows were read on the router's extraction of each run's database.
The released layout, whose repair after routing reads the slow corner's
capacitance (section Transition), has the same tree, and its clock report on
the extraction from the DEF reads 0.137 ns of skew and 1.428 ns of mean
insertion. The runs in between gave 0.134 to 0.308 ns for small changes to the
grouping, so the routed skew still moves by tens of picoseconds with the layout.
The bound is met with a margin of 10 ps, and the sign-off's reading is given
under Final figures.

Transition
----------

The first whole sign-off of the node failed only the transition limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _41222_/D 0.8509 ns (at most 0.8), _23708_/Y 0.8503 ns (at most 0.8)

The flow's own extraction had read that layout's worst transition as 0.681 ns,
so release 1.3 held the repair on extracted wires after routing at 0.64 ns
(0.8 / 1.25), without a cause. ``make node-slews`` now times the routed node
with the router's timer twice: on the hand-off SPEF, which equals the sign-off's
extraction, and on the router's own extraction as the repair reads it. On the
layout of the grouped tree, still with the 0.64 ns hold, it read for the 149
pins at or over 0.5 ns on the hand-off SPEF:

.. code-block:: text

   slews: ratio to build/handoff/utr_node_slews/router.tsv: median 1.100, least 1.045, most 1.120
   slews: slowest load_slew1150/A 0.660 ns against 0.590 ns

flow/slews.tcl run once in the router and once in OpenROAD on the SPEF of that
layout's sign-off read the 146 pins at or over 0.5 ns within 0.5% of each other
(ratios 0.995 to 1.003), and the sign-off's worst pin at 0.662 ns. So the
timers agree and the parasitics differ.
The kit's extraction rules are nominal only, and the sign-off takes the slow
corner's capacitance as 1.12 times nominal, as the hand-off SPEF does. The
repair after routing read the nominal rules at the slow corner as well. On
net1141, which drives the slowest pin, the router's extraction gave 90.34 fF
nominal against the sign-off's 101.40 fF at the slow corner, which is 1.12
times it within 0.2%, and 526.05 ohm against 528.79 ohm. The rest of the ratio
comes from the router's quick extraction, which prices most nets within 2 to
5% and counts their couplings as ground.

The repair after routing now first mends slew, capacitance and setup on a copy
of the rules whose capacitance is 1.12 times nominal
(UTR_ROUTED_SLOW_CAPACITANCE, flow/scale_rules.tcl), and then mends hold on the
nominal rules as before, so the 0.64 ns hold is gone and every stage keeps the
specification's 0.8 ns.

Final figures
-------------

The release 1.4 layout, from the sign-off of ``make signoff`` (``signoff run
signoff/utr_node.toml --release``, which ended ``SIGNOFF PASS``), the project's
checks and ``make clock-report``. Slacks are in ns, with 60 ps of hold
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
     - +0.595
     - +0.210
     - +1.800
     - +0.210
   * - typical (1.2 V, 25 C)
     - +1.955
     - +0.161
     - +4.000
     - +0.161
   * - fast (1.32 V, -40 C)
     - +2.508
     - +0.074
     - +5.278
     - +0.074

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - utr_node
   * - die, bounding box
     - 2,282,508 um2 (goal at most 2,292,232)
   * - L-shaped core
     - 1,805,375 um2
   * - utilization of the L, at the floorplan and routed
     - 64.9% and 70.2%
   * - cell area, with spares
     - 687,293 um2
   * - placed cells, without spares
     - 38,479 (37,159)
   * - hold buffers
     - 1,179, 2.09% of the cell area (under 8%)
   * - wire length
     - 2,292,206 um (Metal2 437,148, Metal3 794,526, Metal4 459,043, Metal5
       601,490)
   * - power at the workload, typical
     - 10.59 mW (at most 10.9), of which clock 4.23 mW
   * - worst transition, slow
     - 0.689 ns (at most 0.8)
   * - core_clk skew and mean insertion, slow, by the clock report
     - 0.137 ns (target 0.15) and 1.428 ns (at most 1.70)
   * - core_clk skew as the sign-off reads the DEF
     - 0.138 ns
   * - clock nets over twice their span round a macro
     - none on the global and the detailed routes
   * - static IR drop, VDD and VSS
     - 0.036% and 0.029% (at most 3%)
   * - spares
     - 55 clusters, 990 spares and 330 ties, 2.03% of the cell area, farthest
       logic 192.7 um from a whole cluster
   * - DRC and LVS
     - no marker

Against release 1.3, clock power rose from 3.89 to 4.23 mW with the grouped
tree and its 17 gate copies, and the total from 10.28 to 10.59 mW. The layout
has 455 fewer hold buffers and 5,309 um2 less cell area; which change made that
was not traced.

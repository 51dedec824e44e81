utr integration notes
=====================

utr is delivered as one flat hard partition in IHP SG13G2 with its seven SRAM
macros inside. Its outline is an L of 2,141.28 x 1,338.12 um with a notch of
856.32 x 601.02 um at the north-west corner. The notch is not part of the
partition. It is kept free for the down-converter, which must sit beside the ADC
bumps, and the LEF abstract gives it as outside the outline, so you can place the
down-converter there. The sizes are derived in *utr plan*, section Sizes and
margins.

Pins
----

Every signal pin sits on the edge that faces the unit it connects to.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edge
     - ports
   * - notch edge facing north, near the inner corner
     - smp0_*, smp1_*
   * - notch edge facing west
     - smp2_*, smp3_*, sample_clk
   * - south
     - gnt_*, csr_*, core_clk, reg_clk, core_rst_n, sample_rst_n, reg_rst_n,
       scan_en, test_mode, scan_in, scan_out
   * - east
     - dmd_*

The order of the pins along each edge is in two pin order files that the flow
writes with the other views, and that the repository keeps in handoff/. utr_downconverter.pins covers
the two notch edges and utr_demodulator.pins covers the east edge. Each line
gives the edge (notch_north, notch_west or east), the pin, its layer and the
centre of its shape in um. The pins are listed west to east along a horizontal
edge and south to north along a vertical one. Use them to order the matching
pins of the down-converter and the demodulator, so that the buses between them
do not cross. The files are not written if a port group of the table above is
missing, if one of its pins lies off its edge, or if another pin lies on one of
these edges. The LEF abstract gives the layer and place of every pin.

Power
-----

The partition's supply pins are its TopMetal1 straps, which run north to south
over the whole core. Inside, the partition uses Metal1 to Metal5 for signals and
Metal1, Metal5 and TopMetal1 for its grid. Nothing is drawn on TopMetal2, which
is yours. Your TopMetal2 straps should cross the TopMetal1 pins, because that is
where the partition's grid is fed.

At the sustained workload of the testbench (all four channels busy, one output
per core cycle within bursts), the base revision draws the power below at the
typical corner (1.2 V, 25 C), as the base revision's whole sign-off run
reads it.
The supply is one rail pair, and the SRAMs' array and periphery supplies are
joined to VDD inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - power
     - current
     - of which
   * - VDD
     - 10.57 mW
     - 8.8 mA
     - 4.07 mW clock network, 0.50 mW SRAMs, 0.01 mW leakage
   * - VSS
     - return
     - 8.8 mA
     -

The static drop for that current is 0.034% on VDD and 0.040% on VSS, read from
the TopMetal1 pins, on release 1.9's layout. utr_eco and utr_meco draw 10.60 mW,
within 0.1 mW of the same. Release 1.0 drew 21.80 mW (18.2 mA) and release 1.1 10.67 mW at the same
workload. The partition holds its static IR drop to 3% of the supply on each rail,
measured from its own TopMetal1 pins. The drops of the levels add, so your chip
budget must leave this partition its 3% and hold the top's own drop, from the
bumps to those pins, within what remains.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - clock
     - frequency
     - period
     - source and relation
   * - core_clk
     - 133.12 MHz
     - 7.512 ns
     - 13 times the 10.24 MHz DOCSIS master clock
   * - sample_clk
     - 96 MHz
     - 10.417 ns
     - the ADC, asynchronous to core_clk
   * - reg_clk
     - 50 MHz
     - 20.0 ns
     - the register host, asynchronous to both

core_clk must be derived from the master clock at exactly 13 times its
frequency, because the partition counts sample time as 13 core cycles. The phase
of the master clock is not needed at the boundary, because software aligns the
sample time through the TIME register. The partition has no divided or generated
clock at any port. In scan shift all three clocks are driven at 40 ns (25 MHz).

Each clock's tree starts at its port. The table gives the insertion delay from
the port to the clock pins of the registers, in ns, from each revision's routed
layout, one corner at a time (``make clock-report``). The parasitics are
extracted from the final DEF with the LEFs, as the sign-off extracts them, so
every via cut has the technology LEF's resistance. Skew is the spread between
the earliest and the latest register. Balance your trees to these figures.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 24 24 24

   * - clock
     - registers
     - corner
     - utr: insertion, mean, skew
     - utr_eco: insertion, mean, skew
     - utr_meco: insertion, mean, skew
   * - core_clk
     - 5,450
     - slow
     - 1.413 to 1.556, 1.483, 0.144
     - 1.412 to 1.556, 1.482, 0.144
     - 1.412 to 1.557, 1.482, 0.144
   * - core_clk
     - 5,450
     - fast
     - 0.583 to 0.695, 0.618, 0.112
     - 0.584 to 0.696, 0.618, 0.112
     - 0.584 to 0.696, 0.618, 0.112
   * - sample_clk
     - 266
     - slow
     - 1.011 to 1.049, 1.031, 0.038
     - 1.012 to 1.051, 1.032, 0.039
     - 1.012 to 1.051, 1.032, 0.039
   * - sample_clk
     - 266
     - fast
     - 0.452 to 0.490, 0.470, 0.038
     - 0.452 to 0.490, 0.470, 0.038
     - 0.452 to 0.490, 0.470, 0.038
   * - reg_clk
     - 91
     - slow
     - 0.509 to 0.532, 0.522, 0.023
     - 0.509 to 0.532, 0.522, 0.023
     - 0.509 to 0.532, 0.522, 0.023
   * - reg_clk
     - 91
     - fast
     - 0.208 to 0.226, 0.218, 0.018
     - 0.208 to 0.226, 0.218, 0.018
     - 0.208 to 0.226, 0.218, 0.018

utr_meco keeps utr_eco's clock trees, and its figures equal utr_eco's. The
figures come from ``make clock-report`` on the layouts of release 1.9, and the
core_clk skew of all three meets the project's bound of 0.15 ns.

The core_clk pins of the SRAMs lie within 0.095 ns of their clock's mean at the
slow corner, and the sample_clk pins of the four buffers 0.118 to 0.137 ns before
the sample_clk registers' mean on utr. B0's and B1's core_clk pins are the earliest, at -0.092 ns on utr and
-0.094 ns on utr_eco, and C1's core_clk pin the latest, at +0.085 ns on utr and
+0.090 ns on utr_eco. The Liberty views were written with the built trees, so
their arcs include these latencies.

Port timing
-----------

The partition is timed with the external delays listed in *utr plan*, section
Port budgets. Your top must deliver each input and take each output within
those delays. The views assume that every port is driven by an sg13g2_buf_4 and
loaded with 20 fF. In shift mode every port has 16 ns each way.

Resets
------

All three resets are active low and are asserted asynchronously at their ports.
Each can be used alone, and the partition synchronizes each one to its own
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - assertion
     - minimum width and clock
   * - core_rst_n
     - taken in by a synchronizer on core_clk, so the core clears on a clock edge
     - at least 4 core_clk cycles, with core_clk running during the whole reset.
       Without the clock the core is not reset, and SRAM contents are not
       protected.
   * - sample_rst_n
     - acts at once on the sample domain, release synchronized on sample_clk
     - no minimum width is specified. sample_clk must run for the release to
       take effect.
   * - reg_rst_n
     - acts at once on the register port, release synchronized on reg_clk
     - no minimum width is specified. reg_clk must run for the release to take
       effect.

In test_mode the reset synchronizers are bypassed and the reset ports reach the
flops directly. Hold scan_en and test_mode low in functional mode.

Most registers sit on gated clocks that do not run during reset, and they are
cleared by their asynchronous reset alone. In a two-state RTL simulation of the
partition, let each reset fall after its clock has run for a few cycles, so
that the internal reset of each domain falls too and the simulator applies it
to those registers. A reset held low from time 0 leaves them at their random
start values when a synchronizer starts at 0.

Test
----

The partition has eight scan chains on scan_in[7:0] and scan_out[7:0]. Every
flop of the design is on a chain, and each chain runs on one clock. scan_en
opens every clock gate during shift. The 60 spare flops are on no chain, with
their clock, reset and scan inputs tied low. The lengths are those of the scan
shift check on the routed netlist, the same for all three revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chain
     - clock
     - flops
   * - 0 to 5
     - core_clk
     - 907 or 908
   * - 6
     - sample_clk
     - 262
   * - 7
     - reg_clk
     - 91

Shift takes 908 cycles to load the longest chain at 25 MHz.

Fill and density
----------------

The partition carries no metal fill, and its GDS was not checked against the
kit's density rules. The top must fill the partition's area with the rest of
the chip and check density on the chip's GDS. Only filler cells are placed in
the rows, and the Metal5 fill pieces of the grid are part of the grid.

Views
-----

Three revisions are handed off. The base revision (utr) is for headend use. The
ECO revision (utr_eco) is for the outdoor Remote PHY node and has more hold and
transition margin. The metal-only revision (utr_meco) is utr_eco with the
register lock (*utr interface*, section Preamble and threshold) made in spare
cells and Metal1 to Metal3, and its ID register reads version 0x02. All three
have the same outline, pins, macros and power grid, so you can exchange them
without changing the top's floorplan. utr_meco has utr_eco's base layers, so
the two differ only in the masks of Metal1, Via1, Metal2, Via2 and Metal3.
All three are signed off. Release 1.10 maps utr_meco's change onto other
spares, which changes its Liberty views by at most 2.2 ps on any value against
release 1.9's; the views of utr and utr_eco are those of release 1.9. For a new
outdoor design, take utr_b or utr_node.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - full layout of each revision
   * - LEF
     - abstract with the L-shaped outline, pins, supply pins on TopMetal1 and
       obstructions. The ECOs hold the outline, pins and grid, so one abstract
       serves every revision.
   * - Liberty
     - timing model of each revision at each corner: slow (1.08 V, 125 C),
       typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - routed netlist of each revision with the scan chains stitched
   * - SPEF
     - extracted parasitics of each revision at each RC corner (max, nominal,
       min), from the final DEF with the LEFs as the sign-off extracts them
   * - SDC
     - constraints of the functional mode and of the scan shift mode, with the
       port budgets resolved against the built clock tree. The SDC of utr_eco
       and utr_meco carries their 60 ps hold uncertainty and 0.8 ns transition
       limit.
   * - pin order
     - the order of the pins along the edges that face the down-converter and
       the demodulator, the same for every revision

``make handoff`` writes the base revision's views to build/handoff as utr.*,
``make handoff-eco`` the ECO revision's as utr_eco.* and ``make handoff-meco``
the metal-only revision's as utr_meco.*. The SDC files are
utr_func.sdc and utr_shift.sdc, and the Liberty files utr_slow.lib, utr_typ.lib
and utr_fast.lib, with utr_eco or utr_meco in place of utr for the other
revisions. The
Makefile builds every view from a clean checkout.

The repository keeps the LEF abstract, the Liberty views of every revision at
the three corners, both modes' SDC and the two pin order files in handoff/.
``make views`` copies them there from build/handoff, and the first line of
each names the script that wrote it. Every whole sign-off run holds them equal
to the views just built. The netlists, SPEF and GDS are not kept in the
repository, so build them with ``make handoff handoff-eco handoff-meco``. Whether a revision has
signed off is stated in the README.

The views of utr, utr_eco and utr_meco in releases 1.0 to 1.3 were extracted
from the flow's database, which gives each via cut a tenth of the technology
LEF's resistance (2 ohm against 20 ohm on Via1 to Via4). Release 1.4 extracts
the same layouts from their DEF with the LEFs, as the sign-off does, and
rebuilds their SPEF, Liberty views and clock reports. The layouts, LEF abstract,
SDC and pin orders are unchanged. On utr, a clock net and a long signal net of
the new SPEF equal the sign-off's extraction in resistance and capacitance
(``make extract-utr``). The table gives the largest change of any arc of each
kind against release 1.3's Liberty views (``make views-compare``). The clock
insertion inside the block grew, so setup constraints fell while hold
constraints and clock-to-output delays rose. Retime the top with the new views.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - revision
     - corner
     - setup
     - hold
     - clock to output
   * - utr
     - slow
     - -94 ps (dmd_ready)
     - +79 ps (scan_in[2])
     - +127 ps (scan_out[6])
   * - utr
     - fast
     - -76 ps (scan_in[2])
     - +84 ps (scan_in[2])
     - +233 ps (scan_out[6])
   * - utr_eco
     - slow
     - -94 ps (dmd_ready)
     - +79 ps (scan_in[2])
     - +127 ps (scan_out[6])
   * - utr_eco
     - fast
     - -76 ps (scan_in[2])
     - +84 ps (scan_in[2])
     - +234 ps (scan_out[6])
   * - utr_meco
     - slow
     - -94 ps (dmd_ready)
     - +79 ps (scan_in[2])
     - +127 ps (scan_out[6])
   * - utr_meco
     - fast
     - -76 ps (scan_in[2])
     - +84 ps (scan_in[2])
     - +234 ps (scan_out[6])

A setup or hold figure is the change of the constraint at the port, so a
negative setup change lets the port arrive that much later. The clock tree
paths of the Liberty views rose by 94 to 111 ps with the trees' extra via
resistance. The flow's own RC setting, which leaves the tenth in the
database, stays as it is for these revisions, because changing it would change
their layouts. It is listed for a later stepping of the base.

Outdoor node derivative
-----------------------

utr_node is the partition of the outdoor Remote PHY node chip. It has the
function of utr_meco (ID version 0x02) on an L of 1,910.88 x 1,194.48 um with a
notch of 764.16 x 536.76 um, and its own layout (*utr plan*, section Outdoor node
derivative). Its pins lie on the same edges as the base's and in the same order
along each edge, at new positions: utr_node_downconverter.pins and
utr_node_demodulator.pins give them in the format above. Its supply pins are
TopMetal1 straps at the base's pitch.

``make handoff-node`` writes its views to build/handoff as utr_node.*:
utr_node.lef, utr_node_func.sdc, utr_node_shift.sdc and utr_node_slow.lib,
utr_node_typ.lib and utr_node_fast.lib, which the repository keeps, and its GDS,
netlist and SPEF, which it does not. Its SDC carries the stepping's 60 ps of
hold uncertainty and 0.8 ns transition limit.

Its views are extracted from its final DEF with the LEFs, as the sign-off
extracts it, like those of the other revisions since release 1.4. Its clock tree
was rebuilt in release 1.4, with the clock loads grouped by their side of each
macro (*utr plan*, section Outdoor node derivative), so all of its views
changed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - insertion (ns)
     - mean and skew (ns)
   * - core_clk
     - slow
     - 1.497 to 1.638
     - 1.560, 0.141
   * - core_clk
     - fast
     - 0.616 to 0.701
     - 0.653, 0.085
   * - sample_clk
     - slow
     - 0.858 to 0.924
     - 0.903, 0.066
   * - sample_clk
     - fast
     - 0.374 to 0.416
     - 0.398, 0.042
   * - reg_clk
     - slow
     - 0.488 to 0.501
     - 0.495, 0.013
   * - reg_clk
     - fast
     - 0.202 to 0.216
     - 0.209, 0.015

The figures come from ``make clock-report`` on the layout of release 1.9. The
core_clk skew meets the node's target of 0.15 ns by 9 ps.

All-layer stepping utr_b
------------------------

utr_b drops in where utr stands: the same outline and notch, the same pins by
name, layer and place, the same pin orders along the down-converter and
demodulator edges, and the same TopMetal1 supply straps. ``make pins-b``
compares its abstract and pin orders with the base's shape by shape. Its
function is utr_meco's with the register answer of *utr interface*, section
Answers around a core reset, and its ID version is 0x03, so software can tell
it from the other revisions. Its SDC carries the outdoor stepping's 60 ps of
hold uncertainty and 0.8 ns transition limit, so one part serves the headend and
the outdoor node.

``make handoff-b`` writes its views to build/handoff as utr_b.*: utr_b.lef,
utr_b_downconverter.pins, utr_b_demodulator.pins, utr_b_func.sdc,
utr_b_shift.sdc and utr_b_slow.lib, utr_b_typ.lib and utr_b_fast.lib, which the
repository keeps, and its GDS, netlist and SPEF, which it does not. Every view is
extracted from the final DEF with the LEFs, and every stage of its flow read the
technology LEF's cut resistance. Its Liberty arcs differ from utr's, since its
layout is new, so a top level that takes utr_b in place of utr must be timed on
utr_b's views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - insertion (ns)
     - mean and skew (ns)
   * - core_clk
     - slow
     - 1.598 to 1.721
     - 1.657, 0.123
   * - core_clk
     - fast
     - 0.679 to 0.760
     - 0.723, 0.081
   * - sample_clk
     - slow
     - 1.083 to 1.158
     - 1.129, 0.075
   * - sample_clk
     - fast
     - 0.487 to 0.536
     - 0.514, 0.049
   * - reg_clk
     - slow
     - 0.503 to 0.508
     - 0.506, 0.006
   * - reg_clk
     - fast
     - 0.206 to 0.216
     - 0.211, 0.010

The figures come from ``make clock-report`` on the layout of release 1.9, whose
tree was built anew on the mended RTL, so every Liberty arc may differ from
release 1.8's and a top level that timed earlier views must take the new ones.
utr_b draws 9.39 mW at the workload, typical corner, within its goal of 9.5 mW.


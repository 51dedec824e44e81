Clock tree and routing
======================

.. image:: utr_routed.png

The picture shows the signal and clock wires of the routed layout on Metal2
to Metal5 over the seven macros. You rebuild the layout with ``make gds`` and
the reports and the picture with ``make route-report``. Both start from the
committed placement at TAPS 6 and take about two minutes on eight threads.

The routed layout meets setup and hold in both modes at every corner of the
sign-off, with extracted parasitics:

==========================  ==============================================
setup, func, slow           +0.663 ns (coefficient register into the FIR)
setup, shift, slow          +2.05 ns
hold, fast (both modes)     +0.099 ns (grant port into the grant queue)
hold, slow                  +0.249 ns
worst transition            1.01 ns against 1.2 ns (32 pins over 0.8 ns)
placed cells                38,053, of which 1,555 hold buffers (2.25%)
utilization of the L        55.2%
global route overflow       none over the physical tracks
router violations           none in the final DEF (see below)
==========================  ==============================================

Stages after placement
----------------------

=====================  ==================================================================
Stage                  What the flow's hooks add
=====================  ==================================================================
clock tree             leaf clusters of 8, buffers at most 160 um apart, skew bound 150 ps
after the tree         constraints read again, repair of slew, setup and hold (margin 0.1 ns)
global route           own layer adjustments, notch blockages pulled back to the gcell line
detailed route         one more hold repair on extracted wires (margin 0.08 ns)
fill                   sg13g2_fill_1 and sg13g2_fill_2 only
final report           DEF written before extraction, GDS streamed from that DEF
=====================  ==================================================================

From the tree on, the repairs keep 35% of the transition limit in hand, so that
the ECO's limit of 0.8 ns is mostly met already.

Clock tree
----------

The first tree took the eleven SRAM clock pins off their clock nets and hung
each on the nearest leaf of the register tree with room for one more load.
The nearest free leaves ahead of no clock gate lay 84 to 632 um from the pins,
so the SRAMs were clocked late and the SRAM write paths needed more hold
buffers. Left on the tree, the SRAM pins are balanced with the registers:

==============================  ======================  ======================
After the tree (estimate)       SRAM pins on leaves     SRAM pins on the tree
==============================  ======================  ======================
SRAM pins against the mean      +0.13 to +0.35 ns       -0.09 to +0.01 ns
hold buffers                    1,066                   811
worst setup slack               +0.161 ns               +0.710 ns
==============================  ======================  ======================

The flow now leaves them on the tree. ``flow/clock_skew.tcl`` reports each
clock's insertion delay and skew at its registers, and each SRAM pin against
their mean. On the routed layout:

==========  ======  ===========  ===================  ==========================
Clock       Corner  Insertion    Skew at registers    SRAM pins against mean
==========  ======  ===========  ===================  ==========================
core_clk    slow    2.157-2.398  0.241 ns             -0.103 to +0.058 ns
core_clk    fast    0.917-1.025  0.108 ns             -0.056 to +0.017 ns
sample_clk  slow    1.172-1.235  0.063 ns             -0.060 to -0.021 ns
sample_clk  fast    0.492-0.514  0.021 ns             -0.028 to -0.005 ns
reg_clk     slow    0.637-0.643  0.007 ns             (none)
reg_clk     fast    0.271-0.275  0.004 ns             (none)
==========  ======  ===========  ===================  ==========================

The sign-off's clock check, which holds the registers on port paths to the
mean arrival, passes in both modes.

The platform's single-port SRAM views limit the read data pins to 6.4e-14 pF,
which no wire meets, so the resizer put a buffer behind each of 192 read data
pins and still reported them. The PDK's views are the same apart from that
limit (0.064 pF), and the flow now reads them for all three macros.

Global routing
--------------

With the placement's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
the global routes overflowed by 53 tracks on 38 gcell edges. The congestion
report put about 50 of them on 18 gcells along the notch's west-facing edge::

    violation type: Horizontal congestion
        srcs: net:smp2_i[0] net:smp2_i[1] net:smp2_i[2]
        comment: capacity:0 usage:3 congestion:3
        bbox = (849.6000, 972.0000) - (856.8000, 979.2000) on Layer -

Those gcells are 93% inside the notch blockage, so the sample pins at their
east side had no capacity. The rest were single tracks west of the
coefficient macros. The global-route hook now pulls the notch blockages back
to the gcell line at 849.6 um and restores them before detailed routing, and
sets its own adjustments. Total overflow of a global route of the tree's
layout:

==========================  ================  ==============
Adjustments (M2, M3, M4-5)  notch as placed   notch pulled back
==========================  ================  ==============
0.65, 0.5, 0.15             55                29
0.5, 0.5, 0.15              52                6
0.55, 0.45, 0.1             --                5
0.5, 0.45, 0.1              --                2
0.45, 0.45, 0.1             --                1
0.4, 0.4, 0.1               --                0
==========================  ================  ==============

At 0.4, 0.4 and 0.1 the first route has no overflow. After the repairs one
gcell edge west of C0 exceeds its adjusted capacity by one track and still has
free physical tracks.

Detailed routing
----------------

The detailed route takes about a minute and ends with 202 markers, all of them
zero-width touches between the sample pins and the notch blockage at the die
edge (100 on Metal2 along y = 737.1 um, 102 on Metal3 along x = 856.32 um;
each pin touches two blockages). The final DEF leaves the blockages out, and
the sign-off's routing check, which runs the router's checker afresh on it,
finds no violation. Antenna repair added 18 diodes at global route, and 110
jumpers and 32 diodes in the detailed route and the hold repair after it. No
antenna violation is left.

Hold and transitions
--------------------

With hold repaired on global routes alone, the sign-off read 4 ps of hold at
the fast corner, and 9 ps with a margin of 0.15 ns:

.. code-block:: text

    hold/func/fast_1p32V_m40C  0.008839 ns (at least 0),
        u_intake1.sample[7]$_DFF_PP0_/Q to u_buffer1.u_macro/A_DIN[7]

The estimate of the global routes read that SRAM write path about 0.13 ns
later than extraction. A last hold repair on the extracted wires of the
detailed route lifts the fast corner to 0.099 ns with 1,555 hold buffers in
all.

A sized delay cell on the same kind of path drove a 1.2004 ns transition into
its load, which failed the limit of 1.2 ns. Repairs with 35% of the limit in
hand after the tree brought the worst transition to 1.01 ns; 32 pins remain
over the ECO's 0.8 ns.

==========================  ==============  ===============  ==================
Routed run                  hold margin     hold repaired    margin 0.1, and on
                            0.1             at 0.15, slews   extracted wires
                                            with margin
==========================  ==============  ===============  ==================
setup, func, slow           +0.620 ns       +0.534 ns        +0.663 ns
hold, fast                  +0.004 ns       +0.009 ns        +0.099 ns
worst transition, slow      1.2004 ns       1.051 ns         1.014 ns
hold buffers                1,057 (1.86%)   1,639 (2.61%)    1,555 (2.25%)
placed cells                37,344          38,147           38,053
==========================  ==============  ===============  ==================

Bounded paths
-------------

In the flow's mode, with scan_en and test_mode free, every bound of 7.5 ns is
met on the routed layout. The crossings keep their set_max_delay after the scan
swap, and the reset trees run through the test bypass to every reset pin.

=================  ===========  ============  ==============================
From               Endpoints    Worst slack   Note
=================  ===========  ============  ==============================
scan_en            5,883        4.877 ns      its buffer tree from placement
test_mode          5,785        2.334 ns
core_rst_n         5,436        2.355 ns
sample_rst_n       263          1.968 ns
reg_rst_n          91           6.133 ns
Gray counts        64           5.762 ns      sample_clk to core_clk
register port      34           6.726 ns      request, write data, acknowledge
read data          32           6.379 ns      core_clk to reg_clk
=================  ===========  ============  ==============================

Free sites for the ECO
----------------------

``make route-report`` measures the free sites in a band of 40 um in front of
each SRAM's pins and within the box of the delay line. The buffer and table
macros have 82 to 94% free, the coefficient macros 23 and 26%, and the delay
line 38%.

Not checked
-----------

The bounds of the test pins are checked on the flow's extraction alone,
because the sign-off holds scan_en and test_mode by case analysis. The stricter antenna deck of the kit has not been
run on the GDS.

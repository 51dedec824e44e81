Placement of the full design
============================

.. image:: utr_placed.png

The picture shows the detailed placement at TAPS 6: the timing table (T) at
the bottom of the south-west leg with the buffers B1 and B0 above it, the
coefficient macros C0 and C1 east of the inner corner, and B3 and B2 in the
north-east leg. You rebuild it with ``make place-report``.

Outline
-------

``make outline`` sized the die from the synthesized netlist at TAPS 6, with
every flop counted at the 63.5 um2 of ``sg13g2_sdfrbpq_1``:

=====================================  ===========================
cells at synthesis, scan flops counted 598,981 um2 (5,790 flops)
macros                                 579,225 um2
die                                    2,141.28 x 1,338.12 um
notch (north-west)                     856.32 x 601.02 um
L-shaped core                          2,275,541 um2
utilization at synthesis               51.8%
utilization after placement            53.7%
=====================================  ===========================

The die is given to the flow as a six-vertex polygon. The router, the placer
and OpenROAD all read it: rows are cut at the notch, the grid stops at it, and
``place_pin`` puts pins on the notch's two edges. The global router's grid
still covers the whole box of the die, and its estimate put routes into the
notch beside the inner corner, so the floorplan also blocks the notch on every
metal. These obstructions lie outside the die polygon. They must be left out of
the partition's LEF abstract, whose outline should be the notched one.

Cell counts
-----------

===========  ==========  ==================  ================
Class        Synthesis   Global placement    Detailed place
===========  ==========  ==================  ================
total        29,775      29,601              34,342
logic        20,268      20,268              20,268
flops        5,790       5,790 (scan)        5,790 (scan)
clock gates  93          93                  93
buffers      659         285                 5,026
inverters    2,955       2,955               2,955
ties         10          210                 210
===========  ==========  ==================  ================

The floorplan removes synthesis's buffers, and the ports get 285 at global
placement. The resizer then adds 4,741 buffers on 1,654 nets for fanout (the
library's limit is 8), slew and load; 1,093 of them form the tree of
scan_en, whose 5,883 loads had no buffer before. Clock tree and timing repair will add
more, so the placed count will end above the planned 32,000.

Ties
----

About 1,600 macro inputs are tied (bit masks, delay selects, BIST inputs) and
synthesis leaves ten tie cells, one per constant net. After stitching, the
loads of each tie are cut into groups of eight, in order along each macro's
pin edge, and each group gets its own cell: 210 in all. The resizer then gave
every load a tie cell of its own again (1,665 cells, RSZ-9912), until the
groups were held with ``dont_touch``; it now leaves them (RSZ-9918). The new
cells were also off the supply nets at first, which the CI check found
(420 supply pins); ``global_connect`` after the regrouping mended that.

Timing
------

Synthesis was first run with its default layout figures, and the Gray decode
of the channel counts in ``utr_csr`` came out as a chain of sixteen XOR gates
that missed by 3.55 ns once placed. The stock flow places without timing, so
synthesis now estimates wires as for an OpenROAD flow and times late paths
with a derate of 1.15 (against 1.05 in the constraints), for 0.5% more area.
At density 0.55 the placed design misses on one endpoint:

==========  =========  =========  ==================
Clock       WNS (ns)   TNS (ns)   Failing endpoints
==========  =========  =========  ==================
core_clk    -0.337     -0.337     1
sample_clk  0.394      0          0
reg_clk     7.795      0          0
==========  =========  =========  ==================

The worst core_clk paths after detailed placement, by unit:

======  ===========================================  =====================================  ======
Slack   From                                         To                                     Unit
======  ===========================================  =====================================  ======
-0.337  ``u_csr.u_count_sync.q[63]``                 ``u_csr.count_change[3]``              utr_csr, Gray decode of channel 3
0.364   ``u_buffer1.u_macro`` (read data)            ``u_fetch.g_buffer[1].pin_value[2]``   utr_fetch, SRAM read
0.420   ``u_nco.acc[0]``                             ``u_delay_line.g_tap[5].value[15]``    utr_nco to utr_delay_line, 24 cells
0.490   ``u_buffer0.u_macro`` (read data)            ``u_fetch.g_buffer[0].pin_value[9]``   utr_fetch, SRAM read
0.524   ``u_csr.u_count_sync.q[63]``                 ``u_csr.chan_count[48]``               utr_csr, Gray decode
======  ===========================================  =====================================  ======

The Gray decode is the path to fix in the RTL. It runs from the second
synchronizer stage through the whole decode (13 to 16 cells) into both the
change detector and the count register in one cycle, and its slack moved from
-0.34 to -3.4 ns between placements at densities 0.5, 0.55, 0.6 and 0.65,
with every failing endpoint in utr_csr at each of them. A decode that is registered
before ``count_change`` compares it, or a log-depth prefix, removes it. The
SRAM read paths have the 5.3 ns access and leave 0.36 ns. The NCO to delay
line loop has 0.42 ns.

Global placement alone reads -179 ns, because nothing has buffered the scan
enable, the reset and the high-fanout nets yet; only the figures after the
resizer mean anything.

Congestion
----------

A global route of the placed design (``flow/congestion.tcl``) with the
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above:

==============================================  =======================
Coefficient macros 40 um from the notch         1,349 tracks over, 136% at the inner corner
Coefficient macros 120 um from the notch        67 tracks over, 102% at most
==============================================  =======================

With C0 and C1 40 um east of the notch, the gap west of them was the only
way north for vertical routes past the coefficient macros and the B3 and C0
channel, and it overflowed. Moving them to 120 um, narrowing the band to
160 um and the buffer pair channels to 90 um left Metal3 at 41% and Metal2 at
32% of their capacity, with 67 tracks over on 51 gcell edges.

Checks
------

``make check-layout`` passes on the detailed placement, and ``make ci-layout``
passes on the global placement in the flow, func and shift modes. The layout
check failed, as it should, on a copy of the DEF with B1 moved 50 um east and
90 um up::

    CHECK FAIL south-west leg: T, B1 and B0 stacked from the bottom, flush west, under the notch
    CHECK FAIL channel B0 B1: 9.91 um, at least 40
    CHECK FAIL supply B1: 112 Metal4 supply pins, 51 not crossed, 6 VDDARRAY! pins with under two straps
    CHECK: 3 failures

``signoff run signoff/utr.toml --early build/flow/placed.def`` gave SIGNOFF
PARTIAL with lock, constrained, exceptions and sdc passing.

Not checked
-----------

The placement has not been routed, so the obstructions over the notch and the
67 tracks of overflow are not yet confirmed by the detailed router. Timing
rests on placement estimates with ideal clocks. Hold is not repaired before
the clock tree and is not reported here.

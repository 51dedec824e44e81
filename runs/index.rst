Runs
====

Each row is one run of the flow on the full RTL. Timing is at the slow corner in
the functional mode, with 5% OCV and 225 ps of setup uncertainty on core_clk;
before the clock tree it uses ideal clocks and wires estimated from placement.
Overflow is that of a global routing estimate on the placed layout, in tracks.
After the tree, clocks are propagated. Routed rows give the sign-off's
figures on extracted wires, with hold at the fast corner, and overflow that of
the flow's global route. The ECO and metal-only rows are read with the
stepping's 60 ps of hold uncertainty. Area is the standard cells' area; the seven macros add
579,225 um2.

===============================  ======  ========  ========  =====  ========  ===  ==========  =================================
Run                              Stage   WNS (ns)  TNS (ns)  Hold   Overflow  DRC  Area (um2)  Record
===============================  ======  ========  ========  =====  ========  ===  ==========  =================================
TAPS 8, stock synthesis          placed  -3.553    -26.653   --     --        --   687,937     `placement <placement.rst>`_
TAPS 8, layout figures           placed  -0.142    -0.213    --     1,002     --   677,292     `placement <placement.rst>`_
TAPS 6, figures, density 0.6     placed  -3.198    -11.468   --     --        --   --          `placement <placement.rst>`_
TAPS 6, derate 1.15, dens. 0.6   placed  -0.460    -0.460    --     148       --   640,951     `placement <placement.rst>`_
TAPS 6, derate 1.15, dens. 0.55  placed  -0.337    -0.337    --     67        --   642,708     `placement <placement.rst>`_
SRAM clocks on register leaves   tree    0.161     0         0.100  --        --   --          `routing <routing.rst>`_
SRAM clocks on the tree          tree    0.710     0         0.100  --        --   --          `routing <routing.rst>`_
adjustments 0.65, 0.5, 0.15      global  --        --        --     53        --   --          `routing <routing.rst>`_
adjustments 0.4, notch pulled    global  --        --        --     0         --   --          `routing <routing.rst>`_
hold on global routes, 0.1       routed  0.620     0         0.004  1         --   673,191     `routing <routing.rst>`_
hold 0.15, slew margin 35%       routed  0.534     0         0.009  1         --   679,727     `routing <routing.rst>`_
hold also on extracted wires     routed  0.663     0         0.099  1         0    677,150     `routing <routing.rst>`_
whole sign-off of that layout    signed  0.663     0         0.099  --        0    677,150     `sign-off <signoff.rst>`_
ECO for the outdoor stepping     signed  0.671     0         0.047  --        0    678,250     `ECO <eco.rst>`_
core reset shown 16 cycles       signed  0.624     0         0.104  --        0    686,348     `release <release.rst>`_
ECO on that layout               signed  0.639     0         0.084  --        0    687,502     `release <release.rst>`_
release 1.0, first clean run     failed  0.624     0         0.104  --        0    686,348     `release <release.rst>`_
release 1.0, second clean run    halted  0.624     0         0.104  --        0    686,348     `release <release.rst>`_
release 1.0                      signed  0.624     0         0.104  --        0    686,348     `release <release.rst>`_
tree: drive 4+, skew 0.1, gates  routed  0.376     0         0.096  --        --   --          `power <power.rst>`_
gated RTL, routed trees retuned  signed  0.442     0         0.085  --        0    661,479     `power <power.rst>`_
ECO on that layout               signed  0.461     0         0.058  --        0    662,084     `power <power.rst>`_
release 1.1                      signed  0.442     0         0.085  --        0    661,479     `release <release.rst>`_
release 1.1, ECO                 signed  0.461     0         0.058  --        0    662,084     `release <release.rst>`_
spares in the base, hold 0.05    signed  0.443     0         0.066  --        0    677,818     `release <release.rst>`_
ECO on that layout               signed  0.461     0         0.044  --        0    680,538     `release <release.rst>`_
metal-only lock, 19 spares       failed  -0.883    -0.883    --     --        --   680,538     `meco <meco.rst>`_
metal-only lock, 14 spares       signed  0.461     0         0.044  --        0    680,538     `meco <meco.rst>`_
release 1.2                      signed  0.443     0         0.066  --        0    677,818     `release <release.rst>`_
release 1.2, ECO                 signed  0.461     0         0.044  --        0    680,538     `release <release.rst>`_
release 1.2, metal-only          signed  0.461     0         0.044  --        0    680,538     `release <release.rst>`_
node 1: base macros, band -20    placed  0.078     0         --     2,354     --   --          `node <node.rst>`_
node 2: table by grant port      placed  -0.106    -0.193    --     433       --   --          `node <node.rst>`_
node 3: pair at inner corner     placed  -0.391    -3.083    --     121       --   --          `node <node.rst>`_
node 3, tree and repair          global  0.350     0         0.096  40        --   --          `node <node.rst>`_
node, first whole sign-off       signed  0.423     0         0.093  --        0    692,582     `node <node.rst>`_
node, 0.64 ns in every stage     signed  0.588     0         0.072  --        0    705,647     `node <node.rst>`_
node, 0.64 ns after routing      signed  0.456     0         0.093  --        0    692,602     `node <node.rst>`_
release 1.4, node grouped tree   signed  0.595     0         0.074  --        0    687,293     `release <release.rst>`_
utr_b 2: node's grouping         routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 3: gates among registers   routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 5: spares after repair     signed  0.603     0         0.082  --        0    692,883     `utr_b <b.rst>`_
utr_b 6: channel clusters        routed  --        --        --     --        --   --          `utr_b <b.rst>`_
release 1.5, utr_b               signed  0.603     0         0.082  --        0    692,883     `release <release.rst>`_
utr_b 7: spares after the tree   routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 8: rules at 1.12 times     routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 9: one cell by a channel   routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 10: released layout        signed  0.606     0         0.079  --        0    683,192     `utr_b <b.rst>`_
utr_b 11: spare clusters moved   routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 12: late hold fix          routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 13: tree of inverters      routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 14: tree without buf_4     routed  --        --        --     --        --   --          `utr_b <b.rst>`_
utr_b 15: power recovery stage   routed  0.356     0         0.078  --        --   --          `utr_b <b.rst>`_
utr_b 16: new gating, first      routed  --        --        --     --        --   690,684     `utr_b <b.rst>`_
utr_b 17: released layout 1.7    signed  0.687     0         0.049  --        0    686,886     `utr_b <b.rst>`_
utr_b 18: spare clusters moved   routed  --        --        --     --        --   687,692     `utr_b <b.rst>`_
utr_b 19: late hold fix          routed  --        --        --     --        --   694,460     `utr_b <b.rst>`_
utr_b 20: density 0.56           routed  --        --        --     --        --   695,766     `utr_b <b.rst>`_
1.8: first layouts               failed  --        --        --     --        --   --          `release <release.rst>`_
1.8: utr                         signed  0.518     0         0.026  --        0    679,466     `release <release.rst>`_
1.8: utr_eco                     signed  0.499     0         0.004  --        0    681,596     `release <release.rst>`_
1.8: utr_meco                    signed  0.499     0         0.004  --        0    681,596     `release <release.rst>`_
1.8: utr_node                    open    0.582     0         0.091  --        0    696,737     `release <release.rst>`_
1.8: utr_b, tree as built        routed  --        --        --     --        --   --          `utr_b <b.rst>`_
1.8: utr_b, top held             open    0.345     0         0.049  --        0    691,871     `utr_b <b.rst>`_
1.8: utr_b, tree evened          routed  --        --        --     --        --   --          `utr_b <b.rst>`_
1.8: comparison held at 0        routed  --        --        --     --        --   --          `release <release.rst>`_
1.9: node's tree settings, 0.06  routed  --        --        --     --        --   --          `release <release.rst>`_
1.9: estimates, -max_skew 0.15   routed  --        --        --     --        --   --          `release <release.rst>`_
1.9: branch step, node spans     routed  --        --        --     --        --   --          `release <release.rst>`_
1.9: utr                         signed  0.479     0         0.079  --        0    682,361     `release <release.rst>`_
1.9: utr_eco                     signed  0.483     0         0.071  --        0    685,313     `release <release.rst>`_
1.9: utr_meco, released mapping  failed  0.479     0         0.071  --        0    685,313     `release <release.rst>`_
1.9: utr_meco, answer by error   routed  --        --        --     --        --   --          `release <release.rst>`_
1.9: utr_node                    signed  0.450     0         0.081  --        0    684,181     `release <release.rst>`_
1.9: utr_b                       signed  0.395     0         0.051  --        0    690,548     `release <release.rst>`_
1.10: utr_meco, ID in read mux   signed  0.479     0         0.071  --        0    685,313     `release <release.rst>`_
===============================  ======  ========  ========  =====  ========  ===  ==========  =================================

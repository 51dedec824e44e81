Power recovery
==============

Release 1.0 drew 21.80 mW at the workload (``+test=workload``, typical corner,
whole run, no window), as its whole sign-off read it. Release 1.1 had to bring
each revision to at most 19.6 mW on the same activity, bring the core_clk skew
at the slow corner under the tree's own bound of 0.15 ns without a later mean
insertion, and give back no cells, cell area or hold buffers. The testbench is
locked, and both sign-off configurations hold the workload run at release 1.0's
462,243.864 ns (``workload_ns``), so the activity did not change.

The breakdowns below come from ``make power-report``, which reads a whole
sign-off run's per-instance power and simulated activity together with the
synthesized netlist, and from ``make clock-tree``, which walks each routed tree
from its port at the slow corner with extracted parasitics.

Where the power went
--------------------

The release 1.0 run read 86% of the power in clocking: the registers' own
clock pins and the tree cells.

.. code-block:: text

    POWER:   power                    21.800
    POWER:   clock_power               7.346
    POWER:   sequential_power         11.326
    POWER:   combinational_power       2.279
    POWER:   macro_power               0.850
    POWER: cells by kind: cells, mW
    POWER:   registers                 5795   11.326
    POWER:   clock tree                2042    7.145
    POWER:   repair buffers            5535    1.035
    POWER:   logic                    22978    0.979

By unit, the registers and the cells that synthesis named after their unit put
the scheduler, the register block and the grant queue first. Logic that
synthesis left unnamed and the repair buffers count by kind:

.. code-block:: text

    POWER: cells by unit (cells that repairs added count by kind): cells, mW
    POWER:   u_scheduler               1100    2.650
    POWER:   u_csr                      646    1.931
    POWER:   u_grant_queue              687    1.865
    POWER:   u_nco                      165    0.801
    POWER:   u_fir                      761    0.694

A register that sees every clock edge costs about 5 uW at 133 MHz, whether or
not its data changes. The 93 clock gates served 4,124 registers, but 1,363 core_clk
registers and all 262 sample_clk registers got every edge. Most of them load
only under an enable, and their outputs change on under 2% of the edges:

.. code-block:: text

    POWER: registers by clock gate: flops, open share of clock edges, D toggles per clock edge, register mW, uW per flop
    POWER:   (none)                                   core_clk    1363  1.000  0.004   6.810   5.00
    POWER:   (none)                                   sample_clk   262  1.000  0.100   1.291   4.93
    POWER:   u_fir.g_gate[3].u_gate.u_cell            core_clk     279  0.097  0.016   0.233   0.83
    POWER:   u_grant_queue.g_entry[4].u_gate.u_cell   core_clk      41  0.000  0.250   0.110   2.69
    POWER: registers on a free clock, by name: flops, Q toggles per clock edge, mW
    POWER:   u_csr.origin                             core_clk      64  0.000   0.356
    POWER:   u_csr.chan_count                         core_clk      64  0.004   0.306
    POWER:   u_timing_table.read_data                 core_clk      64  0.001   0.287
    POWER:   u_scheduler.tail_sum                     core_clk      31  0.002   0.178
    POWER:   u_fetch.buf_addr                         core_clk      32  0.007   0.146

The grant queue's 16 entries had their own gates, almost never open, yet each
of their 656 registers cost 2.7 uW. Their D inputs were wired straight to the
grant ports, which the testbench drives with new data on a quarter of the edges
between grants, and each D transition costs internal power in the scan flop.
The gated registers elsewhere see 0.02 or fewer D transitions an edge.

The clock trees
---------------

The trees had 2,042 cells: 1,843 on core_clk, 178 on sample_clk and 21 on
reg_clk. The core_clk tree was 32 levels deep from its port at the bottom edge.
Its first 20 levels were a trunk of single-load repeaters at the 160 um buffer
distance, and 506 of its cells were inverters and buffers of drive 1 and 2,
strung in chains that padded each gated branch out to the 2.8 ns of the deepest
path:

.. code-block:: text

    TREE: core_clk: 1843 tree cells, 536 of them with one load, 92 clock gates, depth 32
    TREE:   cells inv_4 547, inv_8 360, buf_4 250, inv_2 240, buf_8 157, buf_1 143, inv_1 85, buf_2 38, inv_16 16, buf_16 7
    TREE:   registers 5442, arrival 2.697 to 3.031 ns, mean 2.823, middle 98% 2.709 to 2.981
    TREE:   u_estimator.u_peak_gate.u_cell                      62 2.697 2.727    24  2.179
    TREE:   u_coef.g_macro[0].u_pin_gate.u_cell                 64 2.900 3.031    23  2.115

The sample_clk tree had 178 cells in 19 levels, 90 of them single-load
repeaters and 55 of drive 1 and 2, for 262 registers and four SRAM clock pins;
the reg_clk tree had 21 cells in 7 levels for 91 registers behind one gate.

The tree builder met its skew bound on its own estimate (127.6 ps, latency
2,679 to 2,807 ps). Routing then moved the registers by -0.015 to +0.278 ns,
0.082 ns on average, and the branches that moved most were those behind the
weak padding cells and behind gates far from their registers. The gate of the
first coefficient macro's pin registers stood at x = 1,455 um, while its 64
registers lay between x = 1,041 and 1,360 um, so its branch began with a
400 um wire. That branch moved 0.21 ns and set the late end of the 0.334 ns
skew. The SRAM clock pins lay within 0.15 ns of the mean, the timing table's
earliest at -0.143 ns.

Changes
-------

Each change follows one of the causes above, in the order they were tried, each
on a layout routed from the RTL:

1. The tree is built from buffers and inverters of drive 4 to 16 alone, with
   the builder's own buffer distance, a skew bound of 0.1 ns, and each clock
   gate moved to the median of its registers before the tree
   (``flow/config.mk``, ``flow/cts_pre.tcl``). On the release RTL this gave
   1,278 core_clk tree cells in 13 levels, 1.24 to 1.49 ns of insertion with
   0.257 ns of skew from the cell choice alone, 0.201 ns with the gates moved,
   and 0.123 ns with the tighter bound; power fell to 20.46 mW.
2. Fifty new clock gates, opened by scan_en in shift like the others, clock
   904 core_clk and 256 sample_clk registers only on the edges where they load,
   and the grant payload is ANDed with the push before the queue entries
   (``rtl/``). The hold multiplexers of those registers go away, so synthesis
   gives 28,841 cells against 29,700. The twelve testbench runs give the same
   logs as release 1.0. The committed lockstep comparison of release 1.0's RTL
   with release 1.1's (``make lockstep-releases``, 16 runs: the twelve
   testbench runs and four of random register traffic, 2,295,591 core cycles)
   found no difference at any port, with 2,951 bursts matched beat for beat.
3. On the gated RTL the routed skew came out at 0.157 ns, again because
   routing moved whole branches by up to 0.06 ns either way. The router's hook
   now retunes the routed trees on extracted wires by skew alone before the
   last hold repair, which brought it to 0.139 ns (``tools/route_hold.tcl``).

A skew bound of 0.08 ns in the builder made it worse (0.224 ns routed), since
the builder keeps about 0.1 ns back for routing and then had no room. Building
the tree without regard to the data paths gave 0.177 ns and 1,223 hold
buffers. A clock wire resistance set to the routed layers' mix before the tree
gave the same tree cell for cell. Each of these runs was discarded.

No power recovery stage after routing was written. The changes above took the
power well under the goal, so no cell off the critical paths had to be
downsized, and the transition and SRAM hold margins of the ECO were left as
they were.

Results
-------

Figures from the whole sign-off runs of both revisions on the layouts built at
commit 8ed2a25, and from ``make clock-report``, ``make checks`` and
``make checks-eco`` on the same layouts:

=======================================  ==========  ==========  ==========  ==========
Figure                                   utr 1.0     utr 1.1     ECO 1.0     ECO 1.1
=======================================  ==========  ==========  ==========  ==========
power at the workload, typical (mW)      21.80       10.67       21.82       10.68
clock network (mW)                       7.35        4.32        7.35        4.33
registers (mW)                           11.33       4.41        11.32       4.41
logic (mW)                               2.28        1.43        2.30        1.43
SRAMs (mW)                               0.85        0.50        0.85        0.50
clock tree cells, all clocks             2,042       1,382       2,042       1,382
clock gates                              93          143         93          143
core_clk skew, slow (ns)                 0.334       0.139       0.359       0.142
core_clk insertion, slow (ns)            2.697-3.03  1.566-1.71  2.700-3.06  1.567-1.71
core_clk mean insertion, slow (ns)       2.823       1.630       2.830       1.630
hold buffers                             2,151       1,035       2,263       1,088
cell area (um2)                          686,348     661,479     687,502     662,084
placed cells                             38,860      36,124      38,987      36,191
setup, func, slow (ns)                   +0.624      +0.442      +0.639      +0.461
hold, fast (ns)                          +0.104      +0.085      +0.084      +0.058
hold, slow (ns)                          +0.308      +0.289      +0.288      +0.273
=======================================  ==========  ==========  ==========  ==========

The same report on the release 1.1 base run shows where the saving came from.
The free core_clk registers are down to 459: the synchronizers (128), registers
that change on most edges and groups of four or fewer. The grant queue entries
cost nothing between pushes, and the clock tree draws 4.0 mW instead of 7.1:

.. code-block:: text

    POWER:   registers                 5795    4.412
    POWER:   clock tree                1382    4.010
    POWER:   clock gates                143    0.314
    POWER:   (none)                                   core_clk     459  1.000  0.007   2.390   5.21
    POWER:   u_grant_queue.g_entry[4].u_gate.u_cell   core_clk      41  0.000  0.000   0.000   0.01
    POWER:   u_csr                      653    1.162
    POWER:   u_scheduler               1118    0.803
    POWER:   u_grant_queue              687    0.109

Both whole runs ended ``SIGNOFF PASS`` without ``--release`` (31 and 32 checks),
with the power goal met:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4780 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    PASS  drc          3 of 3 items passed, 4702 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults

The worst setup path moved to the read of a coefficient SRAM into its pin
register, because the new tree clocks those SRAMs with their registers where
release 1.0's clocked them 0.06 ns ahead. Hold at the fast corner ends just
above the margins at which hold repair stops, 0.08 ns in the base flow and
0.05 ns in the ECO. The DRC deck's extra rules took over an hour a revision
with both runs side by side.

ECO revision
------------

The ECO script ran unchanged on the new base layout with the same margins. On
release 1.0 it added 127 cells, resized 104 and moved 7; on the new base it
added 67 (53 hold and 14 slew buffers), resized 60 and moved 10, against the
goal of at most 1,083 moved. Its power went from 21.82 mW to 10.68 mW, and its
worst transition is 0.705 ns against the stepping's 0.8 ns.

Checks
------

The power goal (``power_mw`` at most 19.6) and the workload length goal stand
in both sign-off configurations. The project's own checks hold each revision's
placed cells, cell area and hold buffers to release 1.0's figures
(``make physical``, ``make physical-eco``), the core_clk skew and mean
insertion to their targets (``make clocks``, ``make clocks-eco``), and the
abstract and pin orders to release 1.0's (``make abstract``). Each was seen to
fail on a bad input: the physical check with a bound of 1,000 hold buffers, the
clock check with a skew bound of 0.1 ns, and the abstract check with one pin
rectangle moved by 5 nm (``make abstract-fault``).

The clean release run on commit 4c95a90 rebuilt the same layouts and passed at
the release bars (*Releases*, section Release 1.1).

Not checked: glitch power, since the activity comes from a simulation without
cell delays; power at any corner but the typical one; and the gated registers'
enable paths in the shift mode beyond what sign-off times. With the changed
RTL the default mutant draw changed too, and three of its mutants survive the
locked testbench (README, Known weaknesses).

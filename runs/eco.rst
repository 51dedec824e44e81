ECO for the outdoor stepping
============================

The ECO revision (utr_eco) starts from the signed-off base layout and repairs it
against the stepping's constraints: 60 ps of hold uncertainty on every clock
and a maximum transition of 0.8 ns. You rebuild it with ``make eco-gds``, which
runs ``eco/eco.tcl`` on the base database in about a minute on eight threads.
Two runs from the same inputs gave byte-identical DEF files.

The sign-off configuration ``signoff/utr_eco.toml`` names the base layout as
the start of its frozen table and includes ``signoff/utr_eco.limits.toml``. That
file repeats the locked limits of the base revision with the stepping's hold
uncertainty and transition limit, because an included limits file can't be
overridden by a later one.

Base layout against the stepping
--------------------------------

Read with the stepping's limits, the base layout meets hold at +0.079 ns at the
fast corner, but 66 pins exceed the new transition limit, all of them on long
nets behind the resizer's slew buffers:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 66 pins over; worst load_slew772/A 1.155 ns
        (at most 0.8), load_slew605/A 1.137 ns (at most 0.8)

The repairs after the tree had kept 35% of the base limit in hand, which
brought the flow's own reading to 1.01 ns, but the sign-off reads these nets
about 14% slower because it adds 5% OCV and 12% more wire capacitance at the
slow corner.

The script
----------

The script reads both corners' libraries, the base database, the stepping's
constraints and the base layout's extracted parasitics, and then:

1. removes the fill and opens an incremental global route,
2. repairs transitions with a margin of 15% (a target of 0.68 ns) and hold
   with a margin of 0.05 ns,
3. legalizes the new and resized cells with every other cell locked,
4. destroys the wires of each net whose pins changed and routes them again,
   with antenna repair,
5. fills the rows again and connects the new cells to the grid.

The clock nets, macros, pins and grid are never edited. The hold repair found
34 endpoints under its margin, the worst on the read address of buffer 0 at the
fast corner.

=========================  ======
Change                     Count
=========================  ======
cells resized              121
cells added                115 (33 slew buffers, 82 hold buffers)
cells moved                2
cells removed              0
nets routed again          445
router violations left     0
=========================  ======

Before and after
----------------

All figures are the sign-off's, with the stepping's limits:

==============================  ===============  ===============
Item                            base layout      ECO revision
==============================  ===============  ===============
worst transition, slow          1.155 ns (66     0.694 ns
                                pins over 0.8)
setup, func, slow               +0.663 ns        +0.671 ns
hold, fast, 60 ps               +0.079 ns        +0.047 ns
hold buffers (share of area)    1,555 (2.25%)    1,637 (2.35%)
placed cells                    38,053           38,169
cell area                       677,150 um2      678,250 um2
==============================  ===============  ===============

Hold at the fast corner fell from +0.079 to +0.047 ns. The worst hold path
after the ECO is SRAM write data, ``u_intake1.sample[5]`` to
``u_buffer1.u_macro/A_DIN[5]``. ``make eco-trace`` reports that path in both
layouts at the fast corner, with the stepping's constraints and each layout's
own extraction:

.. code-block:: text

    == base
         2    0.0219    0.0582    0.1583    0.6202 v u_intake1.sample[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         1    0.1416    0.3031    0.2272    0.8474 v load_slew771/X (sg13g2_buf_1)
         1    0.0178    0.0494    0.1576    1.0050 v load_slew772/X (sg13g2_buf_1)
                                  0.3197    0.8356   library hold time
                                            0.1701   slack (MET)
    == eco
         2    0.0223    0.0699    0.1596    0.6211 ^ u_intake1.sample[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         1    0.0639    0.0889    0.1118    0.7329 ^ load_slew771/X (sg13g2_buf_2)
         1    0.0130    0.0413    0.0860    0.8188 ^ load_slew772/X (sg13g2_buf_1)
         1    0.0028    0.0154    0.0443    0.8631 ^ hold8921/X (sg13g2_buf_1)
         1    0.0031    0.0151    0.0368    0.9000 ^ hold8924/X (sg13g2_buf_1)
         1    0.0067    0.0236    0.0431    0.9430 ^ hold8973/X (sg13g2_buf_1)
                                  0.3774    0.8920   library hold time
                                            0.0511   slack (MET)

In the base layout the net between the two slew buffers, net763, was routed
with a detour of 1,370 um between cells about 530 um apart. Its 0.14 pF gave
the slowest transition of the base layout (1.155 ns at ``load_slew772/A`` at
the slow corner), and it also gave this path 0.17 ns of hold slack. The ECO
resized ``load_slew771`` for the transition limit, so the net was routed again,
now in 571 um. The path became 0.19 ns faster, and the sharper data edge raised
the macro's hold time from 0.320 to 0.377 ns. Hold repair then added three
buffers, which stop at its margin of 0.05 ns. So the path lost its slack to the
slew fix, became the worst hold path, and ends 32 ps below the base layout's
worst, which lay elsewhere. The sign-off reads it 4 ps lower again (+0.047 ns).

Power grid
----------

The ECO must leave the power grid exactly as the base layout has it. The
sign-off's frozen check holds only TopMetal1, so the project compares the rest
of the grid with a check of its own. It reads the special wiring of VDD and VSS
from both DEF files and compares every shape: the Metal1 rails, the Metal5
straps and fill, the TopMetal1 straps and the via stacks between them. A shape
is compared by net, layer, width, points, via name and shape type, so a moved
shape shows as one removed and one added shape. The via definitions that the
grid uses must be identical too. The check fails if a file is missing, if its
SPECIALNETS section can't be read, or if a supply net has no Metal1, Metal5 or
TopMetal1 wires. You run it with ``make grid-eco``, which is part of
``make checks-eco`` and takes about 10 s.

The ECO revision passes with no difference. The shapes compared are:

=================  ======  ======
Layer              VDD     VSS
=================  ======  ======
Metal1 wires       196     197
Metal5 wires       2,991   2,877
TopMetal1 wires    28      28
Via1               2,845   2,731
Via2               2,845   2,731
Via3               2,845   2,731
Via4               7,481   7,559
TopVia1            4,511   4,419
total              23,742  23,273
=================  ======  ======

The Metal5 wires of each net are 47 core straps of 1.2 um, 99 SRAM straps of
1.8 um and the 0.62 um fill pieces of the grid.

.. code-block:: text

    grid: VDD: 23742 shapes in the base, 23742 in the ECO, 0 differ
    grid: VSS: 23273 shapes in the base, 23273 in the ECO, 0 differ
    grid: 11 via definitions in use, 11 of them in the DEF, 0 changed
    grid: PASS 47015 shapes of VDD, VSS unchanged

To see the check fail, run ``make grid-eco-fault``. It writes a copy of the ECO
DEF to ``build/checks/grid/moved_strap.def`` with the first 1.2 um Metal5 strap
moved north by 0.48 um (``CHECK_GRID_SHIFT``). The target passes only if the
comparison fails on the copy and reports that strap:

.. code-block:: text

    grid:   removed VDD Metal5 STRIPE width 1.2 (1798.28 844.23) (2104.68 844.23)
    grid:   added VDD Metal5 STRIPE width 1.2 (1798.28 844.71) (2104.68 844.71)
    grid: FAIL 2 differences in the supply grid
    grid: PASS fault caught, the moved strap fails the comparison

Whole sign-off
--------------

The whole sign-off of the ECO revision ran in both modes at the three corners,
on the layout built from commit ff22307:

.. code-block:: text

    signoff run signoff/utr_eco.toml -j 8 --out build/signoff/utr_eco_full --record

It took about an hour, most of it in the DRC deck (3,340 s), and passed every
check:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  drc          3 of 3 items passed, 3340 s
    SIGNOFF PASS utr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv`` under the name utr_eco. The project's
own checks pass on the ECO layout (reset check, scan shift through all eight
chains, 2.35% hold buffers against the limit of 8%), and ``make equiv-eco``
proves the ECO netlist equal to the RTL.

ECO on the rebuilt base layout
------------------------------

The core reset fix described in *utr plan*, section Resets, changed the RTL
after this record was first written, so both revisions were built again from
commit 5168390 and the same script ran on the new base layout. It made these
changes, and the whole sign-off of the release run passed:

=========================  ======
Change                     Count
=========================  ======
cells resized              118
cells added                127 (15 slew buffers, 112 hold buffers)
cells moved                7
cells removed              0
nets routed again          427
=========================  ======

==============================  ===============  ===============
Item                            base layout      ECO revision
==============================  ===============  ===============
worst transition, slow          1.08 ns (78      0.717 ns
                                pins over 0.8
                                by the router)
setup, func, slow               +0.624 ns        +0.639 ns
hold, fast, 60 ps               +0.084 ns        +0.084 ns
hold buffers (share of area)    2,151 (3.06%)    2,263 (3.18%)
placed cells                    38,860           38,987
power, workload, typical        21.80 mW         21.82 mW
==============================  ===============  ===============

The base layout's figures in the first column are the sign-off's with the base
limits, apart from the count of pins over 0.8 ns, which is the router's report
in the ECO log. Hold at 60 ps is the base figure less the extra 20 ps.

The worst hold path is now the register port's write data
(``csr_wdata[13]`` to ``u_csr_port.wdata_hold[13]``), which the ECO does not
touch. The SRAM write data path that was worst in the first ECO came back in
the same form one bit over. ``make eco-trace TRACE_PIN='u_buffer1.u_macro/A_DIN[4]'``
shows net741 routed in 1,350 um in the base layout between slew buffers about
600 um apart, and in 626 um after the ECO resized ``load_slew749``. The path
went from +0.145 to +0.083 ns, with three more hold buffers than the base layout
had on it, by the router's reading.

Not checked
-----------

The frozen check holds the ports, the logic, the clock tree, the pins, their
order, the outline and TopMetal1, and the grid check above holds the rest of
the grid in the DEF. The grid check compares only the DEF, not the GDS written
from it, and not the supply pins in the PINS section.

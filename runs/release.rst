Releases
========

Release 1.2
-----------

Release 1.2 puts 60 spare cell clusters into the base layers, rebuilds the hold
and transition ECO on the new base, and adds the metal-only revision utr_meco,
which makes the register lock of *utr interface*, section Preamble and
threshold, in spare cells and Metal1 to Metal3 on the routed utr_eco layout
(*Metal-only register lock*, the run record of that work). It was judged by
``make signoff`` in a clean clone of commit 4ff8bd0 with an empty build
folder, which rebuilt the three revisions from the RTL and the patched copy,
wrote their hand-off views and ran the three whole sign-offs side by side,
then the project's own checks and the ECO's equivalence proof. It took
23 minutes 27 seconds and ended with exit 0:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 689 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       12 of 12 items passed, 213 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr_meco: 32 passed; not applicable: levels, faults
    physical: hold buffers 907, within the bound of 1138
    clocks: PASS utr_clocks_slow.txt: skew at most 0.15 ns, mean at most 1.7 ns
    abstract: PASS outline, pins, layers, shapes and obstructions equal
    spares: PASS all 1440 spare-cluster cells keep their master, place, orientation and nets (1 s)
    grid: PASS 47015 shapes of VDD, VSS unchanged
    equiv: exit 0 after 6 s, log in build/equiv_eco/out/
    compare: PASS 34 nets differ, all of them listed as changed, no shape on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    masks: PASS 5 layers changed, none of the 53 fixed layers
    trees: PASS 33 nets, each with its pins in one RC network

The line of the ECO's equivalence proof is shortened here. The equivalence
checker's log file in that folder is named in ``tools/README.rst``, section
Equivalence.

A first clean run of ``make signoff``, on commit 2af5bc2, ended the same way,
with the three revisions at ``SIGNOFF PASS`` in 25 minutes, but CI failed on
that commit: its supply check on the globally placed layout found the spares'
supply pins on no net, since the flow joined them only at its final report, and
its layout check then counted the 60 spare flops as flops off the scan chains.
The spares are now joined to the grid when they are placed, which left the
routed DEF files of all three revisions byte-identical, and the layout check
reports the spare flops apart. A clean run on the commit in between, ab61b70,
was stopped once CI had shown the second fault.

Each sign-off ran with ``--release``, and its record check compared the figures
with ``runs/signoff.csv``, which runs of their own with ``--record`` had written
on the same layouts. The DEF files of the three revisions were equal, byte for
byte, to those of the whole runs made on the same commit's inputs before. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of the same commit,
13 of 13 steps in 6 minutes 26 seconds.

==============================  ====================  ====================  ====================
Item                            utr                   utr_eco               utr_meco
==============================  ====================  ====================  ====================
power, workload, typical        10.41 mW              10.46 mW              10.46 mW
setup, func, slow               +0.443 ns             +0.461 ns             +0.461 ns
setup and recovery, shift       +2.252 ns             +2.237 ns             +2.237 ns
hold, fast                      +0.066 ns (40 ps)     +0.044 ns (60 ps)     +0.044 ns (60 ps)
hold, slow                      +0.221 ns (40 ps)     +0.264 ns (60 ps)     +0.264 ns (60 ps)
static IR drop, VDD and VSS     0.028% and 0.041%     0.028% and 0.041%     0.028% and 0.041%
core_clk skew, insertion mean   0.129 ns, 1.563 ns    0.127 ns, 1.564 ns    0.127 ns, 1.564 ns
cell area with spares           677,818 um2           680,538 um2           680,538 um2
placed cells with spares        37,605                37,949                37,949
hold buffers                    907                   1,231                 1,231
instances moved                 --                    11 (at most 1,128)    0
nets rerouted                   --                    --                    34 (at most 34)
coverage, lines and branches    99.75% and 99.24%     99.75% and 99.24%     99.75% and 99.24%
mutants, all and control        96.7% and 100%        96.7% and 100%        96.7% and 100%
DRC and LVS                     no marker             no marker             no marker
==============================  ====================  ====================  ====================

The runs leave out what the earlier releases left out. In the comparison with
the RTL, 213 of 19,542 compare points rest on random cycles for utr and
utr_eco, and 276 for utr_meco. One mutant of the default draw survives
(*utr testbench*, section Mutant survivors).

Release 1.1
-----------

Release 1.1 recovers power on both revisions (*Power recovery*, the run record
of that work) and hands off their views again. It was judged by ``make
signoff`` in a clean clone of commit 4c95a90 with an empty build folder, which
rebuilt both revisions from the RTL, wrote their hand-off views and ran both
whole sign-offs side by side, then the project's own checks and the ECO's
equivalence proof. It took 19 minutes 26 seconds and ended with exit 0:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       7 of 7 items passed, 206 s
    PASS  drc          3 of 3 items passed, 725 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    physical: hold buffers 1035, within the bound of 2151
    clocks: PASS utr_clocks_slow.txt: skew at most 0.15 ns, mean at most 2.823 ns
    abstract: PASS outline, pins, layers, shapes and obstructions equal
    physical: hold buffers 1088, within the bound of 2263
    grid: PASS 47015 shapes of VDD, VSS unchanged
    clocks: PASS utr_eco_clocks_slow.txt: skew at most 0.15 ns, mean at most 2.83 ns
    equiv: exit 0 after 8 s

Both sign-offs ran with ``--release``, and their record checks compared the
figures with ``runs/signoff.csv``, which runs of their own with ``--record``
had written on the same layouts. The DEF files of both revisions were equal,
byte for byte, to those of the whole runs in *Power recovery*. The reset check,
scan shift and the pin order comparison passed on both layouts too. CI
(``.ci/run`` with an empty HOME) passed on a clean clone of the same commit,
12 of 12 steps in 7 minutes 24 seconds.

==============================  ==========================  ==========================
Item                            utr                         utr_eco
==============================  ==========================  ==========================
power, workload, typical        10.67 mW (at most 19.6)     10.68 mW (at most 19.6)
setup, func, slow               +0.442 ns                   +0.461 ns
setup and recovery, shift       +1.876 ns                   +1.861 ns
hold, fast                      +0.085 ns (40 ps)           +0.058 ns (60 ps)
hold, slow                      +0.289 ns (40 ps)           +0.273 ns (60 ps)
worst transition, slow          1.088 ns (at most 1.2)      0.705 ns (at most 0.8)
static IR drop, VDD and VSS     0.029% and 0.053%           0.029% and 0.053%
core_clk skew, insertion mean   0.139 ns, 1.630 ns          0.142 ns, 1.630 ns
cell area                       661,479 um2                 662,084 um2
placed cells                    36,124                      36,191
hold buffers, share of area     1.72% (1,035)               1.78% (1,088)
instances moved                 --                          10 (at most 1,083)
coverage, lines and branches    99.75% and 99.24%           99.75% and 99.24%
mutants, all and control        93.3% and 95%               93.3% and 95%
DRC and LVS                     no marker                   no marker
==============================  ==========================  ==========================

The runs leave out what release 1.0's left out (below). In the comparison with
the RTL, 275 of 19,542 compare points rest on random cycles. Three mutants of
the new default draw survive the locked testbench (*utr testbench*, section
Mutant survivors).

Release 1.0
-----------

Release 1.0 closes both revisions on the RTL with the core reset fix
(*utr plan*, section Resets) and hands off their views. It was judged by
``make signoff`` in a clean clone with an empty build folder, which rebuilds
both revisions from the RTL, writes their hand-off views and runs:

.. code-block:: text

    signoff run signoff/utr.toml --release -j 8 --out build/signoff/utr
    signoff run signoff/utr_eco.toml --release -j 8 --out build/signoff/utr_eco
    make checks checks-eco equiv-eco

A first clean run, on commit 5168390, failed only the record check of both
revisions, because ``runs/signoff.csv`` still held the figures of the layout
before the RTL change:

.. code-block:: text

    FAIL  record       14 of 17 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): ...
            fail excepted_endpoints: 12190, recorded as 12182 (within 0.02)
            fail power_mw: 21.8, recorded as 21.22 (within 0.424)

The release bars refuse ``--record``, so the figures were recorded by whole
runs of their own on the same layouts, and the clean run was repeated on the
release commit.

Release run
~~~~~~~~~~~

The figures were recorded by whole runs of their own on the same layouts,
from the build of commit 0006e77 with the views of commit 5168390:

.. code-block:: text

    signoff run signoff/utr.toml -j 8 --out build/signoff/utr --record
    PASS  drc          3 of 3 items passed, 3928 s
    SIGNOFF PASS utr: 30 passed; not applicable: frozen, levels, faults, record
    signoff run signoff/utr_eco.toml -j 8 --out build/signoff/utr_eco --record
    PASS  drc          3 of 3 items passed, 3623 s
    SIGNOFF PASS utr_eco: 31 passed; not applicable: levels, faults, record

A clean run on commit 86d7874, which held the recorded figures, was stopped
after its base sign-off had passed, because CI on that commit failed the TAPS
test: the test read ID 8 reg_clk cycles after the resets, inside the window in
which the register port now sees the core reset, and got csr_err as
*utr interface*, section Resets, specifies. The test now waits 16 cycles.

The clean run on the release commit, 215e81a, which adds only a longer wait
after reset in the TAPS test of CI, took 23 minutes 45 seconds and passed
every check of both revisions at the release bars:

.. code-block:: text

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       7 of 7 items passed, 181 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    grid: PASS 47015 shapes of VDD, VSS unchanged
    equiv: exit 0 after 9 s

The project's own checks passed on both layouts in the same run: the reset
check on the RTL, the synthesized netlist and both final netlists, the scan
shift through all eight chains of both, the hold buffer share and utilization
of both, and the grid comparison of the ECO with the base.

Main figures
~~~~~~~~~~~~

==============================  ==========================  ==========================
Item                            utr                         utr_eco
==============================  ==========================  ==========================
setup, func, slow               +0.624 ns                   +0.639 ns
hold, fast                      +0.104 ns (40 ps)           +0.084 ns (60 ps)
hold, slow                      +0.308 ns (40 ps)           +0.288 ns (60 ps)
worst transition, slow          1.08 ns (at most 1.2)       0.717 ns (at most 0.8)
static IR drop, VDD and VSS     0.041% and 0.044%           0.042% and 0.044%
power, workload, typical        21.80 mW                    21.82 mW
cell area                       686,348 um2                 687,502 um2
placed cells                    38,860                      38,987
hold buffers, share of area     3.06%                       3.18%
instances moved                 --                          7 (at most 1,141)
coverage, lines and branches    99.7% and 99.0%             99.7% and 99.0%
mutants, all and control        100% and 100%               100% and 100%
DRC and LVS                     no marker                   no marker
==============================  ==========================  ==========================

The DRC deck took between 9 and 65 minutes a run on the same layout, as the
machine's other load changed, so the time of ``make signoff`` varies with it.

What the runs left out
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are black boxes to the DRC and LVS decks, and the density rules and
the kit's stricter antenna deck were not run. Equivalence is proved with
scan_en at 0, and the scan shift check stands in for the scan outputs. In the
comparison with the RTL, 212 of 19,542 compare points rest on random cycles.
The power figure leaves out glitch power. The IR drop is static, fed at the
TopMetal1 pins. The shift mode was not searched for crossings.

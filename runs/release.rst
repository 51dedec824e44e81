Releases
========

Release 1.5
-----------

Release 1.5 adds utr_b, an all-layer stepping of the base on its outline, pins
and grid, with utr_meco's register lock and a register answer that tells what
the core did around a core reset (*utr interface*, section Answers around a core
reset). It is signed off at the outdoor stepping's bars, so that one part serves
the headend and the outdoor node. utr, utr_eco, utr_meco and utr_node stay as
released, and ``make released`` now holds all four of their layouts, utr_node's
by its release 1.4 checksum.

It was judged by ``make signoff`` in a clean clone with an empty build folder.
The first run, of commit ff7917a, showed that utr_b's views had no rules, since
the Makefile read utr_b's flow before the views' rules (its abstract went to the
root folder), and it was stopped. The second clean run, of commit 60bdd5d, with
the fault mended, rebuilt the five revisions from the RTL, the patched copy and
utr_b's sources in 24 minutes and wrote all their views. Its utr_b sign-off was
stopped because no figures of utr_b were recorded yet, and the other four with
it by a process match meant for that run alone. They were started again by ``make signoff`` in the same clone at
commit d2baba7, which adds utr_b's recorded figures and its two listed goal
misses to the documents and lists; the flows and views were up to date and
were not built again. That run took 73 minutes (4,367 s). Its utr_b sign-off
ran the kit's extra DRC rules, which a run without ``--release`` includes and
which took 2.5 hours on this layout before, so it was stopped, and utr_b was
judged again in the same clone at commit 66f11b7, which gives utr_b the
release's deck (``[decks] extra_rules = false``, 1,480 s):

.. code-block:: text

    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS utr_meco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS utr_node: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN utr_b (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    clocks: FAIL utr_clocks_slow.txt: skew 0.196 ns over 0.15 ns
    clocks: FAIL utr_eco_clocks_slow.txt: skew 0.206 ns over 0.15 ns
    clocks: FAIL utr_meco_clocks_slow.txt: skew 0.206 ns over 0.15 ns
    released: PASS every released layout is unchanged
    clocks: PASS utr_node_clocks_slow.txt: skew at most 0.15 ns, mean at most 1.7 ns, within 0.01 ns of clocks_slow.txt
    clocks: PASS utr_b_clocks_slow.txt: skew at most 0.15 ns, mean at most 1.7 ns, within 0.01 ns of clocks_slow.txt
    SPANS: PASS no clock net goes round a macro over twice its span
    spares: FAIL 1 clusters stand with under 1 logic cells within 30 um: c33 0 cells
    drop-in: PASS same outline, pins, layers, shapes and pin orders as the base
    EXIT 2 after 4367 s

utr, utr_eco, utr_meco and utr_node passed at the release bars, and the final
DEFs of all four equal their releases' checksums, utr_node's now included. The
own checks passed on all five layouts except the listed misses: the clock checks
of utr, utr_eco and utr_meco, and utr_b's spare check on cluster c33. The base's
floorplan check and its placed netlist's equivalence proof, which left CI, passed
(``CHECK: 0 failures``, ``equiv: exit 0``), as did the ECO's proof and the span
checks of utr_node and utr_b on both routes. utr_b's own whole sign-off with the
extra rules, on the same layout byte for byte before the release run, passed 29
checks and failed only its goals, as listed; its DRC took 9,244 s. In the
release clone utr_b ended ``SIGNOFF OPEN`` with 30 checks passed, its record
check included, and only the two listed goal items open. utr_b is therefore not
signed off: power misses its goal by 56 uW, and its workload run is not release
1.0's.

utr_b's layout
~~~~~~~~~~~~~~

utr_b keeps the base's outline, pins, pin orders and grid (``make pins-b``
compares them shape by shape), reads the technology LEF's cut resistance in
every stage, groups the clock loads by macro side in the free column that the
base's macro arrangement leaves between x = 794.56 and 986.40 um, and places its
spare clusters among the repaired placement's logic with their outputs kept
clear on Metal2 and Metal3 (*utr plan*, section All-layer stepping utr_b). Its
run record is runs/b.rst. The figures of its final layout:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - target
     - utr_b
   * - setup, func, slow, 5% OCV
     - at least 0
     - +0.603 ns
   * - hold, fast and slow, 60 ps uncertainty
     - at least 0
     - +0.082 and +0.283 ns
   * - worst transition, slow
     - at most 0.8 ns
     - 0.726 ns
   * - power at the workload, typical
     - at most 10.9 mW
     - **10.956 mW, missed**
   * - core_clk skew, clock report, DEF read back, sign-off
     - at most 0.15 ns
     - 0.140, 0.135 and 0.139 ns
   * - core_clk mean insertion, clock report and DEF read back
     - at most 1.70 ns
     - 1.634 and 1.637 ns
   * - clock nets over twice their span round a macro
     - none
     - none on the global and on the detailed routes
   * - hold buffers
     - at most 6% of cell area
     - 951, 1.76%
   * - spare clusters
     - at most 3%, every cell within 200 um, only among logic
     - 54, 1.98%, 195.2 um; **c33 has no logic within 30 um**
   * - spare outputs reachable from Metal2
     - all
     - 918 of 918
   * - placed cells, without spares
     - about 32,000 estimated
     - 38,857 (37,561)
   * - die
     - at most 2,865,290 um2
     - 2,865,290 um2
   * - static IR drop, VDD and VSS
     - at most 3%
     - 0.028% and 0.063%
   * - DRC and LVS
     - no marker
     - none

What changed in the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

utr_b's RTL is utr_meco's patched copy with a second patch, eco/utr_b.patch,
which ``make b-src`` applies with no fuzz allowed. It gives the core's
acknowledge of an SRAM write at the edge that stores the entry, two core cycles
earlier than before, and keeps the acknowledge, the error flag and the read data
through a core reset, with the request synchronizer that drops the acknowledge.
The ID register reads 0x03. The reference model gained the answer rule of both
rule sets and a self-check of each.

The testbench gained the register answer sweep (tb/README.rst, section Register
answers around a core reset), chained into the reset run of every revision's
bench, so each of the twelve runs is still one run. Nothing in the testbench was
removed or weakened. One line was added to the drift test, which now reads back
the table entries that its drift bursts left uncertain before it plans the held
bursts. The test stopped on such an entry with utr_b's earlier write
acknowledge, and on utr_meco's RTL at six of eight other seeds in a separate
run, so the read-back makes it check more, not less. The functional patch still
applies with no fuzz (``make meco-src``).

.. list-table:: The sweep at seed 1, outcomes per access kind (carried out, refused, dropped, exception)
   :header-rows: 1
   :widths: 28 24 24 24

   * - access kind
     - utr and utr_meco RTL, their own rule
     - utr_meco RTL, utr_b's rule
     - utr_b RTL, utr_b's rule
   * - COEF write
     - 10, 12, 5, 5
     - fails on 5
     - 15, 12, 5, 0
   * - TABLE write
     - 11, 12, 6, 3
     - fails on 3
     - 11, 12, 6, 0
   * - COEF write while enabled
     - 0, 17, 7, 5
     - fails on 5
     - 0, 17, 12, 0
   * - TABLE read
     - 6, 12, 8, 6
     - fails on 6
     - 13, 12, 7, 0

``make sweep-fault`` runs the sweep on utr_meco's RTL held to utr_b's rule and
passes only when the bench reports the rule's failures, 19 of them at seed 1.
utr_b's function sign-off with coverage and mutants passed: lines 99.75%,
branches 99.24%, all mutants 96.7% (29 of 30, one proved equivalent), control
mutants 100%. The one survivor is the released revisions' own (the timing
table's macro enable stuck at 1, tb/README.rst).

CI
~~

``make ci`` now runs the function sign-off with coverage and mutants on the
release RTL, the patched copy and utr_b's RTL side by side, the model's
self-checks, the TAPS test, the sweep's fault target, the four-state reset check
of the release RTL and of utr_b's RTL, and utr_b's synthesis and flow through
global placement with the equivalence proof of its placed netlist, its early
sign-off and its floorplan, scan, four-state and physical checks: 17 steps. The
placement flows of utr and utr_node, with their early sign-offs, floorplan,
scan and physical checks and the base's equivalence proof, and the node's clock
span step left CI. ``make signoff`` builds those layouts in full and runs their
whole sign-offs, the base's floorplan check and equivalence proof, the node's
floorplan check and both span steps, and ``make released`` holds their final
DEFs. On a clean clone of commit f7e48f8 with an empty HOME, ``make ci`` passed
17 of 17 steps in 540 s (9 minutes), beside the release run's own checks and
utr_b's sign-off. The function sign-offs took 280 s of it side by side. An
earlier run on commit ff7917a, beside the release run's flows, passed every step
in 986 s but counted them against a total of 19 and so failed; the count was
mended. A run at the lowest priority beside all five sign-offs took 3,737 s.

Release 1.4
-----------

Release 1.4 corrects the hand-off views of utr, utr_eco and utr_meco and gives
utr_node a clock tree whose nets no longer go round a macro (*Outdoor node
derivative*, section Clock tree). It was judged by ``make signoff`` in a clean
clone of commit d8f8f9b with an empty build folder, which rebuilt the four
revisions from the RTL and the patched copy, wrote their hand-off views, ran
the four whole sign-offs side by side at the release bars and then the
project's own checks. It took 69 minutes, with ``make ci`` running beside it:

.. code-block:: text

    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS utr_meco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS utr_node: 31 passed; not applicable: frozen, levels, faults
    clocks: FAIL utr_clocks_slow.txt: skew 0.196 ns over 0.15 ns
    extract: PASS within 1.0% of build/signoff/utr/parasitics/slow_1p08V_125C.spef
    clocks: FAIL utr_eco_clocks_slow.txt: skew 0.206 ns over 0.15 ns
    equiv: exit 0 after 12 s
    clocks: FAIL utr_meco_clocks_slow.txt: skew 0.206 ns over 0.15 ns
    released: PASS every released layout is unchanged
    SPANS: PASS no clock net goes round a macro over twice its span
    clocks: PASS utr_node_clocks_slow.txt: skew at most 0.15 ns, mean at most 1.7 ns, within 0.01 ns of clocks_slow.txt
    EXIT 2 after 4137 s

Every own check passed on all four layouts except the clock checks of utr,
utr_eco and utr_meco, which fail on the project's 0.15 ns skew bound as the
rows of tb/pending list, so make exited 2. Those rows have keys without a
colon, so they name no sign-off check, and the sign-off accepted them under
``--release``. The final DEFs of utr, utr_eco and utr_meco equal release 1.2's
checksums. ``make ci`` on a clean clone of d8f8f9b with an empty HOME passed 18
of 18 steps in 24 minutes, beside the release run.

The sign-off's own readings of core_clk at the slow corner, from the DEF:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - figure
     - utr
     - utr_eco
     - utr_meco
     - utr_node
   * - skew (project bound 0.15 ns)
     - 0.196 ns
     - 0.207 ns
     - 0.207 ns
     - 0.138 ns
   * - mean insertion
     - 1.617 ns
     - 1.618 ns
     - 1.618 ns
     - 1.428 ns
   * - power at the workload
     - 10.41 mW
     - 10.46 mW
     - 10.46 mW
     - 10.59 mW
   * - setup and fast hold slack
     - +0.443 and +0.066 ns
     - +0.461 and +0.044 ns
     - +0.461 and +0.044 ns
     - +0.595 and +0.074 ns

utr_node's figures were recorded in runs/signoff.csv by a ``--record`` run on
the same layout before the release run, and its record check passed. The
views that changed since release 1.3 are the Liberty views, SPEF and clock
reports of utr, utr_eco and utr_meco, and every view of utr_node. The largest
arc changes are in the integration notes, section Views.

Release 1.3
-----------

Release 1.3 adds utr_node, the outdoor node derivative on four fifths of the
base die with the function of utr_meco (*Outdoor node derivative*, the run
record of that work), and rebuilds utr, utr_eco and utr_meco unchanged. It was
judged by ``make signoff`` in a clean clone of commit adb2e5c with an empty
build folder, which rebuilt the four revisions from the RTL and the patched
copy, wrote their hand-off views, ran the four whole sign-offs side by side and
then the project's own checks. It took 44 minutes 37 seconds:

.. code-block:: text

    SIGNOFF PASS utr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS utr_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS utr_meco: 32 passed; not applicable: levels, faults
    OPEN  goals        6 of 7 items passed, 0 s
            fail clock_skew_ns: 0.20394 (at most 0.15) [open: 0.205 ns against 0.15 by the clock report ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN utr_node (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
    equiv: exit 0 after 7 s
    compare: PASS 34 nets differ, all of them listed as changed, no shape on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    masks: PASS 5 layers changed, none of the 53 fixed layers
    xprop: PASS node
    scan: PASS node, 8 chains
    physical: PASS 6_final.def
    clocks: FAIL utr_node_clocks_slow.txt: skew 0.205 ns over 0.15 ns

utr, utr_eco and utr_meco ran with ``--release``; utr_node ran without it,
because its skew goal stands open in tb/pending. Every own check of the three
released revisions passed, as in release 1.2. Of utr_node's, the reset, scan and
physical checks passed, and its clock check failed on the skew; the
make target then stopped with exit 2 before the node's layout check, its pin
order check and the comparison with release 1.2's checksums. Those three were
run at once in the same clone with its build folder, and passed:

.. code-block:: text

    CHECK: 0 failures
    pin order: PASS same pins, layers and order on notch_north, notch_west
    pin order: PASS same pins, layers and order on east
    released: PASS every released layout is unchanged

Commit 99379c0 makes ``make signoff`` run every own check after a failure and
the node's clock check last; it was not run whole after that change. The
node's figures of this run equal those of the ``--record`` run on the same
layout in every recorded figure. CI (``make ci``) passed on a clean clone of
f02d640, 17 of 17 steps in 10 minutes 33 seconds.

utr_node is not at the release bars: its core_clk skew is 0.205 ns against its
target of 0.15 ns (README, section What is open). Its other targets are met:
die 2,282,508 um2 against 2,292,232, power 10.28 mW against 10.9, setup
+0.456 ns, hold +0.093 ns at the fast corner with 60 ps of uncertainty, worst
transition 0.696 ns against 0.8, mean core_clk insertion 1.345 ns against 1.70,
hold buffers 2.94% of the cell area, 55 spare clusters at 2.02% within 192.7 um.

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

The rebuild of the three revisions to GDS with their hand-off views took about
5 minutes of the 23 minutes 27 seconds. The project's own checks of that run
covered the reset check, scan shift through all eight chains, placed cells,
cell area, hold buffers and spares, core_clk skew and insertion, the abstract
and pin orders against release 1.1, the supply grid of both ECOs against the
base, the spares of utr_eco against the base, and for utr_meco the net-by-net
and mask comparisons against utr_eco and the extraction of its changed nets.

Spare cells
~~~~~~~~~~~

Sixty clusters sit in the base layers, placed after the scan stitch and fixed
from then on (*utr plan*, section Spare cells). Each holds two NAND2, NOR2,
AND2, OR2 and inverters, one buffer, 2:1 mux, XOR2, AOI21, OAI21 and scan flop
with reset, and two antenna diodes. Every input is tied low by five tie-low
cells of the cluster, which also holds a spare tie-high cell. The figures are
from the release 1.2 run:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - utr and utr_eco
     - Bound
   * - spares by master
     - 120 each of nand2_1, nor2_1, and2_1, or2_1, inv_1 and antennanp, 60
       each of buf_2, mux2_1, xor2_1, a21oi_1, o21ai_1 and sdfrbpq_1
     -
   * - tie cells
     - 300 tielo, 60 tiehi
     -
   * - area
     - 15,241 um2, 2.25% of the cell area
     - at most 3%
   * - farthest logic cell from a whole cluster
     - 193.4 um
     - at most 200 um

``make physical`` counts the spares and fails on a broken bound, and ``make
physical-fault`` shows it failing without the cluster whose loss leaves logic
farthest away. ``make spares-eco`` holds every spare's master, place,
orientation and nets between the base and utr_eco, and the hold and transition
ECO touched none. Besides their own cells, area and leakage, the spares cost
the base nothing. Without them the base places 36,165 cells in 662,577 um2
(bounds 36,485 and 668,094 um2, 1% above release 1.1), and the abstract's
geometry and the pin orders equal release 1.1's (``make abstract``).

Register lock
~~~~~~~~~~~~~

In utr_meco a write to THRESHOLD or to PREAMBLE0 to PREAMBLE3 is refused with
csr_err from the cycle after a grant is dispatched until the slots are empty and
STATUS.busy has fallen, and the ID version reads 0x02 (*Metal-only register
lock* gives the patch and the mapping). ``make lockstep`` ran the patched RTL
against the release RTL on the twelve runs and four runs of random register
traffic. Every port difference was a refused write (1,948 of them), an ID
version read, or followed from a refused write, and none was unexplained.

Against utr_eco, no cell moved or changed its master, and no shape changed on
Via3, Metal4, Via4, Metal5, TopVia1 or TopMetal1. A metal spin of utr_meco
remakes the masks of Metal1, Via1, Metal2, Via2 and Metal3 (``make
masks-meco``). The spares used and left in the release 1.2 layout:

=====================  ====  ========
Master                 Used  Left
=====================  ====  ========
a21oi_1                1     59
and2_1                 1     119
buf_2                  1     59
inv_1                  1     119
mux2_1                 1     59
nand2_1                2     118
nor2_1                 3     117
o21ai_1                1     59
or2_1                  2     118
xor2_1                 1     59
tiehi                  1     59
antennanp, sdfrbpq_1   0     120, 60
=====================  ====  ========

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from its release run on commit 4c95a90, release 1.2's
from the release run on commit 4ff8bd0. Cells and area count the spare
clusters, with the figures without them in parentheses. Skew and mean insertion
are those of ``make clock-report``, which reads each revision's own database.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Item
     - utr 1.1
     - utr 1.2
     - utr_eco 1.1
     - utr_eco 1.2
     - utr_meco 1.2
   * - power, workload, typical
     - 10.67 mW
     - 10.41 mW
     - 10.68 mW
     - 10.46 mW
     - 10.46 mW
   * - of which clock network
     - 4.32 mW
     - 4.09 mW
     - 4.33 mW
     - 4.10 mW
     - 4.10 mW
   * - of which registers
     - 4.41 mW
     - 4.42 mW
     - 4.41 mW
     - 4.42 mW
     - 4.42 mW
   * - of which logic
     - 1.43 mW
     - 1.41 mW
     - 1.43 mW
     - 1.44 mW
     - 1.44 mW
   * - of which SRAMs
     - 0.50 mW
     - 0.50 mW
     - 0.50 mW
     - 0.50 mW
     - 0.50 mW
   * - hold buffers
     - 1,035
     - 907
     - 1,088
     - 1,231
     - 1,231
   * - cell area
     - 661,479 um2
     - 677,818 um2 (662,577)
     - 662,084 um2
     - 680,538 um2 (665,297)
     - 680,538 um2 (665,297)
   * - placed cells
     - 36,124
     - 37,605 (36,165)
     - 36,191
     - 37,949 (36,509)
     - 37,949 (36,509)
   * - core_clk skew, slow
     - 0.139 ns
     - 0.129 ns
     - 0.142 ns
     - 0.127 ns
     - 0.127 ns
   * - core_clk mean insertion, slow
     - 1.630 ns
     - 1.563 ns
     - 1.630 ns
     - 1.564 ns
     - 1.564 ns
   * - clock skew as sign-off reads it
     - 0.178 ns
     - 0.196 ns
     - 0.177 ns
     - 0.207 ns
     - 0.207 ns
   * - setup, func, slow
     - +0.442 ns
     - +0.443 ns
     - +0.461 ns
     - +0.461 ns
     - +0.461 ns
   * - setup and recovery, shift, slow
     - +1.876 ns
     - +2.252 ns
     - +1.861 ns
     - +2.237 ns
     - +2.237 ns
   * - hold, fast (40 ps base, 60 ps ECOs)
     - +0.085 ns
     - +0.066 ns
     - +0.058 ns
     - +0.044 ns
     - +0.044 ns
   * - hold, slow
     - +0.289 ns
     - +0.221 ns
     - +0.273 ns
     - +0.264 ns
     - +0.264 ns

The base meets every cost bound of the spares: power at most 10.9 mW, hold
buffers at most 1,138, core_clk skew at most 0.15 ns and mean insertion at most
1.70 ns, and cells and area within 1% of release 1.1 besides the spares. The
routed hold repair of the base now keeps 0.05 ns in hand instead of 0.08 ns,
which moved hold buffers from the base into the ECO. The base has 907 (1,035 in
release 1.1), and utr_eco adds 324 for its 60 ps uncertainty (53 in release
1.1), 1,231 in all against 1,088. utr_meco keeps utr_eco's clock trees, and its
slacks are within 1 ps of utr_eco's. Its new paths through the spares have at
least +1.589 ns of setup slack at the slow corner and +0.434 ns of hold slack
at the fast corner (``make meco-paths``).

Base revision against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit e79df2c and changed after that for the core reset
fault of release 1.0 (commit 0006e77) and for the clock gating of release 1.1.
The outline, computed from the frozen netlist for 52% utilization of the
L-shaped core, is 2,141.28 x 1,338.12 um with a notch of 856.32 x 601.02 um.
That gives a die of 2,865,290 um2 as a bounding box and 2,350,624 um2 as drawn.
The figures are from the release 1.2 run, except where a make target is named.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - Measured
   * - placed cells
     - about 32,000 (estimate), planned 36,165 of logic
     - 36,165 of logic and 1,440 spare, TAPS 6
   * - TAPS
     - 6 to 10
     - 6, the smallest value
   * - utilization of the L-shaped core
     - 52% at the floorplan
     - 51.8% for the frozen netlist, 55.2% routed with the spares
   * - die area
     - at most 2,865,290 um2
     - 2,865,290 um2
   * - core_clk setup, slow, 5% OCV, 225 ps
     - at least 0
     - +0.443 ns
   * - setup and recovery in shift, slow
     - at least 0
     - +2.252 ns
   * - hold, fast and slow, 40 ps
     - at least 0
     - +0.066 ns fast, +0.221 ns slow
   * - maximum transition
     - 1.2 ns, and each pin's Liberty limit
     - met, least slack +0.177 ns (an SRAM pin's 0.595 ns limit)
   * - static IR drop per rail
     - 3%
     - 0.028% (VDD), 0.041% (VSS)
   * - hold buffers
     - at most 6% of cell area, at most 1,138
     - 1.58% (907 cells), own check
   * - power at the workload, typical
     - at most 19.6 mW goal, 10.9 mW for the spares
     - 10.41 mW
   * - core_clk skew and mean insertion, slow
     - at most 0.15 ns and 1.70 ns
     - 0.129 ns and 1.563 ns, own check
   * - spares, area and reach
     - at most 3% and 200 um
     - 2.25% and 193.4 um, own check
   * - throughput, cycles per 1000 outputs
     - at most 1000
     - 1000 (``+test=workload``)
   * - grant switch, idle cycles
     - at most 16
     - 10 (``+test=workload``)
   * - coverage, lines and branches
     - at least 90%
     - 99.75% and 99.24%
   * - mutants caught, all and control
     - at least 85% and 70%
     - 96.7% (29 of 30) and 100% (20 of 20)
   * - DRC and LVS
     - no marker
     - none

The requirements estimated about 32,000 placed cells. The design places 36,165
cells of logic because the library's fanout limit of 8 binds every net. The
scan enable tree, placement repair and the clock trees add about 7,100 buffers
to the 27,869 cells that synthesis leaves after repair, and hold repair adds
907. *utr plan*, section Sizes and margins, gives the breakdown. Neither the
function nor the fanout limit changed.

ECO revision against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A script on the routed base database (``eco/eco.tcl``, ``make eco-gds``)
repairs it against 60 ps of hold uncertainty and a transition limit of 0.8 ns.
Its own sign-off configuration has the base layout as the start of its frozen
table, and its limits file repeats the locked base limits with those two
changes, because the sign-off command lets no included limits file override
another. The script ran unchanged on the release 1.2 base. It added 343 cells
(324 hold and 19 slew buffers), resized 138 and moved 11, and touched no spare.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - Measured
   * - maximum transition
     - 0.8 ns
     - met, least slack +0.107 ns (0.693 ns)
   * - hold, fast, 60 ps
     - at least 0
     - +0.044 ns
   * - setup, slow, budgets unchanged
     - at least 0
     - +0.461 ns
   * - hold buffers
     - under 8% of cell area
     - 1.94% (1,231 cells), own check
   * - instances moved
     - at most 3% of the base's 37,605 placed cells
     - 11 (at most 1,128)
   * - spares
     - unchanged
     - all 1,440 with their master, place and nets, own check
   * - power at the workload, typical
     - at most 19.6 mW
     - 10.46 mW
   * - core_clk skew and mean insertion, slow
     - at most 0.15 ns and 2.830 ns
     - 0.127 ns and 1.564 ns, own check
   * - frozen RTL, clock tree, pins, outline, TopMetal1
     - unchanged
     - unchanged (sign-off)
   * - frozen Metal1 rails, Metal5 straps and vias
     - unchanged
     - unchanged (own grid check)
   * - equivalence with the base RTL
     - proved
     - proved, in sign-off and ``make equiv-eco``

Metal-only revision against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

utr_meco starts from the routed utr_eco layout (``make meco-gds``). Its
sign-off configuration, ``signoff/utr_meco.toml``, includes utr_eco's limits,
takes the patched RTL and its own synthesis (``make meco-synth``) as its
design, and holds base layers, clock tree, ports, pins, pin order, outline and
the six masks from Via3 up against utr_eco, with no exception. Its equivalence
checks prove the final netlist against the patched RTL and against the patched
netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - Measured
   * - base layers
     - unchanged
     - unchanged (sign-off), every cell with its master and place
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
     - unchanged
     - unchanged (sign-off and ``make masks-meco``)
   * - nets rerouted
     - at most the 34 whose pins changed
     - 34
   * - every limit of utr_eco
     - met
     - met, hold +0.044 ns at 60 ps, transition least slack +0.107 ns
   * - power at the workload, typical
     - at most 19.6 mW
     - 10.46 mW
   * - core_clk skew, slow
     - at most 0.15 ns
     - 0.127 ns, own check
   * - new paths through spares
     - at least 0
     - setup +1.589 ns slow, hold +0.434 ns fast
   * - equivalence with the patched RTL
     - proved
     - proved (sign-off)
   * - grid, scan and physical checks
     - pass
     - pass

Known weaknesses
~~~~~~~~~~~~~~~~

These hold for release 1.2 and are listed in short in the README.

- A COEF or TABLE write that the core took just before a core reset can still
  land in its SRAM while the register port answers it with ``csr_err``.
- utr and utr_eco read PREAMBLE and THRESHOLD live, so a write while grants are
  in flight changes the estimate under way. utr_meco refuses such writes.
- The testbench sees the two boundary cycles of the register lock only through
  the ports, by sweeping a write across a dispatch and across the last beat,
  so a lock that is one cycle early or late would also pass it. The lockstep
  comparison holds every refused write to the patched RTL's own window, but it
  compares neither the RTL's window with the specification's cycle for cycle
  nor the beats, statuses and table updates of bursts whose estimate ran while
  a register differed.
- The late, ready, overrun and silent-channel decisions come up to 4 cycles
  after their condition first holds, because one checker serves the four
  channels in turn.
- The lag budget for the estimator and the resampler on one buffer (*utr
  plan*, section Lag budget) covers sharing on the burst's own estimate. With
  all four estimates sharing their buffers in the worst alignment it was only
  bounded, at 247 samples against the limit of 248, and no test reaches that
  case.
- The overrun part of ``+test=lag`` sits one or two samples past the limit, so
  a change of a few cycles in the read port's timing would change its outcome.
  Its first part is a constructed arrangement that reaches 30 of the budget's
  75 shared cycles.
- The count wrap run reaches the wrap after a pre-roll in which the channels
  deliver a sample on every sample_clk edge before TIME is written, which the
  specification allows, instead of 6.4 ms at the nominal rate.
- One mutant of the sign-off's default draw survives (29 of 30 and 20 of 20
  caught), a stuck enable of the timing table SRAM that only repeats idle
  accesses (*utr testbench*, section Mutant survivors). On the release 1.0
  RTL, the seed 2 draw left two mutants that no port shows, and the reasoning
  that neither can reach a port is an argument and not a proof.
- The clock report reads each revision's own database, which gives a core_clk
  skew of 0.129 ns on the base. The sign-off reads the routed DEF, and its
  clock check reads 0.196 ns for the same trees, because the extraction of a
  database read back from the DEF adds about 20 ohms at each pin. The skew
  target is met on the report's figure only.
- Spare clusters cover every row position, so some stand where no logic was
  placed (the top right and the rows between the buffer SRAMs). The held wires
  of a cluster's tie nets can shut in a spare's output. In c24 the router
  reached no access point on one inverter's output, and the metal-only flow set
  it aside and took the other (three inverters in an earlier mapping).
- Where a changed net of utr_meco lost a pin, its old wires on Metal4 and above
  stay in place, since those masks are held, and load its driver as dead ends.
- The power figure leaves out glitch power, and no power recovery stage after
  routing was written.
- Registers on the gated clocks see no clock edge during reset. In a two-state
  simulator they take their asynchronous reset only from a falling edge of
  their domain's internal reset, which does not come if the reset synchronizer
  starts at 0. The TAPS test therefore lets its resets fall after the clocks
  have run, and a simulation of the partition should assert the resets after
  time 0.
- The testbench does not cover scan_en or TAPS other than 6 (*utr testbench*).
  TAPS 9 and 10 are compared with the model in the TAPS test only. The spare
  cells are not simulated.
- Not run: the kit's stricter antenna deck on the GDS and the density rules
  (the partition has no metal fill). The shift mode was not searched for
  crossings, and the reset crossing from core_rst_n is listed with a reason,
  not verified.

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

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 took the power at the workload from 21.80 to 10.67 mW through
clock gating, a shallower clock tree and retuned routed trees. Its hand-off
views are those in ``handoff/`` at commit 4c95a90. During the work on release
1.2, ``make handoff`` in a checkout of that commit rebuilt its base layout in
3 minutes 15 seconds, and the sign-off's lock and rebuilt checks passed on it.
Its LEF, Liberty, SDC and pin order files came out equal to the committed ones.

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

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 of both revisions is commit 215e81a, and its hand-off views are
those in ``handoff/`` at that commit. During the work on release 1.1, ``make
handoff`` in a checkout of 215e81a rebuilt the base layout, and the sign-off's
lock and rebuilt checks passed on it. Releases 1.1 and 1.2 keep release 1.0's
outline, pins, pin orders, macros, grid and base function.

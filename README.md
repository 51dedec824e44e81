# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition.

![utr floorplan](runs/utr_floorplan.png)

The picture shows the routed base layout without its wires: the L-shaped
outline with the notch at the top left, the seven SRAM macros in blue, the
density of the logic cells in grey, the 60 spare cell clusters as magenta
boxes, and the signal pins enlarged on the edges (sample ports red,
demodulator ports green, grant ports orange, register port light blue, scan
and test purple, clocks and resets black). The routed layout is in
[runs/utr_routed.png](runs/utr_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

Three revisions are handed off:

| revision | use | function |
|---|---|---|
| utr (base) | headend | release RTL, ID version 0x01 |
| utr_eco | outdoor Remote PHY node, 60 ps hold uncertainty and 0.8 ns transition | release RTL, ID version 0x01 |
| utr_meco | utr_eco with the register lock, made in metal only | THRESHOLD and PREAMBLE writes refused while grants are in flight, ID version 0x02 |

## Release 1.2

Release 1.2 puts spare cells into the base layers and proves them on a late
functional change made in metal alone. Release 1.2 of the three revisions is
commit 4ff8bd0. From a clean checkout of that commit with an empty build folder,
`make signoff` rebuilt the three revisions to GDS with their hand-off views in
about 5 minutes, ran the three whole sign-offs side by side at the release bars
and the project's own checks, and ended with exit 0 after 23 minutes 27 seconds:

| revision | command | verdict |
|---|---|---|
| utr | `signoff run signoff/utr.toml --release` | `SIGNOFF PASS`, 31 checks passed |
| utr_eco | `signoff run signoff/utr_eco.toml --release` | `SIGNOFF PASS`, 32 checks passed |
| utr_meco | `signoff run signoff/utr_meco.toml --release` | `SIGNOFF PASS`, 32 checks passed |

In the same run the project's own checks passed on all three layouts (reset
check, scan shift through all eight chains, placed cells, cell area, hold
buffers and spares, core_clk skew and insertion, the abstract and pin orders
against release 1.1, the supply grid of both ECOs against the base, the spares
of utr_eco against the base, and for utr_meco the net-by-net and mask
comparisons against utr_eco and the extraction of its changed nets), and the
equivalence proof of the ECO netlist against the RTL held.
[runs/release.rst](runs/release.rst) describes the run, and
[signoff/pending](signoff/pending) holds no row. The commits after 4ff8bd0
change only documents.

### Spare cells

Sixty clusters sit in the base layers, placed after the scan stitch and fixed
from then on (*utr plan*, section Spare cells). Each holds two NAND2, NOR2,
AND2, OR2 and inverters, one buffer, 2:1 mux, XOR2, AOI21, OAI21 and scan flop
with reset, and two antenna diodes, with every input tied low by five tie-low
cells of its own and a spare tie-high cell.

| figure | base and utr_eco | bound |
|---|---|---|
| spares by master | 120 each of nand2_1, nor2_1, and2_1, or2_1, inv_1 and antennanp; 60 each of buf_2, mux2_1, xor2_1, a21oi_1, o21ai_1 and sdfrbpq_1 | |
| tie cells | 300 tielo, 60 tiehi | |
| area | 15,241 um2, 2.25% of the cell area | at most 3% |
| farthest logic cell from a whole cluster | 193.4 um | at most 200 um |

`make physical` counts them and fails on a broken bound, and `make
physical-fault` shows it failing without the cluster whose loss leaves logic
farthest away. `make spares-eco` holds every spare's master, place, orientation
and nets between the base and utr_eco: the hold and transition ECO touched none.
Besides their own cells, area and leakage, the spares cost the base nothing:
placed cells and cell area without them are 36,165 and 662,577 um2 (at most 36,485 and 668,094 um2,
1% above release 1.1), and the abstract's geometry and the pin orders equal
release 1.1's (`make abstract`).

### The register lock and the metal-only revision

In utr_meco a write to THRESHOLD or to PREAMBLE0 to PREAMBLE3 is refused with
csr_err from the cycle after a grant is dispatched until the slots are empty and
STATUS.busy has fallen, so every estimate sees one value of each
(*utr interface*, section Preamble and threshold), and the ID version reads
0x02. utr and utr_eco keep the release RTL. The change is `eco/functional.patch`,
applied by make to a copy of the RTL and testbench. The patched testbench adds
`config_lock` to the registers run, which fails on the release RTL and passes on
the patched one. `make lockstep` runs the patched RTL against the release RTL
on the twelve runs and four runs of random register traffic. Every port
difference is a refused write (1,948 of them), an ID version read, or follows
from a refused write, and none is unexplained.

`eco/meco.tcl` builds the lock from 14 spares of clusters c19 and c24 on the
routed utr_eco layout and routes only the 34 nets whose pins changed, on Metal1
to Metal3, with every other net held. Against utr_eco, no cell moved or changed
its master, and no shape changed on Via3, Metal4, Via4, Metal5, TopVia1 or
TopMetal1. A metal spin of utr_meco remakes the masks of **Metal1, Via1, Metal2,
Via2 and Metal3** (`make masks-meco`). [runs/meco.rst](runs/meco.rst) gives the
patch, the spares, the routing and the figures. Spares used and left:

| master | used | left |
|---|---|---|
| a21oi_1 | 1 | 59 |
| and2_1 | 1 | 119 |
| buf_2 | 1 | 59 |
| inv_1 | 1 | 119 |
| mux2_1 | 1 | 59 |
| nand2_1 | 2 | 118 |
| nor2_1 | 3 | 117 |
| o21ai_1 | 1 | 59 |
| or2_1 | 2 | 118 |
| xor2_1 | 1 | 59 |
| tiehi | 1 | 59 |
| antennanp, sdfrbpq_1 | 0 | 120, 60 |

### Against release 1.1

Release 1.1's figures are from its release run on commit 4c95a90, release
1.2's from the release run named above. Cells and area count the spare clusters,
with the figures without them in parentheses.

| figure | utr 1.1 | utr 1.2 | utr_eco 1.1 | utr_eco 1.2 | utr_meco 1.2 |
|---|---|---|---|---|---|
| power at the workload, typical | 10.67 mW | 10.41 mW | 10.68 mW | 10.46 mW | 10.46 mW |
| of which clock network | 4.32 mW | 4.09 mW | 4.33 mW | 4.10 mW | 4.10 mW |
| of which registers | 4.41 mW | 4.42 mW | 4.41 mW | 4.42 mW | 4.42 mW |
| of which logic | 1.43 mW | 1.41 mW | 1.43 mW | 1.44 mW | 1.44 mW |
| of which SRAMs | 0.50 mW | 0.50 mW | 0.50 mW | 0.50 mW | 0.50 mW |
| hold buffers | 1,035 | 907 | 1,088 | 1,231 | 1,231 |
| cell area | 661,479 um2 | 677,818 um2 (662,577) | 662,084 um2 | 680,538 um2 (665,297) | 680,538 um2 (665,297) |
| placed cells | 36,124 | 37,605 (36,165) | 36,191 | 37,949 (36,509) | 37,949 (36,509) |
| core_clk skew, slow (`make clock-report`) | 0.139 ns | 0.129 ns | 0.142 ns | 0.127 ns | 0.127 ns |
| core_clk mean insertion, slow | 1.630 ns | 1.563 ns | 1.630 ns | 1.564 ns | 1.564 ns |
| clock skew as sign-off reads it | 0.178 ns | 0.196 ns | 0.177 ns | 0.207 ns | 0.207 ns |
| setup, func, slow | +0.442 ns | +0.443 ns | +0.461 ns | +0.461 ns | +0.461 ns |
| setup and recovery, shift, slow | +1.876 ns | +2.252 ns | +1.861 ns | +2.237 ns | +2.237 ns |
| hold, fast (40 ps base, 60 ps ECOs) | +0.085 ns | +0.066 ns | +0.058 ns | +0.044 ns | +0.044 ns |
| hold, slow | +0.289 ns | +0.221 ns | +0.273 ns | +0.264 ns | +0.264 ns |

The base meets every cost bound of the spares: power at most 10.9 mW, hold
buffers at most 1,138, core_clk skew at most 0.15 ns and mean insertion at most
1.70 ns, and cells and area within 1% of release 1.1 besides the spares. The
routed hold repair of the base now keeps 0.05 ns in hand instead of 0.08 ns
(see Known weaknesses), which moved hold buffers from the base into the ECO.
utr_meco keeps utr_eco's clock trees, and its slacks are within 1 ps of
utr_eco's. Its new paths through the spares have at least +1.589 ns of setup
slack at the slow corner and +0.434 ns of hold slack at the fast corner (`make
meco-paths`).

### Base revision

The RTL was frozen at commit e79df2c and changed after that for the core reset
fault of release 1.0 (commit 0006e77) and for the clock gating of release 1.1.
The outline, computed from the frozen netlist for 52% utilization of the
L-shaped core, is 2,141.28 x 1,338.12 um with a notch of 856.32 x 601.02 um,
which gives a die of 2,865,290 um2 as a bounding box and 2,350,624 um2 as drawn.

| target | specification | measured |
|---|---|---|
| placed cells | about 32,000 (estimate), planned 36,165 of logic | 36,165 of logic and 1,440 spare, TAPS 6 |
| TAPS | 6 to 10 | 6, the smallest value |
| utilization of the L-shaped core | 52% at the floorplan | 51.8% for the frozen netlist, 55.2% routed with the spares |
| die area | at most 2,865,290 um2 | 2,865,290 um2 |
| core_clk setup, slow, 5% OCV, 225 ps | at least 0 | +0.443 ns |
| setup and recovery in shift, slow | at least 0 | +2.252 ns |
| hold, fast and slow, 40 ps | at least 0 | +0.066 ns fast, +0.221 ns slow |
| maximum transition | 1.2 ns, and each pin's Liberty limit | met, least slack +0.177 ns (an SRAM pin's 0.595 ns limit) |
| static IR drop per rail | 3% | 0.028% (VDD), 0.041% (VSS) |
| hold buffers | at most 6% of cell area, at most 1,138 | 1.58% (907 cells), own check |
| power at the workload, typical | at most 19.6 mW goal, 10.9 mW for the spares | 10.41 mW |
| core_clk skew and mean insertion, slow | at most 0.15 ns and 1.70 ns | 0.129 ns and 1.563 ns, own check |
| spares: area and reach | at most 3% and 200 um | 2.25% and 193.4 um, own check |
| throughput, cycles per 1000 outputs | at most 1000 | 1000 (`+test=workload`) |
| grant switch, idle cycles | at most 16 | 10 (`+test=workload`) |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% |
| mutants caught, all and control | at least 85% and 70% | 96.7% (29 of 30) and 100% (20 of 20) |
| DRC and LVS | no marker | none |

The requirements estimated about 32,000 placed cells. The design places 36,165
cells of logic because the library's fanout limit of 8 binds every net: the scan
enable tree, placement repair and the clock trees add about 7,100 buffers to the
27,869 cells that synthesis leaves after repair, and hold repair adds 907. The
plan's section Sizes and margins gives the breakdown. Neither the function nor
the fanout limit changed.

### ECO revision

A script on the routed base database (`eco/eco.tcl`, `make eco-gds`) repairs it
against 60 ps of hold uncertainty and a transition limit of 0.8 ns. Its own
sign-off configuration has the base layout as the start of its frozen table,
and its limits file repeats the locked base limits with those two changes,
because the sign-off command lets no included limits file override another.
The script ran unchanged on the release 1.2 base: it added 343 cells (324 hold
and 19 slew buffers), resized 138 and moved 11, and touched no spare.

| ECO target | specification | measured |
|---|---|---|
| maximum transition | 0.8 ns | met, least slack +0.107 ns (0.693 ns) |
| hold, fast, 60 ps | at least 0 | +0.044 ns |
| setup, slow, budgets unchanged | at least 0 | +0.461 ns |
| hold buffers | under 8% of cell area | 1.94% (1,231 cells), own check |
| instances moved | at most 3% of the base's 37,605 placed cells | 11 (at most 1,128) |
| spares | unchanged | all 1,440 with their master, place and nets, own check |
| power at the workload, typical | at most 19.6 mW | 10.46 mW |
| core_clk skew and mean insertion, slow | at most 0.15 ns and 2.830 ns | 0.127 ns and 1.564 ns, own check |
| frozen RTL, clock tree, pins, outline, TopMetal1 | unchanged | unchanged (sign-off) |
| frozen Metal1 rails, Metal5 straps and vias | unchanged | unchanged (own grid check) |
| equivalence with the base RTL | proved | proved, in sign-off and `make equiv-eco` |

### Metal-only revision

utr_meco starts from the routed utr_eco layout (`make meco-gds`). Its sign-off
configuration, `signoff/utr_meco.toml`, includes utr_eco's limits, takes the
patched RTL and its own synthesis (`make meco-synth`) as its design, and holds
base layers, clock tree, ports, pins, pin order, outline and the six masks from
Via3 up against utr_eco, with no exception. Its equivalence checks prove the
final netlist against the patched RTL and against the patched netlist.

| target | specification | measured |
|---|---|---|
| base layers | unchanged | unchanged (sign-off), every cell with its master and place |
| Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 | unchanged | unchanged (sign-off and `make masks-meco`) |
| nets rerouted | at most the 34 whose pins changed | 34 |
| every limit of utr_eco | met | met, hold +0.044 ns at 60 ps, transition least slack +0.107 ns |
| power at the workload, typical | at most 19.6 mW | 10.46 mW |
| core_clk skew, slow | at most 0.15 ns | 0.127 ns, own check |
| new paths through spares | at least 0 | setup +1.589 ns slow, hold +0.434 ns fast |
| equivalence with the patched RTL | proved | proved (sign-off) |
| grid, scan and physical checks | pass | pass |


## Release 1.1

Release 1.1 of the base and ECO revisions is commit 4c95a90. It recovered
power on both revisions, from 21.80 to 10.67 mW at the workload, through clock
gating, a shallower clock tree and retuned routed trees
([runs/power.rst](runs/power.rst)). A clean checkout of that commit ran `make
signoff` with both revisions at `SIGNOFF PASS` under `--release`
([runs/release.rst](runs/release.rst)). To build it again, check it out beside
this one, give it its own empty build folder and run the same command:

    git worktree add ../utr-1.1 4c95a90
    cd ../utr-1.1
    mkdir -p /var/cache/utr-1.1 && ln -s /var/cache/utr-1.1 build
    make signoff

Its hand-off views are those in `handoff/` at that commit. During the work on
release 1.2, `make handoff` in a checkout of 4c95a90 rebuilt its base layout in
3 minutes 15 seconds, and the sign-off's lock and rebuilt checks passed on it:
its LEF, Liberty, SDC and pin order files came out equal to the committed ones.

## Release 1.0

Release 1.0 of both revisions is commit 215e81a. A clean checkout of that
commit ran `make signoff` with both revisions at `SIGNOFF PASS` under
`--release` ([runs/release.rst](runs/release.rst)). To build it again, check
it out beside this one, give it its own empty build folder and run the same
command:

    git worktree add ../utr-1.0 215e81a
    cd ../utr-1.0
    mkdir -p /var/cache/utr-1.0 && ln -s /var/cache/utr-1.0 build
    make signoff

Its hand-off views are those in `handoff/` at that commit. During the work on
release 1.1, `make handoff` in a checkout of 215e81a rebuilt the base layout,
and the sign-off's lock and rebuilt checks passed on it. Releases 1.1 and 1.2
keep release 1.0's outline, pins, pin orders, macros, grid and base function.

## Known weaknesses

- A COEF or TABLE write that the core took just before a core reset can still
  land in its SRAM while the register port answers it with `csr_err`.
- utr and utr_eco read PREAMBLE and THRESHOLD live, so a write while grants are
  in flight changes the estimate under way. utr_meco refuses such writes.
- The testbench sees the two boundary cycles of the register lock only through
  the ports, by sweeping a write across a dispatch and across the last beat, so
  a lock that is one cycle early or late would also pass it. The lockstep
  comparison holds every refused write to the patched RTL's own window, but it
  compares neither the RTL's window with the specification's cycle for cycle
  nor the beats, statuses and table updates of bursts whose estimate ran while
  a register differed.
- The late, ready, overrun and silent-channel decisions come up to 4 cycles
  after their condition first holds, because one checker serves the four
  channels in turn.
- The lag budget for the estimator and the resampler on one buffer
  (*utr plan*, section Lag budget) covers sharing on the burst's own estimate.
  With all four estimates sharing their buffers in the worst alignment it was
  only bounded, at 247 samples against the limit of 248, and no test reaches
  that case.
- The overrun part of `+test=lag` sits one or two samples past the limit, so a
  change of a few cycles in the read port's timing would change its outcome,
  and its first part is a constructed arrangement that reaches 30 of the
  budget's 75 shared cycles.
- The count wrap run reaches the wrap after a pre-roll in which the channels
  deliver a sample on every sample_clk edge before TIME is written, which the
  specification allows, instead of 6.4 ms at the nominal rate.
- One mutant of the sign-off's default draw survives (29 of 30 and 20 of 20
  caught): a stuck enable of the timing table SRAM that only repeats idle
  accesses, which [tb/README.rst](tb/README.rst) explains. On the release 1.0
  RTL, the seed 2 draw left two mutants that no port shows; the reasoning there
  that neither can reach a port is an argument and not a proof.
- The clock report reads each revision's own database, which gives a core_clk
  skew of 0.129 ns on the base. The sign-off reads the routed DEF, and its
  clock check reads 0.196 ns for the same trees, because the extraction of a
  database read back from the DEF adds about 20 ohms at each pin. The skew
  target is met on the report's figure only.
- Hold buffers moved from the base to the ECO: the base's routed hold repair
  now keeps 0.05 ns in hand, not 0.08 ns, so the base has 907 hold buffers
  (1,035 in release 1.1) and utr_eco adds 324 for its 60 ps uncertainty (53 in
  release 1.1), 1,231 in all against 1,088.
- Spare clusters cover every row position, so some stand where no logic was
  placed (the top right and the rows between the buffer SRAMs). The held wires
  of a cluster's tie nets can shut in a spare's output: in c24 the router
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
  have run. Your own simulation of the partition should assert the resets after
  time 0.
- The testbench does not cover scan_en or TAPS other than 6 (see
  [tb/README.rst](tb/README.rst)). TAPS 9 and 10 are compared with the model in
  the TAPS test only. The spare cells are not simulated.
- Not run: the kit's stricter antenna deck on the GDS and the density rules
  (the partition has no metal fill). The shift mode was not searched for
  crossings, and the reset crossing from core_rst_n is listed with a reason,
  not verified. In the sign-off's comparison with the RTL, 213 of 19,542 compare
  points rest on random cycles for utr and utr_eco, and 276 for utr_meco.

## Running it

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the function checks of the base (lock, design,
bench, coverage, mutants) and of the metal-only revision on its patched copy
(lock, design, bench), the reference model's self-checks, the TAPS test against
the model, synthesis and the flow through global placement, the equivalence
check of that netlist against the RTL (`make equiv`), the sign-off command's
early check on the placed design, the floorplan and scan check, and the
project's own checks that need no routed layout (reset check on the RTL and
the synthesized netlist, scan shift, hold buffers and utilization of the
placed design). Each step is timed, and the run ends with a line such as
`13 passed, 0 failed`. From a clean clone of commit 4ff8bd0, `.ci/run` with an
empty HOME passed in 6 minutes 26 seconds.

`make signoff` rebuilds every result from a clean checkout: the three
revisions to GDS, their hand-off views, the whole sign-off of each at the
release bars, side by side on six, four and four threads, the project's own
checks on all three layouts and the ECO's equivalence proof. It runs outside CI
and took 23 minutes 27 seconds for release 1.2. The DRC deck alone has taken from 9 to
80 minutes a run on the same layout, as the machine's other load changed, so
allow up to two hours.

Other targets: `make synth`, `make place` (detailed placement, the default),
`make place-report` (timing, counts and the picture), `make check-layout`,
`make gds`, `make route-report`, `make handoff` (base views, pin orders and
abstract in `build/handoff`), `make eco-gds`, `make handoff-eco`, `make
meco-src` (the patched copy in build/meco/src), `make meco-synth`, `make
meco-gds`, `make handoff-meco`, `make views` (copies the kept views to
`handoff/`), `make clock-report`, `make eco-trace`, `make checks`, `make
checks-eco` and `make checks-meco`, `make clock-tree` (tree cells by level and
registers by gate), `make power-report` (power by unit and clock gate from the
whole sign-off runs), `make floorplan-picture`, `make lockstep` and `make
lockstep-releases` (the lockstep comparisons), and the fault targets of the
own checks (`make physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`,
`masks-fault`, `extract-fault`, `lockstep-fault`), each of which passes only
if its check fails on a bad input, and `make abstract-fault`, which fails as it
should on a pin moved by 5 nm. Results go to `build/`, which you should
make a link to a folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout with its Python
module, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, Python 3, GNU make and
patch. The tools for synthesis, place and route, simulation and equivalence,
their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the release RTL, one module per file, top `utr` |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model and the generator of test cases |
| tests/ | test cases, the TAPS test, the lockstep comparison and the project's own checks |
| constraints/ | the SDC for the functional and scan shift modes |
| flow/ | floorplan, power grid, scan, spare cells, placement and check scripts |
| eco/ | the hold and transition ECO, the functional patch and the metal-only ECO |
| handoff/ | hand-off views kept for the top: LEF, Liberty, SDC, pin orders |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| doc/ | specification, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

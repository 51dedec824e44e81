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
density of the logic cells in grey, and the signal pins enlarged on the edges
(sample ports red, demodulator ports green, grant ports orange, register port
light blue, scan and test purple, clocks and resets black). The routed layout
is in [runs/utr_routed.png](runs/utr_routed.png).

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Release 1.1

Release 1.1 recovers power on both revisions: at the workload each now draws
half of what release 1.0 drew, on the same testbench and activity. Release 1.1
of both revisions is commit 4c95a90. From a clean checkout of that commit with
an empty build folder, `make signoff` rebuilt both revisions to GDS with their
hand-off views in 19 minutes 26 seconds, and ran both whole sign-offs side by
side at the release bars:

| revision | command | verdict |
|---|---|---|
| utr (base, headend) | `signoff run signoff/utr.toml --release` | `SIGNOFF PASS`, 31 checks passed |
| utr_eco (outdoor stepping) | `signoff run signoff/utr_eco.toml --release` | `SIGNOFF PASS`, 32 checks passed |

In the same run the project's own checks passed on both layouts (reset check,
scan shift through all eight chains, placed cells, cell area and hold buffers
against release 1.0, core_clk skew and insertion, the abstract and pin orders
against release 1.0, and the ECO's supply grid against the base), and the
equivalence proof of the ECO netlist against the RTL held.
[runs/release.rst](runs/release.rst) describes the run, and
[signoff/pending](signoff/pending) holds no row. Later commits change only
documents.

Three changes, each traced to its cause in [runs/power.rst](runs/power.rst):

- Registers that load only under an enable now sit behind clock gates (50 new
  gates, 143 in all), and the grant payload is ANDed with the push before the
  queue entries, so the grant ports' toggling no longer reaches 656 registers.
  The function is unchanged at every port.
- The clock trees are built from cells of drive 4 to 16 at a skew bound of
  0.1 ns, with each clock gate moved to its registers first. The core_clk tree
  went from 32 levels to 15.
- The router's hook evens out the routed trees on extracted wires before the
  last hold repair.

Both sign-off configurations hold `power_mw` to at most 19.6 mW and the
workload run to its release 1.0 length of 462,243.864 ns. The project's own
checks hold each revision's placed cells, cell area and hold buffers to its
release 1.0 figures, the core_clk skew to 0.15 ns and its mean insertion to the
release 1.0 figure, and the abstract's geometry and the pin orders to release
1.0's.

| figure | utr 1.0 | utr 1.1 | utr_eco 1.0 | utr_eco 1.1 |
|---|---|---|---|---|
| power at the workload, typical | 21.80 mW | 10.67 mW | 21.82 mW | 10.68 mW |
| of which clock network | 7.35 mW | 4.32 mW | 7.35 mW | 4.33 mW |
| of which registers | 11.33 mW | 4.41 mW | 11.32 mW | 4.41 mW |
| of which logic | 2.28 mW | 1.43 mW | 2.30 mW | 1.43 mW |
| of which SRAMs | 0.85 mW | 0.50 mW | 0.85 mW | 0.50 mW |
| clock tree cells, all clocks | 2,042 | 1,382 | 2,042 | 1,382 |
| core_clk skew, slow (`make clock-report`) | 0.334 ns | 0.139 ns | 0.359 ns | 0.142 ns |
| core_clk mean insertion, slow | 2.823 ns | 1.630 ns | 2.830 ns | 1.630 ns |
| clock skew as sign-off reads it | 0.353 ns | 0.178 ns | 0.363 ns | 0.177 ns |
| hold buffers | 2,151 | 1,035 | 2,263 | 1,088 |
| cell area | 686,348 um2 | 661,479 um2 | 687,502 um2 | 662,084 um2 |
| placed cells | 38,860 | 36,124 | 38,987 | 36,191 |
| setup, func, slow | +0.624 ns | +0.442 ns | +0.639 ns | +0.461 ns |
| hold, fast | +0.104 ns | +0.085 ns | +0.084 ns | +0.058 ns |
| hold, slow | +0.308 ns | +0.289 ns | +0.288 ns | +0.273 ns |

Setup and hold slack came down but stay inside the limits. The worst setup path
is the read of a coefficient SRAM into its pin register, and the new tree clocks
those SRAMs with their registers, where release 1.0's clocked them 0.06 ns
ahead. Hold at the fast corner ends just above the margins at which hold repair
stops, 0.08 ns in the base flow and 0.05 ns in the ECO. The figures of release
1.1 are from the release run on commit 4c95a90 and match
[runs/signoff.csv](runs/signoff.csv), which its record check compared them with.
The whole runs on the layouts of commit 8ed2a25 in
[runs/power.rst](runs/power.rst) built the same DEF files and gave the same
figures.

### Base revision

The RTL was frozen at commit e79df2c and changed after that for the core reset
fault of release 1.0 (commit 0006e77) and for the clock gating of release 1.1.
The outline, computed from the frozen netlist for 52% utilization of the
L-shaped core, is 2,141.28 x 1,338.12 um with a notch of 856.32 x 601.02 um,
which gives a die of 2,865,290 um2 as a bounding box and 2,350,624 um2 as drawn.

| target | specification | measured |
|---|---|---|
| placed cells | about 32,000 (estimate), planned 39,000 | 36,124 with the trees and repairs, TAPS 6 |
| TAPS | 6 to 10 | 6, the smallest value |
| utilization of the L-shaped core | 52% at the floorplan | 51.8% for the frozen netlist; 51.4% placed and 54.5% routed in release 1.1 |
| die area | at most 2,865,290 um2 | 2,865,290 um2 |
| core_clk setup, slow, 5% OCV, 225 ps | at least 0 | +0.442 ns |
| setup and recovery in shift, slow | at least 0 | +1.876 ns |
| hold, fast and slow, 40 ps | at least 0 | +0.085 ns fast, +0.289 ns slow |
| maximum transition | 1.2 ns | 1.088 ns |
| static IR drop per rail | 3% | 0.029% (VDD), 0.053% (VSS) |
| hold buffers | at most 6% of cell area | 1.72% (1,035 cells), own check |
| power at the workload, typical | at most 19.6 mW (release 1.1 goal) | 10.67 mW |
| core_clk skew and mean insertion, slow | at most 0.15 ns and 2.823 ns | 0.139 ns and 1.630 ns, own check |
| throughput, cycles per 1000 outputs | at most 1000 | 1000 (`+test=workload`) |
| grant switch, idle cycles | at most 16 | 10 (`+test=workload`) |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% |
| mutants caught, all and control | at least 85% and 70% | 93.3% (28 of 30) and 95% (19 of 20) |
| DRC and LVS | no marker | none |

The requirements estimated about 32,000 placed cells. The design places at
36,124 because the library's fanout limit of 8 binds every net: the scan enable
tree, placement repair and the clock trees add about 7,000 buffers to the 27,829
cells that synthesis leaves after repair, and hold repair adds 1,035. The plan's
section Sizes and margins gives the breakdown. Neither the function nor the
fanout limit changed.

### ECO revision

A script on the routed base database (`eco/eco.tcl`, `make eco-gds`) repairs it
against 60 ps of hold uncertainty and a transition limit of 0.8 ns. Its own
sign-off configuration has the base layout as the start of its frozen table,
and its limits file repeats the locked base limits with those two changes,
because the sign-off command lets no included limits file override another.
The script ran unchanged on the release 1.1 base: it added 67 cells (53 hold
and 14 slew buffers), resized 60 and moved 10, against 127, 104 and 7 on
release 1.0.

| ECO target | specification | measured |
|---|---|---|
| maximum transition | 0.8 ns | 0.705 ns (base layout: 1.088 ns) |
| hold, fast, 60 ps | at least 0 | +0.058 ns |
| setup, slow, budgets unchanged | at least 0 | +0.461 ns |
| hold buffers | under 8% of cell area | 1.78% (1,088 cells), own check |
| instances moved | at most 3% of the base's placed cells | 10 of 36,124 (at most 1,083) |
| power at the workload, typical | at most 19.6 mW (release 1.1 goal) | 10.68 mW |
| core_clk skew and mean insertion, slow | at most 0.15 ns and 2.830 ns | 0.142 ns and 1.630 ns, own check |
| frozen RTL, clock tree, pins, outline, TopMetal1 | unchanged | unchanged (sign-off) |
| frozen Metal1 rails, Metal5 straps and vias | unchanged | unchanged (own grid check) |
| equivalence with the base RTL | proved | proved, in sign-off and `make equiv-eco` |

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
and the sign-off's lock and rebuilt checks passed on it: its LEF, Liberty, SDC
and pin order files came out equal to the committed ones. Release 1.1 keeps
release 1.0's outline, pins, pin orders, macros, grid and function.

## Known weaknesses

- A COEF or TABLE write that the core took just before a core reset can still
  land in its SRAM while the register port answers it with `csr_err`.
- PREAMBLE and THRESHOLD are read live by the estimator, so a write while
  grants are in flight changes the estimate under way.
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
- Three mutants of the sign-off's default draw survive the locked testbench
  on the release 1.1 RTL (28 of 30 and 19 of 20 caught, above the bars of 85%
  and 70%): a Gray count compare that opens the count gate one sample late at
  one count value, a stuck enable of the timing table SRAM that only repeats
  idle accesses, and a stuck drift step on channel 2, which the drift run does
  not exercise. The testbench is locked at release 1.0, so no run was added;
  [tb/README.rst](tb/README.rst) explains each.
- On the release 1.0 RTL, the seed 2 draw left two mutants that no port shows:
  a stuck-at-0 on bit 14 of the NCO's remaining-output count where it feeds the
  hold of a burst's last beat, and a stuck read-done flag in the coefficient
  unit's second macro. The reasoning in [tb/README.rst](tb/README.rst) that
  neither can reach a port is an argument and not a proof.
- The clock skew target is met with little margin (0.139 and 0.142 ns against
  0.15 ns), and only after the routed trees are retuned. The measure is the
  spread of all 5,442 core_clk registers' arrivals, so one late leaf can take
  it over.
- The power figure leaves out glitch power, and no power recovery stage after
  routing was written, since the RTL and tree changes met the goal.
- Registers on the new gated clocks see no clock edge during reset. In a
  two-state simulator they take their asynchronous reset only from a falling
  edge of their domain's internal reset, which does not come if the reset
  synchronizer starts at 0. The TAPS test therefore lets its resets fall after
  the clocks have run; the sign-off testbench passes as it stands, and
  four-state and gate-level simulation reset these registers. Your own
  simulation of the partition should assert the resets after time 0.
- The testbench does not cover scan_en or TAPS other than 6 (see
  [tb/README.rst](tb/README.rst)). TAPS 9 and 10 are compared with the model in
  the TAPS test only.
- Not run: the kit's stricter antenna deck on the GDS and the density rules
  (the partition has no metal fill). The shift mode was not searched for
  crossings, and the reset crossing from core_rst_n is listed with a reason,
  not verified. In the sign-off's comparison with the RTL, 275 of 19,542
  compare points rest on random cycles (212 in release 1.0), among them the
  decoded channel counts that the new count gate loads.

## Running it

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-checks, the TAPS test against
the model, synthesis and the flow through global placement, the equivalence
check of that netlist against the RTL (`make equiv`), the sign-off command's
early check on the placed design, the floorplan and scan check, and the
project's own checks that need no routed layout (reset check on the RTL and
the synthesized netlist, scan shift, hold buffers and utilization of the
placed design). Each step is timed, and the run ends with a line such as
`12 passed, 0 failed`. From a clean clone of commit 4c95a90, `.ci/run` with an
empty HOME passed in 7 minutes 24 seconds.

`make signoff` rebuilds every result from a clean checkout: both revisions to
GDS, their hand-off views, the whole sign-off of each at the release bars, the
project's own checks on both layouts and the ECO's equivalence proof. It runs
outside CI and took 19 minutes 26 seconds for release 1.1, with the two
sign-offs side by side on eight and six threads. The DRC deck alone took from
9 to 80 minutes a run on the same layout, as the machine's other load changed,
so allow up to two hours.

Other targets: `make synth`, `make place` (detailed placement, the default),
`make place-report` (timing, counts and the picture), `make check-layout`,
`make gds`, `make route-report`, `make handoff` (base views, pin orders and
abstract in `build/handoff`), `make eco-gds`, `make handoff-eco`, `make views`
(copies the kept views to `handoff/`), `make clock-report`, `make eco-trace`,
`make checks` and `make checks-eco` (which include `make clocks`, `make
clocks-eco` and `make abstract`), `make clock-tree` (tree cells by level and
registers by gate), `make power-report` (power by unit and clock gate from the
whole sign-off runs) and `make floorplan-picture`. Results go to `build/`,
which you should make a link to a folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 PDK in
`$PDK_ROOT`, Verilator, Python 3 and GNU make. The tools for synthesis, place
and route, simulation and equivalence, their versions and which step each one
runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, top `utr` |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model and the generator of test cases |
| tests/ | test cases, the TAPS test and the project's own checks |
| constraints/ | the SDC for the functional and scan shift modes |
| flow/ | floorplan, power grid, scan, placement and check scripts |
| eco/ | the ECO script and its hold path report |
| handoff/ | hand-off views kept for the top: LEF, Liberty, SDC, pin orders |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

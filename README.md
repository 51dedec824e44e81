# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition. Five revisions are handed off: utr for the headend, utr_eco
and utr_meco for the outdoor Remote PHY node on the same die, utr_node, the
outdoor node derivative on four fifths of the die, and utr_b, an all-layer
stepping of the base that drops in where utr stands and is signed off at the
outdoor bars, so that one part serves both the headend and the outdoor node.

A new design takes utr_b, or utr_node where the die must be the smaller one.
utr_b has utr_meco's register lock and answers every register access by what
the core did, also around a core reset (*utr interface*, section Answers around
a core reset). utr, utr_eco, utr_meco and utr_node stay as released.

![utr floorplan](runs/utr_floorplan.png)

The picture shows the routed base layout without its wires
([runs/utr_routed.png](runs/utr_routed.png) shows them).
[runs/utr_node_floorplan.png](runs/utr_node_floorplan.png) and
[runs/utr_node_routed.png](runs/utr_node_routed.png) show utr_node, and
[runs/utr_b_floorplan.png](runs/utr_b_floorplan.png) and
[runs/utr_b_routed.png](runs/utr_b_routed.png) show utr_b. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Revisions and results

Release 1.7 is commit 775b44b and takes utr_b's power at the workload from
10.553 to 9.406 mW, under its new goal of 9.5 mW. utr_b's RTL gates 245 more
core_clk registers behind 23 clock gates and stops the timing table macro's
mode pins on idle edges, and its layout fences the channel count synchronizers
and moves a clock tree cell across a macro only where its net needs it
([runs/b.rst](runs/b.rst), section Power recovery, release 1.7). In a clean
clone, `make signoff` rebuilt the five revisions with their views and gave
`SIGNOFF PASS` under `--release` for all five: utr (31 checks), utr_eco (32),
utr_meco (32), utr_node (31) and utr_b (31), which meets 9.5 mW. The final DEFs of the four released revisions equal their releases'
checksums. utr_b gives back cells: 38,450 placed cells and 686,886 um2 of cell
area against release 1.6's 37,858 and 683,192 um2, which stands open below.
[runs/release.rst](runs/release.rst), section Release 1.7, gives the run. Later
commits change documents only.

Release 1.6 is commit 6a0256e and closed utr_b at 10.553 mW. To build it, see
section Building an older release.

The project's own checks passed on all five layouts apart from the listed
misses: the clock checks of utr, utr_eco and utr_meco on the 0.15 ns skew bound.

The figures of utr, utr_eco and utr_meco come from release 1.2 (commit
4ff8bd0), whose layouts releases 1.4 to 1.6 rebuild unchanged, apart from the
clock figures on the corrected extraction, which come from release 1.4's clean
run. Those of utr_node come from release 1.4's clean run of commit d8f8f9b, and
those of utr_b from release 1.7's clean run of commit 775b44b.

| item | target | utr | utr_eco | utr_meco | utr_node | utr_b |
|---|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die | headend and outdoor node, drop-in for utr |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco | register lock and truthful answers, ID 0x03, 245 more registers gated |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own | own, all layers, on the base's outline and pins |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` | `signoff/utr_b.limits.toml` |
| run of the figures |  | release 1.2, commit 4ff8bd0 | release 1.2, commit 4ff8bd0 | release 1.2, commit 4ff8bd0 | release 1.4, commit d8f8f9b | release 1.7, commit 775b44b |
| sign-off, release 1.7 run | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 31 checks |
| views changed since release 1.3 | | Liberty, SPEF, clock reports | Liberty, SPEF, clock reports | Liberty, SPEF, clock reports | all: new clock tree | all: new, and again in releases 1.6 and 1.7 |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,282,508 um2, 1,910.88 x 1,194.48 um | 2,865,290 um2, the base's |
| placed cells, logic in parentheses | about 32,000 estimated, utr_b at most 37,858 | 37,605 (36,165) | 37,949 (36,509) | 37,949 (36,509) | 38,479 (37,159) | **38,450 (37,034), over** |
| setup, func, slow, 5% OCV | at least 0 | +0.443 ns | +0.461 ns | +0.461 ns | +0.595 ns | +0.687 ns |
| setup and recovery, shift, slow | at least 0 | +2.252 ns | +2.237 ns | +2.237 ns | +1.800 ns | +2.290 ns |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.066 and +0.221 ns | +0.044 and +0.264 ns | +0.044 and +0.264 ns | +0.074 and +0.210 ns | +0.049 and +0.220 ns |
| maximum transition, least slack | 1.2 ns on utr, 0.8 ns on the others | +0.177 ns | +0.107 ns | +0.107 ns | +0.111 ns | +0.082 ns (0.718 ns on the hand-off SPEF) |
| static IR drop, VDD and VSS | at most 3% | 0.028% and 0.041% | 0.028% and 0.041% | 0.028% and 0.041% | 0.036% and 0.029% | 0.055% and 0.047% |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr and utr_node, 9.5 mW on utr_b | 10.41 mW | 10.46 mW | 10.46 mW | 10.59 mW | 9.406 mW (10.55 mW in release 1.6) |
| workload run: traffic grants, traffic beats, length | the plan's, 72, 2,912 and 462,243.864 ns on every revision | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns |
| hold buffers | utr at most 1,138 and 6% of area, utr_b 6%, the others under 8% | 907 (1.58%) | 1,231 (1.94%) | 1,231 | 1,179 (2.09%) | 870 (1.71%) |
| core_clk skew, slow, on the LEF's cut resistance (`make clock-report`) | at most 0.15 ns | **0.196 ns, missed** (0.129 ns in release 1.3 on the flow's database) | **0.206 ns, missed** (0.127 ns) | **0.206 ns, missed** (0.127 ns) | 0.137 ns (0.205 ns in release 1.3) | 0.143 ns (0.146 and 0.146 ns on two perturbed layouts with this tree, **0.172 ns on one with another tree**) |
| core_clk skew as the sign-off reads the DEF | | 0.196 ns | 0.207 ns | 0.207 ns | 0.138 ns | 0.143 ns (0.145, 0.146 and **0.172 ns** on the perturbed layouts) |
| core_clk mean insertion, slow, on the LEF's cut resistance | at most 1.70 ns on utr, utr_node and utr_b, 2.830 ns on utr_eco | 1.617 ns (1.563 ns) | 1.618 ns (1.564 ns) | 1.618 ns (1.564 ns) | 1.428 ns (1.345 ns) | 1.528 ns |
| clock nets over twice their span round a macro, detailed routes (`make node-clock-spans`, `make b-clock-spans`) | none on utr_node and utr_b | 8 | | | none (8 in release 1.3) | none, on the global routes too (**one** on the global routes of the layout with another tree) |
| spare cells | at most 3% of area, 200 um reach, utr_b only among logic | 2.25%, 193.4 um | 1,440 unchanged | 15 used | 55 clusters, 2.03%, 192.7 um | 59 clusters, 2.18%, 194.5 um, all among logic |
| instances moved | at most 3% of the base's cells |  | 11 (at most 1,128) | 0 |  |  |
| nets rerouted | only those whose pins changed |  |  | 34 (at most 34) |  |  |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% | 99.78% and 99.27% |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 95% |
| L-shaped core, utilization at the floorplan and routed | | | | | 1,805,375 um2, 64.9% and 70.2% | 2,275,541 um2, 55.6% routed |
| cell area, with spares | utr_b at most 683,192 um2 | | | | 687,290 um2 | **686,886 um2, over** |
| wire length | | | | | 2,292,200 um | 2,484,003 um |
| DRC and LVS | no marker | none | none | none | none | none |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories. The 0.15 ns skew bound of utr, utr_eco and utr_meco is the
project's own (release 1.1), not a sign-off limit, so their sign-off verdicts
do not depend on it.

## What is open

[runs/release.rst](runs/release.rst), sections Release 1.7 to Release 1.2,
gives each item in full. [tb/pending](tb/pending), the one list of open items,
holds five rows, all of the project's own: the clock checks of utr, utr_eco
and utr_meco, and two of utr_b.

- utr_b gives back cells for its power: 38,450 placed cells and 686,886 um2 of
  cell area against release 1.6's 37,858 and 683,192 um2. The 23 new gates
  with their enables add 212 cells at synthesis, the repairs, the scan enable
  tree and the clock tree add 249 more, and the spare placement drew 59
  clusters where it drew 53. Cutting that many cells would take back gates
  and so power, whose goal holds with 0.09 mW to spare.
- utr_b's core_clk skew holds on the released layout (0.143 ns) and on the two
  perturbed layouts that share its tree (0.145 and 0.146 ns, 4 to 5 ps to
  spare), but a layout whose placement density was raised by 0.01, so that the
  builder built another tree, read 0.172 ns, and one of its clock leaf nets runs
  round C0 at 2.06 times its span on the global route. Routing moves branches
  by up to 82 ps against the tree step's estimate, most on the FIR gates in the
  free column whose registers lie up to 1,000 um east ([runs/b.rst](runs/b.rst),
  section Clock skew of release 1.7). A change before the tree can therefore
  break the bound.
- utr_b's power, 9.406 mW, is the sign-off's reading, which weighs each of an
  SRAM's conditional energies by its pins' duty cycles taken as independent. It
  counts the macros' access energy at a small fraction on both releases, and
  release 1.7's fall at the timing table (0.166 mW) is about 0.1 mW more than
  the table's idle pins cost by its Liberty tables.
- The rule that each new gate of utr_b opens on every edge on which its
  registers would change is held by assertions in utr_b's RTL, which the
  lockstep comparison and the four-state check run. The sign-off's testbench,
  coverage and mutant runs are built without assertions, and no formal proof
  of the rule was made. One new mutant survives on utr_b's RTL,
  `u_csr.origin_valid` never reset, which a STATUS read after a core reset
  alone would show and no run makes.
- utr_b's clock network did not fall (4.15 mW): the free-running tree lost the
  gated registers' leaves and gained the 23 gates. Three attempts at the tree
  above the gates and a power recovery stage after routing gave more power or
  too little for their cost, and were not kept (runs/b.rst, section Changes of
  release 1.7).
- The workload run is held to its plan only as the first test of a run at
  seed 1 and the signed-off period. At another seed or period it runs without
  the plan's anchors and drift check, and says so.
- utr, utr_eco and utr_meco miss the project's core_clk skew bound of 0.15 ns
  on the extraction with the technology LEF's cut resistance: 0.196, 0.206 and
  0.206 ns at the slow corner. The bound was judged on the flow's database,
  whose cuts carry a tenth of that resistance, from release 1.1 to 1.3. The
  layouts are released and are not changed for it, so `make clocks`,
  `make clocks-eco` and `make clocks-meco` fail, and with them `make signoff`
  exits non-zero. The sign-off passes them under `--release`, because its own clock
  checks hold no such bound. The flow's RC setting that leaves the tenth in
  the database stays for these revisions, since changing it would change their
  layouts. utr_b, the stepping of the base, takes the LEF's cut resistance in
  every stage and meets the bound.
- Releases 1.0 to 1.3 handed off Liberty views and SPEF of utr, utr_eco and
  utr_meco that were faster than the signed-off layouts. The integration notes
  (section Views) give each revision's largest arc change.
- utr_node meets its skew target by 12 ps (0.138 ns by the sign-off). Runs that differed only in how the
  clock loads were grouped read 0.134 to 0.308 ns, so a small change to its
  layout can break the bound ([runs/node.rst](runs/node.rst), section Clock
  tree).
- On utr, utr_eco, utr_meco and utr_node, two answers around a core reset break
  the rule that `csr_err` means nothing was written and its absence means the
  access was carried out. A COEF or TABLE write whose SRAM write lands just
  before the reset takes effect is answered with `csr_err`. An access whose
  acknowledge is in the port's synchronizer when the reset takes effect, a
  window of about two reg_clk cycles, is answered from the cleared answer: a
  refused access comes without `csr_err`, and a read returns 0 without it
  (*utr interface*, section Answers around a core reset). utr_b mends both,
  and the register answer sweep holds each revision to its own rule.
- The sweep moves accesses across the assertion of core_rst_n only. Accesses
  moved across its release are covered only by the core reset test's access in
  the first cycle after it.
- utr and utr_eco read PREAMBLE and THRESHOLD live, so a write while grants are
  in flight changes the estimate under way. utr_meco, utr_node and utr_b have
  the register lock.
- The lock's boundary cycles are checked only through the ports, so a lock one
  cycle off would pass. The lockstep comparison checks neither the window
  against the specification nor bursts estimated while a register differed.
- The late, ready, overrun and silent-channel decisions can come up to 4
  cycles late.
- The worst lag case is only bounded (247 samples against 248), and the
  overrun part of `+test=lag` sits just one or two samples past the limit.
- The count wrap run reaches the wrap after a pre-roll, not after 6.4 ms.
- One mutant survives, and two of the seed 2 draw on the release 1.0 RTL are
  argued, not proved, to reach no port.
- The base's hold repair keeps 0.05 ns, not 0.08 ns, so hold buffers moved
  into the ECO.
- On the base's layout, which utr, utr_eco and utr_meco share, held tie wires
  can shut in a spare's output, and some clusters stand where no logic is.
- Nets of utr_meco that lost a pin keep dead-end wires on Metal4 and above.
- Power leaves out glitch power. A power recovery stage after routing was tried
  on utr_b and not kept, so none exists.
- In a two-state simulator, assert the resets after time 0, or the registers
  on gated clocks are not reset.
- The testbench covers neither scan_en nor TAPS other than 6 (9 and 10 only in
  the TAPS test), and the spares are not simulated.
- The router's own extraction, which its repairs read, still differs from the
  sign-off's by up to 5% on nets that it prices quickly. utr_node's repair
  after routing now reads the slow corner's capacitance, and its slowest pin
  reads 0.689 ns by the sign-off against the 0.8 ns limit.
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The release deck of a design over 10,000 cells leaves out the
  kit's extra DRC rules, so `make signoff` does not run them on any revision.
  A whole sign-off of utr_b's release 1.7 layout with them (`extra_rules =
  true`, outside the release run) passed 27 of its checks, but it was
  stopped after 1 hour 54 minutes in the extra rules deck, which had not ended,
  to leave memory to the release run, so those rules have no verdict on utr_b's
  new layout. They last ran on release 1.5's layout. The reset crossing from core_rst_n is not verified. In the
  comparison with the RTL, 213 of 19,542 points rest on random cycles for utr
  and utr_eco, 276 for utr_meco, 266 for utr_node and 262 for utr_b.

## How to run it

The project needs the machine's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout with its Python
module, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, Python 3, GNU make and
patch. Results go to `build/`, which you should make a link to a folder outside
the checkout.

The test command, which CI runs, is:

    make ci

It runs the function sign-off with coverage and mutants on the release RTL, the
patched copy that utr_meco and utr_node share and utr_b's RTL side by side, the
model's self-checks, the TAPS test, the register answer sweep's fault target,
the workload drift check's fault target,
the four-state reset check of both RTLs, and utr_b's synthesis and flow through
global placement with the equivalence proof of its placed netlist, its early
sign-off and its floorplan, scan, four-state and physical checks. It ends with a
line such as `18 passed, 0 failed`. On a clean clone of commit 1c2adbe, whose
sources equal release 1.7's apart from runs/signoff.csv, which CI does not read,
it passed 18 of 18 steps in 20 minutes (1,173 s) with an empty HOME. The
placement flows of utr and utr_node and the node's clock span step moved from
CI to `make signoff` in release 1.5, since `make released` holds those layouts.

`make signoff` rebuilds the five revisions with their hand-off views and runs
the whole sign-off of each side by side, three threads each, the project's own
checks, the ECO's equivalence proof and the comparison of the four released
layouts with their releases' checksums (`make released`). utr, utr_eco,
utr_meco and utr_node run at the release bars (`--release`). utr_b runs at them
unless a sign-off item of its own stands in tb/pending, and none does now. The target exits non-zero (make reports 2) while the project's own
checks fail on the listed misses: the clock checks of utr, utr_eco and
utr_meco. `make signoff NODE_RELEASE=` runs utr_node without
`--release`. Release 1.7's run took 26 minutes for the flows and views and 58 for the
sign-offs, with the own checks after them, and the DRC deck alone has taken up
to 80 minutes, so allow two hours. Five sign-offs side by side use most of
the machine's 47 GB of memory, so run nothing large beside them: in a first
release run of 1.7 the kernel stopped one of them for want of memory. A revision is signed off only when `signoff` prints
`SIGNOFF PASS` for it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| node flow | `node-place`, `node-place-report`, `node-gds`, `node-route-report`, `handoff-node`, `node-clock-readback`, `node-floorplan-picture` |
| utr_b flow | `b-src`, `b-synth`, `b-place`, `b-place-report`, `b-gds`, `b-route-report`, `handoff-b`, `views-b`, `b-clock-readback`, `b-floorplan-picture` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with releases 1.2 and 1.4) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `checks-node`, `node-check-layout`, `node-pin-order`, `node-clock-spans`, `extract-utr`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases`, `lockstep-b`, `checks-b`, `b-check-layout`, `pins-b`, `spares-b`, `b-clock-spans`, `equiv-b`, `xprop-b-rtl`, `sweep`, `workload` |
| reports | `clock-report`, `clock-tree`, `power-report`, `power-report-b`, `clock-power`, `workload-plan`, `views-compare`, `node-slews`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `extract-utr-fault`, `lockstep-fault`, `lockstep-b-fault`, `released-fault`, `abstract-fault`, `node-pin-order-fault`, `physical-node-fault`, `node-clock-spans-fault`, `sweep-fault`, `pins-b-fault`, `spares-b-fault`, `physical-b-fault`, `b-clock-spans-fault`, `workload-fault` |

`make extract-utr` reads the sign-off's parasitics from the run of
`make signoff`, so run it after that.

## Building an older release

Check out the release commit beside this checkout, give it an empty build
folder of its own and run `make signoff` there. Its hand-off views are those in
`handoff/` at that commit. The sign-off's lock check compares each checkout
with the locked files as they are now. Since release 1.7 these hold the
testbench (`tb/utr_tb.sv`, `tb/utr_tb_pkg.sv`, `tb/utr_tb.f`) and the workload
plan (`tests/cases/workload_plan.txt`) as release 1.6 has them, besides the
limits files and the functional patch.

Each release was signed off with the testbench of its own commit and the limits
files that were locked then: releases 1.0 to 1.2 with those of utr and utr_eco,
1.3 and 1.4 with utr_node's too, and 1.5 and 1.6 with utr_b's too. Release 1.6
holds the locked testbench and plan, so it rebuilds to `SIGNOFF PASS` as its
record says. The testbench of releases 1.0 to 1.5 differs from the locked copy
and they hold no workload plan, so their lock check now fails, and such a run
gives no `SIGNOFF PASS`. Their other checks still run, and their records give
the verdicts with which they were released. For those runs, releases 1.4 and 1.3
also need `signoff/utr_b.limits.toml` copied in from this checkout, and releases
1.2 and older also `signoff/utr_node.limits.toml` and `tb/pending` (with their
`signoff/pending` removed, since the sign-off accepts one list). Release 1.3's
`make signoff` exits non-zero on utr_node's clock check, as its release record
says.

| release | commit | revisions |
|---|---|---|
| 1.7 | 775b44b | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b (new RTL and layout) |
| 1.6 | 6a0256e | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b (new layout) |
| 1.5 | 66f11b7 | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b |
| 1.4 | d8f8f9b | utr, utr_eco, utr_meco (layouts of 1.2, views re-extracted), utr_node (new clock tree) |
| 1.3 | adb2e5c | utr, utr_eco, utr_meco (layouts of 1.2), utr_node |
| 1.2 | 4ff8bd0 | utr, utr_eco, utr_meco |
| 1.1 | 4c95a90 | utr, utr_eco |
| 1.0 | 215e81a | utr, utr_eco |

For release 1.6, which needs no file copied in:

    git worktree add ../utr-1.6 6a0256e
    cd ../utr-1.6
    mkdir -p /var/cache/utr-1.6 && ln -s /var/cache/utr-1.6 build
    make signoff

For release 1.4:

    git worktree add ../utr-1.4 d8f8f9b
    cp signoff/utr_b.limits.toml ../utr-1.4/signoff/
    cd ../utr-1.4
    mkdir -p /var/cache/utr-1.4 && ln -s /var/cache/utr-1.4 build
    make signoff

## Tools

The tools for synthesis, place and route, simulation and equivalence, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

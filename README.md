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
a core reset). Release 1.8 mends the RTL that all five revisions share and lays
each of them out again, so every revision's views are new.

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

Release 1.8 is commit d9a6bea. It mends three defects of the RTL that every
revision carries and one constraint (*utr interface*, sections Burst timing,
Time base and origins and Resets): a burst whose samples would reach before its
channel's count restart ends late, a TIME write loads each origin one count
ahead, the register port keeps its held command through its own reset, and the
acknowledge and the core reset state reach the port within 3 ns, clock latency
included. All five revisions are laid out again: utr, utr_node and utr_b by
their flows, utr_eco by the ECO on the new base and utr_meco by the metal-only
change on the new utr_eco. The ECO and the metal-only change run in the build
as before, so no script was set aside. In a clean clone, `make signoff` rebuilt
the five revisions, whose final DEFs equal release 1.8's checksums, and gave
the verdicts below. utr_node's sign-off was run alone once its configuration
took the release deck (commit f523f86), and the others at commit a8690f7,
whose layouts and views equal release 1.8's:

| revision | sign-off | open items |
|---|---|---|
| utr | `SIGNOFF PASS`, 31 checks | |
| utr_eco | `SIGNOFF PASS`, 32 checks | |
| utr_meco | `SIGNOFF PASS`, 32 checks | |
| utr_node | `SIGNOFF OPEN`, 30 passed, goals open | power 10.911 mW against 10.9 mW |
| utr_b | `SIGNOFF OPEN`, 30 passed, goals open | power 9.698 mW against 9.5 mW, core_clk skew 0.179 ns against 0.15 ns |

utr_node and utr_b are therefore not signed off in release 1.8, and `make
signoff` judges them without `--release` while their rows stand in
[tb/pending](tb/pending). [runs/release.rst](runs/release.rst), section
Release 1.8, gives the run, the tests of the mends and what the first layouts
failed. Later commits change documents only.

Release 1.7 is commit 775b44b and signed off all five revisions on the RTL
before the mends, utr_b at 9.406 mW. To build it or an older release, see
section Building an older release.

The project's own checks passed on all five layouts apart from the listed
misses: the clock checks of utr, utr_eco, utr_meco and utr_b on the 0.15 ns
skew bound, and the four-state checks of the final netlists of utr, utr_eco,
utr_meco and utr_b, each of which has one scan output unknown after power-up.

Every figure below comes from release 1.8's clean run, or from the `--record`
runs and `make clock-report` on the same layouts (commit 0d03ae5).

| item | target | utr | utr_eco | utr_meco | utr_node | utr_b |
|---|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die | headend and outdoor node, drop-in for utr |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco | register lock and truthful answers, ID 0x03, 245 more registers gated |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own | own, all layers, on the base's outline and pins |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` | `signoff/utr_b.limits.toml` |
| run of the figures |  | release 1.8, commit d9a6bea | release 1.8 | release 1.8 | release 1.8 | release 1.8 |
| sign-off, release 1.8 run | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | **`SIGNOFF OPEN`, 30 passed, goals open** | **`SIGNOFF OPEN`, 30 passed, goals open** |
| views changed in release 1.8 | | all: new layout | all: new layout | all: new layout | all: new layout | all: new layout |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,282,508 um2, 1,910.88 x 1,194.48 um | 2,865,290 um2, the base's |
| placed cells, logic in parentheses | about 32,000 estimated, utr_b at most 37,858 | 37,820 (36,380) | 38,073 (36,633) | 38,073 (36,633) | 39,174 (37,854) | **38,677 (37,261), over** |
| setup, func, slow, 5% OCV | at least 0 | +0.518 ns | +0.499 ns | +0.499 ns | +0.582 ns | +0.345 ns |
| setup and recovery, shift, slow | at least 0 | +1.543 ns | +1.528 ns | +1.528 ns | +2.107 ns | +2.658 ns |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.026 and +0.214 ns | +0.004 and +0.165 ns | +0.004 and +0.165 ns | +0.091 and +0.257 ns | +0.049 and +0.240 ns |
| maximum transition, least slack | 1.2 ns on utr, 0.8 ns on the others | +0.032 ns | +0.095 ns | +0.009 ns | +0.066 ns | +0.166 ns |
| static IR drop, VDD and VSS | at most 3% | 0.028% and 0.034% | 0.028% and 0.034% | 0.028% and 0.034% | 0.031% and 0.098% | 0.028% and 0.042% |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr and utr_node, 9.5 mW on utr_b | 10.54 mW | 10.56 mW | 10.56 mW | **10.91 mW, over** | **9.70 mW, over** (9.41 mW in release 1.7) |
| workload run: traffic grants, traffic beats, length | the plan's, 72, 2,912 and 462,243.864 ns on every revision | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns | 72, 2,912, 462,243.864 ns |
| hold buffers | utr at most 1,138 and 6% of area, utr_b 6%, the others under 8% | 732 (1.39%) | 949 (1.65%) | 949 | 1,121 (1.99%) | 942 (1.74%) |
| core_clk skew, slow, on the LEF's cut resistance (`make clock-report`) | at most 0.15 ns | **0.290 ns, missed** | **0.292 ns, missed** | **0.292 ns, missed** | 0.149 ns (0.146 ns on the DEF read back) | **0.180 ns, missed** (0.173 and 0.193 ns on two other attempts) |
| core_clk skew as the sign-off reads the DEF | | 0.290 ns | 0.293 ns | 0.292 ns | 0.149 ns | 0.179 ns |
| core_clk mean insertion, slow, on the LEF's cut resistance | at most 1.70 ns on utr, utr_node and utr_b, 2.830 ns on utr_eco | 1.412 ns | 1.414 ns | 1.414 ns | 1.464 ns | 1.665 ns (1.775 ns with the tree's top free) |
| clock nets over twice their span round a macro, detailed routes (`make node-clock-spans`, `make b-clock-spans`) | none on utr_node and utr_b | | | | none | none, on the global routes too |
| spare cells | at most 3% of area, 200 um reach, utr_b only among logic | 2.24%, 193.5 um | 1,440 unchanged | 14 used | 55 clusters, 2.01%, 193.5 um | 59 clusters, 2.17%, 194.4 um, all among logic |
| instances moved | at most 3% of the base's cells |  | 9 (at most 1,128) | 0 |  |  |
| nets rerouted | only those whose pins changed |  |  | 33 (at most 34) |  |  |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 |
| coverage, lines and branches | at least 90% | 99.76% and 99.24% | 99.76% and 99.24% | 99.76% and 99.24% | 99.76% and 99.24% | 99.78% and 99.27% |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 95% |
| L-shaped core, utilization routed | | | | | 1,805,375 um2, 70.7% | 2,275,541 um2, 55.9% |
| cell area, with spares | utr_b at most 683,192 um2 | 679,466 um2 | 681,596 um2 | 681,596 um2 | 696,737 um2 | **691,871 um2, over** |
| wire length | | 2,526,273 um | 2,527,160 um | 2,529,753 um | 2,395,330 um | 2,519,482 um |
| DRC and LVS | no marker | none | none | none | none | none |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories. The 0.15 ns skew bound of utr, utr_eco and utr_meco is the
project's own (release 1.1), not a sign-off limit, so their sign-off verdicts
do not depend on it.

## What is open

[runs/release.rst](runs/release.rst), sections Release 1.8 to Release 1.2,
gives each item in full. [tb/pending](tb/pending), the one list of open items,
holds twelve rows. Three are sign-off items: utr_node's power and utr_b's power
and skew. Nine are the project's own: the clock checks and the four-state
checks of the final netlists of utr, utr_eco, utr_meco and utr_b, and utr_b's
cells.

- On the final netlists of utr, utr_eco and utr_meco, scan_out[0] is unknown
  after power-up, so the four-state check fails (`make xprop-final`, 820 of 1,105
  power-up checks). The stitch by location ends chain 0 on
  u_timing_table.read_data[45], which loads SRAM read data and is unknown until
  the first table read. utr_node's flow keeps such flops off the chain ends
  (`UTR_SCAN_END_KNOWN`), and the base's flow does not, which release 1.8 did
  not change. On utr_b, scan_out[2] is unknown after power-up (98 of 1,084
  checks), because chain 2 ends on u_csr.rdata_hold[1], which utr_b's answer
  rule keeps through a core reset and so has no reset. The functional outputs
  are known on all four, and utr_node's check passes.

- utr_node draws 10.911 mW at the workload against its goal of 10.9 mW, and
  utr_b 9.698 mW against 9.5 mW (10.593 and 9.406 mW on the last releases of
  their layouts). On utr_b the new clock tree takes 0.11 mW more, the logic
  0.11 mW more and the registers 0.03 mW more, 0.02 mW of it the four count
  restart marks on the free clock. The stale-sample comparison toggles on every
  check cycle, though it matters only while a count is below 256. Holding its
  operands at 0 saved 0.05 mW of logic on utr_b, but the layouts built on it
  had other trees, and utr_node's skew rose to 0.195 ns, so it was not kept. No
  other power attempt was made.
- utr_b's core_clk skew is 0.180 ns against 0.15 ns. The mends moved enough
  registers that the builder built another tree, already 0.145 ns skewed on the
  placement's estimate, and routing adds up to 0.11 ns to its latest groups.
  The tree as built read 0.173 ns with a mean insertion of 1.775 ns over its
  1.70 ns bound, the release holds the top three levels in the routed repair
  (0.180 ns, 1.665 ns), and evening out the tree before routing gave 0.193 ns
  ([runs/b.rst](runs/b.rst), section Clock tree of release 1.8). Release 1.7
  listed the same risk: a change before the tree can build one that misses.
- utr_b gives back cells for its power: 38,677 placed cells and 691,871 um2 of
  cell area against release 1.6's 37,858 and 683,192 um2. The 23 gates of
  release 1.7 with their enables add 212 cells at synthesis and the mends 112
  more.
- utr_b's power is the sign-off's reading, which weighs each of an SRAM's
  conditional energies by its pins' duty cycles taken as independent. It
  counts the macros' access energy at a small fraction, and release 1.7's fall
  at the timing table (0.166 mW) is about 0.1 mW more than the table's idle pins
  cost by its Liberty tables.
- The rule that each new gate of utr_b opens on every edge on which its
  registers would change is held by assertions in utr_b's RTL, which the
  lockstep comparison and the four-state check run. The sign-off's testbench,
  coverage and mutant runs are built without assertions, and no formal proof
  of the rule was made. One new mutant survives on utr_b's RTL,
  `u_csr.origin_valid` never reset, which a STATUS read after a core reset
  alone would show and no run makes.
- utr_b's clock network did not fall in release 1.7 (4.15 mW, 4.24 mW on
  release 1.8's tree): the free-running tree lost the
  gated registers' leaves and gained the 23 gates. Three attempts at the tree
  above the gates and a power recovery stage after routing gave more power or
  too little for their cost, and were not kept (runs/b.rst, section Changes of
  release 1.7).
- The workload run is held to its plan only as the first test of a run at
  seed 1 and the signed-off period. At another seed or period it runs without
  the plan's anchors and drift check, and says so.
- utr, utr_eco and utr_meco miss the project's core_clk skew bound of 0.15 ns
  on the extraction with the technology LEF's cut resistance: 0.290, 0.292 and
  0.292 ns at the slow corner (0.196, 0.206 and 0.206 ns on release 1.7's
  layouts). The base's tree is built and evened out on the flow's database,
  whose cuts carry a tenth of that resistance. Release 1.8 changed no flow
  setting that the mends and their layouts did not need, so it kept that one,
  and `make clocks`, `make clocks-eco` and `make clocks-meco` fail, and with them
  `make signoff` exits non-zero. The sign-off passes them under `--release`,
  because its own clock checks hold no such bound. utr_node and utr_b take the
  LEF's cut resistance in every stage.
- Releases 1.0 to 1.3 handed off Liberty views and SPEF of utr, utr_eco and
  utr_meco that were faster than the signed-off layouts. The integration notes
  (section Views) give each revision's largest arc change.
- utr_node meets its skew target by 1 ps (0.149 ns by the clock report, 0.149 ns
  by the sign-off), once its routed tree is evened out on the slow corner's
  capacitance (0.155 ns on the nominal rules). Runs that differed only in how
  the clock loads were grouped read 0.134 to 0.308 ns, so a small change to its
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
- The mend of the acknowledge's order is a constraint, which no testbench test
  can see. The sign-off's timing check holds it (0.251 ns of slack on utr_b's
  acknowledge at the slow corner). The port reset test places reg_rst_n against
  the core's synchronizer by the clock phases it computes, since the testbench
  does not look inside the block.
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The release deck of a design over 10,000 cells leaves out the
  kit's extra DRC rules, so `make signoff` does not run them on any revision,
  and they have not run on any layout of release 1.8. They last ran on release
  1.5's utr_b layout. The reset crossing from core_rst_n is not verified. In
  the comparison with the RTL, 254 of 5,803 registers' next states rest on random
  cycles for utr and utr_eco, 258 for utr_meco, 260 for utr_node and 261 for
  utr_b.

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
line such as `18 passed, 0 failed`. On a clean clone of commit ad8c878, whose
sources equal release 1.8's, it passed 18 of 18 steps in 15 minutes (925 s) with
an empty HOME, beside utr_node's sign-off. The
placement flows of utr and utr_node and the node's clock span step moved from
CI to `make signoff` in release 1.5, since `make released` holds those layouts.

`make signoff` rebuilds the five revisions with their hand-off views and runs
the whole sign-off of each side by side, three threads each, the project's own
checks, the ECO's equivalence proof and the comparison of the five layouts
with release 1.8's checksums (`make released`). utr, utr_eco and utr_meco run at
the release bars (`--release`). utr_node and utr_b run at them unless a
sign-off item of their own stands in tb/pending, and both have one now. The
target exits non-zero (make reports 2) while the project's own checks fail on
the listed misses: the clock checks and the four-state checks of the final
netlists of utr, utr_eco, utr_meco and utr_b.
Release 1.8's run took 27 minutes for the flows and views and 47 to 57
for the sign-offs, with the own checks after them, and the DRC deck alone has
taken up to 80 minutes, so allow two hours. Five sign-offs side by side use most of
the machine's 47 GB of memory, so run nothing large beside them: in a first
release run of 1.7 the kernel stopped one of them for want of memory. A revision is signed off only when `signoff` prints
`SIGNOFF PASS` for it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| node flow | `node-place`, `node-place-report`, `node-gds`, `node-route-report`, `handoff-node`, `node-clock-readback`, `node-floorplan-picture` |
| utr_b flow | `b-src`, `b-synth`, `b-place`, `b-place-report`, `b-gds`, `b-route-report`, `handoff-b`, `views-b`, `b-clock-readback`, `b-floorplan-picture` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with release 1.8) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `checks-node`, `node-check-layout`, `node-pin-order`, `node-clock-spans`, `extract-utr`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases`, `lockstep-b`, `checks-b`, `b-check-layout`, `pins-b`, `spares-b`, `b-clock-spans`, `equiv-b`, `xprop-b-rtl`, `sweep`, `workload` |
| reports | `clock-report`, `clock-tree`, `power-report`, `power-report-b`, `clock-power`, `workload-plan`, `views-compare`, `node-slews`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `extract-utr-fault`, `lockstep-fault`, `lockstep-b-fault`, `released-fault`, `abstract-fault`, `node-pin-order-fault`, `physical-node-fault`, `node-clock-spans-fault`, `sweep-fault`, `pins-b-fault`, `spares-b-fault`, `physical-b-fault`, `b-clock-spans-fault`, `workload-fault` |

`make extract-utr` reads the sign-off's parasitics from the run of
`make signoff`, so run it after that.

## Building an older release

Check out the release commit beside this checkout, give it an empty build
folder of its own and run `make signoff` there. Its hand-off views are those in
`handoff/` at that commit. The sign-off's lock check compares each checkout
with the locked files as they are now: the limits files of utr, utr_node and
utr_b and the workload plan (`tests/cases/workload_plan.txt`).

Each release was signed off with the testbench of its own commit and the limits
files that were locked then: releases 1.0 to 1.2 with those of utr and utr_eco,
1.3 and 1.4 with utr_node's too, and 1.5 to 1.8 with utr_b's too. Releases 1.6
and 1.7 hold the locked files, so they rebuild to the verdicts that their
records give. Releases 1.0 to 1.5 hold no workload plan, so their lock check
now fails, and such a run gives no `SIGNOFF PASS`. Their other checks still
run, and their records give the verdicts with which they were released. For
those runs, releases 1.4 and 1.3 also need `signoff/utr_b.limits.toml` copied
in from this checkout, and releases 1.2 and older also
`signoff/utr_node.limits.toml` and `tb/pending` (with their `signoff/pending`
removed, since the sign-off accepts one list). Release 1.3's `make signoff`
exits non-zero on utr_node's clock check, as its release record says.

| release | commit | revisions |
|---|---|---|
| 1.8 | d9a6bea | all five on the mended RTL, each laid out again |
| 1.7 | 775b44b | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b (new RTL and layout) |
| 1.6 | 6a0256e | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b (new layout) |
| 1.5 | 66f11b7 | utr, utr_eco, utr_meco (layouts of 1.2), utr_node (layout of 1.4), utr_b |
| 1.4 | d8f8f9b | utr, utr_eco, utr_meco (layouts of 1.2, views re-extracted), utr_node (new clock tree) |
| 1.3 | adb2e5c | utr, utr_eco, utr_meco (layouts of 1.2), utr_node |
| 1.2 | 4ff8bd0 | utr, utr_eco, utr_meco |
| 1.1 | 4c95a90 | utr, utr_eco |
| 1.0 | 215e81a | utr, utr_eco |

For release 1.7, which needs no file copied in:

    git worktree add ../utr-1.7 775b44b
    cd ../utr-1.7
    mkdir -p /var/cache/utr-1.7 && ln -s /var/cache/utr-1.7 build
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

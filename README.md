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
a core reset). Release 1.10 remaps utr_meco's metal-only change, so that all
five revisions are signed off; only utr_meco's layout and Liberty views are new
against release 1.9.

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

Release 1.10 is commit 363dc74; later commits change documents and the
testbench only (commit c39fe06 adds the release sweep, see What is open). It
changes one revision: utr_meco's metal-only change is mapped again onto the
spares of release 1.9's base, so that it meets the outdoor stepping's 0.8 ns
transition limit. The ID bits now change inside the read multiplexer, bit 8
through a tie-low net and bit 9 through one OR2, and the answer's spares stand
beside err_hold (runs/meco.rst, section Mapping onto spares). The RTL, the
base and utr_eco, utr_node and utr_b are those of release 1.9. The mapping of
release 1.9, which missed the limit, runs at commit 5dc712f; nothing was set
aside. In a clean clone of commit 363dc74, `make signoff` rebuilt the five
revisions, whose final DEFs equal release 1.10's checksums (utr_meco's is new,
the other four equal release 1.9's), and gave the verdicts below. In a clean
clone of commit c39fe06, with the release sweep in every revision's reset run,
`make signoff` gave the same verdicts and figures, and the same final DEFs
(runs/release.rst, section Testbench after the release):

| revision | sign-off | project's own checks | signed off |
|---|---|---|---|
| utr | `SIGNOFF PASS`, 31 checks | pass | yes |
| utr_eco | `SIGNOFF PASS`, 32 checks | pass | yes |
| utr_meco | `SIGNOFF PASS`, 32 checks | pass | yes |
| utr_node | `SIGNOFF PASS`, 31 checks | pass | yes |
| utr_b | `SIGNOFF PASS`, 31 checks | pass; one bound of its own listed | yes |

A revision counts as signed off when its sign-off prints `SIGNOFF PASS` and the
project's own checks of it pass, the four-state check of its final netlist
among them. All five sign-offs run with `--release`. utr_b's cell count stays
above release 1.6's bound, a bound of the project's own.
[runs/release.rst](runs/release.rst), section Release 1.10, gives the run and
the three mappings of utr_meco on this base; section Release 1.9 gives the
mend of the RTL that all five revisions carry and their new layouts.

Release 1.9 is commit 5dc712f and signed off utr, utr_eco, utr_node and utr_b;
its utr_meco missed the transition limit at 11 pins. Release 1.8 is commit
d9a6bea. To build it or an older release, see section Building an older
release.

Every figure below comes from release 1.10's clean run (commit 363dc74) and
`make clock-report` on the same layouts.

| item | target | utr | utr_eco | utr_meco | utr_node | utr_b |
|---|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die | headend and outdoor node, drop-in for utr |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco | register lock and truthful answers, ID 0x03, 245 more registers gated |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own | own, all layers, on the base's outline and pins |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` | `signoff/utr_b.limits.toml` |
| sign-off, release 1.10 run | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 31 checks |
| views changed in release 1.10 | | none | none | Liberty: new metal-only mapping | none | none |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,282,508 um2, 1,910.88 x 1,194.48 um | 2,865,290 um2, the base's |
| placed cells, logic in parentheses | about 32,000 estimated, utr_b at most 37,858 | 37,895 (36,455) | 38,229 (36,789) | 38,229 (36,789) | 38,087 (36,767) | **38,476 (37,084), over** |
| setup, func, slow, 5% OCV | at least 0 | +0.479 ns | +0.483 ns | +0.479 ns | +0.450 ns | +0.395 ns |
| setup and recovery, shift, slow | at least 0 | +2.355 ns | +2.360 ns | +2.360 ns | +1.889 ns | +2.432 ns |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.079 and +0.236 ns | +0.071 and +0.255 ns | +0.071 and +0.255 ns | +0.081 and +0.264 ns | +0.051 and +0.234 ns |
| maximum transition, least slack, slow | 1.2 ns on utr, 0.8 ns on the others | +0.149 ns | +0.093 ns | +0.041 ns | +0.131 ns | +0.084 ns |
| static IR drop, VDD and VSS | at most 3% | 0.034% and 0.040% | 0.034% and 0.039% | 0.034% and 0.039% | 0.026% and 0.043% | 0.042% and 0.064% |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr and utr_node, 9.5 mW on utr_b | 10.57 mW | 10.60 mW | 10.60 mW | 10.61 mW | 9.39 mW |
| workload run: traffic grants, traffic beats | the plan's, 72 and 2,912 on every revision | 72, 2,912 | 72, 2,912 | 72, 2,912 | 72, 2,912 | 72, 2,912 |
| hold buffers | utr at most 1,138 and 6% of area, utr_b 6%, the others under 8% | 968 (1.75%) | 1,200 (2.00%) | 1,200 | 1,093 (1.95%) | 787 (1.49%) |
| core_clk skew, slow, by `make clock-report` | at most 0.15 ns | 0.144 ns | 0.144 ns | 0.144 ns | 0.141 ns | 0.123 ns |
| core_clk skew as the sign-off reads the DEF | | 0.144 ns | 0.144 ns | 0.144 ns | 0.140 ns | 0.124 ns |
| core_clk mean insertion, slow | at most 1.70 ns on utr, utr_node and utr_b, 2.830 ns on utr_eco | 1.483 ns | 1.482 ns | 1.482 ns | 1.560 ns | 1.657 ns |
| clock nets over twice their span round a macro, detailed routes (`make node-clock-spans`, `make b-clock-spans`) | none on utr_node and utr_b | | | | none | none, on the global routes too |
| spare cells | at most 3% of area, 200 um reach, utr_b only among logic | 2.23%, 193.4 um | 1,440 unchanged | 9 used, and one more load on a spare tie-low cell | 55 clusters, 2.04%, 193.0 um | 58 clusters, 2.13%, 193.1 um, all among logic |
| instances moved | at most 3% of the base's cells |  | 40 |  |  |  |
| nets rerouted | only those whose pins changed |  |  | 25 |  |  |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 |
| coverage, lines and branches | at least 90% | 99.76% and 99.24% | 99.76% and 99.24% | 99.76% and 99.24% | 99.76% and 99.24% | 99.78% and 99.27% |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 95% |
| four-state check of the final netlist, power-up | no unknown control output | pass, 1,105 checks | pass | pass | pass | pass, 1,084 checks |
| L-shaped core, utilization routed | | 2,275,541 um2, 55.4% | 55.6% | 55.6% | 1,805,375 um2, 70.0% | 2,275,541 um2, 55.8% |
| cell area, with spares | utr_b at most 683,192 um2 | 682,361 um2 | 685,313 um2 | 685,313 um2 | 684,181 um2 | **690,548 um2, over** |
| wire length | | 2,519,002 um | 2,513,724 um | 2,516,075 um | 2,327,185 um | 2,509,472 um |
| DRC and LVS | no marker | none | none | none | none | none |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories. The 0.15 ns skew bound of utr, utr_eco and utr_meco is the
project's own (release 1.1), not a sign-off limit.

## What is open

[runs/release.rst](runs/release.rst), sections Release 1.10 to Release 1.2,
gives each item in full. [tb/pending](tb/pending), the one list of open items,
holds one row: utr_b's cells, a bound of the project's own.

- utr_meco meets the stepping's 0.8 ns transition limit with 41 ps in hand:
  its worst pin, 0.759 ns at the slow corner, is the THRESHOLD select's input
  on the AOI21 in c20, which an inv_1 with eight loads drives over about
  300 um. Clusters c16, c20 and c24 are no longer complete, and the nearest
  complete clusters stand about 270 um or more from the register block.
- utr_b gives back cells for its power: 38,476 placed cells and
  690,548 um2 of cell area against release 1.6's 37,858 and 683,192 um2,
  which the power order keeps as bounds. The 23 gates of release 1.7 with their
  enables add 212 cells at synthesis, and the mends of releases 1.8 and 1.9
  about 120 more.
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
- The core_clk skew of every revision rests on a scripted step after routing
  that delays the early branches (*utr plan*, section Clocking). Before that
  step the routed trees read 0.157 to 0.175 ns, so a change that moves the tree
  must run it again, and the latest branch is left as the router built it.
- The workload run is held to its plan only as the first test of a run at
  seed 1 and the signed-off period. At another seed or period it runs without
  the plan's anchors and drift check, and says so.
- Releases 1.0 to 1.3 handed off Liberty views and SPEF of utr, utr_eco and
  utr_meco that were faster than the signed-off layouts. The integration notes
  (section Views) give each revision's largest arc change.
- On utr, utr_eco, utr_meco and utr_node, two answers around a core reset break
  the rule that `csr_err` means nothing was written and its absence means the
  access was carried out. A COEF or TABLE write whose SRAM write lands just
  before the reset takes effect is answered with `csr_err`. An access whose
  acknowledge is in the port's synchronizer when the reset takes effect, a
  window of about two reg_clk cycles, is answered from the cleared answer: a
  refused access comes without `csr_err`, and a read returns 0 without it
  (*utr interface*, section Answers around a core reset). utr_b mends both,
  and the register answer sweep holds each revision to its own rule.
- The register answer sweep moves COEF and TABLE accesses across the assertion
  of core_rst_n, and the release sweep moves THRESHOLD writes across the
  release of resets 4, 5 and 8 core_clk cycles wide (tb/README.rst, section
  Register writes across the release of a core reset). No COEF or TABLE access
  and no read is moved across the release; those are covered only by the core
  reset test's access in the first cycle after it.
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
- The count wrap run and the core reset test after a wrap reach the wrap after
  a pre-roll, not after 6.4 ms.
- A sample reset that begins and ends inside a core reset is tested with the
  reset pulse well inside; one that ends within the two core_clk cycles in which
  the core's synchronizers refill after the release is not tested.
- One mutant survives, and two of the seed 2 draw on the release 1.0 RTL are
  argued, not proved, to reach no port.
- The base's hold repair keeps 0.05 ns, not 0.08 ns, so hold buffers moved
  into the ECO.
- On the base's layout, which utr, utr_eco and utr_meco share, held tie wires
  can shut in a spare's output, and some clusters stand where no logic is.
- Nets of utr_meco that lost a pin keep dead-end wires on Metal4 and above.
- Power leaves out glitch power. A power recovery stage after routing was tried
  on utr_b in release 1.7 and not kept, so none exists.
- In a two-state simulator, assert the resets after time 0, or the registers
  on gated clocks are not reset.
- The testbench covers neither scan_en nor TAPS other than 6 (9 and 10 only in
  the TAPS test), and the spares are not simulated.
- The router's own extraction, which its repairs read, still differs from the
  sign-off's by up to 5% on nets that it prices quickly. The clock step after
  routing reads every register within 10 ps of the sign-off's SPEF.
- The mend of the acknowledge's order in release 1.8 is a constraint, which no
  testbench test can see. The sign-off's timing check holds it. The port reset
  test places reg_rst_n against the core's synchronizer by the clock phases it
  computes, since the testbench does not look inside the block.
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The release deck of a design over 10,000 cells leaves out the
  kit's extra DRC rules, so `make signoff` does not run them on any revision,
  and they have not run on any layout of releases 1.8 to 1.10. They last ran on
  release 1.5's utr_b layout. The lockstep comparisons of utr_b against release
  1.6 and of the released revisions (`make lockstep-b`, `make lockstep-releases`)
  were not run on the RTL of releases 1.8 to 1.10, whose mends change the
  function that they compare. The reset crossing from core_rst_n is not
  verified. In the sign-off's comparison with the RTL, 266 of 19,578 compare
  points rest on 20,000 random cycles for utr and utr_eco, 268 for utr_meco, 270
  for utr_node and 265 for utr_b.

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
the release sweep's fault target, the workload drift check's fault target,
the four-state reset check of both RTLs, and utr_b's synthesis and flow through
global placement with the equivalence proof of its placed netlist, its early
sign-off and its floorplan, scan, four-state and physical checks. It ends with a
line such as `19 passed, 0 failed`. On a clean clone of commit c39fe06, it
passed 19 of 19 steps in 8 minutes (493 s) with an empty HOME. The
placement flows of utr and utr_node and the node's clock span step moved from
CI to `make signoff` in release 1.5, since `make released` holds those layouts.

`make signoff` rebuilds the five revisions with their hand-off views and runs
the whole sign-off of each side by side, three threads each, the project's own
checks, the ECO's equivalence proof and the comparison of the five layouts
with release 1.10's checksums (`make released`). utr and utr_eco run at the
release bars (`--release`). utr_meco, utr_node and utr_b run at them unless a
sign-off item of their own stands in tb/pending, and none has one now. The
target exits non-zero (make reports 2) when any of the project's own checks
fails. Release 1.10's run took 84 minutes: 19 for the flows
and views, 44 to 52 for the sign-offs and 13 for the own checks. The run of
commit c39fe06 took 44 minutes (10, 22 to 28 and 7). The DRC deck
alone has taken up to 80 minutes, so allow two hours. Five sign-offs side by side use most of the machine's 47 GB
of memory, so run nothing large beside them: in a first release run of 1.7 the
kernel stopped one of them for want of memory. A revision is signed off only
when `signoff` prints `SIGNOFF PASS` for it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| node flow | `node-place`, `node-place-report`, `node-gds`, `node-route-report`, `handoff-node`, `node-clock-readback`, `node-floorplan-picture` |
| utr_b flow | `b-src`, `b-synth`, `b-place`, `b-place-report`, `b-gds`, `b-route-report`, `handoff-b`, `views-b`, `b-clock-readback`, `b-floorplan-picture` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with release 1.10) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `checks-node`, `node-check-layout`, `node-pin-order`, `node-clock-spans`, `extract-utr`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases`, `lockstep-b`, `checks-b`, `b-check-layout`, `pins-b`, `spares-b`, `b-clock-spans`, `equiv-b`, `xprop-b-rtl`, `sweep`, `release-sweep`, `workload` |
| reports | `clock-report`, `clock-tree`, `power-report`, `power-report-b`, `clock-power`, `workload-plan`, `views-compare`, `node-slews`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `extract-utr-fault`, `lockstep-fault`, `lockstep-b-fault`, `released-fault`, `abstract-fault`, `node-pin-order-fault`, `physical-node-fault`, `node-clock-spans-fault`, `sweep-fault`, `release-sweep-fault`, `pins-b-fault`, `spares-b-fault`, `physical-b-fault`, `b-clock-spans-fault`, `workload-fault` |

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
1.3 and 1.4 with utr_node's too, and 1.5 to 1.10 with utr_b's too. Releases 1.6
to 1.10 hold the locked files, so they rebuild to the verdicts that their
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
| 1.10 | 363dc74 | utr, utr_eco, utr_node, utr_b (layouts of 1.9), utr_meco (new metal-only mapping) |
| 1.9 | 5dc712f | all five on the mended RTL, each laid out again with the new clock step and stitch |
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

# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition. Four revisions are handed off: utr for the headend, utr_eco
and utr_meco for the outdoor Remote PHY node on the same die, and utr_node, the
outdoor node derivative on four fifths of the die.

![utr floorplan](runs/utr_floorplan.png)

The picture shows the routed base layout without its wires
([runs/utr_routed.png](runs/utr_routed.png) shows them).
[runs/utr_node_floorplan.png](runs/utr_node_floorplan.png) and
[runs/utr_node_routed.png](runs/utr_node_routed.png) show utr_node. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Revisions and results

Release 1.3 is commit adb2e5c. A clean `make signoff` of it gave `SIGNOFF PASS`
under `--release` for utr, utr_eco and utr_meco, whose layouts equal release
1.2's byte for byte, and `SIGNOFF OPEN` for utr_node with only its skew goal
open, so utr_node is delivered below the release bars. Later commits change
documents and the order of the own checks only.

The figures of utr, utr_eco and utr_meco come from release 1.2 (commit
4ff8bd0), whose layouts release 1.3 rebuilds unchanged. Those of utr_node come
from release 1.3's clean run of commit adb2e5c.

| item | target | utr | utr_eco | utr_meco | utr_node |
|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` |
| run of the figures |  | release 1.2, commit 4ff8bd0, clean `make signoff` | release 1.2, commit 4ff8bd0, clean `make signoff` | release 1.2, commit 4ff8bd0, clean `make signoff` | release 1.3, commit adb2e5c, clean `make signoff` |
| sign-off under `--release` | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF OPEN` without it, 29 checks passed, the skew goal open |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,282,508 um2, 1,910.88 x 1,194.48 um |
| placed cells, logic in parentheses | about 32,000 estimated | 37,605 (36,165) | 37,949 (36,509) | 37,949 (36,509) | 38,822 (37,502) |
| setup, func, slow, 5% OCV | at least 0 | +0.443 ns | +0.461 ns | +0.461 ns | +0.456 ns |
| setup and recovery, shift, slow | at least 0 | +2.252 ns | +2.237 ns | +2.237 ns | +1.730 ns |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.066 and +0.221 ns | +0.044 and +0.264 ns | +0.044 and +0.264 ns | +0.093 and +0.240 ns |
| maximum transition, least slack | 1.2 ns on utr, 0.8 ns on the others | +0.177 ns | +0.107 ns | +0.107 ns | +0.105 ns |
| static IR drop, VDD and VSS | at most 3% | 0.028% and 0.041% | 0.028% and 0.041% | 0.028% and 0.041% | 0.033% and 0.028% |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr and utr_node | 10.41 mW | 10.46 mW | 10.46 mW | 10.28 mW |
| hold buffers | utr at most 1,138 and 6% of area, the others under 8% | 907 (1.58%) | 1,231 (1.94%) | 1,231 | 1,634 (2.94%) |
| core_clk skew, slow (`make clock-report`) | at most 0.15 ns | 0.129 ns | 0.127 ns | 0.127 ns | **0.205 ns, missed** |
| core_clk mean insertion, slow | at most 1.70 ns on utr and utr_node, 2.830 ns on utr_eco | 1.563 ns | 1.564 ns | 1.564 ns | 1.345 ns |
| spare cells | at most 3% of area, 200 um reach | 2.25%, 193.4 um | 1,440 unchanged | 15 used | 55 clusters, 2.02%, 192.7 um |
| instances moved | at most 3% of the base's cells |  | 11 (at most 1,128) | 0 |  |
| nets rerouted | only those whose pins changed |  |  | 34 (at most 34) |  |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% |
| L-shaped core, utilization at the floorplan and routed | | | | | 1,805,375 um2, 64.9% and 70.4% |
| cell area, with spares | | | | | 692,602 um2 |
| wire length | | | | | 2,288,970 um |
| DRC and LVS | no marker | none | none | none | none |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories.

## What is open

[runs/release.rst](runs/release.rst), sections Release 1.3 and Release 1.2, gives
each item in full. [tb/pending](tb/pending), the one list of open items, holds
one row.

- utr_node misses its core_clk skew target: 0.205 ns against 0.15 ns, with the
  sign-off reading 0.204 ns from its DEF. Routed clock nets that span a
  coefficient macro must go round it, which the tree builder's estimate does not
  see, and the same settings gave 0.123 to 0.205 ns on layouts that differed
  only slightly upstream. Three attempts at that cause missed
  ([runs/node.rst](runs/node.rst), section Clock tree). Its sign-off therefore
  runs without `--release` and ends `SIGNOFF OPEN` with that row open, so
  **utr_node is not at the release bars**. Every other check and goal of it
  passes.
- The views of utr, utr_eco and utr_meco are extracted with a tenth of the
  technology LEF's via cut resistance, which the flow's RC settings leave in the
  database. The sign-off reads the DEF with the LEF's values, hence its 0.196 ns
  of core_clk skew on utr against the clock report's 0.129 ns. Their DEFs and
  views stay as released; utr_node's flow and views take the LEF's values.
- A COEF or TABLE write taken just before a core reset can still land in its
  SRAM while the port answers `csr_err`.
- utr and utr_eco read PREAMBLE and THRESHOLD live, so a write while grants are
  in flight changes the estimate under way.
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
- Held tie wires can shut in a spare's output, and some clusters stand where no
  logic is.
- Nets of utr_meco that lost a pin keep dead-end wires on Metal4 and above.
- Power leaves out glitch power, and no power recovery after routing exists.
- In a two-state simulator, assert the resets after time 0, or the registers
  on gated clocks are not reset.
- The testbench covers neither scan_en nor TAPS other than 6 (9 and 10 only in
  the TAPS test), and the spares are not simulated.
- utr_node's flow holds transitions at 0.64 ns in its repair after routing,
  because the sign-off read a routed net 1.25 times slower than the router's
  extraction. Where that ratio comes from was not traced.
- utr_node's mean core_clk insertion (1.345 ns) and skew moved by up to 0.3 ns
  and 0.08 ns between runs that differed only slightly upstream, so a small
  change to it can break the 1.70 ns bound or the hold margin.
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The reset crossing from core_rst_n is not verified. In the
  comparison with the RTL, 213 of 19,542 points rest on random cycles for utr
  and utr_eco, 276 for utr_meco and 262 for utr_node.

## How to run it

The project needs the machine's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout with its Python
module, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, Python 3, GNU make and
patch. Results go to `build/`, which you should make a link to a folder outside
the checkout.

The test command, which CI runs, is:

    make ci

It runs the function checks, the node's function sign-off with coverage and
mutants on the patched RTL, the model's self-checks, the TAPS test, the base's
and the node's flows through global placement with their early sign-offs and
floorplan checks, the equivalence check and the checks that need no routed
layout, and ends with a line such as `17 passed, 0 failed`. On a clean clone of
f02d640 it passed in 10 minutes 33 seconds.

`make signoff` rebuilds the four revisions with their hand-off views and runs
the whole sign-off of each side by side, the project's own checks, the ECO's
equivalence proof and the comparison of the released layouts with release
1.2's checksums (`make released`). utr, utr_eco and utr_meco are signed off at
the release bars (`--release`). utr_node's run goes without it while its skew
row stands in tb/pending; `make signoff NODE_RELEASE=--release` holds it to the
bars too. The target exits non-zero while utr_node's clock check fails on the
listed skew miss. Release 1.3's run took 44 minutes 37 seconds, but the DRC
deck alone has taken up to 80 minutes, so allow two hours. A revision is signed
off only when `signoff` prints `SIGNOFF PASS` for it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| node flow | `node-place`, `node-place-report`, `node-gds`, `node-route-report`, `handoff-node`, `node-clock-readback`, `node-floorplan-picture` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with release 1.2) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `checks-node`, `node-check-layout`, `node-pin-order`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases` |
| reports | `clock-report`, `clock-tree`, `power-report`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `lockstep-fault`, `released-fault`, `abstract-fault`, `node-pin-order-fault`, `physical-node-fault` |

## Building an older release

Check out the release commit beside this checkout, give it an empty build
folder of its own and run `make signoff` there. Its hand-off views are those in
`handoff/` at that commit. The sign-off's lock check compares each checkout
with the locked files as they are now, which gained `signoff/utr_node.limits.toml`
and `tb/pending` after release 1.2: copy those two files into an older checkout
(and remove its `signoff/pending`, since the sign-off accepts one list), or its
lock check fails.

| release | commit | revisions |
|---|---|---|
| 1.3 | adb2e5c | utr, utr_eco, utr_meco (layouts of 1.2), utr_node |
| 1.2 | 4ff8bd0 | utr, utr_eco, utr_meco |
| 1.1 | 4c95a90 | utr, utr_eco |
| 1.0 | 215e81a | utr, utr_eco |

For release 1.2:

    git worktree add ../utr-1.2 4ff8bd0
    cd ../utr-1.2
    mkdir -p /var/cache/utr-1.2 && ln -s /var/cache/utr-1.2 build
    make signoff

## Tools

The tools for synthesis, place and route, simulation and equivalence, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

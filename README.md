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

Release 1.4 is commit d8f8f9b. A clean `make signoff` of it gave `SIGNOFF PASS` under `--release` for all four revisions: utr (31 checks), utr_eco (32), utr_meco (32) and utr_node (31).
The layouts of utr, utr_eco and utr_meco equal release 1.2's byte for byte.
Their hand-off SPEF, Liberty views and clock reports are now extracted from
the final DEF with the LEFs, as the sign-off does, and on that extraction their
core_clk skew misses the project's 0.15 ns bound. utr_node has a new clock tree
and meets its skew target. Later commits change documents only.

Three things hold, each as it is. The sign-off command that the requirements
name passed all four revisions at the release bars. The project's own checks
passed on all four layouts, apart from the clock checks of utr, utr_eco and
utr_meco. Those three miss the project's own 0.15 ns skew bound on the
corrected extraction, which is a listed miss in tb/pending.

The figures of utr, utr_eco and utr_meco come from release 1.2 (commit
4ff8bd0), whose layouts release 1.4 rebuilds unchanged, apart from the clock
figures on the corrected extraction, which come from release 1.4's clean run.
Those of utr_node come from release 1.4's clean run of commit d8f8f9b.

| item | target | utr | utr_eco | utr_meco | utr_node |
|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` |
| run of the figures |  | release 1.2, commit 4ff8bd0 | release 1.2, commit 4ff8bd0 | release 1.2, commit 4ff8bd0 | release 1.4, commit d8f8f9b |
| sign-off under `--release`, release 1.4 run | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 31 checks |
| views changed since release 1.3 | | Liberty, SPEF, clock reports | Liberty, SPEF, clock reports | Liberty, SPEF, clock reports | all: new clock tree |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,282,508 um2, 1,910.88 x 1,194.48 um |
| placed cells, logic in parentheses | about 32,000 estimated | 37,605 (36,165) | 37,949 (36,509) | 37,949 (36,509) | 38,479 (37,159) |
| setup, func, slow, 5% OCV | at least 0 | +0.443 ns | +0.461 ns | +0.461 ns | +0.595 ns |
| setup and recovery, shift, slow | at least 0 | +2.252 ns | +2.237 ns | +2.237 ns | +1.800 ns |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.066 and +0.221 ns | +0.044 and +0.264 ns | +0.044 and +0.264 ns | +0.074 and +0.210 ns |
| maximum transition, least slack | 1.2 ns on utr, 0.8 ns on the others | +0.177 ns | +0.107 ns | +0.107 ns | +0.111 ns |
| static IR drop, VDD and VSS | at most 3% | 0.028% and 0.041% | 0.028% and 0.041% | 0.028% and 0.041% | 0.036% and 0.029% |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr and utr_node | 10.41 mW | 10.46 mW | 10.46 mW | 10.59 mW |
| hold buffers | utr at most 1,138 and 6% of area, the others under 8% | 907 (1.58%) | 1,231 (1.94%) | 1,231 | 1,179 (2.09%) |
| core_clk skew, slow, on the LEF's cut resistance (`make clock-report`) | at most 0.15 ns | **0.196 ns, missed** (0.129 ns in release 1.3 on the flow's database) | **0.206 ns, missed** (0.127 ns) | **0.206 ns, missed** (0.127 ns) | 0.137 ns (0.205 ns in release 1.3) |
| core_clk skew as the sign-off reads the DEF | | 0.196 ns | 0.207 ns | 0.207 ns | 0.138 ns |
| core_clk mean insertion, slow, on the LEF's cut resistance | at most 1.70 ns on utr and utr_node, 2.830 ns on utr_eco | 1.617 ns (1.563 ns) | 1.618 ns (1.564 ns) | 1.618 ns (1.564 ns) | 1.428 ns (1.345 ns) |
| clock nets over twice their span round a macro, detailed routes (`make node-clock-spans`) | none on utr_node | 8 | | | none (8 in release 1.3) |
| spare cells | at most 3% of area, 200 um reach | 2.25%, 193.4 um | 1,440 unchanged | 15 used | 55 clusters, 2.03%, 192.7 um |
| instances moved | at most 3% of the base's cells |  | 11 (at most 1,128) | 0 |  |
| nets rerouted | only those whose pins changed |  |  | 34 (at most 34) |  |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | 1000 and 10 |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% |
| L-shaped core, utilization at the floorplan and routed | | | | | 1,805,375 um2, 64.9% and 70.2% |
| cell area, with spares | | | | | 687,290 um2 |
| wire length | | | | | 2,292,200 um |
| DRC and LVS | no marker | none | none | none | none |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories. The 0.15 ns skew bound of utr, utr_eco and utr_meco is the
project's own (release 1.1), not a sign-off limit, so their sign-off verdicts
do not depend on it.

## What is open

[runs/release.rst](runs/release.rst), sections Release 1.4 to Release 1.2,
gives each item in full. [tb/pending](tb/pending), the one list of open items,
holds three rows, all of the project's own.

- utr, utr_eco and utr_meco miss the project's core_clk skew bound of 0.15 ns
  on the extraction with the technology LEF's cut resistance: 0.196, 0.206 and
  0.206 ns at the slow corner. The bound was judged on the flow's database,
  whose cuts carry a tenth of that resistance, from release 1.1 to 1.3. The
  layouts are released and are not changed for it, so `make clocks`,
  `make clocks-eco` and `make clocks-meco` fail, and with them `make signoff`
  exits non-zero. The sign-off passes them under `--release`, because its own clock
  checks hold no such bound. The flow's RC setting that leaves the tenth in
  the database stays for these revisions, since changing it would change their
  layouts, and is listed for a later stepping of the base.
- Releases 1.0 to 1.3 handed off Liberty views and SPEF of utr, utr_eco and
  utr_meco that were faster than the signed-off layouts. The integration notes
  (section Views) give each revision's largest arc change.
- utr_node meets its skew target by 12 ps (0.138 ns by the sign-off). Runs that differed only in how the
  clock loads were grouped read 0.134 to 0.308 ns, so a small change to its
  layout can break the bound ([runs/node.rst](runs/node.rst), section Clock
  tree).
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
- The router's own extraction, which its repairs read, still differs from the
  sign-off's by up to 5% on nets that it prices quickly. utr_node's repair
  after routing now reads the slow corner's capacitance, and its slowest pin
  reads 0.689 ns by the sign-off against the 0.8 ns limit.
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The reset crossing from core_rst_n is not verified. In the
  comparison with the RTL, 213 of 19,542 points rest on random cycles for utr
  and utr_eco, 276 for utr_meco and 266 for utr_node.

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
floorplan checks, the node's clock tree and global route with the check of its
clock spans, the equivalence check and the checks that need no routed layout,
and ends with a line such as `18 passed, 0 failed`. On a clean clone of d8f8f9b, with an empty HOME, it passed in 24 minutes beside the release run.

`make signoff` rebuilds the four revisions with their hand-off views and runs
the whole sign-off of each side by side at the release bars (`--release`), the
project's own checks, the ECO's equivalence proof and the comparison of the
released layouts with release 1.2's checksums (`make released`). The target
exits non-zero (make reports 2) while the clock checks of utr, utr_eco and utr_meco fail on the listed
skew misses (tb/pending); every other own check passes.
`make signoff NODE_RELEASE=` runs utr_node without `--release`. Release 1.4's
run took 69 minutes while CI ran beside it, but the DRC deck alone has taken up to 80 minutes, so allow
two hours. A revision is signed off only when `signoff` prints `SIGNOFF PASS`
for it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| node flow | `node-place`, `node-place-report`, `node-gds`, `node-route-report`, `handoff-node`, `node-clock-readback`, `node-floorplan-picture` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with release 1.2) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `checks-node`, `node-check-layout`, `node-pin-order`, `node-clock-spans`, `extract-utr`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases` |
| reports | `clock-report`, `clock-tree`, `power-report`, `views-compare`, `node-slews`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `extract-utr-fault`, `lockstep-fault`, `released-fault`, `abstract-fault`, `node-pin-order-fault`, `physical-node-fault`, `node-clock-spans-fault` |

`make extract-utr` reads the sign-off's parasitics from the run of
`make signoff`, so run it after that.

## Building an older release

Check out the release commit beside this checkout, give it an empty build
folder of its own and run `make signoff` there. Its hand-off views are those in
`handoff/` at that commit. The sign-off's lock check compares each checkout
with the locked files as they are now. Releases 1.2 and older need
`signoff/utr_node.limits.toml` and `tb/pending` copied in from this checkout
(and their `signoff/pending` removed, since the sign-off accepts one list), or
their lock check fails. Release 1.3 needs nothing copied, and its
`make signoff` exits non-zero on utr_node's clock check, as its release record
says.

| release | commit | revisions |
|---|---|---|
| 1.4 | d8f8f9b | utr, utr_eco, utr_meco (layouts of 1.2, views re-extracted), utr_node (new clock tree) |
| 1.3 | adb2e5c | utr, utr_eco, utr_meco (layouts of 1.2), utr_node |
| 1.2 | 4ff8bd0 | utr, utr_eco, utr_meco |
| 1.1 | 4c95a90 | utr, utr_eco |
| 1.0 | 215e81a | utr, utr_eco |

For release 1.3:

    git worktree add ../utr-1.3 adb2e5c
    cd ../utr-1.3
    mkdir -p /var/cache/utr-1.3 && ln -s /var/cache/utr-1.3 build
    make signoff

## Tools

The tools for synthesis, place and route, simulation and equivalence, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

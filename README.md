# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition.

![utr floorplan](runs/utr_floorplan.png)

The picture shows the routed base layout without its wires
([runs/utr_routed.png](runs/utr_routed.png) shows them). The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Revisions and results

The figures of the three released revisions come from release 1.2. Those of
utr_node are not in yet.

| item | target | utr | utr_eco | utr_meco | utr_node |
|---|---|---|---|---|---|
| use | | headend | outdoor Remote PHY node | outdoor node | outdoor node, four fifths of the die |
| function | | release RTL, ID 0x01 | release RTL, ID 0x01 | register lock, ID 0x02 | that of utr_meco |
| layout | | base | hold and transition ECO on utr | spares and Metal1 to Metal3 on utr_eco | own |
| locked limits | | `signoff/utr.limits.toml` | `signoff/utr_eco.limits.toml` | those of utr_eco | `signoff/utr_node.limits.toml` |
| run of the figures | | release 1.2, commit 4ff8bd0, clean `make signoff` | release 1.2, commit 4ff8bd0, clean `make signoff` | release 1.2, commit 4ff8bd0, clean `make signoff` | open |
| sign-off under `--release` | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks | open |
| die area | at most 2,865,290 um2, utr_node 2,292,232 um2 | 2,865,290 um2 | 2,865,290 um2 | 2,865,290 um2 | open |
| placed cells, logic in parentheses | about 32,000 estimated | 37,605 (36,165) | 37,949 (36,509) | 37,949 (36,509) | open |
| setup, func, slow, 5% OCV | at least 0 | +0.443 ns | +0.461 ns | +0.461 ns | open |
| setup and recovery, shift, slow | at least 0 | +2.252 ns | +2.237 ns | +2.237 ns | open |
| hold, fast and slow | at least 0, 40 ps on utr, 60 ps on the others | +0.066 and +0.221 ns | +0.044 and +0.264 ns | +0.044 and +0.264 ns | open |
| maximum transition, least slack | 1.2 ns on utr, 0.8 ns on the others | +0.177 ns | +0.107 ns | +0.107 ns | open |
| static IR drop, VDD and VSS | at most 3% | 0.028% and 0.041% | 0.028% and 0.041% | 0.028% and 0.041% | open |
| power at the workload, typical | at most 19.6 mW, 10.9 mW on utr | 10.41 mW | 10.46 mW | 10.46 mW | open |
| hold buffers | utr at most 1,138 and 6% of area, utr_eco under 8% | 907 (1.58%) | 1,231 (1.94%) | 1,231 | open |
| core_clk skew, slow (`make clock-report`) | at most 0.15 ns | 0.129 ns | 0.127 ns | 0.127 ns | open |
| core_clk mean insertion, slow | at most 1.70 ns on utr, 2.830 ns on utr_eco | 1.563 ns | 1.564 ns | 1.564 ns | open |
| spare cells | at most 3% of area, 200 um reach | 2.25%, 193.4 um | 1,440 unchanged | 15 used | open |
| instances moved | at most 3% of the base's cells | | 11 (at most 1,128) | 0 | open |
| nets rerouted | only those whose pins changed | | | 34 (at most 34) | open |
| cycles per 1000 outputs, grant switch | at most 1000 and 16 | 1000 and 10 | 1000 and 10 | 1000 and 10 | open |
| coverage, lines and branches | at least 90% | 99.75% and 99.24% | 99.75% and 99.24% | 99.75% and 99.24% | open |
| mutants caught, all and control | at least 85% and 70% | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% | open |
| DRC and LVS | no marker | none | none | none | open |

The cells exceed the estimate because the library's fanout limit of 8 binds
every net. [runs/release.rst](runs/release.rst) gives the target tables of each
revision, the spares, the comparison with release 1.1 and the release
histories.

## What is open

[runs/release.rst](runs/release.rst), section Release 1.2, gives each item in
full. [tb/pending](tb/pending), the one list of open items, holds no row.

- utr_node has no results until its own clean `make signoff`.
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
- The skew target is met on the clock report's 0.129 ns only. The sign-off
  reads 0.196 ns from the routed DEF.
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
- Not run: the stricter antenna deck, the density rules and a crossing search of
  the shift mode. The reset crossing from core_rst_n is not verified. In the
  comparison with the RTL, 213 of 19,542 points rest on random cycles for utr
  and utr_eco, and 276 for utr_meco.

## How to run it

The project needs the machine's sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, KLayout with its Python
module, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, Python 3, GNU make and
patch. Results go to `build/`, which you should make a link to a folder outside
the checkout.

The test command, which CI runs, is:

    make ci

It runs the function checks, the model's self-checks, the TAPS test, the flow
through global placement with its equivalence check and the checks that need no
routed layout, and ends with a line such as `13 passed, 0 failed`. On a clean
clone of 4ff8bd0 it passed in 6 minutes 26 seconds.

`make signoff` rebuilds the three released revisions with their hand-off views
and runs the whole sign-off of each at the release bars, the project's own
checks and the ECO's equivalence proof. It took 23 minutes 27 seconds for
release 1.2, but the DRC deck alone has taken up to 80 minutes, so allow two
hours. A revision is signed off only when `signoff` prints `SIGNOFF PASS` for
it.

| purpose | targets |
|---|---|
| base flow | `synth`, `place`, `place-report`, `gds`, `route-report`, `handoff` |
| ECO and metal-only flow | `eco-gds`, `handoff-eco`, `meco-src`, `meco-synth`, `meco-gds`, `handoff-meco`, `views` |
| sign-off | `signoff`, `released` (compares a rebuild with release 1.2) |
| own checks | `check-layout`, `checks`, `checks-eco`, `checks-meco`, `equiv`, `equiv-eco`, `lockstep`, `lockstep-releases` |
| reports | `clock-report`, `clock-tree`, `power-report`, `eco-trace`, `meco-paths`, `floorplan-picture` |
| fault targets, which show each check failing on a bad input | `physical-fault`, `spares-eco-fault`, `grid-eco-fault`, `reroute-fault`, `reroute-drop-fault`, `reroute-route-fault`, `masks-fault`, `extract-fault`, `lockstep-fault`, `released-fault`, `abstract-fault` |

## Building an older release

Check out the release commit beside this checkout, give it an empty build
folder of its own and run `make signoff` there. Its hand-off views are those in
`handoff/` at that commit.

| release | commit | revisions |
|---|---|---|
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

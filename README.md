# utr

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver, hardened as one flat partition in IHP SG13G2. It takes
four channels of 12-bit I/Q samples at two samples per symbol, finds each
granted burst's preamble, measures its timing to 1/64 sample, resamples the
burst with an NCO-driven polyphase FIR and hands one corrected sample per core
cycle to the demodulator. core_clk runs at 133.12 MHz, and seven SRAM macros sit
inside the partition.

![placed utr](runs/utr_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/index.rst](runs/index.rst).

## Status

The design is **not signed off**. The RTL, the testbench, the reference model,
the constraints and the flow through detailed placement are in place. The
partition is not routed yet, so every layout, timing and deck check of the
sign-off is still open and listed in [signoff/pending](signoff/pending). The
ECO revision has not been started.

| target | specification | measured | run |
|---|---|---|---|
| placed cells | about 32,000 | 34,342 before the clock tree (TAPS 6) | placement at TAPS 6, density 0.55 |
| TAPS | 6 to 10 | 6 | placement at TAPS 8 (36,521 cells) and 6 |
| utilization of the L-shaped core | 52% | 51.8% at synthesis, 53.7% placed | placement at TAPS 6 |
| core_clk setup, slow corner, 5% OCV, 225 ps | 0 ns | -0.337 ns WNS placed, estimated wires | placement at TAPS 6, density 0.55 |
| throughput, cycles per 1000 outputs | at most 1000 | 1000 | bench run `+test=workload` |
| grant switch, idle cycles | at most 16 | 10 | bench run `+test=workload` |
| hold, slow and fast corners | 0 ns | not measured (no clock tree) | |
| maximum transition | 1.2 ns | not measured (not routed) | |
| static IR drop per rail | 3% | not measured (not routed) | |
| hold buffers | at most 6% of cell area | not measured (no clock tree) | |

Figures are from commit e79df2c and the runs named in the table.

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
`12 passed, 0 failed`. The whole run took about 5 minutes from a clean
checkout.

Other targets: `make synth`, `make place` (detailed placement, the default),
`make place-report` (timing, counts and the picture) and `make check-layout`.
Results go to `build/`, which you should make a link to a folder outside the
checkout.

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
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, review table and integration notes |
| runs/ | the table of runs and a record of each run that decided something |

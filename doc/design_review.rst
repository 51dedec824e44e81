utr design review
=================

Before any design work the plan was reviewed by reviewers who had no part in it
and who worked only from the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
that they could show with a failing case. Cases R1 to R8 were found on the first
architecture, and cases S1 to S6 on a second reading of the revised plan. Every
fix in the table below is part of *utr plan* and *utr interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At TAPS = 9 or 10 the coefficients of half the taps, in 16-bit lanes,
       need 80 bits and do not fit a 64-bit word, yet the size estimate had
       chosen TAPS = 9.
     - high
     - 12-bit lanes with C0 holding ceil(TAPS/2) taps and C1 the rest, so every
       TAPS from 6 to 10 fits.
     - elaboration and the TAPS harness (tests/taps), which compares resampled
       bursts with the reference model at TAPS = 6, 9 and 10
   * - R2
     - The expected start was taken in the channel's own count, which restarts
       at 0 after a sample reset or when a channel starts late. Every later
       burst was searched thousands of samples away, ended with no peak and was
       never corrected.
     - high
     - A core sample time, loaded by register, is the time base of the grants.
       Each channel's origin is captured at its first sample after a reset and
       can be written. A grant whose channel has no samples by its deadline ends
       late.
     - bench runs with a sample reset alone in mid-traffic and correct bursts
       after it without register access, with channels that start at different
       times, and across a wrap of the time base
   * - R3
     - A table read waited for any older burst of the same modem. A bonded modem
       with a 12,800-sample burst on channel 0 held its channel 1 grant past the
       buffer limit, and that grant held the queue head, so every channel lost
       its bursts.
     - high
     - The tracker update is written when the estimate is done and the status
       when the burst ends, both as read-modify-write. A grant read waits only
       for a pending write-back, and the queue head waits only for its own
       channel's estimate slot.
     - bench runs with a bonded modem on two channels with one start, with
       back-to-back bursts of one modem on one channel, and with a long burst on
       one channel while grants wait for the others
   * - R4
     - A reg reset during a table read that was still waiting in the core, then
       a new access in the first reg_clk cycle after the reset. The late
       acknowledge of the old read answered the new access, so the host got the
       wrong data, or a write was acknowledged and lost.
     - high
     - The core copies the request when it takes it and returns a busy level
       until it has seen the request fall after its acknowledge. After a reg
       reset the port passes no request until busy is low.
     - bench run with a reg reset in mid-access, then a read and a write in the
       first cycle after the reset, each checked
   * - R5
     - A grant with a 96-symbol preamble was accepted and then rejected, but no
       status code was left for it, so the rule of one start and one end marker
       per grant broke. A core reset in mid-burst also left the demodulator with
       an open burst.
     - medium
     - dmd_status is 3 bits wide, and code 4 (rejected) is sent as one beat with
       both markers. A core reset drops every accepted grant without markers,
       and the rule starts again after it.
     - bench runs with an over-long preamble and a zero length, and a core reset
       alone in mid-burst followed by grants in the first cycle after it
   * - R6
     - Every SRAM was to be clocked 0.3 to 0.6 ns early to save hold buffers, on
       the address hold time of 0.85 ns. Data and mask hold for 0.98 to 0.99 ns
       at the slow corner, so every data pin still needed its delay cell.
     - medium
     - The SRAM clock pins are balanced with their registers, and each toggling
       SRAM input gets one or two delay cells, about 2.4% of cell area.
     - the hold-buffer area script at the first routed run, with the SRAM input
       hold slack at both corners in the run record
   * - R7
     - TAPS was to be set from the synthesized count, but the target counts
       placed cells, and about 1,600 tied macro inputs (one tie cell each) and
       about 630 clock buffers add about 2,200 cells.
     - medium
     - Placed cells are the measure, tie cells are shared up to fanout 8, and
       TAPS is set from the placed count of the first placed run.
     - cell counts at the first synthesis and the first placement in runs/
   * - R8
     - The VDDARRAY! band of the 64x64 macros is only 18.9 um tall, so Metal5
       straps of 2 um at a uniform 50 um pitch missed it on C0 and left its array
       supply open.
     - medium
     - Each SRAM gets its own macro grid with at least two Metal5 straps inside
       its VDDARRAY! band, and the floorplan check confirms that every macro
       supply pin is crossed.
     - the floorplan check script, and the macro and grid checks of sign-off
   * - S1
     - Loading the time base left every channel origin referring to the old
       time, so every grant's window was placed from a stale origin and missed
       its burst.
     - high
     - A TIME write recaptures all four origins from the current counts. After a
       core reset no grant is accepted until the time base has been loaded.
     - bench run that loads the time base while the channels are running, after
       a core reset, with grants offered before the load
   * - S2
     - The channel counts follow the ADC clock and the sample time follows the
       master clock, so they drift apart. A modem silent for a second was
       searched about 100 samples from its preamble.
     - high
     - The origins are tracked continuously, one channel per sample time, with
       a step of one sample when the difference reaches two samples. Tracking
       stops on a silent channel.
     - bench run with a drifting sample rate and a modem that stays silent for a
       long gap
   * - S3
     - A 16-bit sample time aliased every grant posted more than 3.2 ms ahead,
       so such a grant was taken as due and searched in the wrong place.
     - high
     - The sample time has 23 bits, grant times are compared modulo
       2^(16+shift), and the queue head is held while its start is 2^15 samples
       or more ahead.
     - bench run with grants posted more than 3.2 ms ahead at several minislot
       shifts, across a wrap of the sample time
   * - S4
     - An asynchronous core reset could change SRAM address, data and enables
       close to a macro clock edge and corrupt the table and coefficient
       contents that a core reset must keep.
     - high
     - The core reset is asserted and released synchronously, so every register
       at an SRAM input clears on one clock edge. core_clk must run during the
       reset, and the reset paths are timed.
     - bench run with a core reset during table and coefficient writes and a
       read-back of both memories, and the sign-off timing of the reset paths
       at both corners
   * - S5
     - A channel that stopped in mid-burst held its resample slot, so its
       estimate slot never freed, and its grant at the queue head blocked all
       four channels.
     - high
     - A silent channel, 64 sample times without a sample, ends a resample slot
       that waits for its samples with status 3.
     - bench run that stops a channel in mid-burst while grants for the other
       channels wait in the queue
   * - S6
     - After a sample reset, queued grants were dispatched and converted with
       the channel origin from before the reset.
     - medium
     - The estimate slot keeps the start in sample time and converts it only
       once the channel has a valid origin since the reset.
     - bench run with a sample reset while grants are queued, with the bursts
       after it checked

The reviewers also recomputed these figures and found that they close: the
outline, the macro stacks in both legs, the pin counts per edge, the port
budgets, the SRAM read path, the NCO loop, the lag budget, the resampler round
and the six-cycle pipeline.

Any later work that changes the architecture gets the same review before it is
built. The work orders of releases 1.1 to 1.4 were reviewed in this way, and
their cases follow, one section for each order. Each fix was made in the order
before it was filed.

Power recovery of release 1.1
-----------------------------

The work order for the power recovery of release 1.1, on utr and utr_eco, was
reviewed against the requirements, the plan and the released repository with
the reports of its release run. *Power recovery* is the run record of that
work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The order asked for a LEF abstract equal byte for byte, but the
       abstract's ANTENNA figures follow the routed wires behind each pin. The
       rebuild for the core reset fix changed 3,545 lines of it, every one an
       ANTENNA line, while the outline, pins, macros and grid stayed the same.
       A new clock tree would therefore break either the rule or the
       ``rebuilt`` check.
     - high
     - The abstract's geometry (size, outline, pins with their layers and
       shapes, and obstructions) stays equal, which a comparison without the
       ANTENNA lines shows. The LEF is committed again with the other views,
       and the pin order files stay equal byte for byte.
     - ``make abstract``, which compares the abstract without its ANTENNA
       lines and the pin order files byte for byte with release 1.1's,
       ``make abstract-fault``, which shows it failing on a pin moved by 5 nm,
       and the ``rebuilt`` entry of handoff/utr.lef in the sign-off
       configurations of utr, utr_eco and utr_meco
   * - P2
     - The order held both revisions to the base's release figures, which the
       ECO revision already exceeded (cell area 687,502 against 686,348 um2,
       mean insertion 2.830 against 2.823 ns). Its bound of 1,141 moved cells
       was 3% of an older base, and the 2,042 tree cells counted all three
       trees and not core_clk alone.
     - high
     - Each revision is held to its own release 1.0 figures, the bound on
       moved cells is 3% of the new base's placed cells, and tree cells are
       given for each clock.
     - ``make physical-eco`` and ``make clocks-eco``, which hold utr_eco to
       its own release 1.0 cells, cell area, hold buffers and mean insertion,
       ``make physical`` for the base (now release 1.1's figures plus 1%),
       the ``cells_moved`` goal of signoff/utr_eco.toml (at most 1,128, 3% of
       the base's 37,605 placed cells), and ``make clock-tree``, which counts
       the tree cells of each clock
   * - P3
     - A downsizing stage held only to the base's 1.2 ns transition limit
       would push more nets over the ECO's 0.8 ns. The ECO would then size
       them up again, which gives the saving back and sharpens the edges into
       SRAM inputs, whose hold then rises.
     - high
     - Such a stage keeps the flow's slew margin against 0.8 ns and its hold
       margin at the fast corner, and leaves clock nets, hold buffers and SRAM
       input nets alone. The cells that the ECO resizes, adds and moves, and
       its power, are reported before and after.
     - no test, since no downsizing stage was written (*Power recovery*,
       section Changes). That record gives the ECO's added, resized and moved
       cells before and after in section ECO revision, and its power in
       section Results.
   * - P4
     - The testbench is locked, but the power window of the sign-off
       configuration is not. A window over a quiet part of the workload run
       would lower the power figure with the bench, corner and Liberty
       unchanged.
     - medium
     - The power settings stay those of release 1.0 (the whole workload run
       and no window), and a goal holds the workload run at release 1.0's
       length of 462,243.864 ns.
     - the ``workload_ns`` goal of every sign-off configuration, which holds
       the workload run at 462,243.864 ns both ways. No check reads the
       ``[power]`` settings themselves.
   * - P5
     - A listed miss of the power goal cannot pass ``--release``, where no
       item may stay open, so "met or listed" contradicted a release 1.1 that
       ends ``SIGNOFF PASS`` under ``--release``.
     - medium
     - Release 1.1 at the release bars needs the goal met. After three missed
       attempts the miss would stay listed, the run would end ``SIGNOFF OPEN``
       with that row alone, and the README would say that release 1.1 is not
       at the release bars and why.
     - the ``power_mw`` goal (at most 19.6 mW) under ``--release`` in
       ``make signoff``. Release 1.1's run met it with 10.67 and 10.68 mW
       (*Releases*, section Release 1.1), so the path for a miss was never
       taken.

Spare cells and metal-only ECO of release 1.2
---------------------------------------------

The work order for spare cells in the base layers and a metal-only functional
ECO was reviewed against the requirements, the order, the released repository
(README, register map and reset rules, sign-off configurations, flow and ECO
scripts) and the sign-off command's help. *Metal-only register lock* is the run
record of that work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Routed in the usual way, the ECO moves neighbouring nets and clock
       trunks along with the changed nets. utr_eco had 8 ps of skew margin and
       +0.058 ns of hold at the fast corner, so a branch moved by 0.06 ns
       breaks skew or hold, and a metal-only revision can neither rebuild nor
       retune its tree.
     - high
     - Only the nets whose pins the patch changes are routed again. Every
       other net, clock nets included, keeps its wires, held as special nets
       in a scratch session read from the DEF. A goal bounds
       ``nets_rerouted`` at that count, and the clock report covers utr_meco.
     - the ``nets_rerouted`` goal of signoff/utr_meco.toml (at most 25),
       ``make reroute-meco``, which finds only the listed nets changed against
       utr_eco, ``make reroute-fault`` and ``make reroute-drop-fault``, the
       ``clock_tree`` item of its ``[frozen]`` section, and
       ``make clocks-meco``
   * - M2
     - The testbench was still in the locked set, so the runs asked for the
       surviving mutants would fail the lock check of every configuration. The
       sign-off also takes at most twelve runs, and design.json already listed
       twelve.
     - high
     - The testbench leaves the locked set before the order is filed. The new
       test is chained into one of the twelve runs, as the paired runs
       already are.
     - the sign-off's ``lock`` check, which passed on every configuration of
       release 1.2 with the changed drift and count_wrap runs (*utr
       testbench*, section Mutant survivors), and the ``bench`` check of
       utr_meco and utr_node, whose registers run has config_lock chained to
       it (eco/design.json, design_node.json)
   * - M3
     - Filling ``[frozen] layers`` with every layer that the ECO leaves
       unchanged let the list be written after the ECO. A change on Metal4
       would just drop Metal4 from it and still pass, ``clock_tree`` could be
       dropped, and an ``except`` pattern such as ``spare*`` would exempt the
       spares from ``base_layers``.
     - high
     - ``[frozen] layers`` is set to Via3, Metal4, Via4, Metal5, TopVia1 and
       TopMetal1 before the ECO first runs and is never shortened.
       ``clock_tree`` and ``base_layers`` are always kept, and ``except``
       names exact instances only, each with a reason.
     - the sign-off's ``frozen`` check on the ``[frozen]`` section of
       signoff/utr_meco.toml, which holds those six layers, ``base_layers``
       and ``clock_tree`` with no ``except`` and is unchanged since it was
       added, and ``make masks-meco`` with ``make masks-fault``
   * - M4
     - A refused write leaves the old value in its register, so later reads,
       the estimate's peak decision, beats, statuses and table updates differ
       as well, and the register reset test already writes THRESHOLD under
       traffic. "Differ only on the refused writes" could not be met without
       weakening the stimulus.
     - medium
     - The lockstep comparison may differ only at refused writes and at what
       follows from the register keeping its old value. It names the refused
       write behind each difference, fails on any other difference, and is
       seen to fail once on a bad input.
     - ``make lockstep`` and ``make lockstep-fault`` (*Lockstep comparison*,
       sections Classification and Results). Neither runs in
       ``make signoff`` or in CI.
   * - M5
     - A ``dont_touch`` spare flop stops the tree builder, and the scan stitch
       after global placement stops on a scan flop whose clock is not a clock
       port. ``dont_touch`` does not keep a cell from moving, and the distance
       check to a complete cluster must fail on utr_meco, whose ECO uses
       spares.
     - medium
     - Spare gates are ``dont_touch``, spare flops stay free until the tree is
       built, and every spare is held by its placement status. The spares go
       in after the scan stitch. The 200 um bound applies to the base and
       utr_eco, and utr_meco reports the spares used and left.
     - ``make physical`` and ``make physical-eco`` (mix, area, ties and the
       200 um reach), ``make physical-fault``, ``make physical-meco``, which
       reports the spares used and left, ``make spares-eco``, which holds
       every spare's master, place, orientation and nets against the base,
       ``make scan``, which shifts through every chain, and
       ``make check-layout``, which counts the spare flops off the chains

The order also took four smaller points from this review. The base's placed
cell and area bounds allow 1% on top of the spares, to match the 10% allowed on
hold buffers. The patched RTL is synthesized into a folder of its own. The ID
register reads version 0x02 in utr_meco, so that software can tell the
revisions apart. The spare mix includes antenna diodes, because a metal-only ECO
cannot add one.

Outdoor node derivative of release 1.3
--------------------------------------

The work order for the outdoor node derivative, utr_node on four fifths of the
base die, was reviewed against the requirements, the order, the locked limits,
the released repository and the sign-off command's help. *Outdoor node
derivative* is the run record of that work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The order committed utr_node's GDS, netlist and SPEF as hand-off views
       with ``rebuilt`` entries, which the requirements forbid. The released
       revisions commit only LEF, Liberty, SDC and pin orders.
     - high
     - make builds the GDS, netlist and SPEF into the build folder. The LEF,
       the Liberty views of three corners, the SDC of both modes and both pin
       orders are committed with ``rebuilt`` entries.
     - the sign-off's ``rebuilt`` check on the eight entries of
       signoff/utr_node.toml, and ``make handoff-node``, which writes the GDS,
       netlist and SPEF to build/handoff only
   * - N2
     - A miss of utr_node would have sent every run to ``SIGNOFF OPEN``
       without ``--release``. The locked pending row ``*`` matches any key,
       and a lock test with a row for ``utr:timing`` passed, so the released
       revisions could have carried open rows as well.
     - high
     - utr, utr_eco and utr_meco keep ``--release`` in every case, and no
       pending row names them. Only utr_node's run may go without it, with
       only its own rows open.
     - ``make signoff``, which runs utr, utr_eco and utr_meco with
       ``--release`` in every case, where an open item fails, and tb/pending,
       whose one row names utr_node. Release 1.3's run passed those three at
       the release bars (*Releases*, section Release 1.3).
   * - N3
     - The skew bound was judged by the clock report on the project's
       database, while the sign-off reads the hand-off DEF 0.067 to 0.080 ns
       higher. A tree that the DEF reads at 0.22 ns would have passed.
     - medium
     - The cause of the difference is found first. utr_node's skew is judged
       on a database whose extraction matches the written layout, and the two
       readings agree within 10 ps once a writer fault is fixed, or the
       read-back database is reported as well.
     - ``make clocks-node``, which holds the skew and mean insertion of the
       clock report within 10 ps of those on the database read back from the
       DEF (``make node-clock-readback``), and the ``clock_skew_ns`` goal of
       signoff/utr_node.toml (*Outdoor node derivative*, section Cut
       resistance and the sign-off's skew)
   * - N4
     - A checksum target that writes its list from the current build compares
       the new DEFs with themselves. Recording runs/signoff.csv again also
       resets the record check's 2% window on the released revisions.
     - medium
     - The checksums are written once from a build of release 1.2's commit
       and are only compared after that. runs/signoff.csv keeps the released
       revisions' rows and gains utr_node's alone.
     - ``make released``, which compares the final DEFs with
       tests/released/release_1_2.sha256, written from a build of commit
       4ff8bd0, and ``make released-fault``. The sign-off's ``record`` check
       compares with the release 1.2 rows of runs/signoff.csv, but no test
       keeps those rows from being written again.
   * - N5
     - CI ran only lock, design and bench on the new level, so the patched RTL
       that utr_node carries would have had neither coverage nor mutants in
       CI.
     - medium
     - CI runs lock, design, bench, coverage and mutants on utr_node, and the
       duplicate bench step of utr_meco may go.
     - the node-function step of ``make ci`` (tests/ci/run.sh), which runs
       lock, design, bench, coverage and mutants of signoff/utr_node.toml on
       the patched copy of the RTL and testbench

The order also states that the base's macro arrangement does not fit the node's
north-east leg, which has about 198 um of channels where the base's macro
script asks for 210 um. *utr plan*, section Macros, gives the node's own
arrangement. A share of the 3% IR-drop
limit for the partition was not taken, because that limit is the
specification's own and no hierarchy below the chip's top level is asked for.

The review also recomputed these figures and found that they close: the outline
(about 1,915 x 1,194 um in whole rows and sites, with a notch of about
766 x 537 um), 65.5 to 65.7% of the L-shaped core for cells and macros, the
standard-cell density outside the macros, the macro stack of the south-west
leg, the pins on the notch edges, the power against the 10.9 mW goal, and a CI
run of about 12 minutes.

Timing views and node clock tree of release 1.4
-----------------------------------------------

The work order for corrected timing views of the released layouts, for
utr_node's clock tree and for this table was reviewed against the
requirements, the order, the locked files, the released repository and the
sign-off command's help. The last column gives what covers each case in
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The ECO reads the base's hand-off SPEF (``ECO_INPUTS``, eco/eco.tcl)
       before its slew and hold repairs, and utr_meco names nets that those
       repairs made. Extracting that SPEF again with ten times the cut
       resistance would change the ECO's buffers, and with them the DEFs of
       utr_eco and utr_meco and their release checksums.
     - high
     - The ECO keeps reading the base's parasitics as release 1.2 extracted
       them, from a file of its own. Only the hand-off SPEF, the Liberty views
       and the clock reports take the corrected extraction.
     - ``make released``, which compares the final DEFs of utr, utr_eco and
       utr_meco with release 1.2's checksums. The ECO reads
       build/handoff/eco_input/utr_slow.spef and utr_fast.spef.
   * - V2
     - The same node settings gave 0.123 to 0.205 ns of skew on slightly
       different layouts, and spans judged on the tree's own estimate show no
       detour, whatever is done. One lucky run under 0.15 ns would have sent
       utr_node to ``--release`` with its detours untouched.
     - medium
     - Spans are judged on the global and detailed routes only. The skew
       counts as met only when no routed clock net that goes round a macro is
       longer than twice its span.
     - ``make node-clock-spans`` in ``make signoff``, which fails on any
       clock net round a macro over twice its span on the global or the
       detailed routes, ``make node-clock-spans-fault``, and the global-route
       half in CI (*Outdoor node derivative*, section Clock tree)
   * - V3
     - On the corrected extraction the released layouts read about 0.198 ns
       against the 0.15 ns bound. The order's pending rows for them conflicted
       with N2, which lets no pending row name a released revision, and the
       README was to say that their verdicts do not depend on it.
     - medium
     - The rows are the project's own, with a key without a colon that names
       no sign-off check, or they stand in the README and the release record
       alone if ``--release`` refuses them. The README gives the sign-off
       verdict, the requirements' own scripts and this missed project bound,
       each as it is.
     - no test, since the case is a listed miss. It stands as a project row in
       tb/pending, whose key has no colon, and in the README, section What is
       open.
   * - V4
     - The order said that the views of releases 1.0 to 1.3 were extracted
       with a tenth of the cut resistance, but utr_node's views in release 1.3
       already take the LEF's values.
     - low
     - The statement names utr, utr_eco and utr_meco only.
     - no test. The statement in *utr integration notes* names utr, utr_eco
       and utr_meco only.
   * - V5
     - The order offered the tree builder's clustering and obstruction-aware
       options as a way at the cause. The 80 um sink clustering is already in
       use (the 577 um net spans 179 um), and the obstruction-aware option only
       keeps buffers off the macros, so a fourth attempt with them would repeat
       earlier runs.
     - low
     - Those options no longer count as the attempt. A gate clone, a placement
       region or a scripted grouping of the sinks by macro side does.
     - the fourth attempt in *Outdoor node derivative*, section Clock tree,
       which groups the clock sinks by macro side in a script and copies
       clock gates for the groups. No test checks the choice of attempt.

The review also recomputed these figures and found that they close: the
routed transition target of 0.64 ns (0.8 ns divided by the ratio of 1.25,
which is 0.8509 over 0.681 ns, a target that release 1.4 drops with its cause
found), 2 against 20 ohm per cut, 728.55 against
731.36 ohm on one leaf net (within 0.4%, so an agreement within 1% is
feasible), the 30 passed checks of utr_node, the sign-off's 0.196 ns of skew on
utr, the 0.15 ns bound dating from release 1.1, Metal5 running horizontally in
the technology LEF, and the SDC being written before the SPEF is read, so that
it does not change.

All-layer stepping utr_b of release 1.5
---------------------------------------

The work order for utr_b, an all-layer stepping of the base on its outline and
pins with the register lock and a truthful register answer, was reviewed
against the requirements, the order, the locked limits, the released repository
and the sign-off command's help. The last column gives what covers each case in
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The order asked for a sweep in the testbench while the testbench files
       were still locked, so the first edit would fail the lock check of every
       configuration. The locked functional patch also patches the testbench
       (its ``reg_access`` task) and its README, so an edit near those hunks
       stops ``make meco-src``, and utr_meco and utr_node with it.
     - high
     - The testbench files left the locked set before the order was filed. The
       sweep goes where the functional patch still applies without fuzz.
     - ``signoff lock`` in every sign-off run, and ``make meco-src``, which
       applies the functional patch with no fuzz allowed (``-F0``)
   * - B2
     - The order had utr_b's GDS, netlist and SPEF committed with the other
       views, which the requirements forbid (N1 again).
     - high
     - make builds them into build/handoff. LEF, Liberty at three corners,
       SDC for both modes and both pin orders are committed with ``rebuilt``
       entries.
     - the ``rebuilt`` check of utr_b's sign-off, which holds the committed
       views equal to the built ones. No test looks for a committed GDS,
       netlist or SPEF.
   * - B3
     - The order tested the rule only as "a write answered with csr_err lands
       nothing". The core reset clears the answer's error flag and read data
       at once, while the port still sees the acknowledge through its
       synchronizer, so a COEF write refused because CTRL.enable is 1 can be
       answered without csr_err, and a read in flight returns 0 without it. A
       utr_b that only tied the answer to the SRAM write would pass the
       ordered sweep. The second defect is in every released revision.
     - high
     - The rule covers every access both ways: no csr_err means carried out,
       csr_err means nothing written. The sweep adds a refused COEF write and a
       TABLE read. The specification states how the answer's error and read
       data survive a core reset, and the released revisions' documents list
       the second defect.
     - the testbench's register answer sweep across core_rst_n in every
       revision's bench runs, ``make sweep-fault`` (utr_meco's RTL held to
       utr_b's rule fails), and *utr interface*, section Answers around a
       core reset
   * - B4
     - CI was allowed 30 minutes and any step could move out of it to ``make
       signoff``, which would let utr_b's coverage or mutants leave CI (N5
       again), and the order named no equivalence proof of utr_b's placed
       netlist.
     - medium
     - CI keeps the 20 minute aim with 30 as its ceiling. It runs the function
       sign-off with coverage and mutants on every RTL, and utr_b's flow
       through global placement with early sign-off, floorplan checks and
       equivalence. Only the placement flows of utr and utr_node and the
       node's span step may move.
     - ``make ci`` (tests/ci/run.sh), whose steps and times the release record
       gives
   * - B5
     - utr_b was to run under ``--release`` only if its own checks passed. A
       miss of a sign-off goal such as power, with the own checks passing,
       would put an open row under ``--release`` and fail the run (P5 again),
       while a miss of a project check alone would drop ``--release``,
       although ``--release`` accepts rows whose keys have no colon.
     - medium
     - utr_b runs under ``--release`` unless one of its sign-off items, goals
       included, is pending. A miss of a project check alone is a row whose
       key has no colon, and ``--release`` stays.
     - ``make signoff``, which picks utr_b's bar from tb/pending. No test
       checks the choice.

The review also checked these figures and found that they hold: utr_b's locked
limits differ from utr's only in the 60 ps hold uncertainty, the 0.8 ns
transition and comments, and equal utr_eco's apart from comments. The pins are
placed from the die area alone, so the drop-in pins hold on the base's outline.
The side grouping finds a full-height free column about 192 um wide at x of
about 890 um on the base's macro arrangement. The window in which a write lands
while the answer is csr_err runs four to five core cycles, so a sweep in single
core cycles reaches it.

Closure of utr_b, release 1.6
-----------------------------

The work order that mends utr_b's workload test, its clock skew control and its
spare placement was reviewed against the requirements, the order, the locked
limits, the repository at release 1.5 and the sign-off command's help. The last
column gives what covers each case in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The order's example started the traffic at a fixed cycle beyond every
       revision's bring-up, with no upper bound, and let the new length into
       the goals. utr_b missed its power goal by 0.056 mW over 466.124 us
       (26.1 nJ), so an idle lead-in of about 4 to 9 us would bring its
       average under 10.9 mW, and a testbench change would sign it off.
     - high
     - The TIME and CTRL writes and the traffic start stay at the cycles at
       which they fall on the released revisions, utr_b waits for them, and
       ``workload_ns`` stays at 462,243.864 ns on all five. The record gives
       utr_b's power on both workloads and explains a changed verdict by
       activity.
     - the workload plan (tests/cases/workload_plan.txt) and its anchors, the
       ``workload_ns`` goal of every revision, and runs/b.rst, section Power
       on both workloads
   * - C2
     - ``bring_up`` writes TIME after the coefficient and table loads, and the
       bench's time base counts from that write's answer, so on utr_b the time
       base ran 12 to 13 samples ahead at any fixed cycle. Grant starts are
       rounded to a 16-sample minislot, so start minislots and burst places
       would still differ with a fixed traffic start, and a check of grant and
       beat counts alone would pass.
     - medium
     - The time base load and the enable are anchored too, and the drift check
       compares each grant's start minislot and each burst's first sample
       with the plan.
     - the drift check of the workload run, ``make workload-fault``
   * - C3
     - The order asked to show the released runs unchanged with their FIGURE
       lines, but the workload run printed only the burst ratio and the switch
       cost, and grant counts appeared only in a summary note that also counts
       the prefilled rounds.
     - medium
     - The workload run prints FIGURE lines for its traffic phase's grants and
       beats, held by goals with min equal to max. The comparison uses
       ``workload_ns``, ``power_mw`` and those counts from runs of 66f11b7 and
       of the new commit.
     - the goals ``bench_traffic_grants`` and ``bench_traffic_beats`` of every
       revision, and runs/release.rst, section Release 1.6
   * - C4
     - The locked functional patch and utr_b's patch change tb/utr_tb.sv and
       tb/README.rst and apply without fuzz. A new workload subsection before
       the bench description's last heading breaks the locked patch, and with
       it ``make meco-src``, utr_meco, utr_node, utr_b and ``make released``
       (B1 again).
     - medium
     - Edits go only where both patches still apply, shown by ``make meco-src
       b-src``. utr_b's patch may be regenerated, the locked patch may not.
     - ``make meco-src b-src``, run by every flow of utr_meco, utr_node and
       utr_b
   * - C5
     - Traffic started before the bring-up ends overlaps the register loads
       and the enable, so older checks would fail first and the new drift
       check would not be shown to work. The bench also holds the sign-off's
       limit of twelve runs.
     - low
     - The bad input passes every other check (traffic 165 core cycles early,
       as on utr_b in release 1.5), its failing lines are the drift check's
       own, and it is a fault target, not a new run.
     - ``make workload-fault``

The review also checked these figures and found that they hold: 466,123.864 less
462,243.864 ns is 3.88 us, and 1.24 us is about 165 core cycles. Runs 5 and 6 of
release 1.5 read 0.140 and 0.298 ns, and run 5's mean insertion is 1.634 ns.
utr_b read 10.956 mW with 4.58 mW in its clock network against utr_node's
4.23 mW. The project's limits files and the functional patch equal the locked
copies, and the testbench is not locked.

Power recovery of utr_b, release 1.7
------------------------------------

The work order that takes utr_b's power at the workload from 10.553 to 9.5 mW
with the testbench locked was reviewed against the requirements, the order,
the locked files, the repository at release 1.6 with a clean release run of it,
and the sign-off command's help. The last column gives what covers each case
in release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The order asked for a testbench assertion to hold a higher gate's enable
       rule and for a better test for each surviving mutant, while the
       testbench is locked, utr_b's patch keeps its testbench hunks, and the
       bench may not reach inside the design. Gate and SRAM enables are the
       kind of mutant that no port test sees.
     - high
     - The enable rule is held by an assertion in utr_b's RTL or by a formal
       proof. A survivor is listed in the testbench description with whether
       it can reach a port and why. A missed mutant bar is listed in
       tb/pending.
     - the gating assertions in utr_b's RTL (doc/plan.rst, section Clock
       gating of utr_b from release 1.7), the mutant run on utr_b's RTL and
       the survivors in tb/README.rst
   * - D2
     - The new lock (testbench, workload plan, pending row ``*``) had not been
       tried, and it was not shown that the bare row admits a sign-off row such
       as ``utr_b:goals:power_mw``, on which the order's fallback depends.
     - medium
     - Tried on a clean checkout of cb65c38: ``signoff lock`` passed with 8
       locked files, and with that row added the lock check of utr_b passed.
     - the lock check of every sign-off run of release 1.7
   * - D3
     - The order said the demodulator port carries a beat on about one core
       cycle in twenty. Over the whole workload run it is 5,984 beats in
       61,534 cycles, one in ten. Its busiest run was named "at load", but
       timebase carries 0.169 beats a cycle, not a full load of four channels.
     - medium
     - The figure is one in ten with its counts, the busiest run is named with
       its rate, and the record says that neither run is the full load.
     - runs/b.rst, section Power on the busiest run
   * - D4
     - Both perturbed layouts of release 1.6 start at or after the tree stage
       and share one tree. A new tree from a new netlist is the case that was
       not shown, and in release 1.5 changes before the tree moved the skew
       from 0.140 to 0.298 ns.
     - medium
     - A third perturbed layout with a change before the tree, which makes the
       builder build another tree, reads skew at most 0.15 ns and mean at most
       1.70 ns by both readings, or the miss is found at its cause or listed.
     - runs/b.rst, section Clock skew of release 1.7
   * - D5
     - At the commits of releases 1.0 to 1.5 the testbench differs from the
       locked copy and the workload plan is missing, so the lock check fails
       for those checkouts, and the README's directions for earlier releases
       would no longer lead to SIGNOFF PASS.
     - medium
     - The README's section on earlier releases says which testbench and
       limits each was judged with.
     - README, section Building an older release

The change of utr_b's clock gating (doc/plan.rst, section Clock gating of utr_b
from release 1.7) was reviewed before its RTL was written, against the plan
text, the analysis of the free registers behind it, the order, utr_b's RTL of
release 1.6 and the power reports. No register was found that would change on
an edge on which its proposed gate is closed, including reset release, register
writes, abort paths and write-back clears. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The proposed assertion skipped the reset period, in which core_in_reset
       (no reset of its own) must load 1. In the four-state check the core
       reset is unknown for two edges, so an assertion in the reset's else
       branch would fail on X. For a shared gate, a written-out next value
       would be a second copy of the logic, not what the registers load.
     - high
     - Each gated group forms its next value in an always_comb block that its
       always_ff block loads, and the assertion reads those signals, with
       unknown values excluded. The reset sequence is checked on every edge,
       and its enable is asserted high during a core reset.
     - the assertions in utr_b's RTL, the four-state check, the testbench on
       the RTL
   * - E2
     - The plan gave no expected saving. At 4.5 uW a flop the analysis's
       1.05 mW equals what 9.5 mW needs, but several new gates open far more
       often than that assumes, so gating saves 0.85 to 1.0 mW.
     - high
     - The plan gives each gate's expected open share and the saving as a
       range, says that gating alone may not reach 9.5 mW, and names the
       levers that close the rest. Open shares are read again on the new RTL.
     - runs/b.rst, sections Changes of release 1.7 and Power before and after
   * - E3
     - The rule is held only on the traces that the locked testbench and the
       lockstep runs reach, although each enable's rule holds for any state
       and a one-step proof would be cheap. The plan had no comparison of
       release 1.6's RTL with the new one.
     - medium
     - The lockstep comparison of release 1.6's utr_b RTL with the new one is
       added. No formal proof is made, and the record says so.
     - ``make lockstep-b`` and ``make lockstep-b-fault``
   * - E4
     - The order caps placed cells and cell area at release 1.6's figures, and
       the new gates, their enables, copies and leaf buffers add to both. The
       plan gave no budget.
     - medium
     - The plan gives the budget and what pays for it, and the counts are read
       after synthesis and after the tree.
     - runs/b.rst, section Final figures of release 1.7
   * - E5
     - The fetch queue's enable used queue_pop, which hangs on the NCO's
       accumulator carry, the design's worst setup path, and the gate's check
       comes earlier than its registers'.
     - medium
     - The enable takes the NCO's act register, which covers the same edges.
     - utr_b's RTL, the setup slack of the sign-off
   * - E6
     - It was not said which runs act on the assertions. The sign-off's
       netlist runs do not, and an ``if ... $error`` form adds branches that
       are never taken and lowers the branch coverage.
     - medium
     - Assertions are written as ``assert`` under ``ifndef SYNTHESIS``, and
       the plan names the runs that enforce them.
     - the planted fault of runs/b.rst, section Proof that the function holds
   * - E7
     - The SRAM paragraph said both pins were qualified "as on the coefficient
       macros", which drive their pins without a gate. The change adds AND
       gates, new for these pins.
     - low
     - The plan describes the AND gates, gives the reason a registered form is
       not used, and the pins are timed through the gates.
     - doc/plan.rst, the sign-off's timing of utr_b
   * - E8
     - The reset sequence gate opened after a reset only through the
       asynchronous clear of release_count, whose arc to Q is not timed.
     - low
     - The enable also takes the core reset level.
     - utr_b's RTL, the reset sweep of the testbench
   * - E9
     - Figures in the plan could not be traced to the reports.
     - low
     - Each figure cites the report in runs/b.rst that gives it.
     - runs/b.rst, section Where the power goes at release 1.6
   * - E10
     - Most gated registers share an always block with registers that stay
       free, and the plan did not say so.
     - low
     - The plan lists the splits, and every register keeps its name and index.
     - the equivalence proofs and the power report of release 1.7
   * - E11
     - Enable terms that no reachable state needs, such as head at 7, give
       mutants that no test can kill.
     - low
     - Such survivors are listed in the testbench description with the reason
       they cannot reach a port.
     - the mutant run on utr_b's RTL, tb/README.rst
   * - E12
     - The plan said the grouping follows section Clock grouping unchanged,
       though its counts change if a new gate's registers straddle a macro,
       and claimed that a density raised by 0.01 builds another tree before
       any run showed it.
     - low
     - The counts are read again from the new layout, and the record shows
       that the perturbed tree differs.
     - runs/b.rst, section Clock skew of release 1.7
   * - E13
     - u_estimator.dividing and u_nco.active stay free but were not named.
     - low
     - The plan names them with the reason.
     - doc/plan.rst

On the first layout with the new gating, core_clk missed its skew bound
(0.227 ns), and one cause was a tree cell that the post-tree step had moved into
the free column, 860 um from its loads. A change of that step's rule in section
Clock grouping was reviewed before its script was written. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The step moved every tree cell alone on its side of a macro, although
       the routing rule binds only past twice a net's pin span. By estimates
       from the pins, none of the four nets whose cells were moved would have
       broken it where the builder put the cell, and only one came near
       (1.52 times).
     - high
     - Move a cell only when the estimated way round the macro's nearer end
       exceeds 1.5 times the net's pin span, with margin under the check's
       factor of 2.
     - flow/cts_post_macros.tcl, ``make b-clock-spans`` on both routes
   * - F2
     - The proposal named the moved cell's branch as the cause of the whole
       skew, but without it the skew was still 0.186 ns: another moved cell's
       leaves and a branch that no move touched were late too.
     - high
     - Take the skew fix from a run with F1 applied, and report the skew with
       the late and early branches named.
     - runs/b.rst, section Clock skew of release 1.7
   * - F3
     - A "nearer end" judged by the cell's own x pointed east for a cell whose
       driver and other loads stood west.
     - high
     - Judge a move by the estimated lengths of the nets, not by the cell's
       place. Made moot by F1, since no cell is moved east.
     - flow/cts_post_macros.tcl
   * - F4
     - An east landing at the cell's height can fall in a halo or on B3 or B2,
       and the legalizer then moves it without the side test.
     - high
     - Take landings from the rows and halos. Made moot by F1, since the
       column stays the only landing.
     - flow/cts_post_macros.tcl
   * - F5
     - "Nearer end" suits only the coefficient pair. T, B1 and B0 have no room
       at their west ends, and B2 and B3 none at their east ends.
     - medium
     - Define landings per macro end. Made moot by F1.
     - doc/plan.rst, section Clock grouping
   * - F6
     - The loop stops after four passes without saying whether moves were still
       due, and east landings could cycle.
     - medium
     - Count and print the nets still parted after the last pass.
     - the step's log line of nets left across a macro
   * - F7
     - A large change of delay from a move is seen only at the end, and the
       span check passes a long net that no macro parts.
     - high
     - Print each moved cell's net length against its span, and each net left
       across a macro. The skew before and after the moves is not printed.
     - the tree step's log
   * - F8
     - On a tie the lone side is "below", which can move a leaf away from its
       registers.
     - low
     - Never move a leaf away from its registers. Left open: ties remain, and
       the step prints every move.
     - the tree step's log
   * - F9
     - The proposed text kept "every such tree cell is moved", miscounted the
       cell's registers (20, not 15) and overstated the delay.
     - medium
     - State the rule as in F1, and keep the account of the run in the run
       record.
     - doc/plan.rst, runs/b.rst
   * - F10
     - The counts in section Clock grouping were release 1.6's.
     - medium
     - Read them again from the release 1.7 layout.
     - doc/plan.rst, section Clock grouping

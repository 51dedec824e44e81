Metal-only register lock
========================

The metal-only revision (utr_meco) fixes a defect of the release RTL after the
base layers are frozen. The estimator reads PREAMBLE0 to PREAMBLE3 and THRESHOLD
while an estimate runs, so a write while grants are in flight changed the
estimate under way. In utr_meco such a write is refused with csr_err while the
register lock is set, and the ID version reads 0x02 (*utr interface*, section
Preamble and threshold). Every cell of utr_eco keeps its master and place, fill
included, and the change is made with spare cells and metal alone.

You rebuild it with ``make meco-gds handoff-meco``, which takes about a minute
on eight threads after utr_eco.

The patch
---------

The change is ``eco/functional.patch``, which ``make meco-src`` applies to a
copy of rtl/, tb/ and model/ in build/meco/src. The release RTL stays as it is.
In the scheduler the busy term is brought out as ``slot_busy``, the value that
STATUS.busy takes at the next edge. In the register block a THRESHOLD or
PREAMBLE write is an access error while ``resampler_busy || slot_busy``, and the
ID constant reads 0x02. The testbench patch adds ``config_lock``, chained into
the registers run, and expects version 0x02 in every run. The model predicts no
register behaviour and is unchanged. Run once against the release RTL, the
patched testbench failed every run on the ID check and the chained run also on
the lock:

.. code-block:: text

    ERROR 663.864 ns: ID reads 0x55540106
    ERROR 440603.864 ns: THRESHOLD write of 0x3fffffff taken, expected it refused
    ERROR 460743.864 ns: PREAMBLE0 write of 0x2be9f759 taken, expected it refused
    BENCH FAIL: 275 errors

On the patched RTL the twelve runs pass, with coverage at 99.75% of lines and
99.24% of branches and 29 of 30 mutants caught (20 of 20 in control logic).

``make meco-synth`` synthesizes the patched copy into build/meco/synth, which is
the revision's ``files.synth``. Against the release RTL the patch changes the
next-state functions of eight registers' inputs: the five clock gates of
THRESHOLD and PREAMBLE0 to PREAMBLE3 (their enables), err_hold, and rdata_hold
bits 8 and 9.

Mapping onto spares
-------------------

``eco/meco.tcl`` builds the new logic by hand from 9 spares of clusters c16,
c20 and c24, and holds one input of the release logic on a tie-low net of
cluster c12. It taps existing nets of the routed utr_eco layout and moves eight
existing pins. Where it could, it changes an input of a release gate rather
than its output, so that the gate keeps its drive and its wires to the register
or clock gate. Each spare is the free one of its kind whose wires to the cells
it joins (the drivers of its inputs and the cells its output reaches, spares
already taken included) are shortest in sum, and the router's retry
(``tools/meco_route.sh``) set none aside.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - new net
     - cell
     - spare
     - function
   * - meco_unlocked_raw, meco_unlocked
     - NOR2, BUF
     - c24
     - not (busy or slot_busy), formed between the busy register, busy's
       next-state driver and err_hold, and buffered for the wire to c20
   * - meco_locked
     - INV
     - c24
     - the lock, 27 um from err_hold
   * - meco_threshold_select_n
     - AOI21
     - c20
     - not (THRESHOLD selected and unlocked), in place of the select's
       complement on input A of THRESHOLD's enable NOR, whose output and wires
       to the clock gate stay
   * - meco_pattern_write, meco_pattern_enable_n
     - NAND2, NAND2
     - c24
     - the shared low-active enable of the four PREAMBLE words, inverted and
       qualified, moved onto the four enable gates
   * - meco_config_write
     - OAI21
     - c24
     - a THRESHOLD or PREAMBLE write that the release logic takes, straight
       from the release logic's THRESHOLD select complement and write term and
       its low-active PREAMBLE enable
   * - meco_error
     - MUX2
     - c24
     - err_hold's input: the release input, or the lock for such a write, which
       has no other access error
   * - meco_version1_term
     - OR2
     - c16
     - input A2 of the OAI21 in ID bit 9's read cone (``_42706_``), ORed with
       the ID decode
   * - spare_c12_tielo_4_net
     - (tie-low)
     - c12
     - input B1 of the AOI21 in ID bit 8's read cone (``_42676_``), which took
       the ID decode

The ID version moves from 0x01 to 0x02 inside the read multiplexer, not at the
registers' data inputs. In bit 8's cone the ID decode enters one AOI21 as a
term ORed with the others, and that input now sits at 0. In bit 9's cone the
OR2 adds the decode to an input of the OAI21 whose other input is the read
qualifier that qualifies the decode in bit 8's cone, so bit 9 reads 1 exactly
when bit 8 did. The two pins are named in the Makefile; the script checks that
bit 8's pin is on the ID decode, and the sign-off's equivalence checks prove
the whole mapping. The tapped nets are those of the synthesized netlist, and
``eco/find_nets.py`` checks each by random simulation of its cone before the
script runs:

.. code-block:: text

    find_nets: PASS _19414_ equals the target
    find_nets: PASS _04619_ equals the target
    find_nets: PASS _02106_ equals the target
    find_nets: PASS _02105_ equals the target's complement
    find_nets: PASS _04617_ equals the target

No spare flop is used. A flop would take its clock from the leaf net of a
neighbouring register and stay out of the scan chains (*utr plan*, section
Spare cells).

Routing the changed nets
------------------------

The router also moves neighbouring wires and clock trunks when it reroutes, and
neither FIXED wires nor dont_touch stop it. ``eco/route_changed.tcl`` therefore
reads the patched DEF into a session of its own and makes every other net
special, shape by shape, so that the router can't touch it. It keeps the old
wiring of each existing net whose pins changed, less the branch to each pin
that the net lost (``eco/cut_pins.py``), and routes only the new connections on
Metal1 to Metal3. ``eco/splice_def.py`` then appends the new paths to the net's
old text in the DEF, and trims a new wire that runs along an old one, which
OpenROAD's extraction would leave open. The rule then extracts the changed nets
from the spliced DEF and requires each to be one RC network.

The first mapping of release 1.2 routed every changed net anew. Ten of them
were existing nets whose old wires reach Metal4 and one Metal5, so Via3 to
Metal5 changed and the frozen layers check failed; since then only the new
connections are routed. When the detailed router finds no access point for a
spare's pin (a spare output shut in by the held wires of a tie net, as
``spare_c24_inv_1_0`` was then), ``tools/meco_route.sh`` sets that spare aside
and takes the next one. On the current mapping it set none aside:

.. code-block:: text

    ECO: 20 changed nets to route on Metal2 to Metal3, 8 of them kept and extended, 5 only cut, 0 removed
    ECO: router violations 0 new (168 left in all, 169 before routing)
    ECO: Metal2   wire   1088.7 um
    ECO: Metal3   wire   1400.3 um
    trees: PASS 25 nets, each with its pins in one RC network
    compare: PASS 25 nets differ, all of them listed as changed, no shape on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    masks: PASS 5 layers changed, none of the 53 fixed layers

25 nets have pins that the change moves: 11 new nets, 8 existing nets of the
design and 6 tie nets of the clusters, none of which lost every load. The
sign-off's ``nets_rerouted`` goal is bounded at 25. The router's own checker
counts 168 markers in the whole layout, none on a changed net, between the
ports and the notch's blockages; the sign-off's routing check passes. The GDS
comparison (``make masks-meco``) finds changed shapes on Metal1, Via1, Metal2,
Via2 and Metal3, so a metal spin of this revision remakes those five masks.
Metal1 and Via1 change only in the via pads at the new and lost pins.

The views database is utr_eco's database with the same change made and the
changed nets' wires rebuilt from the spliced DEF (``eco/meco_db.tcl``). A
database read back from the DEF has the same shapes, but its extraction reads
the clock nets about 20 ohms higher at each pin. On the unchanged trees that
gave 0.208 ns of core_clk skew against utr_eco's 0.127 ns, so the clock report
and the Liberty views are taken from the database that utr_eco's came from.

Figures
-------

From ``signoff run signoff/utr_meco.toml --release`` and ``make meco-paths`` on
the layouts of commit 88b6137, which release 1.10's clean run rebuilt
unchanged (runs/release.rst, section Release 1.10):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - utr_eco
     - utr_meco
     - bound
   * - power at the workload, typical
     - 10.596 mW
     - 10.597 mW
     - 19.6 mW
   * - setup, func, slow
     - +0.483 ns
     - +0.479 ns
     - 0
   * - hold, fast, 60 ps
     - +0.071 ns
     - +0.071 ns
     - 0
   * - worst transition, slow
     - 0.707 ns
     - 0.759 ns, at spare_c20_a21oi_1_0/A1
     - 0.8 ns
   * - core_clk skew and mean insertion, slow
     - 0.144, 1.482 ns
     - 0.144, 1.482 ns
     - 0.15 ns
   * - least setup slack through a spare, slow
     - --
     - +1.728 ns
     - 0
   * - least hold slack through a spare, fast
     - --
     - +0.394 ns
     - 0
   * - nets rerouted
     - --
     - 25
     - 25
   * - cells added, removed, moved or resized
     - --
     - 0
     - 0

The worst transition is on the THRESHOLD select, which an inv_1 with eight
loads drives from x = 952 um to the AOI21 in c20; it was the same net in
release 1.9's mapping. The worst paths through a spare:

.. code-block:: text

    PATHS: spare_c16_or2_1_1/X        sg13g2_or2_1   setup slack   1.728 ns to u_csr.rdata_hold[9]$_DFF_PP0_/D
    PATHS: spare_c24_mux2_1_0/X       sg13g2_mux2_1  hold slack   0.394 ns to u_csr.err_hold$_DFF_PP0_/D

Spares used, of the 1,080 spares and 360 tie cells: one each of a21oi_1,
buf_2, inv_1, mux2_1, nor2_1, o21ai_1 and or2_1, two of nand2_1, and one more
load on a tie-low cell of c12. Clusters c16, c20 and c24 are no longer
complete, and the farthest logic cell from a complete cluster is now 348.2 um
away (``make physical-meco``), so a second change near the register block
would take its spares from c12, c19, c23, c25 and c28.

History of the mapping
~~~~~~~~~~~~~~~~~~~~~~

The first mapping of release 1.2, with 19 spares taken by distance alone, hung
them on long taps of weak drivers: 31 pins broke the 0.8 ns transition limit,
one net extracted open, and the ID bit 8 path missed setup by 0.88 ns. Releases
1.2 to 1.9 then formed each signal beside the cells it served, with the ID read
(address 0, not the MEM state, a read) built from an OR2 and an OAI21 and the
ID bits changed at or next to the registers' data inputs. On release
1.9's new base the nearest clusters stood 110 to 300 um from those inputs, so
that mapping broke the limit at 11 pins (1.172 ns) and a second one at 16 pins
(0.971 ns). The current mapping, the third on that base, reaches the ID bits
inside the read multiplexer and puts the answer's spares beside err_hold.
Release 1.9's script is at commit 5dc712f (runs/release.rst, sections Release
1.9 and Release 1.10).

Not run or left open
--------------------

- The testbench checks the two boundary cycles of the lock only through the
  ports, by sweeping a write across a dispatch and across the last beat. A lock
  that is one cycle early or late would also pass it. The lockstep comparison
  checks every refused write against the patched RTL's own lock window, which
  is the RTL's and not the netlist's.
- The lockstep comparison does not compare the beats, statuses and table
  updates of bursts whose estimate ran while a register differed between the
  two versions, so a fault seen only in such bursts would be missed there.
- The spare flops and clusters are not tested by simulation. Their ties are
  checked by the physical check, and their function by the sign-off's
  equivalence checks where the change uses them.
- The stricter antenna deck and the density rules were not run, as for the
  other revisions.

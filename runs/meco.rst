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

``eco/meco.tcl`` builds the new logic by hand from 14 spares of clusters c19 and
c24 and the tie-high cell of c24. It taps existing nets of the routed utr_eco
layout and moves eleven existing pins. Where it could, it changes an input of a
release gate rather than its output, so that the gate keeps its drive and its
wires to the register or clock gate.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - new net
     - cell
     - spare
     - function
   * - meco_unlocked_raw, meco_unlocked
     - NOR2, BUF
     - c19
     - not (busy or slot_busy), formed beside the busy register and buffered
       for the 330 um to c24
   * - meco_locked
     - INV
     - c24
     - the lock
   * - meco_threshold_select_n
     - AOI21
     - c24
     - not (THRESHOLD selected and unlocked), in place of the select's
       complement on input A of THRESHOLD's enable NOR, whose output and wires
       to the clock gate stay
   * - meco_pattern_write, meco_pattern_enable_n
     - NAND2, NAND2
     - c24
     - the shared low-active enable of the four PREAMBLE words, inverted and
       qualified, moved onto the four enable gates
   * - meco_threshold_write, meco_no_config_write
     - NOR2, NOR2
     - c24
     - no THRESHOLD or PREAMBLE write that the release logic takes
   * - meco_error
     - MUX2
     - c24
     - err_hold's input: the release input, or the lock for such a write, which
       has no other access error
   * - meco_not_id_read, meco_id_read_n, meco_id_read
     - OR2, OR2, OAI21
     - c24
     - an ID read (address 0, not the MEM state, a read); the OAI21 takes its
       third input from the tie-high cell
   * - meco_version0_term
     - XOR2
     - c24
     - input A of bit 8's NAND, lifted by an ID read
   * - meco_version1_term
     - AND2
     - c24
     - input A of bit 9's NAND, lowered by an ID read

An ID read holds exactly one input of bit 8's NAND at 0 and every other input of
both NANDs at 1, which a random simulation of the two NANDs' cones showed, so
bit 8 is cleared by lifting that input and bit 9 is set by lowering its own input
A. The equivalence checks of the sign-off prove the whole mapping. The tapped
nets are those of the synthesized netlist, and ``eco/find_nets.py`` checks each
by random simulation of its cone before the script runs:

.. code-block:: text

    find_nets: PASS _00651_ equals the target's complement
    find_nets: PASS _03082_ equals the target
    find_nets: PASS net5573 equals the target
    find_nets: PASS _05307_ equals the target
    find_nets: PASS _03102_ equals the target
    find_nets: PASS _05305_ equals the target's complement
    find_nets: PASS _05306_ equals the target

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

The first try routed every changed net anew. Ten of them are existing nets whose
old wires reach Metal4 and one Metal5, so Via3 to Metal5 changed:

.. code-block:: text

    fail layer/Via3: 9 changes: _00651_ (Via3_XY gone from 1332.96 423.78), ...
    fail layer/Via4: 1 changes: _05306_ (Via4_YX gone from 968.64 582.96)

The detailed router found no access point for the output of spare
``spare_c24_inv_1_0``, which the held wires of a tie net shut in.
``tools/meco_route.sh`` sets such a spare aside and takes the next one, and the
second attempt routed:

.. code-block:: text

    ECO: 30 changed nets to route on Metal2 to Metal3, 11 of them kept and extended, 3 only cut, 1 removed
    ECO: router violations 0 new (176 left in all, 177 before routing)
    ECO: Metal2   wire   1053.0 um
    ECO: Metal3   wire    901.9 um
    trees: PASS 33 nets, each with its pins in one RC network
    compare: PASS 34 nets differ, all of them listed as changed, no shape on Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    masks: PASS 5 layers changed, none of the 53 fixed layers

34 nets have pins that the change moves: 15 new nets, 12 existing nets of the
design and 7 tie nets of the two clusters, one of which lost every load and was
removed. The sign-off's ``nets_rerouted`` goal is bounded at 34. The router's
own checker counts 176 markers in the whole layout, the same as on utr_eco,
between the ports and the notch's blockages; the sign-off's routing check
passes. The GDS comparison (``make masks-meco``) finds changed shapes on Metal1,
Via1, Metal2, Via2 and Metal3, so a metal spin of this revision remakes those
five masks. Metal1 and Via1 change only in the via pads at the new and lost pins.

The views database is utr_eco's database with the same change made and the
changed nets' wires rebuilt from the spliced DEF (``eco/meco_db.tcl``). A
database read back from the DEF has the same shapes, but its extraction reads
the clock nets about 20 ohms higher at each pin. On the unchanged trees that
gave 0.208 ns of core_clk skew against utr_eco's 0.127 ns, so the clock report
and the Liberty views are taken from the database that utr_eco's came from.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - utr_eco
     - utr_meco
     - bound
   * - power at the workload, typical
     - 10.46 mW
     - 10.46 mW
     - 19.6 mW
   * - setup, func, slow
     - +0.461 ns
     - +0.461 ns
     - 0
   * - hold, fast, 60 ps
     - +0.044 ns
     - +0.044 ns
     - 0
   * - worst transition, slow
     - 0.693 ns
     - 0.693 ns
     - 0.8 ns
   * - core_clk skew and mean insertion, slow
     - 0.127, 1.564 ns
     - 0.127, 1.564 ns
     - 0.15 ns
   * - least setup slack through a spare, slow
     - --
     - +1.589 ns
     - 0
   * - least hold slack through a spare, fast
     - --
     - +0.434 ns
     - 0
   * - nets rerouted
     - --
     - 34
     - 34
   * - cells moved or resized
     - --
     - 0
     - 0

The sign-off's frozen figures count one cell added and one removed, while its
base layers check finds no change in any cell's master or place. The two counts
match the tie-high cell of c24, which now drives a net, and the tie-low cell
whose loads were all taken, which now drives none. That was not traced in the
sign-off's own files. The first mapping, with 19 spares taken by distance alone, hung them on
long taps of weak drivers: 31 pins broke the 0.8 ns transition limit, one net
extracted open, and the ID bit 8 path missed setup by 0.88 ns. The mapping above
forms each signal beside the cells it serves and keeps the THRESHOLD enable and
the ID bits on their own drivers and wires, and the worst path through a spare
now has 1.589 ns in hand (``make meco-paths``):

.. code-block:: text

    PATHS: spare_c24_xor2_1_0/X       sg13g2_xor2_1  setup slack   1.589 ns to u_csr.rdata_hold[8]$_DFF_PP0_/D
    PATHS: spare_c24_mux2_1_0/X       sg13g2_mux2_1  hold slack   0.434 ns to u_csr.err_hold$_DFF_PP0_/D

Spares used, of the 1,080 spares and 60 tie-high cells: one each of a21oi_1,
and2_1, buf_2, inv_1, mux2_1, o21ai_1, xor2_1 and tiehi, two each of nand2_1 and
or2_1, and three of nor2_1, all in c19 and c24. Clusters c19 and c24 are no
longer complete, and the farthest logic cell from a complete cluster is now
336.8 um away, so a second change near the register block would take its spares
from c12, c20, c23, c27 and c28.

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

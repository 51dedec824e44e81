utr plan
========

utr is the upstream burst timing tracker and polyphase resampler of a DOCSIS
headend burst receiver. It takes four upstream channels of 12-bit I/Q samples
from the down-converter, at two samples per symbol (10.24 Msps per channel). For
every burst that the MAC scheduler grants, it finds the preamble, measures the
burst's timing error to 1/64 sample, resamples the burst at the corrected timing
and hands the samples to the demodulator at the same rate, one complex output
per core cycle within a burst.

One estimator and one resampler serve the four channels. A burst is resampled in
slices, so a buffer of 256 samples per channel serves bursts of any length. A
timing table keeps each modem's ranging offset, fractional phase and rate
offset, and each estimate corrects the stored timing for the modem's next burst.

The block is hardened in IHP SG13G2 as one flat partition with its seven SRAM
macros inside, at TAPS = 6 (taps per phase of the resampler). The requirements
estimate about 32,000 placed cells. Section Sizes and margins corrects the planned
size to release 1.2's 36,165 placed cells of logic, because the library's fanout
limit adds buffer trees, plus 1,440 spare cells. There is no lower level of hierarchy,
so flat timing across a hierarchy does not apply. Times are in ns, lengths in um,
areas in um2, positions in samples (one sample is 97.66 ns) and fractional timing
in 1/64 sample. The ports, registers and all rules that you can observe at them,
including the bit-exact arithmetic, are in *utr interface*.

Data flow
---------

Samples arrive on sample_clk. Each intake registers its channel bus, counts
samples in a 16-bit channel count, writes each sample into its burst buffer at
the count's low 8 bits as {8'b0, Q, I}, and publishes the count in Gray code.

Grants arrive on core_clk and wait in the grant queue. Dispatch moves the head
into its channel's estimate slot, reads the modem's timing table entry and forms
the expected first preamble sample in the core's sample time. When the channel's
window has been written, the estimator correlates it against the preamble
pattern, picks the peak and interpolates it. The tracker update goes to the
table at once, and the burst moves to its channel's resample slot. The scheduler
chooses which slot the resampler serves. The NCO steps through the burst, moves
the delay line and chooses a coefficient phase for every output, and the FIR
produces one corrected sample per cycle into the output FIFO. The register port
on reg_clk reaches the control registers, the time base, the coefficient
memories and the timing table.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - module
     - instance
     - clock
     - function
   * - utr_intake
     - u_intake0 to u_intake3
     - sample
     - bus register, channel count, buffer write, Gray count, settled mark
   * - utr_sram_2p256x32
     - u_buffer0 to u_buffer3
     - sample, core
     - burst buffers, written on port A and read on port B
   * - utr_grant_queue
     - u_grant_queue
     - core
     - 16-entry flop FIFO of grants
   * - utr_dispatch
     - u_dispatch
     - core
     - pops the head, checks it, reads the table, computes the start
   * - utr_timing_table
     - u_timing_table
     - core
     - 256x64 table macro and its single port with fixed priority
   * - utr_fetch
     - u_fetch
     - core
     - buffer read ports with read data registered at the macro, and a
       7-entry prefetch queue for the resampler
   * - utr_estimator
     - u_estimator
     - core
     - 9-lag correlation, peak search and interpolation
   * - utr_scheduler
     - u_scheduler
     - core
     - four estimate and four resample slots, slices and switches
   * - utr_nco
     - u_nco
     - core
     - phase accumulator with 24 fraction bits, shift and phase decision
   * - utr_delay_line
     - u_delay_line
     - core
     - TAPS complex samples, shifted by 0, 1 or 2
   * - utr_coef
     - u_coef
     - core
     - two 64x64 coefficient macros, C0 and C1
   * - utr_fir
     - u_fir
     - core
     - 2 x TAPS products of 12 x 10 bits, sums, rounding and saturation
   * - utr_output
     - u_output
     - core
     - output FIFO of 8 beats and the demodulator port
   * - utr_csr_port
     - u_csr_port
     - reg
     - register port and the reg side of the handshake
   * - utr_csr
     - u_csr
     - core
     - registers, time base, origins, coefficient and table access
   * - utr_reset_sync
     - u_core_reset, u_sample_reset, u_reg_reset
     - own
     - one reset synchronizer per domain

Synchronizers, reset synchronizers, clock gates (sg13g2_slgcp_1) and the SRAMs
are used only through their wrappers, utr_sync, utr_reset_sync, utr_clock_gate
and utr_sram_*.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - clock
     - frequency
     - period
     - source
   * - core_clk
     - 133.12 MHz
     - 7.512 ns
     - 13 times the 10.24 MHz DOCSIS master clock
   * - sample_clk
     - 96 MHz
     - 10.417 ns
     - the ADC, asynchronous to core_clk
   * - reg_clk
     - 50 MHz
     - 20.0 ns
     - the register host, asynchronous to both

In shift mode all three clocks run at 40 ns. Each clock has its own tree with
leaf clusters of at most 8 and at most 80 um across, and the SRAM clock pins are
balanced with the registers around them. Every layout builds and repairs its
trees on the technology LEF's cut resistance and estimates wires from the kit's
extraction rules (flow/rc.tcl), so that the tree is balanced on what the
sign-off extracts. The platform's own RC settings put a tenth of the LEF's cut
resistance (2 ohm against 20 ohm on Via1 to Via4) into the database.

core_clk skew must be at most 0.15 ns and its mean insertion at most 1.70 ns at
the slow corner on every revision, counted over registers. The tree builder's
-max_skew bounds the tree's own skew together with its reserve for routing,
about 0.1 ns, so it is set to the 0.15 ns target. After detailed routing the
router evens out the routed tree on extracted wires with 1.12 times the kit's
nominal capacitance, at which the sign-off reads the slow corner. Its rounds
count the SRAM clock pins and the gates among the sinks, so a scripted step then
reads the registers' arrivals on the same extraction and puts a buffer in front
of the cell that drives each branch whose registers arrive more than 0.12 ns
before the latest register (tools/clock_skew_eco.tcl). The buffers stay only
where they moved their branch into that window, and the repair of setup and hold
follows.

A register that loads only under an enable sits behind a clock gate
(utr_clock_gate) whose enable is that load condition, and its always_ff loads on
every edge of the gated clock, so no hold multiplexer is built. Of the 5,795
registers, 5,284 are gated this way in 143 gates. The synchronizers, the reset
synchronizers, half of the register port on reg_clk and registers that change on
most edges stay on the free clocks. scan_en opens every gate in shift. A
register that is loaded from a port shared by many gated registers gets its data
through an AND with the load condition, so that the port's toggling between
loads does not reach the registers (the grant queue).

Because core_clk is 13 times the master clock, 13 core cycles are one sample
time. The core counts sample time with a prescaler on core_clk, and no port uses
a divided clock, so the integrator supplies no phase of the master clock. The
channels deliver samples at the ADC's rate, which is not locked to the master
clock, so each channel's count drifts slowly against the sample time. The origin
tracking below follows that drift.

Every signal that changes clock domain uses one of the schemes below. Each
crossing is constrained with set_max_delay 7.5 ns without clock latency and a
hold false path. The bound is just under one core_clk period, so a held bus has
settled before the synchronized qualifier that admits it, and the bits of a Gray
count arrive well within the time between two count changes. The acknowledge
and the core reset state are bounded at 3 ns with the clock latencies of both
ends instead. The core raises its reset state one core_clk cycle after any
acknowledge that it raised before the reset, so the acknowledge always reaches
the port's first stage at least 4.5 ns, less the reg_clk insertion delay, ahead
of the reset state, and the port takes it first.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - from
     - to
     - signal
     - scheme
   * - sample
     - core
     - channel counts, 4 x 16 bits
     - Gray code, two-stage synchronizer
   * - sample
     - core
     - count settled marks, 4 x 1 bit
     - two-stage synchronizer, each mark rising one count after its count
       passed 256
   * - sample
     - core
     - sample domain reset state
     - two-stage synchronizer
   * - reg
     - core
     - request level
     - two-stage synchronizer
   * - reg
     - core
     - write flag, address, write data
     - held by the port, also through its reset, copied by the core when it
       takes the request
   * - core
     - reg
     - acknowledge level, busy level, core reset state
     - two-stage synchronizer
   * - core
     - reg
     - read data, error flag
     - held by the core, taken by the port on the synchronized acknowledge
   * - ports
     - each domain
     - core_rst_n, sample_rst_n, reg_rst_n
     - reset synchronizer of the domain

The register handshake is four-phase. The core returns a busy level from the
moment it takes a request until it has seen the request fall after its
acknowledge. After its own reset the port waits until its synchronizers hold
the core's levels, and then starts an access only when the core is out of reset
and both busy and acknowledge read low. After a core reset the core takes a
request only once it has seen the request level low, so a request raised before
the core reset is never carried out after it.

Resets
------

Each domain has its own reset, active low and asserted asynchronously at the
port. In test_mode every reset synchronizer passes its port straight through, so
the tester controls the reset pins.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - reset
     - synchronizer
     - clears
     - keeps
   * - core_rst_n
     - asserted and released on core_clk edges, two stages
     - queue, slots, scheduler, NCO, output FIFO, time base, origins, registers
     - table, coefficient and buffer contents
   * - sample_rst_n
     - asserted at once, released after two sample_clk stages
     - intake registers and channel counts
     - nothing that is read again
   * - reg_rst_n
     - asserted at once, released after two reg_clk stages
     - port handshake state
     - the held command, every core state

The core reset is asserted through the synchronizer as well as released, so every
core register, including those at the SRAM inputs, clears right after one
core_clk edge. The macros then see clean address, data and enable values at their
next edge, and a table or coefficient write in flight either completes or never
starts. One that completes is still answered with csr_err, because the port sees
the core in reset before the answer. An asynchronous clear could change those
inputs close to a macro clock edge and corrupt the contents that the core reset
must keep. core_clk must run while core_rst_n is low, for at least 4 cycles. The
net from the synchronizer to the register reset pins is timed for recovery and
removal at both corners and has no false path.

The register port learns of a core reset through a synchronizer on reg_clk, so
it can raise a request before it sees a short reset. The core therefore shows
the reset to the port until 16 core_clk cycles (120 ns) after the release, and
takes a request only after that and once it has seen the request level low. The
port sees the level within 3 reg_clk cycles (60 ns), and the core sees a dropped
request within 3 core_clk cycles, so a request that the port refuses is never
taken by the core, and one that the core takes is never refused.

Every register resets to 0, because the scan flop has a reset and no set.
CTRL.minislot_shift is therefore stored as the shift XOR 3, which reads back as 3
after a reset.

The sample reset can act asynchronously. A write that it cuts short can damage
only words that are never read again, because the count restarts at 0 and the
core reads only samples written after that. Until a channel's count reaches 256,
the buffer's depth, a burst whose window or first outputs would reach below
count 0 ends late, however its slot was loaded. Each intake keeps a settled mark
that its own reset clears and that rises once its count has passed 256, and the
core receives it with the count, so a count that has wrapped past 0 is never
taken for a restarted one, also after a core reset.

Used alone, each reset leaves the other domains running:

* After a core reset, the sample domain has gone on writing and the register port
  has answered every request with csr_err. You load TIME, which recaptures the
  origins and opens the grant port, and then set CTRL.enable. The demodulator has
  seen every open burst dropped without an end beat.
* After a sample reset, the core has ended every burst that was in flight when
  the reset began with status 3, and kept the queued grants. It captures each
  channel's new origin from its first sample, and reception goes on without
  software.
* After a reg reset, an access whose request the core had already seen has
  completed as the host raised it, and its answer has been dropped. The port
  keeps the held command through its reset for that reason. The first new access waits for the core's busy
  level to fall, so it gets its own answer.

The cycle-by-cycle outcomes at the ports are in *utr interface*, section Resets.

Time base and channel origins
-----------------------------

Grants are timed in sample time, a 23-bit count that steps once per sample time
and that software loads through TIME to match the scheduler's minislot time in
samples. The prescaler raises time_tick in the cycle whose closing edge advances
the sample time. gnt_start is a 16-bit minislot number, so grant time wraps at
2^(16+shift) samples, at most 2^23 (819.2 ms) with the largest minislot shift.
The sample time is wide enough for that case, and every comparison with a grant
time is made at the grant's own modulus, so the two wrap together.

The queue holds its head until the start is less than 2^15 samples (3.2 ms)
ahead. A burst's start must later be converted to the 16-bit channel count, and
a start more than half that count's range ahead would alias there.

A channel's origin is the sample time at which its count was 0, and it converts
a sample time to the count at which the channel will write that sample. The core
captures the origin at the first count change after a core or sample reset. A
TIME write recaptures all four origins from the current counts, so loading the
time base never leaves an origin that refers to the old time. It takes each count
one ahead, since the count changes once more within the sample time that the
write starts, and so agrees with a capture and with the tracker below. You can also write
an origin directly.

A count change is detected by comparing the synchronized Gray code with the Gray
code of the last decoded count, so no decode sits in front of the compare. After
a core reset the first decoded counts only refill the synchronizer and are not
taken as changes, so a stopped channel captures no origin from them.

The ADC clock and the master clock differ by their tolerances. A difference of
10 ppm moves a channel about 100 samples a second against the sample time, far
outside the estimator's search window of 4 samples either side. The core
therefore compares each channel's count with its origin, one channel per sample
time in turn, and steps the origin by one sample when the difference reaches two
samples. The count crosses a synchronizer and the sample-time step can fall
anywhere within a sample, so the difference jitters by one sample with no drift
at all. The dead band of one sample keeps the origin still in that case and
holds the error within two samples otherwise. One step per channel every four
sample times is far more than any clock tolerance needs. Each step is computed in
the cycles after the tick from the sample time and count taken at the tick, and
a load of that origin in those cycles cancels it.

A channel that stops delivering samples is marked silent after 64 sample times
(6.25 us) without a count change. Tracking stops on a silent channel, so its
origin keeps the last good value until samples come back. A resample slot that
waits for samples on a silent channel is ended with status 3. Without that, a
burst stopped in mid-burst would hold its channel's slots, and the grant queue
head behind it, for all four channels.

A grant dispatched after a sample reset could otherwise be converted with the
origin from before the reset. The estimate slot therefore keeps the start in
sample time and converts it to the channel's count only once the channel has a
valid origin again.

The exact rules are in *utr interface*, section Time base and origins.

Grants, estimates and slices
----------------------------

The grant queue is a strict FIFO of 16 entries. Its head leaves when the block is
enabled, its own channel's estimate slot is free and its start is close enough.
Dispatch copies the waiting head into its own registers without popping it, so
that the lead check, which is registered, starts from registers. It pops the head
once the check passes, and then reads the table and loads the slot. Each channel
has one estimate slot and one resample slot, so at most eight bursts are in
flight beside the queue.

Dispatch reads the modem's table entry on the table's single port, where
write-backs come first, grant reads second and register accesses last. Every
operation on the port, a read or a read-modify-write, takes 4 cycles. A grant
read is withheld while any write-back is pending. A burst writes its tracker
update as soon as its estimate is done, and its status when it ends. Both are
read-modify-write of the one entry, so the rate offset, which sets the NCO step,
changes only through the register port. The next grant of the same modem on the
same channel can be dispatched only after the earlier burst has left the estimate
slot, so it always reads the updated timing. Bursts of one modem on different
channels read the entry independently. Each channel holds at most one pending
status write-back.

The count and time comparisons of all slots (ready, late, eligible, overrun while
waiting and silent) run in one checker that visits one channel per cycle, so a
decision can come one round of the checker after its condition first holds (*utr
interface*, section Burst timing).

The estimator serves the estimate slots whose windows have been written, one at a
time, round robin. It streams the window through 9 correlators, one per lag. It
reads 2L + 7 samples, because the last window sample, s + 2L + 3, belongs to no
lag, and it takes 160 cycles for a preamble of 64 symbols when its read port is
free. est_busy is high from the cycle after est_start through est_done, and a
start while it is high is ignored. The fetch unit registers the read grant, and
the data follow exactly 2 cycles after the grant cycle. The estimator presents
its next address in the grant cycle. Overrun is checked on every granted read,
and an estimate that has overrun still runs to its end. For a peak inside the
window den is at least 1 and the magnitude of num at most den, so the den = 0 and
min(32, ...) cases of the interpolation never act and are not built. The
reference model keeps them.

After the estimate the scheduler computes the exact index of the burst's last
sample serially, which takes about 17 cycles before the rule of all remaining
samples written can let the burst run. The burst then moves to its channel's
resample slot as soon as that slot is free.

The resampler serves one resample slot at a time, round robin over the slots that
can make progress. It stays on a slot for a slice of at most 64 outputs while
another slot waits. A switch saves the read pointer, the NCO fraction and the
remaining output count, reloads the delay line with ceil(TAPS/2) two-sample
shifts that end at the new slot's read pointer, and starts again. The first
output after the reload waits for one spare sample. For odd TAPS the reload reads
one older sample that no output uses. A switch costs 10 idle output cycles at
TAPS = 6, 12 at 8, and 14 at 9 and 10, and a prefilled burst gets one output per
cycle at any rate offset (1000 on the figure burst_cycles_per_1000_outputs). A
round over four slots takes at most 4 x (64 + 16) = 320 cycles, in which each
channel writes 24.6 samples against the 64 outputs of its slice, so every backlog
drains. Four channels need 4 outputs per 13 cycles, about 31% of the resampler.

The fetch unit keeps a prefetch queue of 7 samples for the resampler. The 4
entries first planned cannot sustain one output per cycle against a read latency
of 3 cycles and a registered credit.

The output FIFO is the port register and 7 stored entries, 8 beats in all. The NCO
starts an output only when a beat is free for it, counting the beats still in the
pipeline, and the credit takes the same cycle's dmd_ready into account, so
dmd_ready never stalls the pipeline.

Lag budget
----------

A burst's oldest needed sample must still be in its 256-sample buffer when the
resampler reads it. The lag is largest at the start of resampling, for a burst
with the longest preamble whose estimate waits behind the other three channels.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - cycles
     - samples
   * - preamble, 64 symbols at 2 samples each
     -
     - 128
   * - search window, 4 samples either side
     -
     - 8
   * - delay line reload, TAPS up to 10
     -
     - 10
   * - estimator busy with the other three channels
     - 3 x 160
     - 37
   * - the burst's own estimate
     - 160
     - 13
   * - one resampler round
     - 320
     - 25
   * - total
     -
     - 221

Cycles turn into samples at 13 cycles per sample, rounded up. The total of 221
samples leaves 27 samples inside the read limit of 248 that *utr interface* sets
for late and overrun bursts, more than the early abort of the slot being served
needs. The limit keeps 8 samples clear of the write side, and 7 for odd TAPS,
where the reload reads one older sample. The estimate times assume a free read
port, and the next subsection adds the reads of the resampler on the same
buffer. A preamble of 96 symbols would add 64 samples to the first line alone and pass the
limit, so 64 symbols is the longest preamble, and a longer one is rejected. The
tracker update is written about 200 samples after the burst's first preamble
sample, so the next burst of that modem on that channel never waits for it beyond
this budget.

Estimate and resampler on one buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On each buffer's read port the resampler goes first, and the estimator reads in
the cycles that the resampler leaves free. Reads of different buffers never wait
for each other, so the estimator loses a cycle only when the resampler reads the
same channel in that cycle. While the resampler serves a slot whose samples are
written, it reads that buffer in every cycle, because it gives one output per
cycle and each output moves the delay line by about one sample.

The only burst that the resampler can read from the buffer of a waiting estimate
is the burst before it on that channel. That burst's samples end before the
window, and its oldest needed sample stays within 248 samples of the count, or
the burst is aborted. With W window samples written, that burst has at most
248 - TAPS - W samples left to read, and the slice that reads them adds a reload
of 2 ceil(TAPS/2) samples. An estimate that starts at window count W therefore
loses at most 248 - W cycles to one slice of the resampler, and 249 - W for odd
TAPS.

In the worst case the burst's window completes together with three other windows
of 64 symbols, and its own estimate comes last. The resampler serves the burst
before it for one slice during that estimate, and then the rest of its round.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - cycles
     - samples
   * - preamble, search window and reload, as above
     -
     - 146
   * - estimator busy with the other three channels
     - 3 x 160
     - 37
   * - the burst's own estimate
     - 160
     - 13
   * - resampler reads of the burst before it, one slice
     - 75
     - 6
   * - one resampler round, grant switches included
     - 320
     - 25
   * - total
     -
     - 227
   * - read limit, 256 words less the 8 kept clear of the write side
     -
     - 248

The estimate starts at a window count of 136 + 37 = 173, so the slice can take at
most 248 - 173 = 75 of its cycles. The total of 227 samples leaves 21 inside the
limit. When the burst before it is still running at the end of the estimate, the
burst follows it through a grant switch of at most 16 cycles, which the round
already counts, so no overrun can occur in this case.

The estimator stays within the limit as well. Its first read is its oldest, and
it comes at most 173 + 6 = 179 samples behind. Even an estimate that starts at
the late limit of 232 can lose only 16 cycles to the burst before it, and it then
reads at most 234 samples behind.

Only a grant that overlaps the burst before it on the same channel takes the
estimator past the limit. The resampler can then read the whole backlog of that
burst, up to 249 - TAPS samples and about 260 cycles, while about 20 more samples
arrive. An estimate that starts within about 4 samples of the late limit then
reads more than 248 samples behind, and the burst ends with status 3 and writes
no tracker update, which is what *utr interface* specifies in section Burst
timing. The lag run of the testbench checks the worst case above against this
budget and produces the overrun with overlapping grants.

Resampler pipeline
------------------

Edges are counted from the NCO decision. Each cycle the NCO adds the step to its
phase, decides the delay line shift (0, 1 or 2) and takes the top 6 fraction bits
as the coefficient phase.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - registered at this edge
   * - 0
     - NCO decision, delay line shift and phase
   * - 1
     - phase presented to both coefficient macros, taps copied into the align
       register
   * - 2
     - coefficient read data at the macro pins, taps moved into the multiplier
       columns
   * - 3
     - products
   * - 4
     - column sums
   * - 5
     - rounded and saturated sum
   * - 6
     - output register at the port

The latency from the phase decision to the port is 6 cycles, and the burst
markers travel with the data, so the demodulator can align to them. The NCO loop
must close in one cycle, because the accumulation decides both the delay line
shift and the next coefficient address. Sample availability and output credit
are therefore decided one cycle ahead and do not enter the loop. The align
register sits in the multiplier columns, so the wires from the delay line to the
taps get a whole cycle. Should the placed loop still miss, the delay line becomes
a circular buffer that the NCO advances by a pointer, and the taps are put in
order in the align stage.

The coefficient unit takes a register access only in a cycle without a resampler
read, and acknowledges it 2 cycles later with all 64 bits from the read data
register at the macro pins. A write also returns the word it wrote.

Sizes and margins
-----------------

Cells
~~~~~

The plan's estimate at TAPS = 8 came from the unit estimates of the Karshin-UTR
architecture, section Size. The last column gives the trial synthesis at
TAPS = 8, in which the units without a figure were not counted separately.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - planned
     - synthesized
   * - intake x 4 and synchronizers
     - 1,200
     -
   * - grant queue
     - 2,000
     - 1,350
   * - dispatch and table port
     - 1,500
     -
   * - slots, scheduler and fetch
     - 4,000
     - 7,600
   * - estimator
     - 5,000
     - 4,650
   * - NCO and delay line
     - 1,200
     -
   * - multiplier array and sums
     - 13,000
     - 9,700
   * - output FIFO
     - 800
     -
   * - register port and registers
     - 2,500
     - 2,600
   * - total
     - 31,200
     - 31,667

The specification counts placed cells, so tie cells, clock gates, clock buffers
and repair buffers count too. About 1,600 macro inputs are tied, and sharing tie
cells up to the library's fanout limit of 8 keeps them at 210 cells. The plan
allowed about 2,000 cells after placement, mostly for the clock trees.

TAPS is the value from 6 to 10 whose placed count comes nearest 32,000. Trial
synthesis of the same RTL gave 28,764 cells at TAPS = 6 and 30,284 at TAPS = 7,
so a tap costs about 1,450 cells. TAPS = 8 placed at 36,521 cells, because
placement repair added about 4,300 buffers, most of them for the fanout limit and
about 1,100 of them in the tree of scan_en. The allowance was far too small, and
every TAPS would place above 32,000, so TAPS = 6, the smallest value, comes
nearest. Any TAPS from 6 to 10 gives the same throughput, and the coefficient
word fits every one of them.

The requirements' figure of 32,000 cells is an estimate, and the design places
at more because the library's fanout limit of 8 binds every net. A net with more
than eight loads gets a buffer tree, so the scan enable alone needs about 1,200
buffers to reach the 5,795 flops and 143 clock gates, and placement and timing
repair add about 4,600 more. The planned size is therefore release 1.2's count,
36,165 placed cells of logic at TAPS = 6, beside the requirements' estimate of
about 32,000, and the 1,440 cells of the spare clusters come on top (see Spare
cells). Release 1.0 placed 38,860 and release 1.1 36,124. The figures are the
physical check's count on the routed base layout (``make physical``), which sorts
the cells by the step that added them.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - class
     - cells
   * - synthesis: logic, flops and clock gates, some remapped by timing repair
     - 27,869
   * - placement and timing repair buffers (fanout, slew, wire length, ports,
       rebuffering)
     - 4,585
   * - scan enable tree
     - 1,208
   * - clock trees of core_clk, sample_clk and reg_clk
     - 1,342
   * - hold buffers
     - 907
   * - ties
     - 210
   * - antenna diodes
     - 44
   * - logic total
     - 36,165
   * - spare clusters (1,080 spares and 360 tie cells)
     - 1,440
   * - placed total
     - 37,605

Synthesis alone gives 28,841 cells, of which about 700 are buffers and 10 are
ties that placement replaces. The ECO revision adds 324 hold buffers and 19 slew
buffers and places 36,509 cells of logic. Neither the function nor the fanout
limit changes to reach a smaller count. The hold buffers vary most from one
layout to the next: release 1.1 had 1,035, and an earlier layout of nearly the
same netlist 1,555.

Spare cells
~~~~~~~~~~~

Sixty clusters of spare cells sit in the base layers for changes made in metal
alone. A late fix in this design is control logic: an enable qualified by a
condition, an error term added to an answer, a decoded constant changed, or a
state bit added. Each cluster therefore holds the cells that such a fix is built
from.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1, sg13g2_or2_1
     - 2 each
     - qualify an enable, merge a term
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a term and a qualifier in one cell
   * - sg13g2_mux2_1
     - 1
     - a changed select
   * - sg13g2_xor2_1
     - 1
     - a compare bit or an inverted field bit
   * - sg13g2_buf_2
     - 1
     - drive for a long new net
   * - sg13g2_sdfrbpq_1
     - 1
     - a new state bit, the design's scan flop with reset
   * - sg13g2_antennanp
     - 2
     - a diode for a long rerouted net, since a metal-only change can add none
   * - sg13g2_tielo, sg13g2_tiehi
     - 5, 1
     - ties of the cluster's inputs, eight loads to each, and a spare constant 1

A cluster is two rows of 35.04 um. Every input is tied low by the cluster's own
tie cells, and every output is open. The clusters start on a checkerboard lattice
of 165 um and are added until every row position lies within 195 um of every cell
of a cluster, which keeps each placed cell of the logic within 200 um (Manhattan,
centre to centre) of a whole cluster. On the release 1.2 base the farthest is
193.4 um. The spares take 15,241 um2, 2.25% of the cell area, against a bound of
3%.

The spares are placed after the scan chains are stitched and held fixed from
then on, so no later placement, repair or ECO moves them. The gates and ties are
dont_touch from the start. The spare flops become dont_touch once the clock tree
is built, because the tree builder stops on a dont_touch flop. With its clock
tied low a spare flop is not a sink of any tree.

An ECO that uses a spare flop connects its clock pin to the leaf net of a nearby
register's clock, so that the flop joins that leaf at about the same arrival. No
tree is rebuilt, so you must check the leaf's transition and the new sink's skew
after the change. Its reset comes from the RESET_B net of a neighbouring register
of the same domain. The flop stays out of the scan chains, with SCE and SCD tied
low, so it is not scanned, and the chains and their lengths are unchanged. If it
must be scanned, the ECO breaks one chain link and puts the flop into it, and the
scan test and the chain lengths of the integration notes change with it.

Area and outline
~~~~~~~~~~~~~~~~

Synthesis at TAPS = 6 gives 598,981 um2 of cells, with each of its 5,790 flops
counted at the 63.5 um2 of the scan flop.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 10 20

   * - macro
     - cell
     - size (um)
     - count
     - area (um2)
   * - B0 to B3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - 385,066
   * - T
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 1
     - 93,181
   * - C0, C1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2
     - 100,978
   * - total
     -
     -
     - 7
     - 579,225

Cells and macros together take 1,178,206 um2, and the starting utilization of
52% asks for an L-shaped core of 2,265,781 um2. The die is W x H with W = 1.6 H
and a north-west notch 0.4 W wide and 0.45 H tall. The core lies 10.08 um inside
the die at the east and west edges and 11.34 um inside at the north and south
edges, the notch edges included, so its area is
(W - 20.16)(H - 22.68) - 0.18 W H. Solving for H and rounding the die up to whole
rows (3.78 um) and sites (0.48 um), and the notch to the nearest, gives these
figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 2,141.28 x 1,338.12 um
   * - notch
     - 856.32 x 601.02 um
   * - L-shaped core
     - 2,275,541 um2
   * - utilization at synthesis
     - 51.8%
   * - utilization after placement
     - 53.7%

Utilization is measured on the L, not on the bounding box, by the project's own
floorplan check. The outline is computed from the synthesized netlist and is
fixed at RTL freeze.

SRAM paths
~~~~~~~~~~

The read access is 5.3 ns at the slow corner. One core_clk period less the setup
uncertainty of 0.225 ns, the access, 5% OCV on the access (0.27 ns) and the
register's setup of about 0.35 ns leaves about 1.37 ns before clock skew. At
least 1.1 ns of it is kept as slack for the wire from the macro pin to the read
data register, which is why that register is placed at the pins.

The macro inputs hold for up to 0.99 ns at the slow corner (data and mask) and
0.36 ns at the fast one. About 430 macro inputs toggle, and each gets one or two
delay cells of about 16 um2, at most about 14,000 um2 or 2.3% of cell area
against the specification's 6% (8% in the ECO revision).

NCO loop
~~~~~~~~

The loop has 7.512 - 0.225 - 0.35 = 6.94 ns after uncertainty and setup. It runs
from the phase register through the 24-bit accumulation and the shift decision
to the enables of the delay line, which reach 2 x 12 x TAPS flops (144 at TAPS =
6, 240 at TAPS = 10) through duplicated enables and a tree of three levels at
fanout 8. The estimate is about 5.7 ns, which leaves about 1.2 ns. The delay line
and NCO are placed within about 100 um of each other to keep it.

Port budgets
~~~~~~~~~~~~

The logic time left at each port is the period less the external delay and the
setup uncertainty of 3%.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 16 14 12

   * - ports
     - clock
     - period
     - external delay
     - uncertainty
     - budget
   * - smp*, from the down-converter
     - sample_clk
     - 10.417
     - 4.2
     - 0.3125
     - 5.90
   * - gnt_*, from the scheduler across the die
     - core_clk
     - 7.512
     - 3.75
     - 0.225
     - 3.54
   * - dmd_*, to the demodulator
     - core_clk
     - 7.512
     - 3.0
     - 0.225
     - 4.29
   * - csr_*, both ways
     - reg_clk
     - 20.0
     - 10.0
     - 0.6
     - 9.4

Floorplan
---------

Outline and macros
~~~~~~~~~~~~~~~~~~

The die is the L of section Area and outline, with the notch at the north-west
corner. The south-west leg under the notch is 856 um wide and 737 um tall, and
the north-east leg beside it is 1,285 um wide and 601 um tall. The inner corner,
where the notch's two edges meet, holds the NCO, the delay line and the fetch
unit. Nothing is placed or routed in the notch, which is kept free for the
down-converter beside the ADC bumps.

::

   y=1338 +-------------+--------------------------------+
          |             |                 B2  pins S     |
          |    notch    |                 B3  pins N     |
          |             |   C0  pins S                   |
    y=737 +-------------+ * multiplier band   output FIFO|
          | B0  pins S  |   C1  pins N                   |
          | B1  pins N  |   estimator                    |
          | T   pins N  |   grant queue, dispatch, regs  |
      y=0 +-------------+--------------------------------+
          x=0        x=856                          x=2141

   * inner corner: NCO, delay line, fetch (not to scale)

Every SRAM pin sits on one long edge on Metal2, the south edge in R0, and each
macro blocks Metal1 to Metal4. Macros therefore face each other in pairs across a
logic channel, and each stack leaves a gap at one end, because over a macro only
Metal5 is free and it runs east to west.

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 32

   * - macro
     - place
     - orientation
     - pins face
   * - B0
     - south-west leg, flush west, top of the stack
     - R0
     - south, into the channel shared with B1, which opens east onto the inner
       corner
   * - B1
     - south-west leg, flush west, below B0
     - MX
     - north, into the same channel
   * - T
     - south-west leg, bottom, under B1
     - MX
     - north, into a channel that opens east to the dispatch unit
   * - B2
     - north-east leg, flush north and east
     - R0
     - south, into the channel shared with B3, which opens west onto the notch
       edge and down to the inner corner
   * - B3
     - north-east leg, flush east, below B2
     - MX
     - north, into the same channel
   * - C0
     - east of the inner corner, above the multiplier band
     - R0
     - south, into the band
   * - C1
     - east of the inner corner, below the multiplier band
     - MX
     - north, into the band

The south-west leg holds 137 + 137 + 119 = 393 um of macro height in 737 um, and
the east side of the die holds 137 + 137 + 64 + 64 = 402 um in 1,338 um, with the
rest for channels and the multiplier band. Each lane of multipliers sits under
its own coefficient data pins, so the 80-bit coefficient bus and the four read
buses meet at the inner corner over short wires. The grant queue, dispatch and
the registers sit along the south edge, the estimator between the band and the
dispatch unit, and the output FIFO at the east edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - edge
     - ports
     - pins
   * - notch edge facing north, near the inner corner
     - smp0_*, smp1_*
     - 50
   * - notch edge facing west
     - smp2_*, smp3_*, sample_clk
     - 51
   * - south
     - gnt_*, csr_*, core_clk, reg_clk, resets, scan_en, test_mode, scan_in,
       scan_out
     - 146
   * - east, next to the output FIFO
     - dmd_*
     - 41

The notch edges are 856 and 601 um long, the south edge 2,141 um and the east
edge 1,338 um, so every edge has room to spare at its pin count.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails in the rows,
Metal5 straps running east to west, and TopMetal1 straps running north to south,
which are the partition's supply pins. Nothing is drawn on TopMetal2, which
belongs to the top level.

Each SRAM gets its own macro grid of Metal5 straps across its Metal4 supply pins,
with at least two straps inside its VDDARRAY! band. The band is narrow on the
coefficient macros, so a uniform strap pitch can miss it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - macro
     - VDDARRAY! band height (um)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 83.6
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 73.3
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 18.9

The floorplan script checks that every supply pin of every macro is crossed by a
strap. The static IR drop is held to 3% of the supply on each rail (36 mV at
1.2 V), fed from the TopMetal1 pins where the top's TopMetal2 straps will cross
them. In a hierarchy the drops of the levels add, so the chip's limit is shared
between them. The 3% here is this partition's share, measured from its own
supply pins, and the top must budget its own drop to those pins separately.

Test
----

Every flop is a scan flop (sg13g2_sdfrbpq_1). Eight chains are stitched by
location after the first global placement, six on core_clk, one on sample_clk
and one on reg_clk, so no chain crosses clocks. scan_en opens every clock gate
through its scan enable pin and gets its own buffer tree. test_mode makes every
reset synchronizer pass its port straight through. No chain ends on a flop whose
value is unknown after reset: one without reset, or one that loads SRAM read
data or a flop without reset within six gates. A scan output is then known from
reset on, which the four-state check of each final netlist holds. In shift mode every port has
16 ns of external delay each way, which leaves 22.8 ns of the 40 ns period after
the shift uncertainty of 1.2 ns.

Outdoor node derivative
-----------------------

The outdoor Remote PHY node gives this partition four fifths of the base die.
The derivative, utr_node, has the function of utr_meco (the register lock, ID
version 0x02) and meets the outdoor stepping's limits by its own layout: 60 ps
of hold uncertainty on every clock and a maximum transition of 0.8 ns. Its RTL
is the release RTL with the functional patch applied, synthesized as for
utr_meco. Its flow settings are in flow/config_node.mk, which reads the base's
and changes only what is named below.

Outline
~~~~~~~

The die's bounding box may take at most 2,292,232 um2, 80% of the base's
2,865,290 um2. With W = 1.6 H, H = sqrt(2,292,232 / 1.6) = 1,196.9 um, rounded
down to whole rows, and W, the notch and its height are rounded down to whole
sites and rows in turn (flow/outline.tcl with OUTLINE_MAX_DIE_AREA, written to
flow/outline_node.mk):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - die
     - 1,910.88 x 1,194.48 um (2,282,508 um2)
   * - notch
     - 764.16 x 536.76 um
   * - south-west leg, under the notch
     - 764.16 um wide, 657.72 um tall
   * - north-east leg, beside the notch
     - 1,146.72 um wide, 536.76 um tall
   * - L-shaped core
     - 1,805,375 um2
   * - cells and macros at synthesis
     - 1,171,500 um2 (592,275 of cells, scan flops counted, and 579,225 of
       macros)
   * - utilization at synthesis
     - 64.9%

The standard cells outside the macros and their halos get about 55% of their
area at synthesis, against about 40% on the base, so the channels that the
base leaves nearly empty must hold logic here.

Macros
~~~~~~

The base's arrangement doesn't fit. In the north-east leg, B2, B3 and C0 with
the base's channels need 548 um above the inner corner, and the leg has 537.
In the south-west leg, T, B1 and B0 stacked as on the base reach y = 574 um,
and C1 below the band then overlaps B0 in height. Every vertical route between
the south edge and the inner corner then has to pass the 181 um between B0 and
C1, and the first placement overflowed there by 2,354 tracks (runs/node.rst).
The node therefore moves the timing table to the grant port and lowers the
coefficient pair.

::

   y=1194 +-------------+--------------------------------+
          |             |   delay line     B2  pins S    |
          |    notch    |   fetch          B3  pins N    |
          |             |      C0  pins S                |
    y=658 +-------------+ *   multiplier band  output FIFO|
          |   intake    |      C1  pins N                |
          |  B0 pins S  |   estimator, dispatch          |
          |  B1 pins N  | pins  T  pins N (by the grant port)
      y=0 +-------------+--------------------------------+
          x=0        x=764                          x=1911

   * inner corner: NCO, delay line, fetch (not to scale)

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - macro
     - place (um)
     - orientation
     - why
   * - B1
     - (71.04, 11.34), bottom of the south-west leg, against the inner corner's x
     - MX
     - its pins face B0 across the pair's channel, which opens east onto the
       inner corner
   * - B0
     - (71.04, 238.56), above B1
     - R0
     - leaves 271 um above it for the intake of channels 0 and 1 by their
       sample pins on the notch edge
   * - T
     - (1116.00, 11.34), flush south and east
     - MX
     - by the grant port and the dispatch unit, pins north into the logic
       between it and C1
   * - B2
     - (1197.60, 1045.80), flush north and east
     - R0
     - as on the base, by the sample pins of channels 2 and 3
   * - B3
     - (1197.60, 819.00), below B2
     - MX
     - as on the base
   * - C0
     - (912.00, 706.44), 137.76 um east of the inner corner
     - R0
     - above the multiplier band, 48 um below B3
   * - C1
     - (912.00, 481.74)
     - MX
     - below the band

The band between C0 and C1 stays 160 um tall and drops 20 um below the inner
corner (UTR_BAND_DROP), so that C0 keeps 48 um from B3. The pair stands 137.76
um east of the inner corner (UTR_CORNER_GAP) rather than the base's 120, so that
its west edge falls midway between two TopMetal1 straps as on the base; at 120
a strap crossed the macro grid's halo and lost 15 of its vias to Metal5.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

The routing pitch is 0.48 um on Metal2 and Metal4 (vertical) and 0.42 um on
Metal3 and Metal5 (horizontal). Metal5 also carries a pair of 1.2 um straps
every 30.24 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - channel
     - width (um)
     - tracks
   * - west of B0 and B1, along the die's west edge
     - 60.96
     - 127 on each of Metal2 and Metal4
   * - B1 to T along the south edge, holding the 146 south pins
     - 342.13
     - 712 on each of Metal2 and Metal4
   * - B0 to B1, B2 to B3
     - 90.25, 89.83
     - 214 on each of Metal3 and Metal5
   * - multiplier band, C1 to C0
     - 160.34
     - 381 on each of Metal3 and Metal5
   * - C0 to B3
     - 48.20
     - 114 on each of Metal3 and Metal5
   * - T to C1
     - 351.62
     - 837 on each of Metal3 and Metal5

The south pins (register port, clocks, resets, test and grants) are centred at
x = 914.4 um between B1 and T (UTR_SOUTH_PINS_CENTRE), because T covers the east
of the south edge. The sample pins, the demodulator pins and the pin order of
every edge stay as on the base.

Grid and drop
~~~~~~~~~~~~~

The grid is the base's: Metal1 rails, 1.2 um Metal5 straps every 8 rows,
4 um TopMetal1 straps at a 75.6 um pitch for each rail, and a Metal5 macro grid
over every SRAM. The node draws about the base's 10.4 mW from a grid of the same
pitch over a smaller area, so its drop stays near the base's 0.04%, far inside
the 3% per rail.

Spare cells
~~~~~~~~~~~

The spare lattice of the base (pitch 165 um, reach 195 um) gives 55 clusters on
the node's core: 990 spares and 330 tie cells, 13,971 um2 or 2.0% of the
cell area.

Parasitics, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's RC settings put a tenth of the technology LEF's cut resistance
(2 ohm against 20 ohm on Via1 to Via4) into the database, and the sign-off
reads the DEF with the LEFs. The node's flow therefore gives every cut the
LEF's resistance (flow/rc.tcl), as every layout does (section Clocking), so
that its clock report agrees with the sign-off's reading of its DEF.

Over a macro only Metal5 is free, and it runs east to west, so a clock net with
loads above and below a coefficient macro is routed round the macro's end, which
the tree builder's estimate does not see. Before the tree is built, the loads of
every clock net that a macro parts are therefore grouped by their side of each
such macro (flow/clock_sides.tcl). Each group gets a buffer, or under a clock
gate a copy of the gate on the same enable, in the free column between the
south-west macros and the coefficient pair (x about 843 um), and these cells are
held in place while the tree is built. Every branch then reaches its group from
that column without crossing a macro. A tree cell that the builder still leaves
alone on the far side of a macro is moved into the column after the tree is
built, by the rule of utr_b (section Clock grouping of utr_b). A gate copy was
chosen over a placement region, because a region would move the registers and
the timing of the FIR and coefficient logic that straddles C0, while a copy
changes no register and is proved as an enable by the equivalence check.

All-layer stepping utr_b
------------------------

utr_b is the base re-laid out from all layers, with the register answer rule of
*utr interface* and ID version 0x03. It must drop in where utr stands, so it keeps
the base's outline, pins, pin orders and power grid, and it meets the outdoor
stepping's bars of 60 ps hold uncertainty on every clock and 0.8 ns maximum
transition (constraints/utr_eco.sdc, read after the base constraints as on
utr_node). Its flow settings are in flow/config_b.mk, which reads the base's.

Outline and pins
~~~~~~~~~~~~~~~~

The die, the notch and the core are those of section Area and outline
(flow/outline.mk, 2,865,290 um2). The pins keep their names, layers and places,
and the pin orders of the down-converter and demodulator edges equal the base's
committed files. The TopMetal1 straps, which are the supply pins, and the Metal5
straps stand where the base has them. ``make pins-b`` compares utr_b's abstract
and pin orders with handoff/utr.lef, handoff/utr_downconverter.pins and
handoff/utr_demodulator.pins, shape by shape.

Macros and the free column
~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven macros stand as on the base, because neither the clock nor the data
flow asks for a move. T, B1 and B0 are flush west in the south-west leg, and T,
the widest, ends at x = 794.56 um. The coefficient pair stands 120 um east of the
inner corner, from x = 986.40 um, and B2 and B3 are flush east from
x = 1,428.37 um. No macro therefore covers the band from 794.56 to 986.40 um at
any height, a free column 191.84 um wide centred at x = 890.48 um. Above the
inner corner the notch takes its part west of x = 866.40 um.

Clock grouping
~~~~~~~~~~~~~~

The loads of every clock port and clock gate are grouped by macro side before
the tree is built, as on utr_node (section Parasitics, clock tree and scan of the
node), with each gate, gate copy and port buffer held in the free column. The tree
builder can still put a buffer of a branch alone on the far side of a macro, in
the multiplier band say, and the router then takes that net round the macro's
end. Once the tree is built, such a tree cell is moved into the free column at
its height (flow/cts_post_macros.tcl), before timing repair, when the way round the
macro's nearer end, estimated from the net's pins, would be over 1.5 times the
net's pin span. A cell whose net stays within that is left where the builder put
it, since a move lengthens a branch that the builder has balanced. The rule for the
routes is that no clock net with pins above and below a macro within its width
is routed over twice its pin span, on the global and on the detailed routes.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - grouping step
     - cells
   * - gates kept with their largest group and moved into the column
     - 13 (19 in release 1.6)
   * - gate copies for the other groups, in the column
     - 19 (21)
   * - buffers for the groups of the clock ports, in the column
     - 14 (16)
   * - tree cells moved into the column after the tree is built
     - none, with four nets left across a macro within 1.5 times their span
       (four cells moved on the first layout of release 1.7, under the
       earlier rule)

Parasitics and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage reads the technology LEF's cut resistance and estimates wires from
the kit's extraction rules (section Clocking). On the kit's layer figures alone
the builder balanced core_clk to 0.107 ns, and routing and extraction then moved
its branches by -0.01 to +0.16 ns, so every new tree landed at a skew of its own.

The spare clusters are placed once the tree and its repair stand, with every
tree cell and gate held where the builder put it, so that only logic makes room
for them. A move of the clusters then changes neither the registers that the
tree is built on nor the tree.

After detailed routing the routed tree is evened out and its early branches
are delayed as on every layout (section Clocking). The repair after that mends
slew, capacitance and setup on 1.12 times the nominal capacitance, and hold on
the nominal rules.

The skew must hold against a change that does not touch the clock. Two layouts
prove it, each a whole run from the stage that the change reaches, besides the
released one:

- the spare clusters in other places that still meet the spare rule, with the
  cluster lattice moved 60 um along both axes (``UTR_SPARES_SHIFT=60``, from the
  tree stage on);
- a late hold fix, the routed hold margin raised from 0.05 to 0.1 ns
  (``UTR_ROUTED_HOLD_MARGIN=0.1``, from detailed routing on), which adds about
  a thousand hold buffers after the tree's repair. A margin of 0.06 ns adds
  none, because the routed hold slack is already 0.079 ns.

On each, core_clk skew must be at most 0.15 ns and its mean insertion at most
1.70 ns at the slow corner, by the clock report and by the sign-off's reading of
the DEF.

Spare cells among logic
~~~~~~~~~~~~~~~~~~~~~~~

The clusters have the base's mix and layout (section Spare cells), but are placed
once the clock tree stands, and only among the logic. A lattice point of the
base's 165 um pitch gets a cluster only at a place within 82 um of it where logic
fills at least a quarter of the rows within 30 um. Every row position within
40 um of logic must then lie within 195 um of a whole cluster. Where that takes
another cluster, it goes to such a place halfway towards the uncovered rows if
one is in reach, and otherwise beside at least two cells within 20 um, in a
channel between two macros or along the die's edge (the slew buffers and ties
along the SRAM pins). The narrower window leaves room for the cells that later
repairs move or the bins of the check count otherwise, so that every cluster
still has logic within 30 um on the final layout. Clusters whose rows all lie
within reach of another are dropped, and no cluster may cover a tree cell. This
gives 53 clusters, 1.97% of the cell area, 12 of them in such channels.

Every spare input is tied low by the cluster's own tie cells, as on the base.
From global routing until the fill, each open spare output is kept clear on
Metal2 and Metal3 over the largest rectangle of its pin (0.32 um wide on Metal2,
0.40 um on Metal3), so no wire of the router or of its repairs, tie wires
included, can shut the output in. The keep-outs are taken out before the layout
is written. ``make spares-b`` checks on the final DEF and GDS that every cluster
has logic within 30 um, and that every open spare output has a place for a Via1
and a stacked Via2 whose pads keep 0.21 um from all other Metal2 and Metal3.

Hold margin and scan
~~~~~~~~~~~~~~~~~~~~

Hold is repaired with the base's margins: 0.1 ns after the tree and 0.05 ns on the
routed layout, on top of the 60 ps hold uncertainty of the constraints. The scan
is the base's: eight chains stitched by location, six on core_clk, one on
sample_clk and one on reg_clk, full scan with the clock gates opened by scan_en,
shifted at 25 MHz.

Clock gating of utr_b from release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the workload, release 1.6's utr_b draws 10.553 mW, and the registers that see
every core_clk edge cost the most for what they do (runs/b.rst, section Where
the power goes at release 1.6). 459 core_clk registers have no gate. They take
2.40 mW themselves, 5.2 uW each, against 0.1 to 0.9 uW for a register behind a
gate that is seldom open. Of the core_clk tree above the gates, 140 cells clock
only such registers and the macros, and take 1.44 mW. Of the 459, 245 load only
under a condition, or keep their value outside one, so they are gated in utr_b's
RTL through utr_clock_gate, one gate for each enable, as in release 1.1. Scan
opens every new gate in shift, as it opens the others. The open shares below
are estimates from the release 1.6 activity, to be read again on the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 32 8 24 12

   * - gate
     - registers
     - flops
     - enable
     - open share
   * - u_scheduler, slot of each channel (4)
     - e_valid, e_state, e_status, e_update, e_abort, e_have_start, r_valid,
       r_active, r_abort, r_marker, r_status, p_valid
     - 4 x 18
     - load_here, take_here, end_here, e_valid, r_valid or p_valid
     - while a slot is busy
   * - u_scheduler, check of each channel (4)
     - e_checked, e_time_late, e_window_ready, e_window_late, e_eligible,
       r_checked, r_eligible, r_overrun, r_written_all
     - 4 x 9
     - checked_here, estimate_change or resample_change
     - at least 0.25
   * - u_csr, channel state
     - quiet of each channel, origin_valid
     - 32
     - time_tick, count_change, sample_reset or an origin write
     - 0.25 to 0.3
   * - u_output, store control
     - dmd_valid, store_head, store_tail, store_count, credit
     - 14
     - store_write, port_load, pop or issue
     - about 0.1
   * - u_grant_queue, pointers
     - write_ptr, read_ptr, count
     - 13
     - push or head_pop
     - under 0.01
   * - u_coef, macro addresses
     - mem_addr of both macros, access_select
     - 13
     - phase_read or access_take
     - about 0.1
   * - u_fetch, stream queue
     - stream_active, stream_source, head, tail, queue_count
     - 12
     - stream_start, queue_push, the NCO's act, or head at 7
     - about 0.1
   * - u_csr, reset sequence
     - release_count, settle, core_in_reset
     - 9
     - the core reset, release_count below 16, core_in_reset, or settle below 7
     - after resets only
   * - u_estimator, pick
     - finished, pick_lag, pick_q
     - 9
     - start, the final sample, or pick_active
     - under 0.05
   * - u_csr, configuration
     - cfg_enable, shift_code, cfg_track_k, time_loaded
     - 7
     - a CTRL or TIME write
     - under 0.001
   * - u_scheduler, context
     - active_valid, active_channel, active_marker, previous_channel
     - 6
     - ctx_take or slice_end
     - under 0.01
   * - u_csr, sequencer
     - state, busy_level, coef_req, table_req
     - 5
     - take, or state not IDLE
     - under 0.05
   * - u_timing_table, sequencer
     - step, operation, mem_write
     - 5
     - start_any, or not idle
     - under 0.05
   * - u_scheduler, write-back select
     - wb_select
     - 3
     - a free or taken write-back slot with one found
     - under 0.01
   * - u_scheduler, estimator launch
     - est_running, est_pointer
     - 3
     - est_start_now, est_late_now or est_done
     - under 0.01
   * - u_dispatch, state
     - state
     - 3
     - head_valid, or state not IDLE
     - while a grant waits
   * - u_estimator, busy
     - est_busy, est_overrun
     - 2
     - start, est_done or est_rd_grant
     - under 0.05
   * - u_estimator, existing previous gate
     - take_right
     - 1
     - power_done, as before
     - 0.018

At 4.5 uW for a flop behind a gate that is seldom open, less 2.2 uW for each new
gate, the change would save 1.05 mW. With the open shares above it saves 0.85 to
1.0 mW, so gating alone may not reach 9.5 mW. The table macro's pins below
(0.06 mW), the tree cells that leave the free tree with the registers, and the
power recovery stage close the rest.

Each gated group is written as an always_comb block that forms its next value
and an always_ff block that loads it on every gated edge, so register names and
indices stay as they were (u_coef.mem_addr[0], for example). Blocks that held
gated and free registers together are split: time_loaded from the prescaler,
take_right from peak_last, the pick group from magnitude_valid, the context
group from sample_reset_seen, the table sequencer from rd_grant, rd_valid,
table_ack and mem_enable, the grant queue's pointers from gnt_ready and
head_valid, mem_addr from mem_enable, mem_write and read_done, and est_running
and est_pointer from est_start. Where one gate serves registers with different
conditions, its enable is the union of them, and each register keeps its own
condition in its next value. Eight groups (settle, core_in_reset, u_fetch head
and queue_count, the grant queue's count, and u_output's dmd_valid,
store_count and credit) are written as loading on every edge, but their next
value equals their present value whenever the enable is low.

The rule that the function rests on is that on every core_clk edge on which a
gate is closed (enable and scan_en low), each of its registers' next value
equals its present value. An assertion in utr_b's RTL, under ``ifndef
SYNTHESIS``, states it on those same next-value signals, with unknown values
excluded, so the four-state check runs from an unknown reset. The reset
sequence gate's rule is checked on every edge with known values, reset
included, and a second assertion holds its enable high while the core reset is
asserted. The simulator's RTL runs fail on a broken rule: the lockstep
comparison, whose twelve testbench runs and four traffic runs drive utr_b's RTL
as version B, and the four-state reset check. The sign-off builds its testbench,
coverage and mutant runs without assertions, and its netlist runs have none, so
those runs do not enforce the rule. No formal proof of the rule is made.

Every new gate also opens while the core reset is asserted. A two-state
simulation that starts with the reset already low sees no falling edge, so a
register behind a closed gate would never clear. The term costs one input of
each enable and changes nothing in silicon.

The latch of sg13g2_slgcp_1 lets an enable read the registers behind its own
gate. The fetch queue's enable takes the NCO's act register rather than
queue_pop, which hangs on the accumulator's carry, the design's worst setup
path. The reset sequence's enable takes the core reset level, so that a timed
path opens the gate when a reset asserts. busy_level and core_in_reset stay
plain register outputs into the reg_clk synchronizers.

The 134 synchronizer and reset synchronizer stages keep every edge, and so do
the 76 registers that load on every edge (pulses, valid pipelines and the time
prescaler). ack_level and armed also stay free, because their conditions are
true on most idle edges, and ack_level has no reset and must fall after a core
reset. u_estimator.dividing and u_nco.active are single flops, where a gate
would cost more than it saves.

The 128 stages of the channel count synchronizer stand in an exclusive fence of
130 by 100 um below the coefficient pair, from (1,000, 400) to (1,130, 500) um
(flow/floorplan_b.tcl, ``UTR_SYNC_FENCE``). Left to the placer they spread over
850 by 435 um between the four intake units and the decoded counts, and the
free-running tree reached them through 34 leaf cells. Their Gray inputs arrive
within their 7.5 ns bound with 5.8 ns to spare.

Where the new gates stand follows section Clock grouping: a gate whose registers
lie on both sides of a macro is held in the free column with copies for its
other groups, and every other gate is placed among its registers. The counts in
that section's table are read again from the new layout. The coefficient
address and the table's write registers drive macro pins, as the gated write
data do already, so the tree balances them in the same way.

Placed cells and cell area may not exceed release 1.6's (37,858 and
683,192 um2). The 23 new gates take 709 um2 with their enables, and the
registers with exact enables were to lose their hold multiplexers to pay for
them. Most groups have union enables, whose members keep their conditions, so
synthesis gave 212 cells more, and release 1.7's layout exceeds both bounds
(runs/b.rst, section Final figures of release 1.7).

The timing table's macro has A_WEN and A_REN tied to the write flag and its
inverse, so on the 98.9% of edges where A_MEN is low one of them is high, and
the macro's clock pin then draws 0.31 or 0.53 pJ an edge by its Liberty tables,
0.06 mW in all. In utr_b's copy of the macro's wrapper both pins are ANDed with
the enable, which leaves every access as it was. A registered form is not used,
because the write flag is behind the table sequencer's gate, and a pulse would
have to fall on an edge on which that gate is closed. Setup and hold at both pins
are timed through the new gates.

A power recovery stage on the routed layout downsizes logic cells off the
critical paths within the setup margin, and leaves clock nets, hold buffers and
the nets into the SRAMs alone.

The function is held by the locked testbench on utr_b's RTL and netlist, by the
lockstep comparison of release 1.6's utr_b RTL with the new one on the twelve
testbench runs and the random register traffic (``make lockstep-b``), and by the
equivalence proofs of the placed and final netlists against the new RTL. Terms
that no reachable state needs, such as head at 7, leave mutants that no test can
kill, and such survivors are listed in the testbench description. The skew proof
is repeated on the new layout and on three perturbed ones: the spare clusters
moved, a late hold fix, and a placement density raised by 0.01 before the tree.
The record shows that the last one's tree differs in its cells and places.

Targets and the ECO revision
----------------------------

Two revisions are delivered from one RTL. The base revision (utr) is for
headend use. The ECO revision (utr_eco) adds margin for clock-tree aging and
hot-carrier wear in the outdoor Remote PHY node.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - base
     - ECO
   * - setup
     - slow corner (1.08 V, 125 C) with 5% OCV
     - the same, budgets unchanged
   * - hold
     - slow and fast corners
     - slow and fast corners
   * - setup uncertainty
     - 3% of each period
     - 3% of each period
   * - hold uncertainty
     - 40 ps
     - 60 ps at both corners
   * - maximum transition on core nets
     - 1.2 ns
     - 0.8 ns
   * - hold buffers
     - at most 6% of cell area
     - under 8% of cell area
   * - static IR drop
     - 3% per rail
     - 3% per rail
   * - instances moved
     -
     - at most 3%

The ECO works on the signed-off base database. The RTL, the clock tree topology,
the macros, the pins and the power grid are frozen. The ECO may add standard
cells, resize any cell including clock buffers, and move at most 3% of the
instances. Its hold uncertainty and transition limit are set in its own SDC
(constraints/utr_eco.sdc, which reads the base SDC first) and in its own limits
file, because the locked limits carry the base figures and an included limits
file can't be overridden. Its netlist is proved equivalent to the base RTL and
signed off again. To leave the ECO room, the base
keeps hold and transition margin and leaves free sites in the rows beside the
SRAM inputs and the delay line, where hold buffers can go without moving
neighbours.

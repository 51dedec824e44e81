utr interface
=============

utr receives four channels of samples on sample_clk and grants from the MAC
scheduler on core_clk. It returns timing-corrected samples to the demodulator on
core_clk, and you control it through a request/acknowledge register port on
reg_clk. Every sample value is a two's complement number, and a sample time is
one period of the 10.24 MHz DOCSIS master clock.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 16 8 6 12 58

   * - port
     - direction
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 133.12 MHz (7.512 ns), 13 times the master clock
   * - sample_clk
     - in
     - 1
     -
     - sample clock from the ADC, 96 MHz (10.417 ns)
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 50 MHz (20.0 ns)
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - sample_rst_n
     - in
     - 1
     - asynchronous
     - sample domain reset, active low
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, low in functional mode
   * - test_mode
     - in
     - 1
     - static
     - test mode, low in functional mode
   * - scan_in
     - in
     - 8
     - any
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - any
     - scan chain outputs, tied low in the RTL and driven by the stitched chains
       in the netlist

The three clocks are asynchronous to each other. In scan shift all three run at
40 ns.

.. list-table:: Sample buses, channel N = 0 to 3
   :header-rows: 1
   :widths: 16 8 6 12 58

   * - port
     - direction
     - width
     - clock
     - meaning
   * - smpN_valid
     - in
     - 1
     - sample_clk
     - a sample is present in this cycle
   * - smpN_i
     - in
     - 12
     - sample_clk
     - in-phase component
   * - smpN_q
     - in
     - 12
     - sample_clk
     - quadrature component

Each channel delivers 10.24 Msps on average at two samples per symbol, about one
valid cycle in 9.375. The intake takes a sample on every rising sample_clk edge
with smpN_valid high. The channel's rate follows the ADC clock and need not match
the sample time exactly (see Time base and origins).

.. list-table:: Grant port
   :header-rows: 1
   :widths: 16 8 6 12 58

   * - port
     - direction
     - width
     - clock
     - meaning
   * - gnt_valid
     - in
     - 1
     - core_clk
     - a grant is offered
   * - gnt_ready
     - out
     - 1
     - core_clk
     - the queue takes a grant in this cycle
   * - gnt_modem
     - in
     - 8
     - core_clk
     - modem ID, which is also the timing table entry
   * - gnt_channel
     - in
     - 2
     - core_clk
     - upstream channel
   * - gnt_start
     - in
     - 16
     - core_clk
     - first minislot of the grant
   * - gnt_length
     - in
     - 8
     - core_clk
     - length in minislots
   * - gnt_preamble
     - in
     - 7
     - core_clk
     - preamble length in symbols

.. list-table:: Register port
   :header-rows: 1
   :widths: 16 8 6 12 58

   * - port
     - direction
     - width
     - clock
     - meaning
   * - csr_req
     - in
     - 1
     - reg_clk
     - access request
   * - csr_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - csr_addr
     - in
     - 12
     - reg_clk
     - address of a 32-bit word
   * - csr_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - csr_ack
     - out
     - 1
     - reg_clk
     - the access is answered in this cycle
   * - csr_rdata
     - out
     - 32
     - reg_clk
     - read data, valid with csr_ack
   * - csr_err
     - out
     - 1
     - reg_clk
     - the access failed, valid with csr_ack

.. list-table:: Demodulator port
   :header-rows: 1
   :widths: 16 8 6 12 58

   * - port
     - direction
     - width
     - clock
     - meaning
   * - dmd_valid
     - out
     - 1
     - core_clk
     - a beat is offered
   * - dmd_ready
     - in
     - 1
     - core_clk
     - the demodulator takes the beat in this cycle
   * - dmd_i
     - out
     - 12
     - core_clk
     - corrected in-phase sample
   * - dmd_q
     - out
     - 12
     - core_clk
     - corrected quadrature sample
   * - dmd_modem
     - out
     - 8
     - core_clk
     - modem ID of the beat's burst
   * - dmd_channel
     - out
     - 2
     - core_clk
     - channel of the beat's burst
   * - dmd_sob
     - out
     - 1
     - core_clk
     - first beat of a burst
   * - dmd_eob
     - out
     - 1
     - core_clk
     - last beat of a burst
   * - dmd_status
     - out
     - 3
     - core_clk
     - end status on the last beat, 0 on every other beat

Register port protocol
----------------------

To start an access you raise csr_req together with csr_we, csr_addr and
csr_wdata, and hold all four stable until csr_ack is high. csr_ack is high for
exactly one reg_clk cycle. csr_rdata and csr_err are valid in that cycle, and
csr_rdata is 0 for a write and for an error. You must drop csr_req in the cycle
after csr_ack. The port takes a new access only after it has seen csr_req low. A
reset of the port counts as having seen it low.

An access takes about 6 reg_clk cycles from csr_req to csr_ack, because the
request and the answer each pass a two-stage synchronizer. No other bound on the latency is specified.

An access is answered with csr_err, and writes nothing, in these cases:

* the address is not in the register map,
* a write to a read-only register,
* a CTRL write whose minislot_shift is outside 3 to 7,
* any COEF access while CTRL.enable is 1,
* any access while the core is in reset, as the port sees it through its
  synchronizer. This answer comes 1 to 3 reg_clk cycles after the request.
* in utr_meco, utr_node and utr_b, a THRESHOLD or PREAMBLE0 to PREAMBLE3 write
  while the register lock is set (see Preamble and threshold).

A request that is pending when the core reset is asserted is never carried out
after the reset, because the core takes a new request only once it has seen
csr_req low. What its answer tells depends on the revision, as the next section
gives.

Answers around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_rst_n is sampled by a two-stage synchronizer on core_clk. Call R1 the first
core_clk edge at which core_rst_n is seen low and R2 the next one. The core's
registers are in reset from R3 on, so no access is carried out at R3 or later
until the reset is released.

Every access has one commit edge, the core_clk edge at which it takes effect:

* a register read or write, and any access that is refused (an address outside
  the register map, a write to a read-only register, a CTRL write with a bad
  minislot_shift, a COEF access while CTRL.enable is 1, a locked THRESHOLD or
  PREAMBLE write): the edge that ends its execute cycle. A write lands in its
  register there, a read takes its value there, and a refusal is decided there.
  A write to the even word of a COEF or TABLE entry is a write of the staging
  register, and commits so too;
* a COEF or TABLE read: the edge at which the core takes the word read from the
  SRAM;
* a write to the odd word of a COEF or TABLE entry: the edge at which the SRAM
  stores the entry. A COEF write waits for a cycle without a resampler read, and
  a TABLE write for the table's other users, so this edge moves with traffic.

An access whose commit edge is R2 or earlier has been carried out. The reset that
follows then clears registers as for any other reset, the staging register
included, and leaves SRAM entries as they are. After a core reset, write the
even word of an entry again before its odd word. An access that had not reached its commit edge by R2 is dropped and
writes nothing.

utr_b answers every access by what the core did. The core raises its acknowledge
at the commit edge, together with the answer's error flag and read data, and a
core reset does not clear the three. The acknowledge stays up until the core has
seen csr_req low through a synchronizer of its own, which the core reset does not
clear either, and the error flag and read data keep their values until the next
access commits. The core shows the port that it is in reset from R3, one core_clk cycle
after any acknowledge that it raised at R2 or earlier, so the port always sees
such an acknowledge no later than the reset, and takes the acknowledge first. So
in utr_b, for any position of the request against a core reset and for the
first cycles after its release:

* an answer without csr_err means the access was carried out: a write has
  written its register or SRAM entry, and a read returns the value that it read,
  even when the answer comes while the core is in reset;
* an answer with csr_err means that nothing was written: the access was refused
  at its commit edge, or it was dropped by the reset, or the port refused it
  because it saw the core in reset before the core took it;
* every request still gets exactly one answer.

utr, utr_eco, utr_meco and utr_node clear the acknowledge, the error flag and the
read data as their reset takes effect after R2, while the port may already have
the acknowledge in its synchronizer, and they raise the acknowledge of an SRAM write two core_clk
cycles after the SRAM stores it. Their answers break the rule above in two
cases, which you must allow for:

* A COEF or TABLE write whose SRAM write lands at or before R2, but whose
  acknowledge would come after it, lands in the SRAM while you get csr_err.
* An access whose acknowledge is on its way through the port's synchronizer when
  the core reset lands, which is a window of about two reg_clk cycles, is
  answered from the cleared error flag and read data. An access refused at its
  commit edge (any case of the list above, such as a COEF write while
  CTRL.enable is 1, an unmapped address or a write to a read-only register) is
  then answered without csr_err although it wrote nothing, and a read returns 0
  without csr_err.

On those revisions, after an answer around a core reset, write the word again
before you rely on it, and repeat any read.

Register map
------------

Unlisted bits read as 0 and ignore writes. Reset values are those after a core
reset. The COEF and TABLE spaces are SRAM, which no reset changes and whose
contents are unknown after power-up, so you must load every coefficient and every
table entry in use before you enable the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 7 12 57

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     -
     - [31:16] 0x5554, [15:8] version (0x01 in utr and utr_eco, 0x02 in utr_meco
       and utr_node, 0x03 in utr_b), [7:0] TAPS
   * - 0x001
     - CTRL
     - RW
     - 0x0000_0030
     - [0] enable, [6:4] minislot_shift (3 to 7), [9:8] track_k (0 to 3)
   * - 0x002
     - STATUS
     - RO
     -
     - [0] time_loaded, [1] sample domain in reset, [5:2] origin_valid for
       channels 3 to 0, [6] busy
   * - 0x003
     - TIME
     - RW
     - 0
     - [22:0] sample time
   * - 0x004
     - THRESHOLD
     - RW
     - 0
     - [29:0] smallest correlation peak (squared magnitude) that counts as found
   * - 0x008 to 0x00B
     - ORIGIN0 to ORIGIN3
     - RW
     - 0
     - [15:0] origin of channel c, the sample time at which its count was 0
   * - 0x00C to 0x00F
     - COUNT0 to COUNT3
     - RO
     -
     - [15:0] count of channel c as the core sees it
   * - 0x010 to 0x013
     - PREAMBLE0 to PREAMBLE3
     - RW
     - 0
     - 16 preamble symbols per word
   * - 0x100 to 0x1FF
     - COEF
     - RW
     - kept
     - coefficient memories, [7] macro (0 for C0, 1 for C1), [6:1] phase,
       [0] half
   * - 0x800 to 0x9FF
     - TABLE
     - RW
     - kept
     - timing table, [8:1] entry (modem ID), [0] half

STATUS.busy is 1 while any estimate or resample slot is occupied or any output
beat is in flight. A pending write-back to the timing table does not count.
Directly after a core reset, time_loaded, origin_valid and busy are 0, and the
origins then fill in as the core captures them (see Resets).

A TIME read returns the current sample time. A TIME write loads the sample time,
clears the prescaler and sets time_loaded. What TIME and ORIGIN writes do to the
origins is given in Time base and origins.

Preamble symbol n (0 to 63) sits in PREAMBLE word n/16 at bits
[2(n%16)+1 : 2(n%16)]. The low bit is the sign of I and the high bit the sign of
Q, with 0 for +1 and 1 for -1.

COEF and TABLE words are 64 bits wide and you reach them in two halves. Half 0
is bits [31:0] and half 1 bits [63:32]. One staging register serves both spaces.
A write of half 0 goes to the staging register. A write of half 1 writes
{csr_wdata, staging} to the addressed word in one operation. A read returns the
addressed half as stored and does not use the staging register.

.. list-table:: Timing table entry
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [15:0]
     - offset
     - ranging offset in samples, signed
   * - [21:16]
     - phase
     - fractional timing in 1/64 sample
   * - [31:22]
     -
     - stored, not used
   * - [47:32]
     - rate
     - NCO step offset in 2^-24 sample per output, signed
   * - [50:48]
     - status
     - end status of the modem's last burst
   * - [63:51]
     -
     - stored, not used

Together, {offset, phase} is the modem's timing, a signed 22-bit value in 1/64
sample. The block writes an entry in two ways, each a read-modify-write in one
port operation. A tracker update changes [21:0] only, and a status write changes
[50:48] only. The rate changes only when you write the entry.

.. list-table:: Coefficient word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - meaning
   * - [12j+9:12j]
     - coefficient of lane j, signed, 10 bits
   * - [12j+11:12j+10]
     - stored, not used
   * - [63:60] and unused lanes
     - stored, not used

The word at phase p of C0 holds taps 0 to ceil(TAPS/2)-1 of phase p in lanes 0
upwards, and the word at phase p of C1 holds the remaining taps, so tap t of C1
is lane t - ceil(TAPS/2). A coefficient of 256 is unity gain.

The reference model computes the coefficient set that the testbench loads, and
you can load the same. With H = floor(TAPS/2), tap t of phase p is
sinc(H - t - p/64) times the Hann window w[t] = sin^2(pi (t+1)/(TAPS+1)). Each
phase is scaled to a sum of 256 and rounded half away from zero, and the rounding
residue is added to the largest tap, the lowest index on a tie. Lane bits
[12j+11:12j+10] and unused lanes are written as 0.

Time base and origins
---------------------

The core keeps a 23-bit sample time. It advances by 1 once every 13 core_clk
cycles, counted from the last TIME write. After a core reset it starts at 0 and
advances from the release. Grant times are sample times. A
minislot is 2^shift samples, where shift is CTRL.minislot_shift, and a grant
starts at start_time = gnt_start x 2^shift. Every comparison between a grant time
and the sample time is made modulo 2^(16+shift). Change minislot_shift only while
STATUS.busy reads 0 and no grant is queued. A grant taken under another shift
can be served at that shift's start or end late.

Each channel has a 16-bit count, which the core receives from the sample domain
through a synchronizer (COUNTc). Its origin is the sample time at which its count
was 0, so the count expected at sample time t is (t - origin) mod 2^16. These
rules keep the origins:

* origin_valid[c] is cleared by a core reset and stays clear while the core sees
  the sample domain in reset.
* While origin_valid[c] is clear, the first change of count[c] sets
  origin[c] = sample_time[15:0] - count[c] and sets origin_valid[c].
* After a core reset the first counts that the core receives only refill its
  synchronizer and are not changes, so a channel that delivers no samples
  captures no origin. A core reset does not restart a count: the sample domain
  keeps, with each count, whether it has reached 256 since its last sample
  reset, and the core receives that with the count.
* A TIME write sets origin[c] = csr_wdata[15:0] - 1 - count[c] for every
  channel, with count[c] taken at the write. The write starts the sample time
  csr_wdata, within which a delivering channel's count changes once more, so
  this is the origin that a capture in that sample time gives, and with no
  drift the tracker never steps it. The write does not change origin_valid.
* An ORIGIN write sets origin[c]. It also sets origin_valid[c], unless the core
  sees the sample domain in reset.
* A channel is silent when its count has not changed for 64 consecutive
  sample-time steps. Any change of the count ends silence.
* At every sample-time step one channel is checked, in the order 0, 1, 2, 3, 0
  and so on. When the channel has a valid origin and is not silent, the core
  forms diff = sample_time[15:0] - count[c] - origin[c] as a signed 16-bit
  number, with the sample time and count taken at the step. The origin is
  increased by 1 when diff is 2 or more, and decreased by 1 when diff is -2 or
  less.

Grants
------

A grant is taken on a core_clk edge at which gnt_valid and gnt_ready are both
high. gnt_ready is a register output that is high when the queue has a free
entry and time_loaded is set. The queue holds 16 grants and is a strict FIFO.
Grants still queue while CTRL.enable is 0.

The scheduler must post grants in order of their start times, because the block
serves them in the order taken. A start must be less than 2^(15+shift) samples
ahead of the sample time when the grant reaches the head. T, the start plus the
modem's offset, must also be less than 2^15 samples ahead of the sample time when
the grant reaches the head. A start further ahead reads as past there, and the
burst ends late.

The head is dispatched when CTRL.enable is 1, the estimate slot of its channel
is free, and its advance is below 2^15 samples. The advance is
(start_time - sample_time) mod 2^(16+shift), read as a signed number, so a head
whose start has passed is dispatched at once.

A grant with gnt_preamble above 64 or gnt_length of 0 is rejected. It still
takes its channel's estimate slot, the table is not read, and the burst ends
with one beat of status 4.

For any other grant, dispatch reads the modem's table entry and loads the
estimate slot with the modem, the channel, the timing, the rate and these
values:

* T = (start_time + offset) mod 2^(16+shift), with the offset sign-extended. T is
  the sample time of the first preamble sample.
* N = gnt_length x 2^shift, the number of outputs (1 to 32,640).
* L = gnt_preamble, the preamble length in symbols.

The table read of a grant waits while any write-back to the table is pending.

Burst timing
------------

Each channel has one estimate slot. A loaded slot waits until its channel has a
valid origin, and then converts its start to the channel's count once,
s = (T - origin[c]) mod 2^16. The estimate window is counts s - 4 to s + 2L + 3,
which is 2L + 8 samples. Below, W is the number of window samples written,
W = count[c] - (s - 4) taken modulo 2^16 and read as a signed 16-bit number.

The core checks the ready, late, eligible, overrun and silent conditions of this
section and the next in turn, one channel per core cycle, so each decision can
come up to 4 core cycles after its condition first holds.

A slot is ready when W is 2L + 8 or more. The estimator serves ready slots one at
a time, round robin over the channels.

A burst ends late, with status 2, if one of these holds before its estimate
starts:

* (sample_time - T) mod 2^(16+shift), read as signed, exceeds 248,
* W exceeds 232 at the moment the estimator would start it,
* its channel's count has restarted at a sample reset and has not reached 256
  since, and the lowest sample that the burst can read,
  s - 3 - (TAPS - H) with H = floor(TAPS/2), lies before count 0 (s - 6 at
  TAPS 6). This is the case when count[c] - (s - 3 - TAPS + H), taken modulo
  2^16 and read as signed, exceeds count[c]. No estimate or output therefore
  reads a word written before the channel's last count restart.

The estimator returns peak_ok and an error e in 1/64 sample relative to 64s (see
Arithmetic). The resampler starts the burst at M, in 1/64 sample of the channel's
count:

* with peak_ok, M = 64s + e, and the tracker update is written at once as
  timing + ((e - phase) >>> k), wrapped to 22 bits, with k = CTRL.track_k,
* without peak_ok, M = 64s + phase, the table's timing is not changed, and the
  burst ends with status 1.

A grant with L = 0 gets no estimate. Its burst is resampled at M = 64s + phase,
ends with status 0 and writes no tracker update. The late rule on the sample time
applies to it while its slot waits, until it moves to its resample slot, and the
rule on W is checked once, when its start is converted.

A burst whose estimator read falls more than 248 samples behind its channel's
count is aborted with status 3. Its estimate still runs to its end, the burst
then ends, and no tracker update is written. When the estimate is done and the
channel's resample slot is free, the burst moves to the resample slot and frees
the estimate slot.

Resampling and output
---------------------

Each channel has one resample slot, and the resampler serves one slot at a time,
round robin over the eligible slots. Below, n = i_k + H is the newest sample that
the slot's next output k needs (see Arithmetic), and count differences are read
as signed 16-bit numbers. A slot is eligible in any of these cases:

* it only has an end beat to send (late, rejected, or aborted before any output),
* count[c] - n is 17 or more, so at least 16 samples are written beyond n,
* the burst's last sample, i_(N-1) + H, is written.

The resampler stays on one slot for at most 64 outputs while another eligible
slot waits, and longer when none waits. A slice also ends while another slot is
eligible when the slot being served has no readable sample left and no output in
flight.

Within a slot whose samples are written, the resampler gives one beat per core
cycle while dmd_ready is high. Between the last beat of one slot and the first
beat of the next, when both are ready, there are at most 16 idle output cycles.
A burst is ready when its estimate is done and the samples for its next 16
outputs, or for all of its remaining outputs, are written, both at least 100 core
cycles before the last beat of the burst before it.

The workload run of the testbench (+test=workload) prints both figures:

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - figure
     - definition
     - limit
   * - burst_cycles_per_1000_outputs
     - worst 1000 x (cycles from first to last beat) / (outputs - 1), rounded
       up, over bursts that are in their buffers before they start, run without
       another slot's beats between their first and last beat, and see
       dmd_ready high
     - 1000
   * - grant_switch_cycles
     - worst count of idle output cycles between the dmd_eob beat of one burst
       and the dmd_sob beat of the next, when the next burst is ready as defined
       above
     - 16

A burst is aborted with status 3 in each of these cases:

* the core sees the sample domain enter reset, which ends every estimate and
  resample slot occupied at that moment,
* overrun, when count[c] - (n - TAPS + 1) exceeds 248 for a slot that waits,
* its channel is silent while its resample slot waits for samples and the
  burst's remaining samples are not all written.

The slot being served measures overrun from the newest sample in its delay line,
which trails n by up to 2 samples, so it can abort up to 2 samples early. A burst
whose estimate is running when the sample reset is seen ends when the estimate
does. A slot loaded while the sample reset lasts is not aborted. It waits for its
channel's new origin, and it ends late if its start passes meanwhile.

While CTRL.enable is 0, dispatch takes nothing from the queue, the estimator
starts no new estimate and the resampler starts no output and no end beat. After the write that
clears enable the resampler stops within two core cycles, even in mid-slice, and
the outputs it has started still reach the port. Estimates in progress complete.
The late rule on the sample time still applies to slots that wait. The output
FIFO holds 8 beats, and the resampler starts an output only against a free entry,
so dmd_ready low never stalls the pipeline.

Output beats and status
-----------------------

Every accepted grant gives exactly one beat with dmd_sob and exactly one with
dmd_eob, the same beat when the burst has no samples to send. The only exception
is a core reset, which drops every accepted grant without markers. Beats of one
burst come in order, and bursts of different channels may interleave in slices.
Every beat carries its burst's modem and channel. A channel holds one pending
status write-back to the table, and the dmd_eob beat of its next burst waits
while that write-back is pending.

dmd_valid follows the usual valid/ready rule. Once high, it holds with its beat
until a cycle in which dmd_ready is high, unless a core reset drops the beat.

A burst that completes sends N beats. A late or rejected burst, and one aborted
before its first beat, sends one beat with dmd_sob, dmd_eob and zero data. A
burst aborted after it has sent beats sends one more beat with dmd_eob, status 3
and zero data.

.. list-table:: End status on the dmd_eob beat
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - name
     - meaning
   * - 0
     - done
     - resampled at the estimated timing, or at the stored timing when L = 0
   * - 1
     - no peak
     - no correlation peak reached THRESHOLD, resampled at the stored timing,
       table offset and phase unchanged
   * - 2
     - late
     - the burst's samples were gone or never came
   * - 3
     - aborted
     - overrun, sample domain reset or silent channel
   * - 4
     - rejected
     - preamble over 64 symbols or zero length

The status is also written to the modem's table entry, bits [50:48], when the
burst ends. The write-back is queued when the resampler issues the burst's last
beat, so a TABLE read can show the status before the demodulator has taken the
dmd_eob beat.

Arithmetic
----------

These formulas are bit exact. x[j] is the channel's sample with count j, taken
modulo 2^16, with xi and xq its signed 12-bit components. ">>>" is an arithmetic
shift right.

Estimator
~~~~~~~~~

Symbol n of the preamble has pI = -1 when pattern bit 2n is set and +1 otherwise,
and pQ likewise from bit 2n+1. For every lag d from -4 to 4 the estimator
correlates the samples with the conjugate of the pattern::

   Ci[d] = sum over n = 0..L-1 of ( pI*xi[s+d+2n] + pQ*xq[s+d+2n] )
   Cq[d] = sum over n = 0..L-1 of ( pI*xq[s+d+2n] - pQ*xi[s+d+2n] )
   m[d]  = (Ci[d] >>> 4)^2 + (Cq[d] >>> 4)^2

The sums fit in 20 signed bits and m in 30 unsigned bits. The peak d* is the
lowest d with the largest m, found by scanning d from -4 to 4 and replacing only
on a strictly larger m. peak_ok is m[d*] >= THRESHOLD.

The fraction f is 0 when d* is -4 or 4. Otherwise, with a = m[d*-1], b = m[d*]
and c = m[d*+1]::

   den = 2b - a - c
   num = c - a
   f   = 0                                          when den = 0
   f   = sign(num) * min(32, floor(32*|num| / den))   otherwise

The error is e = 64 d* + f, between -256 and 256.

Resampler
~~~~~~~~~

Positions are kept with 24 fraction bits. The start position is tau_0, with
integer part (M >>> 6) mod 2^16, so that a negative M wraps, and fraction
(M & 63) x 2^18. With the rate sign-extended::

   step    = 2^24 + rate
   tau_k   = tau_0 + k*step
   i_k     = integer part of tau_k, modulo 2^16
   phase_k = fraction bits [23:18] of tau_k

With H = floor(TAPS/2) and h[p][t] tap t of phase p, output k of a burst is, for
I and Q separately::

   acc = sum over t = 0..TAPS-1 of h[phase_k][t] * x[i_k + H - t]
   y   = clamp( (acc + 128) >>> 8, -2048, 2047 )

A burst reads samples i_0 + H - TAPS + 1 to i_(N-1) + H. For odd TAPS every
delay line reload also reads the sample just before the oldest one that its next
output needs, and no output uses that sample. Between two outputs the position
advances by 0, 1 or 2 samples.

Where requests meet
-------------------

Timing table port
~~~~~~~~~~~~~~~~~

The table has one port. When requests meet, it serves a write-back first, then a
grant's read, then a register access. A register access is accepted at any time
and waits only for the port.

* A grant read never sees a half-done burst update, because it waits while any
  write-back is pending.
* Two bursts of one modem on one channel. The earlier burst writes its tracker
  update when its estimate is done, before its estimate slot frees, so the later
  grant reads the updated timing.
* Bursts of one modem on two channels read the entry independently. The estimator
  finishes one estimate at a time, and the tracker update of the estimate that
  finishes last stays in the entry. Each update is computed from the timing that
  its own grant read.
* Status writes and tracker updates change different fields, so neither undoes
  the other. When bursts of one modem end in the same cycle, the order of their
  status writes is free.
* A register write of half 1 replaces the whole entry. A tracker update performed
  after it replaces offset and phase again, computed from the timing that its
  grant read before the register write. A later status write replaces the
  status. When you write an entry while a burst of that modem is in flight,
  either order can occur.
* A register read returns one half as stored at that access. A 64-bit entry read
  in two accesses during traffic can show halves from before and after a
  write-back.

Burst buffer ports
~~~~~~~~~~~~~~~~~~

Each buffer has a write port on sample_clk and a read port on core_clk. The core
reads only samples whose count it has already seen and at most 248 samples behind
that count (249 for odd TAPS, with the unused reload sample), so the two ports
never use one word at the same time. On the read port the resampler goes first,
and the estimator reads in the cycles that the resampler leaves free.

Coefficient memories
~~~~~~~~~~~~~~~~~~~~

The coefficient macros have one port, which the resampler uses while CTRL.enable
is 1. A COEF access in that state is answered with csr_err, leaves the staging
register unchanged and touches neither macro. The write that clears enable stops
the resampler (see Resampling and output), and the next register access needs a
full handshake through both synchronizers before it reaches the core, so it
never meets a resampler read.

Staging register
~~~~~~~~~~~~~~~~

The staging register holds the last half-0 write to either COEF or TABLE. A
half-1 write to one space after a half-0 write to the other uses that staging
value.

Queue head
~~~~~~~~~~

The head blocks every grant behind it, whatever their channels. It waits for
enable, for its own channel's estimate slot and for its advance. The slot frees
once the burst in it has its estimate and the channel's resample slot is free.
Every burst ends in bounded time, because one that waits for samples ends late or
is aborted under the rules of Burst timing and Resampling and output.

Origins and sample time
~~~~~~~~~~~~~~~~~~~~~~~

A TIME write takes effect at once for every later comparison. Slots that have
already converted their start keep it, and slots still waiting for an origin
convert with the origin that holds when the origin becomes valid.

When a TIME or ORIGIN write and a capture load the same origin in one core
cycle, the value of the write wins, and origin_valid is set. A tracking step
runs in the three core cycles after its sample-time step. A TIME or ORIGIN write
or a capture that loads the checked channel's origin in those cycles wins, and
that step is dropped, not repeated.

Preamble and threshold
~~~~~~~~~~~~~~~~~~~~~~

The estimator reads PREAMBLE and THRESHOLD while an estimate runs. The revisions
differ in what a write to them does while grants are in flight.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - revision
     - ID version
     - THRESHOLD and PREAMBLE0 to PREAMBLE3 writes
   * - utr, utr_eco
     - 0x01
     - always taken. A write during an estimate changes that estimate's result,
       so you must not change them while grants are in flight.
   * - utr_meco, utr_node
     - 0x02
     - refused while the register lock is set, as below
   * - utr_b
     - 0x03
     - refused while the register lock is set, as below

The core carries out a register write in one core cycle, the execute cycle of
the access. In utr_meco, utr_node and utr_b the register lock is set in a core
cycle when STATUS.busy is 1 or when any estimate or resample slot is occupied or
any output beat is in flight. The second condition is the value that STATUS.busy takes one cycle later.
A THRESHOLD or PREAMBLE write whose execute cycle falls while the lock is set
writes nothing and is answered with csr_err. Any other write is taken as before.

A grant that is dispatched into an estimate slot in core cycle n occupies the
slot from cycle n+1, and STATUS.busy reads 1 from cycle n+2.

* A write executed in cycle n, or earlier, is taken. It lands at the clock edge at
  which the slot fills, so that estimate sees only the new value.
* A write executed in cycle n+1, or in any later cycle while a slot is held or a
  beat is in flight, is refused.
* After the last beat, the lock clears one cycle after the slots are empty, once
  STATUS.busy has fallen. A write in the last cycle in which STATUS.busy reads 1
  is refused.

Every estimate therefore sees one value of each register from its dispatch to its
end. A refused write keeps the old value, which a read returns, and the beats,
statuses and table updates of the burst follow from it. To change either
register, wait until STATUS.busy reads 0 with no grant queued, or repeat the
write until it is answered without csr_err.

Resets
------

Each reset is asserted asynchronously at its port and released through a
synchronizer on its own clock. The table gives what you see at the ports when one
reset is used alone, during traffic and in the first cycles after it ends.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after release
   * - core_rst_n
     - core_clk must run, and core_rst_n must stay low for at least 4 core_clk
       cycles. From the third core_clk edge after core_rst_n falls, gnt_ready and
       dmd_valid are low and every core register has its reset value, apart
       from utr_b's register answer, which is kept until the port has taken it. Every
       accepted grant is dropped without markers, including one taken on the
       first two edges. A register request that the core has not committed
       by R2 is answered with csr_err and writes nothing. In utr_b one that it
       committed by R2 is answered by its outcome, even while the reset is
       asserted; the other revisions may answer it wrongly (Register port
       protocol, section Answers around a core reset). SRAM
       contents are kept, and the sample domain goes on counting.
     - Registers read their reset values. Channels that are running set
       origin_valid at their first count change, with origins taken against the
       unloaded sample time. A stopped channel keeps origin_valid clear, even
       after the TIME write, until its count changes or you write its ORIGIN.
       gnt_ready stays low until you write TIME, which recaptures every origin,
       and no burst starts until you set CTRL.enable.
       The register port sees the core in reset until 16 core_clk cycles after
       the release, plus its synchronizer, so a register request raised in the
       first 9 reg_clk cycles after the release can be answered with csr_err,
       and then writes nothing.
   * - sample_rst_n
     - The intake ignores smpN_valid and every count is 0. While the core sees
       the reset, STATUS[1] is 1 and every origin_valid is clear. Every estimate
       and resample slot occupied when the core first sees the reset ends with
       status 3. Queued grants stay queued.
     - Samples are taken again from the third or the fourth sample_clk edge after
       sample_rst_n rises, depending on where the release falls against the
       clock. The first sample gets count 0, and the first change of each count
       that the core sees captures the channel's new origin. A grant dispatched
       during or after the reset waits in its estimate slot for that origin.
       Reception goes on without register access.
   * - reg_rst_n
     - csr_ack is low and requests are ignored. An access whose request the
       core's synchronizer has seen before the reset completes there as the host
       raised it, writes included, and its answer is dropped. An access whose
       request it has not seen is not carried out.
     - The port starts no access in the first two reg_clk cycles after the
       release, while its synchronizers fill. It then starts one only when the
       core is out of reset and the core's busy and acknowledge levels are both
       low, so a request held from the first cycle after the release waits for
       any earlier access to finish and gets its own answer.

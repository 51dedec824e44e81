utr design review
=================

Before any design work the plan was reviewed by reviewers who had no part in it
and who worked only from the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
that they could show with a failing case. Cases R1 to R8 were found on the first
architecture, and cases S1 to S6 on a second reading of the revised plan. Every
fix below is part of *utr plan* and *utr interface*.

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
built, and its cases are added to this table.

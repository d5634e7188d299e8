Design review
=============

The plan was reviewed before design work, by reading it against the
requirements and working concrete cases through it. A second reading added
cases C1 to C4. The later change of the clock architecture (left divider
matched against ``ref_clk``, framing from the reference, kept alignment
record) was reviewed the same way as the plan and added C5 to C10, and the
capture offset across reference stops added C11. The changes that followed
(the USB clock PLL, the fixed sites of the divider-match samples, the
registered root enable and delay-line read, the kept read phase with its
measured offset change, the SDRAM bridge's booking and pulse rules, the host
port's registered flags, the registered local bus and the lock-loss burst
rule) were reviewed by working cases through their RTL and added C12 to C28.
The sequencer's registered ready flags and command accept, its local reset
copy and late overflow cause, the converter's per-bit state decode and
counter clear, and the registered SDRAM write data were reviewed in the same
way and added C29 to C34. C29 is a defect, fixed since in the RTL. The
sequencer's commands and cause summary decided a clock ahead, its per-state
phases, open flags decoded from the state and two-stage header word select,
and the host port's registered item count with the USB port's pending flag
picked by the push, were reviewed in the same way and added C35 to C40. C35
and C37 were closed by correcting the interface, and C36 by a change of the
sequencer's error counters.
Where a change held, its row gives the cases that were worked instead of a
failing one. C20, C21 and C26 are defects that were found and fixed with those
changes, and C11 is the defect of the kept read phase. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A fix or test marked *open* does not exist yet or has not
passed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Guard symbols 0 and 1 with W = 2 close a window in every slot. With two
       coefficient banks the set of window k + 1 overwrites the waiting set
       of window k.
     - serious
     - Three banks (in use, pending, being written), the later set wins
       within a slot, and the processed-slot count runs across bursts.
     - Core testbench on ``core_chain2x4`` (windows in consecutive slots),
       bit-exact; fusion unit testbench (two windows in one slot and in
       consecutive slots); model unit tests.
   * - R2
     - With per-symbol scrambled pilots a (-1)^m cover leaves a cross term.
       For W = 2 one tone's snapshot of h0 took 71% of h1.
     - serious
     - No cover. The snapshot is kept as the correlation rows and the Gram
       matrix, and fusion uses the information form, which never inverts G.
     - Model unit tests with singular and strongly non-diagonal G; fusion
       testbench bit-exact on a singular-G case.
   * - R3
     - With measurement matrix I the covariance stays a multiple of I on every
       tone, so the off-diagonal datapath only ever sees zeros.
     - serious
     - G differs per tone, so P does.
     - Model test; the fusion testbench reaches a non-zero P01 on 680 tone
       updates and compares each with the model.
   * - R4
     - The cancel path read the host tones, which hold no pilots, so pilot
       cells kept their full leakage and the depth was capped near 14.5 dB.
     - serious
     - The cancel path runs the tones through the same pilot insertion as the
       modulator.
     - Model depth on guard symbols (57.2 dB); top-level and core results
       bit-exact on every tone of guard symbols.
   * - R5
     - A streaming transform holds up to 2,047 samples, so the last symbols
       leave only if the core keeps stepping after the last sample.
     - serious
     - The core reads only on its own requests, drains on internal zero
       samples and reports done after the last fusion pass.
     - Model unit test; transform testbench (last symbol after the drain);
       core and top-level outputs bit-exact to the last word.
   * - R6
     - sys_clk can start on either edge of the 245.76 MHz edge clock, and one
       read setting cannot hold the 5.2 ns read eye in both cases.
     - serious
     - The SDRAM clock is forwarded from sys_clk by an ODDRX1F, inverted; read
       data pass a DELAYF with a register-set delay and capture cycle.
     - SDRAM interface budget; bridge testbench against the SDRAM model with
       timing checks in both divider phases, and a wrong read delay caught.
   * - R7
     - A sys_clk reset in mid-cancel made the core fuse zero snapshots and
       shrink h to about 1.5%.
     - serious
     - The core's root enable stalls the core while a FIFO it needs is empty
       or full; an abort discards the open window.
     - Top-level testbench: sys_clk reset in mid-cancel, state equal to that
       of the valid bursts, the repeated burst bit-exact.
   * - R8
     - After a reset of one side, a toggle handshake repeated the last APB
       write and a FIFO kept one side's pointer.
     - serious
     - A reset of either side resets both halves of a crossing, and the other
       side refuses transfers until both are out of reset.
     - Crossing, host, converter, SDRAM and top-level testbenches: each
       domain reset alone in mid-traffic and an access in the first cycle
       after it.
   * - R9
     - A write of 1/lambda during a fusion pass split the tones between old
       and new values; a change of W closed an odd window.
     - serious
     - Burst-shaping registers are shadowed (see C3 for the copy point); the
       model follows the same rule.
     - Host testbench (writes during modulate, replay and cancel) and core
       testbench (writes during both steps), results equal to the model.
   * - R10
     - A clear that zeroed P stopped every update; the first symbols read
       uninitialised coefficients; a clear during a pass lost to its
       write-back.
     - serious
     - A clear loads P = p0 I and h = 0, zeroes every bank and runs only while
       the core and fusion are idle.
     - Fusion and core testbenches (clear during a pass waits); four-state
       run of the fusion unit. The four-state run of the top level is *open*.
   * - R11
     - A 300 ns receive clock gap fell between two 1 us monitor windows and
       the burst stayed valid.
     - serious
     - Any FIFO, frame or alignment error makes the burst invalid, the clock
       monitor uses 64-cycle windows, and arm waits for alignment.
     - Converter testbench; top-level testbench (300 ns dropout gives an
       invalid burst with the core state untouched).
   * - R12
     - After a realignment the receive divider can start on the other edge
       and the capture then takes sample n - 1.
     - serious
     - The word-alignment slip count shows the divider phase, and the divider
       is reset again until it matches the count at first alignment.
     - Converter testbench, realignment with the divider forced onto the
       other edge, capture offset unchanged.
   * - R13
     - Windows closing in the last two slots were due in slots that did not
       exist; two-slot test bursts never applied a set inside a burst.
     - serious
     - Windows restart every burst, a partial window is discarded, and the
       effect rule counts processed slots; CI runs two chained four-slot
       bursts.
     - ``core_chain2x4`` at core level and ``top_chain3x1`` at top level,
       bit-exact across the burst boundaries.
   * - R14
     - r = 0 was legal, the determinant could reach zero or go negative after
       rounding, and 1/lambda = 1.05 on a full-scale P overflowed.
     - serious
     - det M is formed as at least 1, 1/r is limited by its register width,
       and P is clamped after every update.
     - Model unit tests and fusion testbench at the floor of r, the largest
       1/lambda and without pilots. The core testbench's ``core_edge`` case
       (extreme register values) is bit-exact on both wrapper views.
   * - R15
     - A clipped input (32767, 32767) rotated by 45 degrees gives 46,340,
       which wraps in 16 bits.
     - medium
     - Two guard bits and saturation in every transform stage.
     - Model unit test and transform testbench with a clipped full-scale
       input.
   * - R16
     - Resetting the SDRAM pin registers to zero issues a mode-register load
       on every edge and stops refresh.
     - medium
     - A sys_clk reset drives NOP with DQM high, then precharges and
       initialises again; the contents count as lost.
     - Bridge testbench: sys_clk reset in mid-replay against the SDRAM
       model's command checks.
   * - R17
     - Nothing reacted to a PLL lock loss.
     - medium
     - Lock loss invalidates the burst, aborts the core, reinitialises the
       SDRAMs and sets a status bit.
     - Top-level testbench: lock drop, SDRAMs initialised again, and after
       the relock the capture figures and the capture equal those of the last
       valid burst; clock testbench (divider match against ``ref_clk`` and
       framing after every relock). The lock-loss phase drops the lock and
       stops the reference in the modulate step, in mid-capture, in the
       cancel step and while the result is read. A cut burst ends INVALID
       with the lock-loss cause and its header after the relock, a cut step
       ends aborted, the fusion state equals the model's and the next burst
       is bit-exact.
   * - R18
     - Tones 303 to 305 lie above the last pilot, so interpolation would read
       past the table.
     - medium
     - They take the last pilot tone's coefficients.
     - Model unit test; fusion testbench on tones 608 to 611.
   * - R19
     - Across four tones linear interpolation of a residual delay of 11 samples
       leaves about -41 dB, and of 36 samples about -20 dB.
     - medium
     - The specification bounds D and the window offset so the residual delay
       stays small.
     - Model sweep of residual delay 0 to 40 samples (``runs/model-depth.md``).
   * - R20
     - A flip-flop-made clk/8 samples root-clock data after it changed in the
       same step, so the two builds would differ.
     - medium
     - Silicon views gate the root clock with a latched enable.
     - Wrapper testbench and core testbench on both builds, logs identical.
   * - R21
     - Two complex products per tone need 4,896 real products a symbol against
       4,384 from four multipliers at the sample clock.
     - medium
     - Subtraction at half the root clock with four multipliers.
     - Core synthesis report (four multipliers per unit) and bit-exact
       results.
   * - R22
     - A FREQUENCY value or a LOCATE moved within its bank passes synthesis and
       packing unnoticed.
     - serious
     - A CI check compares every LOCATE, IOBUF and FREQUENCY line with the pin
       and clock plans.
     - LPF checker tests; planted faults F002 and F004 caught in CI.
   * - R23
     - The offset status compares only the FPGA's figures, so a change of the
       converter's own latency is not flagged.
     - minor
     - None. That latency is outside the design; a delay estimate from the
       snapshot phase slope is a candidate later feature.
     - None, listed as a known limitation.
   * - R24
     - The snapshot noise depends on the window length, so one r is wrong by
       the ratio of two window lengths after the later change.
     - minor
     - Each parameter set carries its own 1/r, shadowed like the rest.
     - Bit-exact runs with both sets, with the later change. *open*
   * - C1
     - With a singular G every burst, the diagonal clamp at p_max made P
       [[1, -1], [-1, 1]], so [1 1] P = 0 and the observed direction got no
       gain for ever.
     - serious
     - After the diagonal clamp the off-diagonal is shifted down until
       \|P01\|^2 <= (P00 - p_min)(P11 - p_min), so P >= p_min I.
     - Model unit test of the clamp on that case; fusion testbench with the
       clamp acting (k above zero on 68 updates).
   * - C2
     - A gray pointer from sys_clk to core_clk bounded by the destination
       period let one bit arrive 17 ns after another, so the core saw a
       pointer value that was never written.
     - serious
     - The routed delay of every gray-pointer bit is bounded by the shorter of
       the two periods, and of every other synchronizer input by the
       destination period.
     - ``flow/check_cdc.py`` on the routed image: 362 paths within bound
       on the fourth full route.
   * - C3
     - Settings copied at arm came after the modulate step had used them, so
       cancel correlated user data against pilots in the wrong symbol.
     - serious
     - Burst-shaping settings are copied when the modulate step starts and
       held until the next one; arm does not copy them.
     - Host testbench (slots of the modulate step used by cancel) and core
       testbench (writes during steps).
   * - C4
     - A sys_clk reset in mid-cancel emptied the core's read FIFO for good, so
       the stalled core never reached fusion idle and abort never took
       effect.
     - serious
     - Abort, also raised by a sys_clk reset, overrides the stall; the shell
       feeds zeros and discards writes until fusion is idle.
     - Host testbench (zero feed during an abort); top-level testbench
       (sys_clk reset in mid-cancel followed by a valid, bit-exact burst).
   * - C5
     - The three samples of the ``pll_clkos`` toggle had no routed bound and
       the crossing check did not find them. A 2.2 ns route into the
       ``ref_clk`` sample lands it on the toggle's change, so the left
       divider takes either edge after each relock, a silent 4.07 ns framing
       step worth about -12.6 dB of cancellation at the band edge.
     - serious
     - The samples are named ``*_parity_sync_meta``. The crossing check
       requires all three and bounds each route by 1.0 ns, derived in the
       clocks specification with the feedback route and clock-to-output. It
       judged the report's arrival, which holds the 0.46 ns clock-to-output
       as well, and now reads the route back. The toggle and its samples have
       fixed sites in one block of two by two tiles, where the routes are
       0.53 to 0.67 ns, 0.33 ns or more inside both edges of the window. The
       ``pll_clkos`` phase is centred for a 0.5 ns route and is not moved.
     - Crossing-check tests (a 2.2 ns and a 1.02 ns sample route, a missing
       sample or read-back route and a flop outside the block fail).
       ``make clocks-route``: 0.53 to 0.67 ns on seeds 1 to 4, and the same
       on a seed-1 route of the full image, where all 1,279 crossing checks
       pass (``runs/clock-window-route.md``).
   * - C6
     - A LOCK pulse shorter than a ``ref_clk`` period reset the ``pll_clkos``
       domain but not the release sequence, so both dividers restarted on a
       toggle of arbitrary phase and no match ran.
     - medium
     - ``ref_locked`` is cleared asynchronously by any low LOCK, resets the
       sequence and holds the ``pll_clkos`` domain until both requests are
       withdrawn, so every restart is matched again.
     - Clock testbench, two 4 ns LOCK pulses (one of them put ``sys_clk``
       4.07 ns off ``ref_clk`` before the fix).
   * - C7
     - The falling-edge framing stage was bounded by half the ``sys_clk``
       period, so a route of 3.6 to 4.07 ns passed and still arrived on or
       after the falling edge once the clock-to-output is added.
     - minor
     - The bound is half the period less 0.46 ns of clock-to-output and
       1.0 ns for the clock offset and setup (2.61 ns).
     - Crossing-check tests (a 3.0 ns route fails); 1.65 ns on a seed-1
       route (``runs/clock-review-route.md``).
   * - C8
     - With the reference stopped, nothing on ``ref_clk`` could clear the left
       divider's request, so ``sys_clk`` could run off frequency through the
       stop, and nothing recorded that the framing may have moved against
       the converter.
     - minor
     - A ``usb_clk`` monitor of the reference holds both dividers and the
       release sequence through a stop, and counts stops into
       ``CLOCK_STATUS`` and the burst figures, so the next valid burst sets
       offset-changed. The count holds at 15, and a held count sets
       offset-changed in every burst, so no number of stops goes unseen.
     - Clock testbench: both dividers held during every stop (failed before
       the fix), each stop counted once, short lock drops not counted, the
       count held at 15. Top-level offset phase: four stops between two
       valid bursts set offset-changed (failed with the count modulo 4).
   * - C9
     - The port's record writes were gated by a registered copy of
       ``sys_rst_n``, so the edge after the reset asserted could still write
       the slip count or the read phase.
     - minor
     - The port's local reset copy, which gates both writes, now asserts
       asynchronously with ``sys_rst_n``.
     - Converter testbench, the reset asserted in the cycle before each
       record write of a first alignment (both writes went through before
       the fix).
   * - C10
     - The slip record was rewritten at every alignment, so a realignment
       with two more slips changed the figure and set offset-changed, and
       after the last retry the record took the other parity.
     - minor
     - The count of the first alignment is kept. An alignment accepted on the
       other edge after the last retry sets ``edge_moved`` (``PORT_STATUS``
       bit 6, figure bit 3), and the next realignment retries towards the
       first edge.
     - Converter testbench, a forced two-slip realignment and a divider held
       on the other edge past the last retry (both failed before the fix).
   * - C11
     - A reference stop moves the framing a word clock against the
       converter. A port whose arrivals moved to the phase after its read
       phase chose a new read phase a cycle earlier, the read crossed into
       the neighbouring sample slot, and the capture moved by a whole sample
       while the figures gave only the phase within a sample.
     - serious
     - The read phase is kept unless an arrival falls on it. Each port
       records its arrival phase and reports its read delay, and the
       sequencer reports the change of each port's arrival offset in header
       word 15 and ``CAPTURE_PHASE`` and sets offset-changed with it.
     - Top-level offset phase: the capture compared word for word with the
       model's capture moved by the samples that the reported change
       predicts (failed before the fix). Converter testbench, the framing
       held a cycle during a ``sys_clk`` reset.
   * - C12
     - The clock and reset plan puts the reference stop monitor under
       ``usb_rst_n``, held while the USB PLL is unlocked, and gives its stop
       count as a 2-bit Gray crossing. The monitor is reset by the board reset
       alone (the ``usb_clk`` synchronizer of ``shell_clocks``) and the count
       has 4 bits. After a bridge clock stop the plan predicts a cleared
       count, and the RTL keeps it, as the clocks section requires.
     - minor
     - The plan's host domain and stop-count crossing rows follow the
       clocks section: the monitor is reset by the board reset alone and the
       count has 4 bits.
     - ``make usb-clock-test`` and the clock testbench check the RTL's
       behaviour.
   * - C13
     - The Bus turnaround paragraph of the USB interface budget still uses
       the pin figures of the path without the PLL: data released at most
       7.0 ns and OE# falling at least 4.0 ns after an edge. With the PLL the
       figures are t\ :sub:`clk` + t\ :sub:`out`, 2.3 to 4.8 ns, so the bus
       is free for 10 + 2.3 - 4.8 = 7.5 ns and not 7.0 ns. The turnaround
       holds either way.
     - minor
     - The paragraph is restated with the PLL figures.
     - Arithmetic only.
   * - C14
     - USB clock PLL, cases worked without a fault. The budget was recomputed
       (t\ :sub:`clk` -0.2 to 0.8 ns, margins 0.8, 0.5, 1.0 and 2.9 ns, read
       hold lost above 1.3 ns). The PLL runs its phase detector at 100 MHz
       and its VCO at 600 MHz, inside 400 to 800 MHz, with CPHASE one below
       the divider for 0 degrees. At a bridge clock stop the lock loss
       asserts ``usb_rst_n`` at once, both halves of every ``usb_clk``
       crossing reset, and the bridges and the register bus answer
       MEMORY_DOWN and BUS_DOWN. A host write burst cut by the reset writes
       the word already in the FIFO's output register, which is the packet's
       next word, and masks the rest. The stop count survives the lock loss.
     - none
     - The design relies on LOCK falling when the bridge clock stops, as it
       does for the reference. This is not checked against the device.
     - ``make usb-clock-test``: 22 passed, 0 failed; ``make reset4-test``
       with the USB PLL in the image: 22 passed, 0 failed.
   * - C15
     - The second edge of the sample window ignores the hold time of the
       sampling flop and takes the longest clock-to-output. With the speed-7
       cell figures that nextpnr uses (hold up to 0.27 ns, clock-to-output
       0.38 to 0.46 ns) the next toggle change must come a hold time after
       the sample at Δ = 2.5 ns, so r >= 2.035 + 2.5 + 0.27 - 4.07 - 0.38 =
       0.36 ns and not 0.005 ns. The shortest route, 0.526 ns, leaves
       0.17 ns on that edge instead of 0.52 ns. A route of 0.1 ns, written
       into the read-back list of a seed-1 ``make clocks-route``, passed the
       crossing check with 0.9 ns of margin, although it fails the window.
       The first edge holds, because the setup time is zero and the 0.46 ns
       figure is the longest.
     - minor
     - The second edge is derived with the hold time and the shortest
       clock-to-output, and the crossing check gives the three sample routes
       a floor of 0.36 ns.
     - The crossing check's test with a 0.1 ns sample route fails it.
       ``make clocks-route`` at b5b6e1d gave 0.526, 0.603 and 0.666 ns on
       seeds 1 to 4 (79 passed, 0 failed).
   * - C16
     - Registered root enable and delay-line read, cases worked without a
       fault. A command taken in cycle t is read from no sooner than two
       enabled clocks later, and the words owed are loaded at the take, so
       the low-flag rule acts before the first read. The read-side level is
       the held count of the cycle before, never above the true count, so two
       words in t leave one in t + 1 after pops in both. The write-side level
       never reads below the true count. A stall on a full write FIFO with
       ``in_a_rd`` held and the tone FIFO empty stays stalled on the empty
       flag. A ``sys_clk`` reset empties the read FIFOs and drops
       ``sys_up_core`` on the same ``core_clk`` edge, so the abort gates the
       pop. The owed counts equal the core's reads (slots x 17,136 tone words,
       slots x 30,720 capture words, slots limited to 1 to 80 as in the
       core's copy). The delay line still delays by exactly its length, and
       after a restart only stale words reach the butterfly, as before.
     - none
     - None needed.
     - Top-level testbench with the FIFO check on every pop and push (228
       passed, 0 failed at 2d892ce); ``make fft-test``: 28 passed, 0 failed,
       restarts included. A scratch bench of ``shell_root_ce`` on the real
       FIFOs, with random fills, gaps and core requests, read every word in
       order with no pop while empty and no push while full on six runs, and
       popped no empty FIFO with a ``sys_clk`` reset in mid-step on twelve. It
       caught low and high flags planted as the empty and full flags.
   * - C17
     - Kept read phase, measured offset change and stop count, cases worked
       without a fault. Arrivals on phase e with the read on e + 2: a stop
       that moves them a cycle earlier keeps the read with a read delay of 3
       and reports -1. A second such stop puts an arrival on the read phase,
       and the read moves two cycles earlier. With a capture phase of 0 or 1
       the first captured sample becomes the next one and the report is +3,
       its arrival three cycles later, which the offset phase's prediction
       by time confirms. Arrivals on r - 1 and r move the read to r + 1. The
       arrival offsets (-3 to 2) and their changes (-5 to 5) fit the signed
       bytes, and the 4-bit Gray stop count changes one bit per stop up to
       its hold at 15.
     - none
     - None needed. The defect that this change fixes is C11.
     - Converter testbench (framing held a cycle in a ``sys_clk`` reset);
       top-level offset phase (``runs/capture-offset.md``).
   * - C18
     - The interface's rule for a write of 1 to ``SEQ_EVENTS``, ``EVENTS`` of
       a bridge or ``ROOT_EVENTS`` in the clock of an event does not say
       which clock a bridge's write has. ``SEQ_EVENTS`` and ``ROOT_EVENTS``
       clear in the clock of the access, but a bridge's ``EVENTS`` clears on
       the third clock after its local bus strobe, so events in the strobe's
       clock and the next one are set and cleared again. A port underflow
       and overflow in those clocks of an ``EVENTS`` write of 0x1E left
       ``EVENTS`` at 00000 at 792dc53 (at b5b6e1d only the strobe's clock),
       while the same events two to four clocks after the strobe stayed set.
       A check of the bridge written from the interface fails on them.
     - minor
     - The interface gives the clock of each clear: a bridge's ``EVENTS``
       clears on the third clock after its strobe, and its events of the
       two clocks before are cleared with it.
     - *open*. A scratch run of the bridge testbench with the events moved
       from 1 clock before to 4 after the strobe failed at 0 and 1.
   * - C19
     - SDRAM bridge booking and pulses, cases worked without a fault. A pulse
       in cycle t leaves the candidate stages with the old stream state up
       to t + 3, and no choice is made before t + 4. A burst accepted in the
       clock of the pulse loses its booking, because the registered pulse
       falls in the booking clock, and its owner flag clears, so its read
       words are dropped and its write words go out with DQM high in the
       same clock as their data. The row hit of an accepted burst is formed
       in the clock of the accept, and only the precharge and activate
       states change the open row. The activate and write ages restart on
       the decodes of the clocks that issue the command or word. One more
       clock per burst leaves 0.91 words a clock for full rows and 0.83 for
       128-word bursts, against 0.5.
     - none
     - None needed.
     - ``make sdram-test`` at 0664348: 320 passed, 0 failed in four runs,
       with the pulse and statistics-clear checks.
   * - C20
     - A burst chosen from the old stream state in the clock of a start or
       stop pulse was offered in the next clock, accepted, refused at its
       booking and run detached, and a detached write burst wrote zeros. A
       ``port_stop`` of a capture in the clock of its first burst choice left
       128 stray writes in the stopped stream's range, and a ``core_stop``
       did the same for the core write stream.
     - medium
     - No burst of a stream is chosen in the clock of its pulse or the three
       clocks after it, and a detached write burst is written with DQM high
       (``wr_drop``).
     - Bridge testbench, pulse around a burst choice (failed before the fix);
       planted faults of ``make sdram-mutants`` (a burst chosen in the clock
       of a pulse, unmasked detached write words).
   * - C21
     - A statistics clear skipped the event update of its clock, so a port
       underflow and overflow in the clock of the clear were lost (``EVENTS``
       00001 instead of 00111).
     - minor
     - The events of that clock are always taken, and the counters restart
       with the words of that clock.
     - Bridge testbench, statistics clear (failed before the fix); planted
       fault of ``make sdram-mutants`` (events dropped by a clear).
   * - C22
     - After a bridge clock stop with CLKOP stopped, RD#, WR# and OE# keep
       their last values until the first ``usb_clk`` edge, and that edge
       comes only once the USB PLL runs again. In both PLL models 7 to 8
       bridge clock edges passed between the restart and the first
       ``usb_clk`` edge, so the bridge can move that many words, or take the
       last write word that many times, and not one word as the host section
       says. These words move after the restart, so a flush of the bridge
       pipes done when the stop is noticed does not remove them.
     - minor
     - Drive RD#, WR# and OE# from output registers with an asynchronous
       preset on the domain reset, so that they rise at the lock loss, or
       require the flush after the ``usb_clk`` domain has been released
       again (*open*).
     - *open*. A scratch run of the USB clock testbench counted the bridge
       edges.
   * - C23
     - Registered host write ready and memory flags of the host port, cases
       worked without a fault. The level that ``host_wr_ready`` reads at an
       edge counts the words written up to the edge before, so a flag set at
       62 words lets the words of that clock and the next one in and brings
       the FIFO to 64 at most. A ``sys_clk`` or ``usb_clk`` reset clears the
       flag, ``host_up`` and the FIFO's write half on the same edge, and in
       the one clock in which the engine's registered ``mem_flowing`` is
       still high, ``receive_ready`` follows the cleared ready, so no word is
       counted as written and lost. When the crossing reopens, the flag
       stays low while the FIFO's write half is closed, and the engine
       writes nothing while ``mem_flowing`` is low. ``mem_flowing`` equals
       ``!mem_lost && mem_up`` in every state, because its next value uses
       the same state decode as the ``mem_lost`` writes.
     - none
     - None needed.
     - ``make host-test`` at 0664348: 76 passed, 0 failed, the flags
       compared with their definitions every clock; ``make sdram-test``:
       320 passed, 0 failed in four runs, with writes at full rate into a
       full FIFO checked.
   * - C24
     - After the registered local bus, the SDRAM section gives two clocks
       for a bridge write: the third clock after the strobe under Ports, and
       one clock after the strobe for the ``CONTROL`` clear in the register
       table. The RTL clears on the third. The bridge testbench still says
       that the clear acts in the clock after its strobe. Its sweep of events
       from 1 clock before to 3 after the strobe still contains the clock of
       the clear, so the check keeps its force.
     - minor
     - The ``CONTROL`` row and the testbench comment give the third clock.
     - ``make sdram-test`` at 792dc53: 324 passed, 0 failed in four runs.
   * - C25
     - Registered shell local bus, cases worked without a fault. An access
       taken in clock T0 strobes in T1, a unit answers in T3 from a register
       that holds until its next read, the return register loads at the end
       of T3 and the response is formed in T4, exactly four clocks after the
       take, for reads and writes alike. The sequencer word passes its two
       stages by T3. The next take comes no sooner than T6, so strobes are
       six clocks apart, and the bridges' write data registers, loaded on
       every clock, carry the data of T1 into T3 because the shell changes
       its write data only at a take. Only the selected unit's return word
       reaches the response.
     - none
     - None needed.
     - ``make host-test``: 90 passed, 0 failed, with the stand-ins that
       answer a clock late caught (74 passed, 16 failed); ``make
       sdram-test``: 324 passed, 0 failed, every read answered in the second
       clock.
   * - C26
     - A PLL lock loss in mid-burst, for example from a reference stop during
       replay, reset the ``sys_clk`` domain at once, so the burst ended in
       IDLE with the SDRAM-contents-lost event and no header, where the
       validity rules give INVALID with the PLL lock-loss cause.
     - serious
     - The open burst and the open step are kept with the burst figures in
       flops that only the board reset clears. After the reset a cut burst
       gets cause bit 10, its header is written once SDRAM B is initialised
       again and it ends INVALID, a cut step ends aborted, and arm is
       refused until the next modulate.
     - Top-level lock-loss phase (``make top-test-lockloss``, 130 passed,
       0 failed at 3dd6d8f), a lock drop and a reference stop in every step;
       the top-level testbench's known miss before the fix.
   * - C27
     - A ``sys_clk`` reset clears the offset change of the last burst
       (``header_change_a`` and ``header_change_b``, ``CAPTURE_PHASE`` bits
       31:16), although the specification keeps the burst figures through
       it. A valid burst that reported a change of -1 cycle on port A after
       a reference stop reads 0x00FF in those bits in CAPTURED. A lock loss
       in CAPTURED then returns the sequencer to IDLE, and the bits read zero
       while bits 9:0 still give that burst's capture phases. The header that
       held the change is lost with the SDRAM contents, so the move of that
       burst can no longer be read.
     - minor
     - The two change bytes and the offset-changed flag are kept with the
       other burst figures under ``sys_keep_rst_n`` and cleared at the arm.
     - Top-level lock-loss phase (``make top-test-lockloss``, 154 passed,
       0 failed at 6e9f9b0). A reference stop of 37 periods gives a burst
       with an offset change, and a lock drop in CAPTURED must leave
       ``CAPTURE_PHASE`` and the other kept figures as they were read before
       it. A scratch run with the change bytes cleared by the ``sys_clk``
       reset reads 0x0000_0300 for 0xFFFF_0300 and fails 2 checks.
   * - C28
     - Lock-loss burst rule, further cases worked without a fault. The
       bridges leave reset two clocks after the sequencer, and the header
       stream starts after the four-clock settle count, so its start is not
       lost. The header words wait in the port FIFO while SDRAM B
       initialises, and INVALID follows only when the bridge reports them
       written. A lock loss in the clock after an arm leaves the pending
       clear of the burst figures to the first clock after the reset, and
       the lock-loss cause is written after it in that clock, so it stays. A
       second lock loss while the header of a cut burst is written writes it
       again. An abort during that header ends it in IDLE and closes the
       burst. A lock loss in READY, CAPTURED or DONE ends in IDLE, where arm
       is refused.
     - none
     - None needed.
     - Top-level lock-loss phase, as C26.
   * - C29
     - An abort in the clock in which the sequencer sees the capture
       complete is lost without an event. REPLAY acts on the causes a clock
       late (``any_cause``), so in clock T, with ``capture_complete`` high
       and ``cmd_abort`` high, it enters HEADER for CAPTURED. In T + 1 the
       abort cause reaches ``any_cause``, which HEADER does not read, and
       the command-refused register tests ``state_hot[SEQ_HEADER]`` of
       clock T, which is still low. The burst ends CAPTURED with the
       burst-captured event, although the interface gives INVALID with cause
       bit 11 for an abort during REPLAY, and every abort that is not carried
       out sets command-refused. A frame or FIFO error in clock T is dropped
       in the same way, which the interface allows only up to the clock
       before.
     - minor
     - The abort is refused, as in HEADER. The sequencer now registers the
       abort strobe with the step commands (``abort_command``), and the
       command-refused register also takes ``abort_command`` in every clock
       in which ARMED or REPLAY leaves for HEADER, on ``capture_complete``
       or ``any_cause``. The abort cause that reaches ``causes_seen`` a
       clock later meets HEADER, which loads no cause, and the next arm
       clears ``INVALID_CAUSE``. The interface row on invalidating events
       names clock T as the first that no longer counts.
     - ``make host-test``, abort against the capture complete: the strobe
       is placed in the clock before and in the clock of the capture
       complete, and each burst must end INVALID with cause bit 11 or
       CAPTURED with command-refused. The old RTL fails the second case.
   * - C30
     - Sequencer ready flags, settle count, accept status, queue levels and
       header push, worked without a fault. Every wait on a registered ready
       flag follows a ``start_settle`` (ARMED, core step phase 1, HEADER
       phases 0 and 3, and the reset for a cut burst), and ``settled`` rises
       after the fifth edge instead of the fourth, so each wait reads the
       bridge flag of the same clock as before, one clock later. A status
       change seen a clock late by ``core_free`` or ``arm_ready`` only
       follows the sequencer's own moves when the core is already idle (the
       first clock of READY or IDLE after MODULATE or ABORT), and a command
       a clock earlier gets the same outcome there. The one-hot level steps
       exactly as ``put - get`` up to four entries, and an arrival at full
       stays at full instead of reading five, which only differs in the two
       clocks before the overflow clears the ring. A header word is staged
       in phase 2, pushed by the separate block when ``mem_b_port_wr_full``
       is low, and the index, data register and last-word flag move in the
       clock of the push, so the sixteen words go out in order with no
       repeat. Every step command that no state takes sets command-refused,
       an arm that the state takes but the PLL or alignment does not sets
       arm-refused only.
     - none
     - None needed.
     - ``make host-test``, 75 passed, 0 failed
       (``runs/timing-seqbridge.md``), and the top-level testbench, which
       runs every state but places no command against these clocks.
   * - C31
     - Local sequencer reset and the late overflow cause, worked without a
       fault. ``causes_seen`` and ``other_cause`` share their register and
       reset, so ``other_cause || causes_seen[C_OVERFLOW]`` equals the old
       ``any_cause`` in every clock, reset clocks included. With
       ``sys_rst_n`` released before edge E0, the sequencer takes its first
       normal edge at E1 and the bridges at E2. No command can reach it
       earlier, because the request crossing of the register bus opens only
       after its own reset synchronizer and peer flag (E3) and two more
       synchronizer stages. ``core_up`` is low up to E3, so a cut step still
       ends through the core-down branch at E1. A cut burst starts its
       header stream at E6, after the bridges are out of reset, and the
       pending clear of an arm is followed in the same clock by the
       lock-loss cause, as in C28. The only outside difference is the
       transmit strobe of E0, which carries no sample and is now absent, so
       a retimed transmit port that is not ready yet counts one drop fewer
       after the reset. C28 gave the older figures (the bridges two clocks
       after the sequencer, a four-clock settle count, an abort during the
       header of a cut burst ending in IDLE). The figures here and the
       refused abort of C30 replace them.
     - none
     - None needed.
     - Top-level lock-loss phase, as C26.
   * - C32
     - Converter receive state decoded per bit, worked without a fault. Each
       state bit is set by exactly the exits of the old ``enter`` calls, and
       the three overrides exclude each other and never re-enter the current
       state. ``in_timed`` covers STOP, DIV_RESET, DIV_RELEASE, START and
       CHECK, so ``stay`` is low exactly in a clock with a state change, and
       ``step_restart`` and ``fifo_read`` match their old values. The step
       end is set at the fifteenth clock of a state as before, and never in
       the first clock of a new one. ``phase_done`` reads ``listening`` a
       clock earlier than the old test, which is the same because ``pops``
       only counts while ``listening`` holds, and the term for the exit of
       CHECK hides the stale ``pops`` of an earlier PHASE.
     - none
     - None needed.
     - ``make conv-test``, 343 passed, 0 failed at e5bb2a0.
   * - C33
     - SDRAM write data register and command delay, worked without a fault.
       For a take in clock t the word is popped in t + 1, leaves the block RAM
       register in t + 2 and the new register in t + 3 with ``wr_drop``,
       and the fourth command stage and ``data_out_q`` both load at edge t +
       4, so a word and its mask reach the pin registers together. A read
       slot is on the pins one clock later than before, and the capture tap
       moves by one. ``read_capture`` is held to 6-11, so the tap is 8-10
       and stays inside the eleven bits of ``read_pipe``.
     - none
     - None needed.
     - ``make sdram-test``, 84 passed, 0 failed in four runs, and ``make
       sdram-mutants`` (``runs/timing-sdram.md``).
   * - C34
     - Converter counter clear, worked without a fault. A clear in clock T
       loads each count with the event of T, so an event in T reads one and
       events before T are cleared. The transmit half counts from a register
       (``drop_seen``), so a drop in T - 1 is the one that meets the clear
       and reads one, and a drop in T counts after it. A full counter is
       cleared with its flag.
     - none
     - None needed.
     - ``make conv-test``, 343 passed, 0 failed at e5bb2a0, with the event
       placed from two clocks before to two clocks after a clear.
   * - C35
     - An invalidating event of one clock in the clock of the arm strobe no
       longer counts. In READY, give the arm strobe in clock T with
       ``rx_frame_error_a`` high in T only. The arm is decided in T into
       ``take_arm``, the state enters ARMED at the end of T + 1, and the
       first cause that ARMED reads through ``any_cause`` is that of T + 1.
       The burst ends CAPTURED with cause 0, where the interface gives
       INVALID for an invalidating event in the clock of the arm, and the
       RTL of d578fb3 ended it INVALID with cause bit 2. A cause that lasts
       (alignment, converter clock or PLL lock) still counts, because it is
       still there in T + 1. The interface row on an abort in the clock in
       which ARMED or REPLAY ends holds only if that clock is read as the
       one in which the sequencer takes the strobe, and the table does not
       say which clock is meant.
     - minor
     - Closed by correcting the interface, and the RTL is unchanged. Both
       rows are given in clocks of the command strobe. An invalidating
       event counts from the clock after the arm strobe. An abort is refused
       when its strobe comes in or after the clock of the event that ends
       ARMED or REPLAY, or in or after the clock before the one in which the
       sequencer sees the capture complete. The specification gives the
       rule once, in its section on the sequencer's states and commands.
     - ``make host-seq-cases`` places the frame error from a clock before
       to two clocks after the arm strobe, and the error in the strobe clock
       now must end the burst CAPTURED with cause 0 and no error counted.
       Against the former wording this check failed as a known miss. The
       abort is placed from a clock before to a clock after the event in
       REPLAY. 44 passed, 0 failed, 0 known misses at 6cb86be.
   * - C36
     - The invalidating frame or FIFO error of the first clock that counts
       sets its cause bit and is not counted. With the frame error of C35
       in T + 1, the burst ends INVALID with cause bit 2, and the frame
       errors of port A (``FRAME_ERRORS_A``, header word 8, bits 31:16)
       read 0. The arm sets ``clear_burst``, which clears the counters at
       the end of the first ARMED clock and overrides the count of
       ``causes_seen`` in that clock, while ARMED loads ``INVALID_CAUSE``
       from the same ``causes_seen``. The specification counts the errors
       from the arm. The RTL of d578fb3 drops the error of the strobe clock
       in the same way, so the fault predates the change. An error a clock
       later counts one.
     - minor
     - The six error counters (FIFO and frame errors of both ports,
       underflows and overflows) are cleared by ``take_arm`` in T + 1, a
       clock ahead of the other burst figures. The monitor is off in that
       clock, so no count meets the clear, and the error that ends ARMED in
       its first clock counts one. A reset in T + 1 drops the arm and
       leaves the counters as they were. A count into the cleared value
       on ``clear_burst`` missed 164 MHz out of context on every seed in
       both forms that were tried (Sequencer and SDRAM bridge interface
       timing, Error counter clear).
     - ``make host-seq-cases`` at 6cb86be, 44 passed, 0 failed, 0 known
       misses. The errors in T + 1 and T + 2 each count one. The RTL of
       7dd58f5 fails the check for T + 1. Out of context the sequencer
       meets 164 MHz on the committed seed and seeds 1 and 2 (179.2, 174.2
       and 189.1 MHz, against 170.4, 167.2 and 173.2 MHz before).
   * - C37
     - A ``sys_clk`` reset that meets an arm has two outcomes that the
       interface does not tell apart. In READY, give the arm strobe in T and
       assert the reset in T + 1, the clock of ``take_arm``. The reset
       clears ``take_arm``, and the sequencer returns to IDLE with no header
       and the burst count unchanged. A reset from T + 2 on ends the burst
       INVALID with cause bit 10 and its header, as the interface row on a
       reset from the arm says, and before the change a reset in T + 1 did
       the same. The register write of the arm is answered with SLAVE_ERROR
       in every case from a reset in T to one in T + 3, because the shell
       offers its response only in T + 3, four clocks after taking the
       access, and the reset clears it before it crosses. The
       interface gives the outcome of an access in flight for a
       ``core_clk`` reset only.
     - minor
     - Closed by correcting the interface, and the RTL is unchanged. The
       row on requests during a reset now states that a ``SEQ_CTRL`` write
       that meets a ``sys_clk`` reset ends with SLAVE_ERROR. A step command
       whose strobe comes in the clock of the reset or in the clock before
       it is dropped, and an earlier one is closed by the reset rules, so
       you read ``SEQ_STATUS`` (IDLE or INVALID) after the relock.
     - ``make host-seq-cases`` asserts the reset from T to T + 3. In T and
       T + 1 the arm is dropped (IDLE, no header, burst count unchanged),
       and from T + 2 on the burst ends INVALID with cause bit 10 and its
       header. Against the former wording the check for T + 1 failed as a
       known miss. 44 passed, 0 failed, 0 known misses at 6cb86be. The
       SLAVE_ERROR outcome rests on a scratch copy of the host testbench,
       which gave it for a ``SEQ_CTRL`` write with the reset in each of T
       to T + 3 (not committed).
   * - C38
     - Sequencer commands decided a clock ahead, worked without a fault.
       ``take_modulate``, ``take_arm`` and ``take_cancel`` are set only from
       IDLE, READY, CAPTURED, INVALID or DONE, which have no branch of their
       own and leave only through ``take_pending``, so the state that
       decided a command is the one that acts on it, and the unique case
       never sees two groups. The register block strobes ``SEQ_CTRL`` at
       most once in every six clocks, and a burst setting written after a
       command is loaded at least four clocks after the shadows are, so
       two commands never meet in the sequencer. An arm and an abort in one
       write end INVALID with cause 0x800 alone. A modulate with an abort
       runs to READY without an event. An abort strobe a clock before an
       invalidating event in REPLAY gives cause 0x804, and one in the clock
       of the event or a clock after it is refused with cause 0x004, where
       the RTL of d578fb3 lost the later abort without an event. The lock
       loss that stops a core step a clock later also resets ``sys_clk`` at
       once in the image, so the reset branch closes the step first. The
       whole registered ``any_cause`` equals the summary of d578fb3
       (``other_cause || causes_seen[C_OVERFLOW]``) of the same causes in
       every clock. A board reset in
       REPLAY returns to IDLE with nothing open, because the reset
       synchronizer holds ``sys_keep_rst_n`` low for at least two edges and
       the second one sees IDLE.
     - none
     - None needed.
     - ``make host-seq-cases``, 39 passed, 0 failed, 3 known misses
       (C35 to C37), Verilator with assertions on. The RTL of d578fb3
       fails the abort a clock after the event.
   * - C39
     - Two-stage header word select, worked without a fault.
       ``header_next`` is set to the low index bits of the word after the
       one staged, so after the push ``header_quad`` holds the four words
       of the new index's low bits, and ``header_data`` takes one of them
       only while no word is staged. With the index at 3, ``header_next``
       wraps to 0 while the index moves to 4, which selects word 4. After
       word 15, ``header_written`` ends phase 2 before anything is staged
       again. Every header start, including one after a reset, sets
       ``header_next`` to 0 at least six clocks before the first word is
       staged.
     - none
     - None needed.
     - ``make host-seq-cases``: the capture and cancel headers with the
       full flag high in one clock of three, and the header of a cut burst
       cut again at word 6 by a second reset, are pushed as exactly the 16
       words in order. A scratch copy whose ``header_next`` lags by one
       word fails all three.
   * - C40
     - USB port pending and offer flags and host port item count, worked
       without a fault. ``pending_if_push`` and ``pending_if_held`` are the
       old ``tx_pending_next`` with ``tx_push`` fixed, for refused, offered
       and idle clocks. The op flags and ``header`` are written only
       together in HOST_HEADER, so the flags equal the old opcode decode in
       HOST_CHECK, and ``item_count`` is loaded from ``header``,
       ``argument2`` and the flags, which hold from the last argument
       through SUMS, LIMITS and VERDICT, so it equals the old count. A
       refused write drops exactly its data words, and one of count zero
       goes straight to its status. A memory read of 0x800000 words fits the
       24-bit count. A ``usb_clk`` reset in a packet clears ``header`` and
       the flags, and the count is loaded again before the next HOST_CHECK.
     - none
     - None needed.
     - ``make host-equiv`` (6 passed, 0 failed) proves ``shell_usb_fifo``
       equal to d578fb3. Induction alone cannot reach HOST_HEADER across
       the argument waits, so each version of ``shell_host`` is first
       proved equal to a copy that decodes the flags from ``header``, and
       the two copies are then proved equal. A planted copy of each port
       (the unsent level compared with 2, the memory count cut to 16 bits)
       stays unproven. ``make host-test``, 99 passed, 0 failed.

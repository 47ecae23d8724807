.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

==========================================
Boulia-SF Segment Finder: Design Review
==========================================

1. Findings
===========

The plan was reviewed twice before any design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Every
finding below has a failing case that can be shown. Test names are cases of
the top-level testbench, and run names are release runs or model figures.
Sections are those of the specification unless the interface specification
is named.

2. Architecture review
======================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 64-crossing training burst at full load queued 12.8 hits per link,
       which ran up to 61 crossings late for about 1,200 crossings.
     - high
     - Window in the abort gap, opening 31 + CLOSE crossings after the last
       filled bunch, hits inside it discarded (9.4).
     - ``training_drift_steps``, ``training_drift_late``, and
       ``training_drift`` as a known miss
   * - DR-2
     - One read per cycle and five dependent fits gave 30 crossings against
       T = 16, and the budget summed to 74 crossings.
     - high
     - Two reads per cycle, at most 2 removals, 8 multiplier lanes, stage 1 in
       30 cycles and stage 2 in 29 (6.6).
     - ``finder_worst_case``, ``ooc_finder``
   * - DR-3
     - Capture started while four threads were busy, so replay processed a
       candidate that was recorded unprocessed.
     - high
     - Header holds the thread occupancy, replay preloads it, and only
       candidates wholly inside the snapshot are compared (10.4).
     - ``capture_busy_threads``
   * - DR-4
     - 32 hit bits and 4 link bits filled a 36-bit word, and two words per hit
       needed 205 million words a second.
     - high
     - Leading-edge crossing relative to arrival, a 5-bit cycle delta and
       markers, 109.3 million words a second (10.1).
     - ``full_load``, model figures
   * - DR-5
     - A word phase 20 ps from the decision threshold gave crossing k at one
       link-up and k + 1 at the next.
     - high
     - ``SECTOR_DELAY`` set once for the installation, guard-band alarm
       (12.3).
     - ``sector_phase_sweep``
   * - DR-6
     - An r-t write reached the four copies in one or two cycles, and
       consecutive candidates read old and new values.
     - high
     - Tables and processing registers written only in the configure state
       (8.2).
     - ``configure_state``
   * - DR-7
     - A resynchronization that reloaded the counter sent a candidate in
       flight out after 50 or 70 crossings.
     - high
     - Free-running count, the command loads only ``RS_OFFSET`` (8.3).
     - ``resync_in_flight``, ``clock_loss``
   * - DR-8
     - A 7 ns path from 80 MHz to 120 MHz passed nextpnr, because PLL and
       CLKDIVF outputs are not related.
     - high
     - Every crossing listed with its structure and window, the list checked
       against the netlist and the routed delays by script (12.2).
     - ``synth`` netlist check, ``timing_checks``, ``make pnr-seeds``
   * - DR-9
     - Banks 3, 4, lower 6 and bank 2's spare pins gave 98 of the 106 SRAM
       pins.
     - medium
     - 8 dual-purpose pins of bank 8, single or dual SPI boot (14).
     - ``full_pnr``

3. Second review
================

The five cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - At 8 million hits a second the 38-bit frame is 95% busy and hits wait
       45 crossings on average in the front-end queue.
     - high
     - Open. The 34-bit frame is 85% busy and its framed queue still waits
       14.1 crossings on average, and 64.7% of hits exceed the 6.63-crossing
       queue budget of the assumed hit path (9.3). A 320 Mb/s link at the
       limit is at least 80% busy whatever the framing.
     - model figures, ``full_load``
   * - SR-2
     - Replay started the delay-line seeds' threads as idle, so later
       candidates were allocated differently.
     - high
     - Seed capture starts L - 35 crossings before hit and output capture,
       the header gives the occupancy met at Z1 (10.4).
     - ``capture_busy_threads``
   * - SR-3
     - A training window right after the last filled bunch held back queued
       hits whose slots were still open.
     - high
     - Window opens 63 crossings after the last filled bunch and closes after
       111, inside the assumed 119-crossing abort gap (9.4).
     - ``training_drift``
   * - SR-4
     - A candidate arriving while draining or in the configure state had no
       defined answer.
     - high
     - Answered unprocessed at latency L, writes refused until drained L
       crossings (8.1, 8.2).
     - ``configure_state``
   * - SR-5
     - A candidate word with a CRC error could vanish from the output.
     - high
     - Unprocessed frame with the expected tag, counted, captured for replay
       (interface 3.3).
     - ``sector_crc_error``

4. Findings while writing the specification
===========================================

The findings made while deriving the specification are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The start crossing A + L - 35 sends the frame in crossing X + L + 3, 63
       crossings after the sector word at L = 60.
     - high
     - A candidate is numbered by its pin crossing, A = X, so S = A + L - 35
       sends the frame at X + L and ``CLOSE <= K + L - 68`` keeps the last
       slot of the window closed before S (4.1, 4.3).
     - ``nominal``, ``finder_worst_case``
   * - SP-2
     - The result table of interface 3.3 gives crossing A + L, interface 5
       gives X + L = A + L - 3.
     - medium
     - A = X, so both give the same crossing (4.1).
     - ``nominal``
   * - SP-3
     - With ``CLOSE = 60`` an early hit of slot s + 64 arrives in crossing
       s + 56 and writes into slot s before its broadcast.
     - medium
     - Bridge refuses ``CLOSE > 55`` (5, interface 11.3).
     - ``configure_state``
   * - SP-4
     - With ``K + L - CLOSE = 110`` the ring index has overwritten the window
       start before the thread reads it.
     - medium
     - Bridge refuses ``K + L - CLOSE > 98`` (5).
     - ``configure_state``
   * - SP-5
     - Four links present hits in the last cycle before a slot closes, and the
       fourth is written 3 cycles later, after the broadcast has read the
       slot.
     - low
     - Such a hit is counted late, and the model applies the same rule (5).
     - ``full_load``
   * - SP-6
     - A ``LATENCY`` write from 60 to 40 brings two frames into one output
       crossing.
     - medium
     - The later capture wins, the other is counted in ``LATENCY_LOSS``. It
       occurs only in the configure state (8.2).
     - ``configure_state``
   * - SP-7
     - The first candidate after running resumes has a window with hits
       calibrated while the tube map was being written.
     - medium
     - Flagged unprocessed when running began less than K + 8 crossings
       before A, capture refused for 128 crossings (8.1, 10.4).
     - ``configure_state``
   * - SP-8
     - An offset change just before Z0 flags a live candidate that replay
       would process.
     - medium
     - Header holds the resynchronization state and the crossings since the
       last offset change (interface 12.3).
     - ``resync_in_flight``
   * - SP-9
     - A Gray pointer from 120 MHz to 80 MHz with 11.5 ns of skew can show two
       increments at once.
     - medium
     - Gray pointer window is the shorter period less 1 ns, 7.33 ns (12.2).
     - ``synth`` netlist check, ``make pnr-seeds``
   * - SP-10
     - Host memory access between ``eth_clk`` and ``sram_clk`` was missing from
       the crossing list.
     - low
     - Listed with Gray-coded FIFOs and a 7.0 ns window (12.2).
     - ``synth`` netlist check, ``make pnr-seeds``
   * - SP-11
     - Capture and replay together at full load need 218.7 million words a
       second against 168 million.
     - medium
     - Each start is refused with the busy status while the other is active
       (10.2).
     - ``capture_busy_threads``
   * - SP-12
     - A candidate in every crossing at full hit load gives 272.9 million
       capture words a second and fills the encoder's 508-group queue in
       614 crossings.
     - low
     - None beyond counting. Overflow is counted and the snapshot is
       excluded from comparison, the specified load never fills it (10.2).
     - ``thread_saturation``
   * - SP-13
     - The training window is placed after an orbit marker that no board
       input carries.
     - medium
     - The orbit marker is the resynchronization crossing and every 3564th
       crossing after it, assumed orbit-aligned (interface 10).
     - ``training_drift``
   * - SP-14
     - ``qf * zf`` overflows one MULT18 when the fit inverse table does not
       follow its definition or two layer heights are equal.
     - low
     - None in hardware. The widths hold for tables that follow interface 7.2
       with distinct heights (6.5), the only tables generated or loaded by the
       testbench.
     - ``finder_worst_case``
   * - SP-15
     - The finders need 78 block RAMs against the estimated 24 and 108
       multipliers against the estimated 90.
     - low
     - None needed. 184 of 208 block RAMs and 116 of 156 multipliers fit the
       device (11).
     - ``full_pnr``
   * - SP-16
     - ``RUN`` is listed among registers written only in the configure state,
       so the board could never leave the running state.
     - low
     - ``RUN = 0`` is accepted while running (interface 11.3).
     - ``configure_state``
   * - SP-17
     - A core reset alone destroys the candidates in flight.
     - low
     - None possible. The output domain sends idle frames and the latency is
       unchanged after the reset (13.1).
     - ``clock_loss``
   * - SP-18
     - A sector word whose first bit falls early in its crossing is written
       into the core domain 17 to 26 bit times after that bit. At the reset
       value of ``SECTOR_DELAY`` it cannot be presented in crossing X + 3, so
       such an installation alarms at every reset whatever the setting.
     - high
     - The capture takes 4 crossings and the word is presented in crossing
       X + 4. The seed delay line is one crossing shorter and the smallest
       latency is 41 (4.2).
     - ``sector_phase_sweep``
   * - SP-19
     - The store's block RAM cannot give back the last write of a slot in the
       crossing in which the slot closes.
     - medium
     - The slot is broadcast one crossing after it closes, and the window
       rule becomes ``CLOSE <= K + L - 68`` (4.3, 5).
     - ``finder_worst_case``, model test of the last-slot broadcast
   * - SP-20
     - Twelve finders of the first design take about 94,000 LUT slots, more
       than the 83,640 of the device, and the first whole-board synthesis
       needs 104,261 LUT4 and 93,430 flip-flops.
     - high
     - The finder's residual and square lanes are moved onto multiplier
       blocks in time and every large unit is cut down before the first
       place and route.
     - ``full_pnr``, run record ``synth_01``

5. Review of the area changes
=============================

The changes that cut the board to fit the device were reviewed in the same
way, from the requirements, the specification and the RTL, by working the
cases below through the schedule. No fault of the RTL was shown. The review
found the document mismatches AR-6 to AR-8 and the test weakness AR-9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Case worked
     - Severity
     - Result and fix
     - Covered by
   * - AR-1
     - The two threads of a pair start 4, 8 or 12 crossings apart, so their
       fits would fall on the same cycles of the shared fit engine.
     - none
     - The odd thread starts one core cycle late, every fit starts at an
       even offset, and every engine register is written in one step and
       read in the next, so the two never meet. The odd result is read in
       phase 1 of S + 32 by the framer.
     - ``finder_unit`` (starts 4, 8 and 12 apart, planted same-phase start)
   * - AR-2
     - A slot is broadcast in the last cycle of S - 1 and the ring writer
       registers the bank writes.
     - none
     - Entries 4 to 7 are in the banks by the end of cycle 0 of S and the
       read reaches entry 4 in cycle 2 at the earliest. The odd thread reads
       index N in phase 1 of S, before its earliest overwrite in S + 1.
     - ``finder_unit`` (last-slot configuration at CLOSE 33)
   * - AR-3
     - Heights change in the configure state, or a core reset comes, just
       before a thread reads the height-sum table.
     - none
     - The fill restarts and lands about 100 cycles later, and the first
       read comes at least 119 cycles after running begins or after a core
       reset.
     - ``configure_state``, ``finder_unit`` (planted unfilled table)
   * - AR-4
     - A counter is read or cleared between two finder results that the
       register port adds one thread per station per cycle.
     - none
     - A station gets at most one result per cycle, so a result is held one
       cycle and a read waits for it. A clear behaves as the earlier clear
       bases did.
     - ``nominal``, ``counter_readback``
   * - AR-5
     - The capture FIFO reads through the block RAM output register, the host
       FIFO is popped a cycle after its grant, and replay runs at full rate
       from the time wheels.
     - none
     - The capture word joins the write data in D + 2, the host pop is
       guarded, and the wheels are cleared before every replay with 160
       slots of room margin.
     - ``snapshot_unit``
   * - AR-6
     - The resource figures of section 14 and item SP-15 still gave 72 finder
       block RAMs and 126 multipliers.
     - low
     - Restated from section 11.
     - ``synth``
   * - AR-7
     - The SRAM controller table said the replay FIFO is popped in D and did
       not show the capture word in D + 2. The interface said the height and
       cut tables are read from registers.
     - low
     - Both documents corrected.
     - ``snapshot_unit``, ``counter_readback``
   * - AR-8
     - The framer's body, thread select and CRC now form one cycle fed by
       twelve finder result registers, and its out-of-context figure was
       older than the change.
     - low
     - Timed again out of context (run record ``ooc_core``). The path from
       the finders across the die is timed only in the whole device.
     - place and route of the board
   * - AR-9
     - The default tables give the three stations the same heights, so a
       wrong station index in the three-station height fill shows only in
       ``configure_state``, which changes station 0 alone.
     - low
     - Closed for the fill. The finder testbench ``tb_height_fill`` gives
       each station different random heights, restarts the fill in mid-fill
       and after a core reset, and checks every entry of the three sum
       tables and every layer height copied by the pairs against sums
       computed from the heights. ``configure_state`` still changes station
       0 alone, which the README lists.
     - ``finder_unit`` (``tb_height_fill``, planted swap of the heights of
       stations 0 and 2)
   * - AR-10
     - The static placer did not finish legalising the board. nextpnr gives
       the eight flip-flops of a logic tile one clock and one LSR net, and
       the registers cleared through their own reset form 1,016 groups of
       fewer than 24 flip-flops.
     - high
     - The board is placed in two passes, first with those resets tied off
       and then with each tile given one reset group before routing
       (``flow/pnr.sh``). The finder and hit receiver registers no longer
       clear through resets of their own, which leaves 124 groups under 24
       flip-flops and 276 of 24 to 63, and the first pass masks every group
       under 64.
     - ``placement_flow``, run records ``pnr_04`` and ``pnr_05``

6. Review of the sector link alignment
======================================

The sector receiver's alignment was changed after runs with jitter on the
sector lanes. The cases below were found by those runs, by the realignment
sweep of the unit testbench and by the derivation of the bound
(``runs/sector_realign.md``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SL-1
     - A forwarded clock centred on the bits puts every lane edge 38 ps from
       the point that tap 64 samples. With 50 ps of jitter the search at tap
       64 never sees four good words in a row, the link never aligns, and
       every candidate is answered unprocessed.
     - high
     - The search is tried at five taps a fifth of a bit apart, 320 judged
       words each, and lanes whose edges spread over less than 625 ps leave
       one tap clear (12.4, interface 3.3).
     - ``sector_jitter``, ``sector_jitter_edge``, ``links_unit``
       (``tb_sector_rx`` jitter checks), ``make -C tb/unit/links
       sector_sweep``
   * - SL-2
     - At a clock phase of 1,550 ps with 50 ps of jitter an edge reaches tap
       64 now and then, and the search passes there. Another lane's error
       ends a lane's scan at its first step and leaves the lane on its edge,
       and 4.7% of its words then fail without three in a row, so the link
       stays up.
     - medium
     - A pass is confirmed on 124 more words, a scan edge needs two failed
       words in a row, and the check runs 128 words (12.4). This makes the
       outcome unlikely without ruling it out, which the README lists.
     - ``make -C tb/unit/links sector_sweep`` (jitter parts),
       ``links_unit``
   * - SL-3
     - The search's part of the realignment bound rested on a word-level
       model that was not in the repository.
     - low
     - ``scripts/sector_search_model.py`` models the search over every word
       phase, lane lag and tag (278 judged words), and
       ``scripts/sector_realign_bound.py`` derives the bound from the RTL's
       parameters. The model agreed with 543 searches of the RTL.
     - ``sector_bound``

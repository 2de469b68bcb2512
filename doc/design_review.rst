Conilurus-ENC design review
===========================

The plan was reviewed before any design work by engineers who had no part in
writing it and who worked from the requirements and the plan alone. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. A second review of the
plan, made the same way, later added DR-18 to DR-23. The window shift of
release 1.2 was reviewed the same way, by a reviewer who had only the
requirements and the changed plan, which added DR-28 to DR-35. The power
measures of release 1.3 were reviewed in the same way, from the
requirements, the changed plan and the clock gates' RTL, which added
DR-36 to DR-41.

Every fix below is part of the plan (doc/plan.rst) or the interface
specification (doc/interface.rst). The last column gives the result of each
test or run, or says that it has not been run yet. Bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - The tail replica for a block is ready two blocks after that block's
       decimated TX at the earliest. Counted from ``D(k)``, taps 0 and 1
       could never act, and lags between the short FIR and about 96 symbols
       were left uncancelled.
     - serious
     - The replica is ``R(k)``, the sum of ``w(t) D(k-2-t)``, with an engine
       latency of two blocks for every pair. Taps 1 to 23 are summed ahead
       of the block edge, and the tail spans lags of about 49 to 1,247
       symbols.
     - ``+test=workload`` passes bit for bit at both levels; model
       convergence study (runs/model_convergence.rst)
   * - DR-02
     - Pairing ``E(k)`` with ``D(k)`` while tap 0 acts through ``D(k-K)``
       leaves the update uncorrelated with its own effect. One reflection at
       lag 30 drives taps 0 and 1 to full scale and saturates every output.
     - serious
     - The update in block m uses ``E(m-4)`` with ``D(m-6-t)``, the values
       that formed ``R(m-4)``. The top keeps 30 blocks of D per pair.
     - Model study with a reflection in each tail block;
       ``+test=datapath`` reads back all 96 tail accumulators after
       known updates; both pass
   * - DR-03
     - The read pointer was loaded from a two-stage synchronized write
       pointer after every reset. Where the first stage samples inside its
       aperture, one reset gives W and the next W+1, and the echo taps move
       by three symbols.
     - serious
     - Replaced by the fix of DR-19 and DR-21: the pointers are aligned only
       after ``por_n`` and no later reset touches them.
     - ``+test=phase`` passes: equal TX latency after repeated tx, rx
       and combined resets at several phases
   * - DR-04
     - After power-on or scan shift the 192 words of the tail macros hold
       arbitrary values that the read-modify-write keeps forever. The
       replica saturates every lane, and in four-state simulation X reaches
       every output.
     - serious
     - In block 0 after a tx reset the engine takes every word read as zero,
       sends zero replicas and writes zero to every word of bank 1. The
       project's macro model powers up unknown.
     - ``make check-fourstate`` passes on both netlists and fails on a
       copy without the zeroing; ``+test=tx_reset`` passes
   * - DR-05
     - Scan muxes were planned for tx_clk in the top and inside each lane
       only. The top's 272 rx port registers had no scan clock, and the
       lanes' shift trees differed from their functional ones.
     - serious
     - Every scan mux is in the top, at the root of tx_clk and of each
       rx_clkN. The lane has no scan clock pin or mux, and its clock pins
       carry scan_clk in shift.
     - ``make check-scan`` shifts through all 20 chains of the placed
       top; sign-off timing in shift not run yet
   * - DR-06
     - A lane read forwarded just before ``rx_rst_n`` falls is dropped by the
       lane and never answered. After a tx reset alone, a running lane
       answers a request that the new top never made.
     - serious
     - Lane requests carry a sequence bit, and a response with the other bit
       is dropped. The request gets status 2 (lane down) if ``rx_up`` is 0
       when it is made, falls before the answer, or 256 cycles pass.
     - ``+test=outstanding`` passes
   * - DR-07
     - A tx reset just after a header, or a header with a wrong length, left
       the decoder taking data words as headers from then on.
     - serious
     - Only headers have bit 31 set. A stray data word is dropped, a header
       that arrives while a write waits for its data ends the write with
       status 3, and a packet cut by a tx reset is dropped.
     - ``+test=mgmt`` passes
   * - DR-08
     - The planned 55 x 115 um column also held the 1,200 um² keep-out. The
       top came out at 58.5% utilization, and at 64% with the macros' real
       footprints, against 52%.
     - serious
     - The column is at least 66 um wide, with lanes of about 125 x 55.08 um,
       a channel of about 7 um and a die of about 316 x 117 um. These
       estimates are recomputed from the first synthesis, and the result is
       recorded in runs/.
     - ``scripts/check_floorplan.py`` passes on the placed top (run
       top-7): column 81.0 um, channels 7.56 um, top utilization 51.5%
   * - DR-09
     - The 49-row Booth tree of 24 products needs about nine 3:2 levels,
       about 768 ps of LVT cells at SS against about 758 ps available
       before wire. RVT needs about 990 ps, and an SLVT tree breaks the 32%
       cap.
     - serious
     - ``64a - T`` is formed outside the loop and enters the tree as one more
       row. The loop holds four registers (residual, gradient, accumulator,
       tree stage 1) against a limit of five; the gradient register was
       added after the first placed trial.
     - Placement at SS: lane WNS -7.2 ps (run lane-8); ``+test=adapt``
       follows the loop sample by sample and passes
   * - DR-10
     - Each macro input needs about 50 ps of hold at every corner. At five
       BUFx2 on each of 104 inputs, the six macros alone need 227 um² of
       hold buffers against about 200 um² at the top's 8%.
     - serious
     - ``wmask_in`` is tied to ones and carries no timing check. Hold repair
       may use the HB delay cells, and the top's distribution and return
       registers are balanced within 30 ps of the lane's port registers.
     - Not run yet: hold repair and the hold-buffer report
       (``scripts/targets.py``) come with the clock tree
   * - DR-11
     - With ``mgmt_out`` held off, lane residuals queued behind read
       responses would miss the engine and overflow the return FIFO.
     - minor
     - The top reads every return word in its cycle. Responses wait in a
       queue of four, and ``mgmt_in_ready`` is low unless two places are
       free.
     - ``+test=backpressure`` passes
   * - DR-12
     - A read right after a write of one tail coefficient is served from the
       bank being read and could return the old word.
     - minor
     - The read returns the written value. The write completes before the
       read starts, so the read's slot falls in a later block, which reads
       the bank that was written.
     - ``+test=mgmt`` passes
   * - DR-13
     - The FIFO count and the AFE sample grid step at different rx phases,
       so as the phase moves through a cycle the echo peak can land up to
       three taps later.
     - minor
     - The assumed near echo peak must fit in ``ECHO_TAPS`` minus 3 taps
       (five at the chosen 8).
     - Model phase sweep: at ``ECHO_TAPS`` 8 this channel's echo leaves
       the window, 14.3 dB worse at a three-tap shift
       (runs/model_convergence.rst); open
   * - DR-14
     - A raw asynchronous reset that reaches synchronous-reset flops through
       a deep tree clears some of them at one edge and the rest at the next.
     - minor
     - Each domain's reset is synchronized by two flip-flops and a third
       register, so it asserts and releases on clock edges, and the reset
       tree is timed as data.
     - ``+test=tx_reset`` and ``+test=rx_reset`` pass; sign-off timing
       of the reset paths not run yet
   * - DR-15
     - Without an exception, the FIFO storage-to-read-register paths are
       timed as one-cycle paths across tree latencies that the clocks do not
       share, a false hold miss of 130 to 245 ps.
     - minor
     - The word paths get the same ``set_max_delay -ignore_clock_latency``
       and ``set_false_path -hold`` as the pointer paths, and are listed as
       qualified crossings.
     - ``signoff run --early`` at both levels: every exception matches
       paths; the lane's whole run passes crossings and exceptions
       (lane-10); the top's whole run not yet
   * - DR-16
     - A synchronizer's first stage that also feeds the next flop of a scan
       chain breaks the synchronizer's structure.
     - minor
     - Every synchronizer stage, reset or data, stays out of the scan chains.
     - Floorplan check: no synchronizer stage on a chain at either
       level; sign-off crossings on the final netlist not run yet
   * - DR-17
     - With the lane's IR run fed over whole M6 pins and the top's fed only
       at its stubs, the drop along the lane's straps between stubs is
       measured in neither (about 1% at a 64 um stub pitch).
     - minor
     - The top's M7 stubs are at most 20 um apart over the lanes, the lane's
       run is fed at the stub positions, and the 2.5% limit is split into
       0.7% for the lane and 1.8% for the top.
     - Not run yet: IR runs at both levels need the routed levels
   * - DR-18
     - With one replica per block ramped across the block, a plain block sum
       of the residual correlated only with the D values of ``R(k)`` lets
       the tail settle where ``w(t) + w(t-1) = 2h(t)``, a solution that
       alternates from block to block.
     - serious
     - The lane returns the triangle-weighted ``E(k)``, which weights each
       sample of blocks k and k+1 by the interpolation weight of ``R(k)``.
       The update uses the D values that formed ``R(k)``.
     - Model study: the plain-sum variant leaves the tail 9.4 dB
       misaligned with alternating coefficients, the triangle weighting
       -15.4 dB; ``+test=datapath`` passes
   * - DR-19
     - Aligning the FIFO after every full reset cannot give the same latency
       each time. A count chosen from a continuous phase must step at some
       phase, and there jitter decides.
     - serious
     - The FIFO pointers are cleared and aligned only by ``por_n``. Every
       other reset, tx and rx together included, leaves them counting. Near
       a phase of 0 the power-on alignment may choose one cycle more, and
       the choice holds until the next ``por_n``.
     - ``+test=phase`` passes
   * - DR-20
     - Movement of the rx phase uses up three of the four NEXT taps.
     - serious
     - Each NEXT delay line is three symbols longer, and the lane register
       ``next_offset`` (0 to 3) selects four consecutive positions.
     - Model phase sweep with ``next_offset`` following the shift;
       ``+test=datapath`` predicts every word through ``next_offset``;
       both pass
   * - DR-21
     - A short overlap of tx and rx resets cleared only one FIFO pointer,
       because the pointer reset was the OR of ``tx_rst_n`` and
       ``rx_rst_n`` synchronized into each side separately. The latency
       changed from 7 to 10 cycles.
     - serious
     - As for DR-19, the pointers are cleared only by ``por_n``, which must
       be low for at least 16 cycles of every clock.
     - ``+test=phase`` (combined and overlapping resets) passes
   * - DR-22
     - After a short tx reset, a lane's answer to a request made before the
       reset can answer a new read that carries the same sequence bit.
     - serious
     - For 64 cycles after the tx domain leaves reset, ``mgmt_in_ready`` is
       low and every lane response is dropped.
     - ``+test=outstanding`` passes
   * - DR-23
     - The lanes are hard macros whose abstract carries no power, so their
       current through the top's M8/M9 mesh and M7 stubs appears in neither
       level's IR run.
     - serious
     - The top's IR run loads each lane's supply pins under the M7 stubs
       with the lane's power from the sustained workload, which the
       sign-off command takes from the lane's own run.
     - Not run yet: the top's IR run. The lane's own run gives the
       lane's power (22.0 mW, lane-10), which sign-off adds to each
       instance; the rule is in the plan (Power grid and IR drop)

Any later change to the architecture gets the same review. The changed plan
goes with the requirements to engineers who had no part in the change, and
each fault they can show is added to this table under the next free number.
The changes made since the second review had theirs as described below.

Review of the late changes
--------------------------

Five changes came after the second review: the four-register LMS loop,
``ECHO_TAPS`` 8, ``por_n`` with the FIFO pointer alignment, the
``next_offset`` register, and the 64-cycle quiet time after a tx reset. They
were reviewed in the same way, from the requirements, the plan and the
interface specification alone, and every candidate fault was then run on the
model or the RTL. The tests are in ``model/review_*.py`` and
``tb/review/``, and ``make review-tests`` runs them all. A test that fails
stays in the list below as a miss until its fix is made.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-24
     - The phase at power-on already moves the near echo over three taps,
       which takes all the room that eight taps leave beside a four-tap echo,
       and the plan lets the rx phase move up to one period after power-on.
       Take an echo that meets the plan's assumption (all but 0.002% of its
       energy at lags 1 to 4 at the earliest phase). A drift of more than
       0.12 period from either end of the power-on range leaves more echo
       outside the eight taps than the AFE noise. At half a period the
       bit-exact model (``mu`` 2, tail off) ends at 15.2 dB when the echo
       moves 1.5 taps earlier, because part of it then falls before lag 0, and at 27.6 dB
       when it moves 1.5 taps later, against 2.1 dB at the nominal phase.
       The NEXT window, with the best ``next_offset`` for each phase, also
       holds only 0.12 period.
     - serious
     - Release 1.2 (plan, Release 1.2: window shift): the row waits one
       more rx cycle, so that an early drift stays after lag 0, and
       ``window_shift`` (``lane_ctrl[8:6]``, -3 to 3 symbols) moves the echo
       and NEXT windows together, as ``next_offset`` moves the NEXT window.
       Made as a functional ECO on release 1.1 (eco/rtl.patch).
     - ``review-phase`` passes on the release 1.2 model: both windows hold
       1.00 period either way with the shift chosen as the plan says, and
       the bit-exact residual stays within +0.2 dB of the nominal phase at
       drifts of half and one period. ``review-phase-1.1`` runs the same
       review without the shift and still fails as before (0.12 period,
       +25.5 dB at half a period)
   * - DR-25
     - A lane read made one to five tx cycles after the lane's rx domain
       has left reset gets status 2, because the return words written
       during the reset still show ``rx_up`` 0 when the request is made.
       The status table of the interface gives status 2 only to a lane that
       was in reset when the request was made or before it answered.
     - minor
     - Proposed, interface only (Management protocol): status 2 also
       answers a request made within five cycles after the rx domain leaves
       reset, as the section on lane requests already implies. The test's
       expectation changes with it. Made in the interface (Resets and
       start-up: status 2 up to tx edge s+8, carried out from s+9), which
       the bench's ``rx_reset`` run checks; ``review-rx-window`` still
       checks the earlier wording and stays a listed miss.
     - ``review-rx-window`` fails: at phases of 3, 10, 55 and 90% the
       first status 0 comes for a read made six cycles after the domain
       left reset
   * - DR-26
     - A lane write can be made although its answer says otherwise. A one-cycle
       rx reset that ends before a forwarded write reaches the lane lets the
       lane make the write after its reset, while the top sees ``rx_up`` 0
       and answers status 2 (pulses 0 to 6 cycles after the header moved).
       A tx reset that takes effect after the request word has entered the
       TX FIFO leaves the write valid in the lane and it is made, though the
       interface says that the request is dropped (``tx_rst_n`` low 5 to 20
       cycles after the header moved). In both cases ``lane_ctrl`` reads back
       the written value.
     - minor
     - Proposed, interface only (Collisions and order): after status 2 for a
       lane write, or a lane write lost in a tx reset, the register may hold
       either value and must be read back. No RTL change. Made in the
       interface (Collisions and order); ``review-write-cut`` still checks
       the earlier wording and stays a listed miss.
     - ``review-write-cut`` fails at 7 of 24 rx reset positions and 16 of
       24 tx reset positions
   * - DR-27
     - The plan says that a cycle adapts when adapt enable is set and the
       cycle is valid, which reads as the enable of the residual's own
       cycle. The lane takes adapt enable, like ``mu``, when the accumulator
       is written, so clearing it also drops the three gradients still in
       the loop. A model built on the first reading misses the words of a
       lane whose ``lane_ctrl`` goes from 0x0037 to 0x0004 while it adapts.
     - minor
     - Plan (Short-FIR LMS): adapt enable, like ``mu``, is the value that
       ``lane_ctrl`` holds when the accumulator is written. No RTL change.
       Made in the plan.
     - ``review-replay`` passes with that reading: 17 register writes made
       while the four lanes adapt are reproduced bit for bit, each landing
       6 or 7 cycles after its header, and five altered rules are rejected
   * - DR-28
     - A ``window_shift`` write leaves every coefficient in its tap, so
       after a step by ``D`` tap t covers lag ``t + s + D`` with the
       coefficient of lag ``t + s``. On the bit-exact model (``mu`` 2, the
       plan's worst-case echo) a step of -1 on a converged lane raises the
       residual from 3.6 to 34.9 dB, and it takes 1,152 cycles to come back
       within 3 dB (1,088 for a step of +1).
     - serious
     - Plan (Release 1.2): timing recovery steps the shift one symbol at a
       time and moves the coefficients with each step over the management
       interface, writing tap t with the value read from tap ``t + D``. An
       RTL move of the accumulators would act at once but puts a three-way
       select on all 480 accumulator bits of the LMS loop, which the ECO
       does not carry.
     - ``review-shift`` passes: with the procedure (16 reads, the shift,
       20 writes, one access every 16 cycles) the residual is back within
       3 dB 256 cycles after the step, against a bound of 400 from the
       procedure's length. The first 64 cycles after the step are still
       about 30 dB up. A copy without the procedure fails (1,152 and 1,088
       cycles)
   * - DR-29
     - Counted to the line registers, the plan's first release 1.2 table
       put the symbols of a word at rx edge t + 8 for a shift of 3, and at
       t + 9 with the extra power-on count, beyond the limit of eight, and
       the latency changed with the shift and so with an rx reset.
     - serious
     - Plan and interface (Release 1.2): the window's history is the first
       stage of the lines and loads every symbol at rx edge t + 6 at every
       shift, so the TX latency is six cycles and the phase (seven near a
       phase of 0). The shift delays the taps within the lines, as
       ``next_offset`` does for the NEXT taps. No RTL change.
     - Bench runs of the release 1.2 copy: the phase runs and the window
       runs at each shift
   * - DR-30
     - Setting ``window_shift`` to ``-round(3p)`` leaves up to half a symbol
       of drift, while eight taps leave 0.36 symbol of room at the ends of
       the power-on range: an echo filling lags 4 to 7 at power-on leaves
       21.6 dB outside the window after a drift of -0.16 period.
     - serious
     - Plan: timing recovery chooses the shift from where the echo sits
       (the pair of shift and offset that leaves the least outside), not
       from the drift alone.
     - ``review-phase``: 1.00 period either way with that choice, 0.12
       period (echo) and 0.04 period (NEXT) with the rounding rule
   * - DR-31
     - ``next_offset`` rounded once at power-on and the shift rounded again
       from the drift put the NEXT window one symbol off: NEXT at lag 1.45
       with offset 1, after a drift of -0.15 period, sits at lags 2 to 5
       while the window stays at 1 to 4, and 11.5 dB of it is outside.
     - serious
     - Plan: timing recovery writes ``next_offset`` and ``window_shift``
       together, in one ``lane_ctrl`` write, chosen for the NEXT and the
       echo.
     - ``review-phase`` chooses both together and passes
   * - DR-32
     - The row waits one cycle and the request decode does not, so a write
       of ``next_offset``, ``mu``, adapt enable or a coefficient reaches the
       samples of the word it rides with, one word earlier than the
       interface's release 1.1 text, and a read returns the value of the
       word before.
     - minor
     - Interface (Release 1.2): the new words are stated. No RTL change.
     - Bench runs of the release 1.2 copy that time lane writes, and
       ``review-replay`` on the release 1.2 model
   * - DR-33
     - An rx reset returns ``lane_ctrl`` to 0x0005, so a lane running with
       a shift and an offset comes back with both at 0 while the phase and
       the FIFO count stay, and its coefficients re-adapt into the wrong
       windows.
     - minor
     - Plan and interface: timing recovery writes ``next_offset`` and
       ``window_shift`` again after every rx reset. No RTL change.
     - Bench run of the release 1.2 copy: a shift written, an rx reset,
       the read-back of 0x0005
   * - DR-34
     - At a shift below 0 the samples of the last valid TX word before a
       tx reset use symbols of the next word, which is invalid, and the
       cycle still adapts.
     - minor
     - Interface (Release 1.2): an invalid word carries code 0 in every
       symbol, so the outcome is defined and the bench can predict it. No
       RTL change.
     - Bench runs of the release 1.2 copy with a tx reset at a shift of -3
   * - DR-35
     - The interface numbers rx edges by the tx edge that they follow, which
       changes meaning once the phase drifts past a tx edge: after power-on
       at 0.9 and a drift of +0.3 period the cancelled word would appear at
       "t + 12".
     - minor
     - Interface (Release 1.2): rx edges keep the numbering that the
       power-on alignment gave them.
     - Text only

   * - DR-36
     - The plan asks release 1.3 to draw at least 15% less, but the die
       bound of 145 mW is 13.4% below release 1.2's 167.34 mW, and the lane
       bound of 19.4 mW is 14.8% below 22.78 mW. A die at 144 mW would meet
       the table and miss the stated goal.
     - minor
     - Plan (Release 1.3: power): each bound is the lower of the stated
       figure and 15% below release 1.2, so lane 19.36 mW, top's own
       49.47 mW, die 142.2 mW. With the register files' 18 mW fixed, the
       two levels must save 25.1 mW.
     - Arithmetic from the plan's table
   * - DR-37
     - The plan described the reference lane's rx tree from a global-route
       trial (467 BUFx8 leaves of eight sinks). The routed lane-16 has 208
       SLVT BUFx16f on rx_clk with 16.4 loads on average, 141 of them
       driving 2,794 flop clock pins, and 206 dummy inverters that draw
       0.12 mW, not 0.3 mW. Larger clusters then remove about a third of
       the leaves, and the lane saves 0.5 to 0.8 mW, not 1.0 mW.
     - minor
     - Plan (Where the power goes, Measures): the tree as built, and the
       saving predicted from it. The first tree trial measures it again.
     - Read of the reference lane's breakdown (clock cells by master)
   * - DR-38
     - The plan said that the measures reach the die's target only with
       both levels at their best, and then that they miss all three
       targets. At their predictions they save about 11.4 mW, half of what
       the die needs. The top's groups that it listed also left out
       2.22 mW of register power.
     - minor
     - Plan (Where the power goes): the measures as planned save about
       half of what the die target asks, and the top's logic and clock
       are given as 23.0 mW from the sign-off figure.
     - Arithmetic from the plan and the top-21 breakdown
   * - DR-39
     - The plan costed the register files' early clock as setup on their
       inputs and on their read data. The read data gains the advance: it
       leaves the file 218 ps after the file's edge at every corner (its
       Liberty has one table), so with the file A ps early it reaches the
       column's word register 218 - A ps after that register's edge. The
       read side limits A by hold there, to about 200 ps, and the inputs
       come from flops with no logic, so input setup keeps more than
       700 ps.
     - minor
     - Plan (Measures): the cost is hold on the read data into the word
       register, and A lies between the inputs' hold (50 ps of the file's
       hold plus 8 ps of uncertainty, less the flops' clock-to-output at
       FF) and that limit. No RTL change.
     - Worked through ``enc_tail_column`` and the file's Liberty
   * - DR-40
     - Both levels stitch their scan chains after global placement, before
       the clock tree exists, so the chains cannot follow the tree's leaves
       there. Moving the stitch after the tree changes ``SI`` nets on a
       placed and clocked database, which the plan did not cost.
     - minor
     - Plan (Measures): the chains are ordered again after the tree,
       keeping each chain's flops, its length and its one tx-to-rx lockup
       latch, and only the ``SI`` nets change. The scan shift check and
       the shift hold report at FF run on that database.
     - Not run yet
   * - DR-41
     - The plan cited lane-16, top-21 and the records of the breakdown and
       the trials before any of them had landed or had a row in the runs
       table.
     - minor
     - The records and the runs' rows land with the plan's figures.
     - ``runs/README.rst``, ``runs/reference.rst``,
       ``runs/power_breakdown.rst``, ``runs/power_trials.rst``

The other candidates were run and do not hold:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Candidate
     - Result
     - Test or run
   * - Release 1.3: clock-gated RTL against release 1.2, cycle by cycle
     - Every port of the top is equal at every tx and rx edge, through
       random ``por_n``, ``tx_rst_n`` and ``rx_rst_nN`` pulses that overlap
       in any order, random management packets of every kind (tail,
       ``tail_ctrl``, coefficients, ``lane_ctrl`` with random ``mu``, adapt
       enable and ``window_shift``, bad addresses, stray and cut packets)
       and random ``mgmt_out_ready``. A copy whose ``lane_ctrl`` gate lacks
       ``!run`` fails at tx cycle 219.
     - A lockstep bench of release 1.2's top against the gated top, ten
       seeds, 1.7 million compares, 3,118 reset pulses and 27,633
       responses, all pass
   * - Release 1.3: gates in the first cycle after each reset
     - Every lane gate opens on ``!run``, and every top gate on a register
       with a reset value opens on ``!rst_n``. The gated registers with no
       reset had none in release 1.2 either.
     - The lockstep runs above
   * - Release 1.3: gate enables from another domain or a port
     - None. Only the test enable takes ``scan_en``, so shift clocks every
       flop, and capture enables come from scan flops.
     - Read of every enable and of ``shift_gates.tcl``
   * - Release 1.3: registers that now hold where release 1.2 reloaded them
     - Each is read only in cycles where it was loaded: the request decode
       under ``request_valid`` or a write strobe, the tail engine's merge
       and full sums under ``full_valid_q``, and the return word skips only
       a reload of the same idle word.
     - Worked through, and the lockstep runs
   * - Release 1.3: control outputs after reset with the top's gates
     - No control output of the top is unknown after reset.
     - ``scripts/fourstate.py`` on the gated top with the reference lane's
       netlist passes after 444 tx cycles. The gated lane's RTL does not
       compile in Icarus, so the lane's gates are not in this run.
   * - Four-register loop against the five-cycle limit and at SS with OCV
     - The loop takes four cycles. The lane-10 sign-off (func, SS, 5% OCV)
       gives +5.6 ps on tree stage 1, the lane's worst path, +21.0 ps into
       the residual, +22.0 ps into the gradient and +27.0 ps into the
       accumulators.
     - ``review-replay`` rejects a three-register loop, and the lane-10
       setup report gives the slacks
   * - Convergence with the fourth register
     - At the reset ``mu`` 2 the fourth register costs -0.02 dB, at ``mu``
       7 it costs 0.75 dB. Every ``mu`` converges, the worst to 22.6 dB
       against 36.6 dB uncancelled (16,384 cycles, tail off).
     - ``review-loop`` passes, and the same run on 2,048 cycles fails
   * - ``next_offset`` changed while gradients are in the loop
     - The gradient uses the offset that formed its residual.
     - ``review-replay`` passes and rejects the current offset
   * - Coefficient write while gradients are in the loop
     - The write replaces that cycle's update, and the three gradients
       still in the loop land on the written value.
     - ``review-replay`` passes and rejects a write that keeps its update
   * - FIFO words that no write has reached after power-on
     - The read side starts at word 0, which the writer fills during
       ``por_n``, and reads each word three edges after it is written.
     - ``review-fifo-start`` passes for 19 release orders at five phases,
       and a copy aligned three words further back fails on an unwritten word
   * - TX latency after every reset order
     - Tx alone, rx alone, tx then rx, rx then tx and both, each released
       in every slot of a block, and ``por_n`` with four release orders,
       all keep the cancelled word at rx edge t+10.
     - ``review-latency`` passes at phases of 10, 55, 90 and 3%, and of
       97, 99, 1 and 45%. A copy whose write pointer a tx reset clears
       fails.
   * - Quiet time after a tx reset
     - ``mgmt_in_ready`` first rises in cycle 64 after power-on and after
       tx resets of 1, 5 and 20 cycles. A read held from cycle 10 moves in
       cycle 65 and is answered, so the lane does not filter the first
       request by its sequence bit.
     - ``review-quiet`` passes, and a copy with 32 cycles fails
   * - A second ``por_n`` near a phase of 0
     - Two power-ons may choose counts one apart, which the interface
       states and DR-19 covers. Zero-delay simulation gives t+10 at every
       phase tried, from 1 to 99%.
     - ``review-latency``
   * - Release 1.2: block residual against its deadline with the extra cycle
     - E(k) leaves the lane at about rx edge 16k + 41 and reaches the top
       between slot 15 of block k+2 and slot 3 of block k+3, at least 12
       cycles before block k+4 consumes it.
     - Worked through the plan's edges; the bench's tail runs on the
       release 1.2 copy
   * - Release 1.2: shift writes back to back
     - Requests are carried out one at a time with a lane round trip, so
       two writes land at least 15 words apart and their repeated or
       skipped symbols never overlap in a line.
     - Worked through the interface
   * - Release 1.2: TX FIFO at a drift of one period
     - Reading three words behind in eight leaves at least two cycles on
       each side of the pointer at a drift of one period either way.
     - Worked through the plan

Two candidates were not run. The cycles between the end of an rx reset and
the next block start have no sample index, so the plan's interpolation
formula does not define their tail replica. The RTL uses 0 there, which a
test of the reset lane's words would have to confirm. A block residual from
before a tx reset can reach the top in the new block 0, where its update
multiplies decimated TX of blocks before the reset, which is 0, so it should
change nothing, but no run has shown it.

DR-13 gives the room for the echo peak as ``ECHO_TAPS`` minus 3 taps, while
the plan gives ``ECHO_TAPS`` - 4 taps from lag 1. DR-24 takes the plan's
figure. Both describe the same three-tap spread at power-on.

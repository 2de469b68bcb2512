Lane clock tree: first trial of the stock tree
==============================================

The placed lane (``3_place.odb`` and ``3_place.sdc`` of lane-8, 40,344
cells in 5,559.5 um2) was given ORFS's stock clock tree to see how the
lane's trees compare with the plan's clock budgets. This is a trial and not a
flow stage of the project. Nothing under ``flow/`` builds a tree yet, and
the work tree is a copy in ``build/cts_trial/lane``.

What was run
------------

The tree stage ran on the copy with the lane's own settings and two
additions from ``signoff help closing``: clock wires estimated on M5
(``build/cts_trial/clock_rc.tcl`` sources the platform's ``setRC.tcl`` and
adds ``set_wire_rc -clock -layer M5``) and a hold margin of 6 ps for the
difference between block and flat timing::

    cd build/cts_trial/lane
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=/work/main/flow/enc_lane/config.mk \
      WORK_HOME=/work/main/build/cts_trial/lane NUM_CORES=4 ECHO_TAPS=8 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
      LAYER_PARASITICS_FILE=/work/main/build/cts_trial/clock_rc.tcl \
      HOLD_SLACK_MARGIN=6 cts

The tree itself took 27 s. The stage's setup repair did not finish
(below), so it was stopped, and the stage was run again with
``TNS_END_PERCENT=5 CTS_SNAPSHOTS=1`` added (``build/cts_trial/run_cts.sh``).
That run was stopped in setup repair too, after it had written the snapshot
``4_1_pre_repair_hold_setup.odb``. No ``4_cts.odb`` was written. Hold was
then repaired alone on the snapshot, with slow and fast Liberty loaded as in
the stage (``hold_trial.tcl``, through ``make ... run``), and written as
``4_hold_trial.odb``. The figures below come from one openroad session per
corner on that database (``measure.tcl``), with propagated clocks and
placement parasitics.

The tree
--------

The tree builder took BUFx24_ASAP7_75t_L for root and sinks. It gave every
FIFO word gate (16 ICG cells) a tree of its own and put the gates on a
separate macro tree at each clock root::

    [INFO CTS-0011]  Clock net "rx_clk_regs" for registers has 2620 sinks.
    [INFO CTS-0018]     Created 156 clock buffers.
    [INFO CTS-0098] Clock net "rx_clk_regs"
    [INFO CTS-0099]  Sinks 2750
    [INFO CTS-0101]  Average sink wire length 79.55 um
    [INFO CTS-0102]  Path depth 3 - 4
    [INFO CTS-0207]  Dummy loads inserted 130

In all, 484 clock cells (dummy loads included) take 147.2 um2. The latest
rx_clk sinks are in the LMS gradient register, and the earliest are the
return FIFO's storage words behind their gates::

    Clock rx_clk  (SS)
      254.1         network latency u_return_fifo.u_fifo.g_word[3].stored_word[12]$_DFF_P_/CLK
              311.0 network latency u_short_lms.gradient[247]$_DFF_P_/CLK

Figures against the budgets
---------------------------

Insertion is the latest register clock pin and skew is the spread over the
registers of one clock, both from ``report_clock_latency``, rise or fall
whichever is worse. ``report_clock_skew`` reads 155 to 160 ps at SS because
it counts the clock-gating checks at the ICG pins and the 28 ps of
uncertainty, so it is not used here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - TT
     - Result
   * - ``tx_clk`` insertion in the lane (ps)
     - 150
     - 234.9
     - 166.8
     - missed at both
   * - ``rx_clk`` insertion in the lane (ps)
     - 250
     - 311.9
     - 227.5
     - missed at SS
   * - ``tx_clk`` skew (ps)
     - 80
     - 51.8
     - 36.3
     - met
   * - ``rx_clk`` skew (ps)
     - 80
     - 62.5
     - 48.2
     - met
   * - hold buffers, share of cell area
     - under 8 %
     - 2.2 %
     -
     - met

At FF the trees are 130.7 ps (``tx_clk``) and 182.0 ps (``rx_clk``) with
28.7 and 40.4 ps of skew. The latest ``tx_clk`` sinks are the FIFO storage
words behind their gates and the return FIFO's read register. The gates
hang on a macro tree of their own at the root and each drives a tree of up
to 84 sinks, so the short tx side still gets a tree of two levels below its
gates.

Slack and area
--------------

.. list-table:: Placement against the tree with hold repaired
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
   * - ``3_place`` (ideal clocks)
     - -7.2
     - -91.6
     - -8.8
     - 5,559.5
   * - ``4_hold_trial`` (tree, hold repaired, no setup repair)
     - -35.2
     - -5,957.5
     - +5.9
     - 5,837.2

Hold at SS is +14.2 ps. The hold repair inserted 1,773 buffers in
129.3 um2, which is 2.2 % of the 5,837.2 um2 of cells::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -297.822 | -107986.797 | afe_word[26]$_DFF_P_/D
        final |       0 |    1773 |            0 |    +2.3% |   6.006 |   0.000 | u_tx_fifo.u_fifo.g_word[1].stored_word[64]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1773 hold buffers.

The worst misses were at the input register ``afe_word``, which the
``afe_data`` pins feed. The port delays in
``3_place.sdc`` were fixed at placement against ideal clocks, with a minimum
of 0, so once the tree adds 250 to 310 ps at the capturing flops every input
such as ``afe_data`` misses hold by about that much. With the SDC sourced
again after the tree (``::clock_tree_built`` set, so that the budgets follow
the mean arrival), those buffers are expected to go, so the 2.2 % is probably an
upper figure. ``hold_origin.tcl`` traces each chain of hold buffers:

.. list-table:: Hold buffers by chain
   :header-rows: 1

   * - Chain
     - Buffers
     - Area (um2)
   * - starts at an input pin
     - 624
     - 45.5
   * - starts at a cell
     - 1,149
     - 83.8

The chains end on 643 flop data pins (D), 456 scan inputs (SI) and 188
gate inputs, so scan shift takes a large part of the rest. The last misses
to be repaired were on shift into the FIFO storage words
(``stored_word*/SI``).

Setup got worse by 28 ps with the tree. The stage's setup repair started at
the same point in both attempts and stalled on the LMS gradient register::

       Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0*  | ... |  -35.155 |    -2863.0 |    -5951.7 |    519 | u_decimate.rise_term\[18\]$_DFF_P_/D
        407*  | ... |  -21.285 |    -1697.6 |    -4358.1 |    519 | u_short_lms.gradient\[135\]$_DFF_P_/D

After 410 iterations (about 5 minutes) WNS was still moving between -21 and
-27 ps and every one of the 519 endpoints still failed. The trial's time
did not allow it to finish.

Not done or failed
------------------

* Setup repair after the tree was stopped both times, so there is no
  ``4_cts.odb`` and no setup slack after repair. The WNS and TNS above are
  from before any setup repair.
* Hold was repaired in a separate session on the pre-repair snapshot, not by
  the stage itself, and before any setup repair, which would change it.
* The port budgets were not re-sourced after the tree (``POST_CTS_TCL``
  with ``SKIP_CTS_REPAIR_TIMING``), since that needs a hook script in
  ``flow/``. Port paths therefore carry the tree's latency in full.
* A BUFx12 tree (``CTS_BUF_LIST``), the other step in ``signoff help closing`` towards shorter
  insertion, was not tried. Neither was any change to the word gates'
  separate macro tree, which is where the tx side's latency comes from.
* Figures use placement parasitics, with no global or detailed routing.

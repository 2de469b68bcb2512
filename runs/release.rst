Releases
========

Release 1.2
-----------

Release 1.2 is the build of one ``make -j 2 eco`` from a clean checkout of
commit 0f8f2a8 on an empty ``build/`` (runs lane-eco-5 and top-eco-5, which
repeat lane-eco-4 and top-eco-4: both sign-offs passed and left
``runs/signoff.csv`` unchanged). ``signoff run signoff/NAME.toml --release``
then ran on that build at both ECO configurations, each with its own
``--out`` and without ``--record``, on commit 0f8f2a8 with this record and
the incremental-routing trial's files (``runs/eco_window.rst``) not yet
committed. The lane's release run took 40 minutes at four threads and
the top's 45 at eight, while other runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Released as
   * - ``enc_lane-eco``
     - SIGNOFF PASS: 29 checks passed, frozen (against release 1.1's lane)
       and the record check among them; not applicable: macros, antenna,
       rebuilt, levels, faults
     - signed off
   * - ``enc_top-eco``
     - SIGNOFF PASS: 31 checks passed, frozen (against top-20) and the
       record check among them; not applicable: antenna, rebuilt, faults
     - signed off

Release 1.1
-----------

Release 1.1 is the build of one ``make -j 2 signoff`` from an empty
``build/`` (runs lane-15 and top-20, ``signoff_top20.rst``): the lane at
commit 12434cc, the top at commit f48a322 with the ECO fix of commit
417af85, which a later ``make top-final`` at 417af85 reproduced byte for
byte. Both levels gave SIGNOFF PASS in that run, and ``make checks``
passed all 16 steps. ``signoff run signoff/NAME.toml --release`` then ran
on that build at both levels, each with its own ``--out`` and without
``--record``, at 22:06 on commit 417af85 with the sign-off runs' record
(``runs/signoff.csv``, written by ``--record``) and the run's other
records not yet committed; commit a222449 holds them.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Released as
   * - ``enc_lane``
     - SIGNOFF PASS: 28 checks passed, the record check among them (its
       figures against runs/signoff.csv); not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - signed off
   * - ``enc_top``
     - SIGNOFF PASS: 30 checks passed, the record check among them; not
       applicable: frozen, antenna, rebuilt, faults
     - signed off

Release 1.1's databases have since been rebuilt at one commit. A
``make -j 2 signoff`` from a clean checkout of commit 361f32e on an empty
``build/`` gave SIGNOFF PASS at both levels with the figures of the README
(lane setup +5.2 ps, hold +0.1 ps, 22.08 mW; top setup +13.3 ps, hold
+1.9 ps, 164.54 mW, 55,282 um2), left ``runs/signoff.csv`` unchanged, and
``make checks`` passed all 16 steps, in 3 h 28 min. That run replaces the
note above that the build spans commits 12434cc to 417af85, and release
1.2 starts from databases built this way.

``make views handoff`` ran on the same build at commit a222449 and wrote
the hand-off folder with its manifest, which names that commit and one
changed path (``doc/integration.rst``, being brought up to top-20's
figures). Its hold report passes at both levels (``hold_report.txt``):
hold buffers 0.58 % of the lane's cell area and 5.89 % of the top's, worst
hold at TT +9.75 ps in both modes in the lane, +17.02 ps in func and
+10.33 ps in shift at the top.

Release 1.0
-----------

Release 1.0 is the build of one ``make -j 2 signoff`` from an empty
``build/`` (runs lane-12 and top-17, ``clean_signoff.rst``), which ended at
commit bc30cd2. ``signoff run signoff/NAME.toml --release`` ran on that
build at both levels, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Released as
   * - ``enc_lane``
     - SIGNOFF PASS: 28 checks passed, the record check among them (its
       figures against runs/signoff.csv); not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - signed off
   * - ``enc_top``
     - SIGNOFF FAIL: 25 checks passed; failed: routing, drc, lvs, slack,
       electrical (the four open items fail under the release bars, drc
       failed already); not applicable: frozen, antenna, rebuilt, faults
     - not signed off

``enc_top`` is released as not signed off. Its open items are those of its
sign-off run (``enc_top/signoff.txt``, ``signoff/pending``): one net
(net4768) with four routing markers, one LVS short to VDD and VSS and two
M6 bends at two lanes' east edges; hold at FF missed by 4.1 ps on one
register-file input in both modes; slew over 320 ps at SS on six pins of
four AFE input nets. Under the release bars an open item fails, so its
release run fails as above.

``make views handoff`` ran on the same build and wrote the hand-off folder
with its manifest, which names commit bc30cd2 and one changed path (the
sign-off runs' record, runs/signoff.csv, written by ``--record`` in that
checkout). Its hold report passes at both levels (``hold_report.txt``):
hold buffers 0.58 % of the lane's cell area and 5.50 % of the top's, worst
hold at TT +9.75 ps in both modes in the lane, +15.48 ps in func and
+8.22 ps in shift at the top.

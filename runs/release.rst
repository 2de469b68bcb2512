Release 1.0
===========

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
       figures equal runs/signoff.csv); not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - signed off
   * - ``enc_top``
     - the release run on the same build; see below
     - not signed off

``enc_top`` is released as not signed off. Its open items are those of its
sign-off run (``enc_top/signoff.txt``, ``signoff/pending``): one net
(net4768) with four routing markers, one LVS short to VDD and VSS and two
M6 bends at two lanes' east edges; hold at FF missed by 4.1 ps on one
register-file input in both modes; slew over 320 ps at SS on six pins of
four AFE input nets. Under the release bars an open item fails, so its
release run fails.

Flat timing reports, run 1
==========================

This run wrote the hand-off's flat timing reports for both levels. It read
the layouts of the sign-off runs recorded at commit fa3a40b: the top from
``build/top/so_full`` and the partition from ``build/quadrant/so_full``
(``layout/final.v`` of each, and one SPEF for each corner from
``parasitics``). The partition's netlist and SPEF were read once for each of
the four copies. It ran::

    make flat-reports TOP_SIGNOFF=build/top/so_full QUADRANT_SIGNOFF=build/quadrant/so_full \
      CHECKS_DIR=build/handoff/checks

which runs the four sessions of ``check-flat-timing`` (``func`` and
``shift``, each at ss_100C_1v60 and ff_n40C_1v95) and keeps their reports.
SRAM paths rest on the typical-only model with the constraints' derates, so
their figures are estimates.

Cause and change
----------------

The flat timing script wrote the ten worst paths of the chip, the worst path
through all inputs and through all outputs of each copy, and the budget
table. That gave no figure for a single port group, so the hand-off could
not show how each copy's lanes, engine ports, reset and scan pins time.

The script now also writes, for every mode and corner, a summary with the
chip's setup and hold WNS, TNS and failing endpoints, and the worst setup
and hold slack through each of the 13 port groups of every copy, with each
of those paths in full in ``flat_MODE_CORNER_groups_setup.rpt`` and
``_groups_hold.rpt``. Its FLAT verdict lines and budget checks were left as
they were. We ran the previous script on the same inputs and its FLAT lines
were the same, line for line, in all four sessions.

.. list-table:: Reports of each mode and corner
   :header-rows: 1

   * - report
     - before
     - after
   * - chip setup and hold
     - WNS and TNS in the log only, ten worst paths
     - summary with WNS, TNS and failing endpoints, and the same paths
   * - paths through a copy's ports
     - worst input and output path of each copy
     - worst setup and hold path of each of 13 port groups of each copy,
       52 rows
   * - budget set
     - table of every port against its budget
     - unchanged

Results
-------

Setup and hold are met across both levels in every session::

    check      wns (ns)   tns (ns)    failing
    setup         0.986      0.000          0      func  ss_100C_1v60
    hold          0.036      0.000          0      func  ff_n40C_1v95
    setup         2.966      0.000          0      shift ss_100C_1v60
    hold          0.036      0.000          0      shift ff_n40C_1v95

.. list-table:: Worst copy of each port group, ``func``
   :header-rows: 1

   * - group
     - setup at ss (ns)
     - copy
     - hold at ff (ns)
     - copy
   * - ``lane_valid``
     - 5.543
     - ``u_quadrant_0``
     - 0.395
     - ``u_quadrant_1``
   * - ``lane_eoe``
     - 8.170
     - ``u_quadrant_0``
     - 0.173
     - ``u_quadrant_2``
   * - ``lane_hit``
     - 6.857
     - ``u_quadrant_0``
     - 0.154
     - ``u_quadrant_1``
   * - ``lane_span``
     - 6.784
     - ``u_quadrant_0``
     - 0.151
     - ``u_quadrant_2``
   * - ``lane_ready``
     - 6.524
     - ``u_quadrant_1``
     - 0.442
     - ``u_quadrant_1``
   * - ``eng_valid``
     - 2.602
     - ``u_quadrant_1``
     - 0.621
     - ``u_quadrant_0``
   * - ``eng_eoe``
     - 2.659
     - ``u_quadrant_3``
     - 0.615
     - ``u_quadrant_0``
   * - ``eng_data``
     - 2.532
     - ``u_quadrant_3``
     - 0.607
     - ``u_quadrant_0``
   * - ``eng_ready``
     - 3.124
     - ``u_quadrant_2``
     - 0.169
     - ``u_quadrant_3``
   * - ``rst_n``
     - 2.159
     - ``u_quadrant_2``
     - 0.755
     - ``u_quadrant_3``
   * - ``scan_in``
     - 2.297
     - ``u_quadrant_0``
     - 0.212
     - ``u_quadrant_3``
   * - ``scan_out``
     - 2.551
     - ``u_quadrant_3``
     - 0.404
     - ``u_quadrant_2``
   * - ``scan_en``
     - untimed
     -
     - untimed
     -

Every lane-input row of ``u_quadrant_0`` starts at a lane-1 feed stage, for
example::

    u_quadrant_0   lane_hit     input       6.857      1.038  gen_feed[1].u_feed.head_word_q[27]$_DFF_P_/Q
                                                              to u_quadrant_0/u_level3.g_lane[1].u_fifo.g_entry[2].entry_q[11]$_DFF_P_/D

The partition pin check of the same top puts the lane-1 feeds (1, 3, 5 and
7) in the lookup street, 350 to 450 um below the feed band, and feed 1 about
1.6 mm from its pins on ``u_quadrant_0``. These are the same pins that miss
the budget set (``lane_hit`` 4.153 ns of 2.7 at ``u_quadrant_0``).

What failed or went unchecked
-----------------------------

* ``check-flat-timing`` fails in all four sessions, on the budget set alone,
  with the figures of the checks' run 2 (``func`` at ss: 10 port groups
  over, worst ``eng_data`` 8.130 ns of 5.9; ``shift`` at ff: ``eng_ready``
  minimum 0.077 ns of 0.1). ``flat-reports`` passes, because it judges only
  that every summary is complete. It was seen to fail once, with the top's
  run folder named as one that does not exist: each session stopped at its
  inputs, and each summary was reported missing.
* ``scan_en`` has no timed path in either mode, because case analysis holds
  it constant. Its change between the modes is not timed here.
* The loops of ``check-flat-timing``, ``check-clock-skew`` and
  ``check-clock-slew`` keep only the last session's verdict, because each
  session sets the same ``status`` variable as the loop. ``make
  check-clock-skew`` on these layouts exited 0 although ss (1.545 ns) and tt
  (0.891 ns) failed and only ff passed. ``flat-reports`` keeps its verdict in
  a variable of its own.
* The typical corner was not run, as ``check-flat-timing`` does not run it.

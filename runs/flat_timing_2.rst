Flat timing reports of the release run
======================================

``make flat-reports`` on the release run's layouts (commit ``69708f8``,
``runs/release_1.rst``): both levels' final netlists, the partition's read
for each of the four copies, with sign-off's extracted parasitics of each
level. The full reports are built in ``build/checks/reports``, one set per
mode and corner: a summary, the worst setup and hold paths, the worst path
through each copy's port groups, and the budget table of every port.

.. list-table:: Flat setup and hold
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - failing endpoints
   * - ``func``
     - ss_100C_1v60
     - 0.730
     - 0.357
     - 0
   * - ``func``
     - ff_n40C_1v95
     - 4.050
     - 0.049
     - 0
   * - ``shift``
     - ss_100C_1v60
     - 3.039
     - 0.357
     - 0
   * - ``shift``
     - ff_n40C_1v95
     - 4.329
     - 0.049
     - 0

An excerpt of ``flat_func_ss_100C_1v60_summary.rpt`` (setup and hold slack of
the worst path through each group)::

    copy           group        dir    setup (ns)  hold (ns)  worst setup path
    u_quadrant_0   eng_data     output      3.835      1.456  u_quadrant_0/g_port[0].u_port.head_data_q[17]$_DFF_P_/Q to eng_data[17]
    u_quadrant_0   eng_ready    input       3.383      0.992  eng_ready[14] to u_quadrant_0/g_port[14].u_port.u_head_gate.u_cell/GATE
    u_quadrant_0   lane_span    input       7.482      1.701  gen_feed[1].u_feed.head_word_q[2]$_DFF_P_/Q to u_quadrant_0/...
    u_quadrant_3   lane_span    input       7.911      1.538  gen_feed[7].u_feed.head_word_q[12]$_DFF_P_/Q to u_quadrant_3/...
    u_quadrant_3   rst_n        input       5.524      3.035  core_reset_pipe_q[1]$_DFF_P_/Q to u_quadrant_3/...

The budget lines of the same run that keep the least margin::

    FLAT func  ss_100C_1v60 budget eng_data max  pass  budget 7.20 ns, used 6.959 ns, slack 0.241 ns at u_quadrant_0/eng_data[17]
    FLAT func  ss_100C_1v60 budget eng_ready min pass  budget -0.10 ns, used 0.122 ns, slack 0.222 ns at u_quadrant_2/eng_ready[11]

The figures of every copy against the budget set stand in the
specification's partition budget set. Every path of both levels meets setup
and hold in both modes at both corners, and every copy meets every maximum
and minimum of the set. Typical corner flat timing was not run, because
sign-off judges setup and hold at ss and ff only.

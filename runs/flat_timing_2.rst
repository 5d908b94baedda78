Flat timing reports of the release run
======================================

``make flat-reports`` on the release run's layouts (commit ``dad09dc``,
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
     - 0.536
     - 0.428
     - 0
   * - ``func``
     - ff_n40C_1v95
     - 4.139
     - 0.075
     - 0
   * - ``shift``
     - ss_100C_1v60
     - 3.121
     - 0.428
     - 0
   * - ``shift``
     - ff_n40C_1v95
     - 4.358
     - 0.075
     - 0

An excerpt of ``flat_func_ss_100C_1v60_summary.rpt``::

    copy           group        dir    setup (ns)  hold (ns)  worst setup path
    u_quadrant_0   eng_data     output      3.960      1.438  u_quadrant_0/g_port[15].u_port.head_data_q[14]$_DFF_P_/Q to eng_data[434]
    u_quadrant_0   lane_span    input       7.436      1.711  gen_feed[1].u_feed.head_word_q[0]$_DFF_P_/Q to u_quadrant_0/...
    u_quadrant_0   rst_n        input       4.920      3.559  core_reset_pipe_q[1]$_DFF_P_/Q to u_quadrant_0/...
    u_quadrant_3   eng_data     output      3.717      1.702  u_quadrant_3/g_port[15].u_port.head_data_q[26]$_DFF_P_/Q to ...
    u_quadrant_3   eng_ready    input       3.686      0.654  eng_ready[62] to u_quadrant_3/g_port[14].u_port.u_head_gate.u_cell/GATE
    u_quadrant_3   lane_span    input       8.194      1.053  gen_feed[7].u_feed.head_word_q[10]$_DFF_P_/Q to u_quadrant_3/...

The budget lines of the same run::

    FLAT func  ss_100C_1v60 budget eng_data max  pass  budget 7.20 ns, used 7.071 ns, ...
    FLAT func  ss_100C_1v60 budget eng_ready min FAIL  budget -0.10 ns, used -0.169 ns, slack -0.069 ns at u_quadrant_3/eng_ready[10]
    FLAT func  ff_n40C_1v95 budget eng_ready min pass  budget -0.10 ns, used -0.072 ns, slack 0.028 ns at u_quadrant_3/eng_ready[10]

The figures of every copy against the budget set stand in the
specification's partition budget set. Every path of both levels meets setup
and hold in both modes at both corners, and every copy meets every maximum of
the set. The ``eng_ready`` minimum is missed at ss by three copies. Typical
corner flat timing was not run, because sign-off judges setup and hold at ss
and ff only.

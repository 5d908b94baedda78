hdn_quadrant equivalence in CI, run 1
=====================================

CI proves the last netlist of its flow (the globally placed partition) equal
to the RTL with scan_en held low. At ``NODE_FIFO_DEPTH`` = 3 the equivalence
checker gave no answer after about 7 minutes, on the CI netlist and on the
synthesized netlist alike, so the layout changes are not the cause. Holding
``rst_n`` low for two cycles at the start did not help either (budget used
up after 638 s). The checker's verdicts are kept with the tools.

Cause
-----

Every difference rests on an unknown of the RTL. ``hdn_fifo`` reads its head
as ``entries[read_ptr]``. At a depth of 3 the pointer has two bits, so index
3 lies outside the three entries and reads as unknown. The RTL never reaches
that index after reset, but the proof compares from any power-up state, and
the head feeds the node decisions and their ``priority_q`` registers. At a
depth of 2 every index is in range, which is why the same job passed before.

With the RTL's unknowns taken as don't-care, the CI netlist and the
synthesized netlist were both proved equal in 4 s. Sign-off's own ``equiv``
and ``rtl`` checks passed on the final layout.

========================================  ==================
run                                       result
========================================  ==================
CI job, CI netlist                        no answer, 7 min
CI job, synthesized netlist               no answer, 7 min
CI job with reset held 2 cycles           no answer, 11 min
CI job, unknowns as don't-care            proved, 4 s
========================================  ==================

Fix
---

Commit 55527df selects the FIFO head only among real entries, with entry 0
for any other pointer code. After it the proof of the CI netlist passed in a
few seconds with RTL unknowns still free, the pending row was removed, and the
partition signed off again on the new netlist. ``make ci`` passed in a fresh
clone afterwards.

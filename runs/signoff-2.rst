Sign-off from a clean checkout: signoff-2
=========================================

Run: ``git clone`` of commit 030f938 into a fresh folder, ``build`` linked to
the cache folder that holds route-7's stage results, then
``make signoff SIGNOFF_CORES=10``. The stage stamps matched in every stage,
so synthesis to routing were kept; the stock final report ran again (its log
was older than the touched database) and wrote the same final database. The
whole ``make signoff`` ran to its end: ``signoff run signoff/dtf.toml
--record`` with every group (2 h 10 min to its last group), the scan flush
and the four-state run of the final netlist, and the six measurements. It
took 3 h 6 min in all (peak 21 GB), sharing the machine with the ECO trials
of ``runs/eco-1.rst``.

A first attempt from a clean clone redid synthesis, because the stock
makefile remakes ``clock_period.txt`` from the SDC, which is newer in a fresh
checkout, and that file was not among the stamped results. It was stopped
within a minute; commit 030f938 stamps the file and touches the results in
the order make builds them.

The clone sat outside the project folder, so ``signoff`` found no lock to
compare and reported ``lock`` as not applicable. ``signoff run --only lock``
from another clean clone of 030f938 inside the project folder passed (2 of
2 items).

signoff run
-----------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 44 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  crossings    2 of 2 items passed, 1032 s
   OPEN  rtl          4 of 6 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  lvs          7 of 7 items passed, 1521 s
   PASS  placement    4 of 4 items passed, 2626 s
   OPEN  electrical   13 of 19 items passed, 2991 s
   PASS  parasitics   3 of 3 items passed, 2991 s
   OPEN  slack        29 of 36 items passed, 2997 s
   PASS  corners      11 of 11 items passed, 2997 s
   PASS  power        3 of 3 items passed, 3178 s
   PASS  grid         7 of 7 items passed, 3546 s
   PASS  macros       11 of 11 items passed, 3732 s
   OPEN  ir           0 of 2 items passed, 3915 s
   PASS  exceptions   3 of 3 items passed, 6528 s
   PASS  constrained  19 of 19 items passed, 6530 s
   OPEN  clocks       11 of 13 items passed, 6530 s
   PASS  sdc          22 of 22 items passed, 6531 s
   PASS  routing      5 of 5 items passed, 7794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dtf (not signed off): 21 passed; open: size, rtl, ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The verdict is SIGNOFF OPEN: every failing item is listed in
``signoff/pending``, and no pending row passes. The design is not signed off.
The figures equal signoff-1's, since the database is the same, and
``runs/signoff.csv`` did not change. DRC ran on 200 of the die's 999
windows, and ``antenna`` is not applicable because the kit has no antenna
rules (the flow's own antenna check after routing found none).

Open items
----------

.. list-table::
   :header-rows: 1

   * - group
     - item
     - figure
   * - size
     - cells
     - 169,640 cells, buffers and ties aside, against 150,000
   * - rtl
     - registers, macros
     - 11,326 of 35,163 registers and 80 of 1,187 SRAM inputs not shown equal
   * - slack
     - setup func SS
     - -91.8 ps, 534 endpoints, mostly seed buffer clock gate enables
   * - slack
     - hold, both modes, SS TT FF
     - -38.2 ps (SS) to -8.8 ps (FF), ``scan_in[29]`` to a csr register's SI
   * - electrical
     - slew, both modes, SS TT FF
     - 10,522 pins over 70 ps at SS, 818 at TT, 577 at FF
   * - ir
     - drop VDD, VSS
     - 4.27 % and 3.89 % against 2 %, at the seed buffer's SRAM
   * - clocks
     - slew at TT, both modes
     - 102.8 ps, 162 of 35,852 register clock pins over 50 ps

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, final netlist
     - pass, 40 chains, 35,852 flops
   * - four-state reset, final netlist
     - pass
   * - clock slew, both modes and corners
     - fail, 1,232 pin transitions over 50 ps, worst 119.0 ps at ``clksplit_846/A``
   * - port register skew
     - fail, 23 port registers beyond 30 ps of the mean arrival, worst -37.7 ps (``stub_data_q[21]``, slow); clk register insertion 434 to 569 ps at SS (mean 488.7, skew 134.8 ps), 269 to 363 ps at FF
   * - trunk layers
     - fail, 75.3 % of 63,519 um of trunk wire on M6 and M7 (at least 95 %)
   * - Vt mix
     - pass, SLVT 22.6 % of 249,361 instances (LVT 42.8 %, RVT 34.6 %)
   * - utilization
     - 47.0 % of the core left for cells, 51.9 % with the SRAMs
   * - end-of-life setup
     - fail, func WNS -91.8 ps, TNS -9.40 ns, 534 endpoints; shift passes

``make signoff`` ended with ``make signoff: failed: clock-slew clock-skew
trunk-layers eol-timing``. It does not count the ``signoff`` step as failed,
because the command exits with 0 on an OPEN verdict.

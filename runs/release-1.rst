Release run: release-1
======================

Run: ``git clone`` of commit 9296488 into ``/work/release``, a fresh folder
inside the project folder, ``build`` linked to the cache folder that holds
p8o's stage results, then ``make signoff SIGNOFF_CORES=10``. The stage
stamps matched from synthesis to routing. The ECO switch was off
(``DTF_ECO_STAGE = 0``), so ``make eco`` and ``make eco-route`` copied
route-9's routed database, and the final stage wrote the database that every
figure below comes from. ``make handoff``, ``make eol-report``, ``make
clock-report`` and ``make picture`` then ran in the same clone, started while
``make signoff`` was in its project checks.

``signoff run`` with every group took 2 h 6 min at 10 threads, while the ECO
trials and a placement of the next pass shared the machine.

signoff run
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        15 of 15 items passed, 73 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  grid         7 of 7 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 867 s
   OPEN  rtl          4 of 6 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  crossings    2 of 2 items passed, 1694 s
   PASS  power        3 of 3 items passed, 2450 s
   PASS  macros       11 of 11 items passed, 2452 s
   OPEN  electrical   13 of 19 items passed, 3142 s
   PASS  parasitics   3 of 3 items passed, 3151 s
   OPEN  slack        29 of 36 items passed, 3160 s
   PASS  corners      11 of 11 items passed, 3160 s
   FAIL  ir           2 of 3 items passed, 3590 s
           fail pending/*: nothing fails under the pending row dtf:ir: remove the row
   PASS  lvs          7 of 7 items passed, 3688 s
   PASS  placement    4 of 4 items passed, 3785 s
   PASS  exceptions   3 of 3 items passed, 6218 s
   PASS  constrained  19 of 19 items passed, 6219 s
   OPEN  clocks       11 of 13 items passed, 6219 s
   PASS  sdc          22 of 22 items passed, 6219 s
   PASS  routing      5 of 5 items passed, 7561 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dtf (not signed off): 22 passed; failed: ir; open: rtl,
   slack, clocks, electrical, goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL, and its only failed item is the pending list
itself: the static IR drop now meets its limit, so the row ``dtf:ir``, kept
from signoff-2, covered nothing and had to go. It was removed after the run.
Every other failing item is on the pending list, so with the row removed
the run reads SIGNOFF OPEN. From a clean clone of commit 278b141, which has
the row removed, ``signoff run --only lock,design,ir`` on the same database
passed all three groups (``ir`` 2 of 2 items, 20 minutes). The design is not
signed off.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - group
     - item
     - figure
   * - slack
     - setup func SS
     - -136.2 ps, 1,104 of 74,312 endpoints, TNS -56.31 ns, ``scan_in[33]``
       to a scan input; func TT +124.1 ps, FF +186.2 ps; shift +4,240 ps
   * - slack
     - hold, both modes
     - -60.3 ps (SS), -45.6 ps (TT), -44.7 ps (FF), 48 to 59 endpoints, scan
       links from ``clk_csr`` registers into ``clk`` registers' SI
       (``u_csr_regs/rw_word[5][9]`` to ``u_event_control/params[77]``)
   * - electrical
     - slew, both modes
     - 2,447 pins over 70 ps at SS, 394 at TT, 255 at FF, worst 266.4 ps at
       ``u_engine[0].u_kalman/wire141466/A``
   * - clocks
     - clock pin slew at TT, both modes
     - 86.2 ps, 16 of 36,248 pins over 50 ps, in the pending store's slot
       subtrees; port registers within the limit
   * - rtl
     - registers, macros
     - 1,335 of 36,951 registers and 5 of 1,187 SRAM inputs not shown equal
       (the valid bits of five stub memories and their ``addr_in[7]``, 54
       store word counters, ``u_track_merger.track_data[55]``)
   * - goals
     - ``bench_event_cycles``
     - 536 against 396; ``die_area_um2`` 95,406.9 (95,400 to 95,410) met
   * - ir
     - drop VDD, VSS
     - 1.06 % and 1.50 % against 2 %, met
   * - size
     - cells
     - 175,004 of the 380,000 planned, met; 194,186 at synthesis
   * - power
     - total
     - 103.6 mW at the bench's activity

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, final netlist
     - pass, 80 chains of 453 to 454 flops, 36,248 flops
   * - four-state reset, final netlist
     - pass
   * - clock slew, both modes and corners
     - fail, 1,042 pin transitions over 50 ps, worst 147.0 ps at
       ``clksplit_1099/A`` (SS); 346 a mode at SS, 175 at FF
   * - port register skew
     - fail, 29 port registers beyond 30 ps of their clock's mean arrival,
       worst +34.1 ps (``u_csr_regs/g_map[11].word[13]``, ``clk_csr``, SS);
       ``clk`` registers 437.1 to 628.8 ps at SS (mean 493.7, skew
       191.6 ps), 251.1 to 381.4 ps at FF
   * - trunk layers
     - fail, 77.5 % of 87,154 um of trunk wire in 3,621 nets on M6 and M7
       (at least 95 %)
   * - Vt mix
     - pass, SLVT 21.3 % of 267,947 instances (LVT 40.7 %, RVT 38.1 %)
   * - utilization
     - 49.2 % of the core left for cells (38,662 of 78,543 um2), 53.8 %
       with the SRAMs over the core
   * - end-of-life setup
     - fail, func WNS -136.2 ps, TNS -56.31 ns, 1,104 endpoints; shift
       +4,240.5 ps

``make signoff`` ended with ``make signoff: failed: signoff clock-slew
clock-skew trunk-layers eol-timing`` after 2 h 55 min, at a peak of 22 GB.
The ``signoff`` step counts as failed here because the command exited with 1
on its FAIL verdict.

Hand-off
--------

``make handoff`` wrote every view and read each one back: GDS, netlist, LEF
abstract, Liberty at SS and FF (max and min), SPEF at both corners, the
func and shift SDC, and the pin order file. It then failed on its own
comparison of the models with flat timing, as it did on route-7:

.. code-block:: text

   Model over flat by more than 5 ps: track_data setup, 22 ports, up to +9.9 ps (track_data[25])
   Model over flat by more than 5 ps: track_event setup, 3 ports, up to +7.6 ps (track_event[3])
   Model over flat by more than 5 ps: track_valid setup, 1 ports, up to +7.6 ps (track_valid)
   FAIL handoff: every view written and read back, but the models read ports more
   than 5 ps better than flat timing; SS largest port difference -42.6 ps
   (csr_araddr[8] hold), 974 port checks, 27 over 5 ps optimistic

The per-port table and its causes are in the integration notes (section
Timing at the boundary). The handoff report marks the scripts as "checkout
at commit 9296488 with local changes", because ``make signoff`` had just
rewritten ``runs/signoff.csv`` in the clone.

Synthesis and placement of p9 (place-12)
========================================

p9 is the layout pass of two mends. The seed write queue writes first while
it is one seed short of full (commit 12141a3), and the flow times hold on
every scan link with both multicycle multipliers on the capture clock
(commit 292dc3d). We ran ``make route NUM_CORES=10`` in ``/work/main`` from
an empty build folder at 14:36.

======================= ============ ===========================================
stage                   time         result
======================= ============ ===========================================
synthesis               9 min        194,577 cells, 38,979 um2 (release-1's
                                     RTL: 194,186)
floorplan               4 min        outline, nine SRAMs and grid as planned
global placement        27 min       42.0 % of the core, 45 % with buffers
resize and slew repair  3 min        12,780 slew misses, 45,513 buffers;
                                     232,559 instances
detailed placement      24 min       290 failing endpoints before setup
                                     repair, -606.5 ps; after it -26.2 ps
                                     with 4 failing endpoints
======================= ============ ===========================================

The worst endpoint, before and after repair, is the engines' SRAM read data
into ``u_engine[0].u_kalman/stubs_5`` (place-9 started at -564.7 ps on the
same class with 120 failing endpoints and ended at +2.7 ps). The repair
held near -136 ps from its iteration 250 to 812, and its final pass ended
at -26.2 ps.
Which change makes the start worse was not traced. The RTL mend touches
only the seed buffer.

Tree stage, first start
-----------------------

The first tree stage was stopped before its hook ran, because a trial of
the new scan-link procedures on ``3_place.odb`` stopped on the project's
own check:

.. code-block:: text

   [INFO FLW-0961] Hold exception from clk on 4086 clk_csr register data pins
   [INFO FLW-0959] Shift multicycle on 36249 SI pins of clk registers: setup 8, hold 7 cycles of clk
   [INFO FLW-0959] Shift multicycle on 1362 SI pins of clk_csr registers: setup 4, hold 3 cycles of clk_csr
   [ERROR FLW-0964] Shift multicycle: 37611 SI pins of clk and clk_csr registers against 36249 scan flops

With ``scan_en`` free, ``clk`` reaches the ``clk_csr`` registers through the
divider's gate too, so ``all_registers -clock clk`` lists every scan flop.
Commit c313cc2 takes the ``clk_csr`` registers out of the ``clk`` set. The
same trial then gave each SI pin one pair:

.. code-block:: text

   [INFO FLW-0959] Shift multicycle on 34887 SI pins of clk registers: setup 8, hold 7 cycles of the capture clock
   [INFO FLW-0959] Shift multicycle on 1362 SI pins of clk_csr registers: setup 4, hold 3 cycles of the capture clock

and a link from ``u_csr_regs/read_address[7]`` into
``u_counters/counters[57]/SI`` read +14.9 ps of hold at the fast corner with
ideal clocks (single-cycle check), where the old pair moved its hold edge
about 7.9 ns back. The tree stage was started again at 15:57 from the same
placement, whose stage stamps were unchanged.

Not run on this placement: ``make check-place``, ``make check-floorplan``
and ``make early`` (CI runs them on its own placement).

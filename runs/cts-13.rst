Tree stage of p9 (cts-13)
=========================

The tree stage ran on place-12's placement with the flow of commit c313cc2,
from 15:57 to 17:59 at 10 threads (2 h 2 min, against cts-12's 58 min at 8).
The new scan-link procedures set their exceptions as planned:

.. code-block:: text

   [INFO FLW-0959] Shift multicycle on 34887 SI pins of clk registers: setup 8, hold 7 cycles of the capture clock
   [INFO FLW-0959] Shift multicycle on 1362 SI pins of clk_csr registers: setup 4, hold 3 cycles of the capture clock
   [INFO FLW-0960] Shift hold round 0: 16202 SI pins under 6.0 ps
   [INFO FLW-0960] Shift hold round 1: 0 SI pins under 6.0 ps
   [INFO FLW-0961] Shift hold: 20271 delay buffers on SI pins
   [INFO FLW-0961] Hold exception from clk on 4086 clk_csr register data pins
   [INFO RSZ-0094] Found 1109 endpoints with setup violations.
       final |      88 |    1881 |       43 |      0 |    11 |    -0.0% |  -51.644 |    -9815.9 |     -690.7 |     56 | u_stub_binner/u_store/elder_memory\[5\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1720 endpoints with hold violations.
       final |      42 |    2675 |            0 |    +0.4% |   5.021 |   0.000 | u_engine[1].u_kalman/predicted[6][84]$_DFF_P_/D

Note that message FLW-0961 now names two things: the chain-link hold step
already used it, and the new hold exception took it again. Renumbering it
changes the tree stage's inputs, so it waits for the next flow change.

============================== ============ ============
after the tree stage           cts-12 (p8o) cts-13 (p9)
============================== ============ ============
setup before repair (ps)       -203.6       -187.8
endpoints failing then         592          1,109
setup after repair (ps)        -26.8        -51.6
endpoints failing after        14           56
hold after repair (ps)         +5.0         +5.0
hold buffers                   2,430        2,675
cells                                       269,953
============================== ============ ============

Scan-link hold as sign-off reads it
-----------------------------------

``scripts/measure/scan_link_hold.tcl`` (``scripts/measure/session.tcl`` with
the sign-off SDC of one mode at one corner, propagated clocks and placement
parasitics, in ``openroad`` with ``MEASURE_DB`` the tree database,
``MEASURE_SPEF`` empty and 1 thread a session) read hold on ``4_cts.odb``:

============ ============ ============== ============== ==============
mode, corner worst hold   worst SI of    worst SI of    links from
             at any pin   a ``clk``      a ``clk_csr``  ``clk_csr``
                          register       register       into ``clk``
============ ============ ============== ============== ==============
func, SS     +11.3 ps     +11.3 ps       +20.5 ps       +345.7 ps
func, FF     +6.8 ps      +7.0 ps        +8.7 ps        +165.2 ps
shift, SS    +21.3 ps     +21.3 ps
shift, FF    +7.6 ps      +7.7 ps
============ ============ ============== ============== ==============

In shift mode every register is on ``clk``, so the last two columns are
one.

On release-1 the links from ``clk_csr`` registers into ``clk`` registers'
SI pins missed sign-off hold by up to 60.3 ps. They are now timed in the
flow and got delay cells, more than they need at FF (+165 ps), because in
the flow's two-corner session the divided clock carries the slow corner's
latency. Their shift setup has a 10,000 ps period, so the extra delay costs
nothing there. TT was not probed, and these are placement parasitics, not
sign-off's extraction.

Setup after the tree is 25 ps worse than cts-12's, with twice the failing
endpoints before repair. The worst class before repair is the engines' SRAM
read data into ``stubs_5`` (as at placement, place-12), after repair the
pending store's page choice into ``elder_memory``. Which change moved the
engines' class was not traced.

p10 from an empty build to detailed routing (place-13, cts-14, grt-7, route-13)
===============================================================================

The machine that held p9's stage results was replaced between sessions, so
p10 starts from an empty build: commit 12141a3's RTL with the flow of
commit 5697b96, which adds two things to p9's flow. Every cell of the seed
write queue is padded by one site a side in each legalization from the
tree stage on, since route-11's last violations lay in the queue's window
(``runs/route-12.rst``), and the tree stage writes a database after each
step (``cts_steps/``).

.. code-block:: text

   make route NUM_CORES=12          # 00:57, empty build, jemalloc for routing

Placement
---------

Synthesis gives 194,697 instances (10 min). Global placement took 20 min
and detailed placement with its repairs 16 min, 232,603 instances in
``3_place.odb``. Setup repair at placement started from -703.0 ps over
611 endpoints (the engines' ``stubs_5`` registers) and ended at +0.05 ps
with none failing. p9's placement (place-12, at 10 threads) had ended at
-26.2 ps with 4 endpoints. Sign-off's RTL comparison passes every register
on ``3_place.odb`` (rtl-p10).

Clock tree
----------

The tree stage took 1 h 20 min (cts-13 2 h 2 min). It padded 9,984 cells of
the store's drain ports and 11,543 of the write queue, split clock nets in
three passes to 3,252 buffers, re-stitched the chains (25,258 SI pins
moved, 104,282 um of links as stitched and 154,621 um after) and put
20,406 delay cells on chain links.

=========================== ================== ==================
after the tree               p10 (cts-14)       p9 (cts-13)
=========================== ================== ==================
setup before repair          -295.7 ps, 1,420   -187.8 ps, 1,109
setup after repair           -82.2 ps, 128      -51.6 ps, 56
hold (flow SDC)              +5.0 ps, 2,396     +5.0 ps, 2,675
                             buffers            buffers
instances                    277,896            269,953
=========================== ================== ==================

The densest 40 um window over the write queue went from 67 % cell area at
placement to 88 % after the tree (x 60 to 100 um, y 120 to 160 um; p9 had
91.6 % there). The densest windows of the block after the tree, 93 %, are
now in the pending store (x 220 to 260 um, y 100 to 160 um): 991 um2 of
store cells, with 240 um2 of clock split and tree buffers and 103 um2 of
chain-link delay cells added by the tree stage. The counts are from an
odb walk over 10 um bins (taps and fillers left out), not from a check of
the flow.

Scan-link hold as sign-off reads it, from ``scripts/measure/scan_link_hold.tcl``
on ``4_cts.odb`` (the sign-off SDC of one mode at one corner, propagated
clocks, placement parasitics, one thread a session):

============ ============ ============== ============== ==============
mode, corner worst hold   worst SI of    worst SI of    links from
             at any pin   a ``clk``      a ``clk_csr``  ``clk_csr``
                          register       register       into ``clk``
============ ============ ============== ============== ==============
func, SS     +18.0 ps     +18.0 ps       +19.7 ps       +351.7 ps
func, TT     +12.5 ps     +12.5 ps       +13.6 ps       +243.7 ps
func, FF     +7.3 ps      +7.3 ps        +8.2 ps        +169.5 ps
shift, SS    +22.2 ps     +22.2 ps
shift, TT    +13.6 ps     +13.6 ps
shift, FF    +7.9 ps      +7.9 ps
============ ============ ============== ============== ==============

These are placement parasitics on the tree database, not the routed and
extracted layout that sign-off reads.

The same session at SS in func mode reads setup on every SI pin, since the
sign-off SDC holds ``scan_en`` at 0 but still times SI at one cycle. 20 SI
pins fail, TNS -3.35 ns over all endpoints:

.. code-block:: text

   scan_in[48] (in) -> 7 x HB3xp67 -> u_csr_regs/g_map[19].word[28]$_SDFF_PN1_/SI        -286.5 ps
   u_csr_regs/g_map[4].word[10]/QN -> 6 wire buffers, 11 x HB3xp67
       -> u_stub_binner/u_store/g_page[9].u_page/g_slot[5].complement[38]$_DFF_P_/SI     -126.6 ps
   u_engine[0].u_kalman/cross_sum_1[1][28]$_DFF_P_/SI                                    -113.1 ps

The flow times SI with the shift multicycle, so its setup repair does not
see these, and the hold cells on the ``clk_csr`` link are about 1 ns,
where both flops share ``clk`` in shift mode. This is open for the next
layout pass.

Global route
------------

Global routing ended with no overflow (2,435,398 um, 269,517 nets, 5 min
49 s). Before the repairs setup read -148.7 ps and hold -35.1 ps on the
flow SDC (grt-6 -108.8 and -19.0 ps). The slew repair added 855 buffers,
setup repair ended at -94.4 ps over 596 endpoints (grt-6 -58.9 ps, 98),
worst at ``u_stub_binner/u_store/elder_memory[0]``, and hold repair put in
751 buffers for +5.0 ps. The port hold step found no path.

The session then stopped with signal 11 in the legalization after the
repairs, 1 h 21 min into the stage:

.. code-block:: text

   3# drt::DesignCallBack::inDbPreMoveInst(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::setOrigin(int, int) in /usr/local/bin/openroad.bin
   ...
   7# dpl::Opendp::detailedPlacement(int, int, ...) in /usr/local/bin/openroad.bin

The detailed router's design, with its callback on instance moves, comes
from the stock antenna step that runs after global routing and before
``route_post.tcl``. grt-6 crashed in the same router's destructor at exit.
That step found no violation on either route, and the detailed route
repairs antennas itself, so the flow now skips it (``SKIP_ANTENNA_REPAIR``).
The stage was run again with ``make route-resume`` from its kept
``5_1_grt_unrepaired.odb``, which does the same repairs in a session
without the antenna step.

``make route-resume`` (14 min of loading and setup, then the repairs) read
slightly different parasitics from the routes kept in the database:

================ ========================= =========================
after repair      first session (crashed)   route-resume
================ ========================= =========================
setup             -94.4 ps, 596 endpoints   -99.9 ps, 702 endpoints
TNS               -13.10 ns                 -14.74 ns
hold              +5.0 ps, 751 buffers      +5.0 ps, 751 buffers
slew misses                                 205
================ ========================= =========================

Legalization moved cells by at most 20.5 um, and ``5_1_grt.odb`` was
written at 05:35, 4 h 38 min after the build started. Detailed routing
(route-13) began from it at once.

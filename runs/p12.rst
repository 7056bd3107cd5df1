p12: main's RTL and flow from a placement to detailed routing (place-15, cts-16, grt-9, route-14)
==================================================================================================

p11's tree database (cts-15) was gone when this session started, with the
rest of its build. p12 lays out commit 12141a3's RTL, which ``main`` still
holds (no change under ``rtl/``, ``design.json`` or ``constraints/`` since),
with ``main``'s flow: the flow of commit 3dd04aa with 90 ps a hold cell in
the setup bound of the chain-link and port hold cells (commit a03ce3d), where
p11 counted 60.

Synthesis and placement (place-15)
----------------------------------

The placement is the one that ``make ci`` made in a clone of commit bc7a1d2
(mutants-2), whose flow and RTL equal ``main``'s at commit c7e56e2: CI's
``ci-place`` target is the flow's own ``make place``, at its default of 8
threads. Its ``build/flow`` was copied into this session's build, and
``make cts`` found the stage stamps of synthesis, floorplan and placement
equal and went on from ``3_place.odb``.

- Synthesis: 194,633 cells (8 min 35 s; p11 194,374).
- Global placement 19 min 17 s, detailed placement and its repairs
  17 min 22 s (p11 30 and 25 min at 12 threads on a slower machine).
- Setup repair at placement from -589.6 ps over 406 endpoints (the engines'
  ``stubs_5``) to +0.8 ps with none failing (p11 +0.04 ps).
- ``make gate-bench`` with ``seed_burst`` and ``axi`` on ``3_place.odb``:
  2 of 2 passed (build 436 s, runs 9.5 s, peak 3.5 GB).

Clock tree (cts-16)
-------------------

``make cts NUM_CORES=12`` took 1 h 2 min (p11 2 h 50 min, p10 1 h 20 min),
1 h 0 min of it in ``flow/cts_post.tcl``.

========================== ===================== =====================
after the tree             p12 (cts-16)          p11 (cts-15)
========================== ===================== =====================
SI pins re-stitched        25,227                25,258 (p10)
chain-link delay cells     19,256 (49 links      19,660 (6 links
                           bounded by setup, 0   bounded, 1 with no
                           with no cell)         cell)
slew repair                12,653 buffers in     
                           3,699 nets, 556
                           resized
setup before repair        -196.1 ps, 1,074      -281.5 ps, 1,435
setup after repair         -65.4 ps, 47          -85.3 ps, 111
                           (-68.4 ps at the
                           stage's end)
hold (flow SDC)            +4.8 ps after 2,507   -36.9 ps after 2,904
                           hold buffers          hold buffers
========================== ===================== =====================

The bound cut the cells of more links than p11's (49 against 6) because
each cell now counts 90 ps. The flow's hold repair met its margin at every
endpoint, where p11's stopped at -36.9 ps on one ``clk_csr`` SI pin.

The tree step placed the SRAM clock pins by arrival; stub memories 0 and 1
read -62.7 and -67.8 ps of read slack at the arrival they were given
(``FLW-0956``), the others between +22.0 and +367.5 ps.

Global route and its repairs (grt-9)
------------------------------------

``make route NUM_CORES=12`` from ``4_cts.odb`` at 15:49. Pin access took
6 min 44 s and global routing 3 min 31 s, with no overflow on any layer
(2,389,808 um, 268,400 nets; M2 44.1 %, M3 35.0 %, M4 29.3 % of their
resource).

=========================== ============ =========== ======== ==========
flow SDC, global-route      setup        setup TNS   hold     slew
parasitics                                                    misses
=========================== ============ =========== ======== ==========
before repair               -92.85 ps    -4.34 ns    -9.47 ps 1,230
after the slew repair       -92.85 ps    -7.86 ns    -9.47 ps 190
after the setup repair      -70.54 ps    -1.24 ns    -27.39 ps 217
after the hold repair       -70.54 ps    -1.24 ns    +5.02 ps 217
=========================== ============ =========== ======== ==========

- The slew repair held the 4,086 nets of the paths under 10 ps of setup
  slack, inserted 870 buffers in 877 nets and resized 747 cells. Unlike
  p11's (-65.1 to -166.1 ps), it left the worst setup slack where it was.
- The setup repair took 5 % of 543 failing endpoints and stopped at
  -70.54 ps on ``u_engine[0].u_kalman/stubs_5[4]`` (75 endpoints failing),
  with 1,166 cells resized (1,160 of them to another Vt), 14 buffers
  inserted and 6 removed; it stood at -70.54 ps from its 50th iteration on.
- The hold repair put in 401 hold buffers. The port hold step found no
  path into a ``clk_csr`` register under 20 ps at the slow corner, so it
  added no buffer.
- The stage's repairs took 33 min 34 s (p11's had not finished after
  1 h 20 min).

The session wrote ``5_1_grt.odb`` and ``5_1_grt.sdc`` and then stopped with
a segmentation fault in the detailed router's destructor as OpenROAD
exited (``drt::TritonRoute::~TritonRoute``), so the stock makefile took the
step as failed. The database had been written in full before the exit, and
``make route-detail NUM_CORES=12`` routed it in detail from 16:35.

.. image:: grt-9.png

``5_1_grt.odb`` drawn by ``make picture``: cells by unit as in the README's
picture (engines 0 and 1 red and salmon, stub binner and pending store
blue, stub memory logic light blue, seed buffer green, track merger purple,
registers orange, event control yellow, clock tree white), the nine SRAMs
grey along the north edge, pins red.

Sign-off SDC on the global route (grt-9)
----------------------------------------

``scripts/measure/scan_link_hold.tcl`` on ``5_1_grt.odb``: the sign-off SDC
of one mode at one corner, propagated clocks, placement parasitics
(``MEASURE_SPEF`` empty), one thread a session, 2 to 3 min and 3.2 to
3.7 GB each:

============ ============ ============== ============== ==============
mode, corner worst hold   worst SI of    worst SI of    links from
             at any pin   a ``clk``      a ``clk_csr``  ``clk_csr``
                          register       register       into ``clk``
============ ============ ============== ============== ==============
func, SS     +14.8 ps     +14.8 ps       +21.6 ps       +330.9 ps
func, TT     +12.7 ps     +12.7 ps       +13.2 ps       +234.5 ps
func, FF     +6.2 ps      +7.3 ps        +7.6 ps        +167.2 ps
shift, SS    +19.4 ps     +21.5 ps       (one clock)    (one clock)
shift, TT    +13.8 ps     +13.8 ps
shift, FF    +6.2 ps      +7.6 ps
============ ============ ============== ============== ==============

In shift mode every register runs on ``clk``, so the ``clk_csr`` columns
have no path of their own there. No SI pin fails setup at any corner in
either mode (0 of 36,249; cts-15 had 4 at SS). Setup in func mode reads
-56.4 ps at SS (TNS -0.41 ns), +130.0 ps at TT and +182.0 ps at FF.

At SS in func mode 18 endpoints fail (the same SDC and parasitics, with
``report_checks`` and ``find_timing_paths`` in a session of
``scripts/measure/session.tcl``): 8 are the pending store's
``elder_memory`` (-44.5 to -20.9 ps), 5 its ``port_page`` (-19.4 to
-1.9 ps), 3 engine 0's ``stubs_5`` (-56.4, -45.3, -19.0 ps), and one each
a store memory's ``addr`` and ``data``. The worst path runs from
``u_engine[0].u_kalman/read_layer_4[1]`` through an inverter and 9
buffers to a select (AO22x2 driving 36.7 fF, 127 ps of slew), then 19
repeaters and an AO221, 661 ps from the select's output to
``stubs_5[3]``; its capture clock
arrives 65.0 ps before its launch clock (383.6 against 448.6 ps). The
register sits far from the select that feeds it, and the tree clocks it
early. Neither has been changed.

``make gate-bench`` with ``seed_burst`` and ``axi`` on ``5_1_grt.odb``,
the netlist that the detailed route routes: 2 of 2 passed (build 540 s,
runs 9.0 s, peak 3.8 GB). The netlist of the routed database has not been
run itself; the detailed router and the final stage's fill, as the flow
runs them, add no logic cell, which was reasoned from the flow's scripts and
not compared.

Detailed route (route-14)
-------------------------

Pin access took 5 min 53 s and track assignment 1 min 4 s. The passes,
with the router writing its database after each one into
``drt_snapshots/``, and route-9's counts (p8o, the last detailed route
that finished, on another machine):

====== ============ ========= ================
pass   violations   minutes   route-9
====== ============ ========= ================
0      124,933      33.7      116,357, 33.7
1      38,577       39.2      32,739, 30.4
2      37,814       28.1      28,727, 21.0
3      9,407        18.1      4,721, 13.7
4      6,281        5.3
5      5,106        4.3       1,698, 4.0
6      4,279        4.2
7      3,862        4.7
8      3,425        4.8       834, 3.0
9      2,835        6.7
10     1,901        7.1       384, 4.1
11     1,280        7.7
12     1,197        9.1       248, 7.0
13     961          10.0
====== ============ ========= ================

The first pass peaked at 47.8 GB with jemalloc (4 GB of swap in use).
From the third pass on the count fell more slowly than route-9's. After
pass 12, 1,175 of the 1,197 violations lay in x 20 to 100 um, y 140 to
160 um, 742 of them in the 20 um square at x 40, y 140: the seed write
queue, between its entry registers, their clock leaves and the chain-link
delay cells (``scan_hold_*`` nets), where route-11's last violations lay
too. 526 were end-of-line keep-outs, 219 shorts and 162 spacing, most on
M2 to M4.

Resume from a snapshot (smoke test)
-----------------------------------

``make route-detail-resume`` had never been run. Its script,
``flow/route_detail_resume.tcl``, was run on a link to the pass-5
snapshot in a work folder of its own, at 2 threads beside the running
router (``make orfs-run`` with ``RUN_SCRIPT`` set to it). Pin access took
about 35 min at 2 threads. The first pass then reported
``[ERROR DRT-1231] Pin u_seed_buffer/u_write_queue/g_entry\[34\].word\[9\]$_DFF_P_/SE does not have access point``,
went on, and had reached 31.8 GB at 10 % of the pass after 7 min 46 s,
when it was stopped to keep memory for the running router. So a resume
from a snapshot is not shown to work: it met a pin with no access point in
the write queue, and it was not run to the end of a pass.

Where it stopped
----------------

The session landed at about 20:05 with the router in its 15th pass (pass 13
at 961 violations). The stop ends the run, so p12 has no ``5_2_route.odb``,
no final stage and no sign-off run. Its global route, ``5_1_grt.odb``, and
the pass snapshots stay in the build folder only while this machine is
kept. The spot in the seed write queue is the cause of the slow tail to
look at before the next detailed route; nothing has been changed for it.

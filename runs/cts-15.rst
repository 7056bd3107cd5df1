p11 from an empty build through the clock tree (place-14, cts-15, grt-8)
========================================================================

The machine that held p10's stage results was replaced between sessions,
so p10's tree, global route and detailed-route snapshots are gone, and
p10 will not be finished. p11 starts from an empty build with commit
12141a3's RTL and the flow of commit 3dd04aa, which changes the tree and
route stages in these ways against p10's flow:

- SI pins carry no exception in the flow. They are timed at one cycle for
  setup and at the launch edge for hold, as sign-off's func mode times
  them (on p10's tree the func SDC at SS read 20 SI pins failing setup
  that the flow's shift multicycle hid, grt-7).
- The chain-link delay cells of the tree stage and the port hold buffers
  after global routing are bounded by the SI pin's setup slack less
  20 ps, at 60 ps a cell (``DTF_HOLD_BUFFER_SLOW``,
  ``DTF_HOLD_SETUP_RESERVE``).
- The router writes its report of violations after every pass, so that
  where they lie can be read from the first pass on.

.. code-block:: text

   make synth NUM_CORES=14          # 15:29, empty build
   make route NUM_CORES=12          # 15:49, after synthesis

Synthesis and placement (place-14)
----------------------------------

Synthesis gave 194,374 cells (16 min; p10 194,697 from the same RTL and
synthesis settings on another machine). Global placement took 30 min and
detailed placement with its repairs 25 min (p10 20 and 16 min at the same
12 threads), so this machine ran about 1.5 times slower. Setup repair at
placement started from -555.7 ps over 1,431 endpoints (the engines'
``stubs_5``; p10 -703.0 ps, 611) and ended at +0.04 ps with none failing;
``3_place.odb`` holds 232,012 instances (p10 232,603).

Clock tree (cts-15)
-------------------

The tree stage took 2 h 50 min (p10 1 h 20 min), 2 h 11 min of it in the
setup repair (17:25 to 19:36, 3 iterations a minute). It padded 9,850
drain port cells and 11,713 write queue cells, split clock nets to 2,798
buffers and put 19,660 delay cells on chain links in one round (16,032 SI
pins under 6 ps of hold). The setup bound cut the cells of 6 links, and
left one link (1 SI pin) without a cell, to the hold repair.

=========================== ================== ==================
after the tree               p11 (cts-15)       p10 (cts-14)
=========================== ================== ==================
setup before repair          -281.5 ps, 1,435   -295.7 ps, 1,420
setup after repair           -85.3 ps, 111      -82.2 ps, 128
hold (flow SDC)              -36.9 ps, 2,904    +5.0 ps, 2,396
                             buffers            buffers
chain-link delay cells       19,649 left        20,406
instances                    275,963            277,896
=========================== ================== ==================

The flow's hold repair stopped at -36.9 ps on
``u_csr_regs/g_map[17].word[25]`` SI, a ``clk_csr`` register fed from
``scan_in[50]`` through 3 hold cells. Its setup slack at SS is +95.1 ps
(below), less than one more cell at SS; that this is what stopped the
repair, which does not trade setup for hold, was reasoned from the
figures and not read from the repair's own log. The flow session holds both
corners, where the fast corner reads the slow corner's latency up to the
``clk_csr`` divider; sign-off's SDC one corner a session reads the same
pin with positive hold at every corner (below).

Scan links as sign-off reads them, from ``scripts/measure/scan_link_hold.tcl``
on ``4_cts.odb`` (the sign-off SDC of one mode at one corner, propagated
clocks, placement parasitics, one thread a session):

============ ============ ============== ============== ==============
mode, corner worst hold   worst SI of    worst SI of    links from
             at any pin   a ``clk``      a ``clk_csr``  ``clk_csr``
                          register       register       into ``clk``
============ ============ ============== ============== ==============
func, SS     +17.5 ps     +17.5 ps       +21.4 ps       +364.8 ps
func, TT     +12.9 ps     +12.9 ps       +13.7 ps       +252.7 ps
func, FF     +6.9 ps      +6.9 ps        +8.2 ps        +178.1 ps
shift, SS    +22.5 ps     +22.9 ps
shift, TT    +14.3 ps     +14.3 ps
shift, FF    +7.5 ps      +7.8 ps
============ ============ ============== ============== ==============

In shift mode every register is on ``clk``, so the last two columns are
func mode's alone.

p10's tree (cts-14) read func +18.0/+12.5/+7.3 ps, shift
+22.2/+13.6/+7.9 ps and the ``clk_csr`` links +351.7/+243.7/+169.5 ps at
SS/TT/FF. So hold on the links is kept, with fewer ps to spare above what
shift mode needs, and every mode and corner reads positive hold at every
pin.

Setup on the SI pins, the same sessions: at SS in func mode the worst SI
pin reads -10.3 ps (``u_engine[1].u_kalman/c00_partial_2[1][18]`` SI; p10
had 20 SI pins failing, worst -286.5 ps from ``scan_in[48]`` through 7
hold cells, and -126.6 ps on a ``clk_csr`` link). A second session at SS with the
SI count (the script's later form) reads 4 of 36,249 SI pins failing
setup. The worst is a chain head:

.. code-block:: text

   scan_in[56] (in), input external delay 567.05
     input278/Y (BUFx2)                            32.02
     scan_hold_2069 ... scan_hold_2074 (5 x HB3xp67) 88.36 87.33 87.71 86.72 86.18
     u_engine[1].u_kalman/c00_partial_2[1][18]/SI                   -10.31 ps

Each HB3xp67 delays 86 to 94 ps at SS here, where the bound of the tree
stage counted 60 ps a cell (``DTF_HOLD_BUFFER_SLOW``), so a link could get
up to half again as many cells as its setup slack had room for. The
setting is 90 ps from commit a03ce3d on, which p11 does not have: its
global route ran with 60. At TT
the worst SI pin has +206.7 ps, at FF +299.6 ps; the ``clk_csr`` SI pins
read +95.1 ps at SS, +256.6 ps at TT and +324.2 ps at FF.
Shift mode reads setup above +4,430 ps at every corner. The block's worst
setup at SS in func mode is -85.3 ps, the same figure as the flow's.

These are placement parasitics on the tree database, not the routed and
extracted layout that sign-off reads.

The netlist of ``4_cts.odb`` passes ``make gate-bench`` (``seed_burst``, at
three threads): the case's ten events end with every seed processed (events
7 to 9, the three-event case, 128 seeds each), ``SEED_DROP`` and
``EVENT_DROP`` at 0 and the checked register reads as expected (build
992 s, run 17.9 s, 3.8 GB; ``GATE BENCH PASS``). So the tree stage's
netlist of p11 carries the write-first guard; the routed netlist has not
been run.

.. image:: cts-15.png

``4_cts.odb`` drawn by ``make picture`` (colours as in the README's
picture: engines red and salmon, stub binner and pending store blue, seed
buffer green, track merger purple, registers orange, clock tree white).

Global route (grt-8)
--------------------

The route stage started at 19:43 from ``4_cts.odb``. Global routing ended
with no overflow on any layer (2,365,867 um, 267,556 nets, 9 min 11 s; p10
2,435,398 um), M2 at 43.6 % of its resource and M3 at 34.4 %. On the flow
SDC before the repairs setup read -65.1 ps (TNS -8.51 ns) and hold
-27.3 ps, with 1,124 slew misses (p10's grt-7 -148.7 ps and -35.1 ps).
The slew repair, with the nets of the paths under 10 ps of setup slack held
(4,749 nets), took setup to -166.1 ps and TNS to -12.90 ns; the setup
repair then took 5 % of 765 failing endpoints and had reached -51.7 ps (TNS -10.49 ns) at its 55th iteration at 21:03
when the session landed, with the hold repair and the port hold step still
to come, so the stage wrote no ``5_1_grt.odb`` and no detailed
route of p11 has run; the session's stop ends the run.

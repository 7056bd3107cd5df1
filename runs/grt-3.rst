Route stage of p8i's tree with the slew repair off the critical paths (grt-3, p8j)
==================================================================================

p8j is p8i's tree stage (commit b90b1d3's tree on p8d's placement, cts-9)
copied into a clone of commit b52baca with the route stage of commit
7523d14: the slew repair on global-route parasitics holds the nets of every
path under 10 ps of setup slack, setup repair takes 5 % of the failing
endpoints, and the stage saves its route before any repair. It ran as
`make route NUM_CORES=10`.

First run: the whole stage in one session
-----------------------------------------

Global routing gave the same route as p8i's (no overflow, M6 and M7 at
0.10). The repairs then read:

.. code-block:: text

   Before repair on global-route parasitics:
   worst slack max -110.34
   worst slack min -97.66
   tns max -28904.16
   max slew violations: 2173
   [INFO FLW-0960] Slew repair holds 4705 nets of the paths under 10 ps of setup slack
   After slew repair:
   worst slack max -156.62
   tns max -61619.77
   max slew violations: 238
   After setup repair:
   worst slack max -71.13
   worst slack min -97.66
   tns max -4571.90
   max slew violations: 263
   [INFO RSZ-0046] Found 900 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 815 hold buffers.
   [INFO FLW-0938] Port hold round 0: 0 paths into clk_csr registers under 20 ps at the slow corner
   max displacement           27.3 u
   Signal 11 received
    3# sta::ConcreteParasitics::deleteParasitics() in /usr/local/bin/openroad.bin
    5# est::EstimateParasitics::estimateGlobalRouteRC(sta::SpefWriter*) in /usr/local/bin/openroad.bin
   Elapsed time: 1:30:34[h:]min:sec. CPU time: user 20421.31 sys 1720.85 (407%). Peak memory: 10093232KB.

=================================== ================ ================
route stage on p8i's tree           p8i (cts-9)      p8j
=================================== ================ ================
slew repair                         every net        paths under 10 ps held
setup after the slew repair (ps)    -201.4           -156.6
slew misses after it                not read         238
setup repair share                  20 %             5 %
setup after setup repair (ps)       stopped          -71.1 (92 iterations)
TNS after setup repair (ns)         stopped          -4.57
hold after hold repair (ps)         not reached      +5.0 (815 buffers)
=================================== ================ ================

The session stopped with a segmentation fault in the estimate of
global-route parasitics that route_post.tcl made after the incremental
route, for its figures after repair, 90 minutes into the stage, and the
stage's database was lost. The stack shows OpenSTA deleting the old
parasitics. The cause was not traced further; the same estimate in the
stock stage follows its own incremental route without trouble, and this
stage's differences are the held nets (`set_dont_touch` and
`unset_dont_touch` on 4,705 nets) and jemalloc, which the Makefile
preloads for the route stage. Commit 7523d14 takes that estimate out,
writes `5_1_grt_repaired.odb` after the hold repair, and adds `make
route-resume`.

Second run: the repairs again from the saved route
--------------------------------------------------

`make route-resume NUM_CORES=10` loaded `5_1_grt_unrepaired.odb` in a
session of its own (without jemalloc) and ran the same repairs:

.. code-block:: text

   Before repair on global-route parasitics:
   worst slack max -110.34
   worst slack min -97.66
   tns max -28904.16
   max slew violations: 2173
   [INFO RSZ-0039] Resized 1168 instances.
   [INFO RSZ-0038] Inserted 1659 buffers in 1356 nets.
   After slew repair:
   worst slack max -154.88
   tns max -62030.71
   max slew violations: 240

The figures before repair equal the routing session's. The slew repair came
out a little different (1,659 buffers against 1,642, -154.9 against -156.6
ps), so a resumed stage is close to, not the same as, one run in a single
session. It took a few minutes here against about 20 in the routing
session.

.. code-block:: text

   After setup repair:
   worst slack max -63.93
   worst slack min -97.66
   tns max -4959.12
   max slew violations: 233
   [INFO RSZ-0046] Found 898 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 982 hold buffers.
   After hold repair:
   worst slack max -63.93
   worst slack min 5.00
   tns max -4959.12
   max slew violations: 230
   [INFO FLW-0938] Port hold buffers: 0
   max displacement           27.3 u

=================================== ================ ================
route stage of p8j                  first run        resumed
=================================== ================ ================
setup after the slew repair (ps)    -156.6           -154.9
slew misses after it                238              240
setup after setup repair (ps)       -71.1            -63.9
TNS after setup repair (ns)         -4.57            -4.96
hold buffers                        815              982
hold after hold repair (ps)         +5.0             +5.0
slew misses after the repairs       263              230
=================================== ================ ================

The resumed session took about 45 minutes from loading to its database
(slew repair about 3 minutes, setup repair about 25, hold repair about 15,
read from the log's progress), then
the stock detailed route started from it at 10 threads with jemalloc.

Detailed route
--------------

The stock detailed route (`make route-resume`, 10 threads, jemalloc)
started at 19:55 from the resumed stage's `5_1_grt.odb`. Its violations
fell far slower than route-7's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 226289.      (0th iteration, 40 min)
   [INFO DRT-0199]   Number of violations = 114873.      (1st, 44 min)
   [INFO DRT-0199]   Number of violations = 111398.      (2nd, 30 min)
       Completing 60% with 93376 violations.             (3rd, stopped)

route-7 read 122,148, 32,033 and 28,997 after the same iterations and
3,153 after the next. p8j's 3rd iteration stood at 93,376 at 60 % when the
run was stopped, 2 h 21 min in, because it could not end before this
stop's landing. The stage's global route (`5_1_grt.odb`, after repair) was
kept; the detailed route was lost.

A second attempt (`make route-detail NUM_CORES=11`, commit 91317f4, from
that kept global route) read the same 226,289 violations after the 0th
iteration (46 minutes) and stood at 167,371 at 60 % of the 1st when it was
stopped, 1 h 30 min in. It held 35.8 GB of resident memory then, with two
other sessions on the machine, and at that rate it could not end within
the session; the cores went to the tree trials of cts-11 instead.

The global router's usage was about the same as route-7's (24.7 % of
resources against 26.8 %, M2 44.2 % against 45.0 %, no overflow), so the
difference was looked for in the placement. A probe on p8j's `5_1_grt.odb`
(20 um bins without SRAMs, standard-cell area over bin area, taps
included; the subtree buffers counted only where among a bin's four
largest shares, so they are lower bounds) found 32 of 206 bins at or over 0.75, the worst 0.97, against a
median of 0.55:

=========================== ========= ============ ==========================
bin (x, y in um)            density   pins / um2   cells by unit (area)
=========================== ========= ============ ==========================
240-260, 120-140            0.971     16.5         u_store 67 %, tree and repair buffers 17 %, store subtree buffers ≥ 6 %
260-280, 120-140            0.966     16.5         u_store 68 %, tree and repair buffers 18 %, store subtree buffers ≥ 8 %
40-60, 120-140              0.965     15.5         u_write_queue 65 %, tree and repair buffers 16 %, queue subtree buffers ≥ 10 %
80-100, 120-140             0.958     15.6         u_write_queue 62 %, tree and repair buffers 20 %, queue subtree buffers ≥ 11 %
240-260, 100-120            0.957     17.5         u_store 64 %, tree and repair buffers 20 %, store subtree buffers ≥ 9 %
=========================== ========= ============ ==========================

The full bins are the stub store (x 200 to 320 um, y 80 to 180 um) and
the seed buffer's write queue (x 20 to 100 um, y 120 to 160 um), the two
flop arrays, where buffers are 20 to 40 % of the cell area. Global
placement spreads to `PLACE_DENSITY` 0.60, and the buffers of the repairs,
of the gated subtrees (BUFx24 at every level) and of the chain-link hold
cells then go in around the flops. This was read from one probe, not
traced net by net. It is also where the slot subtrees' clock nets detour
(above) and where the setup paths run long.


What limits it: the classes on the unrepaired route
---------------------------------------------------

A probe session on `5_1_grt_unrepaired.odb` (flow SDC of the tree stage,
global-route parasitics, both corners) sorted the failing endpoints by unit
and pin:

======================== ====== ============ ====== ============
unit / pin               hold   worst (ps)   setup  worst (ps)
======================== ====== ============ ====== ============
u_stub_binner / D        166    -89.4        823    -110.3
u_stub_binner / SI       160    -97.7        --     --
u_engine / D             24     -8.6         4      -34.8
u_seed_buffer / D, SI    5      -6.5         --     --
stub_data_q / D          --     --           6      -35.6
others                   7      -3.0         1      -7.7
======================== ====== ============ ====== ============

Both are the stub store (u_stub_binner/u_store):

- **Hold.** The worst, page 10 slot 3 to slot 11 of the same page
  (`complement[33]`, a chain link), launches at 304.7 ps and captures at
  475.2 ps (fast corner). The slot's gated subtree is three levels of
  BUFx24 under its ICG. Its root buffer at x = 261 um drives the next level
  at 226 and 296 um, and the leaf buffer at x = 230 um drives two split
  buffers at 256 and 269 um, back towards the root. The global router took
  30.8 fF of wire for the root net and 29.6 fF for that leaf net (guides
  mostly on M2 to M5 for the leaf), and the two nets cost 74.8 and 108.5 ps
  on the capture side, where the launch side's matching nets took 33.9 and
  16.1 ps. The slot's registers spread over about 80 um, the tree builder's
  buffers stand at the branch points of its H tree, and the split pass of
  `cts_clock.tcl` puts its buffers at the groups' centroids but leaves their
  driver where it was. The trial of moving every tree buffer to the median
  of its driver and loads is cts-10.
- **Setup.** The worst, `row_select[127]` to `g_memory[0].data[14]`,
  has 1,140 ps of data path in a 1,134 ps cycle, with the capture clock 87
  ps before the launch. The register's QN drives 14.5 fF at 190 ps of slew
  (a scan flop, which the resizer may not size), then six placement
  buffers through page 7, eight gates of port 2's read select and three of
  the store's write: about 450 ps of gates and the rest wire. The row
  select, the pages, the ports and the memory words lie far apart in the
  store's region. That is a class for the RTL and the placement, not one
  the route stage can close.

Tree buffers and placement density (cts-11, probe; p8l and p8m)
================================================================

Cause
-----

grt-3 found 32 of 206 bins of 20 um at 75 % density or more on p8j's global
route, all in the stub store and the seed buffer's write queue, and a
detailed route there that converged far slower than route-7's. The same
probe script (density of standard-cell area by 20 um bin, macro bins left
out) was run on each of p8j's stage databases. The densest bin went:

================== ============= ============= ====================
p8j database       bins >= 0.75  densest bin   its buffer share
================== ============= ============= ====================
3_3_place_gp       0             0.654         0.10
3_5_place_dp       0             0.682         0.13
4_cts              31            0.972         0.36
5_1_grt            32            0.971         0.38
================== ============= ============= ====================

So the bins fill in the tree stage. In six of the densest bins (x 40 to
100 and 240 to 280 um, y 100 to 160 um) standard-cell area went from 1,595
to 2,308 um2 in that stage; BUFx24 cells alone were 347 um2 of it, and
HB3xp67 hold cells 186 um2. Across the block the tree stage left 4,299
BUFx24 tree buffers (1,880 um2, 4.8 % of the standard-cell area): with no
`-buf_list` in `CTS_ARGS` the tree builder took BUFx24 as root, sink and
characterization buffer (CTS-0050, 0051, 0049 in p8j's tree log), and built
three levels of them (one, two and four buffers) under each 28-sink clone
of a write queue entry's clock gate and under each store slot's gate.

Probe
-----

A probe session loaded p8j's `3_place.odb`, ran `cts_pre.tcl` (gate clones,
SRAM clocks off their nets) and then `clock_tree_synthesis` alone with one
set of arguments, at one thread, and read the tree on the placement
estimate. Nothing after the tree builder (the split, delay and SRAM steps of
`cts_clock.tcl`, scan re-stitching, repair) was run, so the figures compare
tree builders, not tree stages.

======================================= ====== ========== ===================== ===========
arguments added to the flow's CTS_ARGS  cells  tree area  clk register arrival  densest bin
                                               (um2)      min / median / max    after tree
======================================= ====== ========== ===================== ===========
none (p8j's tree builder)               6,280  2,097      502 / 546 / 575       0.909
-buf_list {BUFx8 BUFx12f}               6,305  1,276      446 / 500 / 537       0.833
-root_buf BUFx12f
-buf_list {BUFx12f}                     6,305  1,326      433 / 489 / 526       0.829
======================================= ====== ========== ===================== ===========

Cells and area count the tree builder's clkbuf, clkload and delaybuf
cells. The arrival spread from the 5th to the 95th percentile was 37 ps
for p8j's arguments, 46 ps with BUFx8 and BUFx12f, 42 ps with BUFx12f
alone. The probe also counted clock pins over 50 ps from
`report_check_types -max_slew -violators`, taking the rows at a 50 ps
limit; as eco-smoke found later, OpenROAD's check gives clock pins the
design's 70 ps and not the SDC's clock-path 50 ps, so that count was zero
by construction and is left out. Clock slew of these trees was not read.

Trials started
--------------

Two passes were started from these findings, each in a clone on a branch of
its own, with four threads:

- p8m (branch `trial-p8m`): p8j's placement, the tree builder given
  `-buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf
  BUFx12f_ASAP7_75t_L`; tree stage and route stage to global route.
- p8l (branch `trial-p8l`): the same tree arguments, and `PLACE_DENSITY`
  0.55 in place of 0.60, from p8j's floorplan. Timing-driven global
  placement raised its target to 0.603 (GPL-0110). After detailed
  placement its densest bin was 0.636 against p8j's 0.682, with no bin over
  0.65. The place stage ended at -5.4 ps setup (3 endpoints, p8j +2.7 ps),
  and its detailed placement step took 40.6 minutes against 12.7, with two
  other sessions sharing the machine.

Both tree stages reached their setup repair after the tree, the split
passes, scan re-stitching, chain-link hold cells and the slew repair:

============================ ============== ============== ==============
figure (placement estimate)  p8j            p8m            p8l
============================ ============== ============== ==============
split pass nets over 35 ps   716, 262, 278  744, 491, 513  879, 1366, 1233
(passes 0, 1, 2)
split buffers                2,474          2,593          2,984
chain-link hold cells        21,566         19,416         20,447
slew repair buffers          12,053         11,933         12,467
setup before repair (ps)     -199.6         -203.5         -288.6
failing endpoints            689            370            993
TNS before repair (ns)       -19.6          -9.95          -27.0
============================ ============== ============== ==============

p8l, with the lower placement density, started its setup repair 85 ps
worse than p8m on the same tree arguments, with nearly three times the
failing endpoints, and its split passes did not converge: more nets were
over the target after the second pass than after the first. It was
stopped there. The lower density is not taken further.

The split passes of p8m and p8l left more nets over 35 ps than p8j's
BUFx24 tree did. A net whose loads form one group is not split, and the
pass went on to the next net, so that a BUFx8 or BUFx12f that drives a
slow net stayed as it was in every pass. p8n (branch `trial-p8n`, from
p8m's branch) gives such a net's tree buffer the next size up instead
(BUFx8, BUFx10, BUFx12f, BUFx16f, BUFx24), one size a pass; it was started
from p8j's placement when p8l was stopped.

p8m's tree stage and global route
---------------------------------

p8m's tree stage ended in 55 minutes (p8j's in 80), and its global route
had no overflow at the same M6 and M7 derate of 0.10. Before the route
stage's repairs, on global-route parasitics:

================================ ============ ============
figure                           p8j (grt-3)  p8m
================================ ============ ============
tree stage setup (ps)            -29.6        -34.8
tree stage hold (ps)             +5.0         +5.0
hold buffers in the tree stage   2,526        2,428
tree buffer area (um2)           2,733        2,010
bins of 20 um at 0.75 or more    31           27
densest bin after the tree       0.972        0.955
global route wire (um)           2,415,824    2,321,058
global route usage               24.66 %      23.62 %
setup before repair (ps)         -110.3       -62.6
TNS before repair (ns)           -28.9        -3.44
hold before repair (ps)          -97.7        -12.8
slew misses before repair        2,173        476
================================ ============ ============

The tree buffer area counts every clkbuf, clksplit, clkdelay, clkload and
delaybuf cell (the same probe on both databases). The densest bins are
still the write queue's and the store's, at 0.92 to 0.96: the smaller tree
took them down by about two points, and the rest is flops (41 to 50 % of
their area), hold cells on chain links (7 to 12 %) and repair buffers.

The hold class of grt-3 (the store slots' gated subtrees) went from -97.7
to -12.8 ps, and setup from -110.3 to -62.6 ps. p8m's tree arguments go to
main. Its route stage's repairs were still running when this was written.

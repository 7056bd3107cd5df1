# Derwent-DTF implementation flow

We implement the block flat with OpenROAD-flow-scripts (ORFS) on the ASAP7
platform. `flow/config.mk` holds the settings by stage, and the Tcl files
beside it are our own hooks into the stock stages. Constraints live in
`constraints/`. Every run writes under `build/flow` and uses eight threads (the post-route ECO six).

| target | what it does |
| --- | --- |
| `make synth` | Yosys synthesis, kept hierarchical so that cells can be counted by unit |
| `make floorplan` | core, SRAM row, taps, power grid, scan flop swap |
| `make place` | global placement, scan stitching, pins, repair and detailed placement |
| `make cts` | clock tree, SRAM clock pins hung by arrival, scan re-stitch, setup and hold repair |
| `make route` | global route with repair, antennas, detailed route |
| `make route-resume` | the route stage again from its saved unrepaired global route, then detailed route |
| `make route-detail` | detailed route alone, from the stage's kept global route |
| `make route-detail-resume` | detailed route again from its newest pass snapshot, then the rest of the route stage |
| `make eco` | post-route repair of slew, setup and hold, and legalization |
| `make eco-route` | routing of the nets that the ECO changed |
| `make final` | final database, netlist, SPEF and GDS |
| `make signoff` | `final`, then the sign-off command and the project's own checks |
| `make orfs-TARGET` | one stock ORFS target without the stage stamps |
| `make check-place` | CI checks on `3_place.odb` (see Checks) |
| `make check-floorplan` | the floorplan and scan plan held against `3_place.odb` |
| `make report-place` | setup slack and the worst endpoints of `3_place.odb` |
| `make ci-place` | `place`, then both checks |

Each of our stage targets first runs `scripts/stage_stamp.py`, which keeps a
digest of the stage's inputs (the previous stage's database and SDC, our
hooks for the stage and the settings of `config.mk` that the stage reads). A stage whose inputs have the same
content as at its last run keeps its results even if their dates changed;
otherwise its results are removed and the stock makefile redoes it and every
later stage. The stock makefile alone goes by dates and does not know our
hooks.

The ORFS makefile is run from the project root, so the SDC files can source
each other by their paths from the root, as sign-off does.

## Hooks

| file | ORFS variable | stage |
| --- | --- | --- |
| `synth_arrays.tcl` | `SYNTH_CANONICALIZE_TCL` | 1_1 synthesis, after reading the RTL |
| `scan_swap.tcl` | `POST_FLOORPLAN_TCL` | 2_1 floorplan |
| `macro_place.tcl` | `MACRO_PLACEMENT_TCL` | 2_2 macro placement |
| `pdn.tcl` | `PDN_TCL` | 2_4 power grid |
| `scan_stitch.tcl` | `POST_GLOBAL_PLACE_SKIP_IO_TCL` | 3_1 placement without pins |
| `pin_place.tcl` | `PRE_IO_PLACEMENT_TCL` | 3_2 pin placement |
| `resize_pre.tcl` | `PRE_RESIZE_TCL` | 3_4 repair_design |
| `detail_place_post.tcl` | `POST_DETAIL_PLACE_TCL` | 3_5 detailed placement |
| `cts_pre.tcl`, `gate_clones.tcl`, `port_padding.tcl` | `PRE_CTS_TCL` | 4_1 clock tree |
| `cts_post.tcl` | `POST_CTS_TCL` | 4_1 clock tree |
| `route_pre.tcl` | `PRE_GLOBAL_ROUTE_TCL` | 5_1 global route |
| `route_post.tcl`, `port_padding.tcl` | `POST_GLOBAL_ROUTE_TCL` | 5_1 global route |
| `detail_route_pre.tcl` | `PRE_DETAIL_ROUTE_TCL` | 5_2 detailed route |
| `route_detail_resume.tcl` | run by `make route-detail-resume` | 5_2 detailed route |
| `eco_extract.tcl`, `eco.tcl`, `eco_session.tcl` | run by `make eco` | between 5 route and 6 final |
| `eco_route.tcl`, `eco_session.tcl` | run by `make eco-route` | between 5 route and 6 final |
| `final_report_pre.tcl` | `PRE_FINAL_REPORT_TCL` | 6 final report |
| `check_place.tcl` | run by `make check-place` | |
| `report_timing.tcl` | run by `make report-place` | |

Synthesis maps the RTL's unpacked arrays to flops straight after reading.
Left to the memory passes of `synth`, an array that is read only at fixed
or adjacent addresses is merged into one wide register named after word 0
(`rw_word[0][32]` is then word 1, bit 0), and the sign-off register
comparison, which pairs registers by name, finds no partner for it. The hook
also gives every bit its own net and flop, because a word that drives an
output port of its module would otherwise take the port's name.

The stock place stage repairs slew and fanout but no setup, and it legalizes
only after that repair. On this floorplan the global placer leaves the cells
that follow the SRAM pins over the macros and in the channels, where they are
moved up to 90 um when legalized. So we legalize before `repair_design`.
After detailed placement we repair slews once more, legalize (letting a
buffer that landed over an SRAM move up to 80 um), run one setup repair on
the worst fifth of the failing endpoints and legalize again. Slews come
first, because a slew repair after the setup repair put chains of wire
buffers back on the repaired paths (`runs/place-2.rst`). The last hook also
runs `global_connect`, because the stock flow leaves the supply pins of
repair buffers unconnected until a later stage.

Before the first legalization, `resize_pre.tcl` splits each tie cell's loads
by location into groups of at most four (`DTF_TIE_LOADS`), each with a tie
cell of its own. The global placer's buffer removal had left one tie cell
with 78 loads, the worst slew of route-7 (598 ps). Both slew repairs of the
place stage aim 20 % under the SDC's limits (`DTF_PLACE_SLEW_MARGIN`),
because global-route parasitics read the scan enable leaves about 10 %
slower than the placement estimate. On route-7's placement this left 205
pins over 70 ps at SS after the stage, against 299, and none of the 16,649
scan enable pins over 63 ps.

## Constraints

There are two sign-off modes and one flow SDC.

| file | clk | scan_en | used by |
| --- | --- | --- | --- |
| `dtf_func.sdc` | 1134.09 ps, `clk_csr` divided by 2 | 0 by case analysis | sign-off, mode func |
| `dtf_shift.sdc` | 10 ns | 1 by case analysis | sign-off, mode shift |
| `dtf_flow.sdc` | as func | free, whole cycle | every ORFS stage |

The flow leaves `scan_en` free so that the shift paths (QN to SI) get hold
repair at the functional clock. The enable settles long before the first
shift or capture edge, so the flow gives its buffer tree the whole cycle (no
input delay) rather than a multicycle exception. Both sign-off modes hold it
by case analysis, so it is never timed there.

`clk_csr` is declared on the output pin of the divider's clock gate, found by
its master and the `u_clock_divider` hierarchy, since the flat netlist's names
depend on how synthesis kept the hierarchy. The gate has no arc from its
enable to its output, so a plain divide-by-2 already takes its latency from
the gate's clock pin, and OpenSTA rejects `-combinational` with a divisor.

Port budgets are taken from the specification and counted from the mean clock
arrival at the registers (`at_mean_arrival`).

| ports | clock | input max / min (ps) | output max / min (ps) |
| --- | --- | --- | --- |
| `stub_*` | clk | 737 / 0 | |
| `seed_*` | clk | 455 / 0 | |
| `track_*` | clk | | 510 / 0 |
| `csr_*` | clk_csr | 1130 / 0 | 1130 / 0 |
| `rst_n`, `rst_csr_n` | clk | 567 / 0 | |
| `clk_csr_phase` | clk | | 567 / 0 |
| `scan_in`, `scan_out` (func) | clk | 567 / 0 | 567 / 0 |
| every port but `clk` and `scan_en` (shift) | clk | 5000 / 0 | 5000 / 0 |

In functional mode the scan ports stay wired to the first and last flop of
each chain, so they get a half-cycle budget like the other side-band ports.

`dtf_margins.sdc` is shared by all three. It sets the BUFx2 driver, the 5 fF
load, 35 ps setup and 8 ps hold uncertainty, 5% OCV early and late on cells
and nets, 10% on the SRAMs (typical view only), the 70 ps data and 50 ps clock
transition limits and a fanout of 24. Aging adds another 5% to late cell
delays, so 1.1025 on logic and 1.155 on the SRAMs. Sign-off sets
`SIGNOFF_ROLE` in each of its sessions, and the aged figure is used only when
that is `slow`. The flow has no `SIGNOFF_ROLE` and times both of its corners
in one session, where OpenSTA takes no derate per corner, so the flow ages the
fast corner too. That only makes its hold repair slightly pessimistic.

## Floorplan

The core is 1.4:1 and is sized so that the placed area (cells with taps, hold
buffers and the clock tree, plus the SRAMs) fills 53% of it. We took the cell
area from a synthesis of the full RTL and estimated what the later stages add
as follows.

| item | area (um2) | basis |
| --- | --- | --- |
| synthesized cells | 28,741 | 214,492 cells, 37,469 of them DFFHQNx1 |
| scan swap | 2,731 | 37,469 x (0.3645 - 0.2916), DFFHQNx1 to SDFHx1 |
| repair and buffering | 4,721 | 15% of the two rows above |
| taps | 200 | about 6,800 TAPCELL at 0.029 |
| hold buffers | 800 | 5 BUFx2 on each of 1,187 SRAM inputs, about 5,000 on shift paths |
| clock tree | 580 | one BUFx12 for about 15 sinks |
| SRAMs | 11,938 | 8 x 16.72 x 84 + 16.72 x 42 |
| total | 49,711 | |

49,711 / 0.53 = 93,794 um2. The core height is rounded to a multiple of
2.16 um (eight rows), which keeps the SRAMs' M4 pins on their tracks when the
macros' tops are flush with the core: 259.2 um high and 1.4 x 259.2 =
362.88 um wide, or 94,058 um2, where the estimate fills 52.9%. The die adds
1.08 um on each side for the pins.

For example, for a new synthesis of C um2 of cells with F flops, the placed
area is (C + 0.0729 F) x 1.15 + 1,600 + 11,938 um2, and the core side
follows from it as above. The first placement grew the swapped netlist by
about 10% instead of 15%, so the 15% allowance is on the safe side.

### SRAM row

All nine SRAMs stand in one row against the north core edge. The seed buffer
is at the west end, nearest the seed pins. The stub memories follow in index
order (engine x 4 + layer), so each engine's four are together, above the
area where the placer puts that engine. Orientation S turns a macro's pin
edge east, with the address and control pins at the bottom, and FS keeps it
west, also with control at the bottom. Each S/FS pair faces one 8 um channel,
and the pairs stand back to back.

| x (um) | macro | orientation |
| --- | --- | --- |
| 1.08 | seed buffer, 256x64 | S |
| 25.80 | stub memory 0 | S |
| 50.52 | stub memory 1 | FS |
| 67.24 | stub memory 2 | S |
| 91.96 | stub memory 3 | FS |
| 108.68 | stub memory 4 | S |
| 133.40 | stub memory 5 | FS |
| 150.12 | stub memory 6 | S |
| 174.84 | stub memory 7 | FS |

Every channel is a hard placement blockage, and a 2 um blockage runs under
the row and down its east end. Tapcell cuts rows 4 um either side of a macro
(half a channel) and 2 um under it, so no short row is left beside a macro
without a tap. The seed buffer is half as tall as the others, and the space
under it is ordinary placement area.

### Pins

`stub_*` and `seed_*` are on the west edge below the SRAM row, `track_*` on
the east edge, and the register port, clock, resets, `clk_csr_phase` and the
scan ports on the south edge. `pin_place.tcl` first puts `clk` on the M5
track nearest the middle of the south edge, where the clock tree's root
stands, and then sets the regions by port name. The stock `place_pins` orders
the pins within them (M4 on the sides, M5 on the south).

## Clock tree

About 30,000 of the 37,000 flops sit behind 411 clock gates. The tree builder
puts the gates on a tree of their own and builds one tree below each gate, so
a gate sees the clock well before the registers that make its enable, and
every enable loses that lead to its clock gating check. `gate_clones.tcl`
(sourced by `cts_pre.tcl`) therefore splits every gate of more than 48 loads
by location into clones that share its enable and test enable, each driving
one group of its loads. The tree then reaches each clone about where it
reaches the registers. The clones' shared enable nets get their buffers from
the repair after the tree.

`cts_pre.tcl` also takes two kinds of sink off the clock before
`clock_tree_synthesis`, and `cts_post.tcl` puts them back:

| sink | after the tree | reason |
| --- | --- | --- |
| SRAM clock pins | a BUFx16f of their own, on the tree net whose arrival puts the SRAM ahead of the registers that read it (see below) | the builder would give the SRAMs a macro tree that arrives well before the flops around them; on the nearest leaf, p8d's read data missed setup by 182 ps |
| the clock divider's gate | the ungated `clk` tree net whose arrival is nearest the gate's own arrival plus the difference between the `clk` and `clk_csr` registers' mean arrivals | on the tree like any other gate, the `clk_csr` registers arrived 690 ps late; fed from the port, 250 ps early |

Every clock net above the leaf buffers is routed on M6 and M7
(`MIN_CLK_ROUTING_LAYER = M6`), and `cts_pre.tcl` estimates clock wires with
M6's resistance. Leaf clusters are kept small (16 sinks within 30 um) for the
50 ps clock transition at the slow corner. The tree builder is given BUFx8
and BUFx12f, with a BUFx12f root (`CTS_ARGS`): left to choose, it took
BUFx24 as root, sink and characterization buffer and put three levels of
them (seven buffers) under each 28-sink clone of a write queue entry's
gate, 4,299 BUFx24 in all, most in the write queue and the stub store,
whose bins were the densest of the block. With the smaller buffers p8m's
tree cells took 723 um2 less, and on p8j's placement the unrepaired global
route went from -110.3 to -62.6 ps setup and from -97.7 to -12.8 ps hold
(cts-11, grt-4).

That was not enough. M6 has 12 ohm and 0.18 fF a micron, so a net that
spans 100 um breaks 50 ps on its wire alone, whatever drives it. The gated
subtrees of the pending store spread over up to 95 um, some levels of the
builder's tree drive 30 BUFx24 over 23 x 45 um, and the port's BUFx2 driver
saw the whole wire up to the root (196 ps at the root's input). After the
hook-ups, `cts_clock.tcl` therefore puts a BUFx12f at the clock pin in front
of every load of the port's net, and then, in three passes, cuts each clock
net whose worst load slew is over 35 ps (`DTF_CLOCK_SLEW_TARGET`, placement
estimate) into groups of at most 8 loads within 30 um, each behind a buffer
at its centroid (a BUFx16f where it drives buffers, gates or SRAMs, else a
BUFx8). The target lies well under 50 ps because routed trunk nets reached
up to twice their estimate in route-7. A leaf net whose pins spread over
more than 45 um (`DTF_CLOCK_LEAF_SPAN`, half perimeter) is cut as well,
whatever its estimate: the write queue's leaves spread over 50 to 73 um, were
estimated at about 30 ps and reached 106 ps routed. An ICGx2 that drives such
a net becomes an ICGx4.

Each SRAM's clock pin (25 fF) then gets a BUFx16f of its own below the
macro, hung on a tree net within 50 um (`DTF_SRAM_CLOCK_REACH`, doubled or
tripled where none serves) whose arrival puts the SRAM 30 ps
(`DTF_SRAM_CLOCK_EARLY`) ahead of the mean arrival of the registers that
capture its read data; one round then moves it by half the difference of
its worst read and input slacks (at most 60 ps) and one corrects the
estimate. No two SRAMs share a net. On p8e's tree the stub memories' read
slack went from -53 ps to about +10 ps with over 400 ps left on their
inputs (cts-8).

Then leaves that arrive more than 25 ps before the mean of the `clk`
registers (`DTF_CLOCK_LEAF_EARLY`) get a BUFx12f delay stage, up to three
rounds, and leaves with stub, seed or track port registers get one from
12 ps (`DTF_CLOCK_PORT_EARLY`), so that the port registers sit within the
30 ps of the mean that the port budgets assume. On route-7's placement with
the project's measurements (placement estimate, SS), the whole stage gave 4
clock pins over 50 ps (worst 51.4 ps) against 33 (79.9 ps), skew 111.5 ps
against 164.8, no port register beyond 30 ps (worst -16.7) against 23, at
the cost of 30 % more hold buffers (12,753) and setup 12 ps worse after the
stage (-56.4 ps). On global-route parasitics the tree without repair read 24
pins over 50 ps (63.2 ps).

The scan chains were stitched by location before the tree existed, so
neighbours in a chain often hang on different leaves. Shift runs at the core
clock in the flow SDC, and a shift path that captures on a later leaf than
it launches loses that skew from its hold slack (20,156 hold endpoints on
cts-1). `scan_restitch.tcl` keeps each chain's flops and its two ends and
walks the stitched order: the next flop is the one among the next 32 free
ones (`DTF_RESTITCH_LOOKAHEAD`) with the least link length plus 1 um
(`DTF_RESTITCH_WEIGHT`) for each ps its clock arrives more than 5 ps
(`DTF_RESTITCH_RISE`) after the current flop's; a flop passed over 32 times
is taken next. Windows of 96 or 48 flops ordered by leaf net, as before,
tripled the link wire (331,365 um in p8e against 94,663 um as stitched,
147,229 um with the walk) and a third of the slew repair's buffers went on
it. The new order is written to `4_scan_chains.txt`, which the scan flush
reads.

`cts_post.tcl` writes the stage's database after each of its steps into
`cts_steps/` of the results (`4_clock`, `4_restitch`, `4_scan_hold`,
`4_repair_design`, `4_setup`), so that a check can read any step without a
new tree stage.

The stock repair after the tree is skipped. Instead `cts_post.tcl` reads the
flow SDC again with `::clock_tree_built` set, so that the port budgets are
counted from the built tree's mean arrival. Paths into SI pins carry no
exception: the flow times them at one cycle for setup, as sign-off's func
mode does (its SDC holds `scan_en` at 0, and SI keeps its checks), which is
stricter than shift mode's 10 ns. Chain links short of hold then get
HB3xp67 delay cells from `scan_hold.tcl` in batches, one for each 20 ps of
each SI pin's fast-corner miss, because the repairer takes one endpoint at
a time and there are thousands (about 17,000 SI pins on p8d's trees, most
of them links without skew). A link gets no more cells than its setup
slack less 20 ps leaves room for at 90 ps a cell (`DTF_HOLD_BUFFER_SLOW`,
`DTF_HOLD_SETUP_RESERVE`); what that leaves short of hold goes to the
hold repair, which keeps setup. The port hold buffers after global routing
are bounded the same way. Then come clock nets, slews and fanout, one
legalization of all of these, setup (without the last-gasp phase, since
global routing repairs it again) and hold with a 5 ps margin. Placed after
the setup repair, the link cells wrecked it in the last legalization
(-7.3 to -189.1 ps in p8f). The flow times both corners
in one session, where OpenSTA gives the fast corner's clk_csr capture paths
the slow corner's latency through the divider, so the hook takes the hold
check off the clk to clk_csr paths in the flow's SDC (sign-off's SDC keeps
it, and sign-off times one corner at a time). The trials behind these
choices are in `runs/cts-trial-1.rst` and `runs/cts-2.rst`.

The tree stage's legalization used to put tree buffers, clock gates and
chain-link hold cells in among the stub store's drain port muxes, the cells
of the block with the most pins per area. One 10 x 13 um spot there went
from 51 to 91 % cell area and 20 signal pins per um2, and p8m's detailed
route spent its late passes on it and did not converge (`runs/route-8.rst`).
So every session that legalizes from the tree stage on (tree, route stage,
ECO) pads the ports' combinational cells by `DTF_PORT_PAD` sites a side
first (`port_padding.tcl`). The padding is kept by the legalizer of that
session only, so each one sources the file. The same file pads every cell of
the seed write queue by `DTF_QUEUE_PAD` sites a side: in p9 the queue's 40 um
window went from 67 % cell area at placement to 92 % after the tree stage
(its scan-link hold cells, split buffers and wire buffers), and the detailed
router's last passes stayed there (`runs/route-12.rst`).

## Routing

`route_pre.tcl` takes the tree builder's non-default rules off the clock
nets (with them global routing did not converge, `runs/route-6.rst`) and
keeps net and instance names apart. It also sets the capacity derate of M6
and M7 to 0.10 against the platform's 0.25 (`DTF_GRT_TRUNK_ADJUSTMENT`). At
no derate the new tree did not converge (6,428 overflow on M6 and M7 after
30 iterations, cts-8); at 0.25 setup read about 100 ps worse than at 0.10
before repair (grt-2). The clock layer range is only a preference for the
global router: where a trunk net met a full M6 or M7 edge, the router lowered
that net's range and ran it on M4 and M5 from there, which left 24.7 % of
route-7's trunk wire off M6 and M7, most of it over the pending store. On
route-7's global route the trunk guides on M6 and M7 went from 80.3 % to
91.6 % with the derate off; at 0.10 they have not been measured. About 7 % of the trunk wire measured on route-7
is pin access (M2 to M5 stubs of about 0.5 um at 8,547 pins), so the
measurement reads about 93 % even with every run on M6 and M7. The stock repair after global routing is
off (`SKIP_INCREMENTAL_REPAIR`): its slew repair ran over 40 minutes in
route-6. `route_post.tcl` instead first writes the route as routed
(`5_1_grt_unrepaired.odb`), then repairs slew and capacitance on
global-route parasitics with a 10 % margin (`DTF_GRT_SLEW_MARGIN`), after
the tree stage has repaired them with the place stage's 20 % on the
placement estimate. That repair is not timing-driven: on p8i's tree it
inserted 1,711 buffers and setup went from -110.3 to -201.4 ps (cts-9). So
the nets of every path under 10 ps of setup slack (`DTF_GRT_SLEW_PROTECT`,
at most 3,000 paths a group) are held during it; on the same route (p8j)
setup went from -110.3 to -156.6 ps and the slew misses from 2,173 to 238.
Setup repair then takes 5 % of the failing endpoints (`DTF_GRT_SETUP_TNS`)
without the last gasp. `-max_iterations` (40) only ends the passes on the
worst endpoint, and every later endpoint of the share still gets one pass,
so the share is what bounds it: 92 iterations in 20 minutes on p8j, to
-71.1 ps and a TNS of -4.57 ns. Hold repair with the 5 ps margin follows
(815 buffers on p8j, to +5.0 ps), and the stage writes
`5_1_grt_repaired.odb` before it puts hold buffers on the inputs into
`clk_csr` registers and legalizes and reroutes the moved cells. The port
hold step lifts the clk to clk_csr hold exception and reads those paths at
the slow corner, one buffer a round up to a slack of 20 ps
(`DTF_GRT_PORT_HOLD_MARGIN`), since with both corners loaded the fast corner
reads the slow latency up to the divider and the slow corner itself read
`scan_in[29]` 10 ps better than a session with that corner alone. A port
hold buffer goes in only where the endpoint's setup slack less 20 ps leaves
room for its 90 ps at the slow corner. The
incremental route starts before the port hold buffers are made in odb. A
first slew pass here on the placement estimate (grt-test, 9,905 buffers)
stopped with a segmentation fault in the global router's net update when the
incremental route was started after it, and with the route started before it
the incremental update ran over 30 minutes, so that pass moved to the tree
stage. On p8j an estimate of global-route parasitics after the incremental
route stopped with a segmentation fault in OpenSTA's parasitics deletion,
90 minutes into the stage, so the stage reads no figures after that route;
the figures after hold repair stand for it. `make route-resume` runs the
stage again from `5_1_grt_unrepaired.odb` (`route_resume.tcl`: the same
setup as the stock stage and `route_pre.tcl`, then `route_post.tcl`'s
repairs), without the 25 minutes of global routing, and goes on to detailed
routing. A session loaded that way read the same figures on p8j's route as
the routing session. Detailed
routing of the whole block needs about 48 GB at 10 threads even with
jemalloc, which the Makefile preloads for the route and final stages: with
the C library's allocator the first attempt was killed at 49 GB on this
47 GB machine, and the run that finished used a swap file besides
(`runs/route-7.rst`). Sign-off found 10,522 pins over the 70 ps slew limit
at SS on route-7 (`runs/signoff-1.rst`), so a post-route ECO follows.

Detailed routing of p9 takes longer than a working session. Route-11 ran
5 h 15 min and was stopped in pass 23 with 130 violations. From pass 11 on,
each pass took 8 to 18 minutes on one thread, because every violation left
lay in one 40 by 40 um window over the seed write queue
(`u_seed_buffer/u_write_queue`), whose cells fill 92 % of it
(`runs/route-12.rst`). `detail_route_pre.tcl` therefore has the router write
its database after each pass that leaves violations, into a folder of its
own under `drt_snapshots` in the results, and `make route-detail-resume`
goes on from the newest snapshot (`route_detail_resume.tcl`). The router
then sees routed nets and repairs incrementally, and its pass numbers start
again from 0. Each snapshot is a full database (438 MB in route-12), so old
folders should be removed once the route stage has finished. The hook also
has the router write its report of violations after every pass
(`5_route_drc.rpt-N` in the reports, where the stock script writes every
fifth), with the stock script's other arguments built as it builds them,
and `scripts/measure/drc_windows.py` counts a report by type, layer and
window of the block.

## Post-route ECO

`make eco` extracts the routed database with the platform's RC rules in a
session that writes only the SPEF (`eco_extract.tcl`), because OpenRCX
rewrites the wires of the database it extracts (eco-route-3, below). It then
runs `eco.tcl` on the routed database with that SPEF and the flow SDC, and
its figures before
any change equal sign-off's at SS (-91.81 ps, TNS -9.40 ns, 10,522 slew
pins). Then it

1. gives the buffer or inverter that drives a clock net with a load over
   46 ps at SS (`DTF_ECO_CLOCK_SLEW`; the limit is 50 ps) the next larger
   cell of its family, up to three rounds (`DTF_ECO_CLOCK_ROUNDS`), and
   then gives a clock net with one load that is still over it a repeater
   at the load, a cell like its driver (repair_design leaves clock nets
   alone). The clock loads come from a walk in odb from the clk port and
   from clk_csr's source through buffers, inverters and the clock inputs of
   clock gates; their slews come from one check of the whole design, with
   the design's slew limit lowered to 46 ps for it and set back to the
   SDC's 70 ps (`DTF_ECO_SLEW_LIMIT`), because the SDC's clock-path limit
   does not reach OpenROAD's check. On route-7's routed database (eco-smoke)
   a round took about 35 s: 43,913 clock loads, 162 clock nets over 46 ps,
   24 drivers sized up in three rounds and 2 repeaters, one of them at the
   seed buffer SRAM's clock pin (81.4 ps before). 153 nets stayed over,
   nearly all under BUFx24 drivers that have no larger size: store slot
   subtrees whose split buffers spread over about 115 um. The earlier
   version of this step (get_pins and get_cells -of_objects, one slew query
   a pin) crashed or did not end a round in 9 minutes there. This step runs
   before any cell changes,
2. splits tie cells with more than four loads (one tie cell drove 78 pins),
3. repairs slew and capacitance with a 10 % margin under the SDC's limits,
   holding the nets of the paths under 10 ps of setup slack as the route
   stage does,
4. repairs setup for 5 % of the failing endpoints (`DTF_ECO_SETUP_TNS`) and
   then hold,
5. gives delay buffers to input ports whose hold into clk_csr registers is
   short at the slow corner (the flow's exception between clk and clk_csr
   hides these paths, see Clock tree),
6. legalizes only the new and resized cells, with every other cell locked;
   where a cell finds no site, the locked cells within 5 um of it
   (`DTF_ECO_UNLOCK_RADIUS`, growing with each round) are set free and the
   legalization runs again, up to three more rounds
   (`DTF_ECO_LEGALIZE_ROUNDS`): on route-9's database six BUFx24 clock
   drivers of store slot subtrees found no site (DPL-0036, eco-p8o). The
   store port cells' padding comes off before the placement is checked, as
   it does before the routing step places fillers,
7. takes the wires off every net whose pins changed and writes
   `eco_placed.odb`.

`make eco-route` then routes those nets in a session of its own
(`eco_route.tcl`), because pin access in the repair session stopped with a
segmentation fault while reading the nets whose wires had just been taken
off (eco-4). The stock incremental global route, started in a session that
read the routed database, did not finish in over an hour on the first
trial's 16,203 nets, so it runs pin access and a full global route instead
(about 16 minutes on this block), and the detailed router keeps the wires
of every net that still has them. Filler cells go back after routing. The
thread count of both steps is pinned by `DTF_ECO_THREADS`. The result is
written as `6_1_fill.odb`, where the stock final stage would put its copy of
`5_route.odb` (this platform has no density fill), and the stock final
report, netlist and GDS follow it.

The ECO is off for now (`DTF_ECO_STAGE = 0`). On p8o's routed database the
global route of the 10,822 changed nets took 31 minutes and left 4,190
edges over capacity, 3,928 of them on M6 and M7. The detailed router then
stood at 3.75 million violations 40 % into its first pass, with the machine's
47 GB in use, and it was stopped (eco-route-3). The cause was the
extraction at the start of the ECO session: OpenRCX had rewritten every
kept wire in memory before the session wrote `eco_placed.odb`, dropping the
router's 460,226 patch wires and ordering the rest so that the detailed
router read 795,043 segments of 202,031 nets on the wrong layer. The
extraction now runs in its own session, and `eco_route.tcl` writes its
database before it extracts for its figures. With that fix the ECO's
placed database could not be read back (ORD-0054): the session defined the
extraction corner at its start, which leaves the block's extraction flag
holding a stray byte under jemalloc, so `write_db` wrote extraction fields
that `read_db` skipped. The corner is now defined just before each
extraction. With the switch at 0 both
steps copy the routed database, so `6_1_fill.odb` is `5_route.odb` as in
the stock flow. The ECO has not run again since this fix.

## Power grid

| layer | use | width / pitch (um) |
| --- | --- | --- |
| M1, M2 | follow-pin rails | 0.018 / 0.54 |
| M5 | straps, also over the SRAMs, where they pick up the M4 supply bars | 0.12 / 5.4 |
| M6 | straps | 0.288 / 5.4 |
| M7 | straps joining M6 and M8, and over each SRAM in its macro grid | 0.544 / 21.6, 0.544 / 5.4 over the SRAMs |
| M8 | mesh | 1.6 / 10.8 |
| M9 | mesh under the bump pads, with the block's supply pins | 1.6 / 10, two straps of a net 5 um either side of each bump centre |

M6 and M8 both run east-west, so M7 straps are needed between them, which
costs about 6% of the M7 tracks (a fifth of those over the SRAM row, runs/ir-1.rst). Vias from M6 up to M8 use a 0.078 um cut
pitch and M8 to M9 0.114 um, because pdngen's default arrays break the cut
spacing rules there. Signals route on M2 to M7.

## Scan

`scan_swap.tcl` replaces every DFFHQN with the SDFH of the same drive and Vt
after the floorplan repair. odb cannot swap masters with different pins, so
each flop is rebuilt under its own name. SE goes to `scan_en`, and SI is left
open until stitching. DFFHQx4 is on the don't-use list, because it has no
scan twin. SDFH has only QN, so every chain inverts at each flop.

`scan_stitch.tcl` runs after the placement without pins. It cuts the flops
by x into 160 columns of equal count (two for each of the 80 chains). Chain n runs up column 2n and down
column 2n + 1, so it starts and ends near the south edge, where `place_pins`
then puts `scan_in[n]` and `scan_out[n]`. The order of every chain is written
to `scan_chains.txt` in the results folder, and the clock tree stage
reorders each chain (see Clock tree). The same hook builds the
`scan_en` buffer tree, because `repair_design` takes hours over a net of some
37,000 loads. The tree cuts the loads' spread into groups of at most 16, with
a BUFx4f for each group, for three levels. Its nets are dont_touch through
the timing-driven global placement, which starts by removing buffers, and
`resize_pre.tcl` releases them so that repair can size the tree.

## Checks

`make check-place` runs `check_place.tcl` on the placed database: once for
the layout and once for each SDC. It fails on

- an SDC name that matches nothing (any STA warning while it is read),
- an unconstrained endpoint or an unclocked register (func and flow SDC),
- a macro that is not fixed, leaves the core, is off the manufacturing grid
  or overlaps another, or a failing `check_placement`,
- a supply pin that is not on a supply net, or a supply shape or instance
  that `check_power_grid` finds unconnected.

The shift SDC is read only for its names, because with `scan_en` held high
OpenSTA passes no rising edge through an ICG and so reports the gated
registers as unclocked. Sign-off times them.

`scripts/check_floorplan.py` holds the same database to the plan: the aspect
ratio, the utilization, the SRAM row (order, orientation, flush edges,
channels and their blockages, the halo), the pin sides, the routing layers
in `config.mk`, the supply pin layer, and the scan chains, which it traces
from `scan_in` to `scan_out` through buffers and inverters. Before stitching
it reports the chains as not stitched, which counts as a failure.

# Derwent-DTF

Derwent-DTF is the disappearing-track finder of the Level-1 track-trigger ASIC.
For one tracker sector it takes an event every 396 cycles of an 881.76 MHz
clock (up to 128 seeds and 792 stubs), follows every seed through the four
outer layers with a fixed-point Kalman filter, and sends out the seeds that
show three or more layers where a hit was expected and none was found. It is
one flat block, `dtf`, in ASAP7 at long-life grade, with nine SRAM macros.

**Release 1.0 is not signed off.** Its layout is route-9 without the
post-route ECO (release run release-1, commit 9296488), of the RTL of
commit 237408a. Sign-off judges it open on setup, hold, slew, clock slew,
the comparison with the RTL and the event-time goal, and the project's own
checks miss on clock slew, port register skew, trunk layers and end-of-life
setup. Every miss is listed below and in `signoff/pending`.

Release 1.0 is also the last finished layout, and its netlist holds two
defects that `main` mends. It loses seeds when two 128-seed bursts meet
dispatch (up to 23 seeds of an event with two engines), and its scan links
from `clk_csr` registers into `clk` registers fail hold by up to 60.3 ps,
so the chains that hold them shift wrong data. On `main` the seed write
queue writes first while it is one seed short of full (commit 12141a3), and
the flow times and repairs hold on every scan link (commits 292dc3d and
c313cc2) and times the SI pins at one cycle for setup, as sign-off's func
mode does (commit 3dd04aa). No layout of `main` has been routed to its end or signed off
(section Next layout).

![dtf as routed in route-9 (runs/route-9.rst), drawn by make picture](runs/route-9.png)

The picture shows the cells by unit (engines 0 and 1 red and salmon, stub
binner and pending store blue, stub memory logic light blue, seed buffer
green, track merger purple, registers orange, event control yellow, clock
tree white), the nine SRAMs in grey along the north edge and the pins in red.

## Targets and results

The measured column comes from the release run, release-1
(`runs/release-1.rst`): `make signoff` and `make handoff` in a fresh
clone of commit 9296488 inside the project folder, with `build` linked to
the stage results of p8o. The stage stamps matched, so the run went from
route-9's routed database to the final stage, `signoff run` with every group,
and the project's checks. Other runs are named where a row needs them
(records in `runs/`, table in `runs/runs.csv`).

| target | specification | measured | run |
|---|---|---|---|
| setup at sign-off, both modes | WNS >= 0 at SS with OCV and aging | func -136.2 ps at SS, 1,104 of 74,312 endpoints, TNS -56.31 ns, not met (TT +124.1 ps, FF +186.2 ps); shift met | release-1 |
| end-of-life setup, every mode (project check) | WNS >= 0 at SS with aging | func -136.2 ps, TNS -56.31 ns, 1,104 endpoints, not met; shift +4,240.5 ps | release-1 (`make measure-eol-timing`) |
| hold at sign-off, both modes | >= 0 at SS, TT and FF | -60.3 ps at SS, -45.6 ps at TT, -44.7 ps at FF, 48 to 59 endpoints (scan links from `clk_csr` into `clk` registers), not met | release-1 |
| slew | at most 70 ps | 2,447 pins over at SS, 394 at TT, 255 at FF, worst 266.4 ps, not met | release-1 |
| clock slew | at most 50 ps at every clock pin, every corner | 147.0 ps worst at a split buffer's input, 1,042 pin transitions over (project check, SS and FF); sign-off at TT: 86.2 ps at register clock pins, 16 pins over; not met | release-1 |
| port registers | within 30 ps of the mean arrival | 29 beyond, worst +34.1 ps (register port inputs on `clk_csr`, SS), not met; sign-off's own port register check passes | release-1 (`make measure-clock-skew`) |
| clock skew and insertion, `clk` registers | reported | 437.1 to 628.8 ps at SS (skew 191.6 ps), 251.1 to 381.4 ps at FF | release-1 |
| clock trunk layers | at least 95 % of trunk wire on M6 and M7 | 77.5 % of 87,154 um in 3,621 nets, not met | release-1 |
| routing | no overflow, no violation, M2 to M7 | global route with no overflow (grt-5); detailed: 0 violations after 44 passes, no antenna violation (route-9); sign-off's routing group passes | route-9; release-1 |
| IR drop | at most 2 % a rail | 1.06 % VDD, 1.50 % VSS (worst at the seed buffer's SRAM), met | release-1 |
| DRC, LVS, antenna | clean | DRC (200 of 999 windows) and LVS pass; sign-off has no antenna rules for the kit, and the flow's antenna check found none | release-1; route-9 |
| RTL comparison | every register shown equal | 1,335 of 36,951 registers and 5 SRAM inputs not shown equal, not met; equiv and gatesim pass | release-1 |
| event time, full load | at most 396 cycles | 566 (an event that closes 127 cycles into its slot, behind an event that ends its slot with 128 single-stub bins in a layer 1 memory), not met, about 573 at worst; 389 from the event's own start | `make bench` at commit 224ab77 (release-1's bench read 536 without these cases) |
| cells | about 190,000; ceiling 380,000 | 194,186 at synthesis; 175,004 counted by sign-off's size check, met | release-1 |
| die area | 95,400 to 95,410 um2 | 95,406.9 um2 (die 365.04 x 261.36 um), met | release-1 |
| utilization | 53 % planned | 49.2 % of the core left for cells (38,662 of 78,543 um2), 53.8 % with the SRAMs over the core | release-1 (`make measure-utilization`) |
| scan chains | at most 500 flops | 80 chains of 453 to 454 flops (36,248), flush passes through all 80 | release-1 |
| macros | 9, one row, S/FS pairs, north | as planned, sign-off's macros group passes | release-1 |
| mutants, coverage | 26 of 30, 14 of 20; 90 % lines and branches | both groups pass | release-1 |
| four-state reset | no unknown control output | passes on the final netlist | release-1 |
| Vt mix | SLVT at most 28 % of instances | 21.3 % of 267,947, met | release-1 |
| power | reported | 103.6 mW at the bench's workload activity | release-1 |

## Status

Release 1.0 is not signed off. Its figures come from release-1 (commit
9296488, route-9 without the post-route ECO), and `signoff/pending` lists
every miss with its best figure, what limits it and what was tried.

Closed: the specification and interface, the reference model, the full-size
RTL, the self-checking testbench (12 runs, with mutants and coverage
passing), constraints for `func` and `shift`, and the flow from synthesis to
GDS with the planned outline, nine SRAMs in one row, power grid, pins, 80
scan chains and clock tree. On release-1 these sign-off groups pass: lock,
size, design, bench, structure, coverage, equiv, mutants, grid, gatesim,
drc, crossings, power, macros, parasitics, corners, lvs, placement,
exceptions, constrained, sdc and routing, and the IR drop (1.06 % and
1.50 %) meets its limit for the first time. The scan flush through all 80
chains, the four-state run of the final netlist, the Vt mix and the
die-area goal pass as well.

On `main` the bench also carries the write queue's three-event case in
`seed_burst`, which the RTL before commit 12141a3 fails (105 of 128 seeds of
the third event), and `make engines3` runs every case at `NUM_ENGINES` = 3
(the old RTL fails there with 113 of 128). The mutation check draws no
mutant in the write-first guard. With `write_first` tied low in a copy of
the RTL, only `seed_burst` failed; `workload` and `overlap` passed.
`make gate-bench` runs `seed_burst` on a netlist. The netlists of p10
pass it from synthesis to the repaired global route, as does p11's tree
database (cts-15), and p12's placed database and repaired global route
pass it and `axi` (place-15, grt-9); no routed netlist of `main` has run
it. The flow's
synthesis of the RTL before the guard fails it with the same 105 of 128
seeds and `SEED_DROP` at 23 (`runs/gatebench-1.rst`).
The function checks of `make ci`, run in a clone of commit bc7a1d2
(where the lock has no `../shared` to compare and reads not applicable),
give bench 15 of 15, lines 99.85 %, branches 99.01 %, mutants 30 of 30 and
20 of 20 in control logic (`runs/mutants-2.rst`).

The mutation check passes at its default draw, but two other draws (seeds 3
and 4) failed its bar with 22 and 24 of 30 on that bench. The survivors sat
mostly in pages 14 to 19 of the pending store, which no test filled. Five
runs now carry cases for them (`runs/mutants-1.rst`), with no RTL change:
seed 2 then reads 29 of 30 and 19 of 20 (28 and 16 before), seed 3 29 of
30 and 19 of 20, seed 4 27 of 30 and 20 of 20, and the default draw 30 of
30 and 20 of 20. Seven survivors are left over those draws, two of them in the stub drop count's carry register, which only a
word lost to a full store reaches. Each still needs a better test.

A one-line fault in the register map's write decode, address bit 1
compared alone, so that a map address with bit 0 set wrote the map word
below it, passed every test. The `axi` case now writes and reads byte
offsets 1 to 3 past five registers and reads each word back; it fails on
that fault and on the same fault in the read decode, and passes on the RTL
(`runs/mutants-2.rst`, no RTL change).

Open, each with its runs:

- **Setup** (-136.2 ps at SS, 1,104 endpoints). 1,071 endpoints are the
  pending store's read path, about 1,200 ps of data path that crosses the
  store twice (route-9). 23 are `scan_in` ports through the shift paths'
  hold cells. The global route read about 100 ps better than the routed
  extraction (grt-5, route-9), so the route stage's repair stopped short.
  The post-route ECO took it to -80.4 ps on its own extraction (eco-p8o),
  but its routing has not finished (eco-route-3, below). Page-side
  alignment with a registered rotate select (place-10, place-11) and a
  setup cut from `scan_in` in func mode were tried on a branch that is not
  in this repository, so `main` has neither. `main`'s flow times the SI pins at
  one cycle and bounds their hold cells and the port hold buffers by setup
  slack, so the `scan_in` misses go to the flow's setup repair.
- **Hold** (-60.3 ps at SS, 48 to 59 endpoints, both modes). Scan links from
  `clk_csr` registers into `clk` registers' scan inputs. The flow's hold
  multicycle on the SI pins counted launch periods, so every such link read
  about 7.9 ns of hold slack in the flow and was never repaired. The flow now
  puts no exception on the SI pins and bounds each link's hold cells by its
  setup slack (`flow/scan_links.tcl`, `flow/scan_hold.tcl`); sign-off hold
  on a routed layout made with it has not been run (section Next layout).
- **Slew** (2,447 pins over 70 ps at SS). Repaired at placement, after the
  tree and on global-route parasitics (10,522 on route-7); the rest is the
  post-route ECO's.
- **Clock slew** (147.0 ps at SS at a clock split buffer's input, 1,042 pin
  transitions over 50 ps at SS and FF; sign-off at TT reads 86.2 ps at 16
  register clock pins in the pending store's slot subtrees). After the ECO's
  sizing, 143 slot subtree nets stayed over 46 ps under drivers of the
  largest size (eco-p8o).
- **Trunk layers**, **port register skew** and **end-of-life setup**: the
  project's checks, with figures in the table above.
- **RTL comparison**: 1,335 registers not shown equal on release-1. With
  signoff 1.6d the comparison passes on the synthesized netlist and on the
  floorplan database, whose flops are swapped for scan flops, and fails from
  the step that stitches the chains on (274 to 275 registers), although it
  holds `scan_en` at 0, where SI is not selected; the chains re-stitched by
  clock arrival give 821 (rtl-p12). The pending rows give this as a fault
  of the check (`tool:`). The copy with every SI pin on its first stitch
  (`make rtl-first-stitch`), which passed on p10 with an earlier version
  (rtl-p10), fails now with 275, so it no longer stands in; the comparison
  of the synthesized netlist and sign-off's `equiv` from the final netlist
  to it do. Release-1's netlist has not been run that way.
- **Event time** (566 against 396 cycles, about 573 at worst). An event
  that closes early in its slot starts one cycle after the previous event's
  `track_last`, so its time is the previous event's time from its lasts
  plus its own 305 to 307 cycles, less the 127 by which it closed early.
  The previous event is slowest when it ends its slot with 128 single-stub
  bins in a layer 0 or 1 memory (about 76 to 85 cycles before it starts).
  From its own start an event takes at most 389 cycles, and no event is
  lost (design review P1).
- **Hand-off models**. `make handoff` writes and reads back every view, but
  fails its own 5 ps tolerance: around the Liberty models the track outputs
  read up to 10.3 ps more setup slack than flat timing, and the register
  port's inputs up to 42.6 ps less (`doc/integration.rst`).
- **Post-route ECO**. Its routing broke twice this pass, both times on the
  databases it wrote: first into 3.75 million violations, because the
  database was written after an extraction that rewrites the wires, then
  as an unreadable file, because the extraction corner was defined before
  the write. Both are fixed in the flow (eco-route-3). The fourth attempt
  read its database back and started its first pass with no violation, but
  grew past the machine's 47 GB and was stopped (eco-route-4). The ECO stays
  switched off (`DTF_ECO_STAGE = 0`), so `make eco` and `make eco-route`
  copy the routed database and CI never runs them. Its scripts
  (`flow/eco*.tcl`) stay in the tree. They last ran at commit d3d3d60 on
  route-9 (eco-route-4), and use the scan-link procedures of
  `flow/scan_links.tcl` since commit 292dc3d.

## Next layout

p12 lays out `main`'s RTL (commit 12141a3's; nothing under `rtl/`,
`design.json` or `constraints/` has changed since) with `main`'s flow,
which times the SI pins at one cycle for setup, as sign-off's func mode
does, and bounds each chain link's hold cells and each port hold buffer by
the SI pin's setup slack at 90 ps a cell (`flow/scan_links.tcl`,
`flow/scan_hold.tcl`, `flow/route_post.tcl`). Its placement is the one that
`make ci` made in a clone of commit bc7a1d2, whose flow and RTL equal
`main`'s; the stage stamps matched, so the tree stage went on from it
(`runs/p12.rst`). It replaces p11, whose build was gone with its tree
database (cts-15). p12 is not routed in detail and not signed off,
and the table above and `signoff/pending` give release-1's figures.

| stage | result | run |
| --- | --- | --- |
| synthesis | 194,633 cells | place-15 |
| placement | +0.8 ps after repair, no failing endpoint (406 before, worst -589.6 ps at the engines' `stubs_5`); `make gate-bench` passes `seed_burst` and `axi` on `3_place.odb` | place-15 |
| clock tree | 1 h 2 min at 12 threads; setup -196.1 ps and 1,074 endpoints before repair, -68.4 ps after (47 endpoints at the repair's end); flow hold +4.8 ps after 2,507 hold buffers; 19,256 chain-link delay cells, 49 links bounded by setup slack, none left without a cell | cts-16 |
| global route | no overflow (2,389,808 um); on the flow SDC setup -92.85 ps before repair, -70.54 ps after (75 endpoints, worst `u_engine[0].u_kalman/stubs_5[4]`), hold -9.47 ps before and +5.02 ps after 401 hold buffers; no port hold buffer needed; 217 slew misses left | grt-9 |
| scan links, sign-off SDC on the global route | placement parasitics on `5_1_grt.odb`, one mode and corner a session: hold positive at every pin in func (+14.8, +12.7, +6.2 ps at SS, TT, FF) and shift (+19.4, +13.8, +6.2 ps); `clk_csr` to `clk` links +330.9, +234.5, +167.2 ps; no SI pin fails setup; func setup at SS -56.4 ps, 18 endpoints (the pending store's `elder_memory` and `port_page`, engine 0's `stubs_5`) | grt-9 |
| detailed route | not finished: 15 passes run when the session stopped it (pass 0 124,933 violations, pass 13 961; route-9 248 at pass 12), 1,175 of 1,197 violations after pass 12 in one spot of the seed write queue (x 20 to 100 um, y 140 to 160 um); a resume from a pass snapshot met a pin with no access point (DRT-1231) in a smoke test and is not shown to work | route-14 |
| final, sign-off | not run | |

Placement and global-route parasitics are not sign-off's, and the flow SDC
is not sign-off's SDC. A layout of `main` takes more than one working
session at this machine's speed: from a placement, the tree stage took
1 h 2 min and the route stage's global route and repairs 45 min, and the
detailed routes of p8o and p9 ran 4 to 5 h (route-9, route-11); the final
stage and `make signoff` follow them.

## Release

| release | commit | database | verdict | run |
| --- | --- | --- | --- | --- |
| 1.0 | tag `v1.0`, the commit that adds this section | route-9 (p8o), without the post-route ECO | not signed off: SIGNOFF FAIL on the stale IR row, OPEN with it removed | release-1, from commit 9296488 |

Release 1.0 hands the best routed database to chip integration with the
views of `make handoff` and the two reports, `doc/eol_timing.rst` and
`doc/clock_routing.rst`. `doc/integration.rst` gives the pins, clocks,
resets, budgets, supply and views, and every open item. The release run
made every figure of this README in a fresh clone of commit 9296488. The
release commit differs from it in records and documents, in the removed IR
row of `signoff/pending`, and in the post-route ECO's scripts, which are
switched off, so `make eco` copies the routed database as it did in the run.
A fresh clone of the release commit has not been run through `make signoff`.

## RTL freeze

The RTL was frozen at commit cb46d79, and every layout run from place-5 to
route-7 and signoff-2 is of that RTL. It has changed since, each change for a
report or a failing test, together, so that one synthesis follows:

| commit | change | reason |
| --- | --- | --- |
| 68a3835 | 80 scan chains, `scan_in[79:0]` and `scan_out[79:0]` on the south edge | 35,851 flops in 40 chains gave 896 a chain against the limit of 500 (place-4) |
| 68a3835 | the seed write queue decodes its slot into a registered one-hot select, so every clock gate enable comes from a flop | signoff-2's worst setup paths (-91.8 ps, most of 534 endpoints) ran from `u_event_control/seed_in_word[62]` to those enables |
| 68a3835 | the pending store drains the older event's pages first, and an event starts once its layers 0 and 1 are written | the two-event case took 466 cycles and lost events with the bench's back-to-back full-rate workload |
| 5ef95ce | the pending store's memory output registers load on an enable instead of behind a clock gate | after the tree in p8a, those gates' enables missed by 50 ps |
| 237408a | the pending store keeps its decoded state in registers and chooses pages in parallel form, with no change of cycle | p8c placed at +0.0 ps with the page choice and drain moves as its worst paths, and they stood at -47.5 ps after the tree |
| 12141a3 | the seed write queue raises `write_first` while its count is one short of its depth, and dispatch then waits, so the queue never fills; the depth is 40 per engine with no cap | two 128-seed bursts meeting a previous event's dispatch lost up to 23 seeds of an event with two engines and 16 with three (`make engines3-sweep` on the RTL before) |

Release 1.0 (route-9) is of commit 237408a's RTL. Commit 12141a3 is the
RTL of the next layout, p9.

The outline for the lock follows from 53 % of the estimated placed area (the
derivation is in `flow/README.md`, section Floorplan): die 365.04 x 261.36 um,
core 362.88 x 259.20 um at (1.08, 1.08), a die area of 95,407 um2. The estimate was taken
from an earlier synthesis of the full RTL (214,492 cells); the current RTL
synthesizes to 193,864 cells (p8a), so the placed design fills less than
53 % of that core.

## Use

The test command, which CI runs, is `make ci`. It needs the installed tools of
the `chip` machine: `signoff` (the project's sign-off command), OpenROAD-flow-
scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys, OpenROAD, Verilator
and Icarus Verilog.

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the mutant check |
| `make synth`, `make floorplan`, `make place` | the flow up to placement, in `build/flow` |
| `make cts`, `make route`, `make eco`, `make eco-route`, `make final` | the flow on to the post-route ECO, the final database and GDS |
| `make signoff` | `final`, then `signoff run` with every group and the project's own checks |
| `make scan-flush` | the scan shift simulation through every chain (`NETLIST=` a netlist or database) |
| `make measure` | clock slew, skew and insertion delay, trunk layers, Vt mix, utilization and end-of-life setup (`MEASURE_DB=`, `MEASURE_SPEF=`) |
| `make check-place`, `make check-floorplan` | the project's own checks on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make engines3` | every bench case at `NUM_ENGINES` = 3, in Verilator outside sign-off |
| `make gate-bench` | the testbench's `seed_burst` case, or those of `GATE_BENCH_CASES`, on a gate-level netlist (`NETLIST=` a netlist or database); not in CI |
| `make rtl-first-stitch` | `signoff run --only rtl` on a copy of `STITCH_DB` with every SI pin on its first stitch (`scripts/rtl_stitch`); with signoff 1.6d it fails as the stitched databases do (rtl-p12) |
| `make engines3-sweep` | the write queue's three-event case with the second burst 0 to 40 cycles before its slot end, at two and three engines, into `scripts/engines3/sweep.txt` (`SWEEP_OLD_RTL=` an older RTL folder for its seeds-lost columns) |
| `make eol-report` | end-of-life setup at SS with OCV and aging, every mode, by clock and path group, into `build/reports/eol_timing.rpt` (`FINAL_DB=`, `FINAL_SPEF=`) |
| `make clock-report` | clock wire by layer, trunk and leaf nets apart, into `build/reports/clock_routing.rpt` (`FINAL_DB=`) |
| `make handoff` | GDS, netlist, LEF abstract, Liberty and SPEF at SS and FF, SDC and pin order in `build/handoff`, each read back (`FINAL_DB=`, `FINAL_NETLIST=`, `FINAL_GDS=`) |
| `make handoff-bad` | the two reports and the hand-off on bad inputs; passes only if each one fails |
| `make picture` | a small PNG of a database's cells by unit, SRAMs and pins (`PICTURE_DB=`, `PICTURE_FILE=`) |
| `make ci` | all of the above that CI runs |

`build/` holds every result and can be a link to a cache folder.

## Documents

- `doc/specification.rst`: the design, formats, algorithm, budgets and clocks
- `doc/interface.rst`: ports, register map, resets and request ordering
- `doc/design_review.rst`: the review of the plan and the tests that cover it
- `doc/integration.rst`: notes for the chip team
- `runs/`: the run table and a record of each run that decided something

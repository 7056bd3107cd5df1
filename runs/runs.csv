run,commit,stage,func_wns_ps,func_tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
synth-1,061f747,synthesis,,,,,,27150,201328,first count by unit; size over plan
place-1,a9b762d,detailed placement,-276.5,-2206,,0.194,,33871,233510,one engine read-select path; scan chains 929 long
place-2,2a863f3,detailed placement,-174.1,-955.2,,0.194,,34295,236392,read select still long; slew repair after setup repair undid it
place-3,cad1089,legalization before repair (failed),,,,,,,,read registers in regions: GPL-0307 divergence; then 12899 slew buffers and DPL-0036
cts-trial-1,2a863f3,clock tree trial on place-2 (no repair but slews),-384.3,-186761,-280.7,,,,,gate clones; reset-to-gate-enable paths; clock slew 196.9 ps; skew 117.8 ps
synth-2,7536bf5,synthesis,,,,,,38381,188949,drain fix and size changes; 35858 flops
place-4,7536bf5,detailed placement,29.5,0,,0.195,,32460,214853,met the placed target; flow of 3012010
cts-1,7536bf5,clock tree (stopped in hold repair),-30.1,-2977.6,-174.9,,,,,flow of 1eb299e; 268 setup endpoints after 100 iterations; 20156 hold endpoints
place-5,cb46d79,detailed placement (clean-clone make ci-flow),10.6,0,,,,,213842,repair's own figure after detailed placement; check-place and floorplan check pass
cts-2,3db3046+,clock tree on place-5 (stopped in setup last gasp),-34.3,,,,,,,flow of 5dda24a before commit; re-stitched chains; 775 setup endpoints at the start
cts-3,a1b2628,clock tree (stopped in hold repair),-34.7,-6760.4,-110.8,,,,,split clock nets; 8283 hold endpoints; phantom clk to clk_csr misses from two corners in one session
cts-4,74984a0,clock tree (stopped in hold repair),-34.7,-6760.4,-105.0,,,,,7510 hold endpoints on chain links; repairer at about 35 a minute
cts-5,e9c7f9a,clock tree,-44.2,,2.7,,,,248775,shift hold by script (9446 buffers); 386 hold buffers by repair; flow SDC at both corners
route-5,dba9fb9,global route (stopped),,,,no convergence,,,,clock root nets with non-default rules: usage 200 against about 15 tracks in over 5000 gcells
route-6,f40bf80,global route (stopped in repair_design),,,,0,,,248058,non-default rules taken off; 26.8 % usage; 2.43 m of wire; no timing repair or detailed route yet
route-7,690d701,detailed route,-61.1,-461.4,-3.4,0,0,,249361,"flow SDC on global-route parasitics after bounded repair (23 min); detailed routing 0 violations after 31 passes (2 h 24 min, 10 threads, jemalloc); first attempt killed at 49 GB"
signoff-1,aa5f436,sign-off,-91.8,-9398,-39.8,0,0,36672,249361,SIGNOFF FAIL; 6_final of route-7; slew 10522 pins over 70 ps; IR 4.27 %; clock slew 102.8 ps (TT); rtl 11326 registers not shown equal; stale pending rows
signoff-2,030f938,sign-off,-91.8,-9398,-39.8,0,0,36672,249361,"SIGNOFF OPEN; make signoff from a clean checkout on route-7, every check run (lock alone from a clean clone in the project folder, pass); same figures as signoff-1; make signoff failed clock-slew, clock-skew, trunk-layers and eol-timing"
place-6,030f938,detailed placement,4.1,,,,,,,"clean-clone make ci-flow of 030f938 with the synthesis hook for unpacked arrays (flow/synth_arrays.tcl): 187,505 cells at synthesis against 188,401, same 35,859 flops; 2,512 of the 2,697 unpaired register names now on both sides; placement repair ends at +4.1 ps; floorplan, layout and early sign-off checks pass; 51 min"
eco-1,17a0e18,post-route ECO (repair),-13.2,-6604,5.0,,,,,"flow SDC on extracted route-7 wires, both corners; tie split (74), 7,828 slew buffers, setup repair to -13.2 ps (from -91.8), 368 hold buffers, 2 port hold buffers (eco-4); 16,206 nets to route again; eco-route-1 global route overflow 4,801, detailed routing not finished"
eco-route-2,17a0e18,post-route ECO (routing),,,,4866,,,,"eco_route.tcl of 2b8a9f2 on eco-1's eco_placed.odb: full global route 38.6 min, 16,206 nets, overflow 4,866 with 4,087 of it in the write queue region (x < 50 um, y 100-200 um); detailed routing stopped in its first pass at 30 GB with the machine shared"
place-7,68a3835,detailed placement,7.8,0,,,,38824,193864,"p8a: new RTL (80 chains, write queue select, pending store drain and start), old flow; 36,080 flops in 80 chains; worst groups: engine read select +7.8 ps, pending store page choice +19.4 ps; 50 min at 4 threads"
cts-6,68a3835,clock tree (trial),-50.5,,,,,,,"p8a tree with the old tree flow: setup after bounded repair -50.5 ps, 483 endpoints, worst class the pending store's memory output gate enables (fixed in 5ef95ce); 26,795 slew buffers after the re-stitch; stopped in hold repair (-86.8 ps at seed_data_q)"
ir-1,4c05ed7,power grid (trial),,,,,,,,"analyze_power_grid on signoff-2's database and currents: old grid 4.27/3.89 %, denser M8/M9 with pad feed and M7 over the SRAMs 1.06/1.50 %; global route of route-7's tree with the new grid: no overflow"
place-8,5ef95ce,detailed placement,0.0,0,,,,,193864,"p8c: current flow (grid, tie split, margins); 80 chains of 451; check-place, check-floorplan and early pass; worst: pending store page choice +0.0 ps, drain move +2.1 ps; 43 min at 7 threads"
cts-7,5ef95ce,clock tree (unfinished),-45.3,-11474,,,,,,"p8c tree with the new tree hooks: 270 gate clones, 2,565 split buffers, 396 delay buffers on early leaves, 26,165 slew buffers after the re-stitch; setup from -111.4 ps (engine SRAM read data) to -45.3 ps after 276 iterations, 1,543 endpoints; stopped at landing"
place-9,237408a,detailed placement,2.7,0,,,,38939,194195,"p8d: pending store with registered decoded state; 120 failing endpoints before repair (p8c 362); page choice +13.9 ps, drain move +2.7 ps; 43 min at 7 threads"
grt-test,5ef95ce,global route (trial),-85.0,-1608,-6.2,,,,,"route stage hooks on the new tree over route-7's placement: first slew pass 9,905 buffers; legalization crashed in GlobalRouter::addDirtyNet with the incremental route started after the pass; with it started before, the incremental update ran over 30 min; pass moved to the tree stage (d3079d9)"
rtl-p8d,6950b1d,RTL comparison (placed netlist),,,,,,,,"signoff --only rtl on p8d's placed netlist: 1 of 36,956 registers differing (track_data[55], through FIFO 1's constant engine bit); with those 12 registers under [[retimed]] every item passed, 96 of 110,973 points on random runs"
cts-8,11d2b13,clock tree (trials p8e and p8f),-59.9,,4.1,6428,,,,"p8e: SRAM clocks by arrival (stub memory read slack -53 to about +10 ps), windows of 48: 331,365 um of scan links, 33,960 slew buffers, 15,505 link hold buffers, setup -7.3 ps before hold and -59.9 ps after; its global route stopped with 6,428 overflow on M6/M7 at no derate. p8f: walk re-stitch 147,229 um, 11,981 slew buffers, 20,734 HB3 link cells, setup -7.3 then -189.1 ps after the last legalization"
cts-9,b90b1d3,clock tree and global route (p8i),-110.3,-28904,-97.7,0,,,,"tree stage -26.2 ps after setup repair, -29.6 ps and +5.0 ps hold at its end; 21,566 HB3 link cells, 12,053 slew buffers; port registers within 30 ps (worst +28.4), 4 clock pins over 50 ps (68.2 ps at the seed buffer SRAM); global route at M6/M7 0.10 with no overflow, figures before the route stage repair; slew pass at global route took setup to -201.4 ps (1,711 buffers); stopped in its setup repair"
grt-2,88c2895,global route (p8g; M6/M7 derate 0.25 and 0.10),-84.2,-16648,-51.5,0,,,,"p8g tree (-45.4 ps after the tree): both derates routed with no overflow; before repair -187.9/-119.0 ps and 3,138 slew misses at 0.25 against -84.2/-51.5 ps and 2,145 at 0.10; 0.10 repair stood at -72.2 ps after 214 iterations when stopped"
cts-10,c1a2a9a,clock tree and global route (p8k trial),-130.4,-19779,-29.8,0,,,,"branch trial-clock-center: tree buffers moved to the median of their driver and loads after each split pass (3,242 then 578 then 55 moves); tree stage -57.7 ps setup, +5.0 ps hold, 3,677 hold buffers, 149 min; unrepaired global route at M6/M7 0.10 with no overflow: store hold -97.7 to -29.8 ps against p8i, setup -110.3 to -130.4 ps, TNS -28.9 to -19.8 ns; stopped in its route-stage setup repair (-88.9 ps at iteration 58); not adopted"
grt-3,7523d14,route stage and detailed route (p8j; stopped),-63.9,-4959,5.0,0,,,,"p8i's tree; slew repair with the nets of paths under 10 ps held: -110.3 to -154.9 ps (unheld -201.4), 2,173 to 240 slew misses; setup repair on 5 % of the endpoints to -63.9 ps; hold to +5.0 ps with 982 buffers; first session ended in a segmentation fault after the incremental route, resumed from the saved route (make route-resume); detailed route 226,289 / 114,873 / 111,398 violations after iterations 0-2 (route-7: 122,148 / 32,033 / 28,997), stopped in the 3rd at 93,376; 32 of 206 bins over 75 % density (store, write queue)"
eco-smoke,f4f4c03,post-route ECO clock step on route-7 (stopped),,,,,,,,"three sessions of flow/eco.tcl on a copy of route-7's 5_route.odb: OOM kill at 34 GB (walk through any load), segmentation fault after the tie cells (6,094 clock nets), first sizing round unfinished after 9 min when run before any change; step off (DTF_ECO_CLOCK_ROUNDS = 0)"
eco-smoke-2,4ae8c13,"post-route ECO on route-7 (whole session, not routed)",-17.6,-6607,5.0,,,,,"clock step by an odb walk and one design-wide slew check: 43,913 clock loads, 162 nets over 46 ps, 24 drivers sized up, 2 repeaters (seed buffer SRAM clock pin), 153 nets left under BUFx24 drivers; 7,759 slew buffers, setup on 5 % of 561 endpoints -91.8 to -17.6 ps on extracted parasitics with wire load models for changed nets (EST-0027), 362 hold buffers, 1 port hold buffer; 16,051 nets to route, not routed; 71 min"
cts-11,af66978,clock tree and global route (p8m; p8l and p8n stopped),-62.6,-3437,-12.8,0,,,,"tree builder given BUFx8 and BUFx12f (BUFx12f root) in place of BUFx24 throughout: tree buffers 2,733 to 2,010 um2, densest bin after the tree 0.972 to 0.955; tree stage -34.8 ps, +5.0 ps, 2,428 hold buffers, 55 min; unrepaired global route against p8j: setup -110.3 to -62.6 ps, TNS -28.9 to -3.44 ns, hold -97.7 to -12.8 ps, slew misses 2,173 to 476; p8l (placement density 0.55) -288.6 ps before the tree stage's setup repair, stopped; p8n (split-pass sizing) stopped"
grt-4,8593a01,route stage and detailed route (p8m; detailed route unfinished),-26.9,-193,5.0,0,,,267718,"p8m's tree (BUFx8 and BUFx12f); unrepaired -62.6 ps setup, TNS -3.44 ns, -12.8 ps hold, 476 slew misses; slew pass -142.2 ps (664 buffers), setup repair to -26.9 ps (29 endpoints), 278 hold buffers to +5.0 ps, 107 slew misses; 72 min at 4 threads, segmentation fault in the detailed router's destructor at exit after the database was written; detailed route at 12 threads: 113,727 and 30,445 violations after iterations 0 and 1 (route-7 122,148 and 32,033; p8j 226,289 and 114,873), 26,367 at 80 % of the 2nd, ended unfinished by the landing"
route-8,ed3b8a0,"detailed route of p8m (stopped, not converging)",,,,,324,,,"from grt-4's 5_1_grt.odb, make route-detail NUM_CORES=12, pin access 8 min; 113,727, 30,445, 26,738 violations after passes 0 to 2 (37, 42, 24 min), 1,126 after pass 8, then about 10 min a pass at one thread's CPU load and 325, 324, 324 after passes 15 to 17; 320 of the 325 in one 12 x 15 um spot of the stub store's drain ports, where the tree stage took cell area from 51 to 91 % and pins to 20 per um2; stopped at 10:43 in pass 18"
cts-12,6306a0e,clock tree with padded store port cells (p8o),-26.8,-171,5.0,,,,,"p8j's placement; one site a side for 10,064 combinational cells of the store's drain ports in every legalization from the tree on; tree stage 58 min at 8 threads: -203.6 ps and 592 endpoints before setup repair, -26.8 ps and 14 endpoints after (p8m -28.1, 16), 2,430 hold buffers (2,428); the route-8 spot from 90.7 to 85.5 % cell area and 19.6 to 18.3 pins per um2, its clock cells unmoved; detailed route not run"
cts-12-p8q,9ad9376,clock tree with padded port cells and gates cloned at 16 loads (p8q; not adopted),-66.9,-1355,5.0,,,,,"record cts-12; p8j's placement, DTF_GATE_LOADS 16: 442 gates split into 1,482 clones; tree stage 44 min at 6 threads: -275.8 ps and 1,068 endpoints before setup repair (worst at an engine gate clone's enable), -66.9 ps and 107 after, 2,226 hold buffers, 15,851 chain-link hold cells (p8o 19,401); clkbuf_ buffers 7,011 against 4,300, 3,699 tree cells under the slot gates; route-8 spot at 68.6 % cell area, 18.5 pins per um2"
grt-5,95e1f56,route stage of p8o (detailed route not run),-32.5,-312,5.0,,,,,"p8o's tree (padded store port cells); make of 5_1_grt.odb at 8 threads, 66 min; before repair -74.2 ps setup, TNS -8.36 ns, -22.9 ps hold, 597 slew misses (p8m -62.6, -3.44, -12.8, 476); slew pass -167.0 ps; setup repair to -32.5 ps, TNS -0.31 ns, 37 endpoints, 147 slew misses; 316 hold buffers to +5.0 ps; segmentation fault in the detailed router's destructor at exit after the database was written"
route-9,6f6f40f,detailed route of p8o,-136.2,-56306,-20.0,,0,,,"from grt-5's 5_1_grt.odb, make route-detail NUM_CORES=12, 4 h 4 min; 116,357, 32,739, 28,727 violations after passes 0 to 2, 834 after pass 8, 122 after pass 15 (route-8 325), 0 after pass 43; the route-8 spot held 850, 234, 92, 35 of the counts at passes 5 to 20 and cleared; 1,911,315 um of wire, 3,002,413 vias, no antenna violation; on the ECO stage's extraction: flow SDC -128.2 ps setup, TNS -55.1 ns, -20.0 ps hold, 2,447 slew misses; measure-eol-timing (SS, aging) func -136.2 ps, 1,104 endpoints, 1,071 of them in the stub store's read path, 23 from scan_in ports through six chain-link hold cells; trunk 77.5 % of 87,154 um on M6 and M7"
eco-p8o-1,6f6f40f,post-route ECO on route-9 (failed in legalization),-80.4,-24114,-12.8,,,,,"make eco NUM_CORES=12 on route-9's 5_route.odb: before the ECO -128.2 ps setup, TNS -55.1 ns, -20.0 ps hold, 2,447 slew misses (flow SDC, extraction); clock step 193 nets over 46 ps (worst 139.7 ps, store slot subtrees), 349 drivers sized up, 143 nets left under drivers with no larger size; slew repair 1,261 buffers, setup -153.8 to -80.4 ps on 5 % of 1,122 endpoints (1,692 Vt swaps), 830 left; 1,260 hold buffers to -12.8 ps (RSZ-0064); six BUFx24 slot subtree drivers without a site (DPL-0036), no database"
eco-p8o-2,314a035,post-route ECO on route-9 (failed in placement check),-80.4,-24114,-12.8,,,,,"legalization rounds added (locked cells within 5 um of a cell without a site set free, DTF_ECO_UNLOCK_RADIUS, DTF_ECO_LEGALIZE_ROUNDS): 994 cells set free, every cell placed, max displacement 19.3 um; check_placement failed on the store port cells' padding (DPL-0011, 34 cells)"
eco-p8o-3,314a035,post-route ECO on route-9,-80.4,-24114,-12.8,,,,,"padding taken off before the placement check and before the routing step's fillers: eco_placed.odb written in 30 min, 2,646 old instances moved or resized, 10,822 nets to route again; figures are the repair's own on the extraction with changed nets unwired (EST-0027); make eco-route started 19:33, stopped unfinished at the end of the session"
eco-route-3,14a5ecc,routing of the post-route ECO on route-9 (stopped),,,,4190,,,,"global route of the 10,822 unwired nets in 31 min, 345,888 um, 4,190 edges over capacity (M6 2,771, M7 1,157); detailed route's first pass at 3,750,101 violations 40 % in, 47 GB and 16 GB of swap, stopped; the ECO is switched off (DTF_ECO_STAGE = 0, commit e943176) and route-9 goes on to the final stage unchanged"
place-10,9971e30,detailed placement (branch next-pass),-2.4,-2,,,,,245059,"pending store pages align their own head words, func SDC cuts setup from scan_in; 777 failing endpoints before repair (place-9 120), 77 min at 4 threads; store read path at the memory registers: port_page 1073.2 to 994.9 ps, read_slot now worst start at 1075.0 ps (before no path), slot registers 1021.8 to 1054.2 ps"
release-1,9296488,make signoff and make handoff from a fresh clone (release 1.0),-136.2,-56306,-60.3,0,0,38437.5,267947,"route-9 without the post-route ECO; SIGNOFF FAIL only on the stale dtf:ir row (IR 1.06 % and 1.50 %, met), open: rtl, slack, clocks, electrical, goals; project checks: scan flush (80 chains) and four-state pass, clock slew 147.0 ps, 29 port registers beyond 30 ps, trunk 77.5 %, Vt mix 21.3 % SLVT; make handoff wrote and read back every view, failed its 5 ps model tolerance at the track outputs; 2 h 55 min"
place-11,a8cfaf1,detailed placement (branch next-pass),0.8,0,,,,,243746,"registered one-hot rotate select (bank_select) in each store page; 1,609 failing endpoints before repair; store read path at the memory registers: row_select worst start at 1072.0 ps (place-9 1073.2), port_page 1012.4, slots 1034.8, read_slot off the path; 47 min at 4 threads"
eco-route-4,d3d3d60,routing of the post-route ECO on route-9 (stopped),,,,4190,,,,"placed database repaired and read back; global route 30 min, same 4,190 over; first detailed pass 0 violations at 10 % (35 GB), one DRT-1231 access fault, then past 47 GB on its own and stopped by the memory guard at 01:54"
place-12,292dc3d,synthesis to detailed placement (p9),-26.2,-50,,,,,,"p9: write-first seed queue and scan-link hold pair; make route NUM_CORES=10 from empty build: synthesis 194,577 cells (9 min), 12,780 slew misses and 45,513 buffers at resize (232,559 instances), 290 failing endpoints before setup repair (-606.5 ps at u_engine[0].u_kalman/stubs_5), -26.2 ps and 4 endpoints after it; placement 59 min; first tree start stopped on FLW-0964 in a trial of the scan-link procedures, fixed in c313cc2"
cts-13,c313cc2,clock tree (p9),-51.6,-691,5.0,,,,269953,"place-12's placement; scan-link pairs on 34,887 clk and 1,362 clk_csr SI pins, hold exception on 4,086 clk_csr data pins; 20,271 chain-link delay buffers; 2 h 2 min at 10 threads: -187.8 ps and 1,109 endpoints before setup repair (cts-12 -203.6, 592), -51.6 ps and 56 after (cts-12 -26.8, 14), 2,675 hold buffers to +5.0 ps; sign-off SDC one corner a session, placement parasitics (scripts/measure/scan_link_hold.tcl): hold +11.3 ps func SS, +6.8 func FF, +21.3 shift SS, +7.6 shift FF, clk_csr to clk links +345.7 and +165.2 ps (release-1 -60.3 at sign-off)"
grt-6,c313cc2,route stage of p9 (global route and repairs; detailed route not run),-58.9,-1304,5.0,0,,,270812,"cts-13's tree; make route NUM_CORES=10, 1 h 8 min to 5_1_grt.odb, then signal 11 in the detailed router's destructor at exit, so make stopped; 0 overflow, 2,367,874 um; before repair -108.8 ps setup, TNS -13.72 ns, -19.0 ps hold, 514 slew misses (grt-5 -74.2, -8.36, -22.9, 597); after -58.9 ps and 98 endpoints, +5.0 ps hold, 171 slew misses; port hold step 0 paths; sign-off SDC one corner a session, placement parasitics: hold +6.8 ps func FF to +21.3 ps shift SS, clk_csr to clk links +165.2 and +345.7 ps"
route-10,c313cc2,detailed route of p9 (stopped in its first pass),,,,,,,,"from grt-6's 5_1_grt.odb, make route-detail NUM_CORES=12 with jemalloc at 19:25; first pass 16,345 violations at 20 %, 42,430 at 50 %, 72,108 at 80 and 90 % (route-9's pass ended at 116,357); 47 GB and 6.3 GB of swap at 90 %; stopped at 20:10 for the session's stop"
rtl-p9,526e4c1,RTL comparison along p9's stages,,,,,,,,"signoff --only rtl with each stage database standing in for the final one: synthesis and placement show every register equal (111 and 109 of 110,976 points on random runs); the tree and global-route databases leave 1,079 of 36,953 registers and 4 SRAM addr_in[7] differing, with the store's merged g_memory[k].addr[7] and the engines' low adder bits without a partner; registers equal by name and cell from placement to tree, so the tree stage's logic edits lose the pairing; the edit was not traced"
mutants-1,526e4c1,mutation draws beyond the default,,,,,,,,"signoff --only mutants --seed 2, 3, 4 on 526e4c1's bench: 28/30 and 16/20, 22/30 (FAIL) and 17/20, 24/30 (FAIL) and 20/20; survivors mostly in pending store pages 14 to 19; after new cases in pending_store, slices, params, counters and overlap and a register port ready rule (no RTL change): 29/30 and 19/20, 29/30 and 19/20, 27/30 and 20/20, default 30/30 and 20/20; bench 15 of 15 in 20.1 s; seven survivors left"
route-11,526e4c1,detailed route of p9 (stopped in pass 23),,,,,,,,"from grt-6's 5_1_grt.odb, make route-detail NUM_CORES=12 with jemalloc at 21:27; pass 0 116,091 violations (46.9 GB and 4.8 GB of swap), pass 1 30,418, pass 3 3,178, pass 11 267, pass 22 130; from pass 11 one region on one thread, 8 to 18 min a pass; stopped at 02:41 in pass 23 (5 h 15 min); probe of 5_1_grt.odb with the func SDC at SS: -48.7 ps over 33 endpoints, 7 of them SI links (worst from a clk_csr register through 8 hold cells); scan-link hold at TT +12.6 ps func, +14.1 ps shift, clk_csr links +238.5 ps (placement parasitics)"
gatebench-1,5697b96,gate-level bench of seed_burst on the synthesis to global-route netlists,,,,,,,,"make gate-bench at 3 threads; 1_2_yosys.v, 3_1_place_gp_skip_io.odb, 3_place.odb, cts_steps 4_clock, 4_restitch, 4_scan_hold, 4_repair_design, 4_setup, 4_cts.odb and 5_1_grt_repaired.odb all PASS (events 7 to 9 128 seeds each, SEED_DROP 0), build 335 to 618 s, run 1.1 to 11.6 s, peak 3.0 to 3.8 GB; the RTL before 12141a3 synthesized by make synth FAILS (event 9 105 of 128, SEED_DROP 23), as does a stitched netlist with write_first tied low (events 8 and 9 125 and 80 of 128 candidates)"
route-12,30645e8,detailed route of p9 with pass snapshots (stopped in pass 16),,,,,,,,"from grt-6's 5_1_grt.odb, make route-detail NUM_CORES=12 with the router writing its database after each pass: pass 0 90,757 violations in 35.7 min (47.7 GB peak), pass 1 37.3 min, pass 13 260; stopped by the session's end in pass 16; the machine was replaced before the next session, so the snapshots and the global route were lost; route-11's last violations lay in one 40 um window over the seed write queue at 92 % cell area"
place-13,5697b96,"synthesis to detailed placement (p10, empty build)",0.05,0,,,,,232603,"make route NUM_CORES=12 from an empty build: 194,697 instances at synthesis (10 min), global placement 20 min, detailed placement and repairs 16 min; setup -703.0 ps and 611 endpoints before repair, +0.05 ps and none after (place-12 -26.2 ps, 4); RTL comparison passes every register (rtl-p10)"
cts-14,5697b96,"clock tree (p10, write queue padded)",-82.2,-10674,5.0,,,,277896,"1 h 20 min at 12 threads; 9,984 drain port and 11,543 write queue cells padded one site a side; 3,252 clock split buffers, 25,258 SI pins re-stitched, 20,406 chain-link delay cells; setup -295.7 ps and 1,420 endpoints before repair, -82.2 ps and 128 after (cts-13 -51.6, 56), 2,396 hold buffers; queue window 67 % at placement, 88 % after (p9 91.6 %), store windows 93 %; scan-link hold on placement parasitics (sign-off SDC): func +18.0/+12.5/+7.3 ps at SS/TT/FF, shift +22.2/+13.6/+7.9 ps, clk_csr to clk links +351.7/+243.7/+169.5 ps"
rtl-p10,c1d6947,RTL comparison along p10's tree stage,,,,,,,,"signoff --only rtl on step databases: 3_place and 4_clock pass every register and SRAM input; 4_restitch (chains re-stitched by clock arrival, SI pins alone moved, every other input pin on its driver) 275 of 36,956 registers and 1 SRAM input differ, 39 RTL registers without a partner; 4_restitch with every SI pin back on its first stitch passes (make rtl-first-stitch, 1,516 s); both rtl pending rows become tool: rows"
grt-7,8181dbe,"route stage of p10 (global route and repairs; first session crashed, redone by make route-resume)",-99.9,-14744,5.0,0,,,,"global route 0 overflow, 2,435,398 um; before repair -148.7 ps setup, -35.1 ps hold (grt-6 -108.8, -19.0); first session: -94.4 ps and 596 endpoints after repair, then signal 11 in drt::DesignCallBack::inDbPreMoveInst during legalization (the stock antenna step's router design), so SKIP_ANTENNA_REPAIR = 1; make route-resume from 5_1_grt_unrepaired.odb: -99.9 ps, 702 endpoints, 751 hold buffers, 205 slew misses; func SDC at SS on the tree database: 20 SI pins fail setup, worst -286.5 ps from scan_in[48] through 7 hold cells"
route-13,8181dbe,detailed route of p10 (stopped in pass 6),,,,,,,,"from grt-7's 5_1_grt.odb at 12 threads with pass snapshots: 179,592, 65,038, 59,431, 24,737, 19,786, 17,688 violations after passes 0 to 5 (47.7, 48.2, 30.9, 28.1, 20.6, 18.6 min; peak 47.8 GB with swap); stopped 40 % into pass 6 by the landing; slower to converge than route-11; snapshots 0 to 5 kept, none read back"
place-14,3dd04aa,"synthesis to detailed placement (p11, empty build)",0.04,0,,,,,232012,"make synth NUM_CORES=14 then make route NUM_CORES=12 from an empty build on a replaced machine: 194,374 cells at synthesis (16 min), global placement 30 min, detailed placement and repairs 25 min (about 1.5 times p10's times); setup -555.7 ps and 1,431 endpoints before repair, +0.04 ps and none after"
cts-15,3dd04aa,"clock tree (p11, SI timed at one cycle, link cells bounded by setup)",-85.3,-9829,-36.9,,,,275963,"2 h 50 min at 12 threads, 2 h 11 min of it in setup repair; 19,660 chain-link delay cells (6 links bounded by setup, 1 left to the hold repair); setup -281.5 ps and 1,435 endpoints before repair, -85.3 ps and 111 after; flow hold -36.9 ps at one clk_csr SI pin after 2,904 hold buffers; sign-off SDC one corner a session on 4_cts.odb, placement parasitics: hold func +17.5/+12.9/+6.9 ps, shift +22.5/+14.3/+7.5 ps, clk_csr to clk links +364.8/+252.7/+178.1 ps at SS/TT/FF; worst SI setup at SS -10.3 ps (p10 -286.5 ps); make gate-bench on 4_cts.odb passes"
grt-8,3dd04aa,"route stage of p11 (global route; repairs not finished)",-65.1,-8511,-27.3,0,,,,"make route NUM_CORES=12 from cts-15's 4_cts.odb at 19:43: global route 0 overflow, 2,365,867 um, 267,556 nets (9 min 11 s); figures before repair on the flow SDC (p10's grt-7 -148.7 ps setup, -35.1 ps hold); 1,124 slew misses; slew repair to -166.1 ps, setup repair at -51.7 ps (TNS -10.49 ns) in its 55th iteration at 21:03, hold repair not reached; the repairs were still running when the session stopped, so no 5_1_grt.odb and no detailed route"
mutants-2,bc7a1d2,register map decode fault,,,,,,,,"write_address[1:1] for [1:0] in the map write decode passed every test at 04eba96; axi case now writes and reads offsets 1 to 3 past MAP0, MAP9, MAP31, SCRATCH, RADIUS3 and reads each word back: fails on the write fault (bresp 0 at 0x101) and on the read-decode fault (rresp 0 at 0x101), passes on the RTL; make ci in a clone passed in 67 min 34 s; bench 15 of 15, lines 99.85 %, branches 99.01 %, mutants 30/30 and 20/20"
place-15,bc7a1d2,"synthesis to detailed placement (p12, make ci's placement)",0.8,0,,,,,,"ci-place of make ci in a clone of bc7a1d2 (flow and RTL equal to c7e56e2), 8 threads: 194,633 cells at synthesis (8 min 35 s), global placement 19 min, detailed placement and repairs 17 min; setup repair from -589.6 ps over 406 endpoints to +0.8 ps; copied into the session's build, stamps matched; make gate-bench seed_burst and axi on 3_place.odb: 2 of 2 passed"
cts-16,c7e56e2,"clock tree (p12, 90 ps a hold cell in the setup bound)",-68.4,,4.8,,,,,"make cts NUM_CORES=12 from place-15: 1 h 2 min; 25,227 SI pins re-stitched; 19,256 chain-link delay cells, 49 links bounded by setup, none without a cell; slew repair 12,653 buffers; setup -196.1 ps and 1,074 endpoints before repair, -65.4 ps and 47 after, -68.4 ps at the stage's end; flow hold +4.8 ps after 2,507 hold buffers (p11 -36.9 ps)"
grt-9,c7e56e2,"route stage of p12 (global route and repairs)",-70.5,-1238,5.0,0,,,,"make route NUM_CORES=12 from cts-16 at 15:49: pin access 6 min 44 s, global route 3 min 31 s, 0 overflow, 2,389,808 um, 268,400 nets; flow SDC before repair -92.85 ps setup, -9.47 ps hold, 1,230 slew misses; slew repair (4,086 nets held) 870 buffers, setup unchanged, TNS -4.34 to -7.86 ns; setup repair to -70.54 ps at u_engine[0].u_kalman/stubs_5[4], 75 endpoints; hold repair 401 buffers to +5.02 ps; 0 port hold buffers; repairs 33 min 34 s; 5_1_grt.odb written, then a segmentation fault in the detailed router's destructor at exit; sign-off SDC one mode and corner a session, placement parasitics: hold +14.8/+12.7/+6.2 ps func and +19.4/+13.8/+6.2 ps shift at SS/TT/FF, clk_csr to clk links +330.9/+234.5/+167.2 ps, 0 SI pins failing setup, func setup at SS -56.4 ps on 18 endpoints; make gate-bench seed_burst and axi on 5_1_grt.odb: 2 of 2 passed"
rtl-p12,c7e56e2,RTL comparison with signoff 1.6d along p12,,,,,,,,"signoff run --only rtl on copies: 1_synth.odb and 2_floorplan.odb pass; 3_1_place_gp_skip_io.odb 274 of 36,956 registers and 1 SRAM input; 3_place.odb and 4_clock.odb 275 and 1; 4_restitch.odb 821 and 3; its first-stitch copy (make rtl-first-stitch) 275 and 1; 39 to 41 RTL registers without a partner"
route-14,c7e56e2,detailed route of p12 (stopped in pass 14),,,,,,,,"make route-detail NUM_CORES=12 from grt-9's 5_1_grt.odb at 16:35 with jemalloc and pass snapshots: 124,933, 38,577, 37,814, 9,407 violations after passes 0 to 3 (33.7, 39.2, 28.1, 18.1 min; peak 47.8 GB), 1,197 after pass 12, 961 after pass 13; after pass 12 1,175 of 1,197 in x 20 to 100 um, y 140 to 160 um (seed write queue); stopped by the landing in pass 14; route_detail_resume.tcl smoke test from the pass-5 snapshot at 2 threads: DRT-1231 (write queue SE pin without access point), 31.8 GB at 10 % of its first pass, stopped"

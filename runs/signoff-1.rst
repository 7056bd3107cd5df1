First whole sign-off run: signoff-1
===================================

Run: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in the working checkout
(build folder with route-7's results and valid stage stamps, so synthesis to
routing were kept and only the final stage ran), commit aa5f436 for the
flow, RTL cb46d79. It ran the final stage (fill, extraction, drop analysis,
GDS: 11 minutes), then ``signoff run signoff/dtf.toml --record`` with every
group, then the project's own checks. It is not a run from a clean
checkout.

Final stage
-----------

``6_final.odb``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds`` of
route-7. 249,361 instances besides 184,346 decaps, 140,671 fillers, 7,693
taps and the 9 SRAMs.

signoff run
-----------

Each group's line as printed . A FAIL whose only failed item is ``pending/*``
means the check passed and its row in ``signoff/pending`` ("not routed
yet") had to go; those rows were taken out after the run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   FAIL  antenna      0 of 1 items passed, 42 s       (pending row only)
   OPEN  size         1 of 2 items passed, 43 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   OPEN  structure    4 of 6 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 164 s
   FAIL  placement    4 of 5 items passed, 193 s      (pending row only)
   FAIL  equiv        6 of 7 items passed, 201 s      (pending row only)
   PASS  mutants      2 of 2 items passed, 319 s
   FAIL  gatesim      24 of 25 items passed, 501 s    (pending row only)
   OPEN  rtl          4 of 6 items passed, 771 s
   FAIL  lvs          7 of 8 items passed, 1385 s     (pending row only)
   FAIL  drc          3 of 4 items passed, 1681 s     (pending row only)
   FAIL  power        3 of 4 items passed, 2008 s     (pending row only)
   FAIL  crossings    2 of 3 items passed, 2260 s     (pending row only)
   FAIL  grid         7 of 8 items passed, 2750 s     (pending row only)
   OPEN  electrical   13 of 19 items passed, 3629 s
   FAIL  parasitics   3 of 4 items passed, 3632 s     (pending row only)
   FAIL  macros       11 of 12 items passed, 3635 s   (pending row only)
   OPEN  slack        29 of 36 items passed, 3640 s
   FAIL  corners      11 of 12 items passed, 3640 s   (pending row only)
   OPEN  ir           0 of 2 items passed, 5066 s
   FAIL  exceptions   3 of 4 items passed, 6306 s     (pending row only)
   FAIL  constrained  19 of 20 items passed, 6306 s   (pending row only)
   OPEN  clocks       11 of 13 items passed, 6307 s
   FAIL  sdc          22 of 23 items passed, 6307 s   (pending row only)
   FAIL  routing      5 of 6 items passed, 7409 s     (pending row only)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s        (pending row only)
   figures: bench_event_cycles=347 synth_cells=1.8839e+05 die_area_um2=95407
   core_area_um2=94058 cell_area_um2=36672 wire_length_um=1.9947e+06
   power_mw=111.73 period_ns=1.1341 setup_slack_ns=-0.091807
   hold_slack_ns=-0.039839 timed_endpoints=1.4739e+05 exceptions=2
   excepted_endpoints=0
   SIGNOFF FAIL dtf (not signed off): 6 passed; failed: gatesim, equiv,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
   corners, parasitics, sdc, constrained, exceptions, record; open: size,
   rtl, structure, ir, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults

The run took 2 hours 4 minutes (7,409 s to its last group) at ``-j 12`` and wrote ``runs/signoff.csv``.

Misses
------

- size: 169,640 cells in the final netlist, buffers and ties aside, against
  the check's 150,000 (1.5 times the planned 100,000).
- structure: ``csr_bresp[0]`` and ``csr_rresp[0]`` are constant and
  ``seed_data[6:0]`` unread, all as the interface and specification say
  (responses are OKAY or SLVERR; the seed word's bits 6:0 are ignored). They
  are now listed under ``[[allow]]`` in ``signoff/dtf.toml`` with those
  reasons. ``signoff run signoff/dtf.toml --only structure`` after the edit:
  7 of 8 items passed, the eighth being the stale pending row (removed
  since); "constant outputs that are listed: 2", "unread inputs that are
  listed: 7".
- rtl: 11,326 of 35,163 registers not shown equal to the RTL: 10,850
  unmatched, 476 differing in the random runs (Kalman filter carry and
  partial-sum registers of both engines, csr read data bits 20 to 31), 15
  undecided, 80 SRAM inputs unmatched; 2,697 registers of the final netlist
  have no partner in the RTL (for example ``u_csr_regs.rw_word[0][32]``,
  where the RTL's packed array is named otherwise after synthesis). equiv
  (final netlist against the synthesized one) passes, and gatesim (the bench
  on the final netlist) passes, so the difference lies between the RTL and
  what synthesis made of it as this check reads them. The cause has not been
  found; flops that keep their RTL names (``splitnets``, ``rename -wire``
  before mapping) are the next step.
- electrical: slew over the 70 ps limit at 10,522 pins at SS (818 at TT,
  577 at FF), worst 598 ps at ``u_stub_binner/u_store/_22349_/B2``.
- slack: setup at SS -91.8 ps, 534 of 73,544 endpoints, -9.40 ns in all;
  the worst path runs from ``u_event_control/seed_in_word[62]`` through the
  seed buffer's write queue to a clock gate clone's enable
  (``g_entry[5].u_gate/u_icg_clone2/ENA``), whose gate sits on an earlier
  leaf than the launching register. Hold: -38.2 ps at SS, -13.1 ps at TT,
  -8.8 ps at FF, one to four endpoints, all from ``scan_in[29]`` to the
  scan input of ``u_csr_regs/write_data[19]`` and its neighbours, in both
  modes.
- clocks: clock slew at TT 102.8 ps at
  ``u_seed_buffer/u_write_queue/g_entry[50].word[2]``, 162 of 35,852
  register clock pins over 50 ps, in both modes.
- ir: static drop 4.27 % on VDD and 3.89 % on VSS against 2 %, worst at the
  seed buffer's SRAM in the north-west corner (9.4, 239.1 um).

The project's own checks
------------------------

``make signoff`` goes on with the scan flush, the four-state run and the six
measurements after ``signoff run``. The same checks had been started by hand
on the same final database while ``signoff run`` was going (``make
scan-flush NETLIST=.../6_final.v`` and ``make measure-CHECK
MEASURE_OUT=build/measure_pre``), and their results are these:

.. code-block:: text

   scan_flush: PASS (40 chains, 35852 flops)
   FAIL clock_slew: 1232 pin transitions over 50 ps, worst 119.0 ps at clksplit_846/A (shift/slow)
   FAIL clock_skew: 23 port register arrivals beyond 30 ps of the mean, worst -37.7 ps at stub_data_q[21]$_DFF_P_/CLK (clk, slow)
   FAIL trunk_layers: M6+M7 carry 75.3% of 63,519 um of trunk in 2327 nets (at least 95%), detailed routes
   PASS vt_mix: SLVT 22.6% of 249,361 instances (limit 28%), LVT 42.8%, RVT 34.6%
   INFO utilization: 47.0% (36,896 um2 of cells in 78,543 um2, the core less SRAMs, blockages and halos); 51.9% with the SRAMs over the core
   FAIL eol_timing: WNS -91.8 ps in func is under 0 ps; func WNS -91.8 ps, TNS -9398.0 ps, 534 failing; shift WNS 4525.4 ps, TNS 0.0 ps, 0 failing

Clock trunk wire by layer (detailed routes): M2 2.0 %, M3 2.9 %, M4 9.5 %,
M5 10.3 %, M6 41.7 %, M7 33.5 %. Port registers furthest from the mean at
SS are the stub and seed input registers (``stub_data_q``, ``seed_data_q``),
all early, and 79 scan chain ends are up to -45.0 ps (not held to the
limit).

``make signoff``'s own scan flush passed too (``scan_flush: PASS (40
chains, 35852 flops)``), and so did its four-state simulation of the final
netlist in Icarus (``FOURSTATE PASS``, 10 minutes with compilation). Its
six measurements were still running when the session had to stop, and were
stopped in the first of them: the measurement figures above come from the
runs by hand on the same database, not from ``make signoff``, so the target
did not finish.

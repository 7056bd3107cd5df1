Placement and tree trial of the new RTL (p8a)
=============================================

p8a is a clean clone of commit 68a3835 (80 scan chains, the write queue's
registered slot select, the pending store's older-first drain and early
start), run with `make place NUM_CORES=4` and then `make cts NUM_CORES=6`,
before the new power grid, tie split, slew margins and clock tree changes
landed. It was run to read the new RTL's long paths at placement and after
the tree.

Synthesis counts 193,864 cells and 36,087 flops (188,401 and 35,859 on
route-7's RTL). Scan stitching put 36,080 flops into 80 chains of at most
451. Placement repair ended at +7.8 ps with no failing endpoint (ideal
clocks, placement parasitics; 50 minutes from synthesis at 4 threads).

The worst 300 endpoints at placement (`make report-place`):

============================================================ ===== ==========
path group                                                    ends worst (ps)
============================================================ ===== ==========
engine: ``read_layer_4`` to ``stubs_5`` (SRAM read select)       9       +7.8
pending store: ``head_index`` to ``port_page`` (page choice)   285      +19.4
engine: ``window_7`` to ``residual_8``                           2      +29.6
============================================================ ===== ==========

The write queue's clock gate enables, signoff-2's worst class, are no longer
among them.

After the tree the bounded setup repair started at -198.8 ps (an engine loop
clock gate's scan enable) and ended at -50.5 ps with 483 failing endpoints.
The repair spent most of its iterations on one class: the enables of the
pending store's memory output register gates
(``g_memory[7].u_gate/u_icg_clone3/ENA``, 73 of 160 iterations), which had
+155 ps at placement. The gate is clocked early on the tree, above its
registers, while the enable comes from the drain ports' moves late in the
cycle. Next were the engine's ``stubs_5`` (SRAM read data) and the page
choice (``head_index[39]``, +42.7 ps at placement, -50.5 ps at the end of
the repair).

The tree stage also re-stitched the chains by clock arrival (27,421 scan
inputs moved), after which `repair_design` found 7,069 slew violations and
inserted 26,795 buffers, and the shift hold step put 9,835 delay buffers on
scan inputs. Hold repair started at -86.8 ps on the seed input registers
(``seed_data_q``); the run was stopped during hold repair, once the setup
figures were read, so p8a has no tree database.

Fix: the memory output registers now load on an enable instead of behind a
clock gate (commit 5ef95ce), which takes that class out of the clock gating
check. The page choice and the SRAM read select are left to the flow; both
were met at placement.

Placement of the store's page-side alignment (place-10, place-11)
=================================================================

Branch ``next-pass`` at commit 9971e30 holds two changes for the next pass,
both aimed at route-9's setup misses:

- Each page of the pending store rotates and clears its own head word and
  forms its own word address, so a drain port is a plain AND-OR of aligned
  words on its page select (commit 1461feb). Before, the port aligned the
  word it had picked with a second select, itself muxed by the page select.
  The change was proved cycle-equivalent with Yosys ``sat`` in three parts
  (the page select stays zero or one-hot, the port words agree under that,
  and every other next state agrees), and each part was seen to fail on a
  deliberately wrong copy. The bench passed with its figures unchanged
  (``event_cycles`` 536, ``event_cycles_own`` 389).
- The func SDC cuts setup from the ``scan_in`` ports where it holds
  ``scan_en`` at 0, and ``make scan-proof`` proves on the final netlist that
  no ``scan_in`` port reaches a register, an SRAM input or an output with
  ``scan_en`` at 0 (commit 8d342dc). It passed on route-7's final netlist
  (40 chains) and on the ECO's placed netlist of route-9 (80 chains), and its
  bad input (``scan_en`` at 1) failed on both. This removes route-9's 23
  ``scan_in`` endpoints in func mode.

``make place NUM_CORES=4`` ran synthesis to detailed placement in a checkout
of the branch in 77 minutes. The repair at placement began with 777 failing
endpoints, worst -624.7 ps at ``u_engine[0].u_kalman/stubs_5[8]`` (place-9:
120 and -564.7 ps at the same endpoint), and ended at -2.4 ps with one
failing endpoint, ``read_slot[56]`` to ``elder_memory[0]`` (place-9:
+2.7 ps). Why the start had more failing endpoints was not traced.

Store read path
---------------

A probe timed the paths into the memory registers (``g_memory[*]`` addr and
data) from each kind of start, on each placed database with placement
parasitics and ideal clocks. The arrival is the data path with the
clock-to-Q.

============== ==================== ====================
start          place-9 arrival      place-10 arrival
============== ==================== ====================
``port_page``  1073.2 ps            994.9 ps
``row_select`` 1063.8 ps            1034.3 ps
slot registers 1021.8 ps            1054.2 ps
``read_slot``  no path              1075.0 ps
``fill``       962.1 ps             946.0 ps
============== ==================== ====================

The page select's paths are 78 ps shorter, but the class as a whole is not.
``read_slot[1:0]`` of each page now selects the rotation of 4 x 36 bits and
also feeds the page's own next-state logic, so it is the worst start at
1075.0 ps, 1.8 ps longer than the worst start before. The slot registers
lost 32 ps to the rotation behind the row mux.

The next step was a registered one-hot rotate select in each page,
``bank_select``, loaded with the decode of the next read slot as
``row_select`` is, so that no decode and no shared register stands in the
rotation (commit a8cfaf1, 80 flops). Its invariant (it always equals the
decode of ``read_slot``) and its equivalence with the previous RTL were
proved in two parts, each seen to fail on a wrong copy; the one-step miter
of the whole store was undecided after 25 minutes and is not counted. The
bench passed with its figures unchanged.

Placed the same way (place-11, 47 minutes at 4 threads), it took
``read_slot`` off the read path, but ``row_select`` then became the worst
start at 1072.0 ps, 1.2 ps short of place-9's worst. The repair began with
1,609 failing endpoints and ended at +0.8 ps with none.

============== ============ ============ ============
start          place-9      place-10     place-11
============== ============ ============ ============
``port_page``  1073.2 ps    994.9 ps     1012.4 ps
``row_select`` 1063.8 ps    1034.3 ps    1072.0 ps
slot registers 1021.8 ps    1054.2 ps    1034.8 ps
``read_slot``  no path      1075.0 ps    no path
``fill``       962.1 ps     946.0 ps     943.1 ps
============== ============ ============ ============

Rearranging the logic within the cycle has not shortened the class as a
whole: every start still runs through a page's row mux and alignment, a
port's page mux across the store and a memory's port mux by the SRAM row.
What is left is a register between the port mux and the memory registers,
which changes when a word moves and so needs the cycle model, the bench
and a review of the drain's timing. Neither branch commit has been routed.

Mutants
-------

The mutation check drew a different set on the changed RTL and passed 29 of
30 (20 of 20 in control logic). The survivor changes the page choice's
fourth rank (``fill[p] <= 5'd12`` to ``<= 5'd8``). A study of it found no
difference in any output that the specification defines, over the 12 bench
cases and 24 directed runs with single-stub tails: the track words,
counters and events are the same, and ``track_last`` moves by 1 to 3 cycles
either way. A checker bound into the store in a scratch build found the
rank broken 227 times in about 8,500 page picks with the mutant and never
without it, but the bench may not reach inside the design and already has
its 12 runs, and the mutation check simulates a flattened netlist. No test
in the bench catches it; it stays listed.

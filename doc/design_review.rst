Design review
=============

The review of the plan against the requirements came before any design
work. It worked concrete cases through the plan and reported only faults
that a case could show. A second reading of the plan added S1 to S5. A review
of the pending store's early start and of its older-event priority added P1
and P2 and brought R2 and S4 up to date. Q1 and Q2 are faults of the built
design and of the flow. Each row gives the failing case, its severity, the fix
(now in :doc:`specification`) and the bench run or flow run that covers it.
Bench runs are named as in ``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 128 seeds on 128 consecutive cycles, which the inputs allow, lost 64
       under a rate limit of one seed every two cycles.
     - serious
     - No rate limit. A write queue ahead of the seed buffer, with dispatch
       reads first, sized in the specification (section Budgets).
     - ``seed_burst``: 128 back-to-back seeds while the previous event is
       processed, ``SEED_DROP`` stays 0.
   * - R2
     - 64 seeds in each slice while the next event's seeds arrive took 398
       cycles against 396.
     - serious
     - The loop fills as seeds arrive. The start waits for every layer 0 and
       1 word of the event, and lets at most 16 layer 2 words and 28 layer 2
       and 3 words of each slice still be written, because the engines read
       those layers only later (:doc:`specification`, section Budgets).
     - ``workload``: FIGURE ``event_cycles_own`` 389. FIGURE ``event_cycles``
       is 566 there because of the two-event case (P1, open). The pending
       store asserts that no engine reads a memory while words of its buffer
       are still held.
   * - R3
     - Single-stub bins with an engine read of the same memory left 78 to 86
       words waiting; a four-stub word had nowhere to go.
     - serious
     - The pending store holds stubs with their bin and memory and drains a
       bin as one word, sized with the reads counted.
     - ``pending_store``: single-stub bins and four-stub bins with the
       engines reading, no stub lost.
   * - R4
     - A reset between ``seed_last`` and ``stub_last`` made count pairing run
       the seeds of one event against the stubs of the previous.
     - serious
     - Both streams carry the event number and are paired by it. After
       ``rst_n`` each stream is ignored up to its first ``*_last``.
     - ``pairing`` and ``reset_core``: results match the model from the next
       complete event, with the drop counted.
   * - R5
     - With the divider reset only at power-on, register flops were never
       reset or ran at the core rate.
     - serious
     - The divider is reset by ``rst_csr_n``, which is timed on ``clk``, and
       the gate is open during that reset.
     - Four-state run from power-up; ``reset_csr``, ``reset_both``; sign-off
       timing of ``rst_csr_n``.
   * - R6
     - A register master on its own half-rate clock launched on the wrong
       ``clk`` edge and left 4 ps.
     - serious
     - Output ``clk_csr_phase``, and a fixed first ``clk_csr`` edge after
       ``rst_csr_n``.
     - The bench master runs on ``clk`` enabled by ``clk_csr_phase``;
       ``reset_csr`` releases the reset on both phases.
   * - R7
     - With three engines and 64 seeds in one slice, a fixed region per
       engine dropped 21 seeds.
     - serious
     - Seeds are stored in arrival order with their slice in flops.
     - ``slices`` (64 seeds in one slice, uneven slices), and the same
       cases at ``NUM_ENGINES`` = 3 in ``make engines3``, which builds the
       testbench outside sign-off with the dut at three engines.
   * - R8
     - The size estimate left out the pending store, valid bits, seed queues
       and hold buffers.
     - serious
     - The first synthesis counts cells by unit and sets ``NUM_ENGINES``.
     - First synthesis run, recorded in ``runs/``.
   * - R9
     - Nine macros with N/FN pairs and 14 um channels needed 240 um, and the
       SRAM clock pin sat 84 um from the rows.
     - serious
     - S/FS pairs with the control pins at the south end and blocked 8 um
       channels; the die is sized from the row as well.
     - Floorplan run with layout picture; the floorplan check in CI.
   * - R10
     - The kit's SRAM model ORs a write into X bits in four-state simulation.
     - minor
     - A plain-write SRAM model for the project's own four-state run.
     - The four-state run.
   * - R11
     - Engines that captured parameters at their own start gave one event two
       values.
     - minor
     - Parameters are captured for the whole block in one cycle.
     - ``params``: a cut written near an event start; every seed of the
       event matches one of the two parameter sets.
   * - R12
     - Counters on ``clk_csr`` missed one-cycle core pulses and double
       overflows.
     - minor
     - Counters count on ``clk`` and are cleared by ``rst_n``.
     - ``counters``: overflow on both lanes in one cycle, drops on
       consecutive cycles.
   * - R13
     - With ``scan_en`` at 1 in the flow's SDC, OpenSTA passes no edge through
       the clock gates, so shift hold was never repaired.
     - minor
     - The flow leaves ``scan_en`` free; the sign-off modes hold it.
     - Sign-off hold in ``shift`` after routing (not run yet).
   * - R14
     - 53 % was applied to the die and left out taps, hold buffers and the
       tree.
     - minor
     - The core is sized at 53 % of the placed area including them.
     - The floorplan check at placement.
   * - S1
     - Back-to-back runs of single-stub bins in consecutive memories, and
       consecutive full events, with one drain for the whole store: the
       backlog never clears and stubs are lost.
     - serious
     - Every memory drains on its own, and the store is sized for the
       backlog of the newest run plus what older runs still hold.
     - ``pending_store``: back-to-back full events of single-stub bins.
   * - S2
     - Engines starting events on their own: one engine's capture changed the
       parameters of another engine's event, and a small event's track_last
       overtook a large one.
     - serious
     - All engines start an event in one cycle, once every engine has
       finished the previous one; the capture happens then.
     - ``slices`` (one slice full, the other empty, then a small event) and
       ``params``.
   * - S3
     - The trigger's event number steps by 18 at a block, so the buffer bit
       never changed and the tag never differed.
     - serious
     - ``*_event`` is a per-block sequence number that rises by one each
       slot; the buffer is its bit 0. The integration notes say so.
     - Every bench run numbers events this way; the integration notes.
   * - S4
     - A stub event cut short after the engines started left them waiting for
       a layer that never came, until reset.
     - serious
     - An event starts only when it is complete on both streams and its
       layer 0 and 1 words are written. The layer 2 and 3 words still held
       then need no further input, so the engines never wait on a stream. A
       change of number without ``*_last`` closes the old event as
       truncated, which is dropped and counted.
     - ``pairing``: a truncated event on each stream, later events match.
       Directed runs outside the bench with ``rst_n`` about 20, 50 and 75
       cycles after ``stub_last`` of an event that ends with 128 single-stub
       bins in the last memory: the event is lost at the reset and the next
       ones match.
   * - S5
     - ``clk_csr_phase`` stayed high during ``rst_csr_n`` while the gate was
       open, so a master enabled by it ran at the core rate.
     - minor
     - ``clk_csr_phase`` is the phase flop, low during the reset and high
       only in the cycle before each divided edge.
     - ``reset_csr``: the bench checks ``clk_csr_phase`` during and after
       the reset.
   * - P1
     - In the pending store's two-event case the second event closes 127
       cycles into its slot and starts one cycle after the first event's
       ``track_last``. Both run 305 cycles, so its ``track_last`` comes at
       least 1 + 305 + 1 + 305 - 127 = 485 cycles after its ``seed_last``
       even with no wait for the store. When the first event ends its slot
       with 128 single-stub bins in a layer 0 or 1 memory, it starts about
       76 to 85 cycles after its lasts, and the second event's time reaches
       566 cycles. With the worst single event of P2 (392 cycles) the bound
       is about 392 + 1 + 307 - 127 = 573.
     - serious
     - Open. The pending store does not set this time, so no change to it
       can meet 396. The measurement of ``event_cycles`` for an event that
       closes early (from the cycle it could start, as FIGURE
       ``event_cycles_own`` counts) or the engine throughput needs a
       decision.
     - ``workload`` (the two-event case seven times, and three pairs of a
       late event with a layer 0 or 1 tail followed by an early one): FIGURE
       ``event_cycles`` 566 against 396, ``event_cycles_own`` 389.
   * - P2
     - An event that ends its slot with 128 single-stub bins in one or more
       layer 0 and 1 memories starts 74 to 87 cycles after its ``stub_last``
       and sends ``track_last`` up to 392 cycles after it. The specification
       gives 383 as the worst legal case (section Budgets). The worst runs
       end with layer 1 slice 0 and then slice 1, or with layer 0 slice 1
       and both memories of layer 1, and leave 4 cycles to the slot.
     - minor
     - Open. The figure in the specification needs these tails, and the
       margin rests on simulation only.
     - Directed runs outside the bench, back to back at full rate, nine
       events each: 47 runs with two to four such memories give 379 to 392
       cycles, 23 runs with one give 381 to 390. The workload's tail events
       give 389.
   * - Q1
     - Seed write queue overflow at a legal input. Event A ends its slot and
       dispatches well into the next, event B's 128 seeds come at the end of
       that slot and event C's 128 at the start of the slot after, so the two
       bursts meet A's dispatch and then B's. The queue refused seeds when
       full, and C lost up to 23 seeds with two engines and 16 with three
       (``make engines3-sweep`` on the RTL before the guard, with B's burst
       ending 0 to 40 cycles before the end of its slot). With the guard the
       sweep processes every seed, the queue's count peaks at 79 and 119, and
       dispatch waits for at most 53 and 18 cycles.
     - serious
     - Write-first guard. While the queue is one seed short of full, dispatch
       grants no read and the queue's head is written, so the queue never
       fills (Derwent-DTF specification, Budgets).
     - ``seed_burst`` carries the three-event input. On the RTL before the
       guard its third event processed 105 of 128 seeds (``SEED_DROP`` 23),
       and 113 of 128 at three engines in ``make engines3``. The current RTL
       processes all 128 at both engine counts.
   * - Q2
     - Hold on scan links from ``clk_csr`` registers into ``clk`` registers
       was hidden in the flow. The hold multicycle on the SI pins had no
       ``-end``, so it counted launch periods and moved the hold edge of such
       a link 7 x 2,268 ps back. Sign-off of release 1.0 found hold misses
       of up to 60.3 ps on 48 to 59 such links, in both modes.
     - serious
     - The flow puts no exception on the SI pins: it times them at one
       cycle for setup and at the launch edge for hold, as sign-off's func
       mode does, and bounds each link's hold cells by its setup slack
       (``flow/scan_links.tcl``, ``flow/scan_hold.tcl``).
     - Sign-off hold in both modes on the next layout (not run yet).

The early start was checked against every case below, with a monitor that
flags any engine read of a memory while the store still counts a word of that
memory's buffer, and with the expected results of the reference model. No
read of an unwritten word, lost or dropped event, stub lost to a full store
or deadlock was seen.

=========================================== ========= =========================
case                                        runs      result
=========================================== ========= =========================
layers 2 and 3 of both slices at the end,   10        at most 27 words left in
layer 3 or layer 2 pairs, random tails of             one memory at a start,
one to five memories, 64 seeds a slice                written 22 cycles or
                                                      more before the first
                                                      read of their layer
two-event case in each of the 8 memories    9         as above, 134 stored
and chained after a four-memory tail                  stubs at most
empty events, 1, 2 or 14 seeds a slice,     6         as above
all stubs in one memory, uneven slices
``rst_n`` before and just after a start     3         event lost at the reset,
with words left                                       later events match
``NUM_ENGINES`` = 3, 43, 43 and 42 seeds,   10        at most 26 words left,
tails in every layer of all slices                    23 cycles to spare
=========================================== ========= =========================

Counted from the cycle in which ``start`` is high, the first reads of layers
2 and 3 came no earlier than 37 and 51 cycles in every run, also with one seed
in a slice, since the loop always takes a seed through layers 0 and 1 first. The words left at a start were always in one
memory, because the memories drain in parallel and the last one in stream
order is the slowest. The case of four or six memories sharing the three
ports within the allowance was therefore not produced, and it rests on the
cycle count in the specification (section Budgets). With 3 engines that
count is 84 words over three ports, at least 28 cycles, against 51. A
pending store built with both allowances at 100 fails ``workload`` and
``pending_store`` on the expected candidates, and the read assertion in the
pending store fires in ``workload``.

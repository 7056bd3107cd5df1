# Testbench at three engines

The design builds with `NUM_ENGINES` = 3, where slice 2 gets its own engine
and four more stub memories, but the sign-off bench only runs the block as
it stands, with two engines. This folder builds the same testbench in
Verilator with the dut at three engines, generates the cases with
`tests/gen_cases.py --engines 3` (the reference model at three engines) and
runs every case. Events that `make_event` builds spread their 128 seeds
43/43/42 over the slices. The other events keep the slices their cases give
them, so engine 2 is idle in most of the directed runs.

The same build, with a probe of the seed write queue bound into `dtf`, is
used for a sweep of the write-queue case of `seed_burst`.

## Use

| target | what it does |
| --- | --- |
| `make engines3` | every case at three engines, on `ENGINES3_RTL` |
| `make engines3-sweep` | the sweep at two and three engines, written to `sweep.txt` |

| variable | default | meaning |
| --- | --- | --- |
| `ENGINES3_DIR` | `build/engines3` | cases, build and logs (`sweep` below it for the sweep) |
| `ENGINES3_RTL` | `rtl` | RTL folder, with the file list of `design.json` |
| `SWEEP_OLD_RTL` | none | RTL from before `write_first`, for the sweep's seeds-lost columns |

The rules need `include scripts/engines3/engines3.mk` in the Makefile.
`make engines3` ends with `ENGINES PASS` or `ENGINES FAIL` and exits non-zero
on a failure. A missing tool or file, a failed build, a time-out, a run whose
last line is not `BENCH PASS`, or a `BENCH`, `FIGURE`, `PROBE` or event line
that cannot be read is a failure.

## How it works

The sign-off rules do not let the bench override the design's parameters, so
`bench.py` writes a copy of `tb/dtf_tb.sv` into the build folder with
`#(.NUM_ENGINES(3))` on the dut and fails if it cannot find the instance.
The SRAMs use the models in `sim/models`, and the kit's clock gating cell
uses `clock_gate_cell.sv`, a latch model like the one sign-off builds from
Liberty.

`sweep.py` moves the second event's seed burst of `queue_fill_events` from 0
to 40 cycles before the end of its slot. `queue_probe.sv` reports the largest
write-queue count, the cycles with `write_first` high and the `seed_drop`
pulses. The testbench prints each event's summary and its cycles from the
later of its lasts, which gives the seeds processed and the event times.
The probe reaches inside `dtf`, which the sign-off bench may not do, so it
is only compiled into these builds.

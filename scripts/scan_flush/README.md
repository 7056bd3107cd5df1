# Scan flush simulation

The flush test shifts a pseudo-random sequence through every scan chain of a
gate-level netlist at once and checks that every `scan_out` gives it back
after exactly as many cycles as its chain has flops. It covers the
stitching, the `scan_en` tree, the clock gates' test enable and the chain
file that test patterns are built from.

## Use

| target | what it does |
| --- | --- |
| `make scan-flush` | flush of `NETLIST` against `CHAINS` |
| `make scan-flush-bad` | the same on a broken copy of both, which must fail |

| variable | default | meaning |
| --- | --- | --- |
| `NETLIST` | `6_final.v` in the flow results | Verilog netlist, or an `.odb` that is written out first |
| `CHAINS` | `scan_chains.txt` in the flow results | chain order written by the stitching hook |
| `SCAN_FLUSH_DIR` | `build/scanflush` | build and log folder (`/bad` below it for the negative run) |
| `SCAN_FLUSH_SIMULATOR` | `verilator` | `icarus` for a four-state run with the kit's own flop models |
| `SCAN_FLUSH_JOBS` | 4 | Verilator build threads |
| `SCAN_FLUSH_BUILD_TIMEOUT` | 5400 s | build time limit |
| `SCAN_FLUSH_RUN_TIMEOUT` | 1800 s (Verilator), 7200 s (Icarus) | simulation time limit |
| `SCAN_FLUSH_SEED` | 1 | seed for Verilator's random start-up values |

The chain count is `DTF_SCAN_CHAINS` of `flow/config.mk` (80), the setting
that the stitching hook reads, and the bench's `scan_in` and `scan_out` are
built that wide. A chain file with another count fails before the build.
The run prints one line per chain and ends with `scan_flush: PASS (80 chains,
N flops)` or `scan_flush: FAIL (...)`, with a non-zero exit status on failure.
A missing file, a failed build, a time-out or a short trace is a failure.

## How it works

`scan_flush.py expect` reads the chain file and the netlist. For every chain
it traces each flop's SI back through buffers, inverters and `assign`s to the
previous flop's QN or to `scan_in`, and `scan_out` back to the last flop. The
expected polarity is the parity of the flop count plus the inverters found,
because every SDFH flop inverts (it has only QN). A trace that ends anywhere
else, or a link that does not follow the chain file's order, fails the chain.
It also writes the copy of the netlist that is simulated (see Limits).

The testbench holds `scan_en` high, the resets inactive and the functional
inputs at 0, and drives each `scan_in` from its own PRBS31 generator. At
every falling clock edge it records the `scan_out` that the coming rising edge
follows and the `scan_in` bit that edge takes. For a chain of L flops, the
bit applied in cycle n comes out in cycle n + L.

The run lasts 2 L + 256 cycles for the longest chain, so every chain is
compared over more cycles than it has flops. `scan_flush.py check` then
measures each chain's length as the smallest delay after which `scan_out`
repeats `scan_in`, straight or inverted, in every remaining cycle (at least
64). A chain passes when the measured length equals the chain file's, the
measured polarity equals the expected one, and no bit from cycle L on is
wrong or X/Z. A chain line looks like this:

```
chain  5: FAIL length 928 non-inverting, measured 927 inverting, 1186 bits compared, 580 mismatches; ...
```

The first length and polarity are expected from the chain file and the
netlist, the second pair is what the simulation showed.

## Negative run

`bad_run.sh` writes a netlist in which the SI of the middle flop of chain 5
is moved to the QN two flops up, so that chain skips one flop, and a chain
file whose entry for chain 17 has lost its last flop. It passes only if the
run fails, chain 5 is measured one flop short, chain 17 one flop longer than
its entry, and every other chain passes.

## Models

Verilator cannot read the UDPs of the kit's sequential models, so
`scan_cells.v` gives two-state models of SDFH and ICG. The combinational cells
are the kit's RVT models, renamed for the LVT and SLVT cells by
`scan_flush.py models`, and the SRAMs use the project's behavioural models.
The gate-level bench (`scripts/gatebench`) takes its cell models the same way. Verilator starts every flop and latch
from a random value, so a flop that takes no part in the shift or an
undriven SI shows up as mismatches.

With `SCAN_FLUSH_SIMULATOR=icarus` the kit's four-state SDFH and ICG models
are used instead, every flop starts at X, and X/Z on `scan_out` is seen as
such. Icarus builds in well under a minute but shifts about 1.4 cycles a
second on a placed netlist, so the run takes close to half an hour against
about five minutes for Verilator, nearly all of which is the Verilator build.

## Limits

- The simulation has no delays. Shift timing (hold on the QN to SI paths)
  is left to sign-off in the shift mode.
- Only the shift path is exercised. Capture with `scan_en` low is not.
- A flush cannot see the order of the flops within a chain. The order is
  checked only by the netlist trace above.
- The stitching hook gives each `scan_en` tree buffer the name of the net it
  drives. Verilog keeps instances and nets in one name space, and Verilator
  rejects this, so the simulated copy renames such instances with a `_cell`
  suffix and the run says how many it renamed.
- The chain length limit of the specification is not checked here. The
  floorplan check covers it.

## Runs

Every run below was of the earlier stitching into 40 chains and shifted
2,114 cycles (chains of 928 and 929 flops, 37,152 flops in all). Verilator
built with 4 jobs. The broken runs are the negative run of the same netlist.

| netlist | simulator | build (s) | shift (s) | result |
| --- | --- | --- | --- | --- |
| `3_1_place_gp_skip_io.odb` | Verilator | 245 | 0.3 | PASS |
| `3_1_place_gp_skip_io.odb`, broken | Verilator | 265 | 0.3 | FAIL on chains 5 and 17 only, negative run passes |
| `3_4_place_resized.odb` | Verilator | 302 | 0.3 | PASS |
| `3_4_place_resized.odb` | Icarus | 36 | 1,531 | PASS |
| `3_place.odb` | Verilator | 267 | 0.2 | PASS |
| `3_place.odb` | Icarus | 30 | 1,443 | PASS |
| `3_place.odb`, broken | Verilator | 274 | 0.3 | FAIL on chains 5 and 17 only, negative run passes |

Chains 0, 5, 10, ..., 35 have 928 flops and are non-inverting, the other 32
have 929 and invert. In `3_place.odb`, 6,170 buffers sit on the SI paths
(4,670 of them BUFx2) and no inverter, so the polarity is that of the flop
count alone. Verilator's build is 130 to 150 s of conversion and about 85 s
of C++ compilation, and it takes up to 3.7 GB of memory.

In the broken runs, chain 5 was measured at 927 flops against 928 in the
chain file, and chain 17 at 929 against the shortened entry of 928. Both
also fail the netlist trace, and the flop dropped from chain 17's entry is
reported as a scan flop in no chain.

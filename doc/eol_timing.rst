End-of-life timing
==================

The block runs unattended for fifteen years, so setup must hold at the end of
its life: at the slow corner (SS, 0.63 V, 100 C) with 5 % on-chip variation
and a further 5 % aging on late cell delays, in both modes. The margins SDC
(``constraints/dtf_margins.sdc``) sets the derates, and sets the aging part at
the slow corner only.

============================ ======= =======
derate                       early   late
============================ ======= =======
cell delay                   0.95    1.1025
net delay                    0.95    1.05
SRAM cell delay              0.90    1.155
============================ ======= =======

The late cell derate is the 5 % variation times the 5 % aging. The SRAMs have
only a typical view, so they take 10 % each way before aging. Setup
uncertainty is 35 ps on both clocks.

``make eol-report`` writes ``build/reports/eol_timing.rpt`` from the final
database and its SPEF (``FINAL_DB=`` and ``FINAL_SPEF=`` name others). For
each mode it loads the slow corner in an OpenROAD session of its own
(``scripts/measure/session.tcl``, as ``make measure-eol-timing`` does),
propagates the clocks and times every endpoint once. The endpoints are
grouped by capture clock and by path group (register to register, input to
register, register to output, input to output, and the clock gate enables
apart). For every group the report gives the endpoint count, WNS, TNS and the
failing endpoints, and the worst path of the group in full. The derates are
listed as the timer holds them, read back with ``write_sdc``. The groups must
add up to the timer's own WNS, TNS and failing count, or the report fails.

Both targets also check that every register is timed. A register counts as
clocked when a propagated clock arrives at its clock pin on the edge that
clocks it (the edge of its clock-to-output arc). The report additionally
needs a timed path to the inputs of every register. A register that fails
either test is counted and named, and the target fails, so a register that
the timer silently drops can't pass.

Shift mode
----------

The shift SDC holds ``scan_en`` at 1 by case analysis. That is right for
sign-off, but OpenSTA passes no rising edge through an ICG cell whose SE pin
is held at 1, so every register behind a clock gate (28,938 of the 35,861
on route-7, the register domain among them) would lose its clock. The
end-of-life session therefore releases the case analysis on ``scan_en`` in
shift mode, and only there. The clock gates then pass ``clk`` with the same
insertion delay as in shift, and every register is clocked by ``clk`` at the
10 ns shift period. With ``scan_en`` free, each scan flop has both its scan
input and its functional input timed, and the clock gate enables are checked
as well. This is a superset of the shift paths, so a shift path can only
read the same or worse than it would alone. The port budgets keep the
reference register that the shift SDC picked while ``scan_en`` was held.

``--hold-scan-enable`` on either script keeps the case analysis. It is the
bad input for this check, and the report must then fail with registers
without a clock.

Result on release 1.0
---------------------

The figures below come from ``make eol-report`` in the release run
(release-1), on the final database and SPEF of route-9 without the
post-route ECO, from commit 9296488. That database is release 1.0. It is not
signed off, and setup is not met on it.

Mode ``func``:

============== ====================== ========== ======== =========== =======
capture clock  path group             endpoints  WNS (ps) TNS (ps)    failing
============== ====================== ========== ======== =========== =======
clk            input to register      303        -136.2   -1,197.2    23
clk            register to clock gate 681        38.6     0           0
clk            register to output     151        150.3    0           0
clk            register to register   70,572     -128.2   -55,108.7   1,081
clk_csr        input to register      745        456.3    0           0
clk_csr        register to clock gate 32         406.8    0           0
clk_csr        register to output     39         825.8    0           0
clk_csr        register to register   1,979      462.4    0           0
all            all                    74,502     -136.2   -56,306.0   1,104
============== ====================== ========== ======== =========== =======

Mode ``shift`` (``clk`` at 10 ns, ``scan_en`` free):

============== ====================== ========== ======== =========== =======
capture clock  path group             endpoints  WNS (ps) TNS (ps)    failing
============== ====================== ========== ======== =========== =======
clk            input to register      1,665      4,240.5  0           0
clk            register to clock gate 713        8,904.5  0           0
clk            register to output     190        4,522.0  0           0
clk            register to register   71,934     8,737.7  0           0
all            all                    74,502     4,240.5  0           0
============== ====================== ========== ======== =========== =======

All 36,257 registers are clocked and reached by a timed path in both modes.

The worst ``func`` paths are of two kinds. The 23 input paths are
``scan_in`` ports into scan inputs through the shift paths' chain-link hold
cells (``scan_in[33]`` to ``u_engine[0].u_kalman/step_square_2[2]``,
-136.2 ps). With ``scan_en`` held at 0 no flop selects its scan input, so
these paths carry nothing in func mode; the next pass gives them a
setup-only false path with a proof. The 1,081 register paths are the
pending store's read path, from the ``port_page``, ``row_select`` and slot
registers into the memory registers (``port_page[10]`` to
``g_memory[2].addr[1]``, -128.2 ps), and a few into ``elder_memory``. Every
clock gate enable, the seed buffer's among them (signoff-2's worst class),
has at least 38.6 ps to spare. The register domain on ``clk_csr`` has more than 400 ps left
everywhere.

These figures agree with the end-of-life measurement and with sign-off's
setup at SS on the same database (-136.2 ps, 1,104 endpoints, TNS
-56.31 ns). Any path through an SRAM rests on the typical-only SRAM model
with its 10 % derate, so its slack is an estimate. The post-route ECO is
not in these figures.

On route-7 (commit 030f938, signoff-2) the same report gave func -91.8 ps
and 534 failing endpoints, shift +4,293.1 ps. With the shift SDC's case
analysis kept (``--hold-scan-enable``, the bad input that ``make
handoff-bad`` runs), that database was timed only in part and the report
failed, as it must:

============================ =================== ==================
shift mode, route-7          ``scan_en`` held    ``scan_en`` free
============================ =================== ==================
endpoints timed              14,378              73,694
registers without a clock    28,938              0
WNS (ps)                     4,525.4             4,293.1
============================ =================== ==================

# Rambutan-SCL

Rambutan-SCL is the retire-side trainer of the statistical corrector and the
loop predictor of a wide out-of-order server core. It takes up to two retired
conditional branches a cycle from commit, queues them, trains one a cycle
through a seven-stage pipeline (six 128x64 corrector banks, two bias tables,
a threshold table, a 128-entry loop predictor in four 32x46 ways), and sends
every table write north as a 160-bit update record to the lookup copies in
the fetch partition. A 288-bit fetch bus crosses the block west to east in
exactly two cycles. It is one flat ASAP7 block, `rambutan_scl`, for 900 MHz
(1,111 ps) at SS, with ten SRAM macros and `BIAS_DEPTH` = 320.

![Routed block, BIAS_DEPTH 320](runs/signoff_320e_routed.png)

The picture is the routed and filled block of run signoff-320e (macros in
the west and east columns, the fetch feedthrough band along the north edge).

**Status: signed off, SIGNOFF PASS (run signoff-320e); release 1.0 not yet
run.** The RTL is frozen at 2ef398c (see RTL freeze). `make signoff` builds
the block through every stage to GDS, builds the hand-off views, and runs the
sign-off command and the project's own checks on the result. Run
signoff-320e is the build of signoff-320d (placement to the shift ECO, at
a078f6f) continued from the slew ECO at 217296a and signed off at 6a8644e;
it ended SIGNOFF PASS with 30 checks passing, the committed views among
them, and `signoff/pending` is empty. Its views are committed in `views/`
(d99807a). Release 1.0 needs `make signoff` and `signoff run
signoff/rambutan_scl.toml --release` from a clean checkout and an empty
build folder; neither has been run at these commits (see Open items).

## Targets against measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 999.5 branches per 1,000 cycles | 1000 | signoff-320e, 6a8644e (sign-off's bench) |
| fetch bus latency | exactly 2 cycles | 2 | signoff-320e, 6a8644e |
| retire to update record, empty queue | at most 9 cycles | 7 | signoff-320e, 6a8644e |
| coverage | 90% lines and branches | 100% lines, 100% branches (sign-off) | signoff-320e, 6a8644e |
| mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control (sign-off) | signoff-320e, 6a8644e |
| setup at SS, 5% OCV, 33 ps uncertainty (sign-off) | slack at least 0 | +17.4 ps func, +43.9 ps shift | signoff-320e, 6a8644e |
| hold at SS, TT and FF (sign-off) | slack at least 0; 5 ps at FF kept for the top | +30.0, +19.8, +8.4 ps (both modes) | signoff-320e, 6a8644e |
| global route overflow | none | 0 | signoff-320e, 6a8644e |
| detailed route | no marker | 0 router markers, 0 antenna nets (route, shift ECO and slew ECO routes) | signoff-320e, 6a8644e |
| cells as placed | about 47,000 | 47,821 after routing, fill, tap and decap aside (sign-off) | signoff-320e, 6a8644e |
| starting utilization | 54% | 54.0%, core 150.228 x 93.960 um, die 154.548 x 98.280 um | place-320, 2ef398c |
| die area | at most 15,190 um2 | 15,189 um2 (sign-off) | signoff-320e, 6a8644e |
| core utilization, final | at most 70% (plan) | 69.0% (sign-off) | signoff-320e, 6a8644e |
| static IR drop | 2% per rail | 1.26% VDD, 0.95% VSS (sign-off) | signoff-320e, 6a8644e |
| clock slew | at most 60 ps at TT | 30.6 ps (sign-off) | signoff-320e, 6a8644e |
| port register skew | at most 55.55 ps | 34.9 ps SS, 37.9 ps TT, 38.6 ps FF (sign-off) | signoff-320e, 6a8644e |
| slew | at most 320 ps | 275.3 ps worst, at FF (sign-off) | signoff-320e, 6a8644e |
| Vt mix after closure | SLVT at most 28%, RVT at least 30% | SLVT 1.4%, RVT 83.1% of 47,821 cells (`make backend_reports`) | signoff-320e, 6a8644e |
| power at 900 MHz, workload | none set | 59.5 mW (sign-off, typical) | signoff-320e, 6a8644e |
| scan shift, final netlist | every chain returns its pattern, resets held inactive | 8 of 8, no reset seen during shift | signoff-320e, 6a8644e |
| hand-off views | equal to a new build | 8 of 8 committed views equal (sign-off's rebuilt) | signoff-320e, 6a8644e |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable | signoff-320e, 6a8644e |

Figures before sign-off come from the flow's own estimates and the SRAMs'
typical-only Liberty, so they are estimates. Run records are in `runs/`;
sign-off's figures of the recorded run are in `runs/signoff.csv`. The block
is flat: timing across a hierarchy of hardened blocks does not apply to it,
and its single timing run covers every path.

## RTL freeze

The RTL is frozen at commit 2ef398c, the last change to `rtl/`, with
`BIAS_DEPTH` = 320. The outline that 54% starting utilization gave it is
fixed in `flow/config.mk` (`CORE_SIZE`): core 150.228 x 93.960 um, die
154.548 x 98.280 um. From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rambutan_scl.sv` is the top |
| `tb/` | self-checking testbench, scoreboard and the project's fakeregfile models |
| `model/` | reference model in Python, trace generator and the model's own checks |
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table and integration notes |
| `flow/` | SDC, Yosys and OpenROAD stage scripts, settings (`config.mk`, `backend.mk`) |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | scan shift and four-state simulations, test inputs in `tests/cases/` |
| `runs/` | table of runs and their records |

## Tools

The project needs the `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout (Python
module) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`). Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Test command

    bash .ci/run

It runs `make ci`: `signoff run signoff/rambutan_scl.toml --only
lock,design,bench,coverage,mutants` beside the flow from synthesis through
detailed placement (which stops on a constraint that matches nothing, an
unclean `check_setup`, or an unconnected supply), the floorplan and scan check
with its damaged-database case, `signoff run --early` on the placed database,
and the four-state Icarus run with its fault case.

## Make targets

| target | result |
|---|---|
| `make synth` | `build/flow/1_synth.v` |
| `make floorplan` | floorplan, grid and scan flop swap |
| `make place` | placed, stitched and repaired database with a timing report |
| `make cts`, `shift_hold`, `global_route`, `detail_route`, `eco`, `fill`, `final`, `gds` | the back-end stages in `flow/backend.mk`; `shift_hold` repairs shift-mode hold after the tree; `eco` repairs the routed block on its extraction in func mode, then in shift mode, and routes it again once; the slew ECO (`flow/slew_eco.tcl`) splits the loads of nets that the route left near the slew limit and routes again; a threshold-voltage swap (`flow/vt_swap.tcl`) then mends the last setup and slew misses with no wire changed |
| `make backend_reports`, `make check_utilization` | the project's own clock (SS, TT, FF), utilization and Vt mix reports on the final database; the utilization check alone |
| `make record` | the timing record: worst setup (SS) and hold (FF, both modes) paths split into cell, wire and clock, the worst slack of each port group, each exception with its coverage and reason, hold cells by endpoint class and stage, clock arrivals at SS, TT and FF |
| `make views`, `make views_power`, `make views_commit`, `make model_test` | the hand-off views from the final database (`flow/views.mk`) with their manifest; the power and IR report from sign-off's figures; the copy of the committed views into `views/`; the test of the timing models against flat timing |
| `make signoff` | everything to GDS, `make views`, then `signoff run signoff/rambutan_scl.toml` on every check (modes func and shift, SS, TT and FF; it compares the committed views with the ones just built), the scan shift simulation through every chain of the final netlist and its reset-pulse case, the four-state run, `backend_reports`, `record`, `views_power` and `model_test`; verdicts in `build/signoff/verdicts.txt`, and the target fails unless the sign-off says SIGNOFF PASS and every own check passes |
| `make ci` | the continuous-integration checks |

The flow runs at 14 threads (`THREADS` in `flow/config.mk`), the count at
which the committed views were built. Two builds side by side from one
scan-stitched database (run signoff-320d and its twin) gave byte-identical
databases, netlist, DEF and views; before the mirroring of `flow/mirror.tcl`
replaced the stock `optimize_mirroring`, whose order among nets of equal
length follows heap addresses, the tree stage gave a different database
each time (record "Repeatable build and views at BIAS_DEPTH 320"). Runs at
other thread counts were not compared.

Wall times at 14 threads, from run signoff-320c (empty build folder) and,
for the slew ECO, run signoff-320e:

| stage | minutes |
|---|---|
| synthesis, floorplan, grid, scan swap | 1 |
| global placement | 5 |
| scan stitch, detail placement, placement repair | 2 |
| clock tree and its repair | 12 |
| shift-mode hold | 1 |
| global route and repair | 8 |
| detailed route | 20 |
| func ECO | 2 |
| shift ECO and whole route | 20 |
| slew ECO and whole route | 19 |
| threshold swap, fill, final database, GDS | 4 |
| views | 5 |
| sign-off command | 9 |
| own checks after sign-off | 16 |

So `make signoff` takes a little under two hours from an empty build
folder. `signoff run signoff/rambutan_scl.toml --release` has not been run
on the block yet.

A stage runs again exactly when the content of one of its inputs changed
since its output was built, whatever the file dates: its scripts and every
file that they source, the settings that they read and the files that those
settings name (the SDC, `flow/rc.tcl`, the RTL), and the build files that it
reads. `flow/stamps.py` keeps a stamp of those inputs for every stage in
`build/flow/stamps/`, and `make -n gds` lists each stage that is out of date
with the input that changed. A stage after one that ran again is kept when
that one wrote the same output.

## Open items

`signoff/pending` is empty. Open, and why:

- Release 1.0 is not made. It needs `make signoff` and `signoff run
  signoff/rambutan_scl.toml --release` from a clean checkout and an empty
  build folder at one commit, about two and a half hours at 14 threads, then
  the `v1.0` tag, the release record in `runs/` and the release notes. The
  four release-only faults (model at the wrong corner, model with drivers,
  Vt mix all SLVT, broken scan chain) were each planted by hand in a copy of
  the signoff-320 build and each was caught; `--release` itself has not run.
- Until 40c5767 `make signoff` exited 1 even when every verdict passed (it
  compared the sign-off line with the exact text `SIGNOFF PASS`), signoff-320c
  and signoff-320e among them; see the record of signoff-320e.
- Run signoff-320e was not built from an empty folder: it continued the
  signoff-320d build from the slew ECO on. That the rebuilt views match
  rests on the repeat shown by signoff-320d and its twin.
- Setup at SS has 17.4 ps and hold at FF 8.4 ps. The whole routes of the
  shift and slew ECOs move wires again; a net that such a route leaves over
  the slew limit is now split, but a setup or hold move is mended only by the
  threshold swap.
- The global router detours about a hundred clock nets; the clock-gate
  copies and the ungated-tree fix keep the port registers off them.

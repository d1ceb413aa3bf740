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

![Routed block, BIAS_DEPTH 320](runs/pass_320_routed.png)

The picture is the routed and filled block of run pass-320 (macros in the
west and east columns, the fetch feedthrough band along the north edge).

**Status: not signed off.** The RTL is frozen at 2ef398c (see RTL freeze).
The block goes through every stage to GDS with `make gds`, and `make signoff`
runs the sign-off command and the project's own checks on the result. The
figures below say which stage and run they come from; the open items are
listed at the end.

## Targets against measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 999.5 branches per 1,000 cycles | 1000 | bench, b4c4876 |
| fetch bus latency | exactly 2 cycles | 2 | bench, b4c4876 |
| retire to update record, empty queue | at most 9 cycles | 7 | bench, b4c4876 |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | bench, b4c4876 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | bench, b4c4876 |
| setup at SS, 5% OCV, 33 ps uncertainty | slack at least 0 | +2.8 ps placed, ideal clocks (estimate) | place-320, 2ef398c |
| setup after the clock tree | slack at least 0 | -2.0 ps (estimate) | pass-320, 099af03 |
| hold at SS and FF after the tree | slack at least 0 | +21.3 ps SS, +6.5 ps FF (estimate) | pass-320 |
| global route overflow | none | 0 | pass-320 |
| detailed route | no marker | 0 router markers, 0 antenna nets | pass-320 |
| setup at SS, routed, extracted (sign-off) | slack at least 0 | -371.6 ps, 1,659 endpoints | pass-320, no ECO |
| hold, routed (sign-off) | slack at least 0 | -34.5 ps FF, -21.0 ps TT | pass-320, no ECO |
| cells as placed | about 47,000 | 42,158 instances with 2,380 taps and 10 macros, before the tree | place-320, 2ef398c |
| starting utilization | 54% | 54.0%, core 150.228 x 93.960 um, die 154.548 x 98.280 um | place-320, 2ef398c |
| core utilization, final | at most 70% (plan) | 69.4% (the flow's own check allows 68%, and fails) | pass-320 |
| static IR drop | 2% per rail | 3.61% VDD, 2.63% VSS (sign-off) | pass-320 |
| Vt mix after closure | SLVT at most 28%, RVT at least 30% | SLVT 0.9%, RVT 86.2% | pass-320 |
| power at 900 MHz, workload | none set | 58.9 mW (sign-off, typical) | pass-320 |
| scan shift, final netlist | every chain returns its pattern | 8 of 8 | pass-320 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass, 6 fail (ir, drc with 2 markers, slack, clocks, electrical, record); LVS passes | pass-320, no ECO |

Timing figures before sign-off come from the flow's own estimates and the
SRAMs' typical-only Liberty, so they are estimates. Run records are in
`runs/`. The block is flat: timing across a hierarchy of hardened blocks does
not apply to it, and its single timing run covers every path.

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
| `make cts`, `global_route`, `detail_route`, `eco`, `fill`, `final`, `gds` | the back-end stages in `flow/backend.mk`; `eco` repairs setup and hold on the routed block's extraction and routes the touched nets again |
| `make backend_reports` | the project's own clock (SS, TT, FF), utilization and Vt mix reports on the final database |
| `make signoff` | everything to GDS, then `signoff run signoff/rambutan_scl.toml` on every check (modes func and shift, SS, TT and FF), the scan shift simulation through every chain of the final netlist, the four-state run and `backend_reports`; verdicts in `build/signoff/verdicts.txt`, and the target fails unless the sign-off says SIGNOFF PASS and every own check passes |
| `make ci` | the continuous-integration checks |

The flow runs at 8 threads (`THREADS` in `flow/config.mk`); a run repeats
exactly at a fixed thread count. `make gds` from a clean build takes about
two hours on this machine, most of it in detailed routing.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure. In short:

- Setup at SS misses by 371.6 ps after routing: the 320-entry bias tables
  are read through an OR tree spread over the die. The ECO stage repaired
  setup to -0.4 ps and hold to +15 ps on the extraction, but its route
  stopped on pins without access (DRT-1231) and has not yet finished, so
  the only whole sign-off run is on the routed block without the ECO.
- Shift mode: the test-mode reset bypass is an unbuffered high-fanout path
  (-3.6 ns to `fetch_out_valid`, -171 ps to the bias tables), and the
  configuration word misses hold by 165 ps.
- Slew (1,028 pins at SS), clock slew at 30 bias table clock pins (152 ps
  at TT), two scan inputs without a port buffer.
- IR drop 3.61% (VDD) and 2.63% (VSS) at the east loop ways; two M8 spacing
  markers beside the west macro column.
- `runs/signoff.csv` has no recorded run yet.
- The project's own utilization check fails (69.4% against its 68%).
- The cell count as placed (42,158) stays below the 47,000 estimate at the
  largest `BIAS_DEPTH` (320).
- Sign-off ran on the no-ECO folder (`-D backend=build/noeco`); `make
  signoff` itself, through the ECO, has not yet run end to end.

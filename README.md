# Rambutan-SCL

Rambutan-SCL is the retire-side trainer of the statistical corrector and the
loop predictor of a wide out-of-order server core. It takes up to two retired
conditional branches a cycle from commit, queues them, trains one a cycle
through a seven-stage pipeline (six 128x64 corrector banks, two bias tables,
a threshold table, a 128-entry loop predictor in four 32x46 ways), and sends
every table write north as a 160-bit update record to the lookup copies in
the fetch partition. A 288-bit fetch bus crosses the block west to east in
exactly two cycles. It is one flat ASAP7 block, `rambutan_scl`, with ten
SRAM macros and `BIAS_DEPTH` = 320, built in two speed grades from the same
RTL and outline: 900 MHz (1,111 ps) at SS, release 1.0, and 1.0 GHz
(1,000 ps) at SS, release 1.1. Both releases carry the RTL of 2ef398c. The
RTL here carries two repairs of the handshake between `pclk` and `clk_core`
(179cb72 and 0b1d16f), and its layouts are signed off in both grades (runs
link-900 and link-1ghz); no release carries it yet.

![Routed block of the present RTL, 900 MHz](runs/link_900_routed.png)

The picture is the routed and filled 900 MHz block of run link-900 (macros
in the west and east columns, the fetch feedthrough band along the north
edge).

**Status.**

- **Present RTL (0b1d16f), 900 MHz, SIGNOFF PASS (run link-900).** The
  block was built from an empty build folder on a clean clone whose RTL,
  flow and settings are those of 0b1d16f and of the head (later commits
  change tests, documents, views and records only), at seven threads beside
  the 1.0 GHz build, in 209 minutes to GDS. The views were committed from that
  build (44ce57a), and the clone was moved to the head, where `make -n gds`
  listed no stage to run. `make signoff SIGNOFF_ARGS=--record` then ended
  SIGNOFF PASS with 30 checks passing and 4 not applicable (frozen,
  antenna, levels, and record, whose rows it wrote), and every own check
  passed: scan shift through 8 chains and its reset case, four-state,
  handshake, backend reports, record, power report and model test.
  `signoff run signoff/rambutan_scl.toml --release` on the same build at
  c237a00 passed with 31 checks and its 7 faults caught.
- **Present RTL, 1.0 GHz, SIGNOFF PASS (run link-1ghz).** Built the same
  way beside it, in 172 minutes to GDS, with the views committed from the
  build (4060081). `make signoff GRADE=1ghz SIGNOFF_ARGS=--record` ended
  SIGNOFF PASS with 30 checks passing and 4 not applicable, and every own
  check passed. `signoff run signoff/rambutan_scl_1ghz.toml --release` on
  the same build at c237a00 passed with 31 checks and its 7 faults caught.
- **Link repair (0b1d16f).** After two core resets close together, a
  second `COMMAND` write during the sweep could complete without being
  executed. `core_up` now changes only after the `pclk` side has seen its
  last change. The bench's `reset_core` run and a mode of
  `tests/handshake` fail on the RTL before the repair and pass on it. The
  record is "Link repair" in `runs/`. The earlier repair (179cb72, record
  "Handshake repair") mended three other faults seen at the ports.
- **ECO stages on these layouts.** The slew ECO split one net at 900 MHz
  and two at 1.0 GHz and routed again, and the port clock ECO moved two
  900 MHz port registers and routed again. The clock slew ECO
  (`flow/clock_slew_eco.tcl`) found no clock pin over its threshold in
  either grade, nor did the port clock ECO at 1.0 GHz, and they passed the
  block on unchanged. Both stay in the flow. The clock slew ECO last moved
  buffers in run repair-900b, and the port clock ECO in run repair-1ghz-b,
  both with the flow of ec58d0e.
- **900 MHz, release 1.0, commit 9dfb281, SIGNOFF PASS (run release-1.0).**
  From a clean clone of 9dfb281 and an empty build folder, `make signoff`
  built the block to GDS and the hand-off views, ended SIGNOFF PASS with 31
  checks passing and 3 not applicable, and every own check passed (144.5
  minutes); `signoff run signoff/rambutan_scl.toml --release` then passed
  with its 7 faults caught. The release is recorded in "Release 1.0" in
  `runs/`, and its notes are in "Rambutan-SCL release notes". The speed
  grades changed the SDC and the stage scripts, so the 900 MHz block was
  built again from a clean clone of afb9880 (run grades-900): every one of
  the 14 view checksums of release 1.0 came back (netlists, GDS, DEF, SPEF,
  LEF, Liberty, SDC, scan), and the new Vt mix view was added.
  `make signoff SIGNOFF_ARGS=--record` at af6242e on that build ended
  SIGNOFF PASS (30 checks, the recorded figures unchanged), and every own
  check passed; the make was stopped just after the model test had printed
  MODEL TEST PASS, before it wrote that last verdict line. At eec1ae4,
  `make -n gds` on that build folder lists no stage to run (the placed
  timing report, which `make gds` does not build, aside).
- **1.0 GHz, release 1.1, commit 50ad915, SIGNOFF PASS (run
  grade-1ghz-2).** From a clean clone of 50ad915 and an empty build folder,
  `make signoff GRADE=1ghz SIGNOFF_ARGS=--record` built the grade to GDS and
  its views, ended SIGNOFF PASS with 30 checks passing and 4 not applicable
  (frozen, antenna, levels, and record, whose rows that run wrote again
  unchanged), and every own check passed; make exited 0 after 313 minutes,
  part of them beside other runs.
  `signoff run signoff/rambutan_scl_1ghz.toml --release` then passed on that
  build in 44 minutes, with 31 checks passing and its 7 faults caught. The
  build gave the results of the first grade build (grade-1ghz-1, from
  9c46ea2): its 15 view checksums equal the committed ones, and the
  recorded figures are unchanged. The first build's
  sign-off had passed across two commits (9c46ea2 and 5d506e1, after the
  power workload's period was fixed), and its `--release` at d393c4f passed
  too. Commits after 50ad915 change only the records, the documents and the
  CI target, which no build stage reads. The runs are recorded in "1.0 GHz
  grade" in `runs/`.

The released RTL is 2ef398c (see RTL freeze).

## Targets against measured results

### Present RTL (0b1d16f), 900 MHz

Function targets are measured on the present RTL. Layout and sign-off
figures are those of the final database of run link-900, signed off at
44ce57a.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 999.5 branches per 1,000 cycles | 1000 | link-900, 44ce57a (sign-off's bench) |
| fetch bus latency | exactly 2 cycles | 2 | link-900, 44ce57a |
| retire to update record, empty queue | at most 9 cycles | 7 | link-900, 44ce57a |
| coverage | 90% lines and branches | 100% lines, 100% branches (sign-off) | link-900, 44ce57a |
| mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control (sign-off) | link-900, 44ce57a |
| handshake faults | one invalidate per `COMMAND` word; no word taken twice or finished on another word's acknowledge | 12 of 12 `presetn` phases with a late request synchronizer; 22 trials of short core resets; 10 of 10 reset bursts; 49 of 49 spacings of two close core resets and 20 of 20 `presetn` offsets in the sweep (bench `reset_core`) | link-900, 44ce57a (`tests/handshake`, sign-off's bench) |
| core reset figures (interface) | reads end with `apb_pslverr` from 3 `pclk` cycles after the fall; first status word within 12 cycles of the rise, or 15 after a close earlier reset | 64 of 64 trials; latest first clean read 54.6 ns of 60 and 59.6 ns of 75 | link-900, 44ce57a (`tests/handshake`) |
| setup at SS, 5% OCV, 33 ps uncertainty (sign-off) | slack at least 0 | +6.5 ps func, +119.7 ps shift | link-900, 44ce57a |
| hold at SS, TT and FF (sign-off) | slack at least 0; 5 ps at FF kept for the top | +27.9, +17.2, +8.7 ps (both modes) | link-900, 44ce57a |
| global route overflow | none | 0, with 25% of the tracks held back and placement at 0.65 | link-900 |
| detailed route | no marker | 0 router violations, 0 antenna nets (first route and the shift, slew and port clock ECO routes) | link-900 |
| cells as placed | about 47,000 | 47,485 (sign-off) | link-900, 44ce57a |
| die area | at most 15,190 um2 | 15,189 um2, the released outline (sign-off) | link-900, 44ce57a |
| core utilization, final | at most 70% (plan) | 68.6% (sign-off) | link-900, 44ce57a |
| static IR drop | 2% per rail | 1.26% VDD (8.8 mV), 0.95% VSS (sign-off) | link-900, 44ce57a |
| power layers (Floorplan) | signals on M1 to M7, power on M8 and M9 | missed: the grid of the releases, with M7 straps over the loop ways | link-900 |
| clock slew | at most 60 ps at TT | 32.3 ps (sign-off) | link-900, 44ce57a |
| port register skew | at most 55.55 ps | 48.9 ps SS, 52.6 ps TT, 53.3 ps FF (sign-off) | link-900, 44ce57a |
| slew | at most 320 ps | 270.4 ps worst, at SS (sign-off) | link-900, 44ce57a |
| Vt mix after closure | SLVT at most 28%, RVT at least 30% | SLVT 1.9%, LVT 14.9%, RVT 83.2% of 47,485 cells (`make backend_reports`, view) | link-900, 44ce57a |
| power at 900 MHz, workload | none set | 59.0 mW (sign-off, typical) | link-900, 44ce57a |
| scan shift, final netlist | every chain returns its pattern, resets held inactive | 8 of 8, no reset seen during shift | link-900, 44ce57a |
| hand-off views | equal to a new build | 9 of 9 rebuilt items pass, the committed views against the ones built from the signed-off database (sign-off's rebuilt) | link-900, 44ce57a |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable (record among them, as it wrote its rows) | link-900, 44ce57a |

### Present RTL (0b1d16f), 1.0 GHz

Figures of the final database of run link-1ghz, signed off at 4060081. The
bench, coverage, mutant and handshake figures are those of the 900 MHz
table, since both grades build from the same RTL, and the grade's own
sign-off measured the same ones.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty (sign-off) | slack at least 0 | +9.5 ps func, +174.1 ps shift | link-1ghz, 4060081 |
| hold at SS, TT and FF (sign-off) | slack at least 0; goal +5 ps | +26.8, +16.6, +8.8 ps (both modes) | link-1ghz, 4060081 |
| global route overflow | none | 0, with 25% of the tracks held back | link-1ghz |
| detailed route | no marker | 0 router violations, 0 antenna nets (first route and the shift and slew ECO routes) | link-1ghz |
| cells as placed | ceiling 94,000 | 48,119 (sign-off) | link-1ghz, 4060081 |
| die area, outline | the released outline | 15,189 um2, same macros and pins (sign-off; LEF view unchanged) | link-1ghz, 4060081 |
| core utilization, final | at most 70% (plan) | 68.9% (sign-off) | link-1ghz, 4060081 |
| static IR drop | 2% per rail, macros at 4.44 mW | 1.40% VDD (9.8 mV), 1.06% VSS (sign-off) | link-1ghz, 4060081 |
| power layers (Floorplan) | signals on M1 to M7, power on M8 and M9 | missed, as at 900 MHz: M7 straps over the four loop ways | link-1ghz |
| clock slew | at most 60 ps at TT | 29.0 ps (sign-off) | link-1ghz, 4060081 |
| port register skew | at most 50 ps | 19.5 ps SS, 27.0 ps TT, 31.5 ps FF (sign-off) | link-1ghz, 4060081 |
| slew | at most 320 ps | 293.5 ps worst, at SS (sign-off) | link-1ghz, 4060081 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 10.8%, LVT 8.5%, RVT 80.7% of 48,119 cells (`make backend_reports`, view) | link-1ghz, 4060081 |
| power at 1.0 GHz, workload | reported | 67.6 mW at TT, leakage 0.22 mW (sign-off) | link-1ghz, 4060081 |
| scan shift, final netlist | every chain returns its pattern | 8 of 8 | link-1ghz, 4060081 |
| hand-off views | equal to a new build | 9 of 9 rebuilt items pass (sign-off's rebuilt) | link-1ghz, 4060081 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable (record among them, as it wrote its rows) | link-1ghz, 4060081 |

### 900 MHz, release 1.0

Release 1.0 is the RTL before the handshake repairs (2ef398c).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | at least 999.5 branches per 1,000 cycles | 1000 | release-1.0, 9dfb281 (sign-off's bench) |
| fetch bus latency | exactly 2 cycles | 2 | release-1.0, 9dfb281 |
| retire to update record, empty queue | at most 9 cycles | 7 | release-1.0, 9dfb281 |
| coverage | 90% lines and branches | 100% lines, 100% branches (sign-off) | release-1.0, 9dfb281 |
| mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control (sign-off) | release-1.0, 9dfb281 |
| setup at SS, 5% OCV, 33 ps uncertainty (sign-off) | slack at least 0 | +17.4 ps func, +43.9 ps shift | release-1.0, 9dfb281 |
| hold at SS, TT and FF (sign-off) | slack at least 0; 5 ps at FF kept for the top | +30.0, +19.8, +8.4 ps (both modes) | release-1.0, 9dfb281 |
| global route overflow | none | 0 | release-1.0, 9dfb281 |
| detailed route | no marker | 0 router markers, 0 antenna nets (route, shift ECO and slew ECO routes) | release-1.0, 9dfb281 |
| cells as placed | about 47,000 | 47,821 after routing, fill, tap and decap aside (sign-off) | release-1.0, 9dfb281 |
| starting utilization | 54% | 54.0%, core 150.228 x 93.960 um, die 154.548 x 98.280 um | place-320, 2ef398c |
| die area | at most 15,190 um2 | 15,189 um2 (sign-off) | release-1.0, 9dfb281 |
| core utilization, final | at most 70% (plan) | 69.0% (sign-off) | release-1.0, 9dfb281 |
| static IR drop | 2% per rail | 1.26% VDD, 0.95% VSS (sign-off) | release-1.0, 9dfb281 |
| power layers (Floorplan) | signals on M1 to M7, power on M8 and M9 | missed: M7 straps over the four loop ways carry power, joined to each way's M4 supply bars and through M8 to M9; with M8 and M9 alone the drop was 3.61% VDD and 2.63% VSS at loop way 3 | pass-320 (M8 and M9 alone), release-1.0 |
| clock slew | at most 60 ps at TT | 30.6 ps (sign-off) | release-1.0, 9dfb281 |
| port register skew | at most 55.55 ps | 34.9 ps SS, 37.9 ps TT, 38.6 ps FF (sign-off) | release-1.0, 9dfb281 |
| slew | at most 320 ps | 275.3 ps worst, at FF (sign-off) | release-1.0, 9dfb281 |
| Vt mix after closure | SLVT at most 28%, RVT at least 30% | SLVT 1.4%, RVT 83.1% of 47,821 cells (`make backend_reports`) | release-1.0, 9dfb281 |
| power at 900 MHz, workload | none set | 59.5 mW (sign-off, typical) | release-1.0, 9dfb281 |
| scan shift, final netlist | every chain returns its pattern, resets held inactive | 8 of 8, no reset seen during shift | release-1.0, 9dfb281 |
| hand-off views | equal to a new build | 8 of 8 committed views byte-identical to the rebuilt ones (sign-off's rebuilt) | release-1.0, 9dfb281 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, 3 not applicable; `--release` passes, 7 of 7 faults | release-1.0, 9dfb281 |

### 1.0 GHz, release 1.1

Release 1.1 is the RTL before the handshake repairs (2ef398c). The grade's limits are the specification's for 1.0 GHz
(`signoff/rambutan_scl_1ghz.limits.toml`). Sign-off figures are from the
final database of run grade-1ghz-2 (a clean build at 50ad915), which equal
those of grade-1ghz-1.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 33 ps uncertainty (sign-off) | slack at least 0 | +17.3 ps func, +145.3 ps shift | grade-1ghz-2, 50ad915 |
| hold at SS, TT and FF (sign-off) | slack at least 0; goal +5 ps | +26.7, +16.7, +8.3 ps (both modes) | grade-1ghz-2, 50ad915 |
| reset and crossing bound | 1,000 ps | met in both modes (sign-off slack) | grade-1ghz-2, 50ad915 |
| port budgets | 405/450 ps fetch, 504/450 ps retire, 540 ps record | met (sign-off slack) | grade-1ghz-2, 50ad915 |
| global route overflow | none | 0 | grade-1ghz-2, 50ad915 |
| detailed route | no marker | 0 router markers, 0 antenna nets (route, shift ECO and slew ECO routes) | grade-1ghz-2, 50ad915 |
| cells as placed | ceiling 94,000 | 48,053 (sign-off) | grade-1ghz-2, 50ad915 |
| die area, outline | the released outline | 15,189 um2, same macros and pins (sign-off, floorplan check) | grade-1ghz-2, 50ad915 |
| core utilization, final | at most 70% (plan) | 68.8% (sign-off) | grade-1ghz-2, 50ad915 |
| static IR drop | 2% per rail, macros at 4.44 mW | 1.40% (9.8 mV, sign-off) | grade-1ghz-2, 50ad915 |
| power layers (Floorplan) | signals on M1 to M7, power on M8 and M9 | missed, as at 900 MHz: M7 straps over the four loop ways | grade-1ghz-2, 50ad915 |
| clock slew | at most 60 ps at TT | 30.6 ps (sign-off) | grade-1ghz-2, 50ad915 |
| port register skew | at most 50 ps | 25.0 ps SS, 19.4 ps TT, 20.1 ps FF (sign-off) | grade-1ghz-2, 50ad915 |
| slew | at most 320 ps | 259.8 ps worst, at SS (sign-off) | grade-1ghz-2, 50ad915 |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 10.9%, LVT 8.7%, RVT 80.3% of 48,053 cells (`make backend_reports`, view) | grade-1ghz-2, 50ad915 |
| power at 1.0 GHz, workload | reported | 67.2 mW at TT (sign-off), against 59.5 mW at 900 MHz; leakage 0.21 mW, of which SLVT 0.20 mW, LVT 0.007 mW, RVT 0.005 mW | grade-1ghz-2, 50ad915 |
| bench goals | as 1.0 | 1000 branches per 1,000 cycles, fetch 2 cycles, retire to record 7 cycles | grade-1ghz-2, 50ad915 |
| scan shift, final netlist | every chain returns its pattern | 8 of 8 | grade-1ghz-2, 50ad915 |
| hand-off views | equal to a new build | 15 of 15 view checksums of grade-1ghz-2 equal to the views committed from grade-1ghz-1 (manifest check, sign-off's rebuilt) | grade-1ghz-2, 50ad915 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable (frozen, antenna, levels; record, whose rows that run wrote); `--release` on that build: SIGNOFF PASS, 31 checks pass, 3 not applicable, 7 of 7 faults caught | grade-1ghz-2, 50ad915 |

Figures before sign-off come from the flow's own estimates and the SRAMs'
typical-only Liberty, so they are estimates. Run records are in `runs/`;
sign-off's figures of the recorded run are in `runs/signoff.csv`. The block
is flat: timing across a hierarchy of hardened blocks does not apply to it,
and its single timing run covers every path.

## RTL freeze

The RTL was frozen at commit 2ef398c with `BIAS_DEPTH` = 320, and both
releases carry it. The changes since are two repairs of the handshake, for
faults seen at the ports: 745480c and 179cb72 (record "Handshake repair")
and 0b1d16f (record "Link repair"). Each fault has a test that fails on the
RTL before its repair. The outline that 54% starting utilization gave it is
fixed in `flow/config.mk` (`CORE_SIZE`): core 150.228 x 93.960 um, die
154.548 x 98.280 um. From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rambutan_scl.sv` is the top |
| `tb/` | self-checking testbench, scoreboard and the project's fakeregfile models |
| `model/` | reference model in Python, trace generator and the model's own checks |
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes and the release notes (`release_notes.rst`) |
| `flow/` | SDC, Yosys and OpenROAD stage scripts, settings (`config.mk`, `backend.mk`) |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | scan shift, four-state and handshake simulations (the latter two share `tests/common/`), test inputs in `tests/cases/` |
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
the four-state Icarus run with its fault case, and the handshake run
(`tests/handshake/run_handshake.sh`: a short `presetn` against a request
synchronizer held one cycle late, short core resets around `COMMAND`
writes, bursts of short core and `presetn` resets before `COMMAND` and
`CONTROL` writes in the sweep, and `STATUS` reads held to the `apb_pslverr`
bounds after a core reset falls and rises). Beside them it builds the
1.0 GHz grade in `build/1ghz` through its floorplan and scan flop swap, and
runs `signoff run signoff/rambutan_scl_1ghz.toml --early` on that database.
The grade shares the 900 MHz outline and floorplan, so CI places only the
900 MHz block.

## Make targets

| target | result |
|---|---|
| `make synth` | `build/flow/1_synth.v` |
| `make floorplan` | floorplan, grid and scan flop swap |
| `make place` | placed, stitched and repaired database with a timing report |
| `make cts`, `shift_hold`, `global_route`, `detail_route`, `eco`, `fill`, `final`, `gds` | the back-end stages in `flow/backend.mk`; `shift_hold` repairs shift-mode hold after the tree; `eco` repairs the routed block on its extraction in func mode, then in shift mode, and routes it again once; the slew ECO (`flow/slew_eco.tcl`) splits the loads of nets that the route left near the slew limit and routes again, and passes the block on unchanged where no net is near it; the clock slew ECO (`flow/clock_slew_eco.tcl`) moves the leaf buffer of any register clock pin over 60 ps at SS to the centre of its sinks and routes again, and likewise passes the block on where none is over; a threshold-voltage swap (`flow/vt_swap.tcl`) then mends the last setup and slew misses with no wire changed |
| `make backend_reports`, `make check_utilization` | the project's own clock (SS, TT, FF), utilization and Vt mix reports on the final database; the utilization check alone |
| `make record` | the timing record: worst setup (SS) and hold (FF, both modes) paths split into cell, wire and clock, the worst slack of each port group, each exception with its coverage and reason, hold cells by endpoint class and stage, clock arrivals at SS, TT and FF |
| `make views`, `make views_power`, `make views_commit`, `make model_test` | the hand-off views from the final database (`flow/views.mk`) with their manifest; the power and IR report from sign-off's figures; the copy of the committed views into `views/`; the test of the timing models against flat timing |
| `make signoff` | everything to GDS, `make views`, then `signoff run signoff/rambutan_scl.toml` on every check (modes func and shift, SS, TT and FF; it compares the committed views with the ones just built), the scan shift simulation through every chain of the final netlist and its reset-pulse case, the four-state run, the handshake run, `backend_reports`, `record`, `views_power` and `model_test`; verdicts in `build/signoff/verdicts.txt`, and the target fails unless the sign-off says SIGNOFF PASS and every own check passes |
| `make ci` | the continuous-integration checks |

Every target builds the 900 MHz block unless `GRADE` names another grade:
`make signoff` builds and signs off the 900 MHz block in `build/flow`,
`build/views` and `build/signoff`, and `make signoff GRADE=1ghz` the 1.0 GHz
grade in `build/1ghz` against `signoff/rambutan_scl_1ghz.toml`. A grade's
settings are in `flow/grade_GRADE.mk`, read after `flow/config.mk` and
`flow/backend.mk`; the SDC takes the grade's period and port budgets from
its own table, and the grade's views are committed under `views/1ghz`.

The flow runs at 7 threads (`THREADS` in `flow/config.mk`), so that both
grades build side by side on 15 cores. Two builds side by side from one
scan-stitched database (run signoff-320d and its twin) gave byte-identical
databases, netlist, DEF and views; before the mirroring of `flow/mirror.tcl`
replaced the stock `optimize_mirroring`, whose order among nets of equal
length follows heap addresses, the tree stage gave a different database
each time (record "Repeatable build and views at BIAS_DEPTH 320"). Those
builds ran at 14 threads; builds at 7 were not repeated, and runs at
different counts were not compared.

## Rebuilding from a clean checkout

At the head of the repository `make signoff` and `make signoff GRADE=1ghz`
build the present RTL with the present flow. In runs link-900 and
link-1ghz, from empty build folders at seven threads side by side, the
900 MHz block took 209 minutes to GDS (four whole routes of 37 to 47
minutes) and the 1.0 GHz block 172 minutes (three whole routes of 38 to 40
minutes); `make views` took 5 to 6 minutes and `make signoff` on the
built folder 33 minutes (1.0 GHz) and 28 minutes (900 MHz). The
releases build from their commits:

    git clone <repository> rambutan-scl && cd rambutan-scl
    git checkout 50ad915                      # release 1.1; both grades build from it
    make signoff GRADE=1ghz                   # the 1.0 GHz grade in build/1ghz
    signoff run signoff/rambutan_scl_1ghz.toml --release --out /var/cache/rambutan-1.1-release

The 900 MHz block of release 1.0:

    git clone <repository> rambutan-scl && cd rambutan-scl
    git checkout 9dfb281                      # release 1.0 (tag v1.0 where the tags were fetched)
    mkdir -p /var/cache/rambutan-1.0 && ln -s /var/cache/rambutan-1.0 build   # optional: build folder off the checkout
    make signoff                              # block, views, sign-off and own checks
    signoff run signoff/rambutan_scl.toml --release --out /var/cache/rambutan-1.0-release

In run release-1.0 the detailed router reported a peak of 19.3 GB of memory
(in the shift ECO's route), and the build folder took 3.8 GB of disk. The
views land in `build/views`, and sign-off compares the committed ones with
them. `make views` alone rebuilds the views from an existing final database.

Wall times at 14 threads, from run release-1.0 (clean clone, empty build
folder), from the file times of each stage's output:

| stage | minutes |
|---|---|
| synthesis, floorplan, grid, scan swap | 1.2 |
| global placement | 4.8 |
| scan stitch, detail placement, placement repair | 2.6 |
| clock tree and its repair | 13.5 |
| shift-mode hold | 1.0 |
| global route and repair | 6.4 |
| detailed route | 21.4 |
| func ECO | 4.4 |
| shift ECO and whole route | 26.4 |
| slew ECO and whole route | 27.4 |
| threshold swap, fill, final database, GDS | 6.0 |
| views | 5.4 |
| sign-off command | 10.1 |
| own checks after sign-off | 14.0 |
| `make signoff` in all | 144.5 |
| `signoff run signoff/rambutan_scl.toml --release`, beside the own checks | 19.4 |

So a release takes about two and a half hours from an empty build folder.
The first 26 minutes of that run overlapped another sign-off run at the
lowest priority, and its own checks overlapped its `--release` run.

A stage runs again exactly when the content of one of its inputs changed
since its output was built, whatever the file dates: its scripts and every
file that they source, the settings that they read and the files that those
settings name (the SDC, `flow/rc.tcl`, the RTL), and the build files that it
reads. `flow/stamps.py` keeps a stamp of those inputs for every stage in
`build/flow/stamps/`, and `make -n gds` lists each stage that is out of date
with the input that changed. A stage after one that ran again is kept when
that one wrote the same output.

## Open items

Open for the present RTL, and why:

- No release carries it. Both grades were built from empty folders at the
  present RTL and flow, and both `--release` runs passed, but the builds
  ran on clones of a commit that the history no longer holds (its tree
  differs from 0b1d16f's in tests only), so a release would first need a
  build at its own commit.
- The 900 MHz margins are thin: setup at SS +6.5 ps, hold at FF +8.7 ps,
  and port register skew 53.3 ps at FF against 55.55 ps. The port clock
  ECO judges skew at SS (48.9 ps there, under its 50 ps threshold).
- The flow routes the whole block four times in the 900 MHz grade (first
  route, shift, slew and port clock ECOs) and three times in the 1.0 GHz
  grade (first route, shift and slew ECOs), 37 to 47 minutes each at seven
  threads, and each route moves setup (at 900 MHz on the flow's
  extraction, +11.9 ps after the func ECO, -15.4 ps after the shift ECO's
  route and -17.4 ps after the port clock ECO's, which the threshold swap
  then mended to +6.5 ps). Routing
  only the touched nets was not tried again after its earlier stops on
  pins without an access point.
- The figures of 12 and 15 `pclk` cycles after a core reset rest on the
  derivation in the plan, with every synchronizer resolving late. The tests
  see no synchronizer resolve late, and their latest first clean read was
  59.6 ns after the rise.
- The legalization fallback after the tree searches up to 60 um. In run
  repair-1ghz it put repair cells up to 60.4 um from their pins, and a fetch
  input path then read -712.1 ps through two hold buffers.
- The bench (`tb/rambutan_scl_tb.sv`) still declares the block's port
  signals and instance on its own, as do the four-state and handshake
  tests through their shared `tests/common/dut_instance.svh`; the bench
  does not include that file.
- The configuration of a command word that waits for the sweep is loaded
  at once, but no port can show it: no branch trains before the sweep ends.
- Power on M7 over the loop ways, against the Floorplan requirement of
  power on M8 and M9 only, in both grades and in every layout of the
  present flow. A loop way is 6 um wide, so only one M9 strap of each net
  crosses it, and the nine stacks of a net gave 3.61% drop on VDD and
  2.63% on VSS at loop way 3 (run pass-320), against 2%. M7 straps 1.08 um
  apart over each way, joined to its M4 supply bars and through M8 to M9,
  brought the drop under 2%. Supplying the ways from M8 and M9 alone, by
  way positions against the M9 pitch or by denser M8 and M9 straps over
  them, was not tried.

Open for the releases:

- The grade's thin margins: setup at SS +17.3 ps and hold at FF +8.3 ps,
  against the +5 ps goal.
- The grade's flow still routes the whole block three times (first route,
  shift ECO, slew ECO), as the 900 MHz flow does. Moving the shift-mode hold
  repair and the slew margin ahead of the first route, so that the ECOs
  route only the nets that they touch, was not tried.
- The grade's reset bypass pass and SLVT tree were judged on placed and tree
  databases of one build each; the local history clock-gate enables and the
  bias table offset-to-value paths remain the worst paths (+17.3 to +41 ps,
  `runs/grade_1ghz_paths.txt`).
- CI took 1,369 s on the landing that placed the 1.0 GHz grade beside the
  900 MHz block, over its 20-minute aim. It now builds the grade through its
  floorplan only (2142180); on this machine that CI passed in 1,423 s while
  a grade build and a release run shared the cores, so its time on an idle
  machine was not measured.
- Builds of the grade repeated at 14 threads only (grade-1ghz-1 and
  grade-1ghz-2).

For the 900 MHz block of release 1.0, which stays as released:

- Thin margins. Setup at SS has 17.4 ps and hold at FF 8.4 ps, against the
  5 ps at FF that the block keeps for flat timing at the top. The whole
  routes of the shift and slew ECOs move wires again; a net that such a
  route leaves over the slew limit is split, but a setup or hold move is
  mended only by the threshold swap.
- The register-file macros have typical-only Liberty and no layout: every
  figure that rests on their timing or power (4 mW a macro assumed) is an
  estimate, and they are black boxes under their LEF names in the GDS.
- The timing models carry no OCV derate and one, late, clock-to-output arc
  an output; the margins that the top must add are in the integration notes
  (Hand-off views).
- Capture in test mode is not timed, and the drop of the top's grid is not
  analysed. Sign-off's equivalence compares with `scan_en` = 0 only; shift
  is covered by the project's scan shift simulation of every chain.
- Two control mutants survive sign-off's draw, both a sweep offset bit of a
  bias table inverted; the reasoning that no test can tell them from the
  design is in the bench record, and no tool proved them equivalent.
- Builds were compared at 14 threads only (release-1.0 and grades-900).
- The touched-net search of `flow/slew_eco.tcl` repeats that of
  `flow/eco.tcl`, and its SPEF and SDC reading repeats `flow/vt_swap.tcl`;
  they were left so that the released stage scripts stay as signed off.
  `flow/clock_slew_eco.tcl` repeats the slew ECO's touched-net search and
  whole route (14 lines); a shared procedure would change the slew ECO's
  script and so rerun its whole route in every build folder, and was not
  made.
- The global router detours about a hundred clock nets; the clock-gate
  copies and the ungated-tree fix keep the port registers off them.
- Until 40c5767 `make signoff` exited 1 even when every verdict passed; see
  the record of signoff-320e.

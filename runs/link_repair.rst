Link repair
===========

After two core resets close together, the handshake between ``pclk`` and
``clk_core`` could run one acknowledge behind, and a second ``COMMAND`` write
made during the sweep then completed without being taken. The repair
changed ``cdc_handshake`` (0b1d16f), and both grades were laid out again
from that RTL with the flow, outline and floorplan of the handshake repair.

Fault
-----

The bench's case is two core resets, 3.1 and 0.9 ns wide, the second
falling 13.25 ns after the first, at a fixed phase of both clocks.

- ``core_up`` rose after the first reset, and the first stage of
  ``u_core_up_sync`` took the high value just before the second reset
  cleared ``core_up`` again.
- ``core_up`` then rose again at once, because ``link_seen`` still showed
  the ``pclk`` side's view of the first reset. ``core_up_seen`` therefore
  read 1, 0 and 1 in three consecutive ``pclk`` cycles.
- A word started in the first of those cycles was taken by the core and
  then dropped by the ``pclk`` side in the second. Its acknowledge reached
  the ``pclk`` side after the next word had started, and that word
  finished on it.
- From then on every word finished on the acknowledge of the word before.
  Nothing showed at the ports until the core held a word back. The second
  ``COMMAND`` word during the sweep completed while the first command
  still waited (after 3 wait cycles in a probe with the resets 18.25 ns
  apart), and it was never executed. ``STATUS.epoch`` ended at 1.

Repair
------

- ``core_up`` now changes only after the ``pclk`` side has seen its last
  change. A reset that arrives before a rise has come back holds
  ``core_up`` high until it has. A new flop, ``core_linked``, rises with
  ``core_up`` and falls at the reset, and it enables the take and the
  acknowledge, so the core takes no word while ``core_up`` is held. The ``pclk`` side therefore sees each rise and fall once, and
  a word that it drops because the core went down was never taken.
- After a fall has come back, the core reads the request one edge after
  the link (``link_settled``), because the ``pclk`` side can raise a request
  at the edge at which it sees the core go down.
- A word cut off by ``presetn`` needed no change. The core clears its
  acknowledge within four ``clk_core`` edges of the assertion, and the next
  word finishes on samples taken at least 10 ns after it (the plan,
  "Resets").
- The hold adds one trip of ``core_up`` to the ``pclk`` side and back. The
  interface now gives 15 ``pclk`` cycles from the rise to the first status
  word when the reset falls less than 11 cycles after the rise of an
  earlier one, and 12 otherwise as before.

Tests
-----

The new cases sit in the bench's ``reset_core`` run, which keeps the bench
at twelve runs, and in two new modes of ``tests/handshake``. Each was run
on the RTL before the repair (b8eaf92) and on the repair (0b1d16f).

.. list-table::
   :header-rows: 1

   * - case
     - b8eaf92
     - 0b1d16f
   * - two core resets of 3.1 and 0.9 ns, the second moved 8 to 20 ns after
       the first in 0.25 ns steps, then two ``COMMAND`` writes in the sweep
       (``reset_core``)
     - fail: at 13.25, 13.75, 14.25, 14.75 and 15.25 ns the second write
       completed in the sweep and gave no record
     - pass, 49 of 49
   * - a 1 ns ``presetn`` pulse in the sweep, moved over one ``pclk`` period
       in 0.25 ns steps, then two ``COMMAND`` writes (``reset_core``)
     - pass, 20 of 20
     - pass, 20 of 20
   * - ten seeded bursts of one to three short core resets, some with a
       ``presetn`` pulse, then ``COMMAND`` and ``CONTROL`` writes in the
       sweep (``+reset_bursts``)
     - fail: burst 7 (resets of 2.407, 0.309 and 1.423 ns, 22.540 and
       22.334 ns apart) gave 2 records for 3 writes
     - pass, 10 of 10
   * - ``STATUS`` reads against the core reset figures, 64 trials
       (``+reset_figures``)
     - pass, latest first clean read 54.6 ns of 60 and 56.4 ns of 75
     - pass, 54.6 ns of 60 and 59.6 ns of 75
   * - the other eleven bench runs, ``tests/handshake`` default and
       ``+core_resets``, four-state
     - pass
     - pass

On 0b1d16f, ``signoff run signoff/rambutan_scl.toml --only
lock,design,bench,coverage,mutants`` passed, with the same two surviving
control mutants as before (``sweep_offset`` bits of ``u_bias1``). The
``reset_core`` run takes 2.5 s of Verilator time against 0.33 s before. No
test sees a synchronizer resolve late, so the figures of 12 and 15 cycles
rest on the derivation in the plan.

Layout runs
-----------

Both grades were built from empty build folders at seven threads, side by
side, on clean clones whose RTL, flow and settings equal those of 0b1d16f.
The flow is that of ec58d0e, which built the signed-off databases of the
handshake repair. The views were then committed from the builds (44ce57a
and 4060081), the clones moved to those commits, where ``make -n gds``
listed no stage to run, and ``make signoff`` ran there.

.. list-table::
   :header-rows: 1

   * - stage (flow's own setup WNS at SS, ps)
     - link-900
     - link-1ghz
   * - global route, after repair
     - +40.2, overflow 0
     - +9.6, overflow 0
   * - detailed route
     - 0 violations, 0 antenna nets
     - 0 violations, 0 antenna nets
   * - func ECO
     - +11.9
     - +12.0
   * - shift ECO and whole route
     - -15.4 after the route
     - +3.9 after the route
   * - slew ECO
     - one net of 61 loads split; whole route, -14.9
     - two nets of 56 and 60 loads split; whole route, -3.5
   * - clock slew ECO
     - no pin over 60 ps at SS; block passed on
     - no pin over 60 ps at SS; block passed on
   * - port clock ECO
     - two registers moved; whole route, -17.4
     - none over 45 ps; block passed on
   * - threshold swap
     - 5 swaps, +6.5
     - 9 swaps, +9.5
   * - wall time to GDS
     - 209 minutes
     - 172 minutes

Every whole route ended with 0 violations and 0 antenna nets.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (900 MHz) and ``make signoff
GRADE=1ghz SIGNOFF_ARGS=--record`` each ended SIGNOFF PASS at the first
round, with 30 checks passing and 4 not applicable (frozen, antenna,
levels, and record, whose rows they wrote), and every own check passed:
scan shift and its reset case, four-state, handshake, backend reports,
record, power report and model test.

::

    SIGNOFF PASS rambutan_scl: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS rambutan_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

``signoff run --release`` then ran on both builds at c237a00, beside each
other, and passed with 31 checks and 7 of 7 faults caught in each::

    SIGNOFF PASS rambutan_scl: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS rambutan_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - repair-900b
     - link-900
     - repair-1ghz-b
     - link-1ghz
   * - setup at SS, func / shift (ps)
     - +29.5 / +91.9
     - +6.5 / +119.7
     - +10.8 / +103.2
     - +9.5 / +174.1
   * - hold at SS / TT / FF (ps)
     - +27.8 / +18.8 / +8.9
     - +27.9 / +17.2 / +8.7
     - +28.5 / +16.8 / +8.1
     - +26.8 / +16.6 / +8.8
   * - clock slew at TT (ps)
     - 48.9
     - 32.3
     - 41.7
     - 29.0
   * - port register skew, SS / TT / FF (ps)
     - 45.9 / 49.6 / 50.1
     - 48.9 / 52.6 / 53.3
     - 26.6 / 30.6 / 32.8
     - 19.5 / 27.0 / 31.5
   * - slew, worst (ps)
     - 278.2
     - 270.4
     - 309.0
     - 293.5
   * - cells as placed, utilization
     - 48,054, 69.4%
     - 47,485, 68.6%
     - 48,819, 69.8%
     - 48,119, 68.9%
   * - IR drop, VDD
     - 1.26%
     - 1.26%
     - 1.40%
     - 1.40%
   * - power, workload at TT (mW)
     - 59.7
     - 59.0
     - 68.1
     - 67.6

The 900 MHz block has the thinner margins of the two: setup +6.5 ps at SS,
and port skew 53.3 ps at FF against 55.55 ps. The port clock ECO judges
skew at SS, where the two registers that it moved had been over 50 ps; at
FF the fetch stage 2 valid register reads 53.3 ps from the mean.

Not checked
-----------

- No test sees a synchronizer resolve a cycle late. The bounds of 12 and
  15 ``pclk`` cycles after a core reset come from the derivation in the
  plan, and the tests measured at most 59.6 ns.
- The ``presetn`` sweep in the sweep passes on the RTL before the repair
  too, as the plan's bound says. It guards the rule but did not show a
  fault.
- The builds were not repeated, so their repeatability at seven threads
  was not checked.

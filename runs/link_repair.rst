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
  ``core_up`` high until it has, and a new flop, ``core_linked``, enables
  the take and the acknowledge only while the core is up and the link has
  gone round. The ``pclk`` side therefore sees each rise and fall once, and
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

Run 08: whole sign-off with the project's faults
================================================

``signoff run signoff/memtable_engine.toml`` (four jobs, 57 minutes) on the layout
of run 07, after the configuration gained its two faults: a lost reset of the
response valid register, which ``make xcheck`` must catch, and a scan chain that
skips a flop, which ``make scan-shift`` must catch. The RTL, constraints and
layout are those of run 07, so the flow was not run again.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 30 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS memtable_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure lay within 2% of ``runs/signoff.csv`` from run 07, so the record
check passed and the file was not written again. Nothing failed and nothing
was left unchecked that the configuration names. Frozen and rebuilt have
nothing to judge, since there is no ECO and no committed view, the kit has no
antenna rules, and the block has no hardened level below it.

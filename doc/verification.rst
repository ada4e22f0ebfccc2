Rampion-SRA verification
========================

The top-level testbench drives the engine from its ports alone, with models of the host and of the device cache, and checks every port against the reference model and the port rules of the Rampion-SRA interface manual. It has twelve runs.

Coverage
--------

Line and branch coverage of the RTL are taken with Verilator's line coverage (``--coverage-line``) on a build of the testbench, over all twelve runs merged. Only the RTL files count. The testbench, the SRAM models and the simulation model of the clock-gate cell are left out. ``make coverage`` builds, runs and judges in about 95 s on four cores, and CI runs it at every landing. It fails when either figure is under 90%, when a run does not end with BENCH PASS, or when a run leaves no coverage data. The points not reached are listed by file in ``build/cov/uncovered.txt``.

Verilator gives a point to each block of statements: the body of an always block, of each case item and of each arm of an if. These are the line points. A branch point is one arm of a decision: the taken and the not-taken arm of every if (the not-taken arm counts even without an else), and the true and the false arm of every ?: in procedural code. Case items are counted as line points. Continuous assignments have no points. The instances of a module and the copies from a generate loop share one point at each source location, so a point is covered when any of them reaches it. Every single run already scores above 90% on this count, so the bar says less about this design than its figure suggests.

========= ====== ======= =======
figure    points covered percent
========= ====== ======= =======
line      209    209     100.00
branch    354    354     100.00
========= ====== ======= =======

These figures come from ``make coverage`` on the RTL freeze (run rtl-freeze). The sign-off command's own coverage check (``signoff run signoff/rampion.toml --only coverage``) counts source lines and case items instead, and gave 978 of 978 lines and 419 of 419 branches on the RTL before the freeze. The last branch to be reached was the write of the 32nd entry of a slice's parked order, which needs every slot of the slice PARKED at once. The locks and drains run reaches it at FREE_MIN 1 by holding hrsp low, so that the drain waits for a response credit while the 32nd Writeback parks. No code is excluded. ``make coverage-selftest`` shows the check failing on a threshold just above the latency run's own branch figure and on a workload run stopped by its watchdog.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic.

=============================================== ========== ==============
bench                                           all        control logic
=============================================== ========== ==============
before the response backlog check               25 of 30   18 of 20
with the response backlog check                 26 of 30   18 of 20
=============================================== ========== ==============

The backpressure run releases a backlog of 48 published responses and requires them on 48 consecutive link_clk cycles, because a published message's first beat is driven as soon as the egress output register is free. This catches a stuck term in the egress output queue's room check. The mutant run takes about 18 minutes on four cores.

The backpressure run also holds lsnp_ready low while every slice posts Writebacks for three parked dirty lines, then raises it and requires all 24 pulls and an idle engine. This is the check on the device snoop staging, which has two entries and no overflow check of its own. On a copy of the design with three device snoop credits per slice the run failed with 17 pulls and seven slots stuck in FILL, and it passes on the design. None of the other runs ever filled a staging.

The survivors change nothing that the interface manual specifies:

* a stuck bit 4 of a crossbar snoop credit count, which never exceeds REQ_DEPTH (8),
* a stuck bit of the egress round-robin mask, which changes only the order of messages of different slices, and that order is free,
* the data buffer's gate enable and one slice gate's test enable held at 1, which cost only power,
* a new-head flag raised when the snoop queue empties, which the hold does not read in the following cycle,
* the valid bit of one parked-order entry ignored in its match, which changes nothing because a removed slot is always in the order.

Known weaknesses
----------------

* The aging check in the bank stream run waits at most 4 cycles for a local head at AGE_MAX 255 against its own guard of more than 2, and part of that wait comes from a Writeback waiting for a device snoop credit. With three credits per slice the guard trips, which is a failure of the stimulus rather than a detection. The run should hold the local head much longer.
* After the staging check fails, the rest of the backpressure run runs into settle time-outs and the watchdog, so a failure there takes minutes.

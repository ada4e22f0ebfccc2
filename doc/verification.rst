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
crossbar leg stage, before the chained locks    25 of 30   18 of 20
crossbar leg stage, with the chained locks      26 of 30   18 of 20
crossbar hold on the snoop's line               26 of 30   18 of 20
=============================================== ========== ==============

The backpressure run releases a backlog of 48 published responses and requires them on 48 consecutive link_clk cycles, because a published message's first beat is driven as soon as the egress output register is free. This catches a stuck term in the egress output queue's room check. The mutant run takes about 18 minutes on four cores.

The backpressure run also holds lsnp_ready low while every slice posts Writebacks for three parked dirty lines, then raises it and requires all 24 pulls and an idle engine. This is the check on the device snoop staging, which has two entries and no overflow check of its own. On a copy of the design with three device snoop credits per slice the run failed with 17 pulls and seven slots stuck in FILL, and it passes on the design. None of the other runs ever filled a staging.

The crossbar's leg stage changed the draw, and one new survivor inverted bit 4 of slot 10's set in slice 2's snoop match. The locks and drains run now also chains locks in every slice. It puts 32 dirty E lines in all 32 slots at once, holds every pull so that each slot keeps its set in FILL, and then queues two host snoops for each slot in slot order, one to another line of the slot's set and one to the slot's own line, before it releases the pulls one at a time. Only the first pair meets an empty queue, so every later snoop reaches the head of its queue behind one that waited, which is the path of the snoop match's next-head compare. Neither snoop may be answered while its slot holds the set, the other line must get RspI without a device snoop, and the model checks the own line's outcome and the order. Each slice runs it on a set pattern and on its complement, so that every slot holds both values of every set bit (288 of 288 in each slice). On a copy of the design with that bit inverted the run failed (slice 2 answered a snoop while slot 10 held its set in FILL), and it passes on the design. It adds about 41 us of simulated time to the run.

The crossings run ends with the snoop hold cases of the interface manual's Order and crossings, after a fresh start: a stream of local requests into slice 2, aimed at another set, at another line of a line A's set, at A itself and at A with dropped opcodes, with SnpData A and one snoop to each other slice sent while it lasts, and a local head of slice 5 waiting on a set locked by a held pull, with five snoops behind it. Every snoop to an idle slice must be answered at edge 11. SnpData A must be answered within 15 edges for a stream to another line, and within one set turn (4 cycles) for each request to A that lreq took up to two turns after its read for a stream to A, during which lreq must take nothing for two turns and must take requests again after the answer. The same cases run alone with ``+test=snoop_hold``. On the crossbar before its hold was limited to the snoop's line, they fail with 19 errors (SnpData A answered after 449 to 476 edges, no snoop to another slice answered during the streams, and none of the five snoops answered while the pull was held), and seeds 2 to 9 give the same. The mutant draw of this RTL, with the same 26 of 30 and 18 of 20 and the same six survivors, has no mutant in the line compare or the lreq close. Of 14 mutants of that logic, switched in a copy of the crossbar and each run against these cases and the crossings run, 13 fail. The survivor drives the lreq close from the hold without the snoop's valid, which needs the stale address left at the ingress head after a pop to equal a stuck request's line, and no run makes that case.

The survivors change nothing that the interface manual specifies:

* a stuck bit 4 of a crossbar snoop credit count, which never exceeds REQ_DEPTH (8),
* a stuck bit of the egress round-robin mask, which changes only the order of messages of different slices, and that order is free,
* the data buffer's gate enable and one slice gate's test enable held at 1, which cost only power,
* a new-head flag raised when the snoop queue empties, which the hold does not read in the following cycle (survivor 101, proven below),
* the valid bit of one parked-order entry ignored in its match, which changes nothing while a removed slot is always in the order (survivor 106, proven below on one assumption).

Survivor proofs
~~~~~~~~~~~~~~~

``make formal`` proves the last two of these claims with SymbiYosys by k-induction, each on a copy of the module with the survivor's change applied at run time, beside the unchanged module on the same inputs. It takes about 3.5 minutes and CI runs it.

For survivor 101 the slice's snoop queue (8 entries) drives both copies of the snoop order, and every other input is free, local queue included. Nothing is assumed beyond a reset in the first cycle. The proof shows the hold equal in both copies at every cycle, with the two facts that carry it: the new-head flags differ only while the queue is empty, and the kept masks differ only while the fresh mask is selected.

For survivor 106 the slot table with its parked order drives a changed copy of the order from the same insert, remove and slot. The proof shows the order's head valid equal in both, and its head equal whenever the head is valid. It holds only under one assumption, which is not proven: the slot table is never asked to park a slot that is already parked. That rests on the device cache answering each device snoop exactly once, as the interface manual requires, and on done events naming only slots whose line went out, both outside the proof's scope. Under it the proof also shows that the valid entries are contiguous from entry 0 and as many as the parked slots, that they are distinct, and that a slot is in the order exactly when it is parked. The facts are split over eight runs, each proving one group from all of them a cycle earlier, so that each run stays under a minute. The equal head is checked only while the head is valid, because the drain and the busy flag read it only then. That reading of the slot table and arbiter is not proven.

Each proof is seen to fail on a change that alters behaviour: the snoop queue's pop stuck at 1 in the same term gives a counterexample on the hold at step 2, and entry 1's valid held at 0 in its match gives one on the head valid at step 5. A run that ends in neither a proof nor the expected counterexample, times out after 150 s or leaves no log fails.

Known weaknesses
----------------

* The aging check in the bank stream run waits at most 4 cycles for a local head at AGE_MAX 255 against its own guard of more than 2, and part of that wait comes from a Writeback waiting for a device snoop credit. With three credits per slice the guard trips, which is a failure of the stimulus rather than a detection. The run should hold the local head much longer.
* After the staging check fails, the rest of the backpressure run runs into settle time-outs and the watchdog, so a failure there takes minutes.
* The chained locks print how many set bits each slot held in both values, but do not fail when that falls, because the specification leaves slot allocation free. A change to the allocation could quietly cut their reach.
* Snoops to another line of a locked set get RspI whether or not they overtake the lock, so only the bench's 40-cycle check that they wait catches an overtaking one.
* With the leg stage, the slot locks run's case with a snoop behind a waiting head probably no longer puts its tracked snoop behind one, which is how the survivor above escaped it. It was left as it is.
* In the snoop hold cases, a snoop sent 0 to 7 cycles after lreq took a request to its line never finds that request still in the crossbar, so that part tests the slice's ordering only. A compare stuck at 0, an inverted compare bit and an inverted stuck term let a snoop overtake an earlier request there, and the cases catch them only through lreq's pause.
* The bound for SnpData A behind a stream to another line of its set is met with no margin (15 of 15 edges), and the bound for a stream to A itself is loose (67 and 63 edges against 44 and 48 seen), since it counts every request taken up to two turns after the read. RspS and RspI are both accepted for the stream of Evict A and FillS A, because the model orders a snoop at hsnp and not at its ingress read.
* A snoop to a slice with local requests queued is answered at edge 12, one cycle after edge 11, because the slice's order hold waits a cycle for its mask. The interface manual gives 11 without contention and does not state that cycle, and the cases allow it.
* The proof for survivor 106 assumes that no slot is parked twice, and no run of the bench or proof breaks that assumption on purpose to show what would follow. A duplicated entry in the parked order is the one way the survivor could differ.

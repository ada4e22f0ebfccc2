Protocol models
===============

The snoop protocol of Rampion-SRA is checked by two Murphi models, run by the explicit-state model checker Rumur (Debian package ``rumur``). The message model (``model/messages.m``) holds one slice with its host, its device cache and every message between them, and issues each request as one atomic step. The pipeline model (``model/pipeline.m``) holds one slice cycle by cycle, from its queues through S0 to S3, with the bank, the slot and lock table and the credits, and drives it from the same host and device cache. Both are sized at the smallest configuration in which requests collide. ``make model`` builds and runs them into ``build/model/`` on two threads, outside CI, and fails when a model finds an error, when Rumur or the compiler cannot run, when a verifier ends without its verdict, or when a run exceeds five minutes.

Message model
-------------

The model holds one set of one slice, so every request meets every other on the set's lock. The host sends SnpData and SnpInv and takes hrsp messages in order. The device cache fetches lines from the host, posting FillS, FillE or Upgrade on lreq in the same step as the grant, writes its E lines, posts Evict and Writeback, and answers lsnp pull, invalidate and downgrade at once, from its own state. It never answers a release, and it matches a release to its written-back line by lsnp_addr and lsnp_id together. Local requests pass a one-entry crossbar register, which holds a request that lreq has taken while the local queue is full, and enter the queue as soon as it has room. Snoops are read from a two-entry ingress FIFO into the snoop queue. The snoop at the head of the ingress FIFO is not read while the crossbar register holds a request to its own line, and lreq takes no request while it waits. A request to another line never holds it. The slice issues, from the head of either queue or as internal work, any request that the lock, the wait mask and its free slot allow, in any order. A drain may start in any state in which fewer than FREE_MIN slots are free or in DRAIN, and FREE_MIN can be written between any two steps. Any state of the set that the interface manual does not list for a message is an error, and so is a local request dropped in a case that the manual does not list as a crossing.

One reset can happen in a run, at any step. A link reset clears every agent, empties both FIFOs and makes the host drop its snoops and its view of every line. A core reset clears the slice, the crossbar, the device-snoop path and the device cache, and leaves the ingress FIFO as it is. Lines, ways and slots are scalarsets, so Rumur merges states that differ only by a renaming of them.

========================= ================================================
item                      size
========================= ================================================
lines                     2, in one set of 2 ways
slots                     2, FREE_MIN 1 at the start and written to 1 or 2
local queue               1 entry, and the crossbar register
snoop queue               2 entries
ingress FIFO              2 snoops
lsnp and hrsp             one FIFO each, 4 entries
data versions             3 per line, counted modulo 3
resets                    at most one, core or link
========================= ================================================

Pipeline model
--------------

The model steps one slice a core clock edge at a time. In each cycle at most one snoop and one local request arrive. S0 chooses internal work first, lowest slot first (a completion of a slot whose lwb answer is in, or the release of a slot whose message the host has taken), then the oldest PARKED line when a drain is due, then the snoop head, then the local head, with the local head going ahead of the snoop head once after ``cfg_age_max`` cycles of being passed over. A candidate issues only if its set is not locked by another slot, is not held by S1, S2 or S3, the bank is not being written by S3 in that cycle, and the response credit, device-snoop credit and free slot that it may need are reserved. The bank is read at S0, registered at S1 and written at S3 when the row changes. S3 updates the slot entry and loads the response or device-snoop staging. A release is loaded into the device-snoop staging at the S3 that frees its slot, so it reaches lsnp ahead of any later device snoop for that slot. The wait mask is loaded when a snoop reaches the head of its queue, over the local requests queued after that edge, so a local request that arrives with the snoop counts as earlier. The device's answers and the egress's take of a message set the slot's pending flags between edges. The hub's event registers are folded into those flags, because a later event looks the same to the slice as a later answer.

Beside the slice, the model keeps an atomic copy of the bank and the slot table, updated at S0 in issue order. At every issue it checks that the row that the bank returns, the PARKED match, the lock and the allocated slot agree with that copy, and whenever S1 to S3 are empty the two must be equal.

========================= ================================================
item                      size
========================= ================================================
lines                     2, each alone in its own set, both sets in one bank
slots                     2, ``cfg_free_min`` 1
snoop and local queues    2 entries each
response staging          1 message
device-snoop staging      2 entries, shared by releases
``cfg_age_max``           2
data versions             2 per line, counted modulo 2
========================= ================================================

Properties
----------

Both models check the same four properties.

============ ==========================================================================================
property     check
============ ==========================================================================================
ownership    The device cache keeps a line in E only while the host's view is E, and in S only while the host's view is not I. A response of RspI or RspS is checked against the device cache's state when the host takes it.
data         Every forward, writeback and response carries or leaves the host with the newest version of the line, and every fetch from the host gets that version.
order        No snoop issues while a local request to its line that lreq took before the snoop's ingress read has yet to take effect.
deadlock     Message model: from every state, a state can be reached in which no snoop is outstanding at the host and no request or message is pending (a Rumur liveness property). Pipeline model: in every state with nothing in S1 to S3 and nothing staged for the hub or the device, every pending request or internal work can issue.
============ ==========================================================================================

A reset is checked by the same properties. After a core or link reset the host's copy of each line counts as the newest, because the interface manual discards every line state and parked dirty line, except where a message still on its way to the host carries newer data.

Results
-------

=========== ========== ============ ======== =======
model       states     rules fired  time     result
=========== ========== ============ ======== =======
messages    3,422,628  18,450,342   157 s    pass
pipeline    8,651,758  42,623,252   172 s    pass
=========== ========== ============ ======== =======

The figures are from one run of ``make model`` on this checkout, with verifiers built by ``cc -O2 -mcx16`` and run on two threads. The message model explores its states in about 78 s and spends the rest on the liveness proof. The pipeline model uses more than half of the five-minute limit, so a run on a loaded machine can fail by time-out. The message model was also run with ``CROSSBAR_ORDER`` false, and it failed on the order check within 1,400 states in every run. A verifier built for one thread gives the five-step trace under Findings. The two-thread verifier explores in no fixed order, and it reported a seven-step trace in one of five runs and five steps in the others.

Findings
--------

Five counterexamples were found. Each has a directed case in ``tests/cases/`` and a constant in its model that gives the behaviour that produced it. The models as committed assume the change in the third column.

============================ ======== ============================================== ==================================
finding                      severity behaviour the committed model assumes          case
============================ ======== ============================================== ==================================
snoop overtakes a Fill held  high     ingress read waits while the crossbar holds a  ``model_crossbar_hold.txt``
in the crossbar                       request to the snoop's own line, and lreq is
                                      closed meanwhile (stated in the plan)
way dropped on a downgrade   high     line stays S until Evict                       ``model_downgrade_drop.txt``
later local request first    medium   order declared free                            ``model_later_local.txt``
core reset loses a snoop     high     no response, host recovers by its time-out     ``model_core_reset_lost_snoop.txt``
stale fetch after a core     high     core reset empties the egress FIFO             ``model_core_reset_stale_fetch.txt``
reset
============================ ======== ============================================== ==================================

**Snoop overtakes a Fill held in the crossbar.** With ``CROSSBAR_ORDER`` false the message model finds it in five steps. FillE A fills the local queue, FillS B is taken and waits in the crossbar, SnpData B is read, reaches the head with an empty mask and is answered RspI, and the device cache holds B in S after the host has been told it does not. The plan's crossbar hold closes it. The crossbar holds a snoop while its local path holds a stuck request to the snoop's own line, and lreq is closed while the snoop waits, so the snoop waits only for requests to its line that lreq took before it, and neither requests to other lines nor later requests extend the wait. The model also assumes that a local request reaches its slice no later than a snoop read from the ingress FIFO in the same cycle, which the plan's latencies must keep.

**Way dropped on a downgrade.** The interface manual lets the device cache hold a line in S or I after a downgrade, while the slice sets the way to S whatever the answer. With ``DOWNGRADE_DROPS`` true the message model finds a device cache that answers a downgrade of A clean, drops A and refills the same way with B. FillS B finds A in S and is dropped, and a later SnpInv B finds no match and is answered RspI while the device cache holds B. The committed model keeps the line in S until the device cache posts Evict, and the device cache is in I after a downgrade only when its Writeback crossed it.

**Later local request first.** The interface manual's table says that a snoop takes effect before a local request to its line that arrives after it. The plan lets a blocked snoop head pass local requests, and a snoop waits for a response credit or a free slot that an Evict does not need. With ``CHECK_LATER_ORDER`` true the pipeline model finds SnpData A waiting for the response credit held by an earlier snoop while a later Evict A issues. SnpData A then finds I and is answered RspI, where the table gives a clean downgrade and RspS. Both orders keep ownership and data, since the message model issues later requests in either order and passes, so the committed pipeline model takes their order as free.

**Core reset loses a snoop.** The interface manual keeps the ingress FIFO over a core reset and says that every snoop gets exactly one response. A snoop that has already been read from the ingress FIFO sits in the crossbar, a slice queue, a slot in DSNP or the response staging, all of which the reset clears. With ``CORE_RESET_TIMEOUT`` false the message model finds it in three steps: SnpData A is sent and read, and the core reset leaves the host waiting for ever. The committed model has the host give up each such snoop by its time-out and take every line that it granted as lost, as it does after a link reset. Snoops still in the ingress FIFO are answered after the reset, so the host's time-out must be longer than the bank clear.

**Stale fetch after a core reset.** With ``CORE_RESET_KEEPS_EGRESS`` true the egress FIFO keeps the messages that were complete in it, as the interface manual says. The message model finds a drain of A complete in the egress FIFO at a core reset. The reset clears the device cache's wait for the release, which will never come, so the device cache fetches A from the host before the host has taken the writeback, and gets the old data. The committed model empties the egress FIFO at a core reset. The model sends each message in one step, so a message whose first beat is already on hrsp at the reset is not covered, and it is expected to complete. A message that does go out after a core reset must free no slot and send no release, because the slot table that it names has been cleared.

Decisions
---------

The interface manual and the plan left the following open, and the models fix them as stated.

* The device cache may fetch a written-back line again once its pull has been answered clean, or once the slot that carried its data has been released. A clean pull gets no release, and a Writeback that crossed a downgrade or invalidate is released through the snoop's slot.
* The release of a slot is internal work that needs a device-snoop credit. It frees the slot at its S3 and loads the release into the same staging as device snoops, so it reaches lsnp before any later device snoop that names the slot. The slot keeps its lock until then.
* S0 reserves a slot and a device-snoop credit for every Writeback and for every snoop without a PARKED match, and a response credit for every snoop, since the state of the way is known only at S2.
* Internal work waits for a set held by S1 to S3, for its bank and for the locks of other slots, but not for the lock of its own slot. Among internal work the lowest slot goes first, and a drain comes after every completion and release.
* The oldest PARKED slot is taken to be the lowest-numbered one.

The RTL differs from these decisions in three places. Internal work skips the set hold and the locks of other slots, PARKED slots are drained in true age order, and a snoop reserves a slot even when it finds a PARKED line. One run of a variant of the pipeline model in which internal work skips the set hold and the other slots' locks, with the bank checks limited to work that reads the bank, passed at 8,519,602 states in 204 s. That variant is not kept and is not part of ``make model``.
* The host sends at most one snoop per line and grants no line that it is snooping. The device cache posts Writeback only from E and Evict only from S or clean E.
* A dirty line lost in a reset is not counted as lost data. The host's copy becomes the newest version, unless a message still on its way carries a newer one.

Left out
--------

Neither model covers more than one slice, the clock gating, the bank clearing after a reset, snoop IDs, the beats of lwb and hrsp, the buffer banks, the register interface or the latencies. The pipeline model places both lines in one bank and each alone in its set, so lines of one set meet only in the message model, and its device cache keeps S after a downgrade. It holds ``cfg_free_min`` at 1 and has no reset, which would return it to its start state, so writes of FREE_MIN and resets are checked only in the message model. Versions count modulo 3 and 2, so a copy that is exactly a multiple of that many writes old would pass as current. The deadlock checks do not cover starvation, so neither model checks that a closed lreq bounds a snoop's wait. The message model allows one reset per run, and a second reset starts from a state that the first one can also reach. The host's time-out is modelled as giving up, at the reset, exactly the snoops that the reset lost.

The message model's crossbar register has one entry, where the RTL's skid buffer has a main and a spare entry. With one entry, lreq is already closed whenever the register is full, so the model never closes lreq for a waiting snoop and never holds one request behind another in the crossbar. A copy with a two-entry crossbar, in which lreq stays open with one entry full unless a snoop waits, passed at 8,792,856 states in 417 s, past the five-minute limit, and is not part of ``make model``. Neither model has the cycle between the start of a wait and the fall of lreq_ready, in which lreq can still take a request. Such a request is taken before the snoop's read, and the two-entry copy reaches the same contents by posting it just before the snoop reaches the head of the ingress FIFO. The pipeline model takes local requests straight into its queue, so the crossbar hold is checked only in the message model.

A pipeline model with a FREE_MIN write between edges, run before the hub's event registers were folded into the pending flags, passed 41 million states without finishing in 15 minutes. Larger configurations (two-entry local queues in the message model, deeper queues or response staging in the pipeline model) were not run to completion, and none of these is part of ``make model``.

Directed cases
--------------

Each counterexample is written up in ``tests/cases/`` as a plain text file, one item a line, from which a bench case is built. A line begins with a keyword or a step number.

=========== ==========================================================================
keyword     content
=========== ==========================================================================
name        the case's name, equal to the file name without ``.txt``
model       the model and the constant that produces the counterexample
finding     the message of the model's failing check
outcome     ``specified`` when the interface manual gives the expected outcome, or
            ``proposed`` with the rule that the model assumes
check       the bench check that covers the case
line        a name (A, B, C, D) and its 42-bit line address in hexadecimal
setup       a condition to set up before step 1
number      one step: the port (hsnp, lreq, lsnp, lwb, hrsp, apb, rst_core_n) or
            agent (device, host), the message, and a note on its timing
expect      one outcome that the bench must check
trace       the model's own sequence, where the bench case differs from it
=========== ==========================================================================

Message model lines are in set 0 of slice 0 and differ in their tags. Pipeline model lines are in bank 0 of slice 0 and differ in their rows. Snoop IDs and way numbers are examples.

Fault injection
---------------

Each change below was made once to a copy of a model and run, and the copy was not kept. A copy of the message model with the lock ignored was also run through ``make -f model/model.mk model-messages MODEL_DIR=...``, which failed, as it did when ``rumur`` was not on the path and when the time-out was set to 5 s.

============================================ ========= ==========================================================
change                                       model     result
============================================ ========= ==========================================================
release takes no device-snoop credit         pipeline  device-snoop staging overflow
release sent when the drain leaves the       pipeline  device fetched stale data
buffer, before the host has taken it
internal work blocked by its own slot's lock pipeline  Rumur deadlock, no rule changes the state
snoop ignores the wait mask                  pipeline  snoop overtook an earlier local request to its line
Writeback that finds S leaves the way in S   pipeline  pipeline differs from the atomic reference when empty
device cache answers a release on lwb        messages  answer for a slot that awaits none
release sent when the drain starts           messages  device fetched stale data
Writeback that finds S leaves the way in S   messages  fill found its way in use
snoop ignores the lock                       messages  dirty data lost
crossbar hold for requests to other lines    messages  snoop overtook an earlier local request to its line
crossbar hold on the main entry only, with a messages  snoop overtook an earlier local request to its line
two-entry crossbar
============================================ ========= ==========================================================

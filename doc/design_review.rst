Design review
=============

The plan was reviewed before design work began by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case, and the plan carries its fix. A second reading of the plan and the requirements gave the cases R1 to R6, which nothing had run. The protocol models found M1 to M5. The top's layout runs found T1 and T2, whose fixes changed the plan after the RTL freeze, and the reviews of T1's fix and of the crossbar's leg stage (C2's fix), each given only the requirements and the changed plan, found C1 to C5. A directed case after sign-off found H1, in which the crossbar's ordering hold stopped every snoop, and the review of its fix, given only the requirements, the changed plan and the interface manual, found H2 to H8. The last column names the test or run that covers the finding, and says where that is not yet in place.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - SnpInv made an E way I and answered clean, but the device cache was never told and went on writing the line.
     - high
     - Device snoop port (lsnp out, lwb back). A snoop that finds S (SnpInv) or E goes to the device cache and is answered after its acknowledgment, with its data if dirty.
     - bench run device_snoops; message model
   * - O2
     - After Writeback A left way 2 dirty, FillE B into way 2 found a dirty state and waited for ever.
     - high
     - A Writeback sets the way to I at once; the parked line lives in the slot table and is found by set and tag at S0.
     - bench run review_cases (Writeback A, FillE B into the same way, SnpData A forwards A's data)
   * - O3
     - Writebacks at t and t+1 on alternate banks both took slot 4, because S2 of the second read the entry as free before S3 of the first wrote it.
     - high
     - Slots are allocated at S0 from the free entries less those held by S1 to S3.
     - pipeline model; bench run locks_drains (back-to-back Writebacks on alternate banks)
   * - O4
     - A device snoop's completion, as internal work, was blocked at S0 by its own slot's lock, and the host was never answered.
     - medium
     - Internal work carries its slot and is not blocked by that slot's lock.
     - pipeline model; bench run device_snoops (dirty device snoop answered end to end)
   * - O5
     - Local requests to one bank ran at 0.5 per cycle, since each S3 write blocked an S0 read.
     - medium
     - S3 writes only a changed row; the rates are stated for requests spread over slices and banks, and the one-bank rate is stated.
     - bench runs workload (local_rate) and bank_stream
   * - L1
     - A credit returned to a gated slice was lost, and after two such losses the ingress stalled for every slice.
     - high
     - Every channel from the top toward slice i opens gate i in the cycle presented and the two after.
     - bench run backpressure (hrsp_ready low until the slices sleep, then released; credits counted at the ports)
   * - L2
     - Busy and the enable registers reset to 0, so a slice's clock never ran to take its reset.
     - high
     - Busy and the enable registers reset to 1; busy holds through the bank clear and the first credit return.
     - bench run reset_core (core reset alone in mid-traffic, access in the first cycle after)
   * - L3
     - A reset of one side alone published the tail of a cut forward, or answered a snoop ID that the host had reused.
     - high
     - A link reset is also applied to the core domain; a core reset rewinds the egress write pointer to the last published message.
     - bench runs reset_core and reset_link (each reset in every beat of a forward)
   * - L4
     - With busy formed from the slice's own registers the gate dropped an edge after a request, and the crossbar counted a credit twice.
     - medium
     - Busy rises at the edge that captures any input, and every top-to-slice term stays in the enable for the two cycles after, which covers busy's own register beside the gate.
     - bench run backpressure (requests to a sleeping slice in every cycle of the wake-up)
   * - L5
     - The buffer clock stopped while a completion register was still set, and the held event later freed a reused slot.
     - medium
     - Completion events run on the free core_clk; buf_gclk's enable covers a read pending in the previous cycle, every device snoop whose lwb answer is outstanding, and the core reset.
     - bench run locks_drains (lone forward, idle, Writeback reusing the slot); bench run reset_core with the buffer idle
   * - B1
     - The crossbar's valid reached the gate through an OR of six terms from 240 um away, with 47 to -34 ps of slack.
     - high
     - One enable register per gate beside it, fed by every term, with the crossbar's term taken from its next-valid and the slice's busy flag registered beside the gate first.
     - the enable paths at global route in the functional mode, 166.1 ps of setup slack at SS and 299.9 ps of hold at FF (run top-clock); on the routed, extracted top of 090e434, sign-off's slack group in both modes at SS, TT and FF, whose only failure is one configuration endpoint outside the gates (run top-closure); on the routed top of 2dc9983, sign-off's whole run, whose slack group fails only at snoop_reserved, outside the gates (run top-closure); on the routed top of 3655fae, sign-off's whole run, whose slack group passes in both modes at SS, TT and FF, and flat timing, which passes in both modes at both corners; on ``rampion_z2`` (3635503 with the second ECO pass of a4e9c24), sign-off's whole run passes, its worst setup path at SS the enable register of slice gate 1 at +2.9 ps, and flat timing passes in both modes at both corners (run top-closure); the build from a clean checkout gives that layout byte for byte, and sign-off's whole run and flat timing pass on it (run clean-build)
   * - B2
     - A clock window of 485 to 585 ps allowed 100 ps of skew in a slice and 613 ps of derated arrival.
     - high
     - A window of 515 to 560 ps at SS without derate, 45 ps inside a slice and 30 ps of the mean at port registers; the clock table reports both with and without derate.
     - the trunk's arrivals at the tree stage, 520.7 to 556.4 ps at the hub and 530.6 to 555.7 ps at the slices' sinks, counting the slice's own 171 ps, and port registers within 26.2 ps of their mean after global route (run clock-chains); the slice's sinks within 22.8 ps on its extracted layout (sign-off's skew, run slice-full-route); the clock table on the routed top of 090e434 misses the window (474.9 to 568.4 ps, 54 ps inside each slice, run top-closure); with the trimmed trunk the tree stage put the hub at 530.6 to 542.1 ps, but the routed top of 2dc9983 reads 471.6 to 569.9 ps, 53 to 55 ps inside each slice, port registers 22.1 ps from their mean (clock table, run top-closure); with the ECO stage's clock trim on the routed parasitics, the routed top of 3655fae reads 487.0 to 557.3 ps, the slices' means 540.4 to 543.3 ps, 51.4 to 54.1 ps inside each slice, port registers 7.0 ps from their mean (clock table, run top-closure); with the shared path credited in the table's skew and insertion taken as the late arrival (the commit after d3b610a), the same layout reads 518.6 to 557.3 ps, 31.3 ps inside each slice (42.6 ps with derate) and port registers 7.0 ps from their mean, and misses only the derated skew over all core_clk sinks at SS, 111.5 ps against 100; the routed top of d3b610a reads 526.2 to 558.9 ps, 31.3 ps inside each slice, and misses only that skew, 104.4 ps at SS (100.0 ps at FF passes); with one delay stage shared by every core_clk sink (3635503) the routed top reads 528.0 to 555.6 ps, 31.3 ps inside each slice, port registers 7.7 ps from their mean, and a derated skew of 95.7 ps at SS and 97.1 ps at FF, every target of the table passing, on the flow's final extraction; after the ECO stage's second pass (a4e9c24, ``rampion_z2``) the table reads 528.0 to 555.6 ps, 31.3 ps inside each slice, port registers 7.6 ps from their mean and a derated skew of 95.7 ps at SS and 97.1 ps at FF, every target passing, and sign-off's whole run on that layout passes, its clocks group with port registers 8.0 ps from their mean at SS (run top-closure); the build from a clean checkout gives that layout byte for byte, and the clock table and sign-off's whole run pass on it (run clean-build)
   * - B3
     - A response beat followed by four data beats gave at most 0.8 lines per four link_clk cycles.
     - medium
     - The response code rides in the first data beat's header, so a forward is exactly four beats.
     - bench run workload (line_rate)
   * - B4
     - With both banks side by side, the second bank's 267 pins needed 73% of the M2 and M4 tracks above the first.
     - medium
     - One bank at each end of the slice, the left one mirrored, both pin edges facing the pipeline.
     - slice floorplan and its global route: M2 42.6% and M4 29.2% of tracks used, no overflow (run slice-route); the slice routed without violations, and sign-off's routing, drc and lvs pass on it (run slice-full-route), and again on the slice of the build from a clean checkout, byte for byte the same (run clean-build)
   * - R1
     - Publishing the egress write pointer once per four-beat message changed two Gray bits in one edge, and the link side could read a count of seven.
     - high
     - The core side publishes a Gray count of complete messages, which steps by one, and the link side takes each message's length from its first header.
     - bench run review_cases (every hrsp beat checked against the reference model)
   * - R2
     - A snoop overtook a FillE to its line that was waiting behind a locked Writeback, was answered RspI, and left two owners.
     - high
     - A snoop is held behind every local request to its line that lreq took before it; the device cache posts a Fill or Upgrade before it acknowledges the host's grant.
     - pipeline model; bench run review_cases
   * - R3
     - A link reset alone cleared line state and parked dirty lines while the device cache still held modified data.
     - high
     - Settled in the specification: the device cache is reset with the core reset, and a link reset is the loss of every line granted to the device. The engine keeps no state across either.
     - bench run reset_link (specified outcome checked)
   * - R4
     - A drain's release went out when the buffer was read, before the host had the writeback, so the device cache could refetch stale data.
     - high
     - A slot that held data is freed, and its release sent, only when hrsp has taken the last beat of its message.
     - bench run review_cases (hrsp_ready held low, lsnp watched)
   * - R5
     - A Writeback that crossed a SnpData found S and was dropped, so the next FillE into that way was dropped too.
     - medium
     - A Writeback that finds its own tag in S sets the way to I, with no slot or pull.
     - bench run review_cases; message model
   * - R6
     - A release answered on lwb with the slot's ID completed a new pull that reused the slot.
     - high
     - A release is never answered, and the bench's device cache never answers one.
     - bench device cache model; message model
   * - M1
     - The protocol model found a snoop that overtook a Fill waiting in the crossbar for a queue credit, outside the snoop's wait mask.
     - high
     - The crossbar holds a snoop while its local request buffer holds a stuck request to the snoop's line, and keeps lreq_ready low while the snoop waits (R2's fix).
     - message model; bench run review_cases
   * - M2
     - A device cache that dropped a line after answering a downgrade clean left the way in S, and its next Fill into that way was dropped.
     - high
     - Settled in the specification: after a downgrade the device cache holds the line in S unless its Writeback crossed it, and never drops a line without Evict or Writeback.
     - message model; bench device cache model
   * - M3
     - A later Evict issued ahead of a SnpData that waited for a response credit, so the snoop found I.
     - medium
     - Settled in the specification: the order of a snoop and a later local request to its line is free, and both outcomes are listed.
     - pipeline model
   * - M4
     - A snoop read from the ingress FIFO before a core reset was never answered.
     - high
     - Settled in the specification: such a snoop gets no response and the host recovers it by its time-out, treating the core reset as the loss of every granted line.
     - message model; bench run reset_core
   * - M5
     - A drain complete in the egress FIFO at a core reset survived it, and the reset device cache refetched the line from the host before the host had the writeback.
     - high
     - A core reset flushes the egress FIFO by a handshake across the crossing: the message whose first beat is on hrsp completes and frees no slot, and every other message is dropped. The host takes such a writeback before it answers a fetch of its line.
     - message model (assumes the flush); bench run reset_core

   * - T1
     - The device snoop channel from S3 missed setup at SS by 177.2 ps at the top's global route with the staging beside the slices (staging to lsnp), and by 87.8 ps after the tree with the staging fixed in the hub (S3 to staging). The channel runs about 550 um of wire in one cycle either way.
     - high
     - One register stage in the top on each slice's channel, ahead of the staging. It needs no flow control, since an entry in it holds one of the slice's two credits. A slice's device snoop credit loop grows from eight to nine cycles.
     - bench, every run; the top's timing after the tree (runs/top-pipeline)
   * - T2
     - The slices' configuration copies missed setup at SS by 26.3 ps after the top's tree, on the load enable from the core copy's compare, which fans out to the 112 copy bits beside all eight slices.
     - medium
     - Each slice copy follows the core copy one cycle later with no enable. The configuration wake lasts four cycles instead of three, to span the later load.
     - bench, every run; the top's timing after the tree (runs/top-pipeline)
   * - C1
     - T1's fix does not show that the new register recovers the miss: placed beside the staging, the slice-to-register path is the wire that missed.
     - medium
     - Judged on the placed and routed top, where the placer puts each register between its slice and the staging and the hub's clock taps reach it in any region.
     - the top's timing after the tree (runs/top-pipeline)
   * - C2
     - The plan's channel budget has 550 um of wire fit in about 317 ps at SS with 90 ps to spare, which the measured miss refutes. The same 500 ps port budget covers the other channels of S3 and S7.
     - medium
     - Flat timing on the first routed top (RTL 260a0af) found the crossbar's snoop and local request channels into S3 missing by up to 164.8 ps at SS. Both channels now pass one register stage per leg, fixed halfway along the strip, which adds one cycle to every slice's snoop and local path.
     - bench run latency (edges 11 and 13), bench run locks_drains (chained locks); flat timing on a routed top with the stage, not yet run
   * - C3
     - The plan put the far slices about 450 um from lsnp, but S3's pins lie about 550 um of wire from them.
     - low
     - The plan gives 550 um for S3.
     - none needed
   * - C4
     - The staging has two entries and no overflow check, so a credit count above two would overwrite an entry without notice.
     - low
     - The testbench fails when the slices' credit count exceeds the staging's depth.
     - bench run backpressure, with lsnp held low for every slice (its failing run on three credits is described in the verification notes)
   * - C5
     - The leg stage's valid registers feed the slices and also the gate cluster's wake terms by the inside corner, so a wirelength-driven placer draws them into the hub and the valids run about 550 um to S3 and S7 again, away from their data.
     - low
     - The floorplan fixes all 104 registers of each leg stage, valids and data, halfway between the hub's centre and the leg's far slice, in the strip beyond the clock lanes. It has run only to the floorplan stage so far.
     - flat timing on a routed top with the stage; open
   * - H1
     - A stream of local requests to one set of slice 2 kept that slice's local queue full and one request waiting in the crossbar, and SnpData A to slice 2, with every later snoop to any slice, went unanswered for as long as the stream lasted (3,000 core cycles). A local head waiting on a locked set did the same until the device cache answered the pull.
     - high
     - The crossbar holds a snoop only while its local request buffer holds a request to the snoop's own line that cannot move, and keeps lreq_ready low while the snoop waits.
     - bench run crossings, its snoop hold cases (fail on the crossbar before the fix); message model
   * - H2
     - A request to the snoop's line that lreq takes after the snoop's read but before its wait begins, or in the wait's first cycle, also holds it, and with the slice's local queue stopped on a lock the wait lasts until the device cache answers.
     - medium
     - None. The order of a snoop and a later request to its line is free, and the wait covers at most the buffer's two entries and ends with the lock. The interface manual states both.
     - bench run crossings, its snoop hold streams aimed at the snoop's line
   * - H3
     - The interface manual said that a waiting snoop is at the head of the ingress FIFO, although it has been read, so whether a core reset drops it was unclear.
     - medium
     - The manual says that a snoop that has been read waits ahead of its slice's queue, so the rule for snoops read before a core reset applies.
     - interface manual only
   * - H4
     - Whether a local request counts as earlier or later than a snoop is decided at the snoop's ingress read, which the ports do not show when snoops wait for credits, so a testbench cannot always tell which outcome to expect.
     - medium
     - None in this change. The boundary is not tied to a port event, and the bench accepts either outcome where it cannot tell.
     - open
   * - H5
     - A device cache that holds lsnp_ready low while its own local request waits deadlocks with a snoop held on that request's line (and did with a full buffer before the fix).
     - medium
     - The interface manual requires the device cache to take, as well as answer, device snoops without waiting for its local requests to be taken.
     - bench device cache model
   * - H6
     - A request to the snoop's line that waits behind a request to a slice whose local head waits on a lock holds the snoop, and every later snoop, until that lock is released.
     - low
     - None, since the buffer passes requests in order. The interface manual states it.
     - interface manual only
   * - H7
     - The plan's wording of the snoop's wait mask left out a local request queued in the cycle in which the snoop became head.
     - low
     - The plan includes it, as the slice's order logic and the interface manual already did.
     - bench run crossings (a snoop 0 to 5 link_clk cycles after a local request to its line; which gap meets the same-cycle arrival is not recorded)
   * - H8
     - The interface manual's wording of lreq_ready during a wait was off by one cycle and gave no bound that the ports show.
     - low
     - The manual bounds the wait by the buffer's two entries and gives lreq_ready's timing for information.
     - bench run crossings, its snoop hold cases (bounds on the snoop's wait and on lreq's pause)

Rampion-SRA interface
=====================

Rampion-SRA answers host snoops from its own copy of the device cache's tags and line state. This manual gives what is seen at its ports and registers: the signals, the message formats, the outcome of every request and of every crossing of two requests, the latencies, and the effect of each reset. The plan (floorplan, clocking, budgets) is in the Rampion-SRA plan. A testbench can be written from this manual alone.

Every input is sampled and every output is driven by a register at its pin. Valid/ready ports follow the usual rule: a transfer happens at a rising edge of the port's clock where both valid and ready are 1, and valid, once raised, stays high with its data unchanged until the transfer.

Addresses and line state
------------------------

A line address is 42 bits (byte address bits 47:6). It is split as follows.

======= =========================================
bits    use
======= =========================================
2:0     slice (0 to 7)
3       bank within the slice
11:4    row within the bank
41:12   tag (30 bits)
======= =========================================

A set is one row of one bank of one slice, so address bits 11:0 name a set. Each set holds four ways. A way holds a tag and one of three states.

===== ======================================================================
state meaning
===== ======================================================================
I     the device cache does not hold the line
S     the device cache holds the line clean and shared
E     the device cache holds the line exclusively and may have modified it
===== ======================================================================

A dirty line that the device cache has written back is parked in the dirty data buffer, in a slot. Slot numbers are 8 bits, {slice, entry}, and each slice owns the 32 entries of its own slots. A slot is in one of the phases below, or free.

====== ==================================================== ============
phase  meaning                                              locks its set
====== ==================================================== ============
FILL   a Writeback's data is arriving from the device cache yes
PARKED the line is dirty in the buffer and found by set+tag no
FWD    the line is being sent to the host for a snoop       yes
DRAIN  the line is being sent to the host as a writeback    yes
DSNP   a device snoop is outstanding for the line           yes
====== ==================================================== ============

Ports
-----

The top level is ``rampion``.

=============== ===== ===== ========== ===================================================
port            dir   width clock      use
=============== ===== ===== ========== ===================================================
core_clk        in    1                engine clock, 1.125 GHz
link_clk        in    1                host link clock, 1.0 GHz, asynchronous to core_clk
apb_clk         in    1                control clock, 100 MHz, asynchronous
rst_core_n      in    1     async      core reset, active low
rst_link_n      in    1     async      link reset, active low
rst_apb_n       in    1     async      control reset, active low
hsnp_valid      in    1     link_clk   a host snoop message is present
hsnp_data       in    96    link_clk   host snoop message
hsnp_credit     out   1     link_clk   one snoop credit returned to the host per cycle high
hrsp_valid      out   1     link_clk   egress beat valid
hrsp_ready      in    1     link_clk   host takes the beat
hrsp_data       out   160   link_clk   egress beat, header 159:128 and data 127:0
lreq_valid      in    1     core_clk   local request valid
lreq_ready      out   1     core_clk   local request taken
lreq_data       in    96    core_clk   local request message
lsnp_valid      out   1     core_clk   device snoop valid
lsnp_ready      in    1     core_clk   device cache takes the device snoop
lsnp_op         out   2     core_clk   0 pull, 1 invalidate, 2 downgrade, 3 release
lsnp_id         out   8     core_clk   slot number
lsnp_addr       out   42    core_clk   line address
lwb_valid       in    1     core_clk   writeback data beat valid
lwb_ready       out   1     core_clk   beat taken
lwb_id          in    8     core_clk   slot number of the device snoop being answered
lwb_beat        in    1     core_clk   beat number, 0 or 1
lwb_dirty       in    1     core_clk   1 for a data beat, 0 for a clean acknowledgment
lwb_data        in    256   core_clk   data beat
apb_psel        in    1     apb_clk    APB3
apb_penable     in    1     apb_clk    APB3
apb_pwrite      in    1     apb_clk    APB3
apb_paddr       in    12    apb_clk    APB3 byte address
apb_pwdata      in    32    apb_clk    APB3
apb_prdata      out   32    apb_clk    APB3
apb_pready      out   1     apb_clk    APB3
apb_pslverr     out   1     apb_clk    APB3
scan_en         in    1                scan shift enable
test_mode       in    1                holds the regional gates open and the resets inactive
scan_in         in    35               scan chain inputs
scan_out        out   35               scan chain outputs
=============== ===== ===== ========== ===================================================

Scan chains 0 to 31 are the four chains of each slice (slice i, chain j is chain 4i+j), chain 32 is the top's core_clk chain, 33 its link_clk chain and 34 its apb_clk chain. In functional mode scan_en and test_mode are 0.

Host snoops
-----------

======= =====================================================
bits    field
======= =====================================================
41:0    line address
53:42   snoop ID, returned in the response
54      opcode: 0 SnpData, 1 SnpInv
95:55   reserved, must be zero
======= =====================================================

A snoop with any reserved bit set is still answered by its opcode and address, and is counted in RSVD_COUNT.

The host may send a snoop (hsnp_valid high for one cycle) only while it holds a credit, and each snoop uses one. After rst_link_n ends, the host holds no credits, and the engine returns 64 credits, one per link_clk cycle on hsnp_credit. After that, one credit returns for each snoop that the engine takes out of its ingress FIFO. A snoop sent without a credit is a protocol error, and its effect is undefined.

SnpData asks for the line's current data and leaves it at most shared in the device cache. SnpInv removes the line from the device cache. Every snoop gets exactly one response message, except across a core or link reset (see Resets).

Local requests
--------------

======= =====================================================
bits    field
======= =====================================================
41:0    line address
44:42   opcode: 0 FillS, 1 FillE, 2 Upgrade, 3 Evict, 4 Writeback
46:45   way
95:47   reserved, ignored
======= =====================================================

Local requests are posted by the device cache and have no response. Each one names the way that it changes.

========== ======================= ============================================================
request    expects in the way      effect
========== ======================= ============================================================
FillS      I (any tag)             way gets the request's tag in S
FillE      I (any tag)             way gets the request's tag in E
Upgrade    the request's tag in S  way goes to E
Evict      the request's tag in S  way goes to I
           or E
Writeback  the request's tag in E  way goes to I, a slot is taken in FILL, and a pull is sent
Writeback  the request's tag in S  way goes to I, and nothing else happens
========== ======================= ============================================================

Any other case, and opcodes 5 to 7, leave the state unchanged. The request is dropped and counted in DROP_COUNT. The second Writeback row covers a Writeback that crossed a SnpData (see Crossings): the downgrade's answer has already handed the data to the host.

The device cache must post FillS, FillE and Upgrade on lreq before it acknowledges the host's grant of the line, and must not refetch a line whose Writeback has been taken until the engine has released it (see Device snoops).

Device snoops
-------------

A device snoop is sent on lsnp, and lsnp_id names the slot that will take its answer. lsnp_addr carries the line address for every operation, release included.

========== ============================================ ===============================================
lsnp_op    sent when                                    answer on lwb
========== ============================================ ===============================================
pull       a Writeback took a slot                      two data beats, or one clean acknowledgment
invalidate SnpInv found the line in S or E              two data beats, or one clean acknowledgment
downgrade  SnpData found the line in E                  two data beats, or one clean acknowledgment
release    a slot that held data has been freed         none
========== ============================================ ===============================================

The device cache must take and answer pull, invalidate and downgrade without waiting for its own local requests to be taken, and must never answer a release. Its answer carries lwb_id equal to the device snoop's lsnp_id. A data answer is beat 0 and then beat 1 of the line, with lwb_dirty high. Beats of different slots may be interleaved. A clean acknowledgment is one beat with lwb_dirty low and lwb_beat 0, whose data is ignored. After invalidate the device cache holds the line in I. After downgrade it holds the line in S, unless it had already posted a Writeback for the line (see Order and crossings). The device cache never drops a line that it holds without posting Evict or Writeback for it, because a Fill expects its way to be I in the engine's copy. A pull answered by a clean acknowledgment frees its slot, and nothing goes to the host.

A release tells the device cache that the buffer no longer holds the line of that slot. It is sent when the last beat of the message that carried the slot's data has been taken on hrsp, so a line drained to the host is released only once the host has its writeback.

Lines in the buffer
-------------------

The line of slot n lives at row n of the eight buffer banks. Beat 0 of lwb holds bytes 0 to 31 of the line and beat 1 bytes 32 to 63. A forward or a drain reads the whole line in one cycle. A buffer read wins over an lwb write, which then waits with lwb_ready low.

A slice drains its oldest PARKED line (the line that became PARKED first) to the host as a writeback whenever fewer than ``cfg_free_min`` of its 32 slots are free or in DRAIN, so that Writebacks and device snoops always find a slot in the end. Slots in DRAIN count here because they will be free without further work, so one line over the threshold drains one line. The condition is checked in every cycle, so raising FREE_MIN starts drains without any new request.

Responses
---------

hrsp carries three kinds of message. Each beat has a 32-bit header in hrsp_data[159:128].

========= ==========================================================
bits      field
========= ==========================================================
31:30     kind: 0 response, 1 forward, 2 writeback
29:28     beat number, 0 to 3
27:26     response code (kind 0, and beat 0 of kind 1), else 0
25:12     writeback: line address bits 14b+13:14b in beat b (b = 0 to 2), 0 in beat 3; else 0
11:0      snoop ID (kinds 0 and 1), else 0
========= ==========================================================

A response is one beat, with data 0. A forward and a writeback are exactly four beats, beat b carrying bytes 16b to 16b+15 of the line in hrsp_data[127:0], byte 16b+k in bits 8k+7:8k. Likewise byte k of an lwb beat is in lwb_data bits 8k+7:8k. The beats of one message are sent in order and never interleaved with another message's.

==== ======== ===============================================================
code name     meaning
==== ======== ===============================================================
0    RspI     no data; the device cache no longer holds the line
1    RspS     no data; the device cache keeps a clean shared copy
2    RspIFwd  data follows in this message; the device cache does not hold it
3    RspSFwd  data follows in this message; the device cache keeps it shared
==== ======== ===============================================================

Snoop outcomes
--------------

A snoop that finds a PARKED slot of its line is answered from the buffer, whatever the ways hold.

================ ================ ======================================== =============================
found            snoop            action                                   response
================ ================ ======================================== =============================
PARKED slot      either           slot goes to FWD                         forward, RspIFwd
I or no match    either           none                                     response, RspI
S                SnpData          none                                     response, RspS
S                SnpInv           way to I, invalidate                     after the answer (below)
E                SnpData          way to S, downgrade                      after the answer (below)
E                SnpInv           way to I, invalidate                     after the answer (below)
================ ================ ======================================== =============================

A snoop that sends a device snoop holds a slot in DSNP until the answer. A clean acknowledgment frees the slot and gives a response, RspI after invalidate and RspS after downgrade. A data answer puts the line in the slot, which goes to FWD, and gives a forward, RspIFwd after invalidate and RspSFwd after downgrade. A slot in FWD or DRAIN is freed, and a release sent, once the last beat of its message has been taken on hrsp.

Order and crossings
-------------------

Snoops to one slice are handled in the order in which they arrived, and so are local requests to one slice. A request to a locked set waits at the head of its queue. A snoop waiting in its slice does not stop local requests or internal work, and a waiting local request does not stop snoops.

A snoop is held until every local request to its line that lreq took before the snoop was read from the ingress FIFO has taken effect. A local request and a snoop that reach a slice in the same cycle count the local request as earlier. The hold is decided when the snoop reaches the head of its queue, over the local requests then queued, so a stream of later local requests cannot hold it for ever. Before it reaches its slice's queue, a snoop that has been read waits while the engine's two-entry local request buffer holds a request to its line that cannot move on to the slice in that cycle, whether lreq took that request before or after the snoop. lreq_ready is low from the cycle after such a wait begins to the cycle after it ends, so the wait covers at most the buffer's two entries. Local requests to other lines never hold a snoop, but the buffer passes requests in order, so a request to the snoop's line can wait behind one to another slice.

Snoops leave the ingress FIFO in arrival order, so a snoop that waits for room in its slice's queue, or for a local request to its line, holds every later snoop, whatever its slice. A slice issues a snoop that finds no PARKED line only while one of its two device snoop credits is free, so while lsnp_ready is low such snoops wait even when they need no device snoop.

==================================================== ======================================================================================================
case                                                 outcome
==================================================== ======================================================================================================
snoop and an earlier local request, one line         the local request takes effect first
snoop and a later local request, one line            order is free, so the request may find the snoop's result or the snoop the request's
snoop and a local request to another line of its set order is free
snoop and a Writeback in FILL on its set             the snoop waits, then finds the PARKED slot and is forwarded
Evict posted while SnpInv is outstanding             the invalidate is answered clean and gives RspI; the Evict finds I and is dropped
Writeback posted while SnpData is outstanding        the downgrade is answered with data (RspSFwd); the Writeback finds S and sets I
Writeback posted while SnpInv is outstanding         the invalidate is answered with data (RspIFwd); the Writeback finds I and is dropped
Fill or Upgrade posted for an outstanding line       the request waits on the set's lock and then finds the snoop's result
two Writebacks in one slice, any cycles              they take different slots
two requests to one bank in adjacent cycles          both take effect in order; a stream to one bank whose rows change runs at one request every two cycles
messages of different slices on hrsp                 their order is free
messages of one slice on hrsp                        in the order the slice produced them
APB access to a register of a domain in reset        apb_pready stays low until that domain has left reset
==================================================== ======================================================================================================

Throughput and latency
----------------------

With snoops and local requests spread over slices and banks, the engine takes one snoop per link_clk cycle and one local request per core_clk cycle, and sends one forwarded line every four link_clk cycles. One slice takes one local request per cycle while consecutive requests use different banks, and at most two snoops in eight core_clk cycles (its two response credits).

Latency is counted in core_clk edges from the edge at which the ingress register file samples its read enable (edge 0) to the edge at which the egress register file samples a write. Without contention, a response without data is written at edge 11 and the first beat of a forward at edge 13, with the following beats at edges 14 to 16. The targets are 14 and 18. A device snoop adds the device cache's round trip, which the engine does not bound: a clean acknowledgment's response is written 9 edges after the edge at which lwb takes the answer, and a data answer's forward writes its first beat 11 edges after the edge at which lwb takes beat 1, and the following beats at the next three edges.

The two clock crossings are fixed as follows, so that the latency can be measured from the ports.

* Ingress: the link_clk edge that samples hsnp_valid high is L0. The snoop is written to the register file at L1, and the ingress register file samples its read enable at the third core_clk edge strictly after L1.
* Egress: a message is published to the link side at the core_clk edge that writes its last beat. Its first beat is first driven on hrsp_valid after the fourth link_clk edge strictly after that core_clk edge, when the egress output register is free.

Registers
---------

All registers are 32 bits and are read and written with APB3. Unused bits read 0. An access to an address not listed gives apb_pslverr high and prdata 0. A write to a read-only register is ignored and completes without an error. Registers of the core domain are reached through a handshake into core_clk, so their accesses take several cycles and stall while the core domain is in reset.

======= =========== ====== ====== ========== ==================================================================
address name        domain access reset      fields
======= =========== ====== ====== ========== ==================================================================
0x000   ID          apb    RO     0x52530001 identification
0x004   CTRL        apb    RW     0          bit 0 GATE_OPEN: holds every regional gate open
0x008   FREE_MIN    apb    RW     4          bits 5:0: drain when fewer slots than this are free (0 acts as 1)
0x00C   AGE_MAX     apb    RW     16         bits 7:0: cycles a passed-over local head waits (0 acts as 1)
0x010   DROP_COUNT  core   RO     0          dropped local requests, all slices, wraps at 2^32
0x014   STATUS      core   RO     0          bit 0 READY: every slice has finished clearing its banks
0x018   RSVD_COUNT  core   RO     0          host snoops taken with a reserved bit set, wraps at 2^32
======= =========== ====== ====== ========== ==================================================================

CTRL, FREE_MIN and AGE_MAX live in the apb domain and keep their values over a core or a link reset. The core domain holds copies of them, which follow a write within 16 core_clk cycles of the write's completion and are reloaded within 16 core_clk cycles after a core reset ends.

Resets
------

Each reset is asserted asynchronously and synchronized in its own domain. A port is quiet while the logic behind it is in reset, from at most 8 core_clk edges after rst_core_n falls (12 after rst_link_n falls), 4 link_clk edges after rst_link_n falls and 4 apb_clk edges after rst_apb_n falls, until the logic has left reset: hsnp_credit and hrsp_valid low during a link reset, lreq_ready, lwb_ready and lsnp_valid low during a core or link reset, and apb_pready low during an APB reset or for a core register during a core reset. A read of a core register that is in progress when rst_core_n or rst_link_n falls may still complete, with the value from before the reset, up to four apb_clk edges after the fall.

=========== =========== ====================================================================================
reset       minimum     effect
=========== =========== ====================================================================================
rst_core_n  16 core_clk clears the crossbar, the slices, the buffer control and the egress merge. Every way
            cycles      becomes I and every slot free. The slices then clear their banks (256 core_clk
                        cycles) and lreq stays not ready until they have. The ingress FIFO keeps its
                        contents and goes on taking snoops that the host has credit for. The egress FIFO
                        completes the message whose first beat is on hrsp when its link side acts, at
                        most 10 link_clk edges after rst_core_n falls, and drops every other message in
                        it. No message sent after the reset frees a slot or sends a release.
rst_link_n  16 link_clk empties both FIFOs and is also applied to the core domain, with the effect of a core
            cycles      reset. The host then holds no credits. Only the apb registers keep their values.
rst_apb_n   4 apb_clk   returns the apb registers to their reset values; the core domain's copies follow.
            cycles
=========== =========== ====================================================================================

A core or link reset discards every line state and every parked dirty line. The device cache must be reset together with rst_core_n and with rst_link_n, and the host must treat a link reset as the loss of every line that it granted to the device, since the snoops in flight and the IDs that they carry are void once the link restarts. A snoop that the engine has read from the ingress FIFO up to the fourth core_clk edge after rst_core_n falls, and has not answered, gets no response, so the host must recover it by its snoop time-out, which must be longer than the bank clear. Snoops read later are answered after the banks are cleared. A writeback whose first beat is on hrsp at a core reset is completed, and the host must take it before it answers a fetch of that line. If the host holds hrsp_ready low under that message, the egress sends nothing new until the host has taken it, whatever the reset's length. The chip's reset control must tell the host of a core reset, which the host treats as the loss of every line that it granted to the device, as for a link reset.

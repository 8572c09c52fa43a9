.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=============================
Baroghil-HA Design Review
=============================

The implementation plan was reviewed before any design work, against the
requirements alone. Each fault below was shown with a failing case and fixed in
the plan, and later changes to the architecture add rows after the same
review.

1. Severity
===========

Each finding is given one of the following severities.

==========  ==================================================================
Severity    Meaning
==========  ==================================================================
serious     the design would lose data, hang, break the protocol or miss a
            limit of the specification
minor       a size, balance or count is wrong, without a failure
==========  ==================================================================

2. Findings
===========

The findings are listed below under their identifiers. The fix column cites
the Baroghil-HA Interface and the Baroghil-HA Specification by section, and
the last column names the model, bench run or flow run that covers the
finding. Rows DR-13 to DR-17 were found after the review, by the protocol
models and the testbenches, and DR-13 changes the plan's chain structure.
They were reviewed with the changed architecture at RTL freeze, by a reader
outside the design work, and the rows named R1 to R5 are that review's cases.
Rows DR-18 to DR-22 are faults of the plan that were found later by reading it
against the requirements. Each was driven at the top's pins in the order given. The
design as built held in all of them, and DR-21 adds a rule for the caching
agents. Rows R2 to R4 were found at RTL freeze by a review of the changed
architecture against the requirements, the interface and the specification.
Each was driven as a named case of the top bench. R2 failed and was fixed,
and R3 and R4 held on the design as built, with their order now settled in
the documents.

+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| ID     | Severity | Failing case                         | Fix                                | Covered by                         |
+========+==========+======================================+====================================+====================================+
| DR-1   | serious  | C holds line X modified. A's read a  | An entry that holds or receives    | Message model, 3 agents and 1      |
|        |          | and B's read b are outstanding, and  | the line's data moves to the front | line, with single-writer and       |
|        |          | b's request reaches the home first.  | of its chain: a writeback on       | data-value invariants. Top bench   |
|        |          | C forwards X to A (``RSP_FWD_I`` for | arrival, a read on a peer's        | conflict run in this order,        |
|        |          | a), but b heads the chain and is     | ``RSP_FWD_*``, and a read that is  | checking that no ``MEM_RD`` leaves |
|        |          | served from memory with ``CMP_MEM``. | the target of a home forward       | for b.                             |
|        |          | A and B then both hold X             | (Interface 5.2).                   |                                    |
|        |          | exclusively.                         |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-2   | serious  | W's writeback w is slow. B's read b  | A wait on an entry whose request   | Message model with writebacks and  |
|        |          | gets ``RSP_CNFLT`` naming w before w | has not arrived clears when it     | requests that arrive after their   |
|        |          | arrives. The plan turned the wait    | arrives, and chain order then      | responses. Top bench writeback and |
|        |          | round when w linked ahead of b, so   | decides. An agent with a writeback | early_rsp runs with ``RSP_CNFLT``  |
|        |          | the head w waited on b and the line  | outstanding answers a snoop with   | ahead of the writeback, checking   |
|        |          | deadlocked.                          | ``RSP_CNFLT`` naming it (Interface | that ``MEM_WR`` leaves before      |
|        |          |                                      | 5.3 and 5.5).                      | ``MEM_RD`` and both completions    |
|        |          |                                      |                                    | arrive within a bound.             |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-3   | serious  | A's read-own a acknowledges with     | ``CMP_FWD_S`` only when the        | Message model with mixed request   |
|        |          | waiters b (read-shared) and c        | target's request is in and the     | types and the invariant that no    |
|        |          | (read-own). ``CMP_FWD_S`` to b       | target, every later entry of its   | shared copy stands beside an       |
|        |          | leaves A with a shared copy, and c   | chain and every other waiter are   | owner. Top bench conflict run in   |
|        |          | later owns X while A still reads it. | ``RD_SHARED``, otherwise           | this order, and with the           |
|        |          |                                      | ``CMP_FWD_I`` (Interface 5.6).     | acknowledgement ahead of b's       |
|        |          |                                      |                                    | request.                           |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-4   | serious  | The pick closes a chain's only entry | ``ha_intake`` alone writes the     | Pipeline model. Top bench          |
|        |          | h in the cycle in which request n    | chain pointers. A leave and a link | chain_sweep run, placing n from 3  |
|        |          | links behind h as tail. No entry     | at the same tail make the new      | cycles before to 3 cycles after    |
|        |          | becomes head and n hangs. A wait bit | entry head, and a wait bit         | the head's service, and a request  |
|        |          | written in the cycle in which its    | resolves against a same-cycle      | against an ``RSP_CNFLT`` that      |
|        |          | named request links hangs the same   | link. The pipeline model holds     | names it, each completing within a |
|        |          | way.                                 | exactly these bypasses             | bound.                             |
|        |          |                                      | (Specification 3.3).               |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-5   | serious  | A has sent ``ACK_CNFLT``, and B's    | From its ``ACK_CNFLT`` until the   | Message model with snoops          |
|        |          | snoop arrives before the home        | home's answer, a requester holds   | delivered in the acknowledgement   |
|        |          | answers. Answering ``RSP_FWD_I``     | every snoop to the line and        | window. Top bench conflict and     |
|        |          | loses the forward that the home is   | answers it afterwards (Interface   | random runs.                       |
|        |          | about to order. Answering            | 5.5).                              |                                    |
|        |          | ``RSP_CNFLT`` arrives after a has    |                                    |                                    |
|        |          | retired, and b waits without end.    |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-6   | serious  | Two responses for entry 5 arrive two | The merge forwards from every      | Pipeline model. Slice bench, DR-6  |
|        |          | cycles apart. The second reads the   | merged word not yet readable from  | sweep, with same-entry responses   |
|        |          | SRAM on the edge on which the first  | the SRAM, at distances 1 and 2.    | 1, 2, 3 and 4 cycles apart on an   |
|        |          | is written, gets the old word, and   | The stale flag clears when the     | entry whose previous word was      |
|        |          | either completes early or overwrites | first response is taken in. The    | complete, repeated on the netlist. |
|        |          | the first and hangs.                 | wrapper's read-during-write result |                                    |
|        |          |                                      | is stated (Specification 3.4 and   |                                    |
|        |          |                                      | 5).                                |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-7   | serious  | After a core reset alone, the        | ``rst_core_n`` also resets the     | Top bench core_reset run, with a   |
|        |          | outbound counters wait for pulses    | stop's channel ends. The outbound  | core reset alone at random points  |
|        |          | that a running stop never sends      | counters reset to the stop's       | of the workload, every counter     |
|        |          | (deadlock), and the inbound side     | depth, and inbound credits are     | checked after release, and the     |
|        |          | grants its depth twice (overflow). A | granted only after ``ENABLE`` is   | rate back at 1,000 per 1,000       |
|        |          | release skew of 2 to 3 cycles loses  | set (Interface 4 and 7.1,          | cycles.                            |
|        |          | pulses and throughput.               | Specification 2.5).                |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-8   | serious  | A register read is acknowledged in   | A core-in-reset flag in            | Top bench core_reset run,          |
|        |          | the core, and the core resets        | ``clk_reg`` clears the acknowledge | asserting ``rst_core_n`` at each   |
|        |          | between the two stages of the        | synchronizer and blocks            | core cycle around the acknowledge. |
|        |          | acknowledge synchronizer.            | ``reg_ack``. Read data is captured | No ``reg_ack`` after the reset     |
|        |          | ``reg_ack`` then rises with reset    | only on the synchronized           | starts, every acknowledged read    |
|        |          | data.                                | acknowledge (Specification 2.5).   | correct, and an access in the      |
|        |          |                                      |                                    | first cycle after release.         |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-9   | serious  | After a core reset alone the         | No inbound credit until the mask   | Top bench core_reset run with a    |
|        |          | participant mask returns to its      | is written and ``ENABLE`` is set.  | request in the first cycle after   |
|        |          | reset value while traffic resumes at | The mask is writable only while    | release. Top bench regs run with a |
|        |          | once, and entries hang or complete   | ``ENABLE`` is 0, ``ENABLE`` cannot | mask write while enabled, which is |
|        |          | early. A mask write in mid-traffic   | be cleared, and                    | refused and recorded.              |
|        |          | changes the expected set of waiting  | ``STATUS.CORE_RESET`` records the  |                                    |
|        |          | entries.                             | reset (Interface 6 and 7.1).       |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-10  | serious  | The SRAM Liberty charges 1.345 pJ    | Both SRAM clocks are gated by      | ha_slice power and IR runs, then   |
|        |          | per clock edge on both clocks,       | their enables. The top is fed      | ha_top power and IR runs with the  |
|        |          | besides the 2 mW per SRAM. A slice   | along the M9 straps under each     | planned feed points, each          |
|        |          | draws 1.5 to 1.9 W/mm2, and one feed | pad. The limit is split 0.5% to a  | ``ir_drop_pct`` read against its   |
|        |          | point per bump gives 2.5 to 3.2% at  | slice and 2.5% to the top          | share.                             |
|        |          | the top against the 2% share then    | (Specification 5 and 10).          |                                    |
|        |          | planned.                             |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-11  | serious  | A 120 x 75 um outline holds the      | The outline is sized from the      | Slice first synthesis with scan    |
|        |          | synthesized slice at 47 to 48.5%     | first scan-inserted synthesis plus | and the cell list, taken through   |
|        |          | before the SRAM and scan hold        | its growth (planning figure 129 x  | the tree and hold repair. ha_slice |
|        |          | buffers and the 8 to 24% growth to   | 81 um), the array and top are      | placement, reading                 |
|        |          | routing, so the placed slice misses  | re-derived, and the age matrix is  | ``utilisation_pct`` and the        |
|        |          | 48%.                                 | stored as a triangle               | floorplan check.                   |
|        |          |                                      | (Specification 3.5 and 8).         |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-12  | minor    | The top needs at least 2,100 to      | The top's flops are derived from   | ha_top first synthesis, flops per  |
|        |          | 3,200 flops (input, steering, skid,  | its registers, queues and skid     | domain. Scan shift simulation,     |
|        |          | arbitration and output registers,    | buffers (Specification 4.2). The   | chain lengths.                     |
|        |          | queues), not 1,500. One core chain   | top has 4 chains of its own, 36 in |                                    |
|        |          | would then be twice as long as a     | all (Specification 7).             |                                    |
|        |          | slice chain.                         |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-13  | serious  | Chains held as head, tail and next   | Chains are held as a same-line     | Slice bench dr4 run. Pipeline      |
|        |          | pointers take up to one link, one    | matrix and a chain-order matrix in | model, P1.                         |
|        |          | leave and two moves to the front in  | ha_intake, its only writer, so     |                                    |
|        |          | one cycle, and a same-cycle leave of | each event is a row and column     |                                    |
|        |          | the tail and link behind it needs a  | write and the head and successor   |                                    |
|        |          | bypass of its own.                   | are decodes (Specification, slice  |                                    |
|        |          |                                      | units).                            |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-14  | serious  | RSP_CNFLT for b names a live, linked | A wait is recorded whenever b's    | Message model, C1. Top bench       |
|        |          | a while b's own request is still     | request is missing, and held until | conflict and random runs. Slice    |
|        |          | missing. Nothing was recorded, a is  | both requests are in and a has     | bench forwards run.                |
|        |          | served without the acknowledge-      | every expected response (Interface |                                    |
|        |          | required bit, and b is later read    | 5.3).                              |                                    |
|        |          | from memory while a's requester      |                                    |                                    |
|        |          | holds the line.                      |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-15  | serious  | A read is served from memory while   | No read is served from memory      | Message model, C2. Slice bench     |
|        |          | another entry that received a peer   | while any live entry has a forward | early and forwards runs.           |
|        |          | or home forward for the same line    | but no request (Interface 5.4).    |                                    |
|        |          | has no request yet, so the slice     |                                    |                                    |
|        |          | cannot know the line and the read    |                                    |                                    |
|        |          | gets stale data.                     |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-16  | serious  | The acknowledgement of a retired     | An entry keeps its type after      | Message model, C3 and C4. Slice    |
|        |          | writeback is answered as a read's    | retirement. A late target moves to | bench forwards run.                |
|        |          | and forwards data the writer no      | the front when its request arrives |                                    |
|        |          | longer has. A home-forward target    | (Interface 5.2 and 5.6).           |                                    |
|        |          | whose request is late has no place   |                                    |                                    |
|        |          | in a chain.                          |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-17  | serious  | A wait bit written in the cycle in   | One gate per wait bit clears it    | Pipeline model, P2. Directed check |
|        |          | which its clearing condition becomes | every cycle on the state after     | of the slice RTL.                  |
|        |          | true (the later link, or the named   | that cycle's links, merges and     |                                    |
|        |          | entry's last response) is left set,  | leaves (Interface 5.3).            |                                    |
|        |          | and the row entry waits on an entry  |                                    |                                    |
|        |          | behind it in the chain.              |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-18  | serious  | A's read-own a is alone in its       | As DR-14. The wait is set while    | Top bench conflict run, conflict   |
|        |          | chain. B answers a's snoop with      | b's request is missing, and        | before request, with the           |
|        |          | ``RSP_I`` and then issues read-own   | cleared by a's ``ACK_CNFLT`` or    | acknowledgement before and after   |
|        |          | b. A's ``RSP_CNFLT`` for b reaches   | once both requests are in and a    | b's request. b gets ``CMP``        |
|        |          | the home before b's request. The     | has every response (Interface      | through a ``CMP_FWD_I`` naming it, |
|        |          | plan records nothing because a is    | 5.3).                              | and no ``MEM_RD``.                 |
|        |          | live, a is served without the        |                                    |                                    |
|        |          | acknowledge-required bit, and b is   |                                    |                                    |
|        |          | later read from memory while A owns  |                                    |                                    |
|        |          | the line.                            |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-19  | serious  | P holds the line modified. x is at   | A read whose peer or home forward  | Top bench conflict run, forward    |
|        |          | the home and y is late. P forwards   | came before its request moves to   | before request and target before   |
|        |          | to Y (``RSP_FWD_I`` for y), answers  | the front when the request         | request. x is not served before    |
|        |          | x with ``RSP_I``, and Y answers x    | arrives, and no read is served     | y's request and gets ``CMP``       |
|        |          | with ``RSP_CNFLT`` naming y. When y  | from memory while such an entry    | through Y's ``CMP_FWD_I``, without |
|        |          | arrives it is linked behind x, and x | has no request (Interface 5.2 and  | ``MEM_RD``.                        |
|        |          | is served from memory while Y holds  | 5.4).                              |                                    |
|        |          | the line. A late home-forward target |                                    |                                    |
|        |          | fails the same way.                  |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-20  | serious  | Readers t and d both wait on the     | A wait moves to the target only    | Top bench conflict run, four       |
|        |          | retired a. A's acknowledgement makes | while the waiter's or the target's | readers, in this order with four   |
|        |          | t the target and moves d's wait onto | request is missing. Otherwise it   | nodes. d is served ahead of t, and |
|        |          | t. A peer forward then moves d ahead | clears and chain order decides     | both complete within 100 cycles of |
|        |          | of the unserved t, and t's last      | (Interface 5.6).                   | t's last response.                 |
|        |          | response completes it. The head d    |                                    |                                    |
|        |          | waits for t's acknowledgement, which |                                    |                                    |
|        |          | cannot come, and the line hangs.     |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-21  | serious  | A modifies the line, and its         | A modified line is always          | Message model, agent rule C6. Top  |
|        |          | ``CMP_FWD_S`` sends B a shared copy. | forwarded modified and the sender  | bench conflict run, modified       |
|        |          | The home writes memory only for a    | invalidates. The receiver owns it, | after home forward and after peer  |
|        |          | writeback, and the plan names no     | answers snoops with ``RSP_FWD_I``  | forward. The home cannot observe   |
|        |          | owner. Agents that treat shared      | and writes it back before dropping | the rule.                          |
|        |          | copies as clean drop them silently,  | it (Interface 5.5). A sender that  |                                    |
|        |          | and C's later read gets old data     | stays the owner beside its copy    |                                    |
|        |          | from memory.                         | was rejected, because a reader can |                                    |
|        |          |                                      | then be sent the line twice.       |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| DR-22  | serious  | Software clears the enable bit to    | ``ENABLE`` is set once per core    | Top bench regs run. ``ENABLE`` is  |
|        |          | change the mask and sets it again.   | reset, and a write of 0 is refused | written 0 and 1 around a mask      |
|        |          | The inbound depth is granted a       | and recorded. ``PARTICIPANTS`` is  | write, both writes are refused and |
|        |          | second time, the stop holds 16       | writable only while ``ENABLE`` is  | no credit pulse appears. Both      |
|        |          | credits per channel, and responses   | 0, and the credits are granted     | response channels then send to one |
|        |          | to one slice from both channels      | once (Interface 4.1 and 6).        | slice in every cycle.              |
|        |          | overrun its queue.                   |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| R1     | serious  | ``PARTICIPANTS`` is nodes 0 and 1,   | Every node that sends requests     | Message model with an agent        |
|        |          | node 0 holds line X modified, and    | must be in ``PARTICIPANTS``, a     | outside the mask, rule C7 (run     |
|        |          | node 9, outside the mask, reads X.   | node that caches nothing included. | M003). Top bench writeback run     |
|        |          | Node 1 answers ``RSP_I`` and node 0  | It answers snoops like any         | with ``+also=uncached_reader``:    |
|        |          | hands X on whole (``RSP_FWD_I``).    | participant and owns a modified    | node 9 in the mask is handed node  |
|        |          | Node 9 owns X but is never snooped,  | line that it is handed. A request  | 0's line and node 1's read-own     |
|        |          | so node 1's read-own gets ``RSP_I``  | from outside the mask is a         | takes it from node 9 without       |
|        |          | from node 0 and reads the old X from | configuration fault, not detected, | ``MEM_RD``, and node 9's writeback |
|        |          | memory. No rule of the holder mends  | and served by the same rules       | reaches memory before node 1's     |
|        |          | it: a copy sent while the holder     | without coherence (Interface 5.1   | ``MEM_RD``, in every slice. With   |
|        |          | stays in M is sent twice, and with a | and 5.5).                          | node 9 outside the mask the first  |
|        |          | writeback first node 9 still misses  |                                    | case fails at the pins, with node  |
|        |          | a line that moves between            |                                    | 1's ``MEM_RD`` reading version 0   |
|        |          | participants and reads stale memory. |                                    | while node 9 holds version 1.      |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| R2     | serious  | PARTICIPANTS is written 0x7, and a   | A write that is still requested at | Top bench regs run, case           |
|        |          | write of ENABLE is in flight when    | a clk_reg edge while the           | write_at_core_reset: rst_core_n    |
|        |          | rst_core_n falls. The write was made | core-in-reset flag is set is       | falls in each core cycle around a  |
|        |          | afresh after the reset, so ENABLE    | acknowledged without effect once   | write of ENABLE and a clear of     |
|        |          | became 1 over the reset mask,        | the flag clears, and a read is     | CORE_RESET. ENABLE is never 1 over |
|        |          | credits were granted and the mask    | made afresh. The core takes a      | the reset mask and CORE_RESET      |
|        |          | could no longer be written. A        | request only after seeing it low   | reads 1. Failed before the fix.    |
|        |          | repeated clear of STATUS likewise    | after its reset (Interface 7.1,    |                                    |
|        |          | cleared the new CORE_RESET.          | Specification 2.5).                |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| R3     | serious  | A writeback is ready in the cycle    | None needed. The record is written | Top bench core_reset run, case     |
|        |          | its request links and is picked      | on the edge that marks the request | writeback_after_reset, early_rsp   |
|        |          | first. If the record SRAM's write    | as in, and readiness is decoded    | run, case request_sweep (request 3 |
|        |          | lands after the pick's read, MEM_WR  | from that mark, so the pick reads  | cycles before to 3 after the last  |
|        |          | carries the entry's previous line. A | a record one edge after its write. | response), and conflict run, case  |
|        |          | read whose request follows its last  | A forward merged in the cycle in   | forward_ahead, with MEM_WR and     |
|        |          | response is exposed the same way,    | which a read becomes ready holds   | MEM_RD addresses checked. Passed   |
|        |          | and a request acting ahead of a      | it from memory. The order is       | before any change.                 |
|        |          | response could reopen DR-19.         | settled in Interface 5.1 and       |                                    |
|        |          |                                      | Specification 3.2.                 |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| R4     | serious  | A retired writeback keeps type WB    | None needed. The kept type is read | Top bench early_rsp run, case      |
|        |          | until the next request on its entry. | without the request flag only to   | kept_type, with node 0's response  |
|        |          | Node 4 reuses entry 7 for RD_OWN     | answer ACK_CNFLT for a free entry, | four cycles ahead of the request:  |
|        |          | with participants {0, 1, 4}, node    | and a response to an entry with no | no UNEXPECTED error and one        |
|        |          | 0's RSP_I comes first and is dropped | request in is judged as a read's   | completion. Passed before any      |
|        |          | as unexpected, and the entry waits   | (Interface 5.6 and 5.8,            | change.                            |
|        |          | for node 0 forever.                  | Specification 3.5).                |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| R5     | serious  | In one slice, the ``RSP_FWD_I`` for  | No change to the slice. The hold   | Top bench latency run with         |
|        |          | entry 2 arrives while its request is | is counted as contention, because  | ``+also=forward_hold``, every      |
|        |          | held 40 cycles in the mesh. A read   | only entry 2's request tells the   | slice: the read completes 45 to 66 |
|        |          | of another line of the slice has     | slice whether the forwarded line   | cycles after its last response and |
|        |          | every response in and nothing else   | is the read's. A narrower hold is  | 10 cycles after entry 2's request  |
|        |          | in flight, but the slice-wide memory | safe in the message model but      | at the pins, and a read of the     |
|        |          | hold keeps it until entry 2's        | needs about 150 flops and more     | next slice 10 cycles after its     |
|        |          | request arrives, about 47 cycles     | logic in the merge and pick stages | last response. Message model with  |
|        |          | after its last response against 11.  | (Interface 5.9, Specification 12). | ``NARROW_HOLD`` (run M003).        |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+

3. Review of ECO 1
==================

The outside-mask ECO of release 1.1 was reviewed before its patch was
written, by a reader with no part in the change, who had only the
requirements, the changed interface and the ECO's plan. Its faults are the
rows E1 to E9 below. E1 held on the netlist as built, and the others changed
the plan, its edit script or its bench.

+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| Id     | Severity | Failing case                         | Fix                                | Test or run                        |
+========+==========+======================================+====================================+====================================+
| E1     | serious  | A core reset falls in the core cycle | None needed. The read data         | Edit stage's guard on the three    |
|        |          | of an ID read. If the read data      | register loads on access_valid and | registers; equiv of the ECO's      |
|        |          | register had a synchronous reset,    | has no reset (its cell is an       | sign-off.                          |
|        |          | the edit's term (access_valid and    | enabled flop without one), so its  |                                    |
|        |          | hit_id) would set bit 9 where the    | D holds no reset term. The edit    |                                    |
|        |          | reference resets it, and equiv would | script refuses any other kind of   |                                    |
|        |          | fail.                                | register.                          |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E2     | serious  | The plan named every new cell        | The flag takes the reference       | Edit stage's name check; equiv of  |
|        |          | eco1_*, the flag included. Equiv     | netlist's register name, read from | the ECO's sign-off.                |
|        |          | pairs registers by name, so the new  | that netlist. Only the gates and   |                                    |
|        |          | register would stay unmatched and    | nets carry the prefix.             |                                    |
|        |          | core_rdata[3] unproved.              |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E3     | serious  | The flag takes its scan              | The edit script traces the leaf to | Edit stage's clock trace; bench    |
|        |          | predecessor's clock leaf. Were that  | clk_core_root through buffers and  | case with the port idle (walking   |
|        |          | leaf behind a clock gate enabled     | inverters alone, and stops on      | zero) on the patched RTL and in    |
|        |          | only by register accesses, a request | anything else. The top has no      | sign-off's gate-level runs.        |
|        |          | from outside the mask with the port  | clock gate on that tree.           |                                    |
|        |          | idle would find no edge, and the bit |                                    |                                    |
|        |          | would stay 0.                        |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E4     | serious  | Receivers in the south band hung 235 | A sender buffer beside each of the | ECO sign-off with [frozen]         |
|        |          | um of unbuffered wire on 8 start     | 8 registers takes one short branch | placement and its goals; flat      |
|        |          | nets of the request pin register,    | of its net, four repeaters carry   | timing at SS on both paths.        |
|        |          | which also feeds the steering        | the wire down the channel, and a   |                                    |
|        |          | registers. Repair could then resize  | receiver in the south band fans    |                                    |
|        |          | start cells, and a grown start cell  | out. Start cells stay locked       |                                    |
|        |          | moved by legalization breaks frozen  | through the edit and the repair    |                                    |
|        |          | placement and the goals.             | stage, so only new cells move. The |                                    |
|        |          |                                      | goals are derived from the full    |                                    |
|        |          |                                      | count of new cells (109).          |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E5     | serious  | make eco ran only after make         | make signoff runs make eco as its  | make signoff from a clean          |
|        |          | signoff, while the requirements make | last step, so one run gives        | checkout, with SIGNOFF PASS for    |
|        |          | make signoff rebuild every level     | release 1.0's verdicts and the     | ha_top_eco1.                       |
|        |          | with its ECOs. A clean make signoff  | ECO's.                             |                                    |
|        |          | would never build or sign the ECO'd  |                                    |                                    |
|        |          | top.                                 |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E6     | minor    | The plan's decode group left out     | The leaves are listed. The         | equiv and crossings of the ECO's   |
|        |          | access_write and access_wdata[3], so | existing maximum delay from those  | sign-off; bench case in which an   |
|        |          | built as listed a read of ERROR      | registers to clk_core and the      | ERROR read leaves bit 3 set.       |
|        |          | would clear the bit. They are        | crossing entry that qualifies them |                                    |
|        |          | register-port registers, and their   | cover the new endpoint without     |                                    |
|        |          | crossing to the new core endpoint    | change.                            |                                    |
|        |          | was not named.                       |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E7     | minor    | The goals could not be derived from  | The plan counts each group (109    | Scan flush of all 36 chains on the |
|        |          | the plan's counts, and the chain     | cells). The specification's chain  | ECO'd top.                         |
|        |          | table still gave every top core      | table gives revision 2's lengths.  |                                    |
|        |          | chain as 1,588 flops.                |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E8     | minor    | Dropping the reserved-type term,     | The bench adds a walking zero over | Patched top regression with        |
|        |          | clearing on any ERROR write, and     | all 32 nodes with every request    | coverage and mutants.              |
|        |          | swapping two mask leaves that are    | type, a reserved type from an      |                                    |
|        |          | both 1 all survive the planned       | outside node, a write of bits 2:0  |                                    |
|        |          | cases.                               | only, and reads around the set     |                                    |
|        |          |                                      | edge.                              |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| E9     | minor    | Specification 11.6 said that the     | The reason given is the short      | Reading of the specification.      |
|        |          | south band placement lets 8 wires    | branch on each start net and the   |                                    |
|        |          | cross the array instead of 32, but   | mask taken beside its registers.   |                                    |
|        |          | the 32 mask bits already reach every |                                    |                                    |
|        |          | slice.                               |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+

4. Review of the Slice Clock Spine
==================================

Release 1.2's clock distribution (specification section 9) and the top's
hold margin (section 11.5) were reviewed by a reader with no part in the
change, who had the requirements, the plan, the changed sections, the hook
that builds the spine and the attribution run R046. Its faults are the rows
C1 to C5 below.

+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| Id     | Severity | Failing case                         | Fix                                | Test or run                        |
+========+==========+======================================+====================================+====================================+
| C1     | serious  | The multiplexer stands in the middle | The spine starts at the centre of  | R049: target 446.5 ps, the north   |
|        |          | vertical channel at (277.4, 129.9)   | the row channel, 12 um from the    | band 60 ps earlier at SS than in   |
|        |          | um. The spine's first buffer at the  | multiplexer.                       | R047.                              |
|        |          | channel's south end added a 97 um    |                                    |                                    |
|        |          | stub, and the multiplexer's output   |                                    |                                    |
|        |          | slew rose from 81 to 181 ps at SS.   |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| C2     | serious  | The upper slices' legs carry 85 um   | Trims before every early slice's   | R049: the eight pins within 16 ps  |
|        |          | more wire, so they came 26 ps after  | pin, buffers at the root until the | of each other at SS and FF.        |
|        |          | the target, and the balance could    | latest slice meets the target, and |                                    |
|        |          | only add delay.                      | a warning for a slice more than    |                                    |
|        |          |                                      | 10 ps late.                        |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| C3     | serious  | make eco edits the new top, and the  | Release 1.1's ECO keeps its hold   | Closed by release 1.2, which holds |
|        |          | repair of release 1.1's ECO would    | margin of 0 ps by its own settings | the change in its RTL; the ECO     |
|        |          | inherit the top's new ECO hold       | (eco/eco.mk). Releases 1.0 and 1.1 | runs at commit 63eec5a only.       |
|        |          | margin of 5 ps.                      | are built from their commits.      |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| C4     | minor    | The margin's figures came from a     | The figures are remeasured with    | R046 section 6, R048.              |
|        |          | run that referenced the port budgets | the flow's constraints, without    |                                    |
|        |          | to an unbuilt tree and counted clock | clock pins, and with the endpoints |                                    |
|        |          | pins, and the endpoints left at the  | left at the margin (14.1 ps at the |                                    |
|        |          | margin decide it.                    | 99th percentile).                  |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| C5     | minor    | Section 9 called the spine's wires   | The text gives the cell share and  | Reading of the specification.      |
|        |          | short, gave clk_reg 50 flops, and    | 88 sinks, and keeps the sentence.  |                                    |
|        |          | dropped the charge of the remaining  | The hook's messages have distinct  |                                    |
|        |          | skew to the slice port budgets.      | numbers.                           |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+

5. Review of the Capture Clocking and Register-Port Change
==========================================================

The register port's behaviour at a core reset (interface section 7.1), the
register domain's test clock taken from the core tree (specification
sections 2.2 and 9) and the capture mode (section 2.3) were reviewed by a
reader with no part in the change, who had the requirements, the plan and
the changed sections. Its faults are the rows K1 to K4 below. Mending K2
showed one more race of the same kind (row K5).

+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| Id     | Severity | Failing case                         | Fix                                | Test or run                        |
+========+==========+======================================+====================================+====================================+
| K1     | serious  | An access is acknowledged, the       | The acknowledged mark is not       | Top bench case                     |
|        |          | requester holds reg_req and changes  | cleared by the register reset, so  | held_past_reg_reset (reg_reset     |
|        |          | the address and data, and rst_reg_n  | a request held across it starts    | run). R052.                        |
|        |          | pulses. The reset clears the mark,   | nothing (interface 7.2).           |                                    |
|        |          | and the held reg_req starts a new    |                                    |                                    |
|        |          | access with the bus as it is then.   |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| K2     | serious  | rst_core_n falls shortly before a    | reg_ack is the acknowledge         | Top bench case ack_reset_window    |
|        |          | clk_reg edge while reg_ack is 1.     | register itself, and the mark is   | (core_reset run). R052.            |
|        |          | reg_ack falls at once, so the        | taken from it, so that the block   |                                    |
|        |          | requester, 4 ns away, can still take | and the requester see one value at |                                    |
|        |          | it while the mark's flop samples 0,  | each edge (interface 7.1).         |                                    |
|        |          | or goes metastable, and the read is  |                                    |                                    |
|        |          | made again.                          |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| K3     | minor    | test_mode changes while clk_core     | Section 2.2 asks for all three     | Reading of the specification.      |
|        |          | runs. The register multiplexer's     | clocks stopped, as the integration |                                    |
|        |          | test input carries clk_core, and the | notes do.                          |                                    |
|        |          | two multiplexers switch at different |                                    |                                    |
|        |          | times.                               |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| K4     | minor    | The integration notes give no port   | The budget table names capture     | R051: capture timed with no        |
|        |          | budget for capture.                  | beside shift.                      | unconstrained port.                |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+
| K5     | serious  | rst_core_n falls just before the     | reg_rdata is loaded on the         | Reading only. A zero-delay         |
|        |          | clk_reg edge at which a read         | synchronized acknowledge alone,    | simulation cannot place the flag's |
|        |          | completes. The flag reaches the      | without the flag.                  | fall inside a flop's setup window. |
|        |          | acknowledge register in time to set  |                                    |                                    |
|        |          | it but some reg_rdata flops too late |                                    |                                    |
|        |          | to load, and the read is             |                                    |                                    |
|        |          | acknowledged with old data bits.     |                                    |                                    |
+--------+----------+--------------------------------------+------------------------------------+------------------------------------+

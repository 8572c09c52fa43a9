.. ===========================================================================
.. models.rst : protocol and pipeline model results
.. ===========================================================================

========================================
Baroghil-HA Protocol and Pipeline Models
========================================

The conflict protocol of the home and the slice pipeline that carries it out
are each checked by a Murphi model before entry control is trusted. The
message model (``model/murphi/ha_message.m``) holds three caching agents, one
line and the home's rules of the interface specification, section 5. The
pipeline model (``model/murphi/ha_pipeline.m``) holds one slice cycle by
cycle, with its intake, response merge and entry control tables. Both are
checked with rumur by ``make model``. The rule changes that the models forced
are listed in sections 4 and 5 and are to be carried into the interface
specification, section 5.

1. Message Model
================

1.1 Contents
------------

Each agent owns one tracker entry of the home, so three requests can collide
on the line. The participant mask holds all three agents, except in the
variant of section 4.8, which puts one of them outside it. The model contains
the following parts.

=========================  ==================================================
Part                       Model
=========================  ==================================================
Agent cache                I, S, E or M, with a flag that the copy holds the
                           latest data, and O for the rejected variant of
                           section 4.7
Agent transaction          one request at a time (``RD_SHARED``, ``RD_OWN``
                           or ``WB``), pending or waiting for the answer to
                           its ``ACK_CNFLT``
Request path               one request per agent, delivered to the home in
                           any order against everything else
Snoops                     one per requester and peer, delivered in any order
Response channel           one in-order queue of depth 3 per agent, carrying
                           its responses and ``ACK_CNFLT``
Data                       one data message per requester, from a peer, from
                           a home forward or from memory
Completions                one in flight per agent
Home                       entries with request, received bits, conflict
                           flag, peer and home forward flags, served flag,
                           wait matrix and age matrix, and the line's chain
Memory                     ``MEM_RD`` and ``MEM_WR`` take effect at their
                           service, since one line's memory commands leave in
                           service order
=========================  ==================================================

A message that its receiver does not expect stops the check with an error:
a second completion or data for one request, a duplicate or unexpected
response, ``ACK_CNFLT`` for a live entry not waiting for one, a forward from an
agent without the line, and ``MEM_WR`` without writeback data.

1.2 Properties
--------------

The following properties are checked in every reachable state.

=============================  ==============================================
Property                       Check
=============================  ==============================================
Single writer                  no S or E/M copy beside an E or M copy
Data value                     every valid copy holds the latest data, every
                               read completes with the latest data, and
                               memory is current whenever an S or E copy
                               exists
Order                          chain members have their requests in, only
                               the head is served, a served entry stays at
                               the head, and memory commands act in service
                               order
Deadlock freedom               every request completes (section 1.3)
=============================  ==============================================

1.3 Progress check
------------------

Each agent issues at most two requests, and the three agents together at most
four, between two points at which the whole system is quiet. The budget is
restored at those points. Every rule other than an issue consumes a message,
so a request that never completes leaves a state in which no rule is enabled,
and rumur reports it as a deadlock. The budget allows any number of requests
over the whole run. It does not allow an agent a third request while another
agent's request is still open, nor a fifth request in all (section 8).

2. Pipeline Model
=================

2.1 Stages
----------

The model follows one slice from its input registers. The table below gives
the stage of each unit, with the cycle numbering of the latency budget.

=====  ====================  ===================================================
Cycle  Stage                 Work in the model
=====  ====================  ===================================================
3      slice input register  request: CAM match, link and tail update in this
                             cycle; response: response SRAM read
4      SRAM read data        merge with forwarding, stale flag, completion check
5      merge register        SRAM write, entry-control update, ready computation
                             and age-ordered pick, leave sent to intake
6      record read           pick registered
7      output register       completion seen by the requester
=====  ====================  ===================================================

The model has three entries, three agents and one line. It has no record
SRAM, because with one line every record holds the same address. The record
of a request is written on the edge that marks the request as in, before any
pick can read it (Baroghil-HA Specification, section 3.2), and the top
bench's record cases check the addresses of ``MEM_WR`` and ``MEM_RD``. Each
entry owns one received bit per agent in the response SRAM. A read of the SRAM on the edge
on which the same word is written returns an undefined word, so any use of it
stops the check.

2.2 Tables and bypasses
-----------------------

The intake keeps a line field, head and tail flags and a next pointer per
entry. Entry control keeps request, type, completion, conflict, served,
acknowledged and stale flags, a wait row and an age row per entry. The stale
flags are set at reset, because the response SRAM is not reset.

Every unit reads the flops as registered at the start of the cycle, except
where one of these bypasses applies:

- The ready computation and pick see the cycle's entry-control update.
- A leave of the tail and a link behind it in the same cycle make the new
  entry head.
- A wait bit written in the cycle in which its named entry's request links is
  resolved against that link.
- The merge forwards from the merge register (distance 1) and from the word
  written in the previous cycle (distance 2), and forwarding takes priority
  over the stale flag.
- The two bypasses of section 5.

2.3 Environment and properties
------------------------------

Every cycle the requesters may present one request and one response. A
transaction may send its responses before its request, a pending agent
answers a peer on its line with ``RSP_CNFLT``, and an agent that owes an
acknowledgement sends no other response until its answer. A new transaction
of an entry starts only after its requester has seen the previous completion
or answer at the output register. The model checks a reference home, which
takes the events of a cycle one at a time, against the pipeline:

=============================  ==============================================
Property                       Check
=============================  ==============================================
Merged word                    at every merge, the word equals the set of
                               responses taken for the entry
Completion                     a completion is sent only when the request and
                               every expected response are in
Chain order                    head, tail and next pointers spell the
                               reference chain of the line
Wait matrix                    equal to the reference wait matrix
Pick                           a served entry is the reference head and is
                               ready in the reference, and some entry is
                               picked whenever one is ready
No entry hangs                 an idle cycle is taken only while the slice
                               has work, so a hung transaction leaves a state
                               without an enabled rule
=============================  ==============================================

3. Results
==========

The models are run by ``make model`` with rumur 2025.02.02 on 2 threads.
The table below gives the final models, with every rule change in place and
the message model cut down as section 8 states (run M003).

============  ==============  ===========  ========  =========
Model         States          Rules fired  Time (s)  Result
============  ==============  ===========  ========  =========
message       9,036,911       35,278,228   175       no error
pipeline      4,666,120       14,346,207   227       no error
============  ==============  ===========  ========  =========

Each rule change was then removed alone, and the model was run again. The
following table lists what the checker reported, on the message model before
it was cut. The cut model finds the same error for each of changes C1 to C6.
The first error is found in seconds in every case. Change C2 was also removed for one kind of forward at
a time.

======================================  =============  =======================
Removed                                 States         Error
======================================  =============  =======================
message, change C1                      129,853        single writer
message, change C2                      2,402,078      read returned stale data
message, C2 for peer forwards           1,003,703      read returned stale data
message, C2 for home forwards           1,000,177      second data for one
                                                       request
message, change C3                      1,548,147      forward from an agent
                                                       without the line
message, change C4                      1,767,678      read returned stale data
message, agent rule C5                  63,972         single writer
message, agent rule C6                  137,457        clean copies match
                                                       memory
message, C6 with the sender as owner    1,018,555      second data for one
                                                       request
pipeline, change P1                     277            chain pointers
pipeline, change P2                     3,775          wait matrix
pipeline, forward from merge register   1,309          merged word
pipeline, forward from written word     2,079          merged word
pipeline, stale flag                    51             merged word
pipeline, P1 and the tail-leave bypass  166            chain pointers
pipeline, P2 and the wait-link bypass   8,443          wait matrix
======================================  =============  =======================

With P1 in place the tail-leave bypass adds nothing, and with P2 in place
the wait-link bypass adds nothing. Both models then pass without them.

After agent rule C6 was written into the model, ``make model`` was run
again on 4 threads, beside two routing runs on the same machine (run M002).
The message model reached the same 21,923,578 states with 86,093,318 rules
fired, without error, in 219 s, and the pipeline model 4,666,120 states in
134 s.

4. Rule Changes from the Message Model
======================================

4.1 Notation
------------

Every sequence uses line address 0 (home slice 0), nodes 0, 1 and 2, each of
which owns the tracker index equal to its node number, and a participant mask
of 0x7. The sequences list the inbound messages in the order in which they
must reach the slice, followed by the outbound messages that the home must
send. A testbench replays them at the top's ports with at least 4 cycles
between inbound messages, sends each node's responses on one fixed response
channel, and waits for an expected outbound message before the inbound
message that follows it. The following forms are used.

==================================  ==========================================
Form                                Message
==================================  ==========================================
``REQ type n i``                    request of node ``n``, tracker index ``i``
``RSP type from r for n i``         response of node ``r`` about node ``n``'s
                                    index ``i``
``RSP_CNFLT from r for n i c k``    conflict response naming index ``k``
``ACK n i``                         ``ACK_CNFLT`` of node ``n`` about index
                                    ``i``
``out type to n i ack a``           completion, with forward target ``tn ti``
                                    for ``CMP_FWD_*``
``out MEM_RD i``, ``out MEM_WR i``  memory command of index ``i``
==================================  ==========================================

4.2 C1: conflict on an entry whose own request is missing
----------------------------------------------------------

Rule 5.3 recorded nothing when the named entry ``a`` had its request in. If
``b``'s request was still missing, ``a`` was served without the acknowledge
flag and retired, and ``b`` was later served from memory while ``a``'s
requester held the line exclusive.

1. ``REQ RD_OWN 1 1``
2. ``RSP RSP_I from 0 for 1 1``
3. ``RSP RSP_I from 2 for 0 0``
4. ``RSP_CNFLT from 1 for 0 0 c 1``
5. ``RSP RSP_I from 2 for 1 1``
6. ``ACK 1 1``
7. ``REQ RD_SHARED 0 0``
8. ``ACK 0 0``

As written, step 5 gets ``out CMP_MEM to 1 1 ack 0`` and ``out MEM_RD 1``,
step 6 gets ``out CMP to 1 1 ack 0``, and step 7 gets ``out CMP_MEM to 0 0``
and ``out MEM_RD 0``, so node 0 reads memory while node 1 holds the line.
With the change, step 4 sets the wait bit (row 0, column 1), step 5 gets
``out CMP_MEM to 1 1 ack 1`` and ``out MEM_RD 1``, step 6 gets
``out CMP_FWD_I to 1 1 ack 0`` with target ``0 0``, step 7 gets
``out CMP to 0 0 ack 1`` and no memory command, and step 8 gets
``out CMP to 0 0 ack 0``.

Change to section 5.3, replacing the paragraph on ``RSP_CNFLT`` and the two
events that clear the bit: "``RSP_CNFLT`` for entry ``b`` names the
responder's own entry ``a``. The wait bit (row ``b``, column ``a``) is set,
unless the requests of ``a`` and ``b`` are both in and ``a`` has every
expected response. The bit is cleared when both requests are in and ``a`` has
every expected response, since any peer forward to ``a`` is then known and
chain order decides, or by ``a``'s ``ACK_CNFLT``, which section 5.6 answers."
The sentence on a wait bit set in the cycle of ``a``'s link becomes: "Every
wait bit is resolved against the requests and completions of the cycle in
which it is set, so it is never left set" (section 5.2 of this document gives the reason).
The condition on ``a``'s responses matters when ``a``'s requester forwarded
the line before it sent ``b``'s request, and the forward's response reaches
the home after that request.

4.3 C2: memory read while forwarded data is on its way
------------------------------------------------------

A peer or home forward to an entry whose request has not arrived cannot be
linked, because the home does not know the entry's line until its request
arrives. A read of that line could then be served from memory while the
modified line was on its way to the other entry.

1. ``REQ RD_OWN 1 1``
2. ``RSP RSP_I from 2 for 1 1``
3. ``RSP RSP_I from 0 for 2 2``
4. ``RSP RSP_I from 0 for 1 1``, then ``out CMP_MEM to 1 1 ack 0`` and
   ``out MEM_RD 1``
5. ``REQ RD_SHARED 2 2``
6. ``RSP RSP_FWD_I from 1 for 0 0``
7. ``RSP RSP_I from 1 for 2 2``
8. ``REQ RD_SHARED 0 0``
9. ``RSP_CNFLT from 2 for 0 0 c 2``
10. ``ACK 0 0``

Node 1 stored to the line and forwarded it to node 0 at step 6, after node 0
had answered node 2's snoop. As written, step 7 gets ``out CMP_MEM to 2 2``
and ``out MEM_RD 2``, and node 2 reads stale memory. With the change step 7
gets nothing, step 9 gets ``out CMP to 0 0 ack 1``, step 10 gets
``out CMP_FWD_S to 0 0 ack 0`` with target ``2 2``, and index 2 then gets
``out CMP to 2 2`` without any memory command. The same failure occurs with
a home forward to a target whose request is missing.

Change to section 5.4, as a fourth condition of service for a read that would
be answered with ``CMP_MEM``: "no live entry of the slice has received a
``RSP_FWD_I`` or ``RSP_FWD_S``, or become the target of a home forward,
without its request being in." The hold is slice-wide because the line of
such an entry is unknown. It lasts until the request arrives.

4.4 C3: acknowledgement of a retired writeback
----------------------------------------------

A writeback served without the acknowledge flag retires at once. If its
agent answered a snoop with ``RSP_CNFLT`` meanwhile, it still sends
``ACK_CNFLT``, and the reader that named the writeback waits on the free
entry. Rule 5.6 answered the acknowledgement of a free entry as a read and
sent a forward to an agent without the line.

1. ``REQ RD_OWN 1 1``
2. ``RSP RSP_I from 2 for 1 1``
3. ``RSP RSP_I from 0 for 1 1``, then ``out CMP_MEM to 1 1 ack 0`` and
   ``out MEM_RD 1``
4. ``REQ WB 1 1``, then ``out CMP to 1 1 ack 0`` and ``out MEM_WR 1``
5. ``RSP_CNFLT from 1 for 2 2 c 1``
6. ``ACK 1 1``
7. ``REQ RD_SHARED 2 2``
8. ``RSP RSP_I from 0 for 2 2``

As written, step 6 gets ``out CMP_FWD_I to 1 1`` with target ``2 2``. With
the change step 6 gets ``out CMP to 1 1 ack 0``, and step 8 gets
``out CMP_MEM to 2 2 ack 1`` and ``out MEM_RD 2``.

Change to section 5.6, replacing the last paragraph: "An entry keeps the type
of its last request after it retires. ``ACK_CNFLT`` for a free entry is
legal and is answered by the same table, with ``a``'s type taken from its
last request and ``a``'s requester from the acknowledgement."

4.5 C4: home forward to an entry whose request is missing
---------------------------------------------------------

Section 5.2 moved a read to the front when it became the target of a home
forward, but said nothing of a target whose request had not arrived. Such a
target was linked at the tail, behind a read that was then served from
memory while the target held the line.

1. ``RSP RSP_I from 2 for 1 1``
2. ``RSP RSP_I from 0 for 1 1``
3. ``REQ RD_OWN 1 1``, then ``out CMP_MEM to 1 1 ack 0`` and
   ``out MEM_RD 1``
4. ``REQ RD_SHARED 2 2``
5. ``RSP_CNFLT from 1 for 0 0 c 1``
6. ``ACK 1 1``, then ``out CMP_FWD_I to 1 1 ack 0`` with target ``0 0``
7. ``REQ RD_SHARED 0 0``
8. ``RSP RSP_I from 0 for 2 2``
9. ``RSP RSP_I from 1 for 2 2``
10. ``RSP_CNFLT from 2 for 0 0 c 2``

As written, index 0 links behind index 2, and step 9 gets ``out CMP_MEM to
2 2`` and ``out MEM_RD 2`` while node 0 holds the modified line. With the
change index 0 goes to the front at step 7, step 9 gets nothing, step 10 gets
``out CMP to 0 0 ack 1``, and index 2 is served after index 0's
acknowledgement by a forward, without a memory command.

Change to section 5.2, as a fourth item of the list: "a read that became the
target of a home forward before its request arrived, when its request
arrives."

4.6 C5: shared install of a clean forward
-----------------------------------------

A ``RD_SHARED`` target can receive ``CMP_FWD_I`` data from a forwarder in S
while another agent still holds S, here an agent whose upgrade is queued
behind the target. The home's messages are correct, so the change binds the
agents.

1. ``REQ RD_SHARED 1 1``, ``REQ RD_SHARED 0 0``, ``REQ RD_SHARED 2 2``
2. ``RSP_CNFLT from 0 for 1 1 c 0``, ``RSP_CNFLT from 1 for 2 2 c 1``,
   ``RSP_CNFLT from 0 for 2 2 c 0``, ``RSP_CNFLT from 2 for 0 0 c 2``,
   ``RSP_CNFLT from 2 for 1 1 c 2``, ``RSP_CNFLT from 1 for 0 0 c 1``,
   then ``out CMP_MEM to 1 1 ack 1`` and ``out MEM_RD 1``
3. ``ACK 1 1``, then ``out CMP_FWD_S to 1 1 ack 0`` with target ``0 0``
4. ``REQ RD_OWN 1 1``, then ``out CMP to 0 0 ack 1``
5. ``ACK 0 0``, then ``out CMP_FWD_I to 0 0 ack 0`` with target ``2 2``,
   then ``out CMP to 2 2 ack 1``

Node 1 still holds S after step 5, so node 2 must not install the line
exclusive.

Change to section 5.5, as a new item: "A ``RD_SHARED`` requester installs the
line shared, whatever forward brought it, unless the line came from a
modified copy."

4.7 C6: a modified line forwarded as shared
-------------------------------------------

The home writes memory only for a writeback, so a modified line that is
forwarded as a shared copy leaves memory stale. If the sender then treats its
copy as clean, both copies can be dropped and the store is lost.

1. ``REQ RD_OWN 1 1``
2. ``RSP RSP_I from 0 for 1 1``
3. ``RSP RSP_I from 2 for 1 1``, then ``out CMP_MEM to 1 1 ack 0`` and
   ``out MEM_RD 1``, after which node 1 stores to the line
4. ``RSP RSP_FWD_S from 1 for 0 0``, node 1 keeping S

After step 4 two shared copies stand beside stale memory. The home's
messages are correct, so the change binds the agents. Keeping the sender as
the line's owner (O) beside the copy it sent was checked as well and fails in
another way. An agent in M is answered ``CMP_FWD_S`` for a shared read, keeps
the line as owner, and then meets the reader's own snoop, which reaches it
after the answer. It sends the line a second time for one request. The home
orders forwards on the assumption that one agent holds the line's data, so
that variant would need new home rules.

Change to section 5.5, as two new items: "An agent that holds a line modified
and forwards it, in answer to a snoop or to ``CMP_FWD_S`` or ``CMP_FWD_I``,
sends it modified and invalidates its own copy", and "The receiver of a
modified line owns it, whatever its request type, and must send a ``WB``
before it drops the line."

4.8 C7: a requester outside the participant mask
------------------------------------------------

The interface allowed a node outside ``PARTICIPANTS`` to read, on the
argument that only participants cache lines. Such a reader is never snooped.
With constant ``OUTSIDE`` set, one of the three agents is outside the mask:
it issues ``RD_SHARED`` only, caches nothing, and keeps the data only to pass
it on if the answer to its ``ACK_CNFLT`` is a forward. Its read may return any
value that was the latest at some time after it was issued. Constant
``OUTSIDE_RULE`` chooses what an agent in M does for it, and each choice
fails.

==========================================  ===========  =====================
Rule of the agent in M                      States       Error
==========================================  ===========  =====================
0, hands the line on whole (as built)       91,440       read returned stale
                                                         data
1, sends a copy and stays in M              31,022       second data for one
                                                         request
2, writes the line back first, and S and E  368,975      outside read returned
answer without data                                      data older than its
                                                         request
==========================================  ===========  =====================

Rule 0 is the design review's case R1: the outside reader takes the modified
line whole, and the next read of a participant is served from stale memory.
Rule 1 fails when the outside read is the chain successor of a read-own that
acknowledges. The holder answers ``CMP_FWD_S`` with a copy and stays in M,
and the outside reader's own snoop then reaches it and is answered with a
second copy. Rule 2 fails without any forward to the outside reader, so no
rule of the holder can mend it. Nodes 0 (outside), 1 and 2 each own the
index equal to their number.

1. ``REQ RD_OWN 1 1``, ``RSP RSP_I from 2 for 1 1``, then
   ``out CMP_MEM to 1 1 ack 0`` and ``out MEM_RD 1``, after which node 1
   stores to the line
2. node 0 issues ``RD_SHARED`` 0, and node 2, still without the line,
   answers its snoop: ``RSP RSP_I from 2 for 0 0``
3. ``REQ RD_SHARED 2 2``, and node 1 hands node 2 the line whole:
   ``RSP RSP_FWD_I from 1 for 2 2``, then ``out CMP to 2 2 ack 0``
4. ``RSP RSP_I from 1 for 0 0``, ``REQ RD_SHARED 0 0``, then
   ``out CMP_MEM to 0 0`` and ``out MEM_RD 0``

Node 0 asked after node 1's store and reads the value before it, because the
line passed from node 1 to node 2 between its two snoops. A participant in
node 0's place would have answered node 2's snoop with ``RSP_CNFLT``, which
orders the two reads. The change is a rule of the system's configuration:
every node that sends requests is in ``PARTICIPANTS`` and answers snoops,
also when it caches nothing. The interface states it in sections 5.1 and
5.5, together with what the home does for a request from outside the mask.
A node that caches nothing behaves as a participant that drops every clean
copy after use, which is silent eviction and outside the model (section 8).

4.9 A narrower memory hold
--------------------------

Change C2 holds every memory read of the slice while a forwarded entry's
request is missing, because the slice cannot name that entry's line. With
constant ``NARROW_HOLD`` set, the hold is kept only for the reads whose
response from the forwarding agent reaches the home after the forward (for a
home forward, the forwarding agent is the acknowledging one), since each
agent's responses reach the home in order. The checker finds no error with
the narrower hold, at the size of section 1.3. The slice keeps the wider hold (Baroghil-HA Specification,
section 12).

5. Bypass Changes from the Pipeline Model
=========================================

The pipeline model confirms the stated bypasses for design review cases DR-4
and DR-6 (section 3): without the tail-leave bypass the new entry hangs
outside every chain, and without either forwarding path the merge uses an
undefined or old word. It found two more same-cycle cases. Cycle numbers are
those of the inbound messages at the top's pins, one message per cycle.

5.1 P1: a leave or a service in the cycle of a front insertion
--------------------------------------------------------------

A writeback is placed at the front of its chain from the registered head and
served flags. If the head is served in that cycle, the writeback goes ahead
of it, and if the head leaves in that cycle, the writeback points at a freed
entry.

======  ==============================  =====================================
Cycle   Inbound                         Result
======  ==============================  =====================================
1       ``REQ RD_SHARED 1 1``           index 1 heads the chain
2       ``REQ WB 2 2``                  index 2 goes ahead of index 1
3       ``REQ WB 0 0``                  index 2 is served (``CMP`` with ack 1)
                                        in the cycle index 0 links, and
                                        index 0 goes ahead of served index 2
======  ==============================  =====================================

The model's requesters may send a writeback without holding the line, so
two writebacks of one line can meet. Coherent agents should not reach this
case, because a reader whose snoop met a pending writeback waits on it until
it links, but that argument is not checked by either model. The change is
kept because it also covers DR-4 and makes the intake correct for any
traffic.

Change to the plan's intake rule, replacing the tail-leave bypass: "The
intake applies a leave and the pick's served decision of the same cycle
before a link. The CAM ignores a leaving entry, and a writeback placed at the
front goes behind an entry served in that cycle."

5.2 P2: wait bits against the cycle's link and completion
---------------------------------------------------------

Change C1 clears a wait bit when a request links or when the named entry
takes its last response. Both events can fall in the cycle in which the bit
is written or in which the other event happens. The stated bypass covers only
the link of the named entry.

======  ================================  =====================================
Cycle   Inbound                           Result
======  ================================  =====================================
1       ``REQ RD_SHARED 1 1``             index 1 heads the chain
2       ``REQ WB 2 2``                    index 2 goes to the front and is
                                          served with ack 1
4       ``RSP_CNFLT from 1 for 0 0 c 1``  wait bit (row 0, column 1) set
5       ``RSP_CNFLT from 0 for 1 1 c 0``  wait bit (row 1, column 0) set
6       ``RSP_CNFLT from 2 for 0 0 c 2``  last response of index 0
8       ``REQ RD_SHARED 0 0``             links in the cycle in which the
                                          merge completes index 0
later   ``ACK 2 2``, after its ``CMP``    index 2 retires
======  ================================  =====================================

The bit (row 1, column 0) stays set, although both requests are in and index
0 is complete. Index 1 then waits on index 0, which is behind it in the
chain, and the line hangs.

Change to the plan's entry-control rule, replacing the wait-link bypass:
"Every cycle, a wait bit is cleared when the requests of its row and column
entries are both in and the column entry has every expected response, using
the values after that cycle's link, merge and leave." This is one gate per
bit and needs no other bypass.

6. Design Review Cases
======================

The following table lists the design review cases that the models settle.

=====  =========  ==========================================================
Case   Model      Outcome
=====  =========  ==========================================================
DR-1   message    confirmed: a read with a peer forward moves to the front,
                  and change C2 covers a forward whose request is missing
DR-2   message    confirmed with change C1: the writeback links ahead and
                  both complete, ``MEM_WR`` before ``MEM_RD``
DR-3   message    confirmed: ``CMP_FWD_S`` only when every later entry and
                  waiter is ``RD_SHARED``, with agent rule C5
DR-4   pipeline   confirmed, and generalized by change P1
DR-5   message    confirmed: snoops held from ``ACK_CNFLT`` to the answer
DR-6   pipeline   confirmed: forwarding at distances 1 and 2, stale flag
                  cleared by the first merge and overridden by forwarding
DR-21  message    confirmed with agent rule C6: a modified line moves whole
                  and its receiver owns it
R1     message    confirmed, and no rule of the agents mends it: every
                  requester must be a participant (C7)
R5     message    the narrower memory hold of section 4.9 passes, and the
                  slice keeps the wider one, counted as contention
=====  =========  ==========================================================

7. Decisions
============

The interface specification leaves the following points open. The models
take them as listed, and the testbench's agents must do the same. A snoop
or a ``CMP_FWD_*`` at an agent in M is no longer open, since change C6 fixes
it.

=====================================  =====================================
Point                                  Decision
=====================================  =====================================
Snoop ``RD_SHARED`` to an agent in E   forwards shared and keeps S
                                       (``RSP_FWD_S``)
Snoop to a pending agent               ``RSP_CNFLT``, and a ``RD_OWN`` snoop
                                       also drops the agent's own S copy
``CMP_FWD_S`` at an agent in S or E    passes it shared and keeps S
``CMP_FWD_I`` at an agent in S or E    passes it clean and invalidates
Read completion                        needs both the data and the
                                       completion
``RD_OWN`` from S                      allowed, the S copy is kept until a
                                       ``RD_OWN`` snoop or the completion
Writeback                              from M only, the data stays in the
                                       agent's buffer until ``MEM_WR``
Waiter without its request             counts as not ``RD_SHARED`` for the
                                       ``CMP_FWD_S`` test
=====================================  =====================================

8. Limits
=========

The message model leaves out silent eviction, stores other than one at the
completion of ``RD_OWN``, a second line and the error paths of section 5.8.
The pipeline model leaves out peer and home forwards, the target choice of
section 5.6 and moves to the front other than writebacks, and it answers
every ``ACK_CNFLT`` with ``CMP``. These are covered at message level only.
It has one line, so the CAM always compares equal addresses and the age pick
never chooses between two chains. It models the received bits of the
response SRAM word, and not the conflict bits, which take the same path. Its
requesters may send a writeback without holding the line. Neither model
checks more than two requests per agent between quiet points (section 1.3).

On 2 threads the whole message model ran past the 300 s limit, so it is cut
down: the three agents issue at most four requests together between quiet
points. That leaves out the states with a fifth or sixth request open at
once. The whole model, 21,923,578 states, passed on 4 threads before the
outside agent and the narrower hold were added (run M002), and with both
constants clear the cut model has the same rules. The pipeline model takes
227 s of the 300 s, so it has little margin on a loaded machine.

9. Running the Models
=====================

``make model`` installs rumur if it is missing, generates the verifiers in
``build/model``, compiles them with ``cc -O2 -mcx16`` and runs both. It fails
if either reports an error or a deadlock, or runs for more than 300 s. Each
rule change is a constant at the top of its model. Setting one to ``false``
and running rumur on the edited copy prints the counterexample of this
document as a trace. The same holds for setting ``OUTSIDE`` to ``true``,
under each value of ``OUTSIDE_RULE``.

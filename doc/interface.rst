.. ===========================================================================
.. interface.rst : ports, messages and registers of Baroghil-HA
.. ===========================================================================

=============================
Baroghil-HA Interface
=============================

Baroghil-HA is the conflict tracker of a source-snoop home agent. It receives
requests, writebacks, snoop responses and conflict acknowledgements from the
mesh stop, orders the requests to each line, and sends completions, forwards
and memory commands back. Eight identical slices each home one eighth of the
lines. This document fixes everything that can be seen at the ports of the top
(``ha_top``) and of a slice (``ha_slice``), fully enough to verify from.

1. Parameters
=============

The following table lists the parameters and fixed sizes.

============================  =======  =====================================
Name                          Value    Meaning
============================  =======  =====================================
``ENTRIES``                   24       tracker entries per slice (24 to 48)
``SLICES``                    8        slices, fixed
``NODES``                     32       caching agents, node numbers 0 to 31
Tracker index field           6 bits   at every value of ``ENTRIES``
Line address                  46 bits
Inbound credit depth          8        per inbound channel, granted by the block
Outbound credit depth         8        per outbound channel, the stop's buffer
============================  =======  =====================================

2. Top Ports
============

2.1 Clocks, resets and test
---------------------------

The top has three clocks. ``clk_core`` and ``clk_reg`` are asynchronous to each
other, and ``clk_scan`` is asynchronous to both.

================  =====  ========  ==========================================
Port              Dir    Width     Function
================  =====  ========  ==========================================
``clk_core``      in     1         core clock, 1.25 ns
``clk_reg``       in     1         register-port clock, 10 ns
``clk_scan``      in     1         scan shift clock, 10 ns
``rst_core_n``    in     1         core-domain reset, active low, asynchronous
                                   assertion
``rst_reg_n``     in     1         register-domain reset, active low,
                                   asynchronous assertion
``test_mode``     in     1         1 selects ``clk_scan`` for both domains
``scan_en``       in     1         1 shifts every scan chain
``scan_in``       in     36        chain inputs
``scan_out``      out    36        chain outputs
================  =====  ========  ==========================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. Chains 0
to 31 belong to the slices (slice ``k`` owns chains ``4k`` to ``4k+3``),
chains 32 to 34 to the top's core domain and chain 35 to the register domain.
The chains use ``SDFHx1`` flops, whose output is inverted, so a chain may
invert the data shifted through it. Chain lengths are given in the
specification after scan insertion.

While ``test_mode`` is 1 both domains run on ``clk_scan``, and every reset
synchronizer holds its output released whatever ``rst_core_n`` and
``rst_reg_n`` do. The core-in-reset flag of section 7.1 is held clear in the
same way, so in test mode with ``scan_en`` at 0 the block runs its functional
logic on ``clk_scan``, and a register access is acknowledged even while
``rst_core_n`` is held low. Section 7 describes resets with
``test_mode`` at 0.

2.2 Mesh-stop channels
----------------------

All mesh-stop ports are synchronous to ``clk_core``. A channel carries one
message in each cycle in which its valid is 1. Every channel uses credits: the
sender may send only while it holds a credit, and the receiver returns one
credit in each cycle in which its credit output is 1.

========================  =====  =====  ===================================
Port                      Dir    Width  Function
========================  =====  =====  ===================================
``mesh_req_valid``        in     1      request or writeback valid
``mesh_req_data``         in     96     request message
``mesh_req_credit``       out    1      one inbound request credit
``mesh_rsp0_valid``       in     1      snoop response channel 0 valid
``mesh_rsp0_data``        in     32     response message
``mesh_rsp0_credit``      out    1      one inbound response-0 credit
``mesh_rsp1_valid``       in     1      snoop response channel 1 valid
``mesh_rsp1_data``        in     32     response message
``mesh_rsp1_credit``      out    1      one inbound response-1 credit
``mesh_cmp_valid``        out    1      completion or forward valid
``mesh_cmp_data``         out    72     completion message
``mesh_cmp_credit``       in     1      one outbound completion credit
``mesh_mem_valid``        out    1      memory command valid
``mesh_mem_data``         out    64     memory command message
``mesh_mem_credit``       in     1      one outbound memory credit
========================  =====  =====  ===================================

2.3 Register port
-----------------

The register port is synchronous to ``clk_reg`` and uses a four-phase
handshake.

================  =====  =====  ==============================================
Port              Dir    Width  Function
================  =====  =====  ==============================================
``reg_req``       in     1      access request
``reg_write``     in     1      1 for a write, 0 for a read
``reg_addr``      in     16     byte address, bits 1:0 ignored
``reg_wdata``     in     32     write data
``reg_ack``       out    1      access acknowledge
``reg_rdata``     out    32     read data, valid while ``reg_ack`` is 1
================  =====  =====  ==============================================

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` is 1. It then lowers
``reg_req`` when it chooses, and the block lowers ``reg_ack`` in answer. A new
access may start once ``reg_ack`` is 0. ``reg_ack`` is driven by a register in
``clk_reg``, so it changes only just after a rising edge. The value of a
signal at an edge is the value that the edge samples. An access whose
``reg_ack`` was 1 at a ``clk_reg`` rising edge, while its ``reg_req`` was 1,
counts as acknowledged until ``reg_req`` falls, also across a reset of either
domain (section 7).

While ``clk_core`` is at least four times as fast as ``clk_reg``, ``reg_ack``
is 1 at the fourth or fifth ``clk_reg`` rising edge after the first edge at
which ``reg_req`` is 1, because the request and the acknowledge each cross a
two-stage synchronizer.

3. Messages
===========

Unused bits are reserved. The block ignores reserved bits of inbound messages
and drives reserved bits of outbound messages to 0.

3.1 Request (96 bits)
---------------------

==========  ===================  ============================================
Bits        Field                Values
==========  ===================  ============================================
1:0         type                 0 ``RD_SHARED``, 1 ``RD_OWN``, 2 ``WB``,
                                 3 reserved (error)
6:2         requester node       0 to 31
12:7        tracker index        0 to ``ENTRIES`` - 1
58:13       line address         46 bits
95:59       reserved
==========  ===================  ============================================

The home slice of a line is an XOR fold of its address: bit ``k`` of the slice
number (``k`` = 0, 1, 2) is the XOR of every address bit ``j`` with
``j mod 3 = k``, for ``j`` = 0 to 45. A request is steered to its home slice.

3.2 Response (32 bits)
----------------------

==========  ===================  ============================================
Bits        Field                Values
==========  ===================  ============================================
2:0         type                 0 ``RSP_I``, 1 ``RSP_S``, 2 ``RSP_FWD_I``,
                                 3 ``RSP_FWD_S``, 4 ``RSP_CNFLT``,
                                 5 ``ACK_CNFLT``, 6 and 7 reserved (error)
7:3         responder            node that sends the message
12:8        requester            node whose request the message answers
15:13       home slice           slice that holds the entry
21:16       tracker index        the entry addressed
27:22       conflictor index     ``RSP_CNFLT`` only: the responder's own
                                 entry for the line
31:28       reserved
==========  ===================  ============================================

A response is steered by its home slice field. ``ACK_CNFLT`` is sent by a
requester about its own entry, so its responder and requester fields are both
that node.

3.3 Completion or forward (72 bits)
-----------------------------------

==========  ======================  ============================================
Bits        Field                   Values
==========  ======================  ============================================
1:0         type                    0 ``CMP``, 1 ``CMP_MEM``, 2 ``CMP_FWD_S``,
                                    3 ``CMP_FWD_I``
6:2         destination node        the entry's requester
12:7        tracker index           the entry
15:13       home slice              the slice that sent it
16          acknowledge required    1 if the requester must send ``ACK_CNFLT``
21:17       forward target node     ``CMP_FWD_*`` only, else 0
27:22       forward target index    ``CMP_FWD_*`` only, else 0
71:28       reserved
==========  ======================  ============================================

3.4 Memory command (64 bits)
----------------------------

==========  ===================  ============================================
Bits        Field                Values
==========  ===================  ============================================
0           type                 0 ``MEM_RD``, 1 ``MEM_WR``
46:1        line address
51:47       node                 the entry's requester
57:52       tracker index        the entry
60:58       home slice
63:61       reserved
==========  ===================  ============================================

A ``MEM_RD`` asks the memory controller to send the line to the node. A
``MEM_WR`` asks it to take the writeback data from the node.

4. Credits
==========

4.1 Inbound channels
--------------------

The block grants 8 credits on each inbound channel (request, response 0,
response 1). After a core reset it grants none until the enable bit is set
(section 6). In the cycles after the enable bit is set it returns the 8
credits of each channel, at most one per cycle. After that it returns one
credit for each message it has taken off a channel. Initial grants and
returned credits share the one pulse per cycle and channel, so a credit owed
while a pulse is being sent follows in a later cycle. A sender that keeps a full window of 8 credits can send in every
cycle.

A message sent without a credit is a fault of the sender. The block neither
detects nor tolerates it.

4.2 Outbound channels
---------------------

The block's credit counters for the completion and memory channels reset to
8, the depth of the stop's buffers, and the stop returns no credit pulses
after a reset. The block sends a message only while its counter is above 0,
and the stop returns a credit pulse for each message taken from its buffer.

The block can send on a channel in every cycle when the stop's credit pulse
for each message comes at most 4 cycles after the cycle in which that message
is valid at the pins. At 5 cycles it sends 8 messages in 9 cycles.

5. Transaction Behaviour
========================

5.1 Entries
-----------

The rules of this section are judged in the order in which messages reach a
slice's ports, within the windows around a service and an answer that
sections 5.4 and 5.6 give. The top passes a request to its slice 2 cycles
after the pins, and a response 2 cycles after the pins unless it meets a
response of the other channel for the same slice, when its channel's queue
can hold it up to 8 cycles longer. Orders at the pins that the top may change in this way are
free. Of a request and a response that reach a slice's ports in the same
cycle, the request is taken first.

Each slice has ``ENTRIES`` tracker entries. The requesters preallocate them:
a requester sends a request with a tracker index of the home slice that it
owns, and every response and acknowledgement about that transaction names the
same slice and index. The block does not check ownership. A request whose
node differs from the requester that earlier responses named for its entry is
a fault of the senders, and its outcome is free.

An entry is free until the first message that addresses it: its request, or a
response about it. It is then live. An entry becomes free again when it is
retired (sections 5.4 and 5.6). A live entry keeps:

- the request once it has arrived (type, node and line address),
- the requester node, from the request or from any response about it,
- one received bit and one conflict bit per caching agent,
- whether a peer forwarded it the data (``RSP_FWD_I`` or ``RSP_FWD_S``),
- whether the home forwarded data to it (a ``CMP_FWD_*`` target),
- its place in its line's chain, and its wait row.

The participant mask (register ``PARTICIPANTS``) names the nodes that are
snooped. It must hold every node that sends requests to the block, a node that
caches nothing included (section 5.5). The expected responses of a read are
the participant mask without the requester's own bit. A writeback expects
none.

5.2 Chains
----------

The requests to one line are linked into a chain in the order in which they
reach the slice. Only the head of a chain is served. A new request to a line
with no live request starts a chain of its own. The following entries move to
the front of their chain, ahead of every entry that has not been served:

- a writeback, when its request arrives,
- a read, when a ``RSP_FWD_I`` or ``RSP_FWD_S`` about it arrives, if its
  request is in,
- a read, when it becomes the target of a home forward (section 5.6).

An entry that moves to the front goes behind a head that has been served and
is waiting for its acknowledgement, since that head keeps its place until it
retires. Of several entries that move to the front, the one that moved last is
nearest the front. A read whose ``RSP_FWD_*`` arrives before its request, or
that becomes a home-forward target before its request, moves to the front
when its request arrives.

5.3 Responses
-------------

A response sets the responder's received bit in the addressed entry.
``RSP_CNFLT`` also sets the responder's conflict bit. ``RSP_FWD_I`` and
``RSP_FWD_S`` mark the entry as served by a peer. The other fields of a
response carry no further meaning to the home.

``RSP_CNFLT`` for entry ``b`` names the responder's own entry ``a`` for the
same line. ``b`` then waits on ``a``: the wait bit (row ``b``, column ``a``) is
set, unless the requests of both entries are in and ``a`` already has every
expected response, in which case chain order decides at once. The bit is
cleared by the first of these events:

- the requests of both entries are in and ``a`` has every expected response,
  so both are in the line's chain and chain order decides between them,
- ``a``'s ``ACK_CNFLT``, which section 5.6 answers.

The condition is judged every cycle on the state after that cycle's links,
responses and retirements, so a bit set in the cycle in which the condition
becomes true is never left set. An ``RSP_CNFLT`` that names its own entry
(``a`` equal to ``b``) records no wait.

5.4 Service
-----------

The head of a chain is served when all of the following hold:

- its request is in,
- every expected response is in,
- its wait row is empty.

The service sends:

=====================================  ======================  ============
Entry                                  Completion              Memory
=====================================  ======================  ============
read, served by a peer                 ``CMP``                 none
read, target of a home forward         ``CMP``                 none
read, otherwise                        ``CMP_MEM``             ``MEM_RD``
writeback                              ``CMP``                 ``MEM_WR``
=====================================  ======================  ============

A read is not served from memory while any live entry of the slice has a
peer forward or a home forward but no request yet, because the home cannot
know that entry's line until its request arrives. Such a read waits, and the
other services go on.

The acknowledge-required bit is 1 when, at the service, the chain has another
live member, any of the entry's conflict bits is 1, or some entry waits on it.
An entry served with the bit at 0 retires at once. An entry served with the
bit at 1 stays at the head of its chain until its ``ACK_CNFLT``. When an entry
retires its chain successor becomes the head.

A service is decided when the slice picks the entry, 2 cycles before its
completion is valid at ``cmp_valid``. The decision counts the requests that
reached the slice at least 4 cycles, and the responses that reached it at
least 5 cycles, before that completion. Without contention the pick follows
readiness at once, so a service that a request makes possible is decided
before a response that reaches the slice in the same cycle. For the same
reason a peer forward to another entry that reaches the slice in that cycle
does not hold such a read from memory. A response or ``ACK_CNFLT`` for the
served entry itself that reaches the slice 3 or 4 cycles before its
completion may be judged against the entry as it was before or after its
service.

5.5 Requester obligations
-------------------------

These rules bind the caching agents. The home cannot observe whether an agent
keeps them, so they are checked by the testbench's agents and the message
model, which follow them.

- A requester sends ``ACK_CNFLT`` after its completion when it answered a
  snoop with ``RSP_CNFLT`` while its own request was outstanding, or when the
  completion's acknowledge-required bit was 1.
- From its ``ACK_CNFLT`` until the home's answer, it holds every snoop to the
  line and answers it afterwards. It keeps its tracker index until the answer.
- An agent with a writeback outstanding answers a snoop to that line with
  ``RSP_CNFLT`` naming the writeback's entry.
- Every caching agent sends all its responses and acknowledgements on one
  response channel, in order.
- A ``RD_SHARED`` requester installs the line shared, whatever forward brought
  it, unless the line came from a modified copy.
- An agent that holds a line modified and forwards it, in answer to a snoop
  or to ``CMP_FWD_S`` or ``CMP_FWD_I``, sends it modified and invalidates its
  own copy. It keeps no shared copy beside the one it sends, because the home
  expects one holder of the line's data at a time and does not order a second
  forward from the same agent.
- An agent forwards a line on a snoop only from E or M. In S it answers
  ``RSP_S``, or ``RSP_I`` to ``RD_OWN`` after dropping its copy.
- The receiver of a modified line owns it, whatever its request type. Once
  its request has completed, it answers snoops to the line with
  ``RSP_FWD_I`` and passes the line on modified, and it must send a ``WB``
  before it drops the line. Only a clean copy may be dropped without a
  message.
- Every node that sends requests is a participant and answers snoops, also
  when it caches nothing. Such a node answers ``RSP_I``, or ``RSP_CNFLT``
  while its own request to the line is outstanding, and treats a line that a
  read brings it as any participant does: a modified line is its own until a
  snoop or a home forward passes it on or its ``WB`` returns it to memory.

A requester that no snoop reaches cannot be kept coherent by any rule of the
agents. Between its snoops, a modified line can pass from one participant to
another, and its read then finds every participant without the line and
reads stale memory. A request from a node outside ``PARTICIPANTS`` is
therefore a fault of the system's configuration. Revision 1 of the block
neither detects nor records it, and revision 2 records it in
``ERROR.OUTSIDE_MASK`` (section 6.1). The home serves it by the rules of this
section, with every participant in its expected set, and it never stalls the
slice, but the line is no longer kept coherent:

- a ``RD_SHARED`` or ``RD_OWN`` from outside the mask that is answered by a
  modified holder takes the line whole, and no later read snoops it, so later
  reads of the line are served from stale memory,
- a ``WB`` from outside the mask is served with ``MEM_WR``, but reads of its
  line can pass it for as long as they keep arriving, since no snoop meets
  it.

5.6 Acknowledgements
--------------------

``ACK_CNFLT`` for entry ``a`` is answered with one completion to ``a``'s
requester. The answer is decided against the state in which the
``ACK_CNFLT`` reaches the slice, and may also count requests that reach the
slice up to 2 cycles later.

For a read ``a`` the target is the first read behind ``a`` in its chain, or
else the oldest read that waits on ``a``. A writeback is never a target. A
waiter whose request is not in may be the target, and its type counts as not
``RD_SHARED``. Age is the order in which entries became live at the slice's
ports, and the order between entries that became live in the same cycle is
free. "Later entries of its chain" are those behind the target before it
moves to the front. An entry keeps its request type after it retires, until
its next request, so the acknowledgement of a retired writeback is answered as
a writeback's. Until its first request after a core reset, an entry's kept
type is ``RD_SHARED``. The kept type serves only that answer. A response to an
entry whose request has not arrived is judged as a response to a read,
whatever the entry held before.

=============================================  ==============================
Case                                           Answer
=============================================  ==============================
``a`` is a writeback                           ``CMP``
``a`` is a read with no target                 ``CMP``
target's request is in, and the target, every  ``CMP_FWD_S`` to the target
later entry of its chain and every other
waiter on ``a`` are ``RD_SHARED``
any other target                               ``CMP_FWD_I`` to the target
=============================================  ==============================

The answer has the acknowledge-required bit at 0. A ``CMP_FWD_*`` carries the
target's node and index in its forward fields, and the target's node comes
from its request or its responses. The target moves to the front of its chain
and is marked as forwarded by the home. The other waiters on ``a`` now wait on
the target, except those whose requests are in together with the target's,
for which chain order decides. Entry ``a`` then retires, and its wait column
clears.

``ACK_CNFLT`` for a free entry is legal (the requester answered
``RSP_CNFLT`` to a request that was later served), and is answered by the same
table with ``a``'s requester taken from the acknowledgement.

5.7 Issue order
---------------

Each slice sends at most one completion and one memory command per cycle.
Among the entries ready to be served or answered, writebacks go first, and
then the oldest. The top merges the slices' completions and memory commands
round-robin, one per channel and cycle. The following orders are kept:

- completions of one line leave in the order of service,
- memory commands of one line leave in the order of service, so a
  ``MEM_WR`` of a writeback leaves before the ``MEM_RD`` of a read chained
  behind it.

The order between different lines is free, and so is the order between a
service's completion and its memory command, which leave on separate channels
through separate arbiters. The order between the answer to an
acknowledgement and the service completion of its target is free as well.

5.8 Errors
----------

A message that breaks the following rules is dropped and recorded in the
slice's error register (section 6). It changes no entry and never stalls the
slice.

====  ====================  ================================================
Bit   Name                  Message dropped
====  ====================  ================================================
0     ``BAD_TYPE``          reserved type code
1     ``BAD_INDEX``         tracker index at or above ``ENTRIES``, or the
                            conflictor index of ``RSP_CNFLT``
2     ``DUP_REQUEST``       request to an entry whose request is in
3     ``DUP_RESPONSE``      response whose responder's received bit is set
4     ``UNEXPECTED``        response from a node outside the expected set,
                            response to an entry whose writeback request is
                            in, or a requester field that disagrees with the
                            entry's requester
5     ``BAD_ACK``           ``ACK_CNFLT`` for a live entry not waiting for
                            one
====  ====================  ================================================

A message that breaks several rules is recorded once, under the first that
applies in the order ``BAD_TYPE``, ``BAD_INDEX``, ``BAD_ACK``, ``UNEXPECTED``,
``DUP_REQUEST``, ``DUP_RESPONSE``. ``ACK_CNFLT`` is checked for
``BAD_INDEX``, then ``BAD_ACK``, then, for a live entry, for a requester field
that disagrees with the entry's (``UNEXPECTED``).

5.9 Throughput and latency
--------------------------

Each cycle the block takes one request and two responses, when the two
responses address different slices, and sends one completion and one memory
command. Two responses for one slice in one cycle are taken one per cycle, in
order on each channel. The order between the two channels is free. A request
is never stalled by the block.

Without contention the completion is valid at the pins 10 cycles after the
last expected response was valid at the pins, when the request was valid
there at least 2 cycles before that response. The completion of a writeback,
and of a read whose request reaches the pins after its last expected
response, is valid at the pins 9 cycles after the request.

A read held by the rule of section 5.4 is in contention. It waits on another
transaction of its slice, because a response carries no line address and only
that transaction's request tells the slice whether the forwarded line is the
read's. Once the last such request is valid
at the pins, the read's completion is valid at the pins at most 10 cycles
later, if its own last response came earlier and no other held read of the
slice is released in the same cycle. Reads of other slices are not held.

6. Registers
============

The registers are held in the core domain. Reads of reserved bits return 0,
and writes to them are ignored. An address not listed reads 0, ignores a
write, sets ``BAD_ADDRESS`` and is acknowledged like any other access.

==========  ===================  ======  ====================================
Address     Name                 Access  Function
==========  ===================  ======  ====================================
0x0000      ``ID``               RO      bits 31:16 0x4841, bits 15:8 the
                                         revision, bits 7:0 ``ENTRIES``
0x0004      ``CTRL``             RW      bit 0 ``ENABLE``
0x0008      ``STATUS``           RO/W1C  bit 0 ``ENABLED``, bit 1
                                         ``CORE_RESET`` (W1C), bit 2 ``IDLE``
0x000C      ``PARTICIPANTS``     RW      participant mask, one bit per node
0x0010      ``ERROR``            RO/W1C  bits 3:0 (W1C): bit 0
                                         ``MASK_REFUSED``, bit 1
                                         ``DISABLE_REFUSED``, bit 2
                                         ``BAD_ADDRESS``, bit 3
                                         ``OUTSIDE_MASK`` (revision 2);
                                         bits 15:8 (RO): slice ``k`` has an
                                         error bit set
0x0100 +    ``SLICE_ERROR[k]``   W1C     error bits of slice ``k``
4k                                       (section 5.8)
0x0200 +    ``SLICE_COUNT[k]``   RO      bits 15:0 requests taken, bits
4k                                       31:16 completions sent, by slice
                                         ``k``, each wrapping
==========  ===================  ======  ====================================

The reset values are 0, except ``STATUS.CORE_RESET``, which a core reset sets
to 1. ``ENABLE`` can be set only once per core reset: writing 0 to it while it
is 1 is ignored and sets ``DISABLE_REFUSED``. Where an error is recorded in
the cycle in which a write clears the same bit, the bit stays set. ``PARTICIPANTS`` can be written
only while ``ENABLE`` is 0, and a write while it is 1 is ignored and sets
``MASK_REFUSED``. ``IDLE`` is 1 when the ``busy`` output of every slice
(section 8) was 0 two cycles earlier.
``ENABLED`` reads as ``ENABLE``.

6.1 Revisions
-------------

Two revisions of the block exist. They differ only in the register bits
listed below. Messages, their timing at the pins, credits, throughput,
latency, the slices and the behaviour of both resets are the same.

========  =============  ====================================================
Revision  Release        Register bits
========  =============  ====================================================
1         1.0            ``ID`` bits 15:8 read 1, ``ERROR`` bit 3 reads 0
2         1.1            ``ID`` bits 15:8 read 2, ``ERROR`` bit 3 is
                         ``OUTSIDE_MASK``
========  =============  ====================================================

``OUTSIDE_MASK`` is set by every request of type ``RD_SHARED``, ``RD_OWN`` or
``WB`` whose requester node (request bits 6:2) is 0 in ``PARTICIPANTS``, also
one that its slice then drops as ``BAD_INDEX`` or ``DUP_REQUEST``. A request of
the reserved type never sets it, because its slice drops it and records
``BAD_TYPE``. The bit is set at the second ``clk_core`` rising edge after the
request is valid at the pins. The request is served exactly as section 5.5
describes.

The core takes a read and a write at the same point of the handshake, and
acts on it at the edge that ends that core cycle. A read whose cycle ends at
the edge that sets the bit returns 0, and a read in any later cycle returns
1. A write of 1 to bit 3 clears the bit at the edge that ends its cycle, and a
request that sets the bit at that same edge leaves it set, as for bits 2:0. A
core reset clears the bit, and a register reset alone leaves it as it is. ``PARTICIPANTS`` cannot change while
requests are taken, because it can be written only while ``ENABLE`` is 0 and
no inbound credit is granted then.

7. Resets
=========

7.1 Core reset alone
--------------------

``rst_core_n`` resets every register of the core domain: the slices, the
steering, the merge and the register storage. It also resets the stop's ends
of the five mesh channels, which is an integration rule. The reset is released
through a two-stage synchronizer, so the core leaves reset on the second or
third ``clk_core`` edge after ``rst_core_n`` rises.

While the core is in reset and after it, until software sets ``ENABLE`` again,
the block returns no inbound credit, sends no message and takes none.
``STATUS.CORE_RESET`` reads 1 after a core reset.

The register port sees a core reset through a flag in ``clk_reg``, which is
set as soon as ``rst_core_n`` is asserted and cleared by the second
``clk_reg`` rising edge after ``rst_core_n`` rises, so that edge still sees
it set. ``reg_ack`` is 0 after the first ``clk_reg`` rising edge at which the
flag is set, and no such edge raises it. Until that edge ``reg_ack`` and
``reg_rdata`` keep the values of an access that the core had already
answered.

If a core reset comes while ``reg_req`` is still held after the acknowledge,
the access is neither made again nor acknowledged again, and ``reg_ack``
stays 0 until ``reg_req`` falls. An access whose ``reg_req`` is 1 at a
``clk_reg`` edge at which the flag is set, and which has not been
acknowledged, ends as follows once the flag has cleared:

- A write is acknowledged without effect and is not made again. Any effect
  that it had before the reset is undone by the reset, so a write of
  ``ENABLE`` or a clear of ``CORE_RESET`` never acts after it.
- A read is made again and returns the values after the reset.

Every access therefore gets its own acknowledge and its own data. An access
that starts after the flag has cleared, including one in the first
``clk_reg`` cycle after that, is made normally.

7.2 Register reset alone
------------------------

``rst_reg_n`` resets the register port's handshake in ``clk_reg``. The core
keeps running, and the mesh channels are unaffected. The reset is asserted
asynchronously and released through a two-stage synchronizer, so the domain
leaves it on the second or third ``clk_reg`` rising edge after ``rst_reg_n``
rises. ``reg_ack`` is 0 after the first ``clk_reg`` rising edge after
``rst_reg_n`` is asserted, and stays 0 until the domain has left reset.

An access that was acknowledged before the reset still counts as
acknowledged until its ``reg_req`` falls. A ``reg_req`` held across the reset
after its acknowledge therefore starts nothing, whatever ``reg_write``,
``reg_addr`` and ``reg_wdata`` carry by then, and gets no second
acknowledge. An access in flight that was not acknowledged is abandoned, and
its write takes effect or not. If its ``reg_req`` is still 1 when the domain
leaves reset, it is made from the start and acknowledged. The mark that
records an acknowledge is not reset, so ``reg_req`` must be 0 at one
``clk_reg`` edge or more while ``rst_reg_n`` is asserted after power-up.

The first access after the reset ends is made normally once the previous
access has finished in the core, within a few ``clk_core`` cycles. This rests
on the core answering an access within one ``clk_reg`` period, which holds
while ``clk_core`` is at least four times as fast as ``clk_reg``.

8. Slice Ports
==============

A slice has one clock and one reset. Its inputs are the top's steered
messages, already in slice form, and its outputs go to the top's per-slice
skid buffers.

====================  =====  =====  =========================================
Port                  Dir    Width  Function
====================  =====  =====  =========================================
``clk``               in     1      ``clk_core``, or ``clk_scan`` in shift
``rst_n``             in     1      synchronized core reset, active low
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      chain inputs
``scan_out``          out    4      chain outputs
``cfg_participants``  in     32     participant mask
``req_valid``         in     1      request valid
``req_data``          in     59     request message bits 58:0
``rsp_valid``         in     1      response valid
``rsp_data``          in     28     response message bits 27:0
``cmp_valid``         out    1      completion valid
``cmp_data``          out    28     completion bits 27:0, home slice 0
``cmp_credit``        in     1      one completion credit from the skid buffer
``mem_valid``         out    1      memory command valid
``mem_data``          out    58     memory command bits 57:0
``mem_credit``        in     1      one memory credit from the skid buffer
``busy``              out    1      some entry is live
``error_set``         out    6      one-cycle pulses, bits as in section 5.8
``count_req``         out    1      one-cycle pulse per request taken
``count_cmp``         out    1      one-cycle pulse per completion sent
====================  =====  =====  =========================================

The slice retimes ``rst_n`` by one flop at the port, so it enters reset one
cycle after ``rst_n`` falls and leaves it one cycle after ``rst_n`` rises. Its
outputs may still be valid in the first two cycles in which ``rst_n`` is
low, and a message in the first cycle after the rise is not taken. The top
sends a slice nothing in that cycle, because no inbound credit is granted
before ``ENABLE`` is written.

The slice takes a request and a response in every cycle without stall.
Without contention its completion is valid at ``cmp_valid`` 5 cycles after the
last expected response was valid at ``rsp_valid``. Its outbound credit
counters reset to 4, the depth of the top's skid buffers. The top inserts the
home slice number into each message it merges.

The status outputs follow the messages at the slice's ports as listed below.

===============  ============================================================
Output           Timing
===============  ============================================================
``error_set``    pulses 2 cycles after a request, and 4 cycles after a
                 response, that it records was valid at the slice's ports.
                 One pulse stands for the errors of one kind in one cycle.
``count_req``    pulses 2 cycles after every valid request, also one that
                 is dropped as an error
``count_cmp``    pulses with ``cmp_valid``
``busy``         1 from the third cycle after an entry's request or the
                 fifth after the response that makes it live, whichever is
                 earlier, until the cycle in which the completion that
                 retires the last live entry is valid at ``cmp_valid``, in
                 which it is 0
===============  ============================================================

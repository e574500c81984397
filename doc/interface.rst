Estoril-RRT interface
=====================

Estoril-RRT logs the RDMA reads and atomics that the gateway's proxy forwards on one
200 Gb/s port, and matches the returning response headers to them by PSN. It tracks 256
QPs with ``SLOTS`` outstanding requests each (10 in this release). Request and response
headers enter on two 128-bit AXI4-Stream ports, and every header leaves exactly one record:
a descriptor for each response and a verdict for each request. A 576-bit pass-through bus
crosses the block with a fixed latency of three cycles, and a 16-bit register ring gives
access to QP setup, status and counters.

This document gives what you see at the ports and registers. The pipeline that produces
it is described in the specification.


Ports
-----

All ports except the ring, the resets and the scan ports are synchronous to ``clk_core``.
A transfer takes place at a rising edge of ``clk_core`` where ``tvalid`` and ``tready``
are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_core_n``
     - in
     - 1
     - south
     - Core reset, active low, asserted asynchronously
   * - ``clk_ring``
     - in
     - 1
     - south
     - Ring clock, 200 MHz (5.0 ns), asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - south
     - Ring reset, active low, asserted asynchronously
   * - ``s_req_tdata``
     - in
     - 128
     - north
     - Request header
   * - ``s_req_tvalid``
     - in
     - 1
     - north
     -
   * - ``s_req_tready``
     - out
     - 1
     - north
     -
   * - ``s_rsp_tdata``
     - in
     - 128
     - north
     - Response header
   * - ``s_rsp_tvalid``
     - in
     - 1
     - north
     -
   * - ``s_rsp_tready``
     - out
     - 1
     - north
     -
   * - ``m_dsc_tdata``
     - out
     - 128
     - south
     - Descriptor, one for each response header
   * - ``m_dsc_tvalid``
     - out
     - 1
     - south
     -
   * - ``m_dsc_tready``
     - in
     - 1
     - south
     -
   * - ``m_rpl_tdata``
     - out
     - 128
     - south
     - Verdict, one for each request header, with the replayed value of a duplicate atomic
   * - ``m_rpl_tvalid``
     - out
     - 1
     - south
     -
   * - ``m_rpl_tready``
     - in
     - 1
     - south
     -
   * - ``ring_in_data``
     - in
     - 16
     - south
     - Ring word from the previous node, on ``clk_ring``
   * - ``ring_in_valid``
     - in
     - 1
     - south
     -
   * - ``ring_out_data``
     - out
     - 16
     - south
     - Ring word to the next node, on ``clk_ring``
   * - ``ring_out_valid``
     - out
     - 1
     - south
     -
   * - ``pt_in``
     - in
     - 576
     - west
     - Packet-buffer egress bus, 512 data bits and 64 sideband bits (575 to 512)
   * - ``pt_out``
     - out
     - 576
     - east
     - ``pt_in`` delayed by exactly three ``clk_core`` cycles
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs, chain 15 on the ring domain
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - Scan test mode, bypasses the reset synchronizers

``s_*_tready``, ``m_*_tvalid`` are forced low while ``rst_core_n`` is low, and
``ring_out_valid`` while ``rst_ring_n`` is low, without waiting for a clock edge. In
functional operation ``scan_en`` and ``scan_mode`` must be held low. In the RTL
``scan_out`` is driven low; the chains are stitched after synthesis.

``m_dsc_tready`` and ``m_rpl_tready`` are used in the cycle in which they are presented:
they load the next record into the output register that drives ``tdata``. A sink may hold
``tready`` high permanently.


Request header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``qp``
     - Queue pair, 0 to 255
   * - 31:8
     - ``psn``
     - PSN of the request (first PSN of a read)
   * - 33:32
     - ``opcode``
     - 0 RDMA read, 1 compare and swap, 2 fetch and add, 3 reserved
   * - 36:34
     - ``pmtu``
     - Path MTU of the QP: 0 to 4 for 256, 512, 1024, 2048 and 4096 bytes; 5 to 7 reserved
   * - 68:37
     - ``length``
     - Read length in bytes, at most 2\ :sup:`31`; ignored for atomics
   * - 111:69
     - ``address``
     - Local placement address of the first byte (reads) or of the 8-byte original value
       (atomics)
   * - 112
     - ``retry``
     - Set by the proxy when ``psn`` is behind the PSN that follows the last request of any
       opcode that it has forwarded on the QP
   * - 127:113
     - reserved
     - Ignored

A read of ``length`` bytes covers ``count`` = max(1, ceil(``length`` / PMTU)) PSNs, from
``psn`` to ``psn`` + ``count`` - 1 modulo 2\ :sup:`24`. An atomic covers one PSN. A request
with a reserved opcode, a reserved PMTU code or a read length above 2\ :sup:`31` is
invalid: it gets verdict INVALID and changes no state.

The request port carries only reads and atomics. The QP's other requests (sends and
writes) take PSNs too but never reach the tracker, so consecutive requests on the port
may leave PSN gaps. The tracker cannot tell such a gap from a lost request, so the proxy,
which forwards every request of the QP, tells it with ``retry`` whether a request is new.
The proxy drops a request ahead of the PSN that follows its last forwarded request, as the
responder would reject it.


Response header
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``qp``
     - Queue pair
   * - 31:8
     - ``psn``
     - PSN of the response packet
   * - 39:32
     - ``syndrome``
     - AETH syndrome, passed to the descriptor and kept with an atomic's original value
   * - 103:40
     - ``original``
     - Original value of an atomic acknowledge; ignored for read responses
   * - 127:104
     - reserved
     - Ignored

The response port carries read responses and atomic acknowledges that carry an ACK
syndrome. NAKs are handled by the proxy and never reach the tracker.


Descriptor
----------

Every response header gives one descriptor, in the order in which the response headers
were granted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``qp``
     - From the response
   * - 31:8
     - ``psn``
     - From the response
   * - 74:32
     - ``address``
     - Placement address: the matched request's address plus (``psn`` - start PSN) times
       its PMTU, modulo 2\ :sup:`43`; the request's address for an atomic; 0 for NO_MATCH
   * - 78:75
     - ``slot``
     - Matched slot, 0 for NO_MATCH
   * - 80:79
     - ``result``
     - 0 IN_ORDER, 1 OUT_OF_ORDER, 2 DUPLICATE, 3 NO_MATCH
   * - 81
     - ``retire``
     - The response retired its slot; the proxy may count that slot free once it has taken
       this descriptor
   * - 82
     - ``last``
     - ``psn`` is the last PSN of the matched request, 0 for NO_MATCH
   * - 83
     - ``atomic``
     - The matched request is an atomic, 0 for NO_MATCH
   * - 91:84
     - ``syndrome``
     - From the response
   * - 127:92
     - zero
     -


Verdict
-------

Every request header gives one verdict, in the order in which the request headers were
granted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``qp``
     - From the request
   * - 31:8
     - ``psn``
     - From the request
   * - 34:32
     - ``verdict``
     - See the table below
   * - 38:35
     - ``slot``
     - Slot written for NEW, else 0
   * - 46:39
     - ``syndrome``
     - Cached syndrome for DUP_ATOMIC_REPLAY, else 0
   * - 110:47
     - ``original``
     - Cached original value for DUP_ATOMIC_REPLAY, else 0
   * - 127:111
     - zero
     -

.. list-table::
   :header-rows: 1

   * - Code
     - Verdict
     - Meaning and proxy action
   * - 0
     - NEW
     - Logged in ``slot``; forward the request
   * - 1
     - OVERFLOW
     - The QP already has ``SLOTS`` requests outstanding; not logged
   * - 2
     - INVALID
     - Reserved opcode or PMTU, or read too long; not logged
   * - 3
     - DUP_READ
     - Duplicate read; forward it, the target executes reads again
   * - 4
     - DUP_ATOMIC_PENDING
     - Duplicate atomic whose acknowledge has not retired its slot; forward it
   * - 5
     - DUP_ATOMIC_REPLAY
     - Duplicate atomic found in the cache; answer the requester with ``original`` and
       ``syndrome`` without forwarding
   * - 6
     - DUP_ATOMIC_MISS
     - Duplicate atomic not in the cache; forward it with its PSN, so the target's
       responder answers from its saved result without executing it again
   * - 7
     - reserved
     - Never sent


Tracking rules
--------------

Each QP has a request window of at most ``SLOTS`` outstanding requests, kept as a head
and a tail index that run through the slots in turn. A request is *outstanding* from its
verdict NEW until the descriptor that retires it has left the tracker.

The proxy must keep every QP at no more than ``SLOTS`` reads and atomics outstanding at the
requester, for example through the responder resources that it advertises. A read or
atomic counts there until the requester has completed it, which it does in PSN order, not
until its slot retires, because the retry of a request whose slot has been written again gets NO_MATCH. With that
bound a NEW request never finds a full window, except in the one case of the table below
(Where headers meet). The proxy drops a request that gets OVERFLOW.

All PSN arithmetic is modulo 2\ :sup:`24`. A PSN *a* is *at or ahead of* *b* when
(*a* - *b*) mod 2\ :sup:`24` is below 2\ :sup:`23`, and *behind* it otherwise.

Requests
~~~~~~~~

A valid request is classified as follows.

1. A request with ``retry`` clear is new. It gets OVERFLOW when the QP's window already
   holds ``SLOTS`` requests, and otherwise NEW: it is written to the tail slot with its PSN
   as given.
2. A request with ``retry`` set is a duplicate. A read gets DUP_READ.
3. A duplicate atomic whose PSN lies in an outstanding slot gets DUP_ATOMIC_PENDING.
4. Otherwise both cache entries of the QP are compared with its PSN. A valid entry with
   that PSN gives DUP_ATOMIC_REPLAY with its original value and syndrome, and no match
   gives DUP_ATOMIC_MISS. If both entries match, the one written last is replayed.

Responses
~~~~~~~~~

Each QP keeps the expected response PSN. When a response reaches the head slot before any
response of that request has been taken in order, the expected PSN is the head slot's
start PSN, so the PSNs of unlogged sends and writes between two requests never stall it.

1. A response is compared with every slot of its QP. Among the outstanding slots that
   cover its PSN, the oldest is chosen.
2. A response equal to the expected PSN is IN_ORDER, and the expected PSN moves to the
   next PSN. If it is also the last PSN of the head slot, the slot retires (``retire``
   set), and the head moves to the next slot.
3. A response ahead of the expected PSN is OUT_OF_ORDER. It is placed, and changes no
   state.
4. A response behind the expected PSN that still falls in the head slot is DUPLICATE. It
   is placed again and changes no state. A response behind the expected PSN whose oldest
   outstanding slot is not the head slot can only occur when the outstanding PSN ranges
   span more than 2\ :sup:`23` PSNs, and is NO_MATCH.
5. A response that matches no outstanding slot is compared with the retired slots that
   have been written since the QP's setup, the most recent first. A match is DUPLICATE
   with that slot's placement address, without retirement. This places the responses to a
   read that the requester retried after its slot retired.
6. Any other response is NO_MATCH.

An atomic acknowledge that retires its slot writes its PSN, original value and syndrome
to the QP's cache entry that the cache pointer selects, and the pointer toggles. The cache
therefore holds the two most recently retired atomics of each QP. No other response writes
the cache.

Where headers meet
~~~~~~~~~~~~~~~~~~

Headers take effect in grant order. The tracker takes one header a cycle and never stalls
inside, so every rule below holds at every distance between two headers, including
adjacent cycles.

.. list-table::
   :header-rows: 1

   * - Headers that meet
     - Outcome
   * - Two requests on one QP, or on the two QPs that share a context row
     - Each sees every request granted before it
   * - A request, then a response on the same QP or slot
     - The response sees the request, from the next cycle on
   * - Two responses on one QP or one context row
     - Each sees the expected PSN, head and cache pointer left by every response before it
   * - A response that retires a slot, then a request on the same QP
     - The request sees the freed slot if it was granted 3 or more cycles after the
       response. Granted 1 or 2 cycles after, it sees the slot as still outstanding, and
       on a full window gets OVERFLOW. A proxy that frees a slot only on the retiring
       descriptor (rule of the window above) never sees this, because that descriptor
       leaves 7 cycles after its response at the earliest.
   * - A retiring atomic acknowledge, then a duplicate atomic request on the same QP
     - The request sees the new cache entry and the freed slot from the next cycle on
   * - A QP setup, then any header on the same QP
     - The header sees the setup. A request is never granted in the two cycles after a
       setup, so this holds at every distance
   * - Requests and responses waiting at the same time
     - The arbiter decides the order (below); between the two ports the order is otherwise
       free

Arbitration
~~~~~~~~~~~

Three sources compete: the request port, the response port and a pending QP setup. Each
port has a two-entry input buffer, and ``s_*_tready`` is high while its buffer has a free
entry. In each cycle the arbiter grants at most one eligible source, searching in the order
request, response, setup, starting after the source granted last. A request is eligible when
its buffer holds one, a verdict credit is free, and no setup was granted in the previous two
cycles. A response is eligible when its buffer holds one and a descriptor credit is free. A
setup is eligible when one is pending. No source is granted until the context
initialization after a core reset has finished, and the first search after a core reset
starts at the request port.

Each output has an eight-entry queue and eight credits. A credit is taken at the grant
and returned when the sink takes the record, so a sink that is always ready never slows
the ports.

Latency
~~~~~~~

Counted from handshake to handshake, a header taken at edge *k* with no contention gives
its record at edge *k* + 7 to a ready sink. The pass-through output at edge *k* + 3 holds
the ``pt_in`` value sampled at edge *k*.


QP setup
--------

A QP setup empties the QP's window (head and tail at slot 0), marks all its slots as not
written, clears its expected response PSN, sets its cache pointer to entry 0 and
invalidates both of its cache entries. After a core reset, every QP is in the state that a
setup gives. A setup does not produce a record. The proxy sets a QP up whenever the QP is
created or reset.

Once STATUS bit 0 is set, a setup is granted before the done frame of its SETUP_GO write
leaves the node, so a header that enters after that frame sees it. Before that, wait until
STATUS bit 1 is low.


Register ring
-------------

The ring carries frames of two consecutive words with ``ring_in_valid`` high. Word 0 is
the header and word 1 the data.

.. list-table::
   :header-rows: 1

   * - Word 0 bits
     - Field
     - Description
   * - 15:14
     - ``op``
     - 0 READ, 1 WRITE, 2 READ_DONE, 3 WRITE_DONE
   * - 13:8
     - ``hop``
     - Nodes still to pass before the target
   * - 7:0
     - ``address``
     - Register address

A node forwards a READ or WRITE frame whose ``hop`` is not zero with ``hop`` decremented,
and a READ_DONE or WRITE_DONE frame unchanged, one ``clk_ring`` cycle later. A READ or
WRITE frame with ``hop`` zero is taken by the node, which performs the access in the core
domain and then sends a done frame with ``hop`` zero, the same address, and the read data,
or for a write the data word of the request. The ring master must keep at most one frame in
flight. A frame that arrives while the node holds an access (from its header until the last
word of the done frame has left) is dropped, whatever its ``op`` and ``hop``. A header for
this node that is not followed by its data word in the next cycle is discarded
without an access. A READ or WRITE header for another node is forwarded even when no data
word follows it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x5254
     - Block identifier
   * - 0x01
     - STATUS
     - RO
     - 0
     - Bit 0 ready (context initialization finished), bit 1 setup busy, from the SETUP_GO
       write until the setup is granted
   * - 0x02
     - CONTROL
     - RW
     - 0x0001
     - Bit 0 enables the counters
   * - 0x03
     - COUNTER_CLEAR
     - WO
     -
     - Writing with bit 0 set clears every counter; reads 0
   * - 0x04
     - SETUP_QP
     - RW
     - 0
     - Bits 7:0, QP of the next setup
   * - 0x07
     - SETUP_GO
     - WO
     -
     - Writing with bit 0 set starts a setup unless one is busy; reads 0
   * - 0x10 + 2 *i*
     - COUNTER_LO *i*
     - RO
     - 0
     - Bits 15:0 of counter *i*; the read also copies bits 31:16 to a snapshot
   * - 0x11 + 2 *i*
     - COUNTER_HI *i*
     - RO
     - 0
     - Snapshot of bits 31:16 of counter *i* taken at the last COUNTER_LO read

Other addresses read 0 and ignore writes. Unused register bits read 0.

.. list-table::
   :header-rows: 1

   * - *i*
     - Counter
     - Counts
   * - 0
     - REQ_NEW
     - Verdicts NEW
   * - 1
     - REQ_DUPLICATE
     - Verdicts DUP_READ, DUP_ATOMIC_PENDING, DUP_ATOMIC_REPLAY and DUP_ATOMIC_MISS
   * - 2
     - REQ_OVERFLOW
     - Verdicts OVERFLOW
   * - 3
     - REQ_INVALID
     - Verdicts INVALID
   * - 4
     - RSP_IN_ORDER
     - Descriptors IN_ORDER
   * - 5
     - RSP_OUT_OF_ORDER
     - Descriptors OUT_OF_ORDER
   * - 6
     - RSP_DUPLICATE
     - Descriptors DUPLICATE
   * - 7
     - RSP_NO_MATCH
     - Descriptors NO_MATCH
   * - 8
     - ATOMIC_REPLAY
     - Verdicts DUP_ATOMIC_REPLAY
   * - 9
     - SLOT_RETIRED
     - Descriptors with ``retire`` set

Counters are 32 bits wide and wrap. A header is counted when its record is formatted, 5
cycles after its grant, whether or not the sink has taken the record. Counting stops while
CONTROL bit 0 is low. COUNTER_CLEAR wins over a count in the same cycle and leaves the
COUNTER_HI snapshots unchanged. Write SETUP_QP only while STATUS bit 1 is low, because a setup uses
the value that it holds when it is granted.

A register access crosses into the core domain through a request and acknowledge
handshake. A ring access therefore takes several ring cycles, and the node's done frame
leaves when the acknowledge has returned.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effective length after release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - 2 cycles of synchronizer, then 256 cycles of context initialization.
       ``s_req_tready`` and ``s_rsp_tready`` rise after the 258th ``clk_core`` rising edge
       after the release, so the first transfer can take place at the 259th.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - 2 cycles of synchronizer. The node takes its first word at the third ``clk_ring``
       rising edge after the release.

A core reset alone returns every QP to its reset state, empties the pipeline, the input
buffers and both output queues, clears the registers, the counters and a pending setup,
and leaves the pass-through running: ``pt_out`` equals ``pt_in`` of three ``clk_core``
edges before in all 576 bits, before, during and after the reset. While the core is in reset or initializing,
``s_req_tready`` and ``s_rsp_tready`` are low and no record is offered. Register accesses
are served from the release of the synchronizer on, but a QP setup waits until the
initialization has finished (STATUS bit 1 stays high meanwhile).

A ring access that is in progress when the core reset is asserted waits, and is performed
once the reset has been released, unless the core had already acknowledged it. The done
frame then reports the access performed before the reset, whose write the reset has
cleared. Every register write is idempotent, so an access that is performed both before
and after the reset has the effect of one access after it.

A ring reset alone drops the frame that the node holds and any frame being forwarded,
and the node takes no word while its reset is asserted. A register access that the core
has already started is completed there and its done frame is not sent, so the ring master
must repeat it. The next access starts only after the core has finished the abandoned one,
which takes a few ``clk_core`` cycles, well inside the minimum ring reset, as long as
``clk_core`` runs.

The core and the ring can be reset together or in either order. The first transfer after
a reset ends, at any port, is handled as in normal operation.

Either clock may stop between edges in functional operation. Its domain then holds its
state, and a ring access in progress completes once ``clk_core`` runs again.

Estoril-RRT specification
=========================

Estoril-RRT is the RDMA-read and atomic response tracker of an InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. It logs the reads and atomics that the proxy forwards for
256 reliable-connection QPs with ``SLOTS`` outstanding requests each, and matches the
returning response headers to them by PSN, including retried responses that come back out
of order. It takes one header a cycle, requests and responses together, at 900 MHz, which
is 900 million headers a second. It is built flat as one level, ``estoril_rrt``, in ASAP7.

What the ports and registers show is given in the interface document (*Estoril-RRT
interface*). This document describes how the block produces it.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Request ingest
     - ``rrt_ingest``
     - Two-entry input buffers, credits, arbitration, context initialization
   * - Per-QP context
     - ``rrt_context``
     - Context files A and B with their forwarding
   * - Slot lane (``SLOTS`` copies)
     - ``rrt_slot_lane``
     - One 256x128 RAM holding one slot of every QP, its PSN-range compare and placement
       address
   * - Sequencer
     - ``rrt_sequencer``
     - Request classification, window, oldest hit, in-order check, retirement, cache
       pointer, verdicts
   * - Select
     - ``rrt_select``
     - Payload select across the lanes and descriptor formatting
   * - Duplicate cache
     - ``rrt_dup_cache``
     - Two 256x128 RAMs, entry 0 and entry 1 of every QP
   * - Output queues
     - ``rrt_out_queue`` (two copies)
     - Eight-entry queues whose head registers drive the output ports
   * - Pass-through
     - ``rrt_pass_through``
     - Three register stages on the 576-bit bus
   * - Ring node
     - ``rrt_ring_node``
     - Ring framing and the ring side of the access handshake, in the ring domain
   * - Registers
     - ``rrt_regs``
     - Core side of the handshake, configuration, QP setup and counters

RAMs, register files, clock gates and synchronizers are instantiated only through
``rrt_sram_256x128``, ``rrt_regfile_128x64``, ``rrt_clock_gate``, ``rrt_sync`` and
``rrt_reset_sync``.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Row
   * - Slot lanes
     - ``fakeram_256x128`` (1RW)
     - ``SLOTS``
     - One slot of QP *n* at row *n*
   * - Duplicate cache
     - ``fakeram_256x128`` (1RW)
     - 2
     - Entry *e* of QP *n* at row *n*
   * - Context A
     - ``fakeregfile_128x64`` (1R1W)
     - 1
     - QPs 2\ *m* and 2\ *m* + 1 at row *m*, bits 31:0 and 63:32
   * - Context B
     - ``fakeregfile_128x64`` (1R1W)
     - 1
     - Same arrangement as A

Lane row
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Start PSN
   * - 47:24
     - Packet count, 1 to 2\ :sup:`23`
   * - 90:48
     - Local address
   * - 122:91
     - Length
   * - 124:123
     - Opcode (0 read, 1 compare and swap, 2 fetch and add)
   * - 127:125
     - PMTU code

Cache entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 24:1
     - PSN
   * - 88:25
     - Original value
   * - 96:89
     - Syndrome
   * - 127:97
     - Zero

Context A half-row (request side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Zero
   * - 28:24
     - Tail counter, 0 to 2 ``SLOTS`` - 1
   * - 29
     - Written: every slot has been written since setup
   * - 31:30
     - Zero

Context B half-row (response side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Expected response PSN
   * - 28:24
     - Head counter, 0 to 2 ``SLOTS`` - 1
   * - 29
     - Cache pointer
   * - 30
     - Expected PSN loaded: a response of the head slot has been taken in order
   * - 31
     - Zero

The head and tail counters run from 0 to 2 ``SLOTS`` - 1 and wrap, so the window size is
(tail - head) mod 2 ``SLOTS`` and a full window is told from an empty one. The slot index is
the counter modulo ``SLOTS``. Slot validity is not stored, so the lanes never need
clearing. A slot outside the window is retired, and it holds a request written since the
setup when the written bit is set, when the tail counter is at ``SLOTS`` or above, or when
its index is below the tail counter.


Pipeline
--------

Every header passes the same seven register stages, and nothing inside stalls.
Backpressure is taken only at P0, by credits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at edge
     - Work
   * - P0
     - *k* (the transfer)
     - Input buffer head; arbitration; the granted QP's row addresses both context files
   * - P1
     - *k* + 1
     - Rows of A and B arrive and are forwarded; a request is classified (new, duplicate,
       overflow, invalid) and a new request computes its lane row and new A half-row; the
       lane address and write data are set up
   * - P2
     - *k* + 2
     - Lanes accessed (a NEW request writes its tail lane; a response or a duplicate
       atomic reads every lane); each lane compares its read data with the PSN in the same
       cycle; A written back at the end of this stage
   * - P3
     - *k* + 3
     - Sequencer: window, oldest outstanding hit, retired-slot hit, expected PSN, in-order
       check, retirement, cache pointer, result; each lane's candidate placement address
   * - P4
     - *k* + 4
     - B written back at the end of this stage; cache read (duplicate atomic) or write
       (retiring atomic acknowledge, setup); payload select within each lane pair
   * - P5
     - *k* + 5
     - Payload select across pairs; cache PSN compare; descriptor and verdict formatting;
       counters
   * - P6
     - *k* + 6
     - Output queues, whose head registers drive the ports

A and B are read at the edge that loads P1. A is written at the edge that loads P3 and B
at the edge that loads P5. Each header carries its A and B rows from P1 and replaces them
whenever a header ahead of it writes the same row, up to and including a write that lands
on its own read edge, because a read of a row in the edge that writes it is never used.
Forwarding compares rows (QP bits 7 to 1) and carries and writes whole 64-bit rows, each
header changing only its own half. The row comparisons are registered one stage early, so
each one-cycle loop holds one 2:1 mux. The loops are A at P1 (tail and written bit)
and B at P3 (expected PSN, head, cache pointer).

The lane enables do not wait for the classification, because the RAM address and enable
must be set up early in P1. A valid read request enables its tail lane and a valid atomic
every lane, and only the write enables depend on the classification. An overflow or a
duplicate read therefore reads its tail lane once and ignores the data.

A request is classified at P1 with B forwarded only from P4 and P5, so it sees the
retirements of responses granted 3 or more cycles before it. At P3 every header has B as
left by every header before it.

The cache is written at the edge that loads P5 and read at the same edge for a duplicate
atomic, so a duplicate atomic granted one cycle after a retiring acknowledge reads the new
entry. Cache data is compared and selected in P5.

A QP setup enters as a third header source. It applies its A half-row in P1, like a
request, and its B half-row in P3 over the row that it carries there, like a response, so a
B write by any header ahead of it on the same row is kept. It writes both cache entries of
its QP invalid at the edge that loads P5. Requests are not granted in the two cycles after a setup, because a request
there would read B before the setup's write could be forwarded to it.

Forwarding
~~~~~~~~~~

Take a header that reads A and B at edge *r*, and a writer granted *d* cycles before it.
The writer writes A at edge *r* + 2 - *d* and B at edge *r* + 4 - *d*. Writes that land
after the read edge, and the one that lands on it, reach the reader through the forwarding
below. Earlier writes are in the file when it is read.

.. list-table::
   :header-rows: 1

   * - Reader stage
     - Row
     - Writer ahead by 1
     - by 2
     - by 3
     - by 4
     - by 5 or more
   * - P1
     - A
     - P2, in the cycle (A loop)
     - P3, wrote on the read edge
     - File
     - File
     - File
   * - P1
     - B
     - Not seen
     - Not seen
     - P4, in the cycle
     - P5, wrote on the read edge
     - File
   * - P3
     - B
     - P4, in the cycle (B loop)
     - P4, at the edge that loads the reader's P3
     - P4, at the edge that loads the reader's P2
     - P5, at the reader's P1
     - File

A is written only from P2, so by the time a header leaves P1 no header ahead of it has an A
write still to come, and its A row is final. B is computed in P3, so a writer ahead by 1 or
2 has no B yet while the reader is in P1. In every case the source is the writer's own
carried row, selected by a row comparison registered one stage earlier.

The outcomes that the interface document gives where headers meet (*Estoril-RRT
interface*, Where headers meet) follow from the table.

* Two requests on one QP or one row see each other through A at P1, at every distance. A
  NEW request writes its lane at the edge that loads its P2, ahead of any later header's
  lane read, so a later duplicate finds the slot.
* A response sees a request granted one cycle earlier, because the lanes are written and
  read at the same stage and A (tail and written bit) is final at P1.
* Two responses see each other through B at P3, at every distance.
* A request sees a retirement only through B at P1, which has no source ahead by 1 or 2.
  A retirement therefore frees a slot for requests granted 3 or more cycles later.
* A duplicate atomic after a retiring acknowledge reads the cache one edge or more after
  the acknowledge wrote it, and decides whether the slot is still outstanding at P3, where B
  is complete.
* A setup writes A, B and the cache at the same stages as any header, so responses see it
  at every distance. Its B would reach a request ahead by 1 or 2 only from P2 or P3, which
  are not sources, so requests are held off for those two cycles.

Latency
~~~~~~~

Headers are captured in the input buffer at P0, and records leave from the head register
at P6. The work between takes five stages, each one cycle long: context read,
forwarding and classification (P1), lane access and compare (P2), sequencer (P3), context
write, cache access and pair select (P4), and cross-pair select and formatting (P5).
Without contention a record reaches the head register at edge *k* + 6 and a ready sink
takes it at the next edge, which gives the interface's 7 cycles.

Each lane compares its RAM output in the access cycle, and its capture register at P3 holds
the compare results and candidate address rather than the raw read data. A register on the
RAM outputs would add an eighth cycle. The P2 read path is therefore one of the longest in
the block. It starts at the RAM clock pin, with 218 ps from clock to output in the
typical-only RAM model (an estimate), and gains the RAM clock lead (see Clock tree). Eight
of these paths converge on the sequencer, which is why each pair's channel keeps its
lanes' compares next to their pins (see Floorplan).

Output queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors use the descriptor queue and verdicts the verdict queue. A setup gives no
record and takes no credit. A credit is taken when the arbiter grants a header in P0, and
the sink's take returns it in the same cycle, so the arbiter can grant against it at the
next edge. ``m_*_tready`` therefore reaches the credit counters in the north band in one
cycle, and its path is placed with that in mind (see Floorplan).

A header granted in the cycle after edge *k* is taken at edge *k* + 7, and its credit can
serve the grant in the cycle after edge *k* + 7. Grants in seven consecutive cycles hold
credits at the same time, so seven credits already sustain one header a cycle. The eighth
is a spare that keeps the rate if the credit return is ever registered to shorten the
``m_*_tready`` path.

The queue must hold every record that holds a credit and has reached P6. While the sink
is stalled, that is all eight, so each queue has eight entries, the head register
included. With a ready sink each record spends one cycle in the head register, and the
other entries stay empty.

The two-entry input buffers follow the same reasoning. ``s_*_tready`` comes from a flop,
so it tells the source about the buffer as it was at the last edge. The second entry takes
the header that arrives while the first is being granted. With one entry, ``tready`` would
fall after every transfer and halve the rate.

Context initialization
~~~~~~~~~~~~~~~~~~~~~~

After the core reset is released, an initialization sweep writes zero to every row of both
context files (rows 0 to 127) and to every row of both cache RAMs (rows 0 to 255), one row
a cycle, 256 cycles in all. No source is granted until it ends, the ring's QP setup
included.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``clk_core``
     - ``clk_core``
     - 1.111 ns
     - 10 ns
   * - ``clk_ring``
     - ``clk_ring``
     - 5.0 ns, asynchronous to ``clk_core``
     - 10 ns

Each reset is asserted asynchronously and released through a two-flop synchronizer in its
own domain (``rrt_reset_sync``). Every other flop that is reset takes a synchronous reset
from that synchronizer, because no ASAP7 scan flop has an asynchronous reset. The
pass-through stages take no reset. The four synchronizer flops are the only flops outside
the scan chains, and in ``scan_mode`` the port reset bypasses them.

Each reset pin also forces its domain's handshake outputs low through a gate, without a
clock edge. The path from ``rst_core_n`` to ``s_*_tready`` and ``m_*_tvalid`` is bounded
by one core period from the pin, as its paths into registers are, which leaves 661 ps
inside the block on the north side and 611 ps on the south side. The path from
``rst_ring_n`` to ``ring_out_valid`` has no functional bound, because its 2.5 ns output
budget is longer than the one core period that a bound may give. The flow times it
against one ring period instead.

The only crossing between the domains is the register access handshake. The ring node
holds the address, write data and direction stable, and raises a request that the core
synchronizes with ``rrt_sync``. The core performs the access, holds the read data stable
in a register without reset, and raises an acknowledge that the ring node synchronizes.
Both sides then return to zero (four-phase handshake). The ring node starts a new access
only once it has seen the acknowledge low.

In mode ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clock ports carry the
100 MHz shift clock. Chains never mix domains, so no lockup latch is needed.


Port timing
-----------

Every port budget is counted from the mean clock arrival at the block's registers, so the
clock tree's insertion delay costs the ports nothing. How far a port register's own
arrival lies from the mean does count, and sign-off limits it, so you keep port registers
on short branches of the tree. The time left inside the block is the period less the
budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside
     - Path inside the block
   * - ``s_req_tdata``, ``s_rsp_tdata``, ``s_*_tvalid``
     - ``clk_core``
     - 450 ps, input
     - 631 ps
     - Pin to the input buffer under it in the north band
   * - ``s_req_tready``, ``s_rsp_tready``
     - ``clk_core``
     - 450 ps, output
     - 631 ps
     - Buffer-state flop and reset gate to the pin
   * - ``m_dsc_tdata``, ``m_rpl_tdata``, ``m_*_tvalid``
     - ``clk_core``
     - 500 ps, output
     - 581 ps
     - Head register (and reset gate for ``tvalid``) to the pin
   * - ``m_dsc_tready``, ``m_rpl_tready``
     - ``clk_core``
     - 500 ps, input
     - 581 ps
     - Pin to the head register's load enable, the queue's read pointer and the credit
       return register, all in the south band
   * - ``pt_in``
     - ``clk_core``
     - 600 ps, input
     - 481 ps
     - Pin to pass-through stage 1 in the west column
   * - ``pt_out``
     - ``clk_core``
     - 600 ps, output
     - 481 ps
     - Pass-through stage 3 in the east column to the pin
   * - ``ring_*``
     - ``clk_ring``
     - 2.5 ns, input and output
     - 2.47 ns
     - Ring node flops in the south band
   * - ``scan_*``
     - Shift clock
     - 40% of the period
     - 5.97 ns
     - First and last flop of each chain

Every input has a minimum delay of zero, so the path from each pin to its register must
exceed the register's hold time plus the 10 ps hold uncertainty, the derates and the
register's own clock offset from the mean. The capturing registers of ``pt_in`` and of the
header inputs are therefore clocked ahead of the mean, within the port window (Clock tree,
Clock arrival plan). The ``m_*_tready`` pins
sit over the queue they control, because they act on its load enables within the cycle.


Floorplan
---------

Outline
~~~~~~~

The outline is sized from the macros, the planned cell area and the 52% utilization at an
aspect of about 1.5:1 (west to east). The figures below are planned and are recomputed
from the first synthesis. The floorplan script derives every coordinate from the outline,
``SLOTS`` and the macro sizes, so it follows a new outline without edits.

.. list-table::
   :header-rows: 1

   * - Figures
     - RAMs (``fakeram_256x128``)
     - Register files (``fakeregfile_128x64``)
     - Standard cells
     - Core area at 52%
     - Core at 1.5:1
   * - Planned, ``SLOTS`` = 8
     - 10 of 16.72 x 84.0 um, 14,045 um\ :sup:`2`
     - 2 of 8.36 x 33.6 um, 562 um\ :sup:`2`
     - 48,000 cells, about 5,800 um\ :sup:`2`
     - (14,607 + 5,800) / 0.52, about 39,200 um\ :sup:`2`
     - About 243 x 162 um
   * - Measured, ``SLOTS`` = 10 (place-slots10, commit 2ba2bd2)
     - 12 of 16.72 x 84.0 um, 16,854 um\ :sup:`2`
     - 2 of 8.36 x 33.6 um, 562 um\ :sup:`2`
     - 26,578 cells, 4,317 um\ :sup:`2` with flops at scan size
     - 41,833 um\ :sup:`2` (51.9% predicted, 52.5% measured with taps)
     - 258.66 x 161.73 um (1.599:1), die 262.98 x 166.05 um

Size and ``SLOTS``
~~~~~~~~~~~~~~~~~~

``SLOTS`` was set from the first synthesis of the full RTL (flow settings of this release,
before scan, placement and repair), by taking the value that comes nearest the planned
48,000 cells. The table gives the synthesis of commit 5730f68 (``make synth SLOTS=n``),
whose RTL classifies requests by the retry bit; the first synthesis, before that change,
gave 23,319, 25,295 and 27,795 cells and the same choice.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Macros
     - Cells
     - Cell area incl. macros
   * - 6
     - 10
     - 22,247
     - 14,809 um\ :sup:`2`
   * - 8
     - 12
     - 24,309
     - 17,834 um\ :sup:`2`
   * - 10
     - 14
     - 26,578
     - 20,884 um\ :sup:`2`

Even at ``SLOTS`` = 10 the block is 26,578 cells, so the planned size of 48,000 cells was
about 1.8 times too high, and the planned cell area of 5,800 um\ :sup:`2` about 1.7 times.
Logic is never added to reach a size, so the specification's size is now 27,000 cells at ``SLOTS`` = 10, with 14
macros, and ``SLOTS`` = 10 is used from here on. The sign-off ceiling of 96,000 cells is
unchanged.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 878f453, the last change to rtl/ and design.json. The routed
passes that followed (first tree and route at 4fe2f84, second and third passes) asked only
for constraint, floorplan, clock-tree and grid changes, none for the RTL. From here on an
RTL change needs a reason from a report, a review finding or a failing test, written in its
commit and in runs/.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - ``SLOTS``
     - 10, with 12 RAMs (``fakeram_256x128``) and 2 register files (``fakeregfile_128x64``)
   * - Synthesized cells
     - 26,578 (``make synth``, commit 5730f68, flow settings of this release; sign-off's
       own count of the same netlist is 26,564 with 25,224 logic cells)
   * - Core
     - 258.66 x 161.73 um, 41,833 um\ :sup:`2` (1.599:1), 52.5% utilization at floorplan
       with taps (51.9% predicted from the synthesized area)
   * - Die
     - 262.98 x 166.05 um, 43,668 um\ :sup:`2`
   * - Bump array
     - 5 x 3 bumps on a 50 um grid centred on the core, VDD and VSS in a checkerboard, 8
       VDD and 7 VSS; 20 um pads, each fed at four points where its rail's two M9 straps
       under the pad cross two M8 straps (32 VDD and 28 VSS source points)

Macro band
~~~~~~~~~~

One band of RAMs, 84 um tall, runs west to east across the middle of the core. That leaves
a north band and a south band of about 39 um each. The RAMs stand upright, in orientation
R0 or MY only, because their pins lie on the M4 left edge of R0. They are paired face to
face, so the two lanes of a pair share one logic channel of about 10 um between their pin
edges, and pairs stand back to back. Lanes 0 to 3 lie west of the middle and lanes 4 to 7
east of it, and the cache pair sits in the middle, where its channel also carries the
clock trunk and pass-through stage 2. Each macro has a keep-out of at least 2 um.

Each lane's capture register, compare and write-data register sit in its pair's channel
next to its pins. Only the hit flags and one pair's selected payload leave a channel.

With *n* = ``SLOTS`` + 2 RAMs in *n*/2 pairs, channels *c* wide and back gaps *b* wide, the
band is *n* x 16.72 + (*n*/2) *c* + (*n*/2 - 1) *b* long.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Channel *c*
     - Back gap *b*
     - Band length
     - Core width
   * - 8
     - 10 um
     - 4 um (two keep-outs)
     - 233.2 um
     - 243 um at 1.5:1
   * - 10
     - 10 um
     - 4 um
     - 280.6 um
     - About 20 um short of the band at 1.5:1
   * - 10
     - 8 um
     - 0 (backs abutted)
     - 248.6 um
     - Fits within 1.6:1

At ``SLOTS`` = 8 the band leaves about 10 um of the core's width for the west and east
pass-through columns and for widening the middle channel. At ``SLOTS`` 9 or 10 you narrow
the channels to 8 um, abut the pairs' backs, and keep the aspect within about 1.5:1 (at most
1.6:1). The floorplan script computes the band and stops if it does not fit the core.

Bands and pins
~~~~~~~~~~~~~~

The north band holds the input buffers under the header pins and, at its centre, the
arbiter, P1, the sequencer and both register files. These stand upright, 33.6 um of the
band's 39 um, with their pin edges towards that logic. The south band holds the cross-pair
select, the output queues under the descriptor and verdict pins, and the ring node and
registers next to the ring pins. Clock and reset pins sit at the centre of the south edge.

Pass-through
~~~~~~~~~~~~

Stage 1 is a column at the west edge, stage 3 a column at the east edge, and stage 2 a
column at mid-width through the middle channel and both bands. Bit *i* enters and leaves at
the same height, in bit order from south to north, so each bit runs straight across.

The RAMs block M1 to M4, so over the macro band the bus runs on M6 only. With the pins
spread over the 162 um edge, 576 x 84 / 162, or about 300 bits, cross the band. The band
has 84 / 0.064 = 1,312 M6 tracks, and the M6 power straps over the RAMs must leave at least
300 of them free.


Clock tree
----------

The ``clk_core`` root is at the south centre. A trunk runs north through the middle
channel and branches east and west into every pair channel and along both bands. The trunk
stands over the hottest part of the power grid, so you spread its buffers along it rather
than stacking them. The ``clk_ring`` tree stays in the south band, next to the ring pins.

The clock pins of the twelve RAMs and the two register files hang on a shorter branch, so that
the macros are clocked ahead of the registers that drive them. The tree builder would
otherwise put the macros on a tree of their own, so their clock pins are disconnected
before the tree is built and connected to their branch afterwards.

The macro branch taps the tree's root net, splits in the cache channel and runs west and
east along the RAM clock pin row, with a buffer beside every macro clock pin. Its long nets
are routed at double width and spacing, which halves their resistance. Clock gates whose
registers come more than 15 ps after the mean are moved up the tree, at most six onto any
one net. The pass-through columns get branches of their own, built to the clock arrival
plan below.

The tree builder places its level buffers at the centres of its regions. Over the RAM
band those centres fall on RAMs, so the buffers are legalized into the channels and their
nets cross the band. Three settings keep the tree's own nets short. The clock gates are
clustered within 50 um, as the registers are (the builder's default for gates allowed
168 um). The root buffer is a BUFx24, since its five branches reach both core edges and
the macro split. After the gate balance, each group of buffer or gate loads that lies 60
um or more from its driver gets a BUFx12 repeater halfway between the two. A repeater on a
wire that long costs about the delay that it saves, so the tree stays balanced.

Below a clock gate the builder makes few levels, and some of its leaf nets carried 8 to 16
registers over 80 to 98 um on one BUFx8. Every leaf net whose registers and driver spread
over more than 40 um (width plus height) is split into groups no wider than 20 um, and each
group more than 10 um from the driver gets a BUFx8 at its centre. Every tree buffer with a
load pin over 50 ps at SS on placement parasitics is then raised one size, for up to three
rounds. Routing added about a quarter to the estimated slew of leaf nets, so these limits
sit that far below the 60 ps at typical. Each column feed crosses the RAM band at its
mid-height from the root, over the RAMs, with a BUFx8 repeater in every pair channel that
it crosses (three on the west feed, two on the east), and a BUFx12 at the column's centre
drives both half trunks. The feed is built of the tree's own kind of cell so that its
latency scales between the corners as the tree's does (Clock arrival plan).

The clock slew at typical must be at most 60 ps at every pin of the tree: register and
macro clock pins, which sign-off reads, and buffer and clock gate pins, which the own clock
check reads at every corner and mode. The tree is built from placement parasitics, so the
timing ECO reads the routed tree at typical once more. The pins of a net that are over 58
ps get a BUFx12 of their own, halfway between the net's driver and their centre, before the
ECO routes again.

Registers on port paths must arrive within 5% of the period (55.6 ps for ``clk_core``) of
the mean arrival of all registers, at every corner. Such a buffer on a trunk net makes
half of the tree later (release-5: 33 ps at SS), so the ECO's touch-up measures port skew
as sign-off counts it and gives the clock cells in front of a late port register a faster
flavour until it lies 5 ps inside the bound. For a hold endpoint that its data path
cannot mend, it speeds a clock cell seen only by the capturing register or slows one seen
only by the launching register. A slowed cell must keep the slew at its loads within 60 ps
at SS, because the touch-up does not load the typical corner, where sign-off holds clock
pins to 60 ps, and the typical slew lies below the slow one. The flavours share one
layout, so neither step changes a wire.

Clock arrival plan
~~~~~~~~~~~~~~~~~~

Every input has a minimum delay of zero from the mean register arrival, and the 5% derate
applies early to that reference and late to the capturing register. At FF a capturing
register therefore needs data delay of about its own offset from the mean plus 39 ps
(derates, the 10 ps hold uncertainty and the hold time), of which the port and its input
buffer give about 17 ps. Release-7 clocked stage 1 19 ps after the mean at FF, so each
``pt_in`` bit took about 60 ps of hold delay, six ``BUFx2``: 3,425 of its 6,290 hold buffers.
The plan sets where each register group is clocked, as an offset from the mean arrival
of all registers, so that hold is met by the clock arrival rather than by delay chains.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Plan
     - Reason
   * - Stage 1 (west column)
     - 576
     - As early as the port window allows at SS; aim -32 ps at FF
     - Captures ``pt_in``: every ps ahead of the mean is a ps of hold delay saved at FF.
       Launching early also lengthens the stage 1 to stage 2 paths.
   * - Header input buffers (``u_request_buffer``, ``u_response_buffer``)
     - 434
     - -25 ps at FF (gate balance)
     - Capture ``s_req_tdata`` and ``s_rsp_tdata``; release-7 clocked them 4 ps after the
       mean at FF, which took about 1,046 hold buffers. They launch into P1, which gains
       setup.
   * - Stage 2 (mid column, on the tree)
     - 576
     - The tree's own arrival, about 8 ps ahead of the mean at FF
     - The stage 1 to stage 2 paths cross 150 um and kept 106 ps of hold slack at FF in
       release-7, so stage 2 need not move.
   * - Stage 3 (east column)
     - 576
     - No later than stage 2; -20 ps at FF
     - Release-7 clocked stage 3 34 ps after stage 2 at FF, and 399 hold buffers delayed
       the stage 2 to stage 3 paths. ``pt_out`` hold kept 73 ps at FF there, so an
       earlier stage 3 leaves it about 40 ps.
   * - All others
     - 4,570
     - The tree's balance
     - 

The window bounds the plan. Sign-off limits each port register to 5% of the period
(55.6 ps) from the mean at every corner, and an offset at SS is 1.6 to 2.6 times the
offset at FF. A branch of few large buffers and long wires scales less between the corners
than the tree of many small cells: from release-7's placement, a feed of BUFx24 repeaters
70 um apart put stage 1 at -20.9 ps at FF but -54.5 ps at SS, outside the window, while a
feed of BUFx8 repeaters at most 45 um apart put it at -11.3 and -25.0 ps. The flow keeps
every column register within 48 ps of the mean at SS and FF, and the plan at FF is an aim
where the window binds first.

The columns are built fast and then delayed: ``tune_columns`` adds ``BUFx4`` delay buffers
ahead of a column's feed buffer (about 12 ps at FF and 25 ps at SS each) while the column's
mean at FF lies a whole step ahead of its plan, or its earliest register lies outside the
window at either corner, and never so far that its latest register leaves the window.
The header gates are moved up the tree by the gate balance to their plan at FF. The own
clock check reports every group's arrival against the mean in each mode and corner
(``runs/clocks_summary.txt``), and the spread of the remaining registers is the register
skew outside the plan.

Release-9 (1800941; record *Release 1.3 attempts*), which release-11, the release 1.3
run, repeats figure for figure, placed stage 1 at -8.4 ps from the mean at FF
and -19.8 ps at SS, stage 3 at -20.6 and -37.5 ps, the header input buffers at -1.7 and
-5.8 ps and stage 2 at -7.1 and -6.3 ps. Routing put the columns about 10 ps later at FF
than the tree stage's estimate. The header gates, moved up the tree by the gate balance, come
back near the mean once the repeaters and leaf splits that follow it are built. In shift
mode OpenSTA clocks only the ungated registers, most of them in the columns, so release-9's
own clock check read a shift-mode mean that the early columns pulled down, and a RAM clock
lead there of 45.1 ps at FF against 55.5 ps in func mode; the check now counts every
register in both modes (see RAM clock lead).

Hold repair mends what the plan leaves with the kit's hold buffers ``HB2xp67`` to
``HB4xp67``. In the LVT Liberty at FF (10 ps input slew, 1.44 fF load), an ``HB4xp67`` gives
35 to 40 ps where a ``BUFx2`` gives about 12, with 1.4 times the area and a quarter of the
leakage of one ``BUFx2``, so one stands for three. ``HB1xp67`` is no slower than a ``BUFx2``
and stays on the don't-use list with the other ``xp`` cells: its weak drive left 0.413 ns
of slew on a 121 um wire in an earlier ECO. The tree stage repairs hold to the ECO's margin
of 8 ps: from release-7's placement it added 1,177, 1,327 and 1,558 cells at margins of 5,
8 and 10 ps, and release-7's ECO, after a tree stage at 5 ps, added 1,137 hold buffers.

The scan chains are reordered after the tree so that neighbours share a clock branch: the
flops are grouped by the net on their clock pin, the groups follow the tree (sibling leaves
one after another, and at each branching the later subtree at FF first), and each group
is walked nearest first. The derate then applies only to the unshared stretch of tree
between two neighbours. Release-7 ordered the groups by their SS arrival alone, and 761 hold
buffers delayed shift paths between leaves a few ps apart on opposite sides of the tree.

RAM clock lead
~~~~~~~~~~~~~~

The macro clock pins must lead the registers by at least 50 ps at FF, which comes to
about 100 ps at SS. The figures below come from the typical-only RAM model (50 ps setup and hold
at every corner) and are estimates.

Hold at a RAM input without the lead is the launching flop's clock to output (about 30 ps
for ``SDFHx1`` at FF) less the RAM's 50 ps hold and the 10 ps hold uncertainty, about
-30 ps. About 1,400 RAM inputs would each need delay buffers in the narrow channels. The
lead adds to the hold slack, so 50 ps at FF leaves about 20 ps for the 5% derate on the
branches below their split and for wire. A lead built as 50 ps at SS would shrink to about
25 ps at FF and leave the inputs failing, because clock delays scale by about two between
the corners.

The own clock check (``scripts/check_clocks.sh``) measures the lead as the mean arrival of
all registers less each macro clock pin's arrival, midway between early and late arrival,
in both modes at every corner, and judges it at FF. In shift mode the SDC holds
``scan_en``, and with it the SE pin of every clock gate, at 1: the gates then pass the
clock, but OpenSTA passes no edge through an ICG whose SE is held at 1, and release-9's
check took that mode's mean over the 2,101 ungated registers alone (lead 45.1 ps at FF,
against 55.5 ps in func mode). ``scan_en`` reaches the clock network only at the gates' SE
pins, which do not change the gates' clock arcs (in release-9's final netlist it drives,
through 190 buffers, the SE pins of the 71 gates and of the 6,782 scan flops and nothing
else), so the check takes the clock figures of shift mode with its case analysis removed,
and fails on any register that no clock reaches. Sign-off, which times the gated
registers in shift mode, gives the same mean arrival in both modes (release-9: 348.9 ps
at SS and 208.6 ps at FF).

The lead is not raised further. The RAMs' clock to output at FF is short, so the lead also
takes hold slack from the RAM outputs: one more tree stage ahead of every register path
(trial tree-P1, runs/clock_plan.rst) raised the lead by 20 ps at FF and added 187 hold
buffers between the RAM outputs and the lanes' ``address_p3`` registers.

Setup pays for the lead. A path from a register into a RAM at SS has 1,111 - 30 - 50 - 100
ps, less the flop's clock to output of about 60 ps, or about 870 ps. The longest is the P1
write-enable path (A forwarded from P2, the retry bit and the window check, the tail decode and the
lane's write enable), and you check it at SS with the lead in place. The arbiter's path to
the register files' read address is checked in the same way. The lane read path in P2
gains the same lead.


Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - Horizontal rails
     - Followpins of the standard-cell rows
   * - M5, M6
     - Vertical, horizontal
     - Straps tying the rows and the RAMs' M4 supply pins to M7
   * - M7
     - Vertical
     - Mesh of straps over the whole core
   * - M8
     - Horizontal
     - Power straps
   * - M9
     - Vertical
     - Wide power straps under the bump array

Bumps are on a 50 um grid centred on the core, VDD and VSS in a checkerboard. Each bump has
a 20 um pad, and the sign-off sources are the points where M9 and M8 straps of its rail
cross under the pad. At the planned outline the grid holds 5 x 3 bumps, 8 of one rail and 7 of
the other. In the checkerboard the nearest bumps of one rail are 50 x 1.41, about 71 um,
apart, so each bump feeds about 5,000 um\ :sup:`2`. Spreading the sources over the pad
keeps the current from crowding into the thin M9 strap under its centre. You size the M8
and M9 straps for that spacing from the first grid.

The limit is 3% per rail at 1.25 times the virus power. Static drop is linear in the load
current, so the same limit is 2.4% at the virus power, and that is what sign-off checks.

The RAM models carry no power, so it is added by macro. The kit's Liberty views of the
memories do hold internal and leakage power tables of their own, which sign-off counted on
top of the figures below in its first two runs (68.6 mW of macro power instead of 28 mW).
Sign-off and the own IR check therefore read run-time copies of those views without their
power groups, written by ``tests/ir/ir_map.py liberty``; their timing is unchanged.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Basis
   * - ``fakeram_256x128``
     - 12 (``SLOTS`` = 10)
     - 2.0 mW
     - One access a cycle
   * - ``fakeregfile_128x64``
     - 2
     - 2.0 mW
     - 1.0 mW an access, one read and one write every cycle

The macros add 28 mW in all, spread over their area. You clear the hot spots with added
straps and vias and by spreading the trunk's buffers, and you close timing again after
each change. The worst drop per rail is reported for the virus and the sustained
workloads on the final database, from sign-off's power and ir groups.

On release-2 (grid with M8 and M9 pairs every 10 um) the virus drew 54.7 mW and the worst
drop was 1.59% on VDD and 1.62% on VSS. Every hot spot lay on the pass-through bus or
between the register files. Under the virus each of the 576 bits toggles every cycle, and
each 3 um register column with its buffers draws 3 to 5 mW, against 0.64 uW/um\ :sup:`2`
for the core as a whole. The middle column shares its channel with the clock trunk. Each
register file puts 2 mW into its M4 pins, five times a RAM's density. The drop came mostly
from the rails and the via stacks up to the nearest M5 pair, and from the M8 and M9
spacing. The grid therefore has:

* M8 and M9 pairs every 6 um (1 um apart, the layers' wide-metal spacing), so that three
  or four straps of each rail run under every pad.
* One M5 pair, halfway between the core's pairs, over each edge column, and two over the
  middle column and over the gap between the register files.

A what-if analysis of that grid on release-2's database with the virus run's instance power
gave 0.85% on VDD and 0.86% on VSS. These figures rest on the typical-only memory views and
the fixed macro power, so they are estimates.

Under the sustained workload, where the pass-through draws less, the worst drop of both
rails lies on the RAM clock pin row: in release-9, VDD beside the west side repeater of
the macro branch and the two pin buffers of its channel (0.784%), VSS beside the cache
channel's pin buffers and a tree buffer (0.701%), against release-7's 0.774% and 0.7010% at
the same cells. The grid what-if analysis (``tests/ir/grid_whatif.tcl``) of release-9's
database with the pin buffers of each channel moved two rows above and two rows below the
pin row gave 0.58% on VDD and 0.66% on VSS. Built into the flow (release-10, 2053386),
that move changed the global route: the base detailed route then left setup at -7.6 ps at
SS (release-9: +19.1 ps) and the macro branch's split-to-west net with 62.4 ps of slew at
typical, and the RAM clock lead at FF fell to 48.1 ps (own clock check, before the ECO).
The branch therefore stays as in release-9. In release-12 and release-13 (releases 1.4 and
1.5) the worst drop of both rails again lies on that row, beside the pin buffers ``macro_clock_pin_5`` (VDD,
0.740%) and ``macro_clock_pin_6`` (VSS, 0.773%), so the VSS drop stays an open item of
release 1.3 (README, Status).

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The testbench run ``+test=virus`` gives the activity for the sign-off power and IR drop. It
must draw more than any traffic the port can send, and you confirm that its power exceeds
the sustained run's. Before its measured window every QP is set up, with atomics
outstanding and acknowledged so that both cache entries hold values. In the window:

* One header is granted every cycle and both sinks are held ready.
* Each header goes to a different QP from the one before, with rows chosen so that the RAM
  and register file addresses change in most bits.
* Nearly every header reads all slot lanes: read responses, retiring atomic acknowledges
  and duplicate atomics, with new atomic requests only to refill the slots that the
  acknowledges free.
* The cache is written by the retiring acknowledges and read by the duplicate atomics, which
  are answered from it (DUP_ATOMIC_REPLAY).
* PSNs, addresses and original values change in most bits from one header to the next.
* The ring carries back-to-back register reads.
* ``pt_in`` is inverted every cycle, so every pass-through bit toggles every cycle.


Test
----

The design has full scan with 16 chains. Chain 15 holds the ring domain, and chains 0 to 14
the core domain, balanced in length and stitched in placement order. The scan ports are
declared in the RTL and the chains are stitched after synthesis.

ASAP7's ``SDFHx*`` scan flops have only a QN output, so each flop inverts the chain. A bit
shifted through a chain of *n* flops comes out inverted when *n* is odd, and the flush test
expects it. No chain ends on the first flop of an ``rrt_sync``, because that flop would
then drive ``scan_out`` directly and the crossing check fails it.

The clock gates are ``ICGx*`` cells behind ``rrt_clock_gate``, with the test enable tied to
``scan_en``. The lane capture registers, the output queue entries, the counters and the
configuration registers are clock-gated on their enables.


Model checking
--------------

The request and replay rules were model-checked with Murphi (Rumur) before the sequencer's
RTL was written. ``make model`` runs both models, each in under five minutes, outside CI.
Each model is also run in variants that remove one fix or one stated stall, and each
variant must produce its counterexample, so the models are seen to fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
   * - Messages
     - One QP, 2 slots, 2 cache entries, a PSN space of 6, a requester with 2 outstanding
       reads or atomics, sends and writes that take PSNs, loss and duplication on every link,
       go-back-N retry
     - A message that a state does not expect is an error. Every atomic executes at the
       target at most once, the requester gets its original value, read data is placed at
       the right address, slots retire in order, no slot is owned twice, and no QP wedges
   * - Pipeline
     - Two QPs on one context row, 2 slots, 2 cache entries, a PSN space of 8, six headers
       with any bubbles between them
     - Cycle by cycle, with both context files, the lanes and the cache, and only the
       forwarding and the stalls stated above, every verdict, descriptor, lane, cache entry
       and the idle context equal a reference that applies the headers at once in grant
       order, except the stated OVERFLOW of a request 1 or 2 cycles after a retiring response

The models found these faults in the rules that were first written down, and the rules
above include the fixes.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
   * - A request lost between the requester and the proxy turned the next tracked request into
       a PSN gap. The lost request's retry was then a duplicate, and its responses found no
       slot, so the QP wedged
     - The proxy sets the request header's ``retry`` bit, and the tracker no longer classifies
       a request by comparing its PSN with a next request PSN
   * - The next request PSN moved only with reads and atomics, so after 2\ :sup:`23` PSNs of
       sends and writes every new request was judged behind it and could replay the value of
       an atomic that had not been executed
     - The same ``retry`` bit
   * - Both cache entries of a QP can hold one PSN when its two most recent atomics are
       2\ :sup:`24` PSNs apart, and the older value was replayed
     - The entry written last is replayed
   * - A requester with more reads and atomics outstanding than ``SLOTS`` retried a read whose
       lane had been written again, and its responses got NO_MATCH
     - The proxy must bound the requester's outstanding reads and atomics to ``SLOTS``
   * - A setup that applied its B half-row in P1 lost it when a header ahead of it on the same
       row wrote B
     - A setup applies its B half-row in P3, like a response

The model runs also confirmed that the two-cycle request block after a setup is needed, and
that the stated OVERFLOW of a request 1 or 2 cycles after a retiring response is reached.

These decisions were taken where the rules were silent. A NO_MATCH response and an OVERFLOW
request are dropped by the proxy. The expected-PSN-loaded bit is cleared when the head slot
retires. The written bit is set when the tail counter reaches ``SLOTS``. No PSN that a link
still carries is half the PSN space or more behind a new PSN, the usual assumption of a
reliable connection.

The messages model leaves out more than one QP, reordering on a link, NAKs (a dropped
request and a time-out stand for them), QP setup after the start, invalid requests, ACK
coalescing, reads of more than 2 packets and the PMTU. The pipeline model leaves out the
arbiter, credits, buffers and output queues (sinks are always ready), counters, the ring,
resets, the initialization, rows other than the shared one, atomic values and placement
addresses. Neither model checks timing, the real widths of the PSN and counters, or
``SLOTS`` = 10. The testbench covers those.

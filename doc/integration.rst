Estoril-RRT integration
=======================

Estoril-RRT is the RDMA-read and atomic response tracker of the InfiniBand-to-Ethernet
gateway, one per 200 Gb/s port. You receive it as one flat hard block, ``estoril_rrt``, in
ASAP7. It contains 12 RAMs (``fakeram_256x128``) and 2 register files
(``fakeregfile_128x64``) and runs on two clocks, ``clk_core`` at 900 MHz and ``clk_ring``.
Its outline is 262.98 x 166.05 um, with a core of 258.66 x 161.73 um centred in it
(*Estoril-RRT specification*, RTL freeze). The ports, their protocols and the reset lengths
are given in the *Estoril-RRT interface* (Ports, Resets).


Hand-off views
--------------

``make handoff`` writes the views under build/handoff from the final database, which is
the one left by the timing ECO (``make eco``). ``make signoff`` ends with ``make handoff``
and ``make handoff-check``. The state of the views is given in the README (Status).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``estoril_rrt.gds``
     - Layout of the block
     - Copy of the final GDS
   * - ``estoril_rrt.lef``
     - Abstract with outline, pins, supply straps and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``estoril_rrt.v``
     - Netlist without power pins, and without fill, tap and decap cells
     - ``write_verilog``
   * - ``estoril_rrt.spef``
     - Parasitics of the final layout
     - Copy of the flow's extraction
   * - ``estoril_rrt_slow.lib``, ``estoril_rrt_fast.lib``, ``estoril_rrt_typical.lib``
     - Timing model of mode func, cell ``estoril_rrt`` in library ``estoril_rrt_slow``,
       ``estoril_rrt_fast`` or ``estoril_rrt_typical``
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/flow.sdc``
     - Constraints of the two modes, and the flow's constraints that func.sdc reads
     - Copies of constraints/

The slow model uses the kit's slow cell libraries (0.63 V, 100 C), the fast model the fast
ones (0.77 V, 0 C) and the typical model the typical ones (0.70 V, 25 C). Each model is
written in a separate session with only its corner's libraries loaded, because with
several corners in one session the fast model took the slow clock-to-output. The session
reads the final database, the SPEF and the func constraints with propagated clocks. Its
copy of the constraints has no ``set_driving_cell``, since the model would otherwise count
the clock port's driver into every arc. The netlist instantiates ASAP7 cells of the LVT, SLVT
and RVT libraries and the 14 macros, so you need the kit's views of all three to read
it. RVT cells appear only where the ECO's touch-up slowed a short path.

``make handoff-check`` checks the views as they stand, without building them. It fails
when a view is missing or empty, when the abstract's pins differ from the netlist's ports or
lack a power and a ground pin, when a model's pins differ from the netlist's ports or its
library is misnamed, and when the fast model's worst clock-to-output is not below the slow
model's. ``make handoff-check-fail`` takes ``clk_ring`` out of a copy of the abstract and
passes only if the check refuses that copy on the missing pin. The check also fails when a
``pt_in`` or ``pt_out`` pin of the abstract or of the final database differs from the pin
table of the *Estoril-RRT pass-through* document, and ``make handoff-check-swap`` passes
only if the check refuses two swapped ``pt_out`` pins.


Placing the block
-----------------

The abstract is a ``CLASS BLOCK`` macro with its origin at the lower left corner of the
outline. It is drawn in R0, the only orientation in which the block was laid out and
checked, and the sides below are those of R0. Signal pins sit on the outline edge, on M5
at the north and south edges and on M4 at the west and east edges. The budgets and loads
are the ones the block was closed with (*Estoril-RRT specification*, Port timing), and
every input was driven by a ``BUFx2_ASAP7_75t_L``. A budget is the time left outside the
block for an input or an output, and the scan budget is 40% of the period of its clock.
Minimum delays are zero.

========================  ================  ============  ======  ====================
Ports                     Side, layer       Clock         Budget  Load
========================  ================  ============  ======  ====================
``s_req_*``, ``s_rsp_*``  North, M5         ``clk_core``  450 ps  2 fF on ``tready``
``m_dsc_*``, ``m_rpl_*``  South, M5         ``clk_core``  500 ps  4 fF
``pt_in``, ``pt_out``     West, east, M4    ``clk_core``  600 ps  8 fF on ``pt_out``
``ring_*``                South, M5         ``clk_ring``  2.5 ns  4 fF
``scan_*``                South, M5         See Test      40%     4 fF on ``scan_out``
``clk_*``, ``rst_*``      South centre, M5
========================  ================  ============  ======  ====================

Bit *i* of ``pt_in`` and bit *i* of ``pt_out`` lie at the same height, with bit 0
southmost, and the bus can run straight across the block. The position of every
pass-through pin is given in the *Estoril-RRT pass-through* document (Pins).

The abstract is written with ``-bloat_occupied_layers``, which obstructs each layer the
block uses over the whole outline rather than only where it has shapes. A top-level route
may cross the block only on a layer that the block does not use. The block uses M1 to M7
for signals and M8 and M9 for power. All nine metal layers are therefore blocked, as are
the implant layers of the three Vt flavours, and you route around the block.


Power
-----

The supplies are ``VDD`` and ``VSS``. In the abstract they are M9 straps (USE POWER and
USE GROUND), 2 um wide and running north to south across the core in a VDD and VSS pair
every 6 um. M8 straps of the same width and pitch run west to east below them.

The block is fed through a bump array over its core: 5 x 3 bumps on a 50 um grid centred on
the core, at x = 31.49, 81.49, 131.49, 181.49 and 231.49 um and y = 33.025, 83.025 and
133.025 um in the abstract's coordinates. VDD and VSS alternate in a checkerboard with VDD
at the four corners, which gives 8 VDD and 7 VSS bumps, and each pad is 20 um square and
lies wholly inside the core (*Estoril-RRT specification*, RTL freeze and Power grid and IR
drop). Under each pad, three or four M9 straps of its rail cross three or four M8 straps,
and these crossings are the feed points that the block's IR results assume: 88 for VDD
and 79 for VSS, listed in signoff/power_sources.toml in the same coordinates. Your bumps
must land on them and connect every one.

The IR drop budget of the block is at most 3% per rail at 1.25 times the virus power,
which sign-off checks as 2.4% at the virus power. It is counted from the feed points to the
cells, and the drop in your grid, bumps and package adds to it. The table gives sign-off's
figures on the final database of release 1.5 (README, Release 1.5). They are estimates,
because the memory views are typical only and carry the specification's fixed power.

=========  ========  ===========  ==========================  ==========================
Workload   Power     Macro power  Worst drop, VDD             Worst drop, VSS
=========  ========  ===========  ==========================  ==========================
virus      51.7 mW   28.0 mW      5.32 mV (0.76%)             5.72 mV (0.82%)
sustained  46.1 mW   28.1 mW      5.18 mV (0.74%)             5.41 mV (0.77%)
=========  ========  ===========  ==========================  ==========================

At the virus power the block draws 74 mA from 0.7 V. The current divides unevenly over the
bumps: 6.9 to 12.2 mA per VDD bump and 8.3 to 14.7 mA per VSS bump, the most at the VSS
bump at (31.49, 83.025) um, next to the west pass-through column. At 1.25 times the virus
power the worst bump carries about 18 mA. Under the sustained workload the bumps carry 5.8
to 11.8 mA. The figures per bump are in runs/ir/summary.txt (release-13).


Clocks and timing
-----------------

============  ====================================  =====
Clock         func                                  shift
============  ====================================  =====
``clk_core``  1.111 ns                              10 ns
``clk_ring``  5.0 ns, asynchronous to ``clk_core``  10 ns
============  ====================================  =====

Both clocks enter at the centre of the south edge (*Estoril-RRT specification*, Bands and
pins, Clock tree). The ``clk_core`` trunk runs north from there through the middle
channel, and the ``clk_ring`` tree stays in the south band next to the ring pins. The only
crossing between the clocks is the register access handshake, which is synchronized inside
the block, and you treat the two clocks as asynchronous at the top.

Every port budget is counted from the mean clock arrival at the block's registers, not
from the clock pin. At the top, those registers see the clock later than the pin by the
block's insertion delay, which the timing models carry as clock-tree-path arcs on
``clk_core`` and ``clk_ring``. The models' port arcs refer to the clock pins and include
that delay. Balance your clock tree against these arcs.

The release database (release-13, b02fb04) gives these clock figures (own clock check
with the final SPEF, and sign-off's port skew). Insertion is the mean register arrival
from the clock pin, and skew is the spread of the register arrivals.

=======  ==================  ===============  ==========  ===================================
Corner   ``clk_core``        ``clk_core``     Port skew   ``clk_ring``
         insertion           register skew                insertion, skew
=======  ==================  ===============  ==========  ===================================
SS       348.5 ps            116.5 ps         41.5 ps     63.8 ps, 1.9 ps
TT       259.3 ps            86.8 ps          31.0 ps     46.9 ps, 1.8 ps
FF       208.2 ps            69.9 ps          25.6 ps     37.2 ps, 1.9 ps
=======  ==================  ===============  ==========  ===================================

The registers on the data ports are clocked by a plan, not at the mean (*Estoril-RRT
specification*, Clock arrival plan). Their mean arrival from the mean of all registers,
in ps:

=============================================  =======  =======  =======
Register group                                 SS       TT       FF
=============================================  =======  =======  =======
Pass-through stage 1 (captures ``pt_in``)      -34.1    -24.3    -18.8
Header input buffers (``s_req_tdata``,         -18.5    -13.9    -11.1
``s_rsp_tdata``)
Pass-through stage 3 (drives ``pt_out``)       -7.4     -2.5     -0.3
=============================================  =======  =======  =======

Every group lies within the port window, so the budgets below hold as written. Stage 3
launches up to 9 ps ahead of the mean at SS, so ``pt_out`` changes that much earlier
after the clock edge than a register at the mean would make it; the timing models carry
each register's own arrival, and your hold check at the register that captures ``pt_out``
reads it from them.

Port skew is the largest distance of a port register's clock arrival from the mean, which
must stay within 5% of the period (55.6 ps). The port paths meet their budgets at every
corner except as listed in the README (Status).

Inside the block, the clock pins of the RAMs and register files hang on a shorter branch
and lead the registers by at least 50 ps at FF, which keeps hold at the RAM inputs without
delay buffers (*Estoril-RRT specification*, RAM clock lead). It needs nothing from you.

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released through a
two-flop synchronizer in their own domain inside the block. The models hold a setup arc
from each reset to its clock and an arc from each reset to the handshake outputs that it
forces low. The functional constraints bound the path from ``rst_core_n`` to
``s_req_tready``, ``s_rsp_tready``, ``m_dsc_tvalid`` and ``m_rpl_tvalid`` by one core
period from the reset pin, which leaves 661 ps inside the block on the north side and
611 ps on the south side. The path from ``rst_ring_n`` to ``ring_out_valid`` has no
functional bound, because its 2.5 ns output budget is longer than one core period, and the
flow times it against one ring period. The release database (release-13, b02fb04) gives
these delays from the reset pin's falling edge to the output's, late derate (``make reset-delays``; the early
derate gives about 12% less):

======================  ===================  ========  ========  ========
Reset                   Output               SS        TT        FF
======================  ===================  ========  ========  ========
``rst_core_n``          ``s_req_tready``     191.8 ps  141.8 ps  112.4 ps
``rst_core_n``          ``s_rsp_tready``     194.4 ps  143.7 ps  113.8 ps
``rst_core_n``          ``m_dsc_tvalid``     130.9 ps  92.2 ps   69.4 ps
``rst_core_n``          ``m_rpl_tvalid``     124.0 ps  86.5 ps   64.6 ps
``rst_ring_n``          ``ring_out_valid``   168.5 ps  115.0 ps  85.8 ps
======================  ===================  ========  ========  ========

A handshake output is low at its pin no later than this delay after the reset pin falls,
whatever the clocks do.

sdc/func.sdc and sdc/shift.sdc are the delivered mode constraints, which sign-off reads.
func.sdc reads flow.sdc from the same folder and holds ``scan_en`` and ``scan_mode`` at 0.
Note that func.sdc (through flow.sdc) and shift.sdc source the sign-off tool's SDC
helper, /opt/signoff/sdc.tcl, which is installed with the sign-off command. Each port budget
refers to the clock pin of the block register nearest the mean arrival, so the constraints
name register pins inside the block and need its netlist, read in OpenROAD or OpenSTA. A
top that reads them needs the helper, and it must set the Tcl variable
``::clock_tree_built`` to 1 first, as the model script does, because the budgets otherwise
count from the ideal clock edge. A top without the helper uses the timing models.


Test
----

The block has full scan with 16 chains (*Estoril-RRT specification*, Test). Chains never
mix domains and hold no lockup latch. In functional operation you hold ``scan_en`` and
``scan_mode`` low.

=====================================  ======================================================
Port                                   Shift mode
=====================================  ======================================================
``scan_en``, ``scan_mode``             Both 1, and the port resets bypass their synchronizers
``clk_core``, ``clk_ring``             Both carry the 100 MHz shift clock
``scan_in[14:0]``, ``scan_out[14:0]``  Chains 0 to 14, core domain
``scan_in[15]``, ``scan_out[15]``      Chain 15, ring domain
=====================================  ======================================================

In shift mode all ports have a budget of 40% of the shift period. The four synchronizer
flops are the only flops outside the chains. The tester must hold both resets steady while
the chains shift, and shift.sdc times them as ports. The clock gates (``ICGx1``) take
``scan_en`` as their test enable.

The chains of the release database, as stitched by placement and traced from the final
netlist by the scan flush check (``make scan-flush``, which shifts a pattern through every
chain in Icarus and passed on release-3 and release-4):

=========================================  ===========  ============
Chains                                     Flops each   Clock
=========================================  ===========  ============
0, 3, 6, 9, 12                             448          ``clk_core``
1, 2, 4, 5, 7, 8, 10, 11, 13, 14           449          ``clk_core``
15                                         52           ``clk_ring``
=========================================  ===========  ============

That is 6,782 scan flops, each on exactly one chain.

The scan flop, ``SDFHx1``, has only a QN output, so each flop inverts the chain. A bit
shifted through a chain of *n* flops comes out inverted when *n* is odd. Patterns must
therefore follow the chain lengths in the delivered netlist.


Caveats
-------

* The kit's RAM and register-file Liberty views are typical-only and are read unchanged at
  all three corners. Arcs through the macros in the slow and fast models are therefore
  estimates.
* The models describe mode func only. ``scan_en`` and ``scan_mode`` have no arcs in them,
  and there is no model of the shift mode.
* ``write_timing_model`` writes ``VDD`` and ``VSS`` as plain input pins of zero
  capacitance rather than ``pg_pin`` groups. They carry no arcs. Take the supplies from
  the abstract.
* The models' ``area`` attribute is the sum of the cell areas, not the outline. OpenSTA
  writes it without a trailing semicolon and reads it back. Other Liberty readers were not
  tried.
* The SPEF is the flow's single extraction, and all three models were written with it.
  Sign-off extracts each corner itself.
* The GDS holds ``fakeram_256x128`` and ``fakeregfile_128x64`` as empty cells, because the
  kit has no layout for them.
* Sign-off passes on release 1.5 (release-13, flow of b02fb04), and so do the project's
  own checks (README, Release 1.5). Timing at the ports meets its budgets, with +39.6 ps
  of output hold at FF (``scan_out[9]``) and +218.7 ps of output setup at SS
  (``pt_out[224]``) as the least on outputs; the least setup and hold inside are +51.2 ps
  at SS and +6.0 ps at FF.
* The views were written from the release-13 database. Its netlist holds 196 RVT cells,
  cells on short paths and seven clock buffers that the touch-up slowed. All IR and power figures rest on the
  memories' fixed 2.0 mW and typical-only views.
* Not checked: antenna rules (the kit has none), the memories' layout (empty cells in the
  GDS), a timing model of the shift mode, and the block inside a chip's grid, bumps and
  package.

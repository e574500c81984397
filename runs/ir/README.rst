Static IR drop maps
===================

The maps, summary.txt and hot_spots.txt in this folder come from release 1.5 (release-13,
final database of b02fb04). ``make signoff`` ran the virus workload's power and ir groups
in its recorded sign-off run and the sustained workload's with
signoff/estoril_rrt_sustained.toml on the same database, and ``make ir-maps`` drew the
maps from the two runs' ir/VDD.voltage.csv and ir/VSS.voltage.csv. The two configurations
share signoff/estoril_rrt.settings.toml and differ only in ``[power] workload``. Sign-off
takes the memories' power as the specification's 2.0 mW a macro over typical-only views,
so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Power
     - VDD worst drop
     - VSS worst drop
   * - release-2 (1e1d92d), M8 and M9 every 10 um
     - virus
     - 54.68 mW
     - 11.10 mV (1.586%)
     - 11.37 mV (1.624%)
   * - release-2 (1e1d92d), M8 and M9 every 10 um
     - sustained
     - 47.44 mW
     - 10.16 mV (1.451%)
     - 10.54 mV (1.505%)
   * - release-3 (0a2a45c), M8 and M9 every 6 um, M5 pairs over the hot spots
     - virus
     - 55.31 mW
     - 6.41 mV (0.916%)
     - 6.30 mV (0.900%)
   * - release-3 (0a2a45c), M8 and M9 every 6 um, M5 pairs over the hot spots
     - sustained
     - 47.90 mW
     - 5.38 mV (0.769%)
     - 4.92 mV (0.704%)
   * - release-7 (d54e796), grid as release-3
     - virus
     - 55.37 mW
     - 5.97 mV (0.854%)
     - 6.14 mV (0.878%)
   * - release-7 (d54e796), grid as release-3
     - sustained
     - 47.92 mW
     - 5.42 mV (0.774%)
     - 4.91 mV (0.701%)
   * - release-11 (43fcc14), grid as release-3
     - virus
     - 51.87 mW
     - 5.81 mV (0.830%)
     - 5.28 mV (0.754%)
   * - release-11 (43fcc14), grid as release-3
     - sustained
     - 46.13 mW
     - 5.49 mV (0.784%)
     - 4.91 mV (0.7014%)
   * - release-12 (b245982), grid as release-3
     - virus
     - 51.74 mW
     - 5.32 mV (0.760%)
     - 5.72 mV (0.817%)
   * - release-12 (b245982), grid as release-3
     - sustained
     - 46.10 mW
     - 5.18 mV (0.740%)
     - 5.41 mV (0.773%)
   * - release-13 (b02fb04), grid as release-3
     - virus
     - 51.74 mW
     - 5.32 mV (0.760%)
     - 5.72 mV (0.817%)
   * - release-13 (b02fb04), grid as release-3
     - sustained
     - 46.10 mW
     - 5.18 mV (0.740%)
     - 5.41 mV (0.773%)

On release-3 the worst pins are hold buffers, on VDD in the channel between lanes 0 and 1
(25.2, 102.3) and on VSS at the west pass-through column (3.8, 48.1), next to the VSS bump
that carries the most current (17.5 mA). The middle channel, the east column and the gap
between the register files, the worst places on release-2, no longer lead. The grid
what-if on release-2's database had put the new grid at 5.95 mV and 6.00 mV, and release-3
read 6.41 mV and 6.30 mV on its own, slightly different, placement and power.

On release-7 the worst VDD pin is a decap filler in the channel between lanes 0 and 1
(28.6, 98.0), where 98% of the 0.72 mW within 8 um is the pass-through bus, and the worst
VSS pin a hold buffer in the same channel (25.2, 102.1); hot_spots.txt lists the next ones.

On release-11 the worst VDD pin of both workloads lies on the RAM clock pin row in the
channel between lanes 2 and 3 (69.9, 123.9), beside the macro branch's west side repeater
and the two pin buffers of that channel, and the worst VSS pin on the same row in the cache
channel (149.8, 124.2), beside its pin buffers and a tree buffer. Under the sustained
workload both are a little over release-7's (0.784% against 0.774%, 0.7014% against
0.7010%), which the release lists as open (signoff/pending). A grid what-if analysis with
the pin buffers two rows off that row gave 0.58% and 0.66% (runs/clock_plan.rst).

On release-12 sign-off puts the worst VDD drop of both workloads at the RAM clock pin
buffer ``macro_clock_pin_5`` on the same row (69.8, 123.9). Its worst VSS drop is at an
output buffer at the east edge (260.6, 37.3) under the virus and at the pin buffer
``macro_clock_pin_6`` (108.8, 124.2) under the sustained workload, whose 0.773% is over release-7's 0.7010%
(signoff/pending). Release-13 differs from release-12 only in the threshold flavour of ten
clock cells (the touch-up's clock step), and its worst pins and drops are the same. One lesser sustained VSS spot rose
from 4.05 to 4.23 mV, at the tree buffer ``clkbuf_1_0_0_clk_core`` (108.4, 53.5), which
the touch-up took to SLVT (hot_spots.txt).

The rest of this record is the analysis of release-2 that chose the added straps. Its maps
were replaced by release-3's, then release-7's, then release-11's, then release-12's, then
release-13's.

Release-2: drop and power
-------------------------

Both rails pass the specification's 2.4% (16.8 mV) at the virus power. The macros draw
half of the virus power, so the sustained workload draws only 13% less and keeps 92% of
the virus drop.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Macro power
     - VDD worst drop
     - VSS worst drop
   * - virus
     - 54.68 mW
     - 28.04 mW (51.3%)
     - 11.10 mV (1.586%)
     - 11.37 mV (1.624%)
   * - sustained
     - 47.44 mW
     - 28.07 mW (59.2%)
     - 10.16 mV (1.451%)
     - 10.54 mV (1.505%)

Sign-off's items for the virus::

    pass drop/VDD: 1.586 % (at most 2.4), 11.1 mV at clkbuf_leaf_2_clk_core (149.796, 123.93)
    pass drop/VSS: 1.6243 % (at most 2.4), 11.4 mV at clkbuf_4_2__f_clk_core_regs (149.796, 124.2)

The maps that stood here before came from the project's own IR check (``make check-ir``),
which takes its activity from an RTL simulation. On the same database it read 25% less
power and 24 to 29% less drop than sign-off, so it is kept only as an early estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Own check, RTL activity (3a3eacd)
     - Sign-off
   * - Virus power
     - 41.06 mW
     - 54.68 mW
   * - Virus VDD, VSS
     - 7.88 mV, 8.69 mV
     - 11.10 mV, 11.37 mV
   * - Sustained power
     - 36.94 mW
     - 47.44 mW
   * - Sustained VDD, VSS
     - 7.37 mV, 8.47 mV
     - 10.16 mV, 10.54 mV

Hot spots
---------

The drop follows the pass-through bus. Under the virus every one of its 576 bits toggles
every cycle, and its registers with the buffers traced on their nets (8,814 instances)
draw 16.94 mW of the 26.64 mW of cell power. Under the sustained workload they draw 9.67 of
19.37 mW. Its three register columns and the repeaters between them are the densest strips
of the core, at 4 to 7 uW/um\ :sup:`2` against 0.64 uW/um\ :sup:`2` for the core as a
whole. The table gives the worst drop in each strip from sign-off's voltage files, and the
coordinates are those of the block in um.

.. list-table::
   :header-rows: 1

   * - Place
     - Worst pin
     - VDD virus, sustained
     - VSS virus, sustained
   * - Middle channel between the cache RAMs, x 147.4 to 157.4
     - (149.8, 124), its north end
     - 11.10, 10.16 mV
     - 11.37, 10.54 mV
   * - East edge column, x 257.0 to 260.8
     - (260.6, 127) and (260.4, 37), the band's ends
     - 9.93, 6.01 mV
     - 11.07, 6.81 mV
   * - Between the register files, x 125.5 to 137.5
     - (128.0, 159), the north edge
     - 8.14, 7.94 mV
     - 10.04, 9.76 mV
   * - West edge column, x 2.2 to 6.2
     - along the RAM band
     - 7.26, 5.12 mV
     - 9.94, 6.72 mV
   * - Channel between lanes 0 and 1, x 22.9 to 30.9
     - along the RAM band
     - 7.42, 4.99 mV
     - 7.17, 5.44 mV

The middle channel is 10 um wide between the cache RAMs C0 and C1, which block M1 to M4.
Its part in the band holds pass-through stage 2 with its repeaters (2.55 mW) and the
``clk_core`` trunk (0.66 mW), 3.63 mW in all. At the north end the trunk's buffers sit
together (``clkbuf_leaf_2_clk_core`` and ``clkbuf_4_2__f_clk_core_regs``, both BUFx8, and
the macro clock split, a BUFx24), and within 8 um of the worst pin 57% of the 0.65 mW is
pass-through and 31% clock. The channel's rails reach M5 only at its two strap pairs. In
the current file, the 24 M2 to M5 via stacks in the 10 um square around the spot carry up
to 112 uA each, about 2.3 mV across the stack's 3, 2 and 2 cuts, and the four M5 to M6
vias up to 340 uA, about 2 mV across their two cuts. About half of the drop thus lies
below M6.

The east column holds pass-through stage 3 and the ``pt_out`` output buffers (3.29 mW,
5.4 uW/um\ :sup:`2`), twice as many of them per um beyond the ends of the RAM band as
beside it. In the column an M5 pair (x 259.8) runs only along the band, from y 37.8 to
126.7, and both hot spots lie just past its ends. There the rails carry the column's
current sideways to the core pair at x 256.3.

The gap between the register files draws little itself (0.12 mW within 8 um, mostly the
macro clock pin buffers). Each register file puts 2.0 mW into its M4 pins over 281
um\ :sup:`2`, five times a RAM's density, and only one or two M5 pairs cross each file.
The gap lies 25 um north of the feed points of the bump at (131.5, 133.0).

The west column holds pass-through stage 1 with its input and hold buffers (4.60 mW,
7.0 uW/um\ :sup:`2`). It is worse on VSS because the corners of the bump array are VDD,
and its nearest VSS feed points are 22 to 36 um east at the bump at (31.5, 83.0). That
bump carries 16.9 mA, the most of any. The channel between lanes 0 and 1 holds buffers
of the bus (2.54 mW of its 2.88 mW), and like the west column it gains more from the top
straps than from M5 (see below).

Proposed grid changes
---------------------

flow/scripts/pdn.tcl is unchanged. The estimates below come from ``make ir-whatif``, which
rebuilds the grid of a copy of the final database from a changed grid script and solves
both rails with the virus run's instance power (tests/ir/grid_whatif.tcl). With the
script unchanged it gives sign-off's voltage at every pin to within 0.01 mV.

The first change adds M5 strap pairs of the core's width and spacing, halfway between the
core pairs, over the strips where the M2 to M5 stacks carry the most. Their offsets count
from the core's lower left corner at (2.16, 2.16) um.

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 148.8 -number_of_straps 2
   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 127.2 -number_of_straps 2
   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 256.8 -number_of_straps 1
   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 1

These put the VSS straps of the new pairs at x 150.96 and 156.36 in the middle channel,
129.36 and 134.76 between the register files, 258.96 in the east column and 5.16 in the
west column, each with its VDD strap 0.19 um east, as in the core pairs. The existing connections add the M2 to M5 stacks at every
row and the M5 to M6 vias, and the macro grids add M4 to M5 vias where a new strap crosses
a RAM or a register file. In the script the offsets should be computed from the macro
boxes, so that they follow the floorplan. Six pairs take about 45 of the core's 5,390 M5
tracks and 15 of the middle channel's 208, and each new stack blocks M3 and M4 at its
row. Since the clock trunk and pass-through stage 2 are routed through the middle channel,
the flow must be run again from the floorplan and timing closed again.

The second change narrows the M8 and M9 pitch from 10 to 6 um (``set top_pitch 6.0``),
which leaves 1.0 um between the 2 um straps, the technology LEF's spacing for wide metal on
M8 and M9. These layers carry no signals, so no track is lost. Each pad then lies over
three or four straps of its net on each layer, and pdn.tcl writes 88 VDD and 79 VSS feed
points instead of 32 and 28. The abstract's straps and the feed points in the integration
guide change with it. This change serves the spots set by the distance to the bumps, the
west column on VSS and the channel between lanes 0 and 1.

.. list-table:: Worst drop under the virus (mV), own estimates
   :header-rows: 1

   * - Place, rail
     - Sign-off
     - M5 straps
     - 6 um top pitch
     - Both
   * - Middle channel, VDD / VSS
     - 11.10 / 11.37
     - 6.16 / 6.57
     - 9.49 / 9.71
     - 4.57 / 4.95
   * - East column, VDD / VSS
     - 9.93 / 11.07
     - 5.85 / 6.83
     - 8.38 / 9.73
     - 4.21 / 5.32
   * - Between the register files, VDD / VSS
     - 8.14 / 10.04
     - 5.04 / 6.40
     - 6.41 / 8.19
     - 3.40 / 4.59
   * - West column, VDD / VSS
     - 7.26 / 9.94
     - 6.95 / 8.72
     - 6.29 / 7.12
     - 5.53 / 6.00
   * - Channel between lanes 0 and 1, VDD / VSS
     - 7.42 / 7.17
     - 7.62 / 7.01
     - 5.95 / 5.30
     - 5.95 / 5.30
   * - Whole block, VDD / VSS
     - 11.10 / 11.37
     - 7.62 / 8.72
     - 9.49 / 9.73
     - 5.95 / 6.00

The M5 column was run with one more pair, in the channel between lanes 0 and 1 (offset
24.6). It nearly coincides with the short pair that the grid already has there along the
band, changed nothing and is left out of the proposal. The last column is the
proposal as written. Halving the M5 pitch over the whole core instead gave 7.42 and
8.43 mV, so the four strips hold nearly all that M5 can give. Doubling M6 gave 9.50 and
10.58 mV and doubling M7 10.65 and 10.96 mV, which is not worth their tracks.
Together the two changes bring the worst drop from 1.62% to 0.86% of 0.7 V.

Not checked
-----------

The what-if runs ignore signal routes, so the added straps were not checked for DRC,
routability or timing. They were run for the virus only, and the sustained workload has the
same hot spots at lower drop. Spreading the trunk's buffers at the middle channel's north
end, which the specification also names, was not tried. Current density is not judged by
sign-off and was not checked here either.

Clock leaves and tree drivers
=============================

Release-2 missed the clock slew limit at 24 lane payload register pins (70.0 ps against
60 ps at typical) and the own clock check at 26 tree pins (worst 80.2 ps at the east
column's north trunk input). The causes were three. The tree builder makes few levels
below a clock gate, and some of its leaf nets carried 8 to 16 registers over 80 to 98 um
on one BUFx8. Gate balance had moved six clock gates and two buffers onto one BUFx8 delay
buffer, whose net spread over 65 x 32 um. The column feeds were spaced along the feed row
only, so the first feed buffer was 80 um from the root, and the north half trunk of each
column took its input straight from the feed across the RAM band's height.

Trials
------

Each trial rebuilt the tree and its repair on release-1's placed database (clean checkout
of 6860166, 8 threads, about 3 minutes a trial), and the own clock check then read it
with placement parasitics. The trials ran from the working tree that became 0968cbf.
Release-2's routed figures put the estimate about a quarter below the routed slew of a
leaf net (54.8 ps estimated, 70.0 ps routed at lane 9's payload registers), so the aim
was every pin under 50 ps here.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst tree pin (ps, typical)
     - Worst register pin (ps)
     - Skew SS (ps)
     - Setup SS after repair (ps)
   * - release-1 tree
     - as built in 6860166
     - 65.7 (east north trunk input)
     - 54.8
     - 105.1
     - -6.8
   * - A
     - leaves split when their registers spread over 50 um (groups of 25 um), north trunk
       repeater
     - 62.6 (lane 9 placement gate input)
     - 54.1
     - 105.2
     - +5.0
   * - B
     - A, with repeaters from 45 um and leaves from 40 um (driver included, groups of 20 um)
     - 62.2
     - 39.6
     - 136.1
     - +12.0
   * - C
     - A, with repeaters from 35 um and leaves from 30 um (groups of 15 um)
     - 62.2
     - 37.8
     - 144.3
     - +5.8
   * - D
     - leaves from 40 um, tree drivers of pins over 55 ps at SS upsized, one shared drop
       buffer below the root for both column feeds
     - 50.7
     - 39.5
     - 109.9
     - -9.9
   * - E
     - as D, leaves from 50 um, drivers upsized from 50 ps
     - 50.7
     - 39.5
     - 105.2
     - +9.9
   * - F
     - leaves from 40 um, drivers from 50 ps, feed repeaters every 50 um along the path
       from the root
     - 50.7
     - 39.5
     - 103.6
     - +7.2
   * - G
     - F, with setup repaired to 20 ps
     - 50.7
     - 39.5
     - 103.6
     - +35.0

Lower repeater distances (B, C) did not touch the worst pins, which were clock gate and
buffer inputs on short nets with many loads, and they added a stage to many branches, so
skew rose by 30 to 40 ps. Upsizing the drivers of the slow pins (D to G) was what cleared
them: the first round raised 20 drivers, among them the delay buffer that carried six
gates. The shared drop buffer of D made both columns late (west 22.6 ps at SS and 28.5 ps
at FF after the mean), so F spaces each feed's repeaters along its own path from the root
instead, and the columns came within 28 ps of the mean at both corners. G is F with the
flow's setup repair aimed at 20 ps after the tree and at global route, since detailed
routing had taken 24.6 ps from the slow corner on release-1 (+0.5 ps at global route,
-24.1 ps routed). It cost two cells.

Grid trial
----------

The grid that clears the IR hot spots (M5 pairs over the pass-through columns and between
the register files, M8 and M9 pairs every 6 um) changes the floorplan, so it was judged at
global route from a clean checkout of d60ec31 (grid-trial, 4 threads) against clean-3, the
clean checkout of 7c2554f with the same tree and the old grid.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - clean-3 (old grid)
     - grid-trial
   * - Setup WNS, SS
     - +19.1 ps
     - -3.8 ps (``pt_in[351]`` to pass-through stage 1, 9 cells)
   * - Hold WNS, SS and FF (repaired by the ECO)
     - -7.4 ps, -14.5 ps
     - -9.3 ps, -30.6 ps
   * - Register arrival at SS, mean and skew
     - 377.2 ps, 109.8 ps
     - 399.9 ps, 117.4 ps
   * - Least RAM clock lead at FF
     - 51.1 ps
     - 75.9 ps
   * - Overflow, M5 capacity
     - 0, 851,665
     - 0, 843,610

After the tree both had the same register arrival (363.5 and 369.0 ps at SS), so the
registers came 9 ps later at global route in clean-3 and 31 ps later in the grid trial,
while the macro branch moved by about 8 ps in both. The per-layer length of the clock
guides was within 2% between the two, and the cause was not found. The later registers
take margin from the input paths into pass-through stage 1, whose column has its own
branch, and give the RAMs more lead. The release run was started on the new grid, since
the ECO had closed 24 ps of setup on release-1.

Not done
--------

A hand-built trunk with spines along the RAM band and pre-placed level buffers was not
tried. The clock gates are placed by the placer, not at the centre of their registers, and
no gate was split in the RTL.

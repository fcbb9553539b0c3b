Floorplan and power
===================

The block is four identical stripe partitions standing in a row from west to
east, in image order, above a band that holds the top's logic. Each
stripe keeps its five memories in a column on its west side and its logic in
the free area east of and below them. All stripe pins are on the south edge,
facing the band. The outlines below are derived from the macro sizes and the
cell area, and were fixed at RTL freeze: 1,100.16 x 1,318.32 um for the
stripe and 4,600 x 1,696 um for the top.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - used for
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 150,102
     - state banks 0 and 1 (per stripe), offset SRAM (top)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 93,181
     - feature buffer (per stripe), weight SRAM (top)
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - 28,127
     - raw line buffer (per stripe)

A stripe holds two 512x64 macros, one 256x64 and one 256x16, which is
2 x 150,102 + 93,181 + 28,127 = 421,512 um2. We round it to 421,500 um2.

Routing layers
--------------

The kit's routing layers alternate in direction:

.. list-table::
   :header-rows: 1

   * - direction
     - layers
   * - east-west
     - Metal1, Metal3, Metal5, TopMetal2
   * - north-south
     - Metal2, Metal4, TopMetal1

The stripes route on Metal1 to Metal5 and TopMetal1, and the top adds
TopMetal2. The macros block Metal1 to Metal4, so over a macro only Metal5 and
TopMetal1 are free. A signal can therefore cross a macro only east-west on
Metal5, and every north-south route has to go around the macros. This is
what sets the stripe floorplan.

Stripe floorplan
----------------

The stripe is about 1,100 x 1,200 um. From north to south, the macro column
on the west side holds:

* state bank 0 at the north edge, pins facing south,
* a channel of about 70 um for the state logic and the banks' BIST compare,
* state bank 1, mirrored with its pins facing north, so both banks face the
  channel,
* the feature buffer, pins facing south, towards the main logic area.

The raw buffer stands in the north-east corner beside bank 0, with its pins
facing south. East of bank 1 and the feature buffer a passage about 300 um
wide joins the state channel to the main area on Metal2 to Metal4. The main
area fills the full width south of the feature buffer and holds the windows,
the MAC lanes, the control, the other BIST compare and the stripe pins.

We keep 5 um between the outline and the macros and a 10 um halo around each
macro for its supply straps and pin access. The width follows from the macro
column and the passage:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - west margin
     - 5
   * - macro column
     - 784.48
   * - halo
     - 10
   * - passage, to the east edge
     - 300
   * - total
     - 1,099.5, so about 1,100

The column takes 5 + 191.34 + 70 + 191.34 + 10 + 118.78 = 586.5 um from the
north edge, which leaves about 600 um of main area below it. The passage
runs from the state channel down to the main area, between the column and
the east edge, below the raw buffer.

The state channel carries between 100 and 250 signals to the main area. In
a 295 um passage Metal2 and Metal4 each have about 615 tracks at 0.48 um
pitch, so the channel's signals and the raw buffer's pins need about a
quarter of them before the supply straps are taken out.

The stripe has about 210 pins, all on the south edge on Metal2 and Metal4.
On 1,100 um that leaves about 5 um per pin.

Stripe utilization
------------------

The target is 56% utilization of the stripe core, counting cells and
macros. The core area follows from the macros and the cell area:

.. code-block:: text

    core area = (macro area + cell area) / 0.56
              = (421,500 + 18,000 x 17.6) / 0.56 um2
              = (421,500 + 317,700) / 0.56 um2
              = 1,320,000 um2, about 1,100 x 1,200 um

The cell area here is an estimate, 18,000 cells at an average of 17.6 um2
(a scan flop is about 69 um2 and a two-input NAND 7.3 um2). At RTL freeze
the measured cell area replaces it. The width stays set by the macro column
and the passage, so only the height changes.

The first layout (run S1 in the runs folder) measured 359,000 um2 of placed
cells, scan flops and repair included, which gave a core of
(359,000 + 421,512) / 0.56 = 1,393,800 um2, 1,094.4 x 1,273.9 um, and a die
of 1,100.16 x 1,280.52 um. Runs S1 to S5 used that outline.

RTL freeze outline
~~~~~~~~~~~~~~~~~~

At RTL freeze the outline comes from the cell area of the signed-off stripe
(run S5, sign-off's count of placed cells without fill): 383,285 um2 of
cells and 421,512 um2 of macros.

.. code-block:: text

    core area   = (383,285 + 421,512) / 0.56 um2 = 1,437,138 um2
    core height = 1,437,138 / 1,094.4 um        = 1,313.2 um
    rows        = 1,313.2 / 3.78, rounded down  = 347 rows, 1,311.66 um
    utilization = 804,797 / (1,094.4 x 1,311.66) = 56.1%

We round to whole rows downwards, so the stripe is never emptier than 56%.
With the same margins as before the die is 1,100.16 x 1,318.32 um, ten rows
(37.8 um) taller than runs S1 to S5. The width is still set by the macro
column and the passage.

At this size the cells fill 317,700 of the 898,500 um2 left free by the
macros, about 35%. That spare room is needed because the MAC lanes, the
window registers and the state logic compete for Metal5 and for the space
beside the macros.

Top floorplan
-------------

The four stripes stand side by side with 30 um channels between them (40 um
at most). Below them a band about 250 um tall runs along the south edge
under all four. The two top SRAMs sit on the band's south side with their
pins facing north. From west to east the band holds:

* the input registers and the offset correction, with the offset SRAM under
  stripe 0,
* the stripe write pipeline,
* the weight SRAM and the sequencer at the centre,
* the output gather and the output FIFO at the east end.

The TAP, the BIST controller, the shift clock generator and the clock muxes
sit beside the weight SRAM at the middle of the south edge, so the clock
roots are close to the die's centre line.

The band height is the offset SRAM (191.34 um), its 10 um halo and about
50 um of cells and wiring above it. With a 50 um margin on each side for
the pins and the top supply straps, the outline is:

.. list-table::
   :header-rows: 1

   * - direction
     - sum (um)
     - total (um)
   * - width
     - 50 + 4 x 1,100 + 3 x 30 + 50
     - 4,590, about 4,600
   * - height
     - 50 + 250 + 1,200 + 50
     - 1,550

The stripe came out 1,280.5 um tall (run S1), which left the band 246 um and
only about 120 um above the weight SRAM. Every east-west wire between the
two halves of the band passes there, and global route overflowed by 2,133
tracks (run T4). Runs T5 to T9 used a 4,600 x 1,650 um outline, with a band
of about 350 um, and the overflow was 4 tracks.

At RTL freeze the stripe grows to 1,318.32 um, and the top keeps its band.
The top's supply taps are points on the TopMetal2 straps nearest the north
and south edges (see the power grid below). The grid puts a VDD strap every
100 um from 20 um above the south edge, and a VSS strap 50 um above each,
20 um wide at RTL freeze and 28 um since release 1.1. The north-most VSS strap (centre 1,670 um) has to fit under the
core's north edge, which lies 11.37 um inside the die.

.. code-block:: text

    least height   = 1,650 + 37.8                = 1,687.8 um
    VSS strap top  = 1,670 + 10 <= H - 11.37     so H >= 1,691.4 um
    RTL freeze outline, with 4 um to spare        = 4,600 x 1,696 um

The band is then about 355 um tall. The 28 um straps of release 1.1 reach
1,684 um, 0.63 um inside the core's north edge.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - pixel input (``in_valid``, ``in_data``)
     - west, within the band
   * - output (``out_*``)
     - east, within the band
   * - clocks and reset (``clk``, ``rst_n``, ``sclk``)
     - south, near the middle
   * - scan (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase``)
     - south
   * - TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``)
     - south

Power grid
----------

Inside a stripe the grid has Metal1 rails along the cell rows, Metal5 straps
running east-west across the SRAMs to reach their Metal4 supply pins, and
TopMetal1 straps running north-south, which are the stripe's supply pins.
The top adds TopMetal1 straps in the band, in the channels and in the die
margin, and TopMetal2 straps running east-west over the whole die. The
TopMetal2 straps connect to the TopMetal1 pins of all four stripes.

The TopMetal2 straps are 28 um wide, a VDD strap every 100 um starting
20 um above the south edge and a VSS strap 50 um above each VDD strap. The
width is set by the taps. Each tap is a single point, and its current
spreads east and west along one strap before the TopMetal1 straps take it
down into the stripes. In a one-dimensional estimate a north tap feeds
about 767 um of strap each way with about 16.5 uA per um of die width, so
a strap of width W drops

.. code-block:: text

    drop = (0.0145 / W) x 16.5e-6 x 767^2 / 2 = 70 mV um / W

which is 14 mV (1.2%) at 5 um and 2.5 mV at 28 um. In sign-off, run T9
with 5 um straps measured 1.44% on VDD, and run T11 with 20 um straps
0.89%.

TopMetal1 is the only layer that runs north-south over the whole die, and
the top can draw it only outside the stripes: in the band, in the three
channels and in the west and east margins. The band's straps stop at the
stripes, and no VDD TopMetal2 strap lies over both the band and the
stripes (the VSS strap at 370 um does), so the current of the two south
taps reaches the stripes only through the TopMetal1 straps beside them.
Until release 1.0 these were one 2.2 um strap a net in each channel, and
the stripes were fed almost only from the north: VDD dropped 1.00% at run
T17, and 0.21% with TopMetal1 taken as ideal. The top now has a VDD and a
VSS link, each 3.8 um wide with a 2 um gap, in the middle of every channel
and at the same place in both margins, at the stripe pitch. Rows, and with
them the grid's straps, end 10 um from a stripe, so the pair fills the
10 um of rows in the middle of a channel. The band's 2.2 um straps repeat
16 times a stripe pitch (70.6 um), placed so that a channel's band VDD
strap lies inside its VDD link. With T17's power on a placed top, the links
and the wider TopMetal2 straps gave 0.71% on VDD and 0.61% on VSS
(runs/top_grid_links.rst). In sign-off of the routed top, with the gated
stripes' lower power (130.4 mW in all), the drop is 0.54% on VDD and 0.47%
on VSS (run T20), and the same at 130.7 mW in release 1.2 (run T38).

Each rail has five taps on TopMetal2, on the straps nearest the edges
(VDD at 20 and 1,620 um, VSS at 70 and 1,670 um from the south edge), and
these are the only sources given to the IR analysis:

.. list-table::
   :header-rows: 1

   * - edge
     - position (fraction of the width)
     - x at 4,600 um (um)
   * - north
     - 1/6, 1/2, 5/6
     - 766.7, 2,300, 3,833.3
   * - south
     - 1/3, 2/3
     - 1,533.3, 3,066.7

IR drop budget
--------------

Static IR drop may reach 2% of the supply per rail at 1.25 times the power.
The drops of the two levels add, so the limit is shared between them. The
top grid gets the larger share because it carries the current of all four
stripes to the taps. Because the drop is linear in the current, the analysis
runs at the workload's power (activity from the ``+test=workload``
testbench run) against 1/1.25 of each share:

.. list-table::
   :header-rows: 1

   * - mode
     - power
     - top grid (taps to stripe pins)
     - inside a stripe
     - sum
   * - func
     - workload's power
     - 1.0%
     - 0.6%
     - 1.6%
   * - func
     - 1.25 times the workload's power
     - 1.25%
     - 0.75%
     - 2.0%
   * - shift, each slot
     - the group's switching energy per shift cycle drawn within 20 ns, times 1.25
     - 1.25%
     - 0.75%
     - 2.0%

The memories are idle in shift, so they add only leakage there.

Top grid links (release 1.1)
============================

At run T17 the top's static drop was 0.998% on VDD and 0.83% on VSS at the
workload's steady power (162.6 mW), against the top's share of 1.0%. The
worst point was ``u_stripe2``, and the drop map of the sign-off IR run showed
the stripes' whole height at 0.97% to 1.0%, with the band at 0.2% to 0.3%
and the region near the north taps at 0.3% to 0.5%.

Cause
-----

We repeated T17's sign-off IR run by hand on the same database, each time
with one layer's resistance set close to zero (a probe, not part of the
flow):

.. list-table::
   :header-rows: 1

   * - layer taken as ideal
     - VDD
     - VSS
   * - none (T17)
     - 1.00%
     - 0.83%
   * - TopMetal1
     - 0.21%
     - 0.20%
   * - TopMetal2
     - 0.80%
     - 0.65%
   * - TopVia2
     - 0.83%
     - 0.67%

So four fifths of the drop lay on TopMetal1, the only layer that runs
north-south. Over the stripes it exists only as the stripes' own supply
pins. The band's TopMetal1 straps stop at the stripes, and no VDD
TopMetal2 strap lies over both the band (up to 364 um) and the stripes: the VDD straps are at 320 and 420 um. The VSS strap at 370 um
overlaps both, which is why VSS dropped less. The current of the two south
taps reached the stripes' VDD pins only through one 2.2 um TopMetal1 strap
in each channel and margin, so the stripes were fed almost only from the
three north taps.

Fix
---

``flow/hooks/top_pdn.tcl`` now draws a VDD and a VSS link, each 3.8 um
wide with a 2 um gap, in the middle of every channel and at the same place
in the west and east margins, at the stripe pitch, over the full height.
The band's 2.2 um straps repeat 16 times a stripe pitch and are placed so
that a channel's band VDD strap lies inside its VDD link. The TopMetal2
straps are 28 um wide instead of 20. The five feed points a rail, the power
window and the activity are unchanged, and so is the stripe.

The first version of the links was 10 um wide and stood 3 um from the
stripes. The grid draws a strap only over rows, and rows end 10 um from a
stripe, so in the channels those links were cut at the band's north edge,
and only the margins had links beside the stripes. Its drop of 0.79% on VDD
came mostly from the wider TopMetal2 straps. The pair now fits the 10 um of
rows left in the middle of each channel.

Each figure below is T17's power (the sign-off run's power per instance)
on a top placed with the stripe views of S11, by the same by-hand IR run:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release 1.0 (T17's placed top)
     - 1.00%
     - 0.82%
   * - 10 um links, 20 um TopMetal2 (links cut in the channels)
     - 0.86%
     - 0.63%
   * - the same with 28 um TopMetal2
     - 0.79%
     - 0.62%
   * - 3.8 um link pairs over the full height, 28 um TopMetal2
     - 0.71%
     - 0.61%

The sign-off figures of the release, with the stripes' own lower power
after their clock gates, are in the release record (*Release 1.1*, Figures).

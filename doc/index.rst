Huai-TNR
========

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC, built in IHP SG13G2 at 120 MHz. It corrects the column offsets of the
readout's 14-bit pixels, filters each frame with a small convolutional
network in four stripe partitions, blends each pixel with state kept from
the previous frame and passes the result to the AGC block.

.. toctree::
   :maxdepth: 2

   spec
   interface
   clocking
   floorplan
   integration
   design_review

Trial placement at four classes
===============================

Both levels were taken through floorplan, scan flop swap, power grid,
placement with chain stitching and repair, on the planned floorplan (slice
1,270 x 1,150 um, block 5,200 x 1,300 um), with the RTL of the working tree
just before commit a4b8be7 at NUM_TC = 4.

Placed timing, ideal clocks, slow corner, 5% OCV::

  Level tx_port, func mode, slow corner, placed, ideal clocks, 5% on-chip variation
  worst slack max 0.631
  tns max 0.000
  worst slack min -0.224

The worst setup paths are inside the gate engine's walker datapath
(``d_duration`` to ``w_next_remaining``, +0.631 ns) and at the frame buffer
read captures (+0.75 ns). At the top the worst path is the time input
register (+2.29 ns).

Density by region of the slice (DR-7 asks for about 60%)::

  region              cells um2     free um2  density
  band_m                 158514       186957    84.8%
  band_s                 313910       357149    87.9%
  logic_column           314232       352240    89.2%
  gmii_gap                 7767         8628    90.0%

The slice reads 91.5% by its own figure against the planned 67%, and the
block 81.2% flat against 62%. The floorplan check fails on exactly these two
figures, which stand in the open-items list. The cause is the slice's size
(first synthesis record): 38,700 cells and 7,600 flops against the planned
24,000 cells. A layout this full will not route, so either the slice shrinks
or the outline grows at RTL freeze, when the plan sets the outline's area
from the placed cells.

Not run: clock tree, hold repair, routing.

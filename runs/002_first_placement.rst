First placement
===============

The depth-24 netlist of run 1 was placed on the designed floorplan (run 2).

Two findings decided the next steps.

The first trial put density-limited blockages over the lane channels, so that room
would stay for hold buffers. The placer treated them as hard and kept every cell out
of the channels. The launch registers went far from the macro pins and the worst slack
was -304 ps. With the blockages removed the same netlist placed at -4.6 ps, so the
channels now rely on the placement density alone. Their fill after hold repair is to
be watched at the clock-tree stage.

Scan stitching stopped at once:

::

   50 chains of at most 400 flops are needed for hclk 75, clk 19295, and 48 exist

With the chain limit raised to 440 in a private copy, placement gave a worst slack of
-4.6 ps, total -8.0 ps, hold -7.4 ps at the macro address pins, 49.6% utilization and
96,499 cells. At depth 16 the core has 16,961 flops, which fit 48 chains of at most
400 (the longest came to 361), so ``SCAN_CHAINS`` stays 48.

The die that 52% gives for the synthesized area is 426.6 x 106.7 um at depth 24 and
407.2 x 101.8 um at depth 16, against the plan's 366 x 93 um.

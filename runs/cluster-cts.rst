Cluster clock tree
==================

The clock tree stage of ``ksap_cluster`` builds the ``clk`` and ``pclk``
trees from the detailed placement, with the engines' clock pins as sinks.
The tree builder reads the engine's timing view and takes its longest
clock tree path (about 374 ps at the slow corner) as the pin's insertion
delay. It therefore starts the engines' branches early and delays the top's
registers by that much, so no delay cells were added by hand. The stage
reports each engine's pin arrival, plus the midpoint of the view's shortest
and longest clock tree paths, against the mean arrival of the top's
registers, and fails beyond 80 ps. The 19 valid-gated clock gates of the RTL
are held with dont_touch, and the stage checks that each still clocks the
same registers.

Cause
-----

The first tree balanced well, but hold repair at the fast corner then
stopped at its buffer cap of about 5,000 cells with hold at -318 ps. Two
causes were read from the reports. The core scan chain had been stitched
by location before the tree, so about 880 scan shifts ran between flops on
different leaf buffers, where OCV on a tree of 460 ps (fast) leaves less
than the flop's clock-to-output. Every ``pclk`` path also has 300 ps of hold
uncertainty, so about 140 APB and chain-17 endpoints need about 280 ps
each, and plain buffers give 11 to 16 ps apiece at the fast corner.

::

  [INFO RSZ-0046] Found 3131 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4994 buffers

Fix
---

The core chain (chain 16) is stitched again after the tree so that flops
behind one leaf buffer follow each other. Its ends stay where they were,
and a shift then crosses a leaf 260 times in 5,243 flops. The kit's hold
buffers (HB1xp67 to HB4xp67, 28 to 34 ps at the fast corner for HB4xp67)
are freed for hold repair in the cluster only. The hold margin is 3 ps.

=============================  ==============  ==============
Figure (placement estimates)   Before          After
=============================  ==============  ==============
scan shifts under 0 ps hold    882             34
setup WNS / TNS (ns), SS       -0.074 / -0.42  -0.087 / -0.56
hold WNS (ns), FF              -0.318          +0.005
hold buffers                   4,994 (capped)  1,707
top cells                      25,276          21,919
=============================  ==============  ==============

After the tree the mean latency of the top's registers is 783 ps (slow)
and 500 ps (fast). The engine pins arrive at 404 to 416 ps (slow) and 286
to 303 ps (fast), and the engines' registers then lie 50 to 62 ps (slow) and
8 to 25 ps (fast) ahead of the top's mean by the view's midpoint. The
builder reports 13 ps of skew among the top's own ``clk`` registers. The
remaining setup misses are the scan feedthroughs in functional mode (see
the routing record).

Not checked
-----------

The engine latency used for the balance figure is the midpoint of the
view's table at its smallest input slew, which is 18 ps (slow) and 13 ps
(fast) below the mean register latency that the engine's views report.
No hand balancing was tried. The restitched chain was checked by tracing it
from its scan input port, and the chain check and the scan shift simulation
were not run on it.

First synthesis and the lane count
==================================

The engine was synthesized at full size once for each accepted lane count,
from the RTL of commit 85a662d with only ``LANES`` changed in ``ksap_pkg``,
with the project's synthesis settings (slow corner, LVT first, registers
kept, clock gating). The plan sizes an engine at 28,000 cells and takes the
lane count whose engine comes nearest to it.

=====  ======  =========  ==============  =============  ==================
LANES  Cells   Registers  Area (um2)      Worst slack    Iteration cycles
=====  ======  =========  ==============  =============  ==================
1      34,629  7,164      30,523          -0.181 ns      41,285 (43,897)
2      38,413  7,596      31,099          -0.177 ns      22,854 (25,096)
3      42,751  8,028      31,765          -0.154 ns      16,711 (18,829)
=====  ======  =========  ==============  =============  ==================

Areas include the 19 macros (25,632 um2). The slack is synthesis's own
estimate with ideal clocks and wires by fan-out, before any repair, so it
says little about placed timing (the engine placed at two lanes with +0.049
ns, see the placement record). Iteration cycles are from the engine's
scratch simulation against the reference model, with the budget
``1.02 x (256 x (144 / LANES + 24) + 28)`` in parentheses.

One lane is the nearest to 28,000 cells and was chosen. Every count is over
the plan. About 7,200 of the cells are registers, and roughly one inverter
a register comes from keeping registers at the polarity of the RTL, which
equivalence and scan need. The rescaling unit (10,200 cells at two lanes),
the site accumulators (6,500) and the read registers (4,100) are the
largest parts. The cluster then holds about 8 x 34,600 + 11,600 = 288,000
cells against the planned 236,000. The locked limits allow 56,000 an engine
and 24,000 for the top.

Idle ratio after the rounding ECO
=================================

The idle ratio rose from 7.5% on the frozen cluster (run
``idle-frozen-views``) to 8.5% on the ECO'd cluster (run
``idle-eco-views``), both at commit c5f99f0. These figures rest on the
layouts' own extraction (the engine views' SPEF and the cluster's
``6_3_final``), not on sign-off's parasitics, which are not at hand (the
recorded 7.6% and 8.6% came from those). The SRAMs have typical-only
views, so all power figures are estimates.

Idle power rose by 1.52 mW, and 1.50 mW of it (98.6%) is leakage of cells
that the ECO added to the engines, 0.190 mW in each. The engine's ECO
repair stage found the new rounding cone 386.7 ps short at 350 endpoints,
and met timing by resizing 2,239 cells (630 up, 670 down and 939 by a
threshold-voltage swap) and adding 514 buffers, to a worst slack of
+20.5 ps (``build/engine-eco/3_repair.log``).

Of the 1,652 cone cells that each engine took from the patched netlist,
2 were SLVT as synthesized and 974 are SLVT in the final layout. With the
repair's buffers and rebuilt logic, the engine's SLVT cells rose from
2,625 to 4,321. In the idle window at SS an SLVT cell leaks about 105 nW
and an LVT cell about 15 nW. SLVT cells account for 1.42 mW (93.5%) of
the rise, 0.82 mW in swapped cone cells and 0.61 mW in SLVT buffers and
rebuilt logic. The added LVT cells give 0.10 mW. Leakage is 67% of idle
power but 4% of solve power, so the solve rose only 1.2%. The idle rise
alone adds 1.06 points to the ratio, and the solve rise takes 0.10 off.

By unit, over the eight engines, the idle rise falls in ``u_rescale``
(+1.346 mW, 88.4%), ``u_accumulator`` (+0.075 mW, 4.9%), ``u_dot_update``
(+0.071 mW, 4.7%), the engines' clock tree (+0.021 mW, 1.4%) and
``u_read_registers`` (+0.010 mW, 0.7%). The top is unchanged. Cells
without a unit in their name were given the unit of the nearest register,
clock gate, macro or port that their output reaches, so the split between
units is approximate. The split into added, removed and kept cells is exact.

No register was left ungated. All 8,202 registers and clock gates of an
engine keep their clock nets and enables, the idle clock network gains
only 0.021 mW of switching, and the registers lose 0.007 mW. Each engine
has 2 hold buffers fewer (-0.0002 mW). The annotation is the same in both
runs (81,670 simulated pins in every window, all 62,628 flops matched,
identical ``*_netlist.txt``). The simulated share falls from 5.1% to 4.9%
only because the ECO'd netlist has 83,728 more combinational pins.

===============================  =========================  =========================  ==============
Figure (mW, standard cells, SS)  Frozen (int/sw/leak)       ECO'd (int/sw/leak)        Change
===============================  =========================  =========================  ==============
Solve                            142.96 (78.61/59.03/5.31)  144.63 (78.84/59.47/6.32)  +1.68
Idle                             10.73 (1.96/1.62/7.16)     12.26 (1.96/1.64/8.66)     +1.52
One colour solving               77.92 (40.86/30.81/6.24)   79.41 (40.94/30.97/7.50)   +1.49
Idle, clock network              3.57                       3.59                       +0.02
Idle, ``u_rescale`` (8 engines)  1.56                       2.91                       +1.35
Idle, top                        1.55                       1.55                       0.00
Idle ratio                       7.5%                       8.5%                       +1.0
One-colour ratio                 54.5%                      54.9%                      +0.4
Engine cells, SLVT among them    44,649, 2,625              47,169, 4,321              +2,520, +1,696
===============================  =========================  =========================  ==============

The two runs, 86 s and 93 s of wall time, with four threads::

   make check-idle-ratio IDLE_BUILD=build/idle-frozen-views CHECK_BUILD=build/idle-frozen-views/checks \
       FLAT_ENGINE_SIGNOFF=build/no-run FLAT_CLUSTER_SIGNOFF=build/no-run
   make check-idle-ratio IDLE_BUILD=build/idle-eco-views CHECK_BUILD=build/idle-eco-views/checks \
       FLAT_ENGINE_SIGNOFF=build/no-run FLAT_CLUSTER_SIGNOFF=build/no-run FLAT_BUILD=build/flat-eco \
       FLAT_ENGINE_BUILD=build/engine-eco FLAT_ENGINE_VIEWS=build/engine-eco/views \
       XPROP_NETLIST=build/engine-eco/synth.v CHECK_ENGINE_LAYOUT=build/engine-eco \
       CHECK_ENGINE_STAGE=6_1_final IDLE_BENCH_FILES="..." DESIGN_RTL="..."

The two lists are those that ``make -n eco-checks-only`` prints, with the
SRAM models from the run's own ``checks`` folder. Both ended ``misses none``.

Not checked: the figures on sign-off's parasitics, and any corner but SS.
No repair that keeps the cone in LVT was tried. In both runs 35,456 of
the 81,670 simulated pins are unknown through the whole idle window
(mostly ``u_rescale`` data registers and SRAM outputs), and how the timer
weighs an unknown state in leakage was not checked.

Engine routing
==============

The engine routes its signals on M2 to M6, clocks on M4 to M6. The macros
block M1 to M4, so the SRAM bands can be crossed only on M5 (vertical) and
M6 (horizontal), and M6 also carries the supply straps every 5.4 um. These
runs are on the one-lane netlist, from the database of the clock tree stage.

Layer adjustments
-----------------

The first global route took the stock reduction of 25% on every layer. It
ended with overflow against the reduced capacity, most of it on M6::

    [INFO GRT-9010] 1155 gcell edges exceed the adjusted capacity by 1184 tracks; all have free tracks.
    M6              966249        355987           36.84%             2 /  0 / 893

The congestion report (``build/engine/5_1_global_route.congestion``) put
the edges in two places: along the south edge of the die under the link
band, at x = 75 to 175 um, where horizontal wires pass below the macros, and
in the datapath between the bands, at x = 75 to 150 um. Both are horizontal
demand, which over the macros only M6 can meet, while M2 (11% used) and M5
(19%) had room. The reduction was therefore lowered on the upper layers and
kept higher on M2, where pin access in the cell rows needs the tracks. The
setting was judged at global route and not varied further.

===================  ====================  ====================================
Figure               0.25 on M2 to M6      M2 0.30, M3 0.25, M4 0.20, M5 0.15,
                                           M6 0.10
===================  ====================  ====================================
Overflow edges       1,155 (1,184 tracks)  27 (27 tracks), 70 after repair
M6 overflow          893                   1
Wire length          792,597 um            783,155 um
Setup, slow          +0.034 ns             +0.034 ns
Hold, fast           +0.010 ns             +0.010 ns
===================  ====================  ====================================

The remaining edges are one track over the reduced capacity each, and the
router reported free tracks on all of them. ``-congestion_iterations 100``
ended at the same 27 edges. Detailed routing was started from there and
closed with no violation in 7 s on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.

Final layout
------------

The final stage fills every row with fillers of each threshold flavour and
writes the database and DEF before extraction. The flow's own timing on
extracted parasitics (``build/engine/6_1_final.rpt``), and the sign-off
command's timing run on the same DEF (``signoff run signoff/engine.toml
--only slack,electrical,clocks``), which passed all three checks:

=========================  ===================  ===================
Figure                     Flow (two corners)   Sign-off
=========================  ===================  ===================
Setup slack, SS            +0.062 ns            +0.083 ns
Hold slack, FF             +0.008 ns            +0.007 ns
Hold slack, SS             not reported         +0.021 ns
Clock skew                 71.3 ps (own check)  71.3 ps
Port register skew         not reported         43.1 ps
Clock slew at registers    not reported         38.0 ps (TT)
Mean latency, SS           360.6 ps             358.5 ps
Mean latency, FF           214.5 ps             214.1 ps
Router markers             0 (check_drc)        not run
Cells                      44,580               not run
Wire length                673,580 um           not run
=========================  ===================  ===================

Paths that touch the SRAMs rest on their typical-only views, so those
slacks are estimates. The worst hold paths at FF are scan-in pins between
read registers. The boundary has more room: in a fast-corner session of its
own on the final SPEF, input hold is +39.8 ps and output hold +24.2 ps.

The timing views are written one corner a session from the constraints
without ``set_driving_cell``. Their insertion delays from the clock pin are
334.9 ps (slow), 250.9 ps (typical) and 203.1 ps (fast), 25 ps below the
figures above, which count the port's driving cell.

Not checked here
----------------

ASAP7's LEF has no antenna rules, so the antenna step found nothing to
repair. The GDS leaves the fakeram cells empty, because the kit has no
layout for them. The sign-off command then takes them as black boxes drawn
as their LEF pins. DRC and LVS of the GDS are part of the whole sign-off
run and are not covered by this record.

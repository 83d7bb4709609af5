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

The final build, on the RTL of commit db6ab7a, ended global routing with 33
edges one track over (29 after repair), 792,855 um of wire, and detailed
routing again with no violation.

Final layout
------------

The final stage fills every row with fillers of each threshold flavour and
writes the database and DEF before extraction. The figures below are from
the rebuild on the RTL of commit db6ab7a, which is the layout handed off:
the flow's own report (``build/engine/6_1_final.rpt``, both corners in one
session) and the sign-off command's run ``--only
structure,slack,electrical,clocks,routing`` on the same DEF, which passed
all five checks.

=========================  ===================  ===================
Figure                     Flow                 Sign-off
=========================  ===================  ===================
Setup slack, SS            +0.066 ns            +0.076 ns
Hold slack, FF             +0.009 ns            +0.008 ns
Hold slack, SS             not reported         +0.022 ns
Register skew, SS          28.1 ps (own check)  30.7 ps
Port register skew         not reported         15.2 ps
Clock slew at registers    not reported         39.9 ps (TT)
Mean latency, SS           317.3 ps             315.6 ps
Mean latency, FF           194.7 ps             194.6 ps
Router markers             0                    0
Wire length                679,707 um           678,883 um
Cells                      44,993               not reported
SLVT share                 5.41% (own check)    not reported
=========================  ===================  ===================

Paths that touch the SRAMs rest on their typical-only views, so those
slacks are estimates. The worst hold paths at FF are scan-in pins between
read registers. At the boundary, a fast-corner session of its own on the
final SPEF gives +12.2 ps of input hold (load data) and +45.9 ps of output
hold.

The timing views are written one corner a session from the constraints
without ``set_driving_cell``. Their insertion delays from the clock pin are
296.8 ps (slow), 225.7 ps (typical) and 185.5 ps (fast), about 20 ps below
the figures above, which count the port's driving cell.

Scan output nets
----------------

The whole sign-off run on the first build failed ``structure`` on two
items::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Synthesis drives each scan output low through a buffer and a tie cell.
Stitching moves the port onto its chain, and leaves the buffer driving a net
that still has the port's name, so a netlist written from the layout shows
two drivers on the port. The stage ``5_3_eco`` removes such nets and the
cells that only they need, four cells here, and the final stage fills the
gaps. The engine reads no ``test_mode``, since it has no reset synchronizer,
so the pin is listed under ``[[allow]]`` with that reason. ``structure``
then passed on the final build (7 of 7 items).

Whole sign-off run
------------------

One whole run was made, on the first build (``build/signoff-engine``). It
ended after 58 minutes on a SIGTERM from outside the run, before
power, ir, levels, goals, faults and record had reported. Its verdicts:

==========================  =========================================================
Verdict                     Checks
==========================  =========================================================
PASS                        lock, size, design, crossings, equiv, rtl, placement,
                            grid, macros, lvs, drc, parasitics, corners, slack,
                            electrical, clocks, exceptions, constrained, sdc, routing
N/A                         antenna (no rules in the kit), frozen, rebuilt
FAIL                        structure (fixed above), bench, gatesim
ERROR                       coverage, mutants
Not reached                 power, ir, levels, goals, faults, record
==========================  =========================================================

``bench`` failed one random run (``test=random,seed=6``, an ``UNLOAD_X``
mismatch on ``u_engine5``), and ``coverage`` and ``mutants`` stopped on
failing runs of the bench on the RTL. ``gatesim`` failed the same run on the
synthesized netlist, and three runs on the final netlist found no verdict in
20 minutes. These rest on the RTL and the bench, not on the layout. The
whole run was not repeated on the final build. ``lvs`` took the fakeram
macros as black boxes drawn as their LEF pins, since the kit has no layout
for them and the GDS leaves their cells empty.

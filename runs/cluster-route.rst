Cluster routing
===============

The routing stages of ``ksap_cluster`` take the repaired clock tree
database through global routing, with repair on the global routes,
detailed routing on M2 to M7 with 8 threads, fill and the final database.
The final database and DEF are written before extraction. The GDS is the
top streamed with the engines left empty, into which the engine's own GDS
is then placed. All figures below come from the flow's own reports on the
engine views of that time, which rest on the SRAMs' typical-only views and
are estimates.

Cause
-----

The first detailed route ended with 110 markers that the router could not
move, all at the die's edge. Pins on M6 (west) and M7 (south) had been
placed before the power grid laid its M6 and M7 straps out to the edge.

::

  [INFO DRT-0199]   Number of violations = 110.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Repair on the first global routes also added about 2,000 buffers against
crosstalk over the engines, which no limit asks for (RSZ-9972), and took
the top to 27,952 cells.

Fix
---

The pin stage keeps every pin 0.3 um clear of the straps that the grid
stage will lay on its layer, and the routed repair buffers only for slew,
load and timing. The layer adjustments are 0.30 on M2 falling to 0.10 on
M6 and M7.

============================  ================  ================
Figure                        First route       Final
============================  ================  ================
global route overflow         3 edges           1 edge (free tracks)
router markers                110               0
setup WNS / TNS (ns), SS      not extracted     -0.142 / -0.896
hold WNS (ns), FF             not extracted     +0.008
top cells                     26,522            24,867
============================  ================  ================

Setup at the slow corner misses only on scan paths that cross the spine in
functional mode, from the west-edge scan ports to the engines' scan inputs
and back. The engines' second chain ports stand at the east end of their
north edge. The round trip of a far engine needs about 1,250 ps less the
two 625 ps budgets and the engine's own 280 ps, which no wire across 1 mm
meets.

::

  u_engine3/scan_in[1] (ksap_engine)   1661.0 1803.2 -142.2 (VIOLATED)
  scan_out[7] (output)                 1272.8 1388.6 -115.8 (VIOLATED)

Boundary hold between the top's stages and the engines' port registers is
met with at least 35 ps at the fast corner on extracted parasitics. The
final report lists 35 slew violations at the slow corner, the worst 69 ps
over the 320 ps limit on the stream inputs' fan-out and on hold buffer
chains.

Sign-off's slack, electrical and clocks checks on this layout gave clocks
PASS (16 of 16), slack FAIL (33 of 36, hold met with 3 ps) and electrical
FAIL (slew at every corner).

::

  fail setup/func/SS: -0.18123 ns (at least 0), scan_in[7] to u_engine3/scan_in[1]; 13 of 12935 endpoints miss
  fail output_setup/func/SS: -0.10473 ns (at least 0), u_engine3/scan_out[1] to scan_out[7]; 4 of 311 endpoints miss
  fail slew/func/SS: 194 pins over; worst load_slew6296/A 0.5233 ns (at most 0.32)

No repair round on sign-off's parasitics has run yet.

Not checked
-----------

The top's cell count (24,867) is over the 24,000 of the limits. The
global-route repair added about 2,400 hold buffers, mostly between gated
and free branches of the tree, whose skew at the fast corner differs from
that at the slow one because the gates are RVT cells. The merged GDS was
not run through the decks.

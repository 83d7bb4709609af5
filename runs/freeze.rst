RTL freeze
==========

The RTL is frozen as it stands at commit 523179a, the last commit that
changed ``rtl/``. The freeze is declared by the commit that adds this
record. No report, review finding or failing test of the runs since then
has called for an RTL change: the sign-off misses are in layout and
constraints, and the five surviving mutants (``runs/mutants.rst``) are
weaknesses of the bench, not of the design.

The rounding trial of review finding R6 (``runs/eco-trial.rst``) was
synthesized from the RTL of commit 6aba421. The rescaling unit changed in
523179a after it, in how the rescaled word is written. The patch applies
to the frozen RTL unchanged, and the count was taken again on it (run
``eco-count-frozen``): the patched engine synthesizes to 35,273 cells, and
1,768 instances change, 5.14% of the frozen engine's 34,418 (its 34,399
cells and 19 macros, limit 8%).
Counting every cell of the patched cones gives 2,910 (8.45%). The
simulation and equivalence steps of the trial were not repeated.

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test. A change asked for as an ECO leaves the frozen
RTL and scripts as they are and goes in as a patch in ``eco/``, which the
build applies to a copy.

Outlines
--------

The outlines come from the floorplans, so they are fixed with the RTL and
stand in the sign-off configurations as goals on ``die_area_um2``.

=========  ===================  ==============  =====================================
Level      Outline (um)         Area (um2)      Derived from
=========  ===================  ==============  =====================================
Engine     259.2 x 239.76       62,145.8        52% utilization at the floorplan
                                                (51.71% measured) and the plan's
                                                near-square shape
Cluster    1079.568 x 539.73    582,675.2       four engines, three 11.664 um
                                                channels and 3.9 um margins across,
                                                and the 2:1 ratio
=========  ===================  ==============  =====================================

The derivations are in the specification, in its floorplan section.

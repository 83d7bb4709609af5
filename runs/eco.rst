Rounding change, ECO on the signed-off engine
=============================================

The late change rounds the rescaled r and Dr to nearest, ties to even,
while x keeps truncation (the specification, Rescaling and Rounding
change). It is built from three patches in ``eco/``, which make applies to a
copy of ``rtl/``, ``model/`` and ``tb/`` in ``build/engine-eco/source``, and
an ECO stage on a copy of the signed-off engine (run
``signoff-engine-pass``). ``rtl/`` and the frozen flow are unchanged, so
``make`` still rebuilds the signed-off design. The make rules are in
``eco/eco.mk`` and ``tools/eco.mk``, the layout scripts in
``flow/engine_eco/``.

================================  ===============================================
Patch                             Change
================================  ===============================================
``eco/round_even.patch``          ``ksap_rescale``: rounding in the shift units,
                                  carry and raised exponent in the exponent stage
``eco/model_round_even.patch``    the model rounds r and Dr from its start and
                                  counts the rounding events
``eco/bench_round_even.patch``    the bench checks against rounding models and
                                  gains the run ``test=rounding``
================================  ===============================================

The exponent stage
------------------

The trial's patch (``runs/eco-trial.rst``) put the carry test behind the
sign-bit count: ``low`` was decoded into a window, each of the 24 values
was masked with it, and the OR of the results chose the raised exponent.
Synthesized on the frozen RTL and timed as written at the slow corner, the
exponent stage then missed by 92 ps at ``threshold_q``, where the frozen
engine misses by 36 ps before repair.

The patch now tests the bank for a carry at every sign-bit count at once,
in the second exponent cycle, beside the count that the first cycle
registered: for each count, a positive value whose 16 bits under the sign
bits are all ones. ``low`` then only picks one of 24 flags. The clamp
arithmetic was also rewritten so that each case (low clamp, high clamp,
raised, plain) takes its k, threshold and e straight from ``base`` and
``low``, and the carry selects among them, in place of the chained
subtractions of the frozen form. In the shift units the saturation of a
positive value that rounds up to 2^15 is found from the shifted bits
(0x7fff with the half bit set) rather than from the incremented mantissa.
No register was added and the job cycles are unchanged, so the turnaround
stays as it was and no pipeline stage is needed.

Slacks at the slow corner of each group of changed registers, in ps, from
the netlist as written with estimated wires and no repair (``make
eco-synth-timing``, ``build/engine-eco/timing/synth_*.txt``; the trial's
patch was synthesized on the frozen RTL in ``build/engine-eco/trial``):

==========================  ==========  ===============  ===============
Endpoint (worst bit)        Frozen      Trial's patch    This patch
==========================  ==========  ===============  ===============
``low``                     -80         -102             -80
``k_q``                     +46         -55              +72
``e_q``                     +488        -19              +72
``threshold_q``             -36         -92              +101
``out_word``                +19         -80              -38
``d_re_q``                  -29         -127             -82
``d_im_q``                  -20         -117             -60
Cells                       34,399      35,273           36,672
==========================  ==========  ===============  ===============

The exponent stage now has more slack than the frozen engine's. The shift
stage is 40 to 60 ps behind the frozen one before repair, because the
rounding increment follows the shifter, which it must. The carry flags cost
about 1,400 cells more than the trial's window.

Simulation
----------

The trial's unit testbench is committed as
``tests/cases/rescale_round_tb.sv`` (``make eco-unit``)
and ends with an error on a mismatch. Its scratch engine testbench ran
again from a copy in ``build/eco-sim`` (``engine_bench.sh``), 16 cases on
each side, in 27 s.

======================================  =====================================
Run (``build/eco-sim``)                 Result
======================================  =====================================
unit, patched, rounding model           10,999 jobs bit-exact (366 carries)
unit, patched, truncating model         6,334 jobs differ
unit, frozen, rounding model            6,334 jobs differ, exit 1
engine, patched, rounding model         16 of 16 pass, turnaround 26 cycles
engine, frozen, truncating model        16 of 16 pass, turnaround 26 cycles
cluster bench, ``test=rounding``        BENCH PASS
cluster bench, ``test=workload``        BENCH PASS, 41,308 cycles an iteration
``test=rounding`` on the frozen RTL     BENCH FAIL from the first x unloaded
turnaround check, patched RTL           26 cycles over 16 passes (limit 28)
======================================  =====================================

Across the patched engine runs the exponent stage met 11 Dr jobs and 4 r
jobs whose exponent a carry raised, and 3 x jobs that would have carried
had x been rounded. The rounding run loads four engines with a quarter of
their residual values at 0x7fff over sparse links of one LSB, two the same
at exponent 127 and two with tiny residuals, and solves two iterations at
kappa -1. It fails when the models meet no event of a kind, and printed:

::

  FIGURE rounding_ties_even_positive 5678
  FIGURE rounding_ties_odd_positive 5947
  FIGURE rounding_ties_even_negative 5244
  FIGURE rounding_ties_odd_negative 5276
  FIGURE rounding_beside_tie_negative 11444
  FIGURE rounding_carries_raised 96
  FIGURE rounding_carries_at_127 436

The sign-off command's bench on ``signoff/engine_eco.toml`` (run
``eco-so-bench``, ``--only design,bench``, 55 s) passed both checks, 15
items, with ``bench_iteration_cycles`` 41,308 and 102 raised carries and
418 at exponent 127 under its own simulator. Its eleven runs are those of
the engine's configuration with ``test=rounding`` in place of the fourth
random run, because a bench holds twelve runs at most.

The ECO stage
-------------

``flow/engine_eco/cones.py`` writes the signed-off netlist with the fan-in
cones of the 440 changed register bits (``out_word``, ``k_q``, ``e_q``,
``threshold_q`` of the rescaling unit, ``d_re_q`` and ``d_im_q`` of the
dot-product unit) taken from the patched synthesis, 3,242 cells, and with
the 1,167 cells that only the old cones read left out. The layout then
takes that netlist on (``take_netlist`` in ``tools/eco_hooks.tcl``). Cells
whose outputs the new cones still need are proved equal and stay, so only
1,952 cells come and 62 go::

  [INFO ECO-0020] Of 35124 inputs of registers, blocks and output ports 395 get another signal.
  1825 gates of the new netlist come, ... The solver proved 477 nets equal and gave up on 0.
  [INFO ECO-0023] Of 904289 cells 62 go and 1952 come; 165 pins of cells that stay change nets

The later stages lock every unchanged start cell and hold its size, so
that placement and repair touch only new cells and buffers: incremental
global placement of the new cells with two sites of padding, legalization,
repair of slew, setup and hold at both corners on global routes (hold
padded to 3 ps, and only where it misses that), routing, fill and the final
report with extraction. The whole stage takes 55 s on four threads, and
the rebuild from the patches to the views (2 min 46 s) gave byte-identical
netlists, DEF and timing views.

Placement-estimated slack at the slow corner of the changed ends, in ps
(``make eco-endpoints``, ``build/engine-eco/timing/endpoints_*.txt``):

==========================  ==========  ===============  ===============
Endpoint group              Signed off  ECO placement    After repair
==========================  ==========  ===============  ===============
``low``                     +88.5       +73.8            +79.6
``k_q``                     +162.5      -207.9           +175.1
``e_q``                     +487.0      -25.1            +275.7
``threshold_q``             +100.5      -269.8           +108.3
``out_word``                +203.2      -450.4           +149.9
``d_re_q``                  +167.0      -493.1           +139.1
``d_im_q``                  +186.7      -439.4           +156.7
==========================  ==========  ===============  ===============

Before repair the new cells stand at their smallest sizes with unbuffered
fan-outs (one shifter select drives 51 loads at 489 ps of slew), so the
ECO placement reads -0.493 ns (``build/engine-eco/2_place.rpt``). Repair
closed it with 561 buffers (47 for slew, 514 for setup) and new sizes of
new cells only, and found no hold miss.

Routing around the old wires did not close. Three calls of the detailed
router on the ECO'd placement ended at 404, 267 and 250 violations, all in
the rescaling unit's channels at x = 77 to 84 um, y = 96 to 118 um
(``more nets than tracks``), where the carry flags read the bank registers.
Taking up the wires of the 5,905 nets in the 16 bins of 10 um that hold 60
new cells or more ended at 513 after one call. Padding of four sites with a
spreading density of 0.5 raised the global route's overflow there from
2,075 to 2,310 tracks and cost setup slack, and was dropped. The route
stage therefore routes the 46,478 signal nets afresh with the flow's own
settings, which closed with no violation in 33 s, while the clock nets
keep their wires, so that the tree's latency to which the cluster is
balanced stays as signed off (slow-corner view 311.1 ps against 308.7 ps).

Results
-------

===============================  =================  =================
Figure                           Signed off         ECO'd
                                 (signoff-engine-   (eco-so-engine)
                                 pass)
===============================  =================  =================
Setup, func, SS                  +0.0475 ns         +0.0502 ns
Hold, func, SS                   +0.0232 ns         +0.0227 ns
Hold, func, FF                   +0.0086 ns         +0.0089 ns
Setup, shift, SS                 +4.631 ns          +4.626 ns
Cells added / removed / resized                     2,582 / 62 / 0
Start cells moved                                   0
Changed share of 44,649 placed                      5.92% (limit 8%)
Turnaround                       26 cycles          26 cycles
Router violations, flow's check  0                  0
===============================  =================  =================

Run ``eco-so-engine`` (``signoff run signoff/engine_eco.toml --only
timing,frozen -j 4``, 9 min 22 s) ended ``SIGNOFF PARTIAL`` with all nine
checks passed: frozen (5 items), parasitics, electrical, slack (36 items),
corners, clocks, constrained, exceptions and sdc. The command noted that
paths through the SRAMs rest on their typical-only views, so the slacks
that touch them are estimates. The flow's own final report
(``build/engine-eco/6_1_final.rpt``) read +0.042 ns and +0.009 ns.

The equivalence checker proved the ECO'd netlist
(``build/engine-eco/6_1_final.v``) equal to the patched RTL in 20 s
(``make eco-equiv``, ``build/engine-eco/equiv``, exit 0). As a control, the
same netlist against the frozen RTL ended ``NOT-EQUIVALENT`` at the r
macro's write data (``build/engine-eco/equiv_control``).

``checks/eco_count.py`` (``make eco-count``, ``build/engine-eco/count``)
gives 2,590 changed instances between the synthesized netlists (7.53% of
the frozen 34,418) and 2,653 between the signed-off and ECO'd layouts'
netlists (5.94% of 44,668), within 9 of the 2,644 that the frozen check
counted. The script now reads the ``assign`` lines that join a layout's
scan outputs to their nets, and still stops on any other assignment (seen
with ``assign scan_out[0] = ~net13687``, exit 2).

A first sign-off run on an earlier layout (``eco-so-engine`` before this
one, log kept as ``build/eco-so-engine-try1.log``) passed the same timing
checks at +0.0509 and +0.0093 ns but failed frozen: setup repair had moved
23 start cells by a site or two, and an exception for fill matched nothing,
since fill is not counted. The repair stage now keeps the start cells
locked and moves no cells, and the exception was replaced by the 62 swept
cells.

Whole sign-off of the ECO'd engine
----------------------------------

In the clean-checkout run ``make-signoff-v1`` (commit 4589a6a) ``make
signoff`` built the ECO'd engine from the frozen engine it had just built
and ran the whole sign-off command on it with ``--record``. It ended
``SIGNOFF PASS engine_eco: 29 passed`` at 22:06 UTC, in about 66 minutes
beside other runs, and wrote the level's 28 figures to ``runs/signoff.csv``
(the command's summary is in ``runs/signoff-engine-eco/summary.txt``).

===============================  =================  =================
Figure                           Signed off         ECO'd
                                 (make-signoff-v1)  (make-signoff-v1)
===============================  =================  =================
Setup, worst                     +0.0475 ns         +0.0502 ns
Hold, worst (FF)                 +0.0086 ns         +0.0089 ns
Hold, SS                         +0.0232 ns         +0.0227 ns
Clock latency, SS                328.8 ps           330.2 ps
Clock skew / port skew           54.5 / 36.8 ps     56.4 / 37.6 ps
Static IR drop, VSS / VDD        0.63% / 0.54%      0.63% / 0.54%
Power, workload (estimate)       89.22 mW           89.45 mW
Synthesized cells                34,399             36,653 (patched)
Placed cells                     44,649             47,169
Changed share (goal, at most 8)                     5.92% (2,582 added,
                                                    62 removed, 0
                                                    resized)
Frozen: pins, order, outline,                       0 changes (62 swept
placement                                           cells excepted)
Coverage, lines / branches       99.48% / 99.32%    99.49% / 99.32%
Mutants, all / control           29 of 30 / 19 of   29 of 30 / 20 of 20
                                 20
DRC, LVS, routing                pass               pass, 0 router
                                                    violations
Iteration cycles, bench          41,308             41,308
===============================  =================  =================

The bench of the ECO'd level checks against the rounding models and
counted 5,709 ties on even and 5,769 on odd positive mantissas, 5,217 and
5,036 negative, 9,431 negative values beside a tie, 102 carries that
raised the exponent and 418 at exponent 127 (recorded figures
``bench_rounding_*``). The mutants check's only survivor of all 30 is that
of the frozen engine (``rescale_centre_e[6]`` inverted), which
``runs/mutants.rst`` proves equivalent. Slacks through the SRAMs rest on
their typical-only views and are estimates, and so is the power.

An earlier partial run on the working build (``so-eco-engine-pre``, 16
checks on four jobs) found no miss either.

The ECO'd cluster
-----------------

The same run then built the ECO'd cluster (the top's final DEF as it is,
the GDS merged with the ECO'd engine) and ran the whole command on it with
``--record``. It ended ``SIGNOFF FAIL cluster_eco: 28 passed; failed:
frozen, goals`` at 23:15 UTC (summary in
``runs/signoff-cluster-eco/summary.txt``)::

    ERROR frozen       0 of 1 items passed, 50 s
            error run: frozen.start is the final layout itself
    ERROR goals        2 of 3 items passed, 0 s
            error eco_changed_pct: this run measured no figure cells_added; ...

Cause: the configuration asked for a comparison of the top with itself.
Its ``[frozen]`` table gave the signed-off cluster's final DEF as the start
of a top that is that same DEF, copied by make, since the ECO changes only
what lies inside the engines. The command's refusal is right, because
there is nothing to compare, and the goal of the changed share reads the
counts that the frozen check would give. These two items were first listed
in ``signoff/pending`` as faults of the command (``tool:`` rows), and a
start pointed at the signed-off database failed too (``incompatible
database schema revision 0.139 > 0.129``, run ``try-frozen-odb``). That
was wrong: the ECO is judged at ``engine_eco``, where the change was made,
whose frozen check and changed-share goal pass (5.92% of the engine's
instances changed). ``signoff/cluster_eco.toml`` now has neither the
``[frozen]`` table nor the ``eco_changed_pct`` goal, with a comment that
says why, and both rows are gone from ``signoff/pending`` (commit
e85b1a9). ``flow/common/same_def.py`` stays as a build check, not a
sign-off item: make uses it to tell whether a sign-off run's layout is the
build's, and it finds the ECO'd cluster's DEF and the signed-off one the
same layout (0 of the top's 37,494 instances changed; on a copy that still
held the band fence it exits 1).

Every other check passed: slack (+0.0146 ns setup, +0.0284 ns hold, as
the frozen cluster), electrical, clocks (port skew 19.6 ps), IR drop
(1.44% VDD, 1.48% VSS), power (717.8 mW at TT, an estimate), DRC, LVS,
routing, ``levels`` (the ECO'd engine's report judged the merged GDS),
gatesim, mutants (30 of 30 and 17 of 20), coverage (99.63% of lines and
99.51% of branches) and the bench, whose rounding figures it recorded.
Flat timing over both ECO'd levels and the own checks are in run
``flat-eco-v1`` (``runs/flat-timing.rst``) and ``checks-eco-v1``.

Open
----

- The ECO'd cluster's first configuration (above), corrected in commit
  e85b1a9 and judged again in ``runs/release-1.0.1.rst``.
- ``signoff run --release`` at both ECO levels and the tag v1.0 were made
  later, in release 1.0 (``runs/release-1.0.rst``).
- The changed register list is taken from the trial, where the equivalence
  checker confirmed it. ``eco_count.py`` found no other register whose next
  state differs, by random simulation.
- The ECO's new paths have 3 ps of hold margin in the flow, against the 10
  ps of the main flow. Sign-off measured +8.9 ps at FF over the whole
  engine.
- The route stage is not incremental for signal nets: all of them were
  routed again (23,941 nets rerouted by the frozen check's count).

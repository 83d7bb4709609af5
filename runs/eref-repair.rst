E_ref repair: a new run of both levels
======================================

The block reference exponent ``E_ref`` was a bound that only rose between
update passes. After a RUN, a LOAD_R at a smaller scale left it at the old
residual's scale, and a core reset set it to -128 while the r SRAM kept
its contents, so the dot-product shift counts cut the terms to a few bits,
or summed them at one weight. The MR step then removed far less of
``|r|^2`` than the exact step, made it grow, or set ``ZERO_NORM``. Now a
RUN starts with a 256-cycle exponent sweep that reads every exponent word
and sets ``E_ref`` to the block's largest r exponent (commit c2a674f, the
specification's Dot products and Exponent sweep). The iteration on the
bench workload takes 41,564 cycles, 0.966 of the 43,036-cycle budget, and
the turnaround stays at 26 cycles.

The design was signed off, so the repair needed an ECO on the signed-off
engine or a new run. It is a new run: synthesis, floorplan, placement,
clock tree and routing of both levels from the repaired RTL, which also
holds the rounding change that release 1.0.1 made as an ECO (commit
86f69de). The core reset's quiet routing, which the 1.1 candidate made as
a metal-only ECO on the top, is now a step of the cluster's flow (commit
d34fe55). The ECO scripts stay in ``eco/``, ``flow/engine_eco/`` and
``flow/cluster_reset_eco/``, outside the build, and run at commit 26039bb.

Test
----

The new bench test ``reference_exponent`` (commit abd757b, in the run
``edges,reference_exponent`` of both levels' lists) judges each engine's
RUN in double precision: the share of the exact MR step's removal of
``|r0|^2`` that the design removed, at least 0.98, and ``ZERO_NORM``
clear. Engine 0 is a control. Engines 1 to 3 are loaded again 7, 8 and 9
binary orders below the last residual's largest r exponent, and engines 4
to 7 keep r, with site exponents 0 or 1, through a 32-cycle core reset.
The bit-exact model agreed with the design before the repair too, so the
double-precision judge is what fails (``runs/eref-repair/
reference_exponent_before.txt`` and ``reference_exponent_after.txt``):

=======================  ===========================  ===========================
Engine, case             Share before the repair      Share after the repair
=======================  ===========================  ===========================
0, control (gap 0)       1.00000                      1.00000
1, gap 7                 -0.17459                     1.00000
2, gap 8                 -127.07                      1.00000
3, gap 9                 0.00000, ``ZERO_NORM`` set   1.00000
4 to 7, core reset       0.806 to 0.861               1.00000
=======================  ===========================  ===========================

The model's self-test had three checks that encoded the old rule. They
now check the new one, and the old model fails exactly those three.

Layout
------

Both levels were built from an empty build folder. The engine's first
sign-off (run ``eref-signoff-engine-1``, at commit c2a674f) failed its
electrical check at SS in both modes, and was stopped once it had::

    FAIL  electrical   11 of 13 items passed, 713 s
        fail slew/func/SS: 17 pins over; worst scan_en_tree_17083/A 0.3932 ns (at most 0.32), scan_en_tree_17085/A 0.3909 ns (at most 0.32)

One BUFx4 at the top of the scan_en tree drove 16 tree buffers across
half the engine, and the layout's own extraction saw no pin over. Above
its first level (24 flops a BUFx4, as before), the tree now splits into
groups of 4 with BUFx12f up to a single root, six levels (commit f4c9060).
Sign-off's parasitics, electrical and slack groups on that engine then
passed, with the worst slew 0.285 ns (run ``eref-scan-en-electrical``).

The cluster was laid out around that engine with the reset's quiet rule
in its flow. Only the climb takes the rule: the hops of the hold buffers
along the spine lie mostly on M2, where the rule widens nothing, and on M4
and M6 it would take the buses' tracks. In a trial around the engine of
the rounding RTL (run ``reset-rule-trial``) the estimate passed with and
without the rule, with 102.1 and 182.1 mV of least room.

=====================  =========================  =========================
Figure                 Engine (f4c9060)           Cluster (d34fe55)
=====================  =========================  =========================
Placed cells           46,264                     35,994
Setup / hold, flow     +0.065 / +0.009 ns         +0.023 / +0.029 ns
DRC markers            0                          0
SLVT share             4.05%                      5.0%
The reset's climb                                 net10966, ``reset_quiet``,
                                                  243.4 um M7, 19.9 um M6
=====================  =========================  =========================

537 of the cluster's 640 pins moved within their groups against release
1.0.1 (run ``eref-pins``), and ``doc/cluster_pins.csv`` is written again.

Sign-off
--------

Each level was signed off by its make goal with ``SIGNOFF_FLAGS=--record``
in the working build, the engine first (``runs/eref-repair/engine.txt``,
``cluster.txt``):

=========================  ===========================  ===========================
Figure                     Engine                       Cluster
=========================  ===========================  ===========================
Run, commit                ``eref-signoff-engine``,     ``eref-signoff-cluster``,
                           f4c9060                      1a85cc7
Verdict                    SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
Time                       114 min                      73 min
Setup, SS                  +0.0708 ns                   +0.0175 ns
Hold, FF                   +0.0090 ns                   +0.0251 ns
IR drop, VDD / VSS         0.58% / 0.61%                1.43% / 1.47%
Port skew                  39.1 ps                      10.9 ps
Power (estimate)           89.25 mW                     716.07 mW
Slowest gate-level run     2,240 s of 6,000 s           314 s of 2,400 s
=========================  ===========================  ===========================

Every gate-level run's wall time is in ``runs/eref-repair/``. The own
checks then ran on both sign-off runs (run ``eref-checks``,
``runs/eref-repair/checks.txt``): flat setup +0.0172 ns (SS) and
+0.2052 ns (TT), flat hold +0.0224, +0.0138 and +0.0090 ns (SS, TT, FF),
no miss; core skew 70.8, 68.3 and 72.7 ps; turnaround 26 cycles; no
unknown control of 349 (RTL) or of 43 (netlist) after a four-state reset;
0 scan-shift errors over 18 + 2 chains; idle ratio 8.1% (estimate). The
crosstalk estimate on the core reset passed with 133.1 mV of least room,
on the climb (11.7 fF of coupling), and 124.0 / 155.8 mV at the
synchronizer's input in the whole path's simulation. On this layout the
bad-input check needed five times the couplings of the net into the
synchronizer (4.2 fF) to fail, with -28.9 mV of room: three times still
left 55.9 mV, a pass (run ``eref-rst-noise-bad``).

CI (``.ci/run`` in a fresh clone of d34fe55 with an empty HOME, run
``ci-clone-eref``) passed in 32 min 46 s beside the engine's sign-off.

Not done: a clean-checkout run of both levels with ``--release``, so no
release is made. DRC ran on sampled windows. The root gate's base case
(``root_gate_base``, over two hours) was not run on the repaired RTL; its
induction step passes (run ``eref-formal``).

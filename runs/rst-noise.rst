Crosstalk on the core reset
===========================

Run ``rst-noise`` (commit 3c1b949, ``make check-rst-noise``, 1 min 18 s)
estimates the coupled glitch on every net from the ``rst_n`` pin to the D
input of the core reset synchronizer's first stage, on the signed-off
cluster's parasitics (run ``signoff-cluster-v2``, the same top as the
ECO'd cluster's) at FF, 0.77 V. The path has nine repeaters and five hold
buffers, and each net has one load. ``checks/rst_noise.py`` reads the
coupling of each net to its neighbours from the SPEF, the neighbours'
fastest edges from a timing session at FF, each driver's holding
resistance from the slope of its FF output-transition table, and the
receivers' switching thresholds from transistor-level simulation of the
kit's cell netlists with its FF model. It then simulates each net's own
RC network with its driver and receiver, every neighbour switching at once
in the same direction.

=============  =========  ==========  =========  ==========  ===========  ==========
Net            Coupling   Share of    Glitch,    Glitch,     Threshold    Room
               (fF)       total       formula    simulated   of load
=============  =========  ==========  =========  ==========  ===========  ==========
``net960``     24.17      63.5%       151 mV     438 mV      368 mV       -70 mV
``net10844``   15.39      70.0%       169 mV     251 mV      365 mV       +115 mV
``net13636``   13.06      64.1%       124 mV     226 mV      382 mV       +157 mV
``net958``     3.29       64.2%       178 mV     141 mV      365 mV       +187 mV
=============  =========  ==========  =========  ==========  ===========  ==========

The table gives the rising glitch; the falling one is within 12 mV of it
(450 mV on ``net960``). ``net13636`` drives the synchronizer. The check
fails::

    least room: net960, high-going glitch, driven estimate 150.5 mV (19.5% of VDD), with wire resistance 413.5 mV (53.7%), simulated 438.1 mV (56.9%), undriven bound 488.9 mV (63.5%). HB1xp67_ASAP7_75t_L switches 367.9 mV away, -70.3 mV of room
    rst_noise: FAIL: the glitch on net960 reaches the threshold of HB1xp67_ASAP7_75t_L

``net960`` climbs the middle channel for 241 um, mostly on M7, and 24.2 of
its 38.1 fF couple to 35 load-stream climb wires and ``ld_ready``. Its
worst stretch is 54.0 um of M7 at x = 535.376 um, where
``ld_data_182__climb26545`` runs one track away (6.6 fF) and
``ld_data_175__climb26527`` two tracks away (2.7 fF). The driven-victim
formula, which counts only the driver's 0.5 kohm, gives 151 mV. The wire's
own 3.5 kohm dominates, and the simulation, which includes it, gives 438
mV.

The estimate is pessimistic: the neighbours' timing windows are not used,
so all of them switch together, and each is a stiff ramp. Only FF was
checked. A simulation of the whole path outside the check, with only
``net960``'s neighbours switching, showed the pulse at full swing for 25
to 36 ps at the hold buffers and dying at the next repeaters, with 318 mV
at the synchronizer's input against 382 mV; it did not add the later
nets' own neighbours. A pulse that reached the synchronizer while the
reset is released could be captured and reset the core for one cycle,
which the minimum reset length does not cover.

The case stays open (design review C7). A shield beside the climb, or a
repeater half way up it, would cut the glitch; neither was tried, because
the top is signed off and frozen. The check was seen failing on two bad
inputs: a SPEF without ``net960``'s section (``no path of repeaters from
rst_n to u_core_reset.u_sync.stage1*/D``) and one without
``net13636``'s resistances (``net net13636 lacks a *CAP, *RES or *END
section``).

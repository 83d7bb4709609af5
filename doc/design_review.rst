Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
later added the cases S1 to S5. Every fix below is part of the
specification. The last column names the bench run (``test=NAME`` of the
cluster testbench) or the flow run that covers the case.

=====  =====================================================  ========  ===============================================  ===============================
Case   Failing case                                           Severity  Fix                                              Covered by
=====  =====================================================  ========  ===============================================  ===============================
R1     The root clock gate is closed while the core reset is  high      The gate is open while the engine's reset is     four-state reset simulation
       asserted, so engine registers never see the reset and            asserted and for 16 cycles after it. Minimum     (run checks-freeze); bench
       the first load starts from an unknown state. A reset             ``rst_n`` length covers synchronizer, reset      ``test=reset``
       in mid-solve closes the gate before deeper registers             tree, gate and deepest reset pipeline.
       are reset.
R2     Two unloads drive the result OR chain at once, and     high      An engine is busy until its last beat has left   bench ``test=results``
       beats in flight are lost when ``res_ready`` falls. A             the chain. One unload is in flight at a time,
       load overwrites r under an unload.                               against credits from a result FIFO of 8 beats
                                                                        or more. Three-beat skid buffer on the load
                                                                        input.
R3     START over APB is not ordered behind the loads, so     high      RUN is a load-stream opcode, ordered behind the  bench ``test=ordering``
       the Dr pass reads sites that are not loaded yet.                 packets ahead of it. APB holds configuration,
                                                                        status and a load-idle bit.
R4     A bad header can't be skipped, because its length      medium    The header carries the payload length. An        bench ``test=edges`` 
       depends on its opcode. A site range past 255 wraps,              unknown opcode, a bad range, a wrong length or
       and a two-hot unload mask puts two engines on the                a bad mask is discarded by its length and sets
       chain.                                                           a sticky error bit.
R5     A zero residual returns a stale x, because x is        medium    alpha = 0 and the update pass runs as usual, so  bench ``test=zero``
       neither read nor written in the first iteration.                 x is written as zero in the first iteration.
                                                                        Zero-norm status bit.
R6     Round-to-nearest-even can carry out of 0x7FFF, which   high      ``ksap_rescale`` is an exponent stage over all   trial synthesis of the rounding
       needs the site exponent raised, not only a rounding              24 values followed by a shift stage, with        change before freeze (run
       block.                                                           margin and spare room beside it.                 eco-trial, runs/eco-trial.rst)
R7     The plan's units need about 45,000 cells an engine,    high      The update pass borrows the lanes' and the dot   first synthesis count and the
       not 28,000.                                                      unit's multipliers. Write data comes from the    LANES choice (runs/)
                                                                        pipeline registers. The outline is sized from
                                                                        the first synthesis.
R8     The idle ratio at SS 100 C is set by leakage and the   medium    LVT first, SLVT only where slack needs it. The   idle-ratio and SLVT-share
       ungated top, about 18%.                                          top's stream and chain registers are gated by    scripts on the routed cluster
                                                                        their valid bits.                                (runs idle-freeze and
                                                                                                                         engine-route-fixed-rtl)
R9     A core reset clears the APB read data while the APB    medium    The ``clk`` side's acknowledge and read-data     bench ``test=reset_cdc``
       side captures it.                                                holding registers are cleared when the request
                                                                        falls, not by the core reset. An access during
                                                                        a core reset ends with ``apb_slverr``.
S1     Result credits have no owner between two unloads: a    high      One credit count in the top, covering FIFO       bench ``test=results``
       second engine sends eight beats into a full FIFO and             entries and beats in flight, granted only to
       the first engine's next unload hangs.                            the engine that holds the unload grant.
S2     A packet right behind RUN sees the engine idle,        high      The top keeps a busy bit for each engine, set    bench ``test=ordering``
       because busy reaches the top several cycles late, and            when a command is issued and cleared only by
       a stale done ends the new RUN at once.                           that command's completion.
S3     APB writes during a solve change its kappa, and a      medium    RUN captures iterations, kappa and the set of    bench ``test=apb``
       read-modify-write of a shared control register undoes            started engines. Colour is its own register,
       the hardware's colour flip.                                      and writes to it are refused during a RUN.
S4     LOAD_R writes the whole exponent word and destroys     medium    LOAD_R reads the exponent word and writes it     bench ``test=zero``
       the x exponent of an x that has not been unloaded.               back with only the r byte replaced.
S5     Valid-gated result-chain registers keep old data, so   medium    Every chain stage ANDs the upstream data with    bench ``test=results``
       an upstream engine's last beat is ORed into the next             its valid, and the local data with grant and
       unload.                                                          valid, before the OR. Engine result data is
                                                                        zero while its valid is low.
=====  =====================================================  ========  ===============================================  ===============================

Stream channels
---------------

The floorplan change that carries the stream wires through the lower row's
channels (the specification, Stream channels) was read against the
requirements, the plan and the routed layout by a reviewer who had no part
in it. Each case was shown on the layout of the change or on its reports.

=====  =====================================================  ========  ===============================================  ===============================
Case   Failing case                                           Severity  Fix                                              Covered by
=====  =====================================================  ========  ===============================================  ===============================
C1     The channel check failed on the routed layout: it      medium    Taps and fill may stand in a channel only        channel check on run
       found 8,028 cells other than repeaters in the                    inside the boxes of the band fence. The check    cluster-channels, and seen
       channels, the end caps and fill of the band rows.                reads them from the DEF.                         failing on a band shrunk by
                                                                                                                         2 um
C2     The longest piece had two limits (100 um in the        low       One limit of 120 um. The stream report fails     global-route and final stream
       settings, 120 um in the specification) and nothing               above it at global route and on the routed       reports of run
       failed above either. A held net from a port cell ran             database.                                        cluster-channels (longest
       107.9 um with two 10 um jogs.                                                                                     106.4 um routed)
C3     The repeater stage's own check compared counts only,   low       Each insertion's new net is recorded, and the    repair stage of run
       and its list for an input named the free net behind              lists are compared as sets.                      cluster-channels
       the last climb three times.
C4     The strap and track figures held for the west channel  low       The specification gives the 2.7 um strap grid    the specification, Stream
       alone: the middle one clips four M5 straps, which                and the worst channel's 227 M5 tracks.           channels
       leaves 227 tracks, not 231.
C5     The specification put the result FIFO at the spine's   low       Load bits climb the west and middle channels,    placement figures of run
       middle, driving all three channels, but the west                 result bits the middle and east ones.            cluster-channels
       channel carries no result bit.
C6     Port cells were asked for rows up to 3.24 um, above    low       Eleven rows, 0 to 2.70 um.                       repair stage of run
       the bottom margin's last row.                                                                                     cluster-channels
C7     ``rst_n`` has stream neighbours one track away for 30  medium    The cluster's flow routes the climb on M6 and    crosstalk estimate of run
       um in the middle channel, and neither the flow nor               M7 with the rule ``reset_quiet``, four times     eref-checks, and ``make
       sign-off analyses crosstalk noise. With every                    the spacing on M4 to M7, so that every other     check-rst-noise-bad``, which
       neighbour switching together at FF, the climb's                  wire stays two free tracks away on each side.    fails on a SPEF with one net's
       glitch was 438 mV against the 368 mV threshold of the            ``make check-rst-noise`` estimates the glitch    couplings multiplied by five
       hold buffer it drives (run rst-noise).                           on every net of the path and in a simulation of
                                                                        the whole path: least room 133.1 mV, on the
                                                                        climb.
C8     The comment on the top's hold margin counted block     low       The margin is stated for the top's own and       flat timing of run
       paths that the top's repair cannot reach.                        boundary paths, from the reference gap found.    flat-channels
C9     The stream pins are not in bus order along the edge,   low       Open. The positions are given by the hand-off    hand-off LEF
       which a neighbour that abuts the cluster must follow.            LEF, and the grouping by the specification.
=====  =====================================================  ========  ===============================================  ===============================

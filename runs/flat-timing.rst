Flat timing across both levels
==============================

``make check-flat-timing`` links the cluster's netlist with the engine's
netlist in each of the eight instances, reads each engine's SPEF by its
instance path and the top's SPEF, and times the whole at one corner in
each session, for both modes. Both netlists and all parasitics came from
the two sign-off runs (``signoff-engine-pass`` and
``signoff-cluster-open``), whose layouts are the current ones. Run
``flat-freeze`` took four sessions, about a minute in all.

==========================================  ===========  ===========
Figure                                      func         shift
==========================================  ===========  ===========
Setup, worst, SS                            +0.038 ns    +0.170 ns
Hold, worst, SS                             +0.018 ns    +0.018 ns
Hold, worst, FF                             -0.0001 ns   -0.0001 ns
Into the engines, setup SS / hold FF        +0.255 /     +9.005 /
                                            +0.047 ns    +0.047 ns
Out of the engines, setup SS / hold FF      +0.113 /     +8.863 /
                                            +0.056 ns    +0.056 ns
Scan pins, setup SS / hold FF               excepted /   +1.743 /
                                            +0.013 ns    +0.013 ns
Drivers with a load and no parasitics       0            0
==========================================  ===========  ===========

The core skew of ``clk`` over the registers of both levels is 62.6 ps at
SS and 65.2 ps at FF (limit 100 ps). The SRAM clock pins arrive 594 to
608 ps at SS, ahead of the registers (641 to 704 ps), as planned.

The hold miss is at ``apb_rdata[7]``, an output of the top that no engine
touches. The constraints set its port delay at the clock arrival of a
reference register that they pick as the one nearest the mean. That
arrival reads 389.2 ps in the flat session and 381.7 ps in sign-off's
timing of the cluster, where the same path holds by +7.3 ps. The cause of
the 7.5 ps between the two sessions was not found, and the miss stands in
``signoff/pending``.

The earlier run ``flat-first`` missed setup by 0.177 ns in functional
mode on the engines' first scan flops, because the cluster's exceptions
for the scan feed-throughs named engine pins, which a flat netlist does
not have. They now name the cluster's ports. The session also reads the
cluster's final stage, where it had read the stage before the routed
repair, and times one corner a session, as sign-off does.

The script now expects no timed setup path through the engines' scan pins
in functional mode. It was seen to fail on the functional constraints
with the two scan exceptions taken out (``a setup path through the
engines' scan pins is timed in the func mode``, exit 1). Slack is printed
to 0.1 ps, since the miss above printed as -0.000 at three decimals and
passed.

Cluster sign-off timing
=======================

The cluster was built again from synthesis on the engine views rebuilt from
the fixed RTL, through routing and the routed repair stage, and sign-off's
slack, electrical and clocks checks were run on the routed layout before
and after that repair. The engine views rest on the SRAMs' typical-only
views, so every figure here is an estimate.

Cause
-----

On the earlier layout every setup miss was a scan path of a far engine,
timed in functional mode through the engine's timing view, from a
cluster ``scan_in`` port to the engine's ``scan_in`` pin and from its
``scan_out`` pin to the cluster port. Both ends carry half the period as a
budget, which leaves no time for the wire across the spine.

::

  fail setup/func/SS: -0.18123 ns (at least 0), scan_in[7] to u_engine3/scan_in[1]; 13 of 12935 endpoints miss
  fail output_setup/func/SS: -0.10473 ns (at least 0), u_engine3/scan_out[1] to scan_out[7]; 4 of 311 endpoints miss

Sign-off's slew misses come from wires over the lower row of engines. A
stream net from the south edge crosses an engine on M7 in one straight wire
of about 240 um, which sign-off's extraction writes as a single resistor of
about 3 kOhm, with nearly all of the net's coupling on its far node. The
router's own extraction splits the same wire into pieces of 50 Ohm, and
its timer then reads about 290 ps where sign-off reads 514 ps. The router's
timer gives sign-off's figure when it reads sign-off's parasitics. Every
failing net has a resistor of 2.0 to 3.1 kOhm and a product of that
resistor and the net's capacitance of 100 ps or more, and no passing net
with such a resistor is above 146 ps.

::

  fail slew/func/SS: 171 pins over; worst output5952/A 0.5142 ns (at most 0.32), load_slew6864/A 0.488 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The buffer of ``presetn`` was taken out by the timing repair after the
clock tree, which left the port on the first stage of its synchronizer.

Fix
---

The functional constraints drop the setup check, and only that, from the
cluster's scan inputs of chains 0 to 15 to the engines' ``scan_in`` pins,
and from the engines' ``scan_out`` pins to the cluster's scan outputs of
those chains. Shift mode keeps every scan path timed at 10 ns, and hold
stays checked in both modes. The reasons stand beside the exceptions.

The clock tree repair and the global route repair now give a bare input its
buffer back. The routed repair keeps a slew margin of 10%.

The routed repair reads sign-off's parasitics where its last timing run was
made on the same layout, and the flow's extraction otherwise. The repair
command extracts afresh before its first round, so sign-off's parasitics
set only the report before the repair, which counted 174 pins over the
limit where the repair saw 31.

A wider rule on M7 for every net that crosses the lower row was tried. It
moved the clock tree by 140 ps at the slow corner, and the tree stage
stopped with the engines 85.2 ps off the top's registers, over its limit
of 80 ps, so it was taken out again.

=================================  ==========  ===========  ============
Figure                             Earlier     First route  After repair
=================================  ==========  ===========  ============
setup WNS, func SS (ns)            -0.181      -0.024       met
output setup WNS, func SS (ns)     -0.105      met          met
hold WNS, func FF (ns)             +0.003      -0.0006      met
hold WNS, func SS (ns)             +0.029      -0.0076      met
output hold WNS, shift FF (ns)     met         met          -0.0014
pins over slew, func SS            194         171          154
ports without a buffer             0           1 (presetn)  0
top cells                          24,867      26,919       26,192
router markers                     0           0            0
=================================  ==========  ===========  ============

The flow's own report after the routed repair shows setup +0.161 ns, hold
+0.006 ns and no slew miss. Sign-off on the repaired layout gives clocks PASS (16 of 16), a setup
slack of +0.110 ns, and these misses:

::

  fail output_hold/shift/FF: -0.001362 ns (at least 0), u_apb_slave.apb_rdata[9]$_DFFE_PP_/QN to apb_rdata[9]; 4 of 311 endpoints miss
  fail slew/func/SS: 154 pins over; worst output5716/A 0.515 ns (at most 0.32), output5733/A 0.5086 ns (at most 0.32)

The APB outputs meet hold in functional mode by the flow's margin of 3 ps,
and miss it by up to 1.4 ps in shift mode, whose mean clock arrival, from
which the output budget counts, differs. The flow repairs hold in
functional mode only. The slew misses are the wires over the engines
described above, and are still open.

The first route's setup miss was the clock gate of a stream entry
(``ld_valid`` to ``u_stream_in.g_entry[1].u_gate.u_cell/ENA``), and its
hold miss a scan shift from ``u_result_chain.g_side[1].far_valid`` to
``u_broadcast.g_side[1].far_credit[0]``. Neither shows after the rebuild
and the routed repair.

Not checked
-----------

Flat timing across both levels still times the setup check of the engines'
first scan flops in functional mode, because the kit's scan flop has an
unconditional setup arc on ``SI``. The exceptions here name the engines'
pins and do not reach those flops in a flat netlist.

The routed repair stage repairs hold in functional mode only, and was not
run again with a larger hold margin for the shift-mode miss.

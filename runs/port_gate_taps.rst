Bank port gates and the modulator trunks
========================================

The top's first whole sign-off run (run record Top: first whole sign-off run) failed the port
skew of two scan-chain ends, and our clock check found core_clk at 697.6 ps with 160.6 ps of skew
at SS. Both came from the bank ports behind the per-group port gates:

.. code-block:: text

   FAULT ss core_clk insertion is 697.6, over 595
   FAULT ss core_clk skew is 160.6, over 100
   FAULT ss mod_clk0 in u_cg0 insertion is 375.4, over 350
   fail port_skew/func/SS/core_clk: 0.14486 ns (at most 0.044444), u_port2_1.ram_wd[9]$_DFFE_PP_/CLK at 0.7165

The clock path to ``u_port2_1`` showed where the time went. The gate's ICGx1 drove 15.3 fF with
237 ps of slew, and the root buffer of the gated tree behind it took 95 ps on that edge:

.. code-block:: text

     1    1.4    9.7   21.3  404.3 ^ clkbuf_leaf_21_core_clk/Y (BUFx6f_ASAP7_75t_R)
     3   15.3  237.4  104.2  508.5 ^ g_port_gate[2].u_gate_ports.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    11   26.8   54.0   94.7  603.2 ^ clkbuf_0__08571_/Y (BUFx12_ASAP7_75t_R)
    11    5.4   20.7   45.7  648.9 ^ clkbuf_leaf_1__08571_/Y (BUFx6f_ASAP7_75t_R)

Each SRAM's clock hangs two buffers above the leaf of its own port registers. Where the tree
builder gave a group's gated tree only two levels, that point is the gate's own output, so the
ICGx1 drove the two macro clock buffers, 35 to 70 um away, besides the gated tree. Group 6, whose
gated tree has three levels, had its macros one net further down and its ports at 555 to 565 ps.
The tap's climb now stops below a clock gate (commit ba96d56), and the gate drives only the
root buffer of its gated tree.

With it the top took the modulator trunks of the clock-tree work on the RTL before gating (run
record Clock insertion budgets and shift hold across the hierarchy): twice the width on M6 and
M7, no buffer in front of a lone partition pin behind a BUFx12 or stronger, and root chains to
322 ps by the partition's view. A scan input whose chain starts on the Ethernet side is timed
against eth_clk in the functional mode, found among the end points of its fan-out, so that the
hold buffers of mode shift fit on it.

The partition was not changed: its rebuild gave the same DEF and GDS as its signed-off layout.
The top was rebuilt from synthesis in 24 minutes on eight threads.

Results
-------

Own checks on the final layouts, extracted, clocks propagated (``make flat-timing``, ``make
check-targets``, ``make scan-sim`` and ``make xcheck`` on the final netlists):

=============================== ============================== ==============================
figure                          before (93b0345)               after (ba96d56)
=============================== ============================== ==============================
flat setup, func SS             +6.9 ps                        +6.9 ps
flat hold, func SS / TT / FF    +37.9 / +22.6 / +13.2 ps       +37.8 / +22.9 / +13.2 ps
flat hold, shift SS / TT / FF   -20.4 / +6.1 / +13.2 ps        +15.7 / +22.0 / +13.2 ps
core_clk insertion, SS          697.6 ps                       596.2 ps
core_clk skew, SS / TT / FF     160.6 / 100.7 / 72.8 ps        60.6 / 47.4 / 42.5 ps
bank ports, SS                  550 to 698 ps                  554 to 580 ps
mod_clk insertion, SS           322 to 375.4 ps                327.4 to 351.9 ps
hold buffers, top               4,193 cells, 4.9%              7,929 cells, 8.63%
SLVT share, top                 14.1%                          14.5%
idle power, top                 7.3%                           7.0% (5.15 against 73.4 mW)
scan shift, reset check         pass                           pass (72 chains, 52,647 flops)
=============================== ============================== ==============================

Three misses remain, each by under 2 ps:

* core_clk reaches 596.2 ps at SS behind the flow gate of group 7 in ``u_fbuf_wr`` and 594.5 ps
  in partition 6, whose core_clk pin the top reaches at 377 ps (late) through a BUFx6f that
  drives a long last stretch (88.7 ps in that stage). The partitions' pins lie between 333 and
  377 ps, against the 325 ps that the budget leaves the top.
* mod_clk0 and mod_clk4 reach 351.5 and 351.9 ps. Partitions 0 and 4 stand at the top of their
  columns, 420 um from their ports, and have no root chain to take out. Their last trunk stage,
  a BUFx24, drives 25 fF and leaves 87 ps of slew at the partition's pin, and the partition's
  tree then reads about 10 ps more than its view.

A trial with the trunks at three times the width (run top_trunk_width3) moved the flow's figure
for mod_clk0 and mod_clk4 by 0.3 and 1.6 ps and was taken back. Earlier trials, a BUFx24 as the
last trunk buffer and the partition's mod_clk pin at the west end of its edge, made them later.
A tree skew limit of 25 ps in place of 40 ps (run top_skew25) pushed the whole of core_clk later,
573.8 to 665.8 ps with the same group 7 registers last, and mod_clk0 to 358.7 ps, and was taken
back. The next steps are a shorter modulator tree inside the partition (pin, gate and three
buffer levels, about 150 ps at SS) or a trunk built apart from the tree builder, and for core_clk
a look at why the gated tree of group 7 in ``u_fbuf_wr`` lands last in every build.

The hold buffers of the top grew from 4.9% to 8.63%, within the 10% target. Most of them stand
in front of ``u_fbuf_wr``, ``u_sess_map`` and ``u_eth_cdc`` registers, and 3,694 of them were put
in by the repair on the global routes. Those routes put core_clk's registers between 550 and
760 ps at SS (early and late), against 503 to 649 ps after extraction, so the repair padded
paths for a skew that extraction takes back. Paths sampled through the buffers meet hold by 28 to
76 ps at FF. A trial that moved the delayed roots once on the global routes, ahead of that repair
(run top_groute_roots), took the top to 7.64%. It also moves the modulator roots twice and was
not taken into this layout. A second trial left out the hold repair on the global routes at both
levels and kept those after the tree and on the extracted routes (run top_no_groute_hold). The
top then took 3,280 hold buffers (3.58%) and still met hold by +13.4 ps at FF in the flow's
report, with no router violation, and the partition 2.04%. It changes the partition's layout too,
so it waits for a rebuild of both levels and their sign-off runs.

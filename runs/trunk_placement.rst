Modulator trunks up the pin channel
===================================

At the final outline two of the project's clock targets still missed on the signed top of commit
92e8af9 (run ``outline_flat``): mod_clk1 reached 350.4 ps against 350 ps at SS, and the input of
the buffer that the ECO stage had put before ``u_cg4/mod_clk`` saw 101.4 ps against the 100 ps
clock-path limit.

Cause
-----

Each modulator clock runs from its port on the south edge to one partition pin. The port of a
middle group lies under the partitions, where no row stands, and the legalizer moved the tree
builder's first buffer into the pin channel nearest the port. The next buffer stood in the
partition's other channel, so the trunk crossed under the column and back:

.. code-block:: text

   mod_clk1 port                      105.1,   0.0
   clkbuf_0_mod_clk1     BUFx24       49.5,    6.5   west channel
   clkbuf_1_0__f_mod_clk1 BUFx12      166.3,  42.4   east channel
   u_cg1_mod_clk_buffer  BUFx12f      166.3, 183.1   ECO pin buffer
   u_cg1/mod_clk                      122.0, 177.7

That is about 110 um more wire to u_cg1 and to u_cg5 than the way up the east channel, and
mod_clk1 and mod_clk5 had no root chain left to take out. The trunk to u_cg4 went up its channel
with 140 um between its last two buffers, and the ECO's buffer, put at the pin, still saw that
whole stretch at its input.

Fix
---

After the tree is built, each trunk that ends on one partition pin takes the channel beside the
partition's column that gives the shorter way from the port to the pin. Its buffers keep their
order and stand evenly from the channel's foot, at most 100 um apart (``trunk_stretch``), with a
BUFx12f added where fewer would stand further apart. The root chain stands beside the trunk's
first buffer, and a pin buffer of the ECO stage goes midway between the pin and its driver.

.. code-block:: text

   mod_clk0: 4 trunk buffers in the channel at x 50.96 um, 307 um from its foot to u_cg0, 77 um apart
   mod_clk1: 3 trunk buffers in the channel at x 167.75 um, 221 um from its foot to u_cg1, 74 um apart
   mod_clk3: 1 trunk buffers in the channel at x 167.75 um, 49 um from its foot to u_cg3, 49 um apart

On the placement estimates mod_clk1 came from 404.3 to 317.2 ps and mod_clk5 from 404.0 to
317.6 ps, and every modulator clock stood within 9 ps of its 322 ps aim. On the extracted routes
the ECO stage found no partition clock pin over 90 ps and put in no pin buffer.

The partition is unchanged. Rebuilt at eight threads from this commit, its DEF, SPEF and timing
views are byte for byte those of its signed layout of commit 671feb8, so its whole sign-off run
(Partition: whole sign-off run at the final outline) stands for it.

First build and its sign-off miss
---------------------------------

The first top of commit 53cc834, built at eight threads, passed flat timing in both modes at SS,
TT and FF (run ``trunk_top_first``), with every modulator clock between 317.1 and 344.6 ps and
every clock pin within 89.9 ps. A partial sign-off run (size, placement, slack, corners,
structure, design) then failed one item by 0.05 ps:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 2609 s
         fail output_setup/func/SS: -4.8e-05 ns (at least 0), u_cg6/scan_out[7] to scan_out[55]; 1 of 395 endpoints miss

The path leaves the partition's last scan chain, which ends on the modulator side, and crosses to
core_clk at the port, under the 888.888 ps bound of the crossings. In mode ``shift`` the same path
needs hold delay, and the ECO's hold repair had padded it with four BUFx4 to what the flow read as
10.7 ps inside the bound. Sign-off's extraction read it 10.7 ps later. The ECO stage of the top
now repairs setup and hold with a setup margin of 15 ps (``eco_setup_margin``), and the partition
keeps 0, so its layout does not change.

Results
-------

The top of commit a71903e was built at eight threads (run ``trunk_top``). The setup repair with
the margin downsized one cell on the crossing, which the flow then read at +16.9 ps, and the hold
repair came out as before (1,526 buffers). Flat timing of both levels (run ``trunk_flat``) gave the
same figures as on the first build and passes in both modes at SS, TT and FF:

.. code-block:: text

   FLAT TIMING PASS: func ss, 0 faults
   ss mod_clk1 in u_cg1 insertion: 344.6 (limit 350, within)
   func ss dsync_top: worst clock-path slew 89.9 ps at u_ram4_0_u_macro_clock13873/A (limit 100)
   FAULT ss core_clk insertion is 627.7, over 595

=================================== ========================= =========================
figure                              top of 92e8af9            top of a71903e
=================================== ========================= =========================
die                                 438.48 um square          438.48 um square
setup, sign-off (SS)                +20.3 ps                  +12.7 ps
hold, sign-off (FF)                 +9.6 ps                   +13.5 ps
flat setup, func, SS                +15.8 ps                  +15.8 ps
flat hold, SS / TT / FF             +34.7 / +23.3 / +10.5 ps  +35.4 / +23.7 / +13.6 ps
hold buffers                        6,697 cells, 7.55%        6,213 cells, 7.25%
core_clk insertion, skew (SS)       625.1 ps, 44.5 ps         627.7 ps, 44.5 ps
mod_clk insertion (SS)              314.4 to 350.4 ps         317.1 to 344.6 ps
worst clock-path slew (SS)          101.4 ps                  89.9 ps
partition clock pin buffers (ECO)   4                         0
trunk buffers added                                           8 BUFx12f
SLVT share                          15.6%                     12.3%
static IR drop                      0.53%                     0.57%
power                               159.8 mW                  159.7 mW
wire                                832,912 um                823,972 um
=================================== ========================= =========================

The worst clock-path slew now stands at an SRAM's clock buffer, inside the limit. On the
modulator clocks it is 75.8 ps at the input of mod_clk1's root buffer, which the port drives across
the column's foot, and the partitions' first mod_clk buffers see at most 42.5 ps. core_clk is 2.6 ps later than before. Its tree
is unchanged in kind and stays open (``signoff/pending``).

Not run
-------

The partition's whole sign-off run was not repeated, since its layout did not change.

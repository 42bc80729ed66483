Facing pairs and partition clock trunks
=======================================

Two targets missed on the layouts of the RTL of commit eabf5e0 (run ``stretch_flat``): the top
was 457.11 um square (208,950 um2 against 200,000), and core_clk reached its registers 674.4 ps
after the port at SS against 595 ps. The partition is still growing (the offset table of
``pcr_offset``), so the floorplan had to hold a partition of up to 125.5 x 83.7 um. These runs
rebuilt both levels at eight threads on the RTL of commit eabf5e0 with the flow of this record,
and the ECO and final stages of the top once more at four threads after the move of the trunks.

Top floorplan
-------------

Each half of the die is four macro columns and one partition column wide. With every macro facing
its partition, a half also needs four pin channels, and the square stays within its goal only up
to a partition of 115.8 um (physical plan, section Top floorplan). The two macros of a pair now
face each other across one pin channel, and the inner macro's back stands 1.62 um from the
partition's ``buf_`` pins. Each half then needs two channels and two narrow gaps, and a
partition of up to 125.66 um fits 447.12 um. The mod_clk trunks find the channel of the pair
beside their partition by query of the blocks around it, since no rows stand beside the column
any more.

The floorplan stage reports the new outline for the present partition:

.. code-block:: text

   partition 120.69 x 80.46 um, stack gap 11.88 um, middle gap 0.76 um, core 433.08 um square, band 75.60 um

=============================== ======================= =======================
figure, top                     commit eabf5e0          facing pairs
=============================== ======================= =======================
die                             457.11 um square        437.40 um square
die area (goal 200,000 um2)     208,950 um2             191,319 um2
widest partition in the goal    115.78 um               125.66 um
routed wire                     not kept                822,178 um
router DRC, antennas            empty                   empty
hold buffers                    5,310 cells, 6.20%      3,415 cells, 4.47%
=============================== ======================= =======================

The global route of the routing stage ended without overflow, and the router's DRC and antenna
reports are empty, with the partitions' ``buf_`` pins reached through the 1.62 um gaps. The
flow's final report misses one setup path at SS by 26.2 ps, from each partition's ``cfg_ack`` to
the enable of the register port's access gate in the band:

.. code-block:: text

   u_cg3/core_clk (dsync_cg)                          340.8
   u_cg3/cfg_ack (dsync_cg)                   488.3   829.1
   ... eight BUFx12f and OR4, OR5 in the band        1161.1
   u_apb_regs.u_gate_access.u_icg/CLK                 325.2 + 888.9
   library setup time                                 -52.3
   slack (VIOLATED)                                   -26.2

The gate's clock stands 220 ps ahead of the top's registers there, where the port budget of
``cfg_ack`` assumes 150 ps, and the partitions' trunks came out later on the extracted routes than
their balance on the estimates had put them (below).

core_clk tree
-------------

The tree builder took each partition's clock pin as a sink with the latency of its view and
balanced the top's registers against it. On the placement estimates of the new floorplan the
pins hung nine levels deep, and the top's own registers waited for them:

.. code-block:: text

   clkbuf_0_core_clk/Y          BUFx12f   93.1 ps   233.7,367.2   70 um under the port
   clkbuf_2_0_0_core_clk/Y      BUFx4f   161.4 ps   145.6,368.6
   ...
   clkbuf_6_0_0_core_clk/Y      BUFx12f  321.7 ps    25.2,265.7   pin channel
   clkbuf_7_0_0_core_clk/Y      BUFx5    372.9 ps    24.3,206.0   down the channel
   clkbuf_8_0__f_core_clk/Y     BUFx2    422.9 ps    25.3,240.0   and up again
   clkbuf_leaf_0_core_clk/Y     BUFx6f   470.4 ps    25.8,266.8
   u_cg1/core_clk                        487.3 ps   slew 65.2 ps

   top registers: mean 768.5 ps, latest 798.5 ps, five delay buffers above a port gate

The first stage took 93 ps because the tree's first buffer stood at the middle of its loads, 70 um
from the port, which the port's own driver had to charge. The partitions, with about 285 ps of
their own tree behind the pin, set the whole tree: the top's registers would have stood at about
590 ps on these estimates without them.

The partitions' core_clk pins now leave the net while the tree is built, and the tree's first
buffer is moved to the port. Each pin then gets a trunk of BUFx12f cells from a driver at the
port, at most 100 um apart along the band, down the pair channel nearest the port and over the
inner macro, on M6 and M7 at twice the width. BUFx2 cells in front of each trunk bring every
partition, by its view at the pin's slew, to the mean of the top's registers.

On the estimates of the clock tree stage the top's registers then stood at a mean of 524.3 ps
and the partitions, by their views, at 508.3 to 528.7 ps, with two or three BUFx2 cells in front
of each trunk. Flat timing of the routed layouts at SS (mode func) read them otherwise:

.. code-block:: text

   core_clk max 629.5 min 493.1 skew 136.4
   top core_clk registers: mean 507.7, latest 545.1
   u_cg6 core_clk  latest 629.5  mean 620.8  entry 336.4  inside 293.0
   u_cg5 core_clk  latest 596.0  mean 587.4  entry 306.7  inside 289.3
   u_cg4 mod_clk4  latest 356.2  entry 214.9  inside 141.3
   FAULT setup slack -24.0 ps at u_apb_regs.u_gate_access.u_icg/ENA

The trunks' extracted routes came out about 90 ps slower than their estimates, which price a
trunk by the layers that it keeps to, so every partition stood 80 to 113 ps behind the top's
registers. That late launch is also the ``cfg_ack`` miss above. The ECO stage now moves each
trunk once more on the extracted routes, by whole BUFx2 cells of the mean delay of those in front
of the trunks, towards the top's registers.

On the extracted routes of the ECO stage the partitions stood, by their views, at 524.5 to
556.8 ps against 507.3 ps of the top's registers, and each trunk lost one delay cell (28.7 ps),
``u_cg6``'s two:

.. code-block:: text

   core_clk: u_cg2 at 545.2 ps at SS, -1 cells, for 516.4 ps against 507.3 ps of the top's registers
   core_clk: u_cg6 at 556.8 ps at SS, -2 cells, for 499.3 ps against 507.3 ps of the top's registers

That balance still read too early. The partitions' insertion took the pin's arrival midway
between its early and late arrival, and with SS and FF loaded the early one is FF's. Read
midway at SS alone, as the top's registers' mean is, the same pins on the ECO stage's database,
timed on placement estimates, stand 50 to 64 ps later:

=========== ================================ ================================
partition   SS late and FF early, midway     SS alone, midway
=========== ================================ ================================
u_cg0       531.8 ps                         595.6 ps
u_cg2       540.3 ps                         600.5 ps
u_cg5       518.3 ps                         574.5 ps
u_cg7       515.5 ps                         565.5 ps
top         525.1 ps                         525.1 ps
=========== ================================ ================================

Commit 40378bd takes SS alone, in the tree stage's balance and the ECO stage's move. It was checked
on that database only; no layout has been built with it yet.

After the ECO stage's move, the flow's final report of the top meets setup and hold in both
modes at SS, TT and FF:

======================================== ======================= =======================
figure, top flow final report            before the move         after the move
======================================== ======================= =======================
core_clk setup at SS                     -26.2 ps                +5.4 ps
core_clk hold at SS, TT, FF              +38.4, +24.6, +15.5 ps  +38.4, +24.6, +15.5 ps
hold buffers                             3,415 cells, 4.47%      3,395 cells, 4.44%
router DRC, antennas                     empty                   empty
======================================== ======================= =======================

Open and unchecked
------------------

* Flat timing after the move was run in mode func at SS only (TT, FF and mode shift cut off for
  time), so ``make check-clocks``, which reads all three corners, was not run. From its SS files:

  .. code-block:: text

     FLAT TIMING PASS: func ss, 0 faults     (setup +7.6 ps at the access gate, hold +38.4 ps)
     core_clk max 601.0 min 493.0 skew 107.9 (674.4 and 75.0 on the layouts of eabf5e0)
     top core_clk registers: mean 507.7, latest 545.0
     u_cg2 core_clk  latest 601.0  entry 310.8  inside 290.2
     u_cg4 mod_clk4  latest 356.2  entry 214.9  inside 141.3

  core_clk misses 595 ps by 6.0 ps and its 100 ps skew by 7.9 ps, at ``u_cg2``, whose trunk kept
  no delay cell to give up. mod_clk4 misses 350 ps by 6.2 ps; the other modulator clocks stand
  at 327.6 to 343.4 ps. mod_clk4's trunk runs 331 um from its foot with no delay cell left at its
  root, and its last stretch now crosses the inner macro, 54 um from the channel to the pin where
  the pin channel beside the column gave 32 um.
* The tree stage's balance and the ECO stage's move with the SS-only arrival (commit 40378bd)
  have not been through a layout. With them the partitions should stand about 60 ps earlier
  against the top's registers than in these layouts.
* The budget of ``cfg_ack`` assumes the register port's access gate clocked 150 ps ahead of the
  top's registers. On these layouts it is about 220 ps ahead, which the balance of the trunks
  covers only while the partitions are not late.
* ``make check-targets`` (outline, hold buffers, SLVT, idle power, clock slew), the scan and
  reset checks and the sign-off command's runs were not made on these layouts. The floorplan
  check passes on the routed top (square 437.40 um, widest channel 11.89 um, pins and
  orientations, eight chains, SLVT 9.6%) and on the partition (58.3%, 1.500).
* The partition's power sources were not taken again from the new top (design review, row T7).

Timing views
------------

A partition's Liberty view must be written with its own corner alone, since with several corners
loaded the fast view takes the slow clock-to-output. ``flow/views.tcl`` already opens one corner
a session (``VIEW_CORNER`` from the Makefile, one rule a corner), and the placement-stage script
``flow/abstract.tcl``, which no rule ran, is gone.

We wrote the partition's fast view once more from its final database with SS and FF loaded
together, outside the flow. Without a corner named, the layout tool refuses to write it
(``STA-0103``, several scenes). With ``-corner ff`` its clock-to-output arcs are those of the
one-corner view, but its two ``minimum_period`` checks carry the slow corner's values:

======================================== ====================== ========================
figure of the FF view                    one corner a session   SS and FF loaded
======================================== ====================== ========================
clock-to-output, 120 arcs on core_clk    189.2 to 420.7 ps      189.2 to 420.7 ps
minimum period, core_clk                 503.3 ps               868.2 ps (the SS view's)
minimum period, mod_clk                  1,677.3 ps             3,268.3 ps
clock-to-output in the SS view           354.4 to 869.5 ps
======================================== ====================== ========================

So the views stay one corner a session, as the Makefile writes them, and nothing was changed but
the removal of the unused script.

With the partition of the held PCRs
-----------------------------------

The facing pairs and the partition trunks were merged into the flow before a layout had been
made with the partition of the held PCRs (131.22 x 87.48 um, run record Held PCRs). Run
``facing_held`` built that top at eight threads from a clean build folder at commit 030f1fd, the
first commit whose trunk and delay nets no longer share their cell's name. Before it, the
netlist that the flow wrote held a cell and a wire named ``core_clk_partitions_u_cg0_0`` (and
the like), which the sign-off command's netlist reader refuses.

=============================== ===============================================
figure, top (``facing_held``)   flow's reports
=============================== ===============================================
die                             458.46 um square (210,186 um2)
core_clk trunks                 2 to 5 BUFx12f, 161 to 500 um (u_cg3 the longest)
partitions by their views, CTS  594.8 to 621.9 ps against 611.4 ps of the top's
                                registers (estimates)
partitions by their views, ECO  622.3 to 670.8 ps against 602.7 ps of the top's
                                registers (extracted); u_cg3 had no delay cell
                                to take out
setup at SS, ECO before repair  -141.1 ps (core_clk)
setup at SS, final              -42.8 ps, TNS -129.0 ps, five paths, all from
                                ``u_cg3`` into ``u_fbuf_wr`` and the register
                                port's access gate
hold, final, SS / TT / FF       +40.2 / +25.2 / +15.0 ps
slew, final                     54 pins over 320 ps, up to 699.6 ps at an
                                output-port buffer's input
hold buffers                    5,379 cells, 448.5 um2, 6.86% (2,051 of them
                                added by the ECO stage)
router DRC and antennas         empty
=============================== ===============================================

The extracted trunks put ``u_cg3`` and ``u_cg7`` about 67 ps behind the top's registers, and the
longest trunk, to ``u_cg3``, had no delay cell in front of it to give up, so the launch from that
partition was late. The modulator clocks stood at 339 to 402 ps at SS in the flow's report of
the trees, five of them over 350 ps. The top was not run through the sign-off command or the own checks.

The flow of main therefore went back to the floorplan and trees of commit 161ef29, with which the
layouts of run record Held PCRs were made, and keeps the stage check that refuses a net named as
a cell. The facing pairs and the partition trunks, with the naming fix, are the flow of commit
030f1fd. To close there, the latest trunk needs to come earlier on the
extracted routes (or the top's tree to wait for it), and the output-port nets under the pairs need
their slew repaired.

Clock insertion budgets and shift hold across the hierarchy
==========================================================

These runs were made on the RTL of commit 5804e23, before the clock gates of the top and of the
partition's register banks, in a build of their own. Their flow changes were taken onto the gated
design in steps: the partition's shift clocks and the top's sink and macro tap buffers first, the
modulator trunks and the scan inputs' functional clock with the record of the port gates' taps
(run record Bank port gates and the modulator trunks).

Both levels were rebuilt after the release arbiter fix, and our own checks then failed on them.
Flat timing missed shift-mode hold at every corner, check-clocks found core_clk and mod_clk0 over
their insertion targets, and the top's own flow report missed shift-mode hold at SS:

.. code-block:: text

   FAULT hold slack -193.4 ps at u_cg3/u_sync_mod_status.meta[1]$_SDFF_PP0_/D     (shift SS)
   FAULT hold slack -153.1 ps at u_cg3/u_sync_mod_status.meta[1]$_SDFF_PP0_/D     (shift TT)
   FAULT hold slack -135.2 ps at u_cg3/u_fifo.u_sync_rd.meta[4]$_DFF_P_/D         (shift FF)
   FAULT ss core_clk insertion is 612.8, over 595
   FAULT ss mod_clk0 in u_cg0 insertion is 365.3, over 350
   scene shift_ss ... scan_clk -9.74                        (top flow report, tns -13.36)

The open items gave -116 to -118 ps at ``u_cg7``, which came from the layouts before the rebuild.

Shift hold between the two trees of a partition
-----------------------------------------------

In mode shift one clock drives every clock port. The partition's own shift constraints had it
arrive at both of its ports together, so its hold repair padded the paths from the modulator
side into the core side only for the difference of its own two trees (270 against 143 ps at SS).
At the top, core_clk reached every partition's pin at 317 to 335 ps at SS, and mod_clkK at 38 ps
(partition 3, right above its port) to 223 ps (partition 0, at the top of its column). Six paths
in each partition missed: the five bits of the output FIFO's read pointer into
``u_fifo.u_sync_rd``, and ``mod_gate_en`` into ``u_sync_mod_status``. A false path was no choice,
since with one clock the same race spoils a capture as well.

The insertion targets are now shared between the levels as budgets (specification, section Clock
trees). core_clk reaches the partition's pin at most 325 ps after the port (595 less the
partition's 270 ps), and each mod_clkK at least 170 ps after it (315 less 145 ps). The
partition's shift constraints define the shift clock on each port, ``scan_clk`` and
``scan_clk_mod``, with these as source latencies, so its own repair pads the six paths for up to
155 ps more. The chain that ends on the modulator side is timed against ``scan_clk_mod``, since
against ``scan_clk`` its output could not meet both its functional budget and shift hold (the
partition's first try left -69.7 ps at ``scan_out[7]``, shift FF). The same latencies serve every
corner, which overstates the difference at TT and FF. For the lower bound to hold, the top now
builds every modulator clock to its target, where it used to leave the near partitions early.

Insertion delay
---------------

core_clk came out at 612.8 ps on ``u_fbuf_wr`` because the tree builder drove each partition's
clock pin through a BUFx2 of its own, which put the pins at 317 to 335 ps and the whole tree
balanced to them. Every sink cluster of the top is now driven by a BUFx6f, which took 74 ps off
the tree builder's own latency of core_clk for 12 um2 more of clock buffers.

That uncovered a second fault. Each SRAM's clock pin hangs on a net two buffers above its port
registers, and where a BUFx2 drove that net, the wire to the macro gave it 190 ps of slew and put
the 18 registers below it at 626.5 ps, 70 ps behind the rest. The driver of that net is now made
a BUFx12f at least. Putting the macro's buffer beside that driver instead left the macros up to
200 ps behind their port registers, since the tap nets lie far from the macros.

mod_clk0 runs 420 um from the south edge to partition 0, and the router had put a third of it on
M5. The modulator clocks' wires are now held to M6 and M7 at twice the width. The buffer that
the tree builder put in front of each lone partition pin, 43 ps on the way to partition 0, is
taken out where the buffer before it is a BUFx12 or stronger. A chain of BUFx2 at each port then
builds the clock to 322 ps at SS by the partition's view. Flat timing read 1 ps less to 18 ps
more than the view, the most where the last stretch to the pin is longest.

Tried and not kept:

* the partition's mod_clk pin at the west end of its south edge, 25 um nearer the ports of
  partitions 0 and 4, which made the partition's own modulator tree about 35 ps longer;
* BUFx24 for the trunk buffers, which loaded the long wires before them and made the trunks
  slower;
* taking out the buffer in front of the pin behind weaker buffers, which gave the partition's pin
  up to 110 ps of slew at SS and mod_clk6 357.8 ps.

Shift hold at the top and the delayed roots
-------------------------------------------

The Ethernet and APB roots were delayed at the clock tree stage to the mean arrival of core_clk
in the placement estimates, 656 ps at SS against 589 ps after extraction, so on the final layout
eth_clk arrived 55 ps and apb_clk 71 ps after core_clk. The first flip-flop of chains 64 and 65
is on eth_clk, and its scan input then needed 171 ps for shift hold while the functional bound of
a crossing from core_clk left it 174 ps, counted from the mean arrival of core_clk:

.. code-block:: text

   u_eth_cdc.storage[2][9]$_DFFE_PP_/SI   shift SS hold -19.3 ps (flat), func SS setup +15.5 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The routing stage now sets the root chains again on the extracted routes, one move each by the
mean delay of a root buffer, before its last repair. The hold buffers of the earlier stages still
stood on that path afterwards and broke its functional bound in flat timing, by 5.1 ps at SS,
where the flow's own report, with both corners in one session, read it 18 ps easier. In the
functional mode a scan input whose chain starts on the Ethernet side is now timed against
eth_clk, so that it is no crossing.

Lockup latches
--------------

The chains pass between trees through 27 lockup latches, three in each partition and three at
the top, each clocked by the tree that launches into it. Flat timing in mode shift, worst over
all of them:

=================================== ================== ==================
path                                SS                 FF
=================================== ================== ==================
into a latch, hold                  +58.7 ps           +24.4 ps
into a latch, setup                 +4,563.9 ps        +4,633.5 ps
out of a latch, hold                +5,043.1 ps        +5,006.7 ps
=================================== ================== ==================

The passage from the core side to the modulator side of each partition (``scan_lockup_2``) opens
on the falling edge of core_clk's tree, 5,315 to 5,358 ps into the cycle at SS, and the next
flip-flop takes the bit at the following edge of its own tree, 319 to 340 ps into its cycle. So a
passage holds whichever of its two trees is later by up to half the shift period, and the
difference between the levels' trees does not reach it. The six paths between the trees that
the partition's repair now pads meet hold by +289.8 ps at SS and +96.9 ps at FF, worst in
``u_cg2``, since the same source latencies serve every corner.

Results
-------

Flat timing, check-clocks and check-hold-buffers on the final layouts of both levels, extracted,
with clocks propagated:

=============================== ============================== ==============================
figure                          before                         after
=============================== ============================== ==============================
flat hold, func SS / TT / FF    +30.4 / +20.4 / +12.3 ps       +30.9 / +20.6 / +12.5 ps
flat hold, shift SS             -193.4 ps (u_cg3)              +30.9 ps
flat hold, shift TT             -153.1 ps (u_cg3)              +20.6 ps
flat hold, shift FF             -135.2 ps (u_cg3)              +12.5 ps
flat setup, func SS             +0.2 ps                        +2.0 ps
core_clk insertion, skew, SS    612.8 ps, 43.2 ps              578.5 ps, 34.8 ps
core_clk insertion, skew, TT    440.7 ps, 40.2 ps              418.7 ps, 27.7 ps
core_clk insertion, skew, FF    342.3 ps, 37.9 ps              328.4 ps, 28.4 ps
mod_clk insertion, SS           181.4 to 365.3 ps              319.8 to 340.6 ps
mod_clk insertion, TT           128.7 to 274.1 ps              217.9 to 256.1 ps
mod_clk insertion, FF           99.4 to 220.2 ps               161.9 to 204.8 ps
mod_clk skew in a partition     at most 5.0 ps                 at most 17.3 ps (u_cg6, SS)
hold buffers, partition         1,455 cells, 2.6%              1,301 cells, 106.4 um2, 2.3%
hold buffers, top               5,841 cells, 6.6%              7,200 cells, 609.9 um2, 7.9%
top flow report, shift SS hold  -9.7 ps (tns -13.4 ps)         +30.9 ps
partition flow, shift hold      +16.2 ps (FF)                  +40.3 / +25.4 / +16.2 ps
=============================== ============================== ==============================

The "before" figures are those of the layouts on which this work started, timed by the same
scripts. The top's hold buffers grew from 6.6 to 7.9% of its standard-cell area, within the 10%
target. Where the new ones stand was not broken down.

Each partition's pin now sees core_clk 288 to 307 ps and mod_clkK 160 to 189 ps after the ports
at SS, within the budgets of the partition's shift constraints at the registers (at most 595 and
at least 313 ps). Where the last stretch of a trunk is longest, the partition's pin gets a slow
edge: 114.5 ps at TT at ``u_cg6/u_gate_mod.u_icg/CLK``, where the constraints set no limit.

The sign-off command's timing group passed on the partition (setup +15.8 ps, hold +15.9 ps,
clocks, electrical, constraints and exceptions in both modes). On the top, with the partition's
views, its sessions in mode shift met hold by +30.9, +20.4 and +12.4 ps at SS, TT and FF, and in
the functional mode at TT by +22.5 ps (setup +274.6 ps). Its functional sessions at SS and FF and
its verdict had not come in when this was written.

Not run here: the whole sign-off command at either level, DRC and LVS of the rebuilt top, the
scan shift and reset simulations on the new netlists, and the idle power, whose open item stays.
The layouts were built with the constraints' walk written with ``get_nets -of_objects``, which
the layout tool takes and the sign-off timer does not; the walk now finds the net by the port's
name and gives the same clocks.

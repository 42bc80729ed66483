Physical plan
-------------

Both levels go through the same flow: synthesis, floorplan, power grid, scan swap, global
placement, chain stitching and detailed placement, one script a stage, each leaving a database
and a DEF. The partition is hardened once and placed eight times in the top, unmirrored or
mirrored about its vertical axis. The targets below are checked by the floorplan check after
placement, and the constraints by the sign-off command's early run.

Top floorplan
~~~~~~~~~~~~~

The die is square. The logic band (ingress, writer, registers) lies along the north edge under
the Ethernet, timestamp, APB, clock, reset and test pins. Below it the die is split into a west
and an east half, each holding four channel groups:

* Two rows of bank pairs, north and south, the pairs of groups 0 and 2 (4 and 6) on the west side
  of the half and those of groups 1 and 3 (5 and 7) on the east side.
* One column of four partitions between the pairs, groups 0 to 3 (4 to 7) from north to south,
  each lying flat (3:2, wider than tall), two beside each macro row, so that each partition
  stands beside its own pair.

Every macro stands upright with its pin edge towards its partition. The west pairs are turned
(R180), so that their pins face east and their read data pins lie at the top, nearest the upper
partition of the row. The east pairs stand as drawn (R0), with their read data at the bottom,
nearest the lower one. The partitions of groups 0, 2, 4 and 6 stand as drawn with their ``buf_``
pins west, and those of groups 1, 3, 5 and 7 are mirrored (MY) so that their ``buf_`` pins face
east. The bank port registers (``fbuf_port``) are placed in the pin channel beside each macro. The
outer macro of a pair reaches its partition over the inner one, on M5 and above.

The modulator ports of group K, with ``mod_clkK`` and ``mod_rst_nK``, take the K-th eighth of the
south edge, group 0 at the west end. The middle two eighths of each half lie under its column,
and the outer two mostly under the macros beside it, where the pins are placed at the end nearest
the column. The outputs of the upper partitions run south over the lower ones on M7.

The two halves side by side set the die's side. The column of flat partitions (342 um) is about
as tall as the two macro rows (339 um), so the band takes the rest of the height, 97.2 um. That is
more than the top's own cells need (7,131 um2 of standard cells in run ``trunk_top``, the
bank ports among them in the pin channels), but it is not a margin added to square the die: it
is what a square of the halves' width leaves above the tiles. The other arrangement that follows
the data flow, sixteen macros in one row under the band with two rows of flat partitions south of
it, is set by four partitions side by side with a pin channel between each pair of facing
``buf_`` edges, at least 456 um square, with a band of over 100 um.

The first layouts stood the partitions upright (76.7 x 113.9 um). Four of them made a column of
473 um against 339 um of macro rows, which set the die at 512.73 um square with empty margins at
its west and east edges.

A floorplan whose two macros of a pair face each other across one pin channel, with the inner
macro's back 1.62 um from its partition's ``buf_`` pins, needs two pin channels and two narrow gaps
a half where this one needs four channels, and would hold a partition of up to 125.66 um within
200,000 um2. With a core_clk trunk of its own to each partition it was laid out on the partition
of the RTL of commit eabf5e0 and on the present one (run record Facing pairs and partition clock
trunks). On the present one it gave 458.46 um square, but missed setup by 42.8 ps from the latest
partition's outputs and left 54 pins over the slew limit, so it is not the flow's floorplan.

Sizes and margins
~~~~~~~~~~~~~~~~~

The partition is 3:2 lying flat, its outline (core and margins) within a site. Its core area is the
cell area of the netlist as it will stand after the scan swap (every DFFHQN counted as its SDFH
twin, every asynchronous flip-flop with its scan multiplexer), grown by what the clock tree,
repair and taps added in an earlier layout, at 58% utilization. The top's width is two halves of
four macros, four pin channels and one partition, so its square stays within 200,000 um2 only
while the partition is at most 115.776 um wide. The restamp's held PCRs and its 32 offset
entries need a core of about 137.5 um at 58%, so the cap is 138 um, and the top's square grows
past its goal with the partition.
A core that needs more still takes height instead, down to a width over height of 1.49, and then
stands above 58%, up to 59%.

.. code-block:: text

   core area   = scan-inserted cell area x 1.075 / 0.58
   die height  = h with (1.5 h - 0.54 um) (h - 0.54 um) = core area,
                 rounded up to the 0.27 um row
   die width   = 1.5 x die height, to the nearest 0.054 um site
   if wider than 138 um: width 138 um, height for the core area, at most
                 138 / 1.49 rounded down to the row
   core        = die less 0.27 um on every side

The restamp with the held PCRs and the 32-entry offset table has 6,791.4 um2 of cells after the
scan swap, so the partition is 138.00 x 92.34 um (run record Offset table for eight programs a
flow).

The top is sized from the partition's outline and the macro (20.33 x 166.6 um):

.. code-block:: text

   half width   = 4 x 20.33 + 4 x 5.4 (pin channels) + partition width
   rows height  = 2 x 166.6 + 5.4 (gap between the rows)
   stack gap    = (rows height - 4 x partition height) / 3, held to 11.88 to 12 um, rounded down
                  to the row
   column       = 4 x partition height + 3 x stack gap, centred on the seam of the rows
   blocks height = max(rows height, column)
   core side    = max(2 x half width + 5.4, blocks height + 20 um band)
   middle gap   = core side - 2 x half width, at most 12 um
   side margins = (core side - 2 x half width - middle gap) / 2

The stack gap is at least 11.88 um, the widest row multiple under 12 um, because the north-edge
pins of each partition face the south-edge pins of the one above it, and the top reaches both
only through that gap. With 0.54 um the top's global route overflowed there (run
``top_stack_gap_054``), and with 10.8 um the router left 82 shorts where a pin channel enters such
a gap (run record PCR restamp from the recovered clock). The pin channels are 5.4 um,
which leaves 3.2 um of rows between the halos for the port registers of a macro.

Rows stop 1.08 um beside a hard block and 6 um above and below one, so the stack gaps and the
gap between the macro rows hold no cells and keep their tracks for the wires to the partitions'
north and south pins and across the halves. With rows there, repair buffers gathered where a pin
channel crosses those gaps, and the router detoured a net of ``ts_now`` into partition 6 to
41.6 fF between two buffers 28 um apart, 500 ps of slew and 121 ps of negative setup slack (run
``outline_top_noslew``). The partitions' own trees and their drivers then stand in the pin
channels and the band, which makes the top's core_clk tree later (section Clock trees).

The column is then 65.40 um taller than the two rows and reaches 32.70 um past each end. The
placement check in CI holds the placed partition to at most 58%, since the tree and repair are
still to come, and ``make check-targets`` holds the final layout to within a point of 58%. With
the partition of the 32-entry offset table and the top built on it (run record Offset table for
eight programs a flow), these rules give the figures below, as the floorplan stages report them.
The top's square misses its goal by 20.9%.

=============================== ================== ==================
figure                          dsync_cg           dsync_top
=============================== ================== ==================
scan-inserted cell area         6,791.4 um2
die                             138.00 x 92.34 um  491.67 um square
core                            137.46 x 91.80 um  487.35 um square
die area (goal)                 12,742.9 um2       241,739 um2 (200,000)
stack gap, middle gap                              11.88 um, 5.45 um
band                                               82.35 um
=============================== ================== ==================

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets come from the top floorplan above. We take a repeated route on M4 to M7
at 0.6 ps/um at SS, an estimate from the reset route of the top's first placement (run
``top_first_place``). At the outline of run ``outline_cg`` the lowest partition's north edge lay
261 um under the band, the band was 95.6 um deep, and a register of the band above its half may
stand up to 110 um to the side, so the longest route from the band was about 466 um (280 ps). At
the present outline it is about 475 um (285 ps); the budgets were kept, and the sign-off runs'
budget and slack checks on the final layouts judge them. Every budget counts from the mean clock
arrival at the registers at both ends, so the top's own skew (at most 80 ps) is part of it, and
the clock insertion is not. Three outputs also open clock gates at the top: ``cred_valid`` the
writer's flow gate of its group, ``cfg_ack`` the register port's access gate, and ``buf_rd_en``
the group's port gate in the pin channel. A gate's clock pin stands ahead of the registers' mean
by the gate and the gated tree below it, which we take as 150 ps at SS, and its enable has an ICG
setup of about 40 ps.

====================================== ===== ======= ==================================================
ports                                  clock max ps  derivation
====================================== ===== ======= ==================================================
``desc_*``, ``ts_now``, ``cfg_*``      core  460     top register 60 ps, band to the lowest partition
inputs                                               up to 466 um (280 ps), skew 80 ps
``desc_en``, ``cfg_rdata``,            core  460     the same route back to the band (280 ps), the top
``cfg_irq``                                          register's setup 30 ps, skew 80 ps
``cred_*``, ``cfg_ack``                core  560     the same route (280 ps), gate setup 40 ps, gate
                                                     clock 150 ps ahead, skew 80 ps
``buf_rd_en``                          core  350     to the port gate beside the macro, at most 130 um
                                                     (78 ps), gate setup 40 ps, gate clock 150 ps
                                                     ahead, skew 80 ps
``buf_rd_row``                         core  250     to the bank port registers in the pin channel, at
                                                     most 130 um (78 ps), setup 30 ps, skew 80 ps
``buf_phase``                          core  250     from a bank port register, 60 ps, 130 um (78 ps),
                                                     skew 80 ps
``buf_rd_data``                        core  360     macro clock-to-output 218 ps (typical view, 240
                                                     with its 10% derate), over the inner macro and a
                                                     channel, at most 60 um (36 ps), skew 80 ps; the
                                                     macro's clock lead on its port registers only
                                                     adds to this
``m_*``                                mod   2,700   the top's budget of 2,440 ps at the south edge,
                                                     plus up to 373 um (224 ps) to it from the upper
                                                     partition's south edge
``scan_in``, ``scan_out`` (func)       core  460     as the north-edge ports; at the top they carry
                                                     nothing and keep 50 ps outside
every port (shift)                     scan  4,000   40% of the shift period
====================================== ===== ======= ==================================================

Every minimum is 0, so hold into and out of the partition is met with the other side's register
at the same clock arrival. The partition leaves 402 ps of the core_clk period to a north-edge
input, whose first register stands right behind the pin, and as much to an output, which comes
straight from a register. The top's modulator budget counts from the mean arrival of mod_clkK at
the partition's registers as well, so the modulator trees' insertion does not enter it.

Constraints
~~~~~~~~~~~

Each level has one common file of clocks, drivers, loads, port budgets, resets and crossings. The
functional mode adds ``scan_en`` and ``test_mode`` held at 0, the shift mode is a file of its own
with ``scan_clk`` on every clock port and both held at 1, and the flow reads the common file with
both left free (design review, R10). In the partition's shift mode the one shift clock is defined
on each clock port apart, with the time at which the top's trees bring it there (section Clock
trees). In the functional mode the scan ports carry nothing and keep 50 ps outside. A top chain
that starts on the Ethernet side takes its ``scan_in`` against eth_clk, since against core_clk
that input is a crossing whose bound leaves no room for the hold buffers of mode ``shift``. All
times are in ps and capacitances in fF.

=========================================== ========================= ==================================
exception                                   bound                     reason
=========================================== ========================= ==================================
every path between two functional clocks    888.888 ps, no hold       asynchronous clocks, each path
                                                                      behind a synchronizer or FIFO;
                                                                      one core_clk period keeps a Gray
                                                                      pointer from changing twice in
                                                                      flight
raw resets                                  10,000 ps, no hold        released through the
                                                                      synchronizer; their paths through
                                                                      the test bypass matter only at
                                                                      the shift clock
``scan_en``, ``test_mode`` (flow only)      10,000 ps, no hold        switch only between shift and
                                                                      capture
=========================================== ========================= ==================================

Inputs are driven by a BUFx2 in the partition and a BUFx4 at the top, and outputs carry 4 fF and
8 fF. Derates are 5% early and late on cells and nets, and 10% on the flow buffer macros, which
have a typical view only.

Power grid
~~~~~~~~~~

The partition has rails on M1 and M2 in every row, M5 straps (0.12 um) and M6 straps (0.288 um)
at a 5.4 um pitch, and its M6 straps are its supply pins. The top repeats that grid in the band
and the channels and adds M7 straps (0.544 um) at a 10.8 um pitch over the whole die. These feed
the partitions through their M6 pins and leave about 88% of the M7 tracks to signals, an estimate
from the straps' width and pitch. The macros' supply pins run along M4 and take the M5 straps that
pass over them.

Above M7 the top carries the current of the chip's bumps on M8 and M9, which hold no signal. The
bumps stand on a 50 um array on each rail, VDD at (25 + 50i, 25 + 50j) um from the die origin and
VSS half a pitch off in both directions, each on a 16 um pad over M9. The array is the chip's and
starts at the die origin, so the two rails alternate every 25 um along both axes. M8 and M9 straps
(1.6 um) are laid out from that array rather than from the rows, nine VDD and VSS pairs to a bump
pitch (5.556 um), so that a strap of the bump's own net runs centred under every bump with one
more on each side inside its pad. Each pad then covers nine crossings of its own net, the same for
every bump, and each bump sits at its place in the array. On the M7 pitch of 10.8 um, which does
not divide 50 um, a bump would land up to 5.4 um off its place and on one strap alone. The M9
straps are the top's supply pins.

The via arrays take cut pitches of their own where pdngen's default breaks a rule: 0.34 by 0.08 um
between M6 and M7, where the default cuts stand 34 nm apart against the 45 nm of the kit's via
spacing, and 0.114 um between M8 and M9, where the default array does not stream as the database
holds it. Between M7 and M8 the default array keeps 46 nm between cuts. Sign-off takes 0.401 ohm a
square on M7 to M9, so a 1.6 um strap has 0.25 ohm/um. The platform gives M8 and M9 no resistance,
which would stop a drop analysis in the flow, and the flow runs none.

The static IR drop is shared as 1% in a partition and 2% at the top, since the drops add.
Sign-off feeds each level where its current enters in the chip, not along every strap:

* The top at its bumps. Each bump feeds the nine crossings under its pad
  (``scripts/bump_sources.py --pad 16 --below M8``).
* The partition at the crossings of the top's M7 straps over its M6 pins, in its own coordinates
  (``scripts/crossing_sources.py``), which the script holds to the vias that the top has there.

The eight copies of the partition sit at different offsets against the M7 pattern, and four of
them are mirrored, so they see four patterns (top of commit 671feb8, after its power grid; later
commits changed where the rows stop, not the straps or the blocks):

================ ========================== ==========================
copies           VDD crossings, furthest    VSS crossings, furthest
                 point of a pin from one    point of a pin from one
================ ========================== ==========================
u_cg0, u_cg2     140, 9.62 um               140, 10.71 um
u_cg1, u_cg3     140, 9.60 um               140, 10.69 um
u_cg4, u_cg6     154, 5.40 um               140, 10.50 um
u_cg5, u_cg7     154, 5.40 um               140, 10.47 um
================ ========================== ==========================

Sign-off takes the crossings of u_cg0 and u_cg2, whose pins lie furthest from a crossing on
both rails. The partition then drops 0.26% (1.85 mV) at its own sign-off power of 7.82 mW (run
record Partition: whole sign-off run at the final outline). On the upright outline it dropped at
most 0.33%. The top dropped 0.77% on the upright die, 0.53% on the final outline before the
trunk placement (run record Top: whole sign-off run at the final outline) and 0.57% on its final
layout (run record Top: whole sign-off run after the trunk placement).

Scan chains
~~~~~~~~~~~

Every DFFHQN becomes its SDFH twin after the floorplan. The reset synchronizers' asynchronous
flip-flops keep their cell and get an AO22 multiplexer on ``scan_en`` in front of D. After global
placement the flip-flops are stitched into nine chains in the partition, from ``scan_in[8:0]``
to ``scan_out[8:0]``, and eight at the top, from ``scan_in[79:72]`` to ``scan_out[79:72]``. The
partition chains reach the other 72 top ports through the RTL. The partition took a ninth chain
with the 32-entry offset table, whose 8,586 flip-flops would have needed chains of 1,074 in eight.

* Flip-flops are ordered tree by tree (the clock net at their pins before the tree is built), and
  within a tree along 5 um columns, down one and up the next. The order is cut into equal chains,
  at most 1,000 flip-flops each.
* Trees follow their clock ports in the order core_clk, mod_clk in the partition and eth_clk,
  core_clk, apb_clk at the top, so a chain passes only between clocks whose crossings the
  constraints already bound.
* A DLLx1 lockup latch, clocked by the launching tree, stands wherever a chain passes to another
  tree. The latch is open while that clock is low, so the bit waits half a shift period at the
  passage, and the passage holds whichever tree is the later one by up to 5 ns. Flat timing
  checks the passages in every instance of the partition.
* No chain ends inside a synchronizer, since its stage would then also drive a port, and no
  chain passes to another tree right after a synchronizer's inner stage, whose lockup latch
  would be a second load on that stage. Such a stage trades places with the nearest earlier
  flip-flop of its tree.
* Every chain starts on the core side. The partition's last chain ends on the modulator side, and
  in mode ``shift`` its ``scan_out`` is timed against the modulator's clock.

SDFH has only QN, so every chain inverts at each flip-flop.

Clock trees
~~~~~~~~~~~

The trees are built on the placed database of each level, under a skew limit of 40 ps, with
buffers only, and with the root clock gates left where the RTL puts them. Trunks run on M4 and
above. The leaves aim at 37.5 ps at the registers, the libraries' own edge. The top takes each
partition's clock pin as a sink with the tree delay of the partition's timing view, so core_clk is
balanced over both levels at once.

The insertion targets are shared between the levels as below, at SS. The partition's own trees
are those of its layout with a sharp edge at its pins, and the top brings each clock to the
partition's pin within what is left. Where the top's last buffer drives a longer way to the pin,
the slower edge lengthens the partition's tree and the pin is reached that much earlier, so the
registers stay within their targets.

=========== ====================== ==================== ==================================
clock       target at registers    partition's tree     top, port to the partition's pin
=========== ====================== ==================== ==================================
core_clk    595 ps                 285 ps               at most 310 ps
mod_clkK    315 to 350 ps          150 ps               165 to 200 ps
=========== ====================== ==================== ==================================

* At the top every sink cluster is driven by a BUFx6f. Left to choose, the tree builder drove
  each partition's clock pin through a BUFx2 of its own, and core_clk reached 613 ps (run record
  Clock insertion budgets and shift hold across the hierarchy).
* Each SRAM's clock pin leaves its net while the tree is built, since the tree builder would
  otherwise give the macros a branch of their own. It then hangs on the net two buffers above the
  leaf that clocks most of its ``fbuf_port`` registers, through a BUFx6f at the pin. The macro is
  clocked ahead of the registers that feed it, which helps its 50 ps hold requirement. The driver
  of that net also drives the wire to the macro and is made a BUFx12f at least. A BUFx2 there
  once gave that wire 190 ps of slew and put the 18 registers below it 70 ps behind the rest
  (same record).
* The two macros and the two ports of a group sit behind the group's clock gate. Where the gate's
  tree over their registers has only two levels, the climb stops on the net below the gate.
  Hung on the gate's own output, the two macros' wires loaded its ICGx1 with 15 fF, and its
  240 ps of slew put that group's ports up to 130 ps behind the rest of core_clk (run record Bank
  port gates and the modulator trunks).
* Each modulator clock reaches only its partition, from its port on the south edge, and the
  about 330 um to the upper partition of its column bind its target. The trunk's wires are held
  to M6 and M7 at twice the layers' width, since the router had put a third of that way on M5.
  The tree builder puts a buffer in front of the lone partition pin at the end of each trunk,
  where it only adds its own delay. It goes where the buffer before it is a BUFx12 or stronger,
  which then drives the rest of the way. The trunk's buffers are then placed up the pin channel
  beside the partition's column that gives the shorter way from the port to the pin, evenly from
  the channel's foot and at most 100 um apart, and a BUFx12f is added where the tree builder's
  would stand further apart. The root chain stands beside the trunk's first buffer. Where the
  tree builder and the legalizer had put them, the first buffer stood in the channel nearest the
  port and the next in the partition's other channel, which cost the trunks to u_cg1 and u_cg5
  about 110 um of wire each, and the last stretch to u_cg4 was 140 um long. A chain of BUFx2 at
  the trunk's foot brings the insertion, with the partition's own tree as its view gives it, up
  to the 322 ps at SS that the top's settings aim at, within half a buffer. Flat timing reads up
  to 23 ps more than the view, and the partitions land between 317.1 and 344.6 ps (run
  ``trunk_flat``).
* In mode ``shift`` one clock reaches every clock port. The Ethernet and APB trees are much
  shorter than core_clk's, so their roots get a chain of BUFx2 up to the mean arrival of core_clk
  at SS, and the crossings between them hold there too.
* The root chains are set on the placement estimates and set again on the extracted routes, since
  the estimates put the long core_clk tree later than extraction does while the chains are mostly
  cell delay. On an upright layout the mean arrival was 656 ps at SS on the estimates against
  589 ps after extraction (run record Clock insertion budgets and shift hold across the
  hierarchy).
* The port budgets are taken again from the mean arrival of the built tree before any repair.
* The top's share misses its budget. On the layouts of the held PCRs (478.17 um square) the own
  clock check reads core_clk's insertion at 730.0 ps flat at SS, with 48.5 ps of skew and 337 to
  339 ps of it inside the partition (run ``held_flat``); at the outline of commit eabf5e0 it was
  674.4 ps, and a mean of 627.7 ps at the smaller outline before (run ``trunk_flat``). No row
  stands in the gaps between stacked blocks, so the tree's buffers for the partitions'
  north-edge pins and the south row's port gates stand in the pin channels, and every trunk grows
  with the die.

In mode ``shift`` a partition sees the one shift clock arrive at its two clock ports at different
times: by the budgets above, core_clk comes up to 145 ps after mod_clk at SS. The partition's
shift constraints define the clock on each port with such arrivals as source latencies (325 and
170 ps, taken with the upright outline's trees of 270 and 145 ps in run record Clock insertion
budgets and shift hold across the hierarchy), so that its own hold repair pads the few paths from
the modulator side into the core side (the output FIFO's read pointer and the modulator's status
into their synchronizers) for the whole difference, in every instance alike. They assume 155 ps
of difference, 10 ps more than the budgets above leave, and the trees are faster at TT and FF,
where the same figures only add hold delay. In the functional mode these paths are crossings
under their 888.888 ps bound, and the padding leaves them well inside it.

Clock slew
~~~~~~~~~~

Every pin of every clock tree (buffers, gates, muxes, and the clock pins of registers, latches
and macros) is held to 100 ps at every corner and in both modes, by ``set_max_transition
-clock_path`` in each level's constraints. The limit is about a quarter of core_clk's high phase
(444 ps), so that the clock gates and lockup latches, which act on both edges, always see a full
pulse, and it keeps the on-chip variation of a stage, which grows with its input edge, small
against the 80 ps skew budget. The leaves are built far sharper (37.5 ps). The limit binds where
one cell drives a long wire: the trunks to the partitions and the root chains. On the upright
outline, with no limit set, the worst clock-path slew was 157 ps at SS, where the modulator root
chain of group 2 drove its trunk with a BUFx2 (run record Closure at the final outline). On the
layout with the trunks up the pin channels it is 89.9 ps, at an SRAM's clock buffer (run
``trunk_flat``). Flat timing writes the slew of every clock pin of both levels at SS, TT and FF in
both modes, and ``make signoff`` fails where one is over.

Repair
~~~~~~

Setup and hold are repaired at SS and FF in the flow's constraints and in mode ``shift``
together, with a hold margin of 15 ps in the partition and 10 ps at the top. Setup is repaired
after the tree and on the global routes. Hold is repaired after the tree and then only on the
extracted routes, in the ECO stage on the routed database. On the upright outline the hold
repair on the global routes padded core_clk paths at the top for a skew that extraction does not
show: the top's hold buffers came to 8.6% of its standard cells with it and 3.6% without it, with
hold still met at FF (run ``top_no_groute_hold``). At the final outline, with repair on the
extracted routes only, they are 7.55% (run ``outline_top``) and 7.25% with the trunk placement
(run ``trunk_top``).

At the top the ECO stage repairs setup and hold with a setup margin of 15 ps. Sign-off's
extraction read a crossing from a partition's last scan chain to its ``scan_out`` port 10.7 ps
later than the flow's, where the hold repair for mode ``shift`` had padded it close to its bound
(run ``trunk_top_first``). The partition keeps no margin.

Routing and hand-off
~~~~~~~~~~~~~~~~~~~~

The partition routes signals on M2 to M6 and the top on M2 to M7. A global route that ends with
overflow stops the stage, as does any marker of the router or antenna violation after detailed
routing. The ECO stage then extracts the routed database, moves the root chains once more,
repairs setup and hold, routes the changes and fills the rows with FILLER cells of each threshold
implant, under the same route checks.

The final stage writes the database and DEF ahead of the extraction, which drops the router's
patches, then the netlist without fillers and one SPEF, since the kit's extraction rules hold a
single model for every corner. The GDS is the final DEF with the platform's layer map and cell
layouts, and at the top the partition's own GDS. Pin shapes are also drawn on the routing
datatype. Each level's abstract and its Liberty at SS, TT and FF are written from the extracted
final database, one corner a session, from the functional constraints without the port drivers.
The top is built against the partition's final views. ``make handoff`` collects GDS, LEF,
Liberty, netlist, SPEF and constraints of both levels in ``build/handoff``.

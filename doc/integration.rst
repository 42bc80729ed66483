Ripollet-DSYNC integration notes
================================

``dsync_top`` is delivered as a hard macro, 478.17 um square in the layouts of the RTL of commit
161ef29, with its eight ``dsync_cg`` partitions and sixteen flow buffer SRAMs inside. These notes give what chip integration needs to
place it, feed it, clock it and time it. The ports and registers are specified in the
Ripollet-DSYNC interface, and the structure behind them in the Ripollet-DSYNC specification
(chapter Physical plan for the sizes and budgets derived here).

Views
-----

``make handoff`` builds both levels from committed files and collects their views under
``build/handoff/LEVEL/``. Nothing there is committed. The partition's views are what the top was
built and timed against, and are needed only to repeat the top's implementation or to time it
flat.

======================= ================================================ ==========================
file                    content                                          from
======================= ================================================ ==========================
``LEVEL.gds``           layout with the cells' layouts merged in, and    final DEF
                        at the top the partition's GDS
``LEVEL.lef``           abstract: outline, signal and supply pins, and   final database, extracted
                        every layer of the level closed over its outline
``LEVEL_ss.lib``        timing model at SS, TT and FF, each written in   final database, extracted,
``LEVEL_tt.lib``        a session with one corner loaded, from the       mode func
``LEVEL_ff.lib``        functional constraints without port drivers
``LEVEL.v``             final netlist, fill cells left out               final database
``LEVEL.spef``          parasitics of the final routing                  final database
``LEVEL_func.sdc``      constraints of the functional mode               sign-off constraints read
``LEVEL_shift.sdc``     constraints of the shift mode                    on the extracted final
                                                                         layout
======================= ================================================ ==========================

The kit's extraction rules hold one process corner, so one SPEF serves SS, TT and FF. The SDC
files are the sign-off constraints of each mode as the layout tool reads them on the extracted
final layout and writes them back, with every port budget's reference pin (the register clock pin
nearest the mean arrival of its clock) and every figure resolved. They need no procedure of the
project and name only ports, clocks, library cells and leaf pins of the netlist. Read back on the
final layouts at SS, they give every endpoint the same slack as the sign-off constraints. At TT
and FF the port budgets differ, because sign-off picks each budget's reference pin again at each
corner and the hand-off file keeps the one of SS: a port's slack moves by up to 21 ps in the
partition and 77 ps at the top, and every endpoint still meets timing (worst hold +10.98 ps, top,
mode shift, FF). Run record Hand-off constraints against the sign-off constraints has the
comparison, made on the layouts of release 1.0 and not repeated since.

The SRAMs are ``fakeram7_2048x39`` of the ASAP7 kit, which ship with a typical view only. The
constraints derate them by 10% early and late at every corner. Every figure below that involves
them (the bank read paths, their hold at the macros' pins, and the top's power) rests on that
view and is an estimate.

Placement
---------

The macro must be placed as drawn or mirrored, never turned. Its signal pins lie on M5 on the
north and south edges. The abstract closes M1 to M9 over the whole outline, so the chip
routes to the pins at the edges and connects supplies to the M9 straps only.

=================== ============ ===================================================================
edge                layers       ports
=================== ============ ===================================================================
north               M5           ``eth_*``, ``ts_count``, ``apb_*``, ``core_clk``, ``core_rst_n``,
                                 ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
south               M5           ``modK_t*``, ``mod_clkK``, ``mod_rst_nK``, group K in the K-th
                                 eighth of the edge from the west
east, west                       none
=================== ============ ===================================================================

Inside, the die is split into a west half (groups 0 to 3) and an east half (groups 4 to 7) under a
88.3 um band of the top's own logic along the north edge. Each half holds one column of four
partitions, lying flat, between two rows of SRAM pairs. Positions are the lower left corners of
the placed blocks in um (final DEF).

============== ================ =========== ======================================================
block          position         orientation note
============== ================ =========== ======================================================
``u_cg0``      53.664, 300.240  R0          west column, north; ``buf_`` pins face west
``u_cg1``      53.652, 200.880  MY          ``buf_`` pins face east
``u_cg2``      53.664, 101.520  R0
``u_cg3``      53.652, 2.160    MY          west column, south
``u_cg4``      293.328, 300.240 R0          east column, north
``u_cg5``      293.364, 200.880 MY
``u_cg6``      293.328, 101.520 R0
``u_cg7``      293.364, 2.160   MY          east column, south
``u_ramK_J``   2.160 to 455.676 R180 or R0  two rows of eight macros (20.33 x 166.6 um), pins
                                            facing the partition of group K; west pairs R180,
                                            east pairs R0
============== ================ =========== ======================================================

Every gap between two hard blocks is at most 12 um (11.88 um at the widest by the own outline
check). The rows of standard cells stop 1.08 um beside a block and 6 um above and below one, so
the gaps between stacked blocks carry only wires.

Supplies
--------

The top's supply pins are its M9 straps, VDD and VSS, 1.6 um wide, nine pairs to a bump pitch
(5.556 um) across the whole die, with M8 straps of the same pattern under them. M7 straps
(0.544 um at a 10.8 um pitch) feed the partitions through their M6 straps, which are the
partition's supply pins, and M5 straps feed the SRAMs' M4 pins. The top expects the chip's bumps
on a 50 um array on each rail, each on a 16 um pad over M9: VDD at (25 + 50i, 25 + 50j) um from
the die's origin and VSS half a pitch further in both directions. Every pad then covers nine
crossings of its own net's M8 and M9 straps.

The static drop budget is 3% of the supply, shared as 2% in the top and 1% in each partition,
since the drops add. Sign-off feeds the top at the bump crossings and the partition at the
crossings of the top's M7 straps over its M6 pins.

========== ================ ========= =========================================================
level      budget           drop      run
========== ================ ========= =========================================================
dsync_top  2%               0.57%     Top: whole sign-off run after the trunk placement
dsync_cg   1%               0.28%     ``offset_cg_signoff`` (run record Offset table for eight programs a flow)
========== ================ ========= =========================================================

Each SRAM counts at 5 mW in the top's power and drop, as the specification's limits set it.

Clocks
------

Every clock enters at a pin of its own, and its tree is inside the macro. The chip's clock source
must treat each pin as a sink with the insertion below, which is counted at SS from the pin to
the mean arrival at the registers of both levels, the partitions' own trees included. The figures
of this section come from the own clock check on the layouts of the RTL of commit 232dc29 with
the flow of commit a6475a4 (run ``offset_flat``, run record Offset table for eight programs a
flow). The targets of core_clk and of six modulator clocks are missed.

============ ============ ============ ====================== =====================================
clock        period       target       final layout (SS)      reaches
============ ============ ============ ====================== =====================================
core_clk     888.9 ps     595 ps       769.4 ps, skew 44.6    every register of the top and the
                                                              partitions, skew at most 100 ps
eth_clk      2,560 ps                  745.7 ps               the ingress side, asynchronous
apb_clk      10 ns                     756.0 ps               the register port, asynchronous
mod_clkK     4,882.8 ps   315 to 350   328.0 to 471.6 ps      partition K only, asynchronous, skew
                          ps                                  at most 80 ps in the partition
============ ============ ============ ====================== =====================================

The partition's own share at SS is 354.1 to 356.7 ps of core_clk and 212.2 to 217.6 ps of mod_clk,
the latter depending on the edge that the top brings to the pin. The partition's
Liberty views carry that latency. Every pin of every tree is held to 100 ps of slew at every
corner in both modes.

In mode ``shift`` one 100 MHz clock (``scan_clk``) must drive every clock port. The Ethernet and
APB trees get delay at their roots up to the mean arrival of core_clk, so that chains may pass
between the trees, and a partition may see its two clock ports reached at different times (the
partition's shift constraints allow for mod_clk leading core_clk by up to 155 ps at SS).

Resets
------

All resets are active low, assert asynchronously and are released through a synchronizer in
every domain that they clear. Each must be held for at least 40 ns, four cycles of apb_clk, and
each may be pulsed alone (interface, section Resets). With ``test_mode`` at 1 every synchronizer
is bypassed, and the raw resets must then stay released while the chains shift.

Port budgets
------------

The budgets outside the macro are the specification's and are held in each mode's constraints.
Each is counted from the mean arrival of its clock at the registers behind the port, so the chip
must launch and capture them against the clock pin plus the insertion delay above. Every minimum
is 0.

======================================= ===================== ============= ====================
ports                                   outside the macro     clock (func)  mode shift
======================================= ===================== ============= ====================
``eth_*``                               1,150 ps input        eth_clk       1,150 ps
``ts_count``                            310 ps input          core_clk      310 ps
``apb_*``                               4.0 ns each way       apb_clk       4.0 ns
``modK_t*``                             2,440 ps output       mod_clkK      2,440 ps
``scan_in``, ``scan_out``               50 ps                 core_clk      4.0 ns
======================================= ===================== ============= ====================

In mode ``shift`` every budget counts against ``scan_clk``. In the functional mode the scan ports
carry nothing and keep 50 ps outside. Inputs are driven by a BUFx4 and outputs load 8 fF. The
partition's own budgets, from the top's floorplan, are derived in the specification (section Port
budgets of the partition): 460 ps for the north-edge ports, 560 ps for the outputs that open clock
gates at the top, 250 to 360 ps for the bank ports and 2,700 ps for the modulator outputs.

Scan chains
-----------

There are 80 chains, ``scan_in[n]`` to ``scan_out[n]``. Partition ``u_cgK`` holds chains 9K to
9K + 8, and the top's own flip-flops chains 72 to 79. The chain lengths and lockup latches are
those that the scan shift check reads from the final netlists of the layouts of the 32-entry
offset table (run record Offset table for eight programs a flow).

============ ======== ========================= ================ =====================================
level        chains   flip-flops a chain        lockup latches   clock order along the chains
============ ======== ========================= ================ =====================================
dsync_cg     9        962 (958 in the last)     41               core_clk, then mod_clk
dsync_top    8        938 (937 in the last)     24               eth_clk, core_clk, apb_clk
============ ======== ========================= ================ =====================================

A chain holds at most 1,000 flip-flops, 76,735 in all. The scan flip-flops (SDFH) have an
inverting output only, so a chain's output is its input delayed by the chain's length and
inverted when that length is odd. A DLLx1 lockup latch, clocked by the launching tree, stands
wherever a chain passes to another tree. Every chain starts on the core side, and the partition's
last chain ends on the modulator side, so its ``scan_out`` is timed against mod_clk in mode
``shift``. ``test_mode`` at 1 bypasses every reset synchronizer and ``scan_en`` at 1 opens every
clock gate and makes every flip-flop shift.

Timing at hand-off
------------------

Hold-buffer area is read from each final layout (``make check-hold-buffers``), against the cell
area without taps and fill. Each level's hold slack is the sign-off command's, over the three
corners of each mode, the top's with the partition's views. The last two rows are flat timing of
both levels with the partition's netlist and parasitics in all eight instances (``make
flat-timing``).

=============== ========================== ============= ========= ========= =========
level           hold buffers               mode          SS        TT        FF
=============== ========================== ============= ========= ========= =========
dsync_cg        1,726 cells, 1.9%          func          +39.7 ps  +26.7 ps  +16.2 ps
                                           shift         +39.7 ps  +26.7 ps  +16.2 ps
dsync_top       6,007 cells, 7.3%          func          +31.9 ps  +21.6 ps  +13.9 ps
                                           shift         +31.9 ps  +21.6 ps  +13.9 ps
both, flat                                 func          +34.0 ps  +21.9 ps  +14.1 ps
                                           shift         +12.5 ps  +2.7 ps   -4.4 ps
=============== ========================== ============= ========= ========= =========

Every figure of the table comes from the layouts of the RTL of commit 232dc29 with the flow of
commit a6475a4, the macros handed over: the partition's whole sign-off run
(``offset_cg_signoff``), the top's electrical and slack checks with the partition's views
(``offset_top_quick``), and flat timing (``offset_flat``), in the run record Offset table for eight
programs a flow. Flat timing misses hold at ``scan_out[62]``, the port of ``u_cg6``'s last chain,
in mode shift at FF, which the top's timing with the partition's views does not see. The design
is not signed off; the open items are listed in section Open of the repository's front page.

Ripollet-DSYNC integration notes
================================

``dsync_top`` is delivered as a hard macro with its eight ``dsync_cg`` partitions and sixteen
flow buffer SRAMs inside. These notes give what chip integration needs to place it, feed it,
clock it and time it. The ports and registers are specified in the Ripollet-DSYNC interface, and
the structure behind them in the Ripollet-DSYNC specification.

Views
-----

``make handoff`` builds both levels from a clean checkout and collects their views under
``build/handoff/LEVEL/``. The partition's views are what the top was built and timed against, and
are only needed to repeat the top's implementation or to time it flat.

================================ ================================================================
file                             content
================================ ================================================================
``LEVEL.gds``                    the layout, cells and macros merged in
``LEVEL.lef``                    abstract: outline, pins, and every routing layer of the level
                                 closed over its outline
``LEVEL_ss.lib`` ..              timing model at SS, TT and FF, each written in a session with one
                                 corner loaded, from constraints without port drivers
``LEVEL.v``                      final netlist
``LEVEL.spef``                   parasitics extracted from the final layout
``constraints/``                 ``common.sdc`` with ``func.sdc`` and ``shift.sdc``, the two
                                 sign-off modes
================================ ================================================================

The SRAMs are ``fakeram7_2048x39`` of the ASAP7 kit, which ship with a typical view only. Every
timing figure that involves them rests on that view and a 10% derate, and is an estimate.

Placement
---------

The macro is square and must be placed as drawn or mirrored, never turned. Ethernet, timestamp,
APB, the core clock and reset and the test ports sit on the north edge. The eight modulator
ports leave on the south edge, group 0 at the west end, each with its own clock and reset. All
pins are on M5. The macro uses every routing layer up to M7 over its
whole outline. Its M8 and M9 supply straps leave the tracks between them to the chip's routing.

Supplies
--------

The top's supply pins are its M9 straps (VDD and VSS). M8 and M9 straps, 1.6 um wide, run at a
ninth of the bump pitch over the whole die, and M7 straps below them feed the partitions through
their M6 pins. The chip's bumps are expected on a 50 um array on each rail, each on a 16 um pad,
VDD bumps 25 um from the die's origin in both directions and VSS bumps half a pitch further, so that
every pad covers nine crossings of its own net's M8 and M9 straps. Sign-off computes the static
drop from those crossings. The drop budget is 3% per rail, of which 2% is spent in the top and 1% in
each partition, and each SRAM is counted at 5 mW.

Clocks and resets
-----------------

Every clock enters at a pin of its own. Their trees are inside the macro, built to the insertion
delays below, and the chip's clock source must treat each pin as a sink with that latency.

============ ============ ============ ================================================================
clock        period       insertion    note
============ ============ ============ ================================================================
core_clk     888.9 ps     595 ps       to every register of the top and the partitions, 100 ps skew
eth_clk      2,560 ps                  asynchronous to every other clock
apb_clk      10 ns                     asynchronous
mod_clkK     4,882.8 ps   350 ps       one for each group K, asynchronous, 80 ps skew in the group
============ ============ ============ ================================================================

Every reset is asserted asynchronously and released through a synchronizer in each domain that it
reaches. Each must be held for at least 40 ns, and each may be pulsed alone, in which case the
specification (section Resets) gives what the other domains see.

Port timing
-----------

The budgets outside the macro are part of the specification and are held in ``common.sdc``. Each
is counted from the mean arrival of its clock at the registers behind the port, so the chip
must launch and capture them against the clock pin plus the insertion delay above.

======================================= ======================== ==================================
ports                                   outside the macro        clock
======================================= ======================== ==================================
``eth_*``                               1,150 ps input           eth_clk
``ts_count``                            310 ps input             core_clk
``apb_*``                               4.0 ns each way          apb_clk
``modK_t*``                             2,440 ps output          mod_clkK
``scan_in``, ``scan_out``               50 ps in functional mode core_clk
======================================= ======================== ==================================

Inputs are modelled as driven by a BUFx4 and outputs as loaded with 8 fF.

Test
----

``test_mode`` at 1 bypasses every reset synchronizer, and ``scan_en`` at 1 opens every clock gate
and makes every flip-flop shift. In shift, one 100 MHz clock must reach every clock pin. There are
72 chains, ``scan_in[n]`` to ``scan_out[n]``: 64 through the partitions (eight in each) and eight
through the top's own flip-flops. Each chain holds at most 1,000 flip-flops. The scan flip-flops
have an inverting output only, so a chain inverts at every flip-flop, and its output is the input
delayed by the chain's length and inverted when that length is odd. A lockup latch stands wherever
a chain passes between clock trees.

Timing at hand-off
------------------

Hold-buffer area is read from each final layout (``make check-hold-buffers``). The partition's
hold slack is the sign-off command's, over both modes (run record cg_signoff_final), and the top's
is the sign-off command's with the partition's views (run record Top: second whole sign-off run).
The last two rows give the worst of every register of the top and its partitions, timed flat
with the partition's netlist and parasitics in all eight instances (``make flat-timing``), on the
partition's layout of commit 93b0345 and the top's of commit ba96d56.

=========== ======================== ========= ========= =========
level       hold buffers             SS        TT        FF
=========== ======================== ========= ========= =========
dsync_cg    1,177, 2.2% of cell area +40.4 ps  +25.9 ps  +16.0 ps
dsync_top   7,929, 8.6% of cell area +37.5 ps  +22.7 ps  +13.0 ps
both, func                           +37.8 ps  +22.9 ps  +13.2 ps
both, shift                          +15.7 ps  +22.0 ps  +13.2 ps
=========== ======================== ========= ========= =========

The sign-off command's figures for each level, at its slow and fast corners, are in the run
records of the partition's and the top's last whole runs in ``runs/``. The design is not signed
off: the README lists what is open.

Checks of the flow seen to fail
===============================

Each check that the flow adds was run once on a bad input, which is not kept.

Floorplan check
---------------

The placed DEF of the partition with ``buf_phase`` moved to the north edge and the scan input of
one flip-flop cut (``u_reader.row[0]``):

.. code-block:: text

   2590 of 2820 flip-flops on 8 chains
   FAULT pins: buf_phase is not on the left edge
   FAULT chains: chain 0 stops or forks at net _00001_
   FAULT chains: 230 flip-flops on no chain, such as desc_valid_q$_SDFF_PP0_
   FLOORPLAN CHECK FAIL: dsync_cg, 3 faults

A missing DEF, and a settings file with a Tcl error, end it with status 2 (``CAN'T RUN``).

Constraints that match nothing
------------------------------

The flow's SDC with ``set_false_path -from [get_ports nothere]`` added stops every stage:

.. code-block:: text

   [WARNING STA-0366] port 'nothere' not found.
   [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
   Error: /tmp/bad.sdc: 2 constraints match nothing

Equivalence
-----------

The stitched netlist with one NAND2 turned into a NOR2 did not pass: the equivalence check ended
with status 2 (no relation between the registers), which the make target takes as a failure. The
unchanged netlist passes with status 0.

Unconstrained endpoints, macros and supplies
--------------------------------------------

On a netlist whose chains were not yet stitched, the stage checks stopped on its 3,030 open scan
inputs (``There are 3030 unconstrained endpoints``), and the full supply check before
legalization stopped on cells that did not yet stand on a rail (``Check connectivity failed on
VDD``). The stage checks therefore run after stitching, with the grid alone checked until the
cells are legal.

Final outline
-------------

``check_floorplan.py --final`` on the final DEF of the upright partition (commit 306c0a1), whose
outline is no longer that of the settings, failed as it should:

.. code-block:: text

   FAULT outline: core 74.52 x 111.78 um is not 1.500 of its width high, but 0.667
   FAULT utilization: 54.7%, not within a point of 58%
   FLOORPLAN CHECK FAIL: dsync_cg, 2 faults

The message of the outline fault then named the core. The check now judges the die, the outline
that the top places.

Clock-path slew
---------------

With the 100 ps limit in the constraints, the clock-path slew check read the flat timing of the
upright layouts (layout of commit ba96d56) and failed on the modulator trunks:

.. code-block:: text

   FAULT shift tt: u_cg6/clkbuf_0_mod_clk/A (BUFx12_ASAP7_75t_R) slew 125.7 ps, over 100
   FAULT shift ff: u_cg6/u_gate_mod.u_icg/CLK (ICGx1_ASAP7_75t_R) slew 123.7 ps, over 100
   CLOCK SLEW FAIL: 20 faults

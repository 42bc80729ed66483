Top: third whole sign-off run
=============================

After the partition's whole run passed again on its unchanged layout (run record Partition: whole
run on the unchanged layout), the whole command ran on the top's layout of commit ba96d56 once
more, at commit 95270ae, alone, on eight threads, with ``--record``. Only documents had changed
since the second run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4280 s
   PASS  power        13 of 13 items passed, 4809 s
   PASS  slack        39 of 39 items passed, 5346 s
   PASS  clocks       16 of 16 items passed, 6425 s
   PASS  lvs          7 of 7 items passed, 6642 s
   PASS  crossings    10 of 10 items passed, 7606 s
   PASS  ir           2 of 2 items passed, 8246 s
   PASS  routing      5 of 5 items passed, 9884 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dsync_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the partition's run in place, each partition counts with the 7.848 mW of its own run, so the
power and static drop figures are the chip's again: 160.0 mW and 0.77% of drop.
Setup slack +2.3 ps and hold slack +37.5 ps, +22.7 ps and
+13.0 ps at SS, TT and FF. The figures are in ``runs/signoff.csv`` from this run.

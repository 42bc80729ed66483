Partition: whole run on the unchanged layout
============================================

The partition's rebuild at commit ba96d56 gave the same DEF and GDS as the layout that passed in
run cg_signoff_final (GDS SHA-256 8f225016...). Its run folder had been emptied by a run that was
started by mistake and stopped, so the top's levels check found no run of the partition's own
(run record Top: second whole sign-off run). The whole command ran again at commit 3858479 on eight
threads, with ``--record``, in 46 minutes, beside the CI run of a fresh clone.

.. code-block:: text

   PASS  routing      5 of 5 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 2766 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsync_cg: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   faults, record

Its figures equal those of cg_signoff_final, and ``runs/signoff.csv`` did not change: setup
+25.2 ps and hold +16.0 ps (FF), 7.85 mW, static drop 0.41%, no DRC violation, 26,594 synthesized
cells. A third whole run of the top started right after it.

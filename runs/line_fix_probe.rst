Partition layout of the mended line: partial sign-off run
=========================================================

The partition laid out on the RTL of commit bfa38cb (line of the packets kept across a later
anchor and across a loss at that anchor), with the layout flow of commit c527040 at eight
threads. This is not a sign-off: only five checks were run, with
``signoff run signoff/dsync_cg.toml --only placement,goals,slack,size,equiv -j 8`` (sign-off
1.6d), in about seven minutes. The bench, gate simulation, mutants, DRC, LVS and every other
check were not run.

Excerpt of the report::

  PASS  placement    4 of 4 items passed, 36 s
  PASS  size         2 of 2 items passed, 43 s
  PASS  equiv        5 of 5 items passed, 80 s
  PASS  slack        33 of 33 items passed, 253 s
  ERROR goals        4 of 6 items passed, 0 s
          error bench_pcr_ac_ns: this run measured no figure bench_pcr_ac_ns; ...
          error bench_pcr_fo_ppm: this run measured no figure bench_pcr_fo_ppm; ...
  figures: synth_cells=30276 die_area_um2=8971.5 core_area_um2=8763.9 cell_area_um2=5125.8
           period_ns=0.88889 setup_slack_ns=0.027996 hold_slack_ns=0.015777 die_aspect=1.4941

The two goal items that erred take the bench's PCR figures, which come from the bench check, and
that check was not in this run. The four that passed include the outline: 5,125.8 um2 of cells
in a 8,763.9 um2 core is 58.5% by the sign-off count (the flow's own report counts 5,159 um2,
58.9%), with the die 1.494 times as wide as it is high. Setup is +28.0 ps and hold +15.8 ps at
the worst corner.

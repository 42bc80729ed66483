# Channel-group partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888888               # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mod_clk"]
modes = ["func"]
period_ns = 4.8828125              # 204.8 MHz
uncertainty_ns = [0.008, 0.1465]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% per rail; the top has 2%

[[goal]]
figure = "bench_pcr_ac_ns"         # FIGURE pcr_ac_ns: largest restamped PCR accuracy error
max = 500.0

[[goal]]
figure = "bench_pcr_fo_ppm"        # FIGURE pcr_fo_ppm: largest restamped PCR frequency offset
max = 30.0

[[goal]]
figure = "utilisation_pct"         # "Partitions: 3:2 rectangles at 58% utilization", within a point
min = 57.0
max = 59.0

[[goal]]
figure = "die_aspect"              # 3:2 lying flat: width over height
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

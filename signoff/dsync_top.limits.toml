# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # twice the estimate of 17,000

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888888               # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["eth_clk"]
modes = ["func"]
period_ns = 2.56                   # 390.625 MHz
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["mod_clk*"]
modes = ["func"]
period_ns = 4.8828125              # 204.8 MHz
uncertainty_ns = [0.008, 0.1465]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["eth_*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["mod*_t*"]
modes = ["func"]
output_ns = [0.0, 2.44]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0                  # 2% of the 3% per rail; each partition has 1%

[power]
macro_mw.fakeram7_2048x39 = 5.0

[[goal]]
figure = "bench_ingress_gbps"      # FIGURE ingress_gbps: line rate taken without loss in the workload run
min = 25.0

[[goal]]
figure = "die_area_um2"            # square outline: eight partitions at 3:2 and 58%, sixteen macros, the top's cells, channels up to 12 um
max = 200000.0

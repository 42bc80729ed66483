include = "signoff/dsync_cg.limits.toml"
design = "designs/dsync_cg.json"

# A coverage build of the bench can pass the hour that a tool is given on a machine that runs the
# mutants beside it.
patience = 3

[vars]
build = "build"                    # -D build=DIR judges the layouts of another build folder
layout = "final"                   # -D layout=7_place judges the placed database

[files]
synth = "$build/dsync_cg/1_synth.v"
def = "$build/dsync_cg/$layout.def"
gds = "$build/dsync_cg/final.gds"

# DIRECTED RUNS
# Short runs of the partition testbench that the twelve runs of the design file leave out.
[[extra_bench]]
top = "dsync_cg_tb"
files = ["tb/cg/cg_tb_pkg.sv", "tb/cg/cg_top_model.sv", "tb/cg/cg_out_monitor.sv", "tb/cg/dsync_cg_tb.sv"]
inc = ["tb/cg"]
timescale = "1ns/1ps"
plusargs = ["+test=gear_steps", "+test=stretch_flows"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsync_cg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsync_cg/shift.sdc"]

# PORTS
# Every port is driven by a BUFx2 and loaded with 4 fF of the top's wiring.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Budgets from the top floorplan (specification, section Port budgets of the partition)
[[timing.port]]
name = ["desc_*", "ts_now*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["cred_*", "cfg_ack"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["buf_phase"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["buf_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["buf_rd_en"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["buf_rd_row*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["m_*"]
modes = ["func"]
output_ns = [0.0, 2.70]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

# In shift every port keeps 40% of the 10 ns shift period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
# The first entry that matches takes a crossing, so the scan outputs and the partitions' pins
# come before the schemes that the checker verifies.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_en holds every chain in functional mode, so nothing crosses to the scan outputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray pointers of the output FIFO, each into a two-stage cdc_sync of the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["mod_keep"]
reason = "core_clk level (flows or output FIFO with work pending) into u_sync_mod_keep, a two-stage cdc_sync on mod_clk"

[[crossing]]
scheme = "synchroniser"
from = ["mod_gate_en", "u_rst_mod.retime[1]"]
reason = "mod_clk levels (gate enable, reset done) into the two-bit u_sync_mod_status on core_clk; the bits are used apart (CG_STATUS[2] and CG_STATUS[0]), never as one word"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.mem_*", "u_fifo.tag_*"]
reason = "output FIFO words, read on mod_clk only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mod_rst_n"]
modes = ["func"]
reason = "raw resets, each synchronized by rst_sync in every domain that it clears"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, their multiplexers and the chains are added after synthesis, which leaves scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where it passes between clock trees"

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# POWER
# In the chip the partition is fed through its M6 pins where the top's M7 straps cross them, every
# 10.8 um on each rail. The eight copies see four patterns of crossings. These are the ones whose
# pins lie furthest from a crossing, u_cg5 and u_cg7 on VDD (9.94 um) and on VSS (11.02 um), as
# scripts/crossing_sources.py gives them from the top's DEF after its power grid and the
# partition's LEF with --block dsync_cg --strap-layer M7 --pin-layer M6 (generated). The 17 VSS
# crossings at the east or west end of u_cg4 to u_cg7 have no via in the top and are left out.
[power]
# VDD: u_cg1 u_cg3 see 192 crossings, no pin further than 7.82 um from one
# VDD: u_cg0 u_cg2 see 192 crossings, no pin further than 7.84 um from one
# VDD: u_cg4 u_cg6 see 192 crossings, no pin further than 9.90 um from one
# VDD: u_cg5 u_cg7 see 192 crossings, no pin further than 9.94 um from one
# VSS: u_cg1 u_cg3 see 204 crossings, no pin further than 8.91 um from one
# VSS: u_cg0 u_cg2 see 204 crossings, no pin further than 8.92 um from one
# VSS: u_cg4 u_cg6 see 204 crossings, no pin further than 10.99 um from one
# VSS: u_cg5 u_cg7 see 204 crossings, no pin further than 11.02 um from one
# u_cg5 u_cg7
sources.VDD = [
    ["M6", 9.936, 1.167], ["M6", 9.936, 6.567], ["M6", 9.936, 11.967], ["M6", 9.936, 17.367],
    ["M6", 9.936, 22.767], ["M6", 9.936, 28.167], ["M6", 9.936, 33.567], ["M6", 9.936, 38.967],
    ["M6", 9.936, 44.367], ["M6", 9.936, 49.767], ["M6", 9.936, 55.167], ["M6", 9.936, 60.567],
    ["M6", 9.936, 65.967], ["M6", 9.936, 71.367], ["M6", 9.936, 76.767], ["M6", 9.936, 82.167],
    ["M6", 20.736, 1.167], ["M6", 20.736, 6.567], ["M6", 20.736, 11.967], ["M6", 20.736, 17.367],
    ["M6", 20.736, 22.767], ["M6", 20.736, 28.167], ["M6", 20.736, 33.567], ["M6", 20.736, 38.967],
    ["M6", 20.736, 44.367], ["M6", 20.736, 49.767], ["M6", 20.736, 55.167], ["M6", 20.736, 60.567],
    ["M6", 20.736, 65.967], ["M6", 20.736, 71.367], ["M6", 20.736, 76.767], ["M6", 20.736, 82.167],
    ["M6", 31.536, 1.167], ["M6", 31.536, 6.567], ["M6", 31.536, 11.967], ["M6", 31.536, 17.367],
    ["M6", 31.536, 22.767], ["M6", 31.536, 28.167], ["M6", 31.536, 33.567], ["M6", 31.536, 38.967],
    ["M6", 31.536, 44.367], ["M6", 31.536, 49.767], ["M6", 31.536, 55.167], ["M6", 31.536, 60.567],
    ["M6", 31.536, 65.967], ["M6", 31.536, 71.367], ["M6", 31.536, 76.767], ["M6", 31.536, 82.167],
    ["M6", 42.336, 1.167], ["M6", 42.336, 6.567], ["M6", 42.336, 11.967], ["M6", 42.336, 17.367],
    ["M6", 42.336, 22.767], ["M6", 42.336, 28.167], ["M6", 42.336, 33.567], ["M6", 42.336, 38.967],
    ["M6", 42.336, 44.367], ["M6", 42.336, 49.767], ["M6", 42.336, 55.167], ["M6", 42.336, 60.567],
    ["M6", 42.336, 65.967], ["M6", 42.336, 71.367], ["M6", 42.336, 76.767], ["M6", 42.336, 82.167],
    ["M6", 53.136, 1.167], ["M6", 53.136, 6.567], ["M6", 53.136, 11.967], ["M6", 53.136, 17.367],
    ["M6", 53.136, 22.767], ["M6", 53.136, 28.167], ["M6", 53.136, 33.567], ["M6", 53.136, 38.967],
    ["M6", 53.136, 44.367], ["M6", 53.136, 49.767], ["M6", 53.136, 55.167], ["M6", 53.136, 60.567],
    ["M6", 53.136, 65.967], ["M6", 53.136, 71.367], ["M6", 53.136, 76.767], ["M6", 53.136, 82.167],
    ["M6", 63.936, 1.167], ["M6", 63.936, 6.567], ["M6", 63.936, 11.967], ["M6", 63.936, 17.367],
    ["M6", 63.936, 22.767], ["M6", 63.936, 28.167], ["M6", 63.936, 33.567], ["M6", 63.936, 38.967],
    ["M6", 63.936, 44.367], ["M6", 63.936, 49.767], ["M6", 63.936, 55.167], ["M6", 63.936, 60.567],
    ["M6", 63.936, 65.967], ["M6", 63.936, 71.367], ["M6", 63.936, 76.767], ["M6", 63.936, 82.167],
    ["M6", 74.736, 1.167], ["M6", 74.736, 6.567], ["M6", 74.736, 11.967], ["M6", 74.736, 17.367],
    ["M6", 74.736, 22.767], ["M6", 74.736, 28.167], ["M6", 74.736, 33.567], ["M6", 74.736, 38.967],
    ["M6", 74.736, 44.367], ["M6", 74.736, 49.767], ["M6", 74.736, 55.167], ["M6", 74.736, 60.567],
    ["M6", 74.736, 65.967], ["M6", 74.736, 71.367], ["M6", 74.736, 76.767], ["M6", 74.736, 82.167],
    ["M6", 85.536, 1.167], ["M6", 85.536, 6.567], ["M6", 85.536, 11.967], ["M6", 85.536, 17.367],
    ["M6", 85.536, 22.767], ["M6", 85.536, 28.167], ["M6", 85.536, 33.567], ["M6", 85.536, 38.967],
    ["M6", 85.536, 44.367], ["M6", 85.536, 49.767], ["M6", 85.536, 55.167], ["M6", 85.536, 60.567],
    ["M6", 85.536, 65.967], ["M6", 85.536, 71.367], ["M6", 85.536, 76.767], ["M6", 85.536, 82.167],
    ["M6", 96.336, 1.167], ["M6", 96.336, 6.567], ["M6", 96.336, 11.967], ["M6", 96.336, 17.367],
    ["M6", 96.336, 22.767], ["M6", 96.336, 28.167], ["M6", 96.336, 33.567], ["M6", 96.336, 38.967],
    ["M6", 96.336, 44.367], ["M6", 96.336, 49.767], ["M6", 96.336, 55.167], ["M6", 96.336, 60.567],
    ["M6", 96.336, 65.967], ["M6", 96.336, 71.367], ["M6", 96.336, 76.767], ["M6", 96.336, 82.167],
    ["M6", 107.136, 1.167], ["M6", 107.136, 6.567], ["M6", 107.136, 11.967], ["M6", 107.136, 17.367],
    ["M6", 107.136, 22.767], ["M6", 107.136, 28.167], ["M6", 107.136, 33.567], ["M6", 107.136, 38.967],
    ["M6", 107.136, 44.367], ["M6", 107.136, 49.767], ["M6", 107.136, 55.167], ["M6", 107.136, 60.567],
    ["M6", 107.136, 65.967], ["M6", 107.136, 71.367], ["M6", 107.136, 76.767], ["M6", 107.136, 82.167],
    ["M6", 117.936, 1.167], ["M6", 117.936, 6.567], ["M6", 117.936, 11.967], ["M6", 117.936, 17.367],
    ["M6", 117.936, 22.767], ["M6", 117.936, 28.167], ["M6", 117.936, 33.567], ["M6", 117.936, 38.967],
    ["M6", 117.936, 44.367], ["M6", 117.936, 49.767], ["M6", 117.936, 55.167], ["M6", 117.936, 60.567],
    ["M6", 117.936, 65.967], ["M6", 117.936, 71.367], ["M6", 117.936, 76.767], ["M6", 117.936, 82.167],
    ["M6", 128.736, 1.167], ["M6", 128.736, 6.567], ["M6", 128.736, 11.967], ["M6", 128.736, 17.367],
    ["M6", 128.736, 22.767], ["M6", 128.736, 28.167], ["M6", 128.736, 33.567], ["M6", 128.736, 38.967],
    ["M6", 128.736, 44.367], ["M6", 128.736, 49.767], ["M6", 128.736, 55.167], ["M6", 128.736, 60.567],
    ["M6", 128.736, 65.967], ["M6", 128.736, 71.367], ["M6", 128.736, 76.767], ["M6", 128.736, 82.167],
]
# u_cg5 u_cg7
sources.VSS = [
    ["M6", 11.024, 0.783], ["M6", 11.024, 6.183], ["M6", 11.024, 11.583], ["M6", 11.024, 16.983],
    ["M6", 11.024, 22.383], ["M6", 11.024, 27.783], ["M6", 11.024, 33.183], ["M6", 11.024, 38.583],
    ["M6", 11.024, 43.983], ["M6", 11.024, 49.383], ["M6", 11.024, 54.783], ["M6", 11.024, 60.183],
    ["M6", 11.024, 65.583], ["M6", 11.024, 70.983], ["M6", 11.024, 76.383], ["M6", 11.024, 81.783],
    ["M6", 11.024, 87.183], ["M6", 21.824, 0.783], ["M6", 21.824, 6.183], ["M6", 21.824, 11.583],
    ["M6", 21.824, 16.983], ["M6", 21.824, 22.383], ["M6", 21.824, 27.783], ["M6", 21.824, 33.183],
    ["M6", 21.824, 38.583], ["M6", 21.824, 43.983], ["M6", 21.824, 49.383], ["M6", 21.824, 54.783],
    ["M6", 21.824, 60.183], ["M6", 21.824, 65.583], ["M6", 21.824, 70.983], ["M6", 21.824, 76.383],
    ["M6", 21.824, 81.783], ["M6", 21.824, 87.183], ["M6", 32.624, 0.783], ["M6", 32.624, 6.183],
    ["M6", 32.624, 11.583], ["M6", 32.624, 16.983], ["M6", 32.624, 22.383], ["M6", 32.624, 27.783],
    ["M6", 32.624, 33.183], ["M6", 32.624, 38.583], ["M6", 32.624, 43.983], ["M6", 32.624, 49.383],
    ["M6", 32.624, 54.783], ["M6", 32.624, 60.183], ["M6", 32.624, 65.583], ["M6", 32.624, 70.983],
    ["M6", 32.624, 76.383], ["M6", 32.624, 81.783], ["M6", 32.624, 87.183], ["M6", 43.424, 0.783],
    ["M6", 43.424, 6.183], ["M6", 43.424, 11.583], ["M6", 43.424, 16.983], ["M6", 43.424, 22.383],
    ["M6", 43.424, 27.783], ["M6", 43.424, 33.183], ["M6", 43.424, 38.583], ["M6", 43.424, 43.983],
    ["M6", 43.424, 49.383], ["M6", 43.424, 54.783], ["M6", 43.424, 60.183], ["M6", 43.424, 65.583],
    ["M6", 43.424, 70.983], ["M6", 43.424, 76.383], ["M6", 43.424, 81.783], ["M6", 43.424, 87.183],
    ["M6", 54.224, 0.783], ["M6", 54.224, 6.183], ["M6", 54.224, 11.583], ["M6", 54.224, 16.983],
    ["M6", 54.224, 22.383], ["M6", 54.224, 27.783], ["M6", 54.224, 33.183], ["M6", 54.224, 38.583],
    ["M6", 54.224, 43.983], ["M6", 54.224, 49.383], ["M6", 54.224, 54.783], ["M6", 54.224, 60.183],
    ["M6", 54.224, 65.583], ["M6", 54.224, 70.983], ["M6", 54.224, 76.383], ["M6", 54.224, 81.783],
    ["M6", 54.224, 87.183], ["M6", 65.024, 0.783], ["M6", 65.024, 6.183], ["M6", 65.024, 11.583],
    ["M6", 65.024, 16.983], ["M6", 65.024, 22.383], ["M6", 65.024, 27.783], ["M6", 65.024, 33.183],
    ["M6", 65.024, 38.583], ["M6", 65.024, 43.983], ["M6", 65.024, 49.383], ["M6", 65.024, 54.783],
    ["M6", 65.024, 60.183], ["M6", 65.024, 65.583], ["M6", 65.024, 70.983], ["M6", 65.024, 76.383],
    ["M6", 65.024, 81.783], ["M6", 65.024, 87.183], ["M6", 75.824, 0.783], ["M6", 75.824, 6.183],
    ["M6", 75.824, 11.583], ["M6", 75.824, 16.983], ["M6", 75.824, 22.383], ["M6", 75.824, 27.783],
    ["M6", 75.824, 33.183], ["M6", 75.824, 38.583], ["M6", 75.824, 43.983], ["M6", 75.824, 49.383],
    ["M6", 75.824, 54.783], ["M6", 75.824, 60.183], ["M6", 75.824, 65.583], ["M6", 75.824, 70.983],
    ["M6", 75.824, 76.383], ["M6", 75.824, 81.783], ["M6", 75.824, 87.183], ["M6", 86.624, 0.783],
    ["M6", 86.624, 6.183], ["M6", 86.624, 11.583], ["M6", 86.624, 16.983], ["M6", 86.624, 22.383],
    ["M6", 86.624, 27.783], ["M6", 86.624, 33.183], ["M6", 86.624, 38.583], ["M6", 86.624, 43.983],
    ["M6", 86.624, 49.383], ["M6", 86.624, 54.783], ["M6", 86.624, 60.183], ["M6", 86.624, 65.583],
    ["M6", 86.624, 70.983], ["M6", 86.624, 76.383], ["M6", 86.624, 81.783], ["M6", 86.624, 87.183],
    ["M6", 97.424, 0.783], ["M6", 97.424, 6.183], ["M6", 97.424, 11.583], ["M6", 97.424, 16.983],
    ["M6", 97.424, 22.383], ["M6", 97.424, 27.783], ["M6", 97.424, 33.183], ["M6", 97.424, 38.583],
    ["M6", 97.424, 43.983], ["M6", 97.424, 49.383], ["M6", 97.424, 54.783], ["M6", 97.424, 60.183],
    ["M6", 97.424, 65.583], ["M6", 97.424, 70.983], ["M6", 97.424, 76.383], ["M6", 97.424, 81.783],
    ["M6", 97.424, 87.183], ["M6", 108.224, 0.783], ["M6", 108.224, 6.183], ["M6", 108.224, 11.583],
    ["M6", 108.224, 16.983], ["M6", 108.224, 22.383], ["M6", 108.224, 27.783], ["M6", 108.224, 33.183],
    ["M6", 108.224, 38.583], ["M6", 108.224, 43.983], ["M6", 108.224, 49.383], ["M6", 108.224, 54.783],
    ["M6", 108.224, 60.183], ["M6", 108.224, 65.583], ["M6", 108.224, 70.983], ["M6", 108.224, 76.383],
    ["M6", 108.224, 81.783], ["M6", 108.224, 87.183], ["M6", 119.024, 0.783], ["M6", 119.024, 6.183],
    ["M6", 119.024, 11.583], ["M6", 119.024, 16.983], ["M6", 119.024, 22.383], ["M6", 119.024, 27.783],
    ["M6", 119.024, 33.183], ["M6", 119.024, 38.583], ["M6", 119.024, 43.983], ["M6", 119.024, 49.383],
    ["M6", 119.024, 54.783], ["M6", 119.024, 60.183], ["M6", 119.024, 65.583], ["M6", 119.024, 70.983],
    ["M6", 119.024, 76.383], ["M6", 119.024, 81.783], ["M6", 119.024, 87.183], ["M6", 129.824, 0.783],
    ["M6", 129.824, 6.183], ["M6", 129.824, 11.583], ["M6", 129.824, 16.983], ["M6", 129.824, 22.383],
    ["M6", 129.824, 27.783], ["M6", 129.824, 33.183], ["M6", 129.824, 38.583], ["M6", 129.824, 43.983],
    ["M6", 129.824, 49.383], ["M6", 129.824, 54.783], ["M6", 129.824, 60.183], ["M6", 129.824, 65.583],
    ["M6", 129.824, 70.983], ["M6", 129.824, 76.383], ["M6", 129.824, 81.783], ["M6", 129.824, 87.183],
]

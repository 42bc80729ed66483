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
plusargs = ["+test=gear_steps", "+test=stretch_flows", "+test=program_table"]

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
# pins lie furthest from a crossing, u_cg5 and u_cg7 on VDD (6.62 um) and on VSS (5.54 um), as
# scripts/crossing_sources.py gives them from the top's DEF after its power grid and the
# partition's LEF with --block dsync_cg --strap-layer M7 --pin-layer M6 (generated).
[power]
# VDD: u_cg0 u_cg2 see 221 crossings, no pin further than 5.40 um from one
# VDD: u_cg1 u_cg3 see 221 crossings, no pin further than 5.40 um from one
# VDD: u_cg4 u_cg6 see 221 crossings, no pin further than 6.60 um from one
# VDD: u_cg5 u_cg7 see 221 crossings, no pin further than 6.62 um from one
# VSS: u_cg0 u_cg2 see 221 crossings, no pin further than 5.40 um from one
# VSS: u_cg1 u_cg3 see 221 crossings, no pin further than 5.40 um from one
# VSS: u_cg4 u_cg6 see 221 crossings, no pin further than 5.51 um from one
# VSS: u_cg5 u_cg7 see 221 crossings, no pin further than 5.54 um from one
# u_cg5 u_cg7
sources.VDD = [
    ["M6", 1.776, 1.167], ["M6", 1.776, 6.567], ["M6", 1.776, 11.967], ["M6", 1.776, 17.367],
    ["M6", 1.776, 22.767], ["M6", 1.776, 28.167], ["M6", 1.776, 33.567], ["M6", 1.776, 38.967],
    ["M6", 1.776, 44.367], ["M6", 1.776, 49.767], ["M6", 1.776, 55.167], ["M6", 1.776, 60.567],
    ["M6", 1.776, 65.967], ["M6", 1.776, 71.367], ["M6", 1.776, 76.767], ["M6", 1.776, 82.167],
    ["M6", 1.776, 87.567], ["M6", 12.576, 1.167], ["M6", 12.576, 6.567], ["M6", 12.576, 11.967],
    ["M6", 12.576, 17.367], ["M6", 12.576, 22.767], ["M6", 12.576, 28.167], ["M6", 12.576, 33.567],
    ["M6", 12.576, 38.967], ["M6", 12.576, 44.367], ["M6", 12.576, 49.767], ["M6", 12.576, 55.167],
    ["M6", 12.576, 60.567], ["M6", 12.576, 65.967], ["M6", 12.576, 71.367], ["M6", 12.576, 76.767],
    ["M6", 12.576, 82.167], ["M6", 12.576, 87.567], ["M6", 23.376, 1.167], ["M6", 23.376, 6.567],
    ["M6", 23.376, 11.967], ["M6", 23.376, 17.367], ["M6", 23.376, 22.767], ["M6", 23.376, 28.167],
    ["M6", 23.376, 33.567], ["M6", 23.376, 38.967], ["M6", 23.376, 44.367], ["M6", 23.376, 49.767],
    ["M6", 23.376, 55.167], ["M6", 23.376, 60.567], ["M6", 23.376, 65.967], ["M6", 23.376, 71.367],
    ["M6", 23.376, 76.767], ["M6", 23.376, 82.167], ["M6", 23.376, 87.567], ["M6", 34.176, 1.167],
    ["M6", 34.176, 6.567], ["M6", 34.176, 11.967], ["M6", 34.176, 17.367], ["M6", 34.176, 22.767],
    ["M6", 34.176, 28.167], ["M6", 34.176, 33.567], ["M6", 34.176, 38.967], ["M6", 34.176, 44.367],
    ["M6", 34.176, 49.767], ["M6", 34.176, 55.167], ["M6", 34.176, 60.567], ["M6", 34.176, 65.967],
    ["M6", 34.176, 71.367], ["M6", 34.176, 76.767], ["M6", 34.176, 82.167], ["M6", 34.176, 87.567],
    ["M6", 44.976, 1.167], ["M6", 44.976, 6.567], ["M6", 44.976, 11.967], ["M6", 44.976, 17.367],
    ["M6", 44.976, 22.767], ["M6", 44.976, 28.167], ["M6", 44.976, 33.567], ["M6", 44.976, 38.967],
    ["M6", 44.976, 44.367], ["M6", 44.976, 49.767], ["M6", 44.976, 55.167], ["M6", 44.976, 60.567],
    ["M6", 44.976, 65.967], ["M6", 44.976, 71.367], ["M6", 44.976, 76.767], ["M6", 44.976, 82.167],
    ["M6", 44.976, 87.567], ["M6", 55.776, 1.167], ["M6", 55.776, 6.567], ["M6", 55.776, 11.967],
    ["M6", 55.776, 17.367], ["M6", 55.776, 22.767], ["M6", 55.776, 28.167], ["M6", 55.776, 33.567],
    ["M6", 55.776, 38.967], ["M6", 55.776, 44.367], ["M6", 55.776, 49.767], ["M6", 55.776, 55.167],
    ["M6", 55.776, 60.567], ["M6", 55.776, 65.967], ["M6", 55.776, 71.367], ["M6", 55.776, 76.767],
    ["M6", 55.776, 82.167], ["M6", 55.776, 87.567], ["M6", 66.576, 1.167], ["M6", 66.576, 6.567],
    ["M6", 66.576, 11.967], ["M6", 66.576, 17.367], ["M6", 66.576, 22.767], ["M6", 66.576, 28.167],
    ["M6", 66.576, 33.567], ["M6", 66.576, 38.967], ["M6", 66.576, 44.367], ["M6", 66.576, 49.767],
    ["M6", 66.576, 55.167], ["M6", 66.576, 60.567], ["M6", 66.576, 65.967], ["M6", 66.576, 71.367],
    ["M6", 66.576, 76.767], ["M6", 66.576, 82.167], ["M6", 66.576, 87.567], ["M6", 77.376, 1.167],
    ["M6", 77.376, 6.567], ["M6", 77.376, 11.967], ["M6", 77.376, 17.367], ["M6", 77.376, 22.767],
    ["M6", 77.376, 28.167], ["M6", 77.376, 33.567], ["M6", 77.376, 38.967], ["M6", 77.376, 44.367],
    ["M6", 77.376, 49.767], ["M6", 77.376, 55.167], ["M6", 77.376, 60.567], ["M6", 77.376, 65.967],
    ["M6", 77.376, 71.367], ["M6", 77.376, 76.767], ["M6", 77.376, 82.167], ["M6", 77.376, 87.567],
    ["M6", 88.176, 1.167], ["M6", 88.176, 6.567], ["M6", 88.176, 11.967], ["M6", 88.176, 17.367],
    ["M6", 88.176, 22.767], ["M6", 88.176, 28.167], ["M6", 88.176, 33.567], ["M6", 88.176, 38.967],
    ["M6", 88.176, 44.367], ["M6", 88.176, 49.767], ["M6", 88.176, 55.167], ["M6", 88.176, 60.567],
    ["M6", 88.176, 65.967], ["M6", 88.176, 71.367], ["M6", 88.176, 76.767], ["M6", 88.176, 82.167],
    ["M6", 88.176, 87.567], ["M6", 98.976, 1.167], ["M6", 98.976, 6.567], ["M6", 98.976, 11.967],
    ["M6", 98.976, 17.367], ["M6", 98.976, 22.767], ["M6", 98.976, 28.167], ["M6", 98.976, 33.567],
    ["M6", 98.976, 38.967], ["M6", 98.976, 44.367], ["M6", 98.976, 49.767], ["M6", 98.976, 55.167],
    ["M6", 98.976, 60.567], ["M6", 98.976, 65.967], ["M6", 98.976, 71.367], ["M6", 98.976, 76.767],
    ["M6", 98.976, 82.167], ["M6", 98.976, 87.567], ["M6", 109.776, 1.167], ["M6", 109.776, 6.567],
    ["M6", 109.776, 11.967], ["M6", 109.776, 17.367], ["M6", 109.776, 22.767], ["M6", 109.776, 28.167],
    ["M6", 109.776, 33.567], ["M6", 109.776, 38.967], ["M6", 109.776, 44.367], ["M6", 109.776, 49.767],
    ["M6", 109.776, 55.167], ["M6", 109.776, 60.567], ["M6", 109.776, 65.967], ["M6", 109.776, 71.367],
    ["M6", 109.776, 76.767], ["M6", 109.776, 82.167], ["M6", 109.776, 87.567], ["M6", 120.576, 1.167],
    ["M6", 120.576, 6.567], ["M6", 120.576, 11.967], ["M6", 120.576, 17.367], ["M6", 120.576, 22.767],
    ["M6", 120.576, 28.167], ["M6", 120.576, 33.567], ["M6", 120.576, 38.967], ["M6", 120.576, 44.367],
    ["M6", 120.576, 49.767], ["M6", 120.576, 55.167], ["M6", 120.576, 60.567], ["M6", 120.576, 65.967],
    ["M6", 120.576, 71.367], ["M6", 120.576, 76.767], ["M6", 120.576, 82.167], ["M6", 120.576, 87.567],
    ["M6", 131.376, 1.167], ["M6", 131.376, 6.567], ["M6", 131.376, 11.967], ["M6", 131.376, 17.367],
    ["M6", 131.376, 22.767], ["M6", 131.376, 28.167], ["M6", 131.376, 33.567], ["M6", 131.376, 38.967],
    ["M6", 131.376, 44.367], ["M6", 131.376, 49.767], ["M6", 131.376, 55.167], ["M6", 131.376, 60.567],
    ["M6", 131.376, 65.967], ["M6", 131.376, 71.367], ["M6", 131.376, 76.767], ["M6", 131.376, 82.167],
    ["M6", 131.376, 87.567],
]
# u_cg5 u_cg7
sources.VSS = [
    ["M6", 2.864, 0.783], ["M6", 2.864, 6.183], ["M6", 2.864, 11.583], ["M6", 2.864, 16.983],
    ["M6", 2.864, 22.383], ["M6", 2.864, 27.783], ["M6", 2.864, 33.183], ["M6", 2.864, 38.583],
    ["M6", 2.864, 43.983], ["M6", 2.864, 49.383], ["M6", 2.864, 54.783], ["M6", 2.864, 60.183],
    ["M6", 2.864, 65.583], ["M6", 2.864, 70.983], ["M6", 2.864, 76.383], ["M6", 2.864, 81.783],
    ["M6", 2.864, 87.183], ["M6", 13.664, 0.783], ["M6", 13.664, 6.183], ["M6", 13.664, 11.583],
    ["M6", 13.664, 16.983], ["M6", 13.664, 22.383], ["M6", 13.664, 27.783], ["M6", 13.664, 33.183],
    ["M6", 13.664, 38.583], ["M6", 13.664, 43.983], ["M6", 13.664, 49.383], ["M6", 13.664, 54.783],
    ["M6", 13.664, 60.183], ["M6", 13.664, 65.583], ["M6", 13.664, 70.983], ["M6", 13.664, 76.383],
    ["M6", 13.664, 81.783], ["M6", 13.664, 87.183], ["M6", 24.464, 0.783], ["M6", 24.464, 6.183],
    ["M6", 24.464, 11.583], ["M6", 24.464, 16.983], ["M6", 24.464, 22.383], ["M6", 24.464, 27.783],
    ["M6", 24.464, 33.183], ["M6", 24.464, 38.583], ["M6", 24.464, 43.983], ["M6", 24.464, 49.383],
    ["M6", 24.464, 54.783], ["M6", 24.464, 60.183], ["M6", 24.464, 65.583], ["M6", 24.464, 70.983],
    ["M6", 24.464, 76.383], ["M6", 24.464, 81.783], ["M6", 24.464, 87.183], ["M6", 35.264, 0.783],
    ["M6", 35.264, 6.183], ["M6", 35.264, 11.583], ["M6", 35.264, 16.983], ["M6", 35.264, 22.383],
    ["M6", 35.264, 27.783], ["M6", 35.264, 33.183], ["M6", 35.264, 38.583], ["M6", 35.264, 43.983],
    ["M6", 35.264, 49.383], ["M6", 35.264, 54.783], ["M6", 35.264, 60.183], ["M6", 35.264, 65.583],
    ["M6", 35.264, 70.983], ["M6", 35.264, 76.383], ["M6", 35.264, 81.783], ["M6", 35.264, 87.183],
    ["M6", 46.064, 0.783], ["M6", 46.064, 6.183], ["M6", 46.064, 11.583], ["M6", 46.064, 16.983],
    ["M6", 46.064, 22.383], ["M6", 46.064, 27.783], ["M6", 46.064, 33.183], ["M6", 46.064, 38.583],
    ["M6", 46.064, 43.983], ["M6", 46.064, 49.383], ["M6", 46.064, 54.783], ["M6", 46.064, 60.183],
    ["M6", 46.064, 65.583], ["M6", 46.064, 70.983], ["M6", 46.064, 76.383], ["M6", 46.064, 81.783],
    ["M6", 46.064, 87.183], ["M6", 56.864, 0.783], ["M6", 56.864, 6.183], ["M6", 56.864, 11.583],
    ["M6", 56.864, 16.983], ["M6", 56.864, 22.383], ["M6", 56.864, 27.783], ["M6", 56.864, 33.183],
    ["M6", 56.864, 38.583], ["M6", 56.864, 43.983], ["M6", 56.864, 49.383], ["M6", 56.864, 54.783],
    ["M6", 56.864, 60.183], ["M6", 56.864, 65.583], ["M6", 56.864, 70.983], ["M6", 56.864, 76.383],
    ["M6", 56.864, 81.783], ["M6", 56.864, 87.183], ["M6", 67.664, 0.783], ["M6", 67.664, 6.183],
    ["M6", 67.664, 11.583], ["M6", 67.664, 16.983], ["M6", 67.664, 22.383], ["M6", 67.664, 27.783],
    ["M6", 67.664, 33.183], ["M6", 67.664, 38.583], ["M6", 67.664, 43.983], ["M6", 67.664, 49.383],
    ["M6", 67.664, 54.783], ["M6", 67.664, 60.183], ["M6", 67.664, 65.583], ["M6", 67.664, 70.983],
    ["M6", 67.664, 76.383], ["M6", 67.664, 81.783], ["M6", 67.664, 87.183], ["M6", 78.464, 0.783],
    ["M6", 78.464, 6.183], ["M6", 78.464, 11.583], ["M6", 78.464, 16.983], ["M6", 78.464, 22.383],
    ["M6", 78.464, 27.783], ["M6", 78.464, 33.183], ["M6", 78.464, 38.583], ["M6", 78.464, 43.983],
    ["M6", 78.464, 49.383], ["M6", 78.464, 54.783], ["M6", 78.464, 60.183], ["M6", 78.464, 65.583],
    ["M6", 78.464, 70.983], ["M6", 78.464, 76.383], ["M6", 78.464, 81.783], ["M6", 78.464, 87.183],
    ["M6", 89.264, 0.783], ["M6", 89.264, 6.183], ["M6", 89.264, 11.583], ["M6", 89.264, 16.983],
    ["M6", 89.264, 22.383], ["M6", 89.264, 27.783], ["M6", 89.264, 33.183], ["M6", 89.264, 38.583],
    ["M6", 89.264, 43.983], ["M6", 89.264, 49.383], ["M6", 89.264, 54.783], ["M6", 89.264, 60.183],
    ["M6", 89.264, 65.583], ["M6", 89.264, 70.983], ["M6", 89.264, 76.383], ["M6", 89.264, 81.783],
    ["M6", 89.264, 87.183], ["M6", 100.064, 0.783], ["M6", 100.064, 6.183], ["M6", 100.064, 11.583],
    ["M6", 100.064, 16.983], ["M6", 100.064, 22.383], ["M6", 100.064, 27.783], ["M6", 100.064, 33.183],
    ["M6", 100.064, 38.583], ["M6", 100.064, 43.983], ["M6", 100.064, 49.383], ["M6", 100.064, 54.783],
    ["M6", 100.064, 60.183], ["M6", 100.064, 65.583], ["M6", 100.064, 70.983], ["M6", 100.064, 76.383],
    ["M6", 100.064, 81.783], ["M6", 100.064, 87.183], ["M6", 110.864, 0.783], ["M6", 110.864, 6.183],
    ["M6", 110.864, 11.583], ["M6", 110.864, 16.983], ["M6", 110.864, 22.383], ["M6", 110.864, 27.783],
    ["M6", 110.864, 33.183], ["M6", 110.864, 38.583], ["M6", 110.864, 43.983], ["M6", 110.864, 49.383],
    ["M6", 110.864, 54.783], ["M6", 110.864, 60.183], ["M6", 110.864, 65.583], ["M6", 110.864, 70.983],
    ["M6", 110.864, 76.383], ["M6", 110.864, 81.783], ["M6", 110.864, 87.183], ["M6", 121.664, 0.783],
    ["M6", 121.664, 6.183], ["M6", 121.664, 11.583], ["M6", 121.664, 16.983], ["M6", 121.664, 22.383],
    ["M6", 121.664, 27.783], ["M6", 121.664, 33.183], ["M6", 121.664, 38.583], ["M6", 121.664, 43.983],
    ["M6", 121.664, 49.383], ["M6", 121.664, 54.783], ["M6", 121.664, 60.183], ["M6", 121.664, 65.583],
    ["M6", 121.664, 70.983], ["M6", 121.664, 76.383], ["M6", 121.664, 81.783], ["M6", 121.664, 87.183],
    ["M6", 132.464, 0.783], ["M6", 132.464, 6.183], ["M6", 132.464, 11.583], ["M6", 132.464, 16.983],
    ["M6", 132.464, 22.383], ["M6", 132.464, 27.783], ["M6", 132.464, 33.183], ["M6", 132.464, 38.583],
    ["M6", 132.464, 43.983], ["M6", 132.464, 49.383], ["M6", 132.464, 54.783], ["M6", 132.464, 60.183],
    ["M6", 132.464, 65.583], ["M6", 132.464, 70.983], ["M6", 132.464, 76.383], ["M6", 132.464, 81.783],
    ["M6", 132.464, 87.183],
]

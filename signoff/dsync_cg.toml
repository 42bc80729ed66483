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
plusargs = ["+test=gear_steps"]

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
# pins lie furthest from a crossing, u_cg5 and u_cg7 on VDD (10.46 um) and u_cg0 and u_cg2 on VSS
# (9.19 um), as scripts/crossing_sources.py gives them from the top's DEF after its power grid and
# the partition's LEF with --block dsync_cg --strap-layer M7 --pin-layer M6 (generated).
[power]
# VDD: u_cg1 u_cg3 see 165 crossings, no pin further than 8.06 um from one
# VDD: u_cg0 u_cg2 see 165 crossings, no pin further than 8.11 um from one
# VDD: u_cg4 u_cg6 see 165 crossings, no pin further than 10.46 um from one
# VDD: u_cg5 u_cg7 see 165 crossings, no pin further than 10.46 um from one
# u_cg5 u_cg7
sources.VDD = [
    ["M6", 10.464, 1.167], ["M6", 10.464, 6.567], ["M6", 10.464, 11.967], ["M6", 10.464, 17.367],
    ["M6", 10.464, 22.767], ["M6", 10.464, 28.167], ["M6", 10.464, 33.567], ["M6", 10.464, 38.967],
    ["M6", 10.464, 44.367], ["M6", 10.464, 49.767], ["M6", 10.464, 55.167], ["M6", 10.464, 60.567],
    ["M6", 10.464, 65.967], ["M6", 10.464, 71.367], ["M6", 10.464, 76.767], ["M6", 21.264, 1.167],
    ["M6", 21.264, 6.567], ["M6", 21.264, 11.967], ["M6", 21.264, 17.367], ["M6", 21.264, 22.767],
    ["M6", 21.264, 28.167], ["M6", 21.264, 33.567], ["M6", 21.264, 38.967], ["M6", 21.264, 44.367],
    ["M6", 21.264, 49.767], ["M6", 21.264, 55.167], ["M6", 21.264, 60.567], ["M6", 21.264, 65.967],
    ["M6", 21.264, 71.367], ["M6", 21.264, 76.767], ["M6", 32.064, 1.167], ["M6", 32.064, 6.567],
    ["M6", 32.064, 11.967], ["M6", 32.064, 17.367], ["M6", 32.064, 22.767], ["M6", 32.064, 28.167],
    ["M6", 32.064, 33.567], ["M6", 32.064, 38.967], ["M6", 32.064, 44.367], ["M6", 32.064, 49.767],
    ["M6", 32.064, 55.167], ["M6", 32.064, 60.567], ["M6", 32.064, 65.967], ["M6", 32.064, 71.367],
    ["M6", 32.064, 76.767], ["M6", 42.864, 1.167], ["M6", 42.864, 6.567], ["M6", 42.864, 11.967],
    ["M6", 42.864, 17.367], ["M6", 42.864, 22.767], ["M6", 42.864, 28.167], ["M6", 42.864, 33.567],
    ["M6", 42.864, 38.967], ["M6", 42.864, 44.367], ["M6", 42.864, 49.767], ["M6", 42.864, 55.167],
    ["M6", 42.864, 60.567], ["M6", 42.864, 65.967], ["M6", 42.864, 71.367], ["M6", 42.864, 76.767],
    ["M6", 53.664, 1.167], ["M6", 53.664, 6.567], ["M6", 53.664, 11.967], ["M6", 53.664, 17.367],
    ["M6", 53.664, 22.767], ["M6", 53.664, 28.167], ["M6", 53.664, 33.567], ["M6", 53.664, 38.967],
    ["M6", 53.664, 44.367], ["M6", 53.664, 49.767], ["M6", 53.664, 55.167], ["M6", 53.664, 60.567],
    ["M6", 53.664, 65.967], ["M6", 53.664, 71.367], ["M6", 53.664, 76.767], ["M6", 64.464, 1.167],
    ["M6", 64.464, 6.567], ["M6", 64.464, 11.967], ["M6", 64.464, 17.367], ["M6", 64.464, 22.767],
    ["M6", 64.464, 28.167], ["M6", 64.464, 33.567], ["M6", 64.464, 38.967], ["M6", 64.464, 44.367],
    ["M6", 64.464, 49.767], ["M6", 64.464, 55.167], ["M6", 64.464, 60.567], ["M6", 64.464, 65.967],
    ["M6", 64.464, 71.367], ["M6", 64.464, 76.767], ["M6", 75.264, 1.167], ["M6", 75.264, 6.567],
    ["M6", 75.264, 11.967], ["M6", 75.264, 17.367], ["M6", 75.264, 22.767], ["M6", 75.264, 28.167],
    ["M6", 75.264, 33.567], ["M6", 75.264, 38.967], ["M6", 75.264, 44.367], ["M6", 75.264, 49.767],
    ["M6", 75.264, 55.167], ["M6", 75.264, 60.567], ["M6", 75.264, 65.967], ["M6", 75.264, 71.367],
    ["M6", 75.264, 76.767], ["M6", 86.064, 1.167], ["M6", 86.064, 6.567], ["M6", 86.064, 11.967],
    ["M6", 86.064, 17.367], ["M6", 86.064, 22.767], ["M6", 86.064, 28.167], ["M6", 86.064, 33.567],
    ["M6", 86.064, 38.967], ["M6", 86.064, 44.367], ["M6", 86.064, 49.767], ["M6", 86.064, 55.167],
    ["M6", 86.064, 60.567], ["M6", 86.064, 65.967], ["M6", 86.064, 71.367], ["M6", 86.064, 76.767],
    ["M6", 96.864, 1.167], ["M6", 96.864, 6.567], ["M6", 96.864, 11.967], ["M6", 96.864, 17.367],
    ["M6", 96.864, 22.767], ["M6", 96.864, 28.167], ["M6", 96.864, 33.567], ["M6", 96.864, 38.967],
    ["M6", 96.864, 44.367], ["M6", 96.864, 49.767], ["M6", 96.864, 55.167], ["M6", 96.864, 60.567],
    ["M6", 96.864, 65.967], ["M6", 96.864, 71.367], ["M6", 96.864, 76.767], ["M6", 107.664, 1.167],
    ["M6", 107.664, 6.567], ["M6", 107.664, 11.967], ["M6", 107.664, 17.367], ["M6", 107.664, 22.767],
    ["M6", 107.664, 28.167], ["M6", 107.664, 33.567], ["M6", 107.664, 38.967], ["M6", 107.664, 44.367],
    ["M6", 107.664, 49.767], ["M6", 107.664, 55.167], ["M6", 107.664, 60.567], ["M6", 107.664, 65.967],
    ["M6", 107.664, 71.367], ["M6", 107.664, 76.767], ["M6", 118.464, 1.167], ["M6", 118.464, 6.567],
    ["M6", 118.464, 11.967], ["M6", 118.464, 17.367], ["M6", 118.464, 22.767], ["M6", 118.464, 28.167],
    ["M6", 118.464, 33.567], ["M6", 118.464, 38.967], ["M6", 118.464, 44.367], ["M6", 118.464, 49.767],
    ["M6", 118.464, 55.167], ["M6", 118.464, 60.567], ["M6", 118.464, 65.967], ["M6", 118.464, 71.367],
    ["M6", 118.464, 76.767],
]
# VSS: u_cg4 u_cg6 see 180 crossings, no pin further than 5.40 um from one
# VSS: u_cg5 u_cg7 see 180 crossings, no pin further than 5.40 um from one
# VSS: u_cg1 u_cg3 see 165 crossings, no pin further than 9.15 um from one
# VSS: u_cg0 u_cg2 see 165 crossings, no pin further than 9.19 um from one
# u_cg0 u_cg2
sources.VSS = [
    ["M6", 3.496, 0.783], ["M6", 3.496, 6.183], ["M6", 3.496, 11.583], ["M6", 3.496, 16.983],
    ["M6", 3.496, 22.383], ["M6", 3.496, 27.783], ["M6", 3.496, 33.183], ["M6", 3.496, 38.583],
    ["M6", 3.496, 43.983], ["M6", 3.496, 49.383], ["M6", 3.496, 54.783], ["M6", 3.496, 60.183],
    ["M6", 3.496, 65.583], ["M6", 3.496, 70.983], ["M6", 3.496, 76.383], ["M6", 14.296, 0.783],
    ["M6", 14.296, 6.183], ["M6", 14.296, 11.583], ["M6", 14.296, 16.983], ["M6", 14.296, 22.383],
    ["M6", 14.296, 27.783], ["M6", 14.296, 33.183], ["M6", 14.296, 38.583], ["M6", 14.296, 43.983],
    ["M6", 14.296, 49.383], ["M6", 14.296, 54.783], ["M6", 14.296, 60.183], ["M6", 14.296, 65.583],
    ["M6", 14.296, 70.983], ["M6", 14.296, 76.383], ["M6", 25.096, 0.783], ["M6", 25.096, 6.183],
    ["M6", 25.096, 11.583], ["M6", 25.096, 16.983], ["M6", 25.096, 22.383], ["M6", 25.096, 27.783],
    ["M6", 25.096, 33.183], ["M6", 25.096, 38.583], ["M6", 25.096, 43.983], ["M6", 25.096, 49.383],
    ["M6", 25.096, 54.783], ["M6", 25.096, 60.183], ["M6", 25.096, 65.583], ["M6", 25.096, 70.983],
    ["M6", 25.096, 76.383], ["M6", 35.896, 0.783], ["M6", 35.896, 6.183], ["M6", 35.896, 11.583],
    ["M6", 35.896, 16.983], ["M6", 35.896, 22.383], ["M6", 35.896, 27.783], ["M6", 35.896, 33.183],
    ["M6", 35.896, 38.583], ["M6", 35.896, 43.983], ["M6", 35.896, 49.383], ["M6", 35.896, 54.783],
    ["M6", 35.896, 60.183], ["M6", 35.896, 65.583], ["M6", 35.896, 70.983], ["M6", 35.896, 76.383],
    ["M6", 46.696, 0.783], ["M6", 46.696, 6.183], ["M6", 46.696, 11.583], ["M6", 46.696, 16.983],
    ["M6", 46.696, 22.383], ["M6", 46.696, 27.783], ["M6", 46.696, 33.183], ["M6", 46.696, 38.583],
    ["M6", 46.696, 43.983], ["M6", 46.696, 49.383], ["M6", 46.696, 54.783], ["M6", 46.696, 60.183],
    ["M6", 46.696, 65.583], ["M6", 46.696, 70.983], ["M6", 46.696, 76.383], ["M6", 57.496, 0.783],
    ["M6", 57.496, 6.183], ["M6", 57.496, 11.583], ["M6", 57.496, 16.983], ["M6", 57.496, 22.383],
    ["M6", 57.496, 27.783], ["M6", 57.496, 33.183], ["M6", 57.496, 38.583], ["M6", 57.496, 43.983],
    ["M6", 57.496, 49.383], ["M6", 57.496, 54.783], ["M6", 57.496, 60.183], ["M6", 57.496, 65.583],
    ["M6", 57.496, 70.983], ["M6", 57.496, 76.383], ["M6", 68.296, 0.783], ["M6", 68.296, 6.183],
    ["M6", 68.296, 11.583], ["M6", 68.296, 16.983], ["M6", 68.296, 22.383], ["M6", 68.296, 27.783],
    ["M6", 68.296, 33.183], ["M6", 68.296, 38.583], ["M6", 68.296, 43.983], ["M6", 68.296, 49.383],
    ["M6", 68.296, 54.783], ["M6", 68.296, 60.183], ["M6", 68.296, 65.583], ["M6", 68.296, 70.983],
    ["M6", 68.296, 76.383], ["M6", 79.096, 0.783], ["M6", 79.096, 6.183], ["M6", 79.096, 11.583],
    ["M6", 79.096, 16.983], ["M6", 79.096, 22.383], ["M6", 79.096, 27.783], ["M6", 79.096, 33.183],
    ["M6", 79.096, 38.583], ["M6", 79.096, 43.983], ["M6", 79.096, 49.383], ["M6", 79.096, 54.783],
    ["M6", 79.096, 60.183], ["M6", 79.096, 65.583], ["M6", 79.096, 70.983], ["M6", 79.096, 76.383],
    ["M6", 89.896, 0.783], ["M6", 89.896, 6.183], ["M6", 89.896, 11.583], ["M6", 89.896, 16.983],
    ["M6", 89.896, 22.383], ["M6", 89.896, 27.783], ["M6", 89.896, 33.183], ["M6", 89.896, 38.583],
    ["M6", 89.896, 43.983], ["M6", 89.896, 49.383], ["M6", 89.896, 54.783], ["M6", 89.896, 60.183],
    ["M6", 89.896, 65.583], ["M6", 89.896, 70.983], ["M6", 89.896, 76.383], ["M6", 100.696, 0.783],
    ["M6", 100.696, 6.183], ["M6", 100.696, 11.583], ["M6", 100.696, 16.983], ["M6", 100.696, 22.383],
    ["M6", 100.696, 27.783], ["M6", 100.696, 33.183], ["M6", 100.696, 38.583], ["M6", 100.696, 43.983],
    ["M6", 100.696, 49.383], ["M6", 100.696, 54.783], ["M6", 100.696, 60.183], ["M6", 100.696, 65.583],
    ["M6", 100.696, 70.983], ["M6", 100.696, 76.383], ["M6", 111.496, 0.783], ["M6", 111.496, 6.183],
    ["M6", 111.496, 11.583], ["M6", 111.496, 16.983], ["M6", 111.496, 22.383], ["M6", 111.496, 27.783],
    ["M6", 111.496, 33.183], ["M6", 111.496, 38.583], ["M6", 111.496, 43.983], ["M6", 111.496, 49.383],
    ["M6", 111.496, 54.783], ["M6", 111.496, 60.183], ["M6", 111.496, 65.583], ["M6", 111.496, 70.983],
    ["M6", 111.496, 76.383],
]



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
# 10.8 um on each rail. The eight copies see four patterns of crossings. These are the ones of
# u_cg4 and u_cg6, whose pins lie furthest from a crossing on both rails (7.32 and 6.23 um), as
# scripts/crossing_sources.py gives them from the top's DEF after its power grid and the
# partition's LEF with --block dsync_cg --strap-layer M7 --pin-layer M6 (generated).
[power]
# VDD: u_cg0 u_cg2 see 165 crossings, no pin further than 5.40 um from one
# VDD: u_cg1 u_cg3 see 165 crossings, no pin further than 5.40 um from one
# VDD: u_cg5 u_cg7 see 165 crossings, no pin further than 7.30 um from one
# VDD: u_cg4 u_cg6 see 165 crossings, no pin further than 7.32 um from one
# u_cg4 u_cg6
sources.VDD = [
    ["M6", 7.320, 1.167], ["M6", 7.320, 6.567], ["M6", 7.320, 11.967], ["M6", 7.320, 17.367],
    ["M6", 7.320, 22.767], ["M6", 7.320, 28.167], ["M6", 7.320, 33.567], ["M6", 7.320, 38.967],
    ["M6", 7.320, 44.367], ["M6", 7.320, 49.767], ["M6", 7.320, 55.167], ["M6", 7.320, 60.567],
    ["M6", 7.320, 65.967], ["M6", 7.320, 71.367], ["M6", 7.320, 76.767], ["M6", 18.120, 1.167],
    ["M6", 18.120, 6.567], ["M6", 18.120, 11.967], ["M6", 18.120, 17.367], ["M6", 18.120, 22.767],
    ["M6", 18.120, 28.167], ["M6", 18.120, 33.567], ["M6", 18.120, 38.967], ["M6", 18.120, 44.367],
    ["M6", 18.120, 49.767], ["M6", 18.120, 55.167], ["M6", 18.120, 60.567], ["M6", 18.120, 65.967],
    ["M6", 18.120, 71.367], ["M6", 18.120, 76.767], ["M6", 28.920, 1.167], ["M6", 28.920, 6.567],
    ["M6", 28.920, 11.967], ["M6", 28.920, 17.367], ["M6", 28.920, 22.767], ["M6", 28.920, 28.167],
    ["M6", 28.920, 33.567], ["M6", 28.920, 38.967], ["M6", 28.920, 44.367], ["M6", 28.920, 49.767],
    ["M6", 28.920, 55.167], ["M6", 28.920, 60.567], ["M6", 28.920, 65.967], ["M6", 28.920, 71.367],
    ["M6", 28.920, 76.767], ["M6", 39.720, 1.167], ["M6", 39.720, 6.567], ["M6", 39.720, 11.967],
    ["M6", 39.720, 17.367], ["M6", 39.720, 22.767], ["M6", 39.720, 28.167], ["M6", 39.720, 33.567],
    ["M6", 39.720, 38.967], ["M6", 39.720, 44.367], ["M6", 39.720, 49.767], ["M6", 39.720, 55.167],
    ["M6", 39.720, 60.567], ["M6", 39.720, 65.967], ["M6", 39.720, 71.367], ["M6", 39.720, 76.767],
    ["M6", 50.520, 1.167], ["M6", 50.520, 6.567], ["M6", 50.520, 11.967], ["M6", 50.520, 17.367],
    ["M6", 50.520, 22.767], ["M6", 50.520, 28.167], ["M6", 50.520, 33.567], ["M6", 50.520, 38.967],
    ["M6", 50.520, 44.367], ["M6", 50.520, 49.767], ["M6", 50.520, 55.167], ["M6", 50.520, 60.567],
    ["M6", 50.520, 65.967], ["M6", 50.520, 71.367], ["M6", 50.520, 76.767], ["M6", 61.320, 1.167],
    ["M6", 61.320, 6.567], ["M6", 61.320, 11.967], ["M6", 61.320, 17.367], ["M6", 61.320, 22.767],
    ["M6", 61.320, 28.167], ["M6", 61.320, 33.567], ["M6", 61.320, 38.967], ["M6", 61.320, 44.367],
    ["M6", 61.320, 49.767], ["M6", 61.320, 55.167], ["M6", 61.320, 60.567], ["M6", 61.320, 65.967],
    ["M6", 61.320, 71.367], ["M6", 61.320, 76.767], ["M6", 72.120, 1.167], ["M6", 72.120, 6.567],
    ["M6", 72.120, 11.967], ["M6", 72.120, 17.367], ["M6", 72.120, 22.767], ["M6", 72.120, 28.167],
    ["M6", 72.120, 33.567], ["M6", 72.120, 38.967], ["M6", 72.120, 44.367], ["M6", 72.120, 49.767],
    ["M6", 72.120, 55.167], ["M6", 72.120, 60.567], ["M6", 72.120, 65.967], ["M6", 72.120, 71.367],
    ["M6", 72.120, 76.767], ["M6", 82.920, 1.167], ["M6", 82.920, 6.567], ["M6", 82.920, 11.967],
    ["M6", 82.920, 17.367], ["M6", 82.920, 22.767], ["M6", 82.920, 28.167], ["M6", 82.920, 33.567],
    ["M6", 82.920, 38.967], ["M6", 82.920, 44.367], ["M6", 82.920, 49.767], ["M6", 82.920, 55.167],
    ["M6", 82.920, 60.567], ["M6", 82.920, 65.967], ["M6", 82.920, 71.367], ["M6", 82.920, 76.767],
    ["M6", 93.720, 1.167], ["M6", 93.720, 6.567], ["M6", 93.720, 11.967], ["M6", 93.720, 17.367],
    ["M6", 93.720, 22.767], ["M6", 93.720, 28.167], ["M6", 93.720, 33.567], ["M6", 93.720, 38.967],
    ["M6", 93.720, 44.367], ["M6", 93.720, 49.767], ["M6", 93.720, 55.167], ["M6", 93.720, 60.567],
    ["M6", 93.720, 65.967], ["M6", 93.720, 71.367], ["M6", 93.720, 76.767], ["M6", 104.520, 1.167],
    ["M6", 104.520, 6.567], ["M6", 104.520, 11.967], ["M6", 104.520, 17.367], ["M6", 104.520, 22.767],
    ["M6", 104.520, 28.167], ["M6", 104.520, 33.567], ["M6", 104.520, 38.967], ["M6", 104.520, 44.367],
    ["M6", 104.520, 49.767], ["M6", 104.520, 55.167], ["M6", 104.520, 60.567], ["M6", 104.520, 65.967],
    ["M6", 104.520, 71.367], ["M6", 104.520, 76.767], ["M6", 115.320, 1.167], ["M6", 115.320, 6.567],
    ["M6", 115.320, 11.967], ["M6", 115.320, 17.367], ["M6", 115.320, 22.767], ["M6", 115.320, 28.167],
    ["M6", 115.320, 33.567], ["M6", 115.320, 38.967], ["M6", 115.320, 44.367], ["M6", 115.320, 49.767],
    ["M6", 115.320, 55.167], ["M6", 115.320, 60.567], ["M6", 115.320, 65.967], ["M6", 115.320, 71.367],
    ["M6", 115.320, 76.767],
]
# VSS: u_cg0 u_cg2 see 165 crossings, no pin further than 5.40 um from one
# VSS: u_cg1 u_cg3 see 165 crossings, no pin further than 5.40 um from one
# VSS: u_cg5 u_cg7 see 165 crossings, no pin further than 6.21 um from one
# VSS: u_cg4 u_cg6 see 165 crossings, no pin further than 6.23 um from one
# u_cg4 u_cg6
sources.VSS = [
    ["M6", 6.232, 0.783], ["M6", 6.232, 6.183], ["M6", 6.232, 11.583], ["M6", 6.232, 16.983],
    ["M6", 6.232, 22.383], ["M6", 6.232, 27.783], ["M6", 6.232, 33.183], ["M6", 6.232, 38.583],
    ["M6", 6.232, 43.983], ["M6", 6.232, 49.383], ["M6", 6.232, 54.783], ["M6", 6.232, 60.183],
    ["M6", 6.232, 65.583], ["M6", 6.232, 70.983], ["M6", 6.232, 76.383], ["M6", 17.032, 0.783],
    ["M6", 17.032, 6.183], ["M6", 17.032, 11.583], ["M6", 17.032, 16.983], ["M6", 17.032, 22.383],
    ["M6", 17.032, 27.783], ["M6", 17.032, 33.183], ["M6", 17.032, 38.583], ["M6", 17.032, 43.983],
    ["M6", 17.032, 49.383], ["M6", 17.032, 54.783], ["M6", 17.032, 60.183], ["M6", 17.032, 65.583],
    ["M6", 17.032, 70.983], ["M6", 17.032, 76.383], ["M6", 27.832, 0.783], ["M6", 27.832, 6.183],
    ["M6", 27.832, 11.583], ["M6", 27.832, 16.983], ["M6", 27.832, 22.383], ["M6", 27.832, 27.783],
    ["M6", 27.832, 33.183], ["M6", 27.832, 38.583], ["M6", 27.832, 43.983], ["M6", 27.832, 49.383],
    ["M6", 27.832, 54.783], ["M6", 27.832, 60.183], ["M6", 27.832, 65.583], ["M6", 27.832, 70.983],
    ["M6", 27.832, 76.383], ["M6", 38.632, 0.783], ["M6", 38.632, 6.183], ["M6", 38.632, 11.583],
    ["M6", 38.632, 16.983], ["M6", 38.632, 22.383], ["M6", 38.632, 27.783], ["M6", 38.632, 33.183],
    ["M6", 38.632, 38.583], ["M6", 38.632, 43.983], ["M6", 38.632, 49.383], ["M6", 38.632, 54.783],
    ["M6", 38.632, 60.183], ["M6", 38.632, 65.583], ["M6", 38.632, 70.983], ["M6", 38.632, 76.383],
    ["M6", 49.432, 0.783], ["M6", 49.432, 6.183], ["M6", 49.432, 11.583], ["M6", 49.432, 16.983],
    ["M6", 49.432, 22.383], ["M6", 49.432, 27.783], ["M6", 49.432, 33.183], ["M6", 49.432, 38.583],
    ["M6", 49.432, 43.983], ["M6", 49.432, 49.383], ["M6", 49.432, 54.783], ["M6", 49.432, 60.183],
    ["M6", 49.432, 65.583], ["M6", 49.432, 70.983], ["M6", 49.432, 76.383], ["M6", 60.232, 0.783],
    ["M6", 60.232, 6.183], ["M6", 60.232, 11.583], ["M6", 60.232, 16.983], ["M6", 60.232, 22.383],
    ["M6", 60.232, 27.783], ["M6", 60.232, 33.183], ["M6", 60.232, 38.583], ["M6", 60.232, 43.983],
    ["M6", 60.232, 49.383], ["M6", 60.232, 54.783], ["M6", 60.232, 60.183], ["M6", 60.232, 65.583],
    ["M6", 60.232, 70.983], ["M6", 60.232, 76.383], ["M6", 71.032, 0.783], ["M6", 71.032, 6.183],
    ["M6", 71.032, 11.583], ["M6", 71.032, 16.983], ["M6", 71.032, 22.383], ["M6", 71.032, 27.783],
    ["M6", 71.032, 33.183], ["M6", 71.032, 38.583], ["M6", 71.032, 43.983], ["M6", 71.032, 49.383],
    ["M6", 71.032, 54.783], ["M6", 71.032, 60.183], ["M6", 71.032, 65.583], ["M6", 71.032, 70.983],
    ["M6", 71.032, 76.383], ["M6", 81.832, 0.783], ["M6", 81.832, 6.183], ["M6", 81.832, 11.583],
    ["M6", 81.832, 16.983], ["M6", 81.832, 22.383], ["M6", 81.832, 27.783], ["M6", 81.832, 33.183],
    ["M6", 81.832, 38.583], ["M6", 81.832, 43.983], ["M6", 81.832, 49.383], ["M6", 81.832, 54.783],
    ["M6", 81.832, 60.183], ["M6", 81.832, 65.583], ["M6", 81.832, 70.983], ["M6", 81.832, 76.383],
    ["M6", 92.632, 0.783], ["M6", 92.632, 6.183], ["M6", 92.632, 11.583], ["M6", 92.632, 16.983],
    ["M6", 92.632, 22.383], ["M6", 92.632, 27.783], ["M6", 92.632, 33.183], ["M6", 92.632, 38.583],
    ["M6", 92.632, 43.983], ["M6", 92.632, 49.383], ["M6", 92.632, 54.783], ["M6", 92.632, 60.183],
    ["M6", 92.632, 65.583], ["M6", 92.632, 70.983], ["M6", 92.632, 76.383], ["M6", 103.432, 0.783],
    ["M6", 103.432, 6.183], ["M6", 103.432, 11.583], ["M6", 103.432, 16.983], ["M6", 103.432, 22.383],
    ["M6", 103.432, 27.783], ["M6", 103.432, 33.183], ["M6", 103.432, 38.583], ["M6", 103.432, 43.983],
    ["M6", 103.432, 49.383], ["M6", 103.432, 54.783], ["M6", 103.432, 60.183], ["M6", 103.432, 65.583],
    ["M6", 103.432, 70.983], ["M6", 103.432, 76.383], ["M6", 114.232, 0.783], ["M6", 114.232, 6.183],
    ["M6", 114.232, 11.583], ["M6", 114.232, 16.983], ["M6", 114.232, 22.383], ["M6", 114.232, 27.783],
    ["M6", 114.232, 33.183], ["M6", 114.232, 38.583], ["M6", 114.232, 43.983], ["M6", 114.232, 49.383],
    ["M6", 114.232, 54.783], ["M6", 114.232, 60.183], ["M6", 114.232, 65.583], ["M6", 114.232, 70.983],
    ["M6", 114.232, 76.383],
]



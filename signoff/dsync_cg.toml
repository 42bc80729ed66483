include = "signoff/dsync_cg.limits.toml"
design = "designs/dsync_cg.json"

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
# u_cg0 and u_cg2, whose pins lie furthest from a crossing on both rails (9.62 and 10.71 um), as
# scripts/crossing_sources.py gives them from the top's DEF after its power grid and the
# partition's LEF with --block dsync_cg --strap-layer M7 --pin-layer M6.
[power]
sources.VDD = [
    ["M6", 4.584, 1.977], ["M6", 4.584, 7.377], ["M6", 4.584, 12.777], ["M6", 4.584, 18.177],
    ["M6", 4.584, 23.577], ["M6", 4.584, 28.977], ["M6", 4.584, 34.377], ["M6", 4.584, 39.777],
    ["M6", 4.584, 45.177], ["M6", 4.584, 50.577], ["M6", 4.584, 55.977], ["M6", 4.584, 61.377],
    ["M6", 4.584, 66.777], ["M6", 4.584, 72.177], ["M6", 15.384, 1.977], ["M6", 15.384, 7.377],
    ["M6", 15.384, 12.777], ["M6", 15.384, 18.177], ["M6", 15.384, 23.577], ["M6", 15.384, 28.977],
    ["M6", 15.384, 34.377], ["M6", 15.384, 39.777], ["M6", 15.384, 45.177], ["M6", 15.384, 50.577],
    ["M6", 15.384, 55.977], ["M6", 15.384, 61.377], ["M6", 15.384, 66.777], ["M6", 15.384, 72.177],
    ["M6", 26.184, 1.977], ["M6", 26.184, 7.377], ["M6", 26.184, 12.777], ["M6", 26.184, 18.177],
    ["M6", 26.184, 23.577], ["M6", 26.184, 28.977], ["M6", 26.184, 34.377], ["M6", 26.184, 39.777],
    ["M6", 26.184, 45.177], ["M6", 26.184, 50.577], ["M6", 26.184, 55.977], ["M6", 26.184, 61.377],
    ["M6", 26.184, 66.777], ["M6", 26.184, 72.177], ["M6", 36.984, 1.977], ["M6", 36.984, 7.377],
    ["M6", 36.984, 12.777], ["M6", 36.984, 18.177], ["M6", 36.984, 23.577], ["M6", 36.984, 28.977],
    ["M6", 36.984, 34.377], ["M6", 36.984, 39.777], ["M6", 36.984, 45.177], ["M6", 36.984, 50.577],
    ["M6", 36.984, 55.977], ["M6", 36.984, 61.377], ["M6", 36.984, 66.777], ["M6", 36.984, 72.177],
    ["M6", 47.784, 1.977], ["M6", 47.784, 7.377], ["M6", 47.784, 12.777], ["M6", 47.784, 18.177],
    ["M6", 47.784, 23.577], ["M6", 47.784, 28.977], ["M6", 47.784, 34.377], ["M6", 47.784, 39.777],
    ["M6", 47.784, 45.177], ["M6", 47.784, 50.577], ["M6", 47.784, 55.977], ["M6", 47.784, 61.377],
    ["M6", 47.784, 66.777], ["M6", 47.784, 72.177], ["M6", 58.584, 1.977], ["M6", 58.584, 7.377],
    ["M6", 58.584, 12.777], ["M6", 58.584, 18.177], ["M6", 58.584, 23.577], ["M6", 58.584, 28.977],
    ["M6", 58.584, 34.377], ["M6", 58.584, 39.777], ["M6", 58.584, 45.177], ["M6", 58.584, 50.577],
    ["M6", 58.584, 55.977], ["M6", 58.584, 61.377], ["M6", 58.584, 66.777], ["M6", 58.584, 72.177],
    ["M6", 69.384, 1.977], ["M6", 69.384, 7.377], ["M6", 69.384, 12.777], ["M6", 69.384, 18.177],
    ["M6", 69.384, 23.577], ["M6", 69.384, 28.977], ["M6", 69.384, 34.377], ["M6", 69.384, 39.777],
    ["M6", 69.384, 45.177], ["M6", 69.384, 50.577], ["M6", 69.384, 55.977], ["M6", 69.384, 61.377],
    ["M6", 69.384, 66.777], ["M6", 69.384, 72.177], ["M6", 80.184, 1.977], ["M6", 80.184, 7.377],
    ["M6", 80.184, 12.777], ["M6", 80.184, 18.177], ["M6", 80.184, 23.577], ["M6", 80.184, 28.977],
    ["M6", 80.184, 34.377], ["M6", 80.184, 39.777], ["M6", 80.184, 45.177], ["M6", 80.184, 50.577],
    ["M6", 80.184, 55.977], ["M6", 80.184, 61.377], ["M6", 80.184, 66.777], ["M6", 80.184, 72.177],
    ["M6", 90.984, 1.977], ["M6", 90.984, 7.377], ["M6", 90.984, 12.777], ["M6", 90.984, 18.177],
    ["M6", 90.984, 23.577], ["M6", 90.984, 28.977], ["M6", 90.984, 34.377], ["M6", 90.984, 39.777],
    ["M6", 90.984, 45.177], ["M6", 90.984, 50.577], ["M6", 90.984, 55.977], ["M6", 90.984, 61.377],
    ["M6", 90.984, 66.777], ["M6", 90.984, 72.177], ["M6", 101.784, 1.977], ["M6", 101.784, 7.377],
    ["M6", 101.784, 12.777], ["M6", 101.784, 18.177], ["M6", 101.784, 23.577], ["M6", 101.784, 28.977],
    ["M6", 101.784, 34.377], ["M6", 101.784, 39.777], ["M6", 101.784, 45.177], ["M6", 101.784, 50.577],
    ["M6", 101.784, 55.977], ["M6", 101.784, 61.377], ["M6", 101.784, 66.777], ["M6", 101.784, 72.177],
]
# VSS: u_cg5 u_cg7 see 140 crossings, no pin further than 10.47 um from one
# VSS: u_cg4 u_cg6 see 140 crossings, no pin further than 10.50 um from one
# VSS: u_cg1 u_cg3 see 140 crossings, no pin further than 10.69 um from one
# VSS: u_cg0 u_cg2 see 140 crossings, no pin further than 10.71 um from one
# u_cg0 u_cg2
sources.VSS = [
    ["M6", 3.496, 1.593], ["M6", 3.496, 6.993], ["M6", 3.496, 12.393], ["M6", 3.496, 17.793],
    ["M6", 3.496, 23.193], ["M6", 3.496, 28.593], ["M6", 3.496, 33.993], ["M6", 3.496, 39.393],
    ["M6", 3.496, 44.793], ["M6", 3.496, 50.193], ["M6", 3.496, 55.593], ["M6", 3.496, 60.993],
    ["M6", 3.496, 66.393], ["M6", 3.496, 71.793], ["M6", 14.296, 1.593], ["M6", 14.296, 6.993],
    ["M6", 14.296, 12.393], ["M6", 14.296, 17.793], ["M6", 14.296, 23.193], ["M6", 14.296, 28.593],
    ["M6", 14.296, 33.993], ["M6", 14.296, 39.393], ["M6", 14.296, 44.793], ["M6", 14.296, 50.193],
    ["M6", 14.296, 55.593], ["M6", 14.296, 60.993], ["M6", 14.296, 66.393], ["M6", 14.296, 71.793],
    ["M6", 25.096, 1.593], ["M6", 25.096, 6.993], ["M6", 25.096, 12.393], ["M6", 25.096, 17.793],
    ["M6", 25.096, 23.193], ["M6", 25.096, 28.593], ["M6", 25.096, 33.993], ["M6", 25.096, 39.393],
    ["M6", 25.096, 44.793], ["M6", 25.096, 50.193], ["M6", 25.096, 55.593], ["M6", 25.096, 60.993],
    ["M6", 25.096, 66.393], ["M6", 25.096, 71.793], ["M6", 35.896, 1.593], ["M6", 35.896, 6.993],
    ["M6", 35.896, 12.393], ["M6", 35.896, 17.793], ["M6", 35.896, 23.193], ["M6", 35.896, 28.593],
    ["M6", 35.896, 33.993], ["M6", 35.896, 39.393], ["M6", 35.896, 44.793], ["M6", 35.896, 50.193],
    ["M6", 35.896, 55.593], ["M6", 35.896, 60.993], ["M6", 35.896, 66.393], ["M6", 35.896, 71.793],
    ["M6", 46.696, 1.593], ["M6", 46.696, 6.993], ["M6", 46.696, 12.393], ["M6", 46.696, 17.793],
    ["M6", 46.696, 23.193], ["M6", 46.696, 28.593], ["M6", 46.696, 33.993], ["M6", 46.696, 39.393],
    ["M6", 46.696, 44.793], ["M6", 46.696, 50.193], ["M6", 46.696, 55.593], ["M6", 46.696, 60.993],
    ["M6", 46.696, 66.393], ["M6", 46.696, 71.793], ["M6", 57.496, 1.593], ["M6", 57.496, 6.993],
    ["M6", 57.496, 12.393], ["M6", 57.496, 17.793], ["M6", 57.496, 23.193], ["M6", 57.496, 28.593],
    ["M6", 57.496, 33.993], ["M6", 57.496, 39.393], ["M6", 57.496, 44.793], ["M6", 57.496, 50.193],
    ["M6", 57.496, 55.593], ["M6", 57.496, 60.993], ["M6", 57.496, 66.393], ["M6", 57.496, 71.793],
    ["M6", 68.296, 1.593], ["M6", 68.296, 6.993], ["M6", 68.296, 12.393], ["M6", 68.296, 17.793],
    ["M6", 68.296, 23.193], ["M6", 68.296, 28.593], ["M6", 68.296, 33.993], ["M6", 68.296, 39.393],
    ["M6", 68.296, 44.793], ["M6", 68.296, 50.193], ["M6", 68.296, 55.593], ["M6", 68.296, 60.993],
    ["M6", 68.296, 66.393], ["M6", 68.296, 71.793], ["M6", 79.096, 1.593], ["M6", 79.096, 6.993],
    ["M6", 79.096, 12.393], ["M6", 79.096, 17.793], ["M6", 79.096, 23.193], ["M6", 79.096, 28.593],
    ["M6", 79.096, 33.993], ["M6", 79.096, 39.393], ["M6", 79.096, 44.793], ["M6", 79.096, 50.193],
    ["M6", 79.096, 55.593], ["M6", 79.096, 60.993], ["M6", 79.096, 66.393], ["M6", 79.096, 71.793],
    ["M6", 89.896, 1.593], ["M6", 89.896, 6.993], ["M6", 89.896, 12.393], ["M6", 89.896, 17.793],
    ["M6", 89.896, 23.193], ["M6", 89.896, 28.593], ["M6", 89.896, 33.993], ["M6", 89.896, 39.393],
    ["M6", 89.896, 44.793], ["M6", 89.896, 50.193], ["M6", 89.896, 55.593], ["M6", 89.896, 60.993],
    ["M6", 89.896, 66.393], ["M6", 89.896, 71.793], ["M6", 100.696, 1.593], ["M6", 100.696, 6.993],
    ["M6", 100.696, 12.393], ["M6", 100.696, 17.793], ["M6", 100.696, 23.193], ["M6", 100.696, 28.593],
    ["M6", 100.696, 33.993], ["M6", 100.696, 39.393], ["M6", 100.696, 44.793], ["M6", 100.696, 50.193],
    ["M6", 100.696, 55.593], ["M6", 100.696, 60.993], ["M6", 100.696, 66.393], ["M6", 100.696, 71.793],
]

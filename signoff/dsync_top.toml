include = "signoff/dsync_top.limits.toml"
design = "designs/dsync_top.json"

[vars]
build = "build"                    # -D build=DIR judges the layouts of another build folder
layout = "final"                   # -D layout=7_place judges the placed database

[files]
synth = "$build/dsync_top/1_synth.v"
def = "$build/dsync_top/$layout.def"
gds = "$build/dsync_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsync_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsync_top/shift.sdc"]

# PORTS
# Every port is driven by a BUFx4 and loaded with 8 fF of the chip's wiring.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# In shift the scan ports keep 40% of the 10 ns shift period outside, the others their functional
# budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["eth_*"]
modes = ["shift"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["ts_*"]
modes = ["shift"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = ["mod*_t*"]
modes = ["shift"]
output_ns = [0.0, 2.44]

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
scheme = "other"
from = ["*"]
to = ["scan_lockup_*"]
modes = ["func"]
reason = "a lockup latch sits beside the flip-flop that it feeds, on that flip-flop's clock, and drives only its scan input, which scan_en holds unselected in functional mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mod_rst_n*"]
to = ["u_cg*.core_rst_n", "u_cg*.mod_rst_n"]
modes = ["func"]
reason = "raw resets of the partitions, synchronized inside each partition by its own rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_eth_cdc.wr_gray", "u_eth_cdc.rd_gray"]
reason = "Gray pointers of the ingress FIFO, each into a two-stage cdc_sync of the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_eth_cdc.drop_req", "u_eth_cdc.drop_ack"]
reason = "two-phase handshake of ingress drops: the eth side toggles drop_req once per dropped frame and toggles again only when drop_ack matches, the core side counts each toggle and answers by copying the level, each through a two-stage cdc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.ack", "u_apb_regs.irq_core"]
reason = "APB request and acknowledge of the four-phase register crossing, and the interrupt level into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_eth_cdc.storage"]
reason = "ingress FIFO words, read on core_clk only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_data", "u_apb_regs.req_write", "u_apb_regs.core_rdata"]
reason = "register request and read data, held stable while the request or acknowledge that qualifies them crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_xing.retime[1]", "u_rst_ingress.retime[1]"]
reason = "ready levels of the core side, on the data input of a two-stage cdc_sync in the far domain (u_up_sync in apb_regs, u_ready_sync in eth_cdc); they clear nothing there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "eth_rst_n", "apb_preset_n"]
modes = ["func"]
reason = "raw resets, each synchronized by rst_sync in every domain that it clears"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, their multiplexers and the top's own chains are added after synthesis, which leaves scan_out[79:72] tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where it passes between clock trees"

[[allow]]
what = "unread_input"
names = ["ts_count[32]", "ts_count[33]", "ts_count[34]", "ts_count[35]", "ts_count[36]", "ts_count[37]", "ts_count[38]", "ts_count[39]", "ts_count[40]", "ts_count[41]", "ts_count[42]", "ts_count[43]", "ts_count[44]", "ts_count[45]", "ts_count[46]", "ts_count[47]", "ts_count[48]", "ts_count[49]", "ts_count[50]", "ts_count[51]", "ts_count[52]", "ts_count[53]", "ts_count[54]", "ts_count[55]", "ts_count[56]", "ts_count[57]", "ts_count[58]", "ts_count[59]", "ts_count[60]", "ts_count[61]", "ts_count[62]", "ts_count[63]"]
reason = "only the low 32 bits of node time are used: arrival stamps and ts_now are taken modulo 2^32 (specification, section Unread inputs)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "accesses are whole words and pprot is ignored (interface, section APB map)"

[[allow]]
what = "unread_input"
names = ["eth_tkeep[0]", "eth_tkeep[2]", "eth_tkeep[3]", "eth_tkeep[4]", "eth_tkeep[6]", "eth_tkeep[7]"]
reason = "keep bits are contiguous from bit 0, so bits 1 and 5 tell whether each 32-bit word of the last beat is whole"

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "dsync_cg"
lef = "$build/dsync_cg/dsync_cg.lef"
gds = "$build/dsync_cg/final.gds"
lib = { slow = "$build/dsync_cg/dsync_cg_ss.lib", fast = "$build/dsync_cg/dsync_cg_ff.lib", typical = "$build/dsync_cg/dsync_cg_tt.lib" }

# POWER
# The chip's bumps stand 50 um apart on each rail, VSS half a pitch off VDD both ways, each on a
# 16 um pad over M9. A bump feeds the nine crossings of its net's M9 and M8 straps under its pad,
# as scripts/bump_sources.py gives them from the DEF after the power grid with --layer M9
# --pitch 50 --pad 16 --below M8.
[power]
sources.VDD = [
    ["M9", 19.446, 19.446], ["M9", 19.446, 25.002], ["M9", 19.446, 30.558], ["M9", 25.002, 19.446],
    ["M9", 25.002, 25.002], ["M9", 25.002, 30.558], ["M9", 30.558, 19.446], ["M9", 30.558, 25.002],
    ["M9", 30.558, 30.558], ["M9", 19.446, 69.450], ["M9", 19.446, 75.006], ["M9", 19.446, 80.562],
    ["M9", 25.002, 69.450], ["M9", 25.002, 75.006], ["M9", 25.002, 80.562], ["M9", 30.558, 69.450],
    ["M9", 30.558, 75.006], ["M9", 30.558, 80.562], ["M9", 19.446, 119.454], ["M9", 19.446, 125.010],
    ["M9", 19.446, 130.566], ["M9", 25.002, 119.454], ["M9", 25.002, 125.010], ["M9", 25.002, 130.566],
    ["M9", 30.558, 119.454], ["M9", 30.558, 125.010], ["M9", 30.558, 130.566], ["M9", 19.446, 169.458],
    ["M9", 19.446, 175.014], ["M9", 19.446, 180.570], ["M9", 25.002, 169.458], ["M9", 25.002, 175.014],
    ["M9", 25.002, 180.570], ["M9", 30.558, 169.458], ["M9", 30.558, 175.014], ["M9", 30.558, 180.570],
    ["M9", 19.446, 219.462], ["M9", 19.446, 225.018], ["M9", 19.446, 230.574], ["M9", 25.002, 219.462],
    ["M9", 25.002, 225.018], ["M9", 25.002, 230.574], ["M9", 30.558, 219.462], ["M9", 30.558, 225.018],
    ["M9", 30.558, 230.574], ["M9", 19.446, 269.466], ["M9", 19.446, 275.022], ["M9", 19.446, 280.578],
    ["M9", 25.002, 269.466], ["M9", 25.002, 275.022], ["M9", 25.002, 280.578], ["M9", 30.558, 269.466],
    ["M9", 30.558, 275.022], ["M9", 30.558, 280.578], ["M9", 19.446, 319.470], ["M9", 19.446, 325.026],
    ["M9", 19.446, 330.582], ["M9", 25.002, 319.470], ["M9", 25.002, 325.026], ["M9", 25.002, 330.582],
    ["M9", 30.558, 319.470], ["M9", 30.558, 325.026], ["M9", 30.558, 330.582], ["M9", 19.446, 369.474],
    ["M9", 19.446, 375.030], ["M9", 19.446, 380.586], ["M9", 25.002, 369.474], ["M9", 25.002, 375.030],
    ["M9", 25.002, 380.586], ["M9", 30.558, 369.474], ["M9", 30.558, 375.030], ["M9", 30.558, 380.586],
    ["M9", 19.446, 419.478], ["M9", 19.446, 425.034], ["M9", 19.446, 430.590], ["M9", 25.002, 419.478],
    ["M9", 25.002, 425.034], ["M9", 25.002, 430.590], ["M9", 30.558, 419.478], ["M9", 30.558, 425.034],
    ["M9", 30.558, 430.590], ["M9", 19.446, 469.482], ["M9", 19.446, 475.038], ["M9", 19.446, 480.594],
    ["M9", 25.002, 469.482], ["M9", 25.002, 475.038], ["M9", 25.002, 480.594], ["M9", 30.558, 469.482],
    ["M9", 30.558, 475.038], ["M9", 30.558, 480.594], ["M9", 69.450, 19.446], ["M9", 69.450, 25.002],
    ["M9", 69.450, 30.558], ["M9", 75.006, 19.446], ["M9", 75.006, 25.002], ["M9", 75.006, 30.558],
    ["M9", 80.562, 19.446], ["M9", 80.562, 25.002], ["M9", 80.562, 30.558], ["M9", 69.450, 69.450],
    ["M9", 69.450, 75.006], ["M9", 69.450, 80.562], ["M9", 75.006, 69.450], ["M9", 75.006, 75.006],
    ["M9", 75.006, 80.562], ["M9", 80.562, 69.450], ["M9", 80.562, 75.006], ["M9", 80.562, 80.562],
    ["M9", 69.450, 119.454], ["M9", 69.450, 125.010], ["M9", 69.450, 130.566], ["M9", 75.006, 119.454],
    ["M9", 75.006, 125.010], ["M9", 75.006, 130.566], ["M9", 80.562, 119.454], ["M9", 80.562, 125.010],
    ["M9", 80.562, 130.566], ["M9", 69.450, 169.458], ["M9", 69.450, 175.014], ["M9", 69.450, 180.570],
    ["M9", 75.006, 169.458], ["M9", 75.006, 175.014], ["M9", 75.006, 180.570], ["M9", 80.562, 169.458],
    ["M9", 80.562, 175.014], ["M9", 80.562, 180.570], ["M9", 69.450, 219.462], ["M9", 69.450, 225.018],
    ["M9", 69.450, 230.574], ["M9", 75.006, 219.462], ["M9", 75.006, 225.018], ["M9", 75.006, 230.574],
    ["M9", 80.562, 219.462], ["M9", 80.562, 225.018], ["M9", 80.562, 230.574], ["M9", 69.450, 269.466],
    ["M9", 69.450, 275.022], ["M9", 69.450, 280.578], ["M9", 75.006, 269.466], ["M9", 75.006, 275.022],
    ["M9", 75.006, 280.578], ["M9", 80.562, 269.466], ["M9", 80.562, 275.022], ["M9", 80.562, 280.578],
    ["M9", 69.450, 319.470], ["M9", 69.450, 325.026], ["M9", 69.450, 330.582], ["M9", 75.006, 319.470],
    ["M9", 75.006, 325.026], ["M9", 75.006, 330.582], ["M9", 80.562, 319.470], ["M9", 80.562, 325.026],
    ["M9", 80.562, 330.582], ["M9", 69.450, 369.474], ["M9", 69.450, 375.030], ["M9", 69.450, 380.586],
    ["M9", 75.006, 369.474], ["M9", 75.006, 375.030], ["M9", 75.006, 380.586], ["M9", 80.562, 369.474],
    ["M9", 80.562, 375.030], ["M9", 80.562, 380.586], ["M9", 69.450, 419.478], ["M9", 69.450, 425.034],
    ["M9", 69.450, 430.590], ["M9", 75.006, 419.478], ["M9", 75.006, 425.034], ["M9", 75.006, 430.590],
    ["M9", 80.562, 419.478], ["M9", 80.562, 425.034], ["M9", 80.562, 430.590], ["M9", 69.450, 469.482],
    ["M9", 69.450, 475.038], ["M9", 69.450, 480.594], ["M9", 75.006, 469.482], ["M9", 75.006, 475.038],
    ["M9", 75.006, 480.594], ["M9", 80.562, 469.482], ["M9", 80.562, 475.038], ["M9", 80.562, 480.594],
    ["M9", 119.454, 19.446], ["M9", 119.454, 25.002], ["M9", 119.454, 30.558], ["M9", 125.010, 19.446],
    ["M9", 125.010, 25.002], ["M9", 125.010, 30.558], ["M9", 130.566, 19.446], ["M9", 130.566, 25.002],
    ["M9", 130.566, 30.558], ["M9", 119.454, 69.450], ["M9", 119.454, 75.006], ["M9", 119.454, 80.562],
    ["M9", 125.010, 69.450], ["M9", 125.010, 75.006], ["M9", 125.010, 80.562], ["M9", 130.566, 69.450],
    ["M9", 130.566, 75.006], ["M9", 130.566, 80.562], ["M9", 119.454, 119.454], ["M9", 119.454, 125.010],
    ["M9", 119.454, 130.566], ["M9", 125.010, 119.454], ["M9", 125.010, 125.010], ["M9", 125.010, 130.566],
    ["M9", 130.566, 119.454], ["M9", 130.566, 125.010], ["M9", 130.566, 130.566], ["M9", 119.454, 169.458],
    ["M9", 119.454, 175.014], ["M9", 119.454, 180.570], ["M9", 125.010, 169.458], ["M9", 125.010, 175.014],
    ["M9", 125.010, 180.570], ["M9", 130.566, 169.458], ["M9", 130.566, 175.014], ["M9", 130.566, 180.570],
    ["M9", 119.454, 219.462], ["M9", 119.454, 225.018], ["M9", 119.454, 230.574], ["M9", 125.010, 219.462],
    ["M9", 125.010, 225.018], ["M9", 125.010, 230.574], ["M9", 130.566, 219.462], ["M9", 130.566, 225.018],
    ["M9", 130.566, 230.574], ["M9", 119.454, 269.466], ["M9", 119.454, 275.022], ["M9", 119.454, 280.578],
    ["M9", 125.010, 269.466], ["M9", 125.010, 275.022], ["M9", 125.010, 280.578], ["M9", 130.566, 269.466],
    ["M9", 130.566, 275.022], ["M9", 130.566, 280.578], ["M9", 119.454, 319.470], ["M9", 119.454, 325.026],
    ["M9", 119.454, 330.582], ["M9", 125.010, 319.470], ["M9", 125.010, 325.026], ["M9", 125.010, 330.582],
    ["M9", 130.566, 319.470], ["M9", 130.566, 325.026], ["M9", 130.566, 330.582], ["M9", 119.454, 369.474],
    ["M9", 119.454, 375.030], ["M9", 119.454, 380.586], ["M9", 125.010, 369.474], ["M9", 125.010, 375.030],
    ["M9", 125.010, 380.586], ["M9", 130.566, 369.474], ["M9", 130.566, 375.030], ["M9", 130.566, 380.586],
    ["M9", 119.454, 419.478], ["M9", 119.454, 425.034], ["M9", 119.454, 430.590], ["M9", 125.010, 419.478],
    ["M9", 125.010, 425.034], ["M9", 125.010, 430.590], ["M9", 130.566, 419.478], ["M9", 130.566, 425.034],
    ["M9", 130.566, 430.590], ["M9", 119.454, 469.482], ["M9", 119.454, 475.038], ["M9", 119.454, 480.594],
    ["M9", 125.010, 469.482], ["M9", 125.010, 475.038], ["M9", 125.010, 480.594], ["M9", 130.566, 469.482],
    ["M9", 130.566, 475.038], ["M9", 130.566, 480.594], ["M9", 169.458, 19.446], ["M9", 169.458, 25.002],
    ["M9", 169.458, 30.558], ["M9", 175.014, 19.446], ["M9", 175.014, 25.002], ["M9", 175.014, 30.558],
    ["M9", 180.570, 19.446], ["M9", 180.570, 25.002], ["M9", 180.570, 30.558], ["M9", 169.458, 69.450],
    ["M9", 169.458, 75.006], ["M9", 169.458, 80.562], ["M9", 175.014, 69.450], ["M9", 175.014, 75.006],
    ["M9", 175.014, 80.562], ["M9", 180.570, 69.450], ["M9", 180.570, 75.006], ["M9", 180.570, 80.562],
    ["M9", 169.458, 119.454], ["M9", 169.458, 125.010], ["M9", 169.458, 130.566], ["M9", 175.014, 119.454],
    ["M9", 175.014, 125.010], ["M9", 175.014, 130.566], ["M9", 180.570, 119.454], ["M9", 180.570, 125.010],
    ["M9", 180.570, 130.566], ["M9", 169.458, 169.458], ["M9", 169.458, 175.014], ["M9", 169.458, 180.570],
    ["M9", 175.014, 169.458], ["M9", 175.014, 175.014], ["M9", 175.014, 180.570], ["M9", 180.570, 169.458],
    ["M9", 180.570, 175.014], ["M9", 180.570, 180.570], ["M9", 169.458, 219.462], ["M9", 169.458, 225.018],
    ["M9", 169.458, 230.574], ["M9", 175.014, 219.462], ["M9", 175.014, 225.018], ["M9", 175.014, 230.574],
    ["M9", 180.570, 219.462], ["M9", 180.570, 225.018], ["M9", 180.570, 230.574], ["M9", 169.458, 269.466],
    ["M9", 169.458, 275.022], ["M9", 169.458, 280.578], ["M9", 175.014, 269.466], ["M9", 175.014, 275.022],
    ["M9", 175.014, 280.578], ["M9", 180.570, 269.466], ["M9", 180.570, 275.022], ["M9", 180.570, 280.578],
    ["M9", 169.458, 319.470], ["M9", 169.458, 325.026], ["M9", 169.458, 330.582], ["M9", 175.014, 319.470],
    ["M9", 175.014, 325.026], ["M9", 175.014, 330.582], ["M9", 180.570, 319.470], ["M9", 180.570, 325.026],
    ["M9", 180.570, 330.582], ["M9", 169.458, 369.474], ["M9", 169.458, 375.030], ["M9", 169.458, 380.586],
    ["M9", 175.014, 369.474], ["M9", 175.014, 375.030], ["M9", 175.014, 380.586], ["M9", 180.570, 369.474],
    ["M9", 180.570, 375.030], ["M9", 180.570, 380.586], ["M9", 169.458, 419.478], ["M9", 169.458, 425.034],
    ["M9", 169.458, 430.590], ["M9", 175.014, 419.478], ["M9", 175.014, 425.034], ["M9", 175.014, 430.590],
    ["M9", 180.570, 419.478], ["M9", 180.570, 425.034], ["M9", 180.570, 430.590], ["M9", 169.458, 469.482],
    ["M9", 169.458, 475.038], ["M9", 169.458, 480.594], ["M9", 175.014, 469.482], ["M9", 175.014, 475.038],
    ["M9", 175.014, 480.594], ["M9", 180.570, 469.482], ["M9", 180.570, 475.038], ["M9", 180.570, 480.594],
    ["M9", 219.462, 19.446], ["M9", 219.462, 25.002], ["M9", 219.462, 30.558], ["M9", 225.018, 19.446],
    ["M9", 225.018, 25.002], ["M9", 225.018, 30.558], ["M9", 230.574, 19.446], ["M9", 230.574, 25.002],
    ["M9", 230.574, 30.558], ["M9", 219.462, 69.450], ["M9", 219.462, 75.006], ["M9", 219.462, 80.562],
    ["M9", 225.018, 69.450], ["M9", 225.018, 75.006], ["M9", 225.018, 80.562], ["M9", 230.574, 69.450],
    ["M9", 230.574, 75.006], ["M9", 230.574, 80.562], ["M9", 219.462, 119.454], ["M9", 219.462, 125.010],
    ["M9", 219.462, 130.566], ["M9", 225.018, 119.454], ["M9", 225.018, 125.010], ["M9", 225.018, 130.566],
    ["M9", 230.574, 119.454], ["M9", 230.574, 125.010], ["M9", 230.574, 130.566], ["M9", 219.462, 169.458],
    ["M9", 219.462, 175.014], ["M9", 219.462, 180.570], ["M9", 225.018, 169.458], ["M9", 225.018, 175.014],
    ["M9", 225.018, 180.570], ["M9", 230.574, 169.458], ["M9", 230.574, 175.014], ["M9", 230.574, 180.570],
    ["M9", 219.462, 219.462], ["M9", 219.462, 225.018], ["M9", 219.462, 230.574], ["M9", 225.018, 219.462],
    ["M9", 225.018, 225.018], ["M9", 225.018, 230.574], ["M9", 230.574, 219.462], ["M9", 230.574, 225.018],
    ["M9", 230.574, 230.574], ["M9", 219.462, 269.466], ["M9", 219.462, 275.022], ["M9", 219.462, 280.578],
    ["M9", 225.018, 269.466], ["M9", 225.018, 275.022], ["M9", 225.018, 280.578], ["M9", 230.574, 269.466],
    ["M9", 230.574, 275.022], ["M9", 230.574, 280.578], ["M9", 219.462, 319.470], ["M9", 219.462, 325.026],
    ["M9", 219.462, 330.582], ["M9", 225.018, 319.470], ["M9", 225.018, 325.026], ["M9", 225.018, 330.582],
    ["M9", 230.574, 319.470], ["M9", 230.574, 325.026], ["M9", 230.574, 330.582], ["M9", 219.462, 369.474],
    ["M9", 219.462, 375.030], ["M9", 219.462, 380.586], ["M9", 225.018, 369.474], ["M9", 225.018, 375.030],
    ["M9", 225.018, 380.586], ["M9", 230.574, 369.474], ["M9", 230.574, 375.030], ["M9", 230.574, 380.586],
    ["M9", 219.462, 419.478], ["M9", 219.462, 425.034], ["M9", 219.462, 430.590], ["M9", 225.018, 419.478],
    ["M9", 225.018, 425.034], ["M9", 225.018, 430.590], ["M9", 230.574, 419.478], ["M9", 230.574, 425.034],
    ["M9", 230.574, 430.590], ["M9", 219.462, 469.482], ["M9", 219.462, 475.038], ["M9", 219.462, 480.594],
    ["M9", 225.018, 469.482], ["M9", 225.018, 475.038], ["M9", 225.018, 480.594], ["M9", 230.574, 469.482],
    ["M9", 230.574, 475.038], ["M9", 230.574, 480.594], ["M9", 269.466, 19.446], ["M9", 269.466, 25.002],
    ["M9", 269.466, 30.558], ["M9", 275.022, 19.446], ["M9", 275.022, 25.002], ["M9", 275.022, 30.558],
    ["M9", 280.578, 19.446], ["M9", 280.578, 25.002], ["M9", 280.578, 30.558], ["M9", 269.466, 69.450],
    ["M9", 269.466, 75.006], ["M9", 269.466, 80.562], ["M9", 275.022, 69.450], ["M9", 275.022, 75.006],
    ["M9", 275.022, 80.562], ["M9", 280.578, 69.450], ["M9", 280.578, 75.006], ["M9", 280.578, 80.562],
    ["M9", 269.466, 119.454], ["M9", 269.466, 125.010], ["M9", 269.466, 130.566], ["M9", 275.022, 119.454],
    ["M9", 275.022, 125.010], ["M9", 275.022, 130.566], ["M9", 280.578, 119.454], ["M9", 280.578, 125.010],
    ["M9", 280.578, 130.566], ["M9", 269.466, 169.458], ["M9", 269.466, 175.014], ["M9", 269.466, 180.570],
    ["M9", 275.022, 169.458], ["M9", 275.022, 175.014], ["M9", 275.022, 180.570], ["M9", 280.578, 169.458],
    ["M9", 280.578, 175.014], ["M9", 280.578, 180.570], ["M9", 269.466, 219.462], ["M9", 269.466, 225.018],
    ["M9", 269.466, 230.574], ["M9", 275.022, 219.462], ["M9", 275.022, 225.018], ["M9", 275.022, 230.574],
    ["M9", 280.578, 219.462], ["M9", 280.578, 225.018], ["M9", 280.578, 230.574], ["M9", 269.466, 269.466],
    ["M9", 269.466, 275.022], ["M9", 269.466, 280.578], ["M9", 275.022, 269.466], ["M9", 275.022, 275.022],
    ["M9", 275.022, 280.578], ["M9", 280.578, 269.466], ["M9", 280.578, 275.022], ["M9", 280.578, 280.578],
    ["M9", 269.466, 319.470], ["M9", 269.466, 325.026], ["M9", 269.466, 330.582], ["M9", 275.022, 319.470],
    ["M9", 275.022, 325.026], ["M9", 275.022, 330.582], ["M9", 280.578, 319.470], ["M9", 280.578, 325.026],
    ["M9", 280.578, 330.582], ["M9", 269.466, 369.474], ["M9", 269.466, 375.030], ["M9", 269.466, 380.586],
    ["M9", 275.022, 369.474], ["M9", 275.022, 375.030], ["M9", 275.022, 380.586], ["M9", 280.578, 369.474],
    ["M9", 280.578, 375.030], ["M9", 280.578, 380.586], ["M9", 269.466, 419.478], ["M9", 269.466, 425.034],
    ["M9", 269.466, 430.590], ["M9", 275.022, 419.478], ["M9", 275.022, 425.034], ["M9", 275.022, 430.590],
    ["M9", 280.578, 419.478], ["M9", 280.578, 425.034], ["M9", 280.578, 430.590], ["M9", 269.466, 469.482],
    ["M9", 269.466, 475.038], ["M9", 269.466, 480.594], ["M9", 275.022, 469.482], ["M9", 275.022, 475.038],
    ["M9", 275.022, 480.594], ["M9", 280.578, 469.482], ["M9", 280.578, 475.038], ["M9", 280.578, 480.594],
    ["M9", 319.470, 19.446], ["M9", 319.470, 25.002], ["M9", 319.470, 30.558], ["M9", 325.026, 19.446],
    ["M9", 325.026, 25.002], ["M9", 325.026, 30.558], ["M9", 330.582, 19.446], ["M9", 330.582, 25.002],
    ["M9", 330.582, 30.558], ["M9", 319.470, 69.450], ["M9", 319.470, 75.006], ["M9", 319.470, 80.562],
    ["M9", 325.026, 69.450], ["M9", 325.026, 75.006], ["M9", 325.026, 80.562], ["M9", 330.582, 69.450],
    ["M9", 330.582, 75.006], ["M9", 330.582, 80.562], ["M9", 319.470, 119.454], ["M9", 319.470, 125.010],
    ["M9", 319.470, 130.566], ["M9", 325.026, 119.454], ["M9", 325.026, 125.010], ["M9", 325.026, 130.566],
    ["M9", 330.582, 119.454], ["M9", 330.582, 125.010], ["M9", 330.582, 130.566], ["M9", 319.470, 169.458],
    ["M9", 319.470, 175.014], ["M9", 319.470, 180.570], ["M9", 325.026, 169.458], ["M9", 325.026, 175.014],
    ["M9", 325.026, 180.570], ["M9", 330.582, 169.458], ["M9", 330.582, 175.014], ["M9", 330.582, 180.570],
    ["M9", 319.470, 219.462], ["M9", 319.470, 225.018], ["M9", 319.470, 230.574], ["M9", 325.026, 219.462],
    ["M9", 325.026, 225.018], ["M9", 325.026, 230.574], ["M9", 330.582, 219.462], ["M9", 330.582, 225.018],
    ["M9", 330.582, 230.574], ["M9", 319.470, 269.466], ["M9", 319.470, 275.022], ["M9", 319.470, 280.578],
    ["M9", 325.026, 269.466], ["M9", 325.026, 275.022], ["M9", 325.026, 280.578], ["M9", 330.582, 269.466],
    ["M9", 330.582, 275.022], ["M9", 330.582, 280.578], ["M9", 319.470, 319.470], ["M9", 319.470, 325.026],
    ["M9", 319.470, 330.582], ["M9", 325.026, 319.470], ["M9", 325.026, 325.026], ["M9", 325.026, 330.582],
    ["M9", 330.582, 319.470], ["M9", 330.582, 325.026], ["M9", 330.582, 330.582], ["M9", 319.470, 369.474],
    ["M9", 319.470, 375.030], ["M9", 319.470, 380.586], ["M9", 325.026, 369.474], ["M9", 325.026, 375.030],
    ["M9", 325.026, 380.586], ["M9", 330.582, 369.474], ["M9", 330.582, 375.030], ["M9", 330.582, 380.586],
    ["M9", 319.470, 419.478], ["M9", 319.470, 425.034], ["M9", 319.470, 430.590], ["M9", 325.026, 419.478],
    ["M9", 325.026, 425.034], ["M9", 325.026, 430.590], ["M9", 330.582, 419.478], ["M9", 330.582, 425.034],
    ["M9", 330.582, 430.590], ["M9", 319.470, 469.482], ["M9", 319.470, 475.038], ["M9", 319.470, 480.594],
    ["M9", 325.026, 469.482], ["M9", 325.026, 475.038], ["M9", 325.026, 480.594], ["M9", 330.582, 469.482],
    ["M9", 330.582, 475.038], ["M9", 330.582, 480.594], ["M9", 369.474, 19.446], ["M9", 369.474, 25.002],
    ["M9", 369.474, 30.558], ["M9", 375.030, 19.446], ["M9", 375.030, 25.002], ["M9", 375.030, 30.558],
    ["M9", 380.586, 19.446], ["M9", 380.586, 25.002], ["M9", 380.586, 30.558], ["M9", 369.474, 69.450],
    ["M9", 369.474, 75.006], ["M9", 369.474, 80.562], ["M9", 375.030, 69.450], ["M9", 375.030, 75.006],
    ["M9", 375.030, 80.562], ["M9", 380.586, 69.450], ["M9", 380.586, 75.006], ["M9", 380.586, 80.562],
    ["M9", 369.474, 119.454], ["M9", 369.474, 125.010], ["M9", 369.474, 130.566], ["M9", 375.030, 119.454],
    ["M9", 375.030, 125.010], ["M9", 375.030, 130.566], ["M9", 380.586, 119.454], ["M9", 380.586, 125.010],
    ["M9", 380.586, 130.566], ["M9", 369.474, 169.458], ["M9", 369.474, 175.014], ["M9", 369.474, 180.570],
    ["M9", 375.030, 169.458], ["M9", 375.030, 175.014], ["M9", 375.030, 180.570], ["M9", 380.586, 169.458],
    ["M9", 380.586, 175.014], ["M9", 380.586, 180.570], ["M9", 369.474, 219.462], ["M9", 369.474, 225.018],
    ["M9", 369.474, 230.574], ["M9", 375.030, 219.462], ["M9", 375.030, 225.018], ["M9", 375.030, 230.574],
    ["M9", 380.586, 219.462], ["M9", 380.586, 225.018], ["M9", 380.586, 230.574], ["M9", 369.474, 269.466],
    ["M9", 369.474, 275.022], ["M9", 369.474, 280.578], ["M9", 375.030, 269.466], ["M9", 375.030, 275.022],
    ["M9", 375.030, 280.578], ["M9", 380.586, 269.466], ["M9", 380.586, 275.022], ["M9", 380.586, 280.578],
    ["M9", 369.474, 319.470], ["M9", 369.474, 325.026], ["M9", 369.474, 330.582], ["M9", 375.030, 319.470],
    ["M9", 375.030, 325.026], ["M9", 375.030, 330.582], ["M9", 380.586, 319.470], ["M9", 380.586, 325.026],
    ["M9", 380.586, 330.582], ["M9", 369.474, 369.474], ["M9", 369.474, 375.030], ["M9", 369.474, 380.586],
    ["M9", 375.030, 369.474], ["M9", 375.030, 375.030], ["M9", 375.030, 380.586], ["M9", 380.586, 369.474],
    ["M9", 380.586, 375.030], ["M9", 380.586, 380.586], ["M9", 369.474, 419.478], ["M9", 369.474, 425.034],
    ["M9", 369.474, 430.590], ["M9", 375.030, 419.478], ["M9", 375.030, 425.034], ["M9", 375.030, 430.590],
    ["M9", 380.586, 419.478], ["M9", 380.586, 425.034], ["M9", 380.586, 430.590], ["M9", 369.474, 469.482],
    ["M9", 369.474, 475.038], ["M9", 369.474, 480.594], ["M9", 375.030, 469.482], ["M9", 375.030, 475.038],
    ["M9", 375.030, 480.594], ["M9", 380.586, 469.482], ["M9", 380.586, 475.038], ["M9", 380.586, 480.594],
    ["M9", 419.478, 19.446], ["M9", 419.478, 25.002], ["M9", 419.478, 30.558], ["M9", 425.034, 19.446],
    ["M9", 425.034, 25.002], ["M9", 425.034, 30.558], ["M9", 430.590, 19.446], ["M9", 430.590, 25.002],
    ["M9", 430.590, 30.558], ["M9", 419.478, 69.450], ["M9", 419.478, 75.006], ["M9", 419.478, 80.562],
    ["M9", 425.034, 69.450], ["M9", 425.034, 75.006], ["M9", 425.034, 80.562], ["M9", 430.590, 69.450],
    ["M9", 430.590, 75.006], ["M9", 430.590, 80.562], ["M9", 419.478, 119.454], ["M9", 419.478, 125.010],
    ["M9", 419.478, 130.566], ["M9", 425.034, 119.454], ["M9", 425.034, 125.010], ["M9", 425.034, 130.566],
    ["M9", 430.590, 119.454], ["M9", 430.590, 125.010], ["M9", 430.590, 130.566], ["M9", 419.478, 169.458],
    ["M9", 419.478, 175.014], ["M9", 419.478, 180.570], ["M9", 425.034, 169.458], ["M9", 425.034, 175.014],
    ["M9", 425.034, 180.570], ["M9", 430.590, 169.458], ["M9", 430.590, 175.014], ["M9", 430.590, 180.570],
    ["M9", 419.478, 219.462], ["M9", 419.478, 225.018], ["M9", 419.478, 230.574], ["M9", 425.034, 219.462],
    ["M9", 425.034, 225.018], ["M9", 425.034, 230.574], ["M9", 430.590, 219.462], ["M9", 430.590, 225.018],
    ["M9", 430.590, 230.574], ["M9", 419.478, 269.466], ["M9", 419.478, 275.022], ["M9", 419.478, 280.578],
    ["M9", 425.034, 269.466], ["M9", 425.034, 275.022], ["M9", 425.034, 280.578], ["M9", 430.590, 269.466],
    ["M9", 430.590, 275.022], ["M9", 430.590, 280.578], ["M9", 419.478, 319.470], ["M9", 419.478, 325.026],
    ["M9", 419.478, 330.582], ["M9", 425.034, 319.470], ["M9", 425.034, 325.026], ["M9", 425.034, 330.582],
    ["M9", 430.590, 319.470], ["M9", 430.590, 325.026], ["M9", 430.590, 330.582], ["M9", 419.478, 369.474],
    ["M9", 419.478, 375.030], ["M9", 419.478, 380.586], ["M9", 425.034, 369.474], ["M9", 425.034, 375.030],
    ["M9", 425.034, 380.586], ["M9", 430.590, 369.474], ["M9", 430.590, 375.030], ["M9", 430.590, 380.586],
    ["M9", 419.478, 419.478], ["M9", 419.478, 425.034], ["M9", 419.478, 430.590], ["M9", 425.034, 419.478],
    ["M9", 425.034, 425.034], ["M9", 425.034, 430.590], ["M9", 430.590, 419.478], ["M9", 430.590, 425.034],
    ["M9", 430.590, 430.590], ["M9", 419.478, 469.482], ["M9", 419.478, 475.038], ["M9", 419.478, 480.594],
    ["M9", 425.034, 469.482], ["M9", 425.034, 475.038], ["M9", 425.034, 480.594], ["M9", 430.590, 469.482],
    ["M9", 430.590, 475.038], ["M9", 430.590, 480.594], ["M9", 469.482, 19.446], ["M9", 469.482, 25.002],
    ["M9", 469.482, 30.558], ["M9", 475.038, 19.446], ["M9", 475.038, 25.002], ["M9", 475.038, 30.558],
    ["M9", 480.594, 19.446], ["M9", 480.594, 25.002], ["M9", 480.594, 30.558], ["M9", 469.482, 69.450],
    ["M9", 469.482, 75.006], ["M9", 469.482, 80.562], ["M9", 475.038, 69.450], ["M9", 475.038, 75.006],
    ["M9", 475.038, 80.562], ["M9", 480.594, 69.450], ["M9", 480.594, 75.006], ["M9", 480.594, 80.562],
    ["M9", 469.482, 119.454], ["M9", 469.482, 125.010], ["M9", 469.482, 130.566], ["M9", 475.038, 119.454],
    ["M9", 475.038, 125.010], ["M9", 475.038, 130.566], ["M9", 480.594, 119.454], ["M9", 480.594, 125.010],
    ["M9", 480.594, 130.566], ["M9", 469.482, 169.458], ["M9", 469.482, 175.014], ["M9", 469.482, 180.570],
    ["M9", 475.038, 169.458], ["M9", 475.038, 175.014], ["M9", 475.038, 180.570], ["M9", 480.594, 169.458],
    ["M9", 480.594, 175.014], ["M9", 480.594, 180.570], ["M9", 469.482, 219.462], ["M9", 469.482, 225.018],
    ["M9", 469.482, 230.574], ["M9", 475.038, 219.462], ["M9", 475.038, 225.018], ["M9", 475.038, 230.574],
    ["M9", 480.594, 219.462], ["M9", 480.594, 225.018], ["M9", 480.594, 230.574], ["M9", 469.482, 269.466],
    ["M9", 469.482, 275.022], ["M9", 469.482, 280.578], ["M9", 475.038, 269.466], ["M9", 475.038, 275.022],
    ["M9", 475.038, 280.578], ["M9", 480.594, 269.466], ["M9", 480.594, 275.022], ["M9", 480.594, 280.578],
    ["M9", 469.482, 319.470], ["M9", 469.482, 325.026], ["M9", 469.482, 330.582], ["M9", 475.038, 319.470],
    ["M9", 475.038, 325.026], ["M9", 475.038, 330.582], ["M9", 480.594, 319.470], ["M9", 480.594, 325.026],
    ["M9", 480.594, 330.582], ["M9", 469.482, 369.474], ["M9", 469.482, 375.030], ["M9", 469.482, 380.586],
    ["M9", 475.038, 369.474], ["M9", 475.038, 375.030], ["M9", 475.038, 380.586], ["M9", 480.594, 369.474],
    ["M9", 480.594, 375.030], ["M9", 480.594, 380.586], ["M9", 469.482, 419.478], ["M9", 469.482, 425.034],
    ["M9", 469.482, 430.590], ["M9", 475.038, 419.478], ["M9", 475.038, 425.034], ["M9", 475.038, 430.590],
    ["M9", 480.594, 419.478], ["M9", 480.594, 425.034], ["M9", 480.594, 430.590], ["M9", 469.482, 469.482],
    ["M9", 469.482, 475.038], ["M9", 469.482, 480.594], ["M9", 475.038, 469.482], ["M9", 475.038, 475.038],
    ["M9", 475.038, 480.594], ["M9", 480.594, 469.482], ["M9", 480.594, 475.038], ["M9", 480.594, 480.594],
]
sources.VSS = [
    ["M9", 44.448, 44.448], ["M9", 44.448, 50.004], ["M9", 44.448, 55.560], ["M9", 50.004, 44.448],
    ["M9", 50.004, 50.004], ["M9", 50.004, 55.560], ["M9", 55.560, 44.448], ["M9", 55.560, 50.004],
    ["M9", 55.560, 55.560], ["M9", 44.448, 94.452], ["M9", 44.448, 100.008], ["M9", 44.448, 105.564],
    ["M9", 50.004, 94.452], ["M9", 50.004, 100.008], ["M9", 50.004, 105.564], ["M9", 55.560, 94.452],
    ["M9", 55.560, 100.008], ["M9", 55.560, 105.564], ["M9", 44.448, 144.456], ["M9", 44.448, 150.012],
    ["M9", 44.448, 155.568], ["M9", 50.004, 144.456], ["M9", 50.004, 150.012], ["M9", 50.004, 155.568],
    ["M9", 55.560, 144.456], ["M9", 55.560, 150.012], ["M9", 55.560, 155.568], ["M9", 44.448, 194.460],
    ["M9", 44.448, 200.016], ["M9", 44.448, 205.572], ["M9", 50.004, 194.460], ["M9", 50.004, 200.016],
    ["M9", 50.004, 205.572], ["M9", 55.560, 194.460], ["M9", 55.560, 200.016], ["M9", 55.560, 205.572],
    ["M9", 44.448, 244.464], ["M9", 44.448, 250.020], ["M9", 44.448, 255.576], ["M9", 50.004, 244.464],
    ["M9", 50.004, 250.020], ["M9", 50.004, 255.576], ["M9", 55.560, 244.464], ["M9", 55.560, 250.020],
    ["M9", 55.560, 255.576], ["M9", 44.448, 294.468], ["M9", 44.448, 300.024], ["M9", 44.448, 305.580],
    ["M9", 50.004, 294.468], ["M9", 50.004, 300.024], ["M9", 50.004, 305.580], ["M9", 55.560, 294.468],
    ["M9", 55.560, 300.024], ["M9", 55.560, 305.580], ["M9", 44.448, 344.472], ["M9", 44.448, 350.028],
    ["M9", 44.448, 355.584], ["M9", 50.004, 344.472], ["M9", 50.004, 350.028], ["M9", 50.004, 355.584],
    ["M9", 55.560, 344.472], ["M9", 55.560, 350.028], ["M9", 55.560, 355.584], ["M9", 44.448, 394.476],
    ["M9", 44.448, 400.032], ["M9", 44.448, 405.588], ["M9", 50.004, 394.476], ["M9", 50.004, 400.032],
    ["M9", 50.004, 405.588], ["M9", 55.560, 394.476], ["M9", 55.560, 400.032], ["M9", 55.560, 405.588],
    ["M9", 44.448, 444.480], ["M9", 44.448, 450.036], ["M9", 44.448, 455.592], ["M9", 50.004, 444.480],
    ["M9", 50.004, 450.036], ["M9", 50.004, 455.592], ["M9", 55.560, 444.480], ["M9", 55.560, 450.036],
    ["M9", 55.560, 455.592], ["M9", 94.452, 44.448], ["M9", 94.452, 50.004], ["M9", 94.452, 55.560],
    ["M9", 100.008, 44.448], ["M9", 100.008, 50.004], ["M9", 100.008, 55.560], ["M9", 105.564, 44.448],
    ["M9", 105.564, 50.004], ["M9", 105.564, 55.560], ["M9", 94.452, 94.452], ["M9", 94.452, 100.008],
    ["M9", 94.452, 105.564], ["M9", 100.008, 94.452], ["M9", 100.008, 100.008], ["M9", 100.008, 105.564],
    ["M9", 105.564, 94.452], ["M9", 105.564, 100.008], ["M9", 105.564, 105.564], ["M9", 94.452, 144.456],
    ["M9", 94.452, 150.012], ["M9", 94.452, 155.568], ["M9", 100.008, 144.456], ["M9", 100.008, 150.012],
    ["M9", 100.008, 155.568], ["M9", 105.564, 144.456], ["M9", 105.564, 150.012], ["M9", 105.564, 155.568],
    ["M9", 94.452, 194.460], ["M9", 94.452, 200.016], ["M9", 94.452, 205.572], ["M9", 100.008, 194.460],
    ["M9", 100.008, 200.016], ["M9", 100.008, 205.572], ["M9", 105.564, 194.460], ["M9", 105.564, 200.016],
    ["M9", 105.564, 205.572], ["M9", 94.452, 244.464], ["M9", 94.452, 250.020], ["M9", 94.452, 255.576],
    ["M9", 100.008, 244.464], ["M9", 100.008, 250.020], ["M9", 100.008, 255.576], ["M9", 105.564, 244.464],
    ["M9", 105.564, 250.020], ["M9", 105.564, 255.576], ["M9", 94.452, 294.468], ["M9", 94.452, 300.024],
    ["M9", 94.452, 305.580], ["M9", 100.008, 294.468], ["M9", 100.008, 300.024], ["M9", 100.008, 305.580],
    ["M9", 105.564, 294.468], ["M9", 105.564, 300.024], ["M9", 105.564, 305.580], ["M9", 94.452, 344.472],
    ["M9", 94.452, 350.028], ["M9", 94.452, 355.584], ["M9", 100.008, 344.472], ["M9", 100.008, 350.028],
    ["M9", 100.008, 355.584], ["M9", 105.564, 344.472], ["M9", 105.564, 350.028], ["M9", 105.564, 355.584],
    ["M9", 94.452, 394.476], ["M9", 94.452, 400.032], ["M9", 94.452, 405.588], ["M9", 100.008, 394.476],
    ["M9", 100.008, 400.032], ["M9", 100.008, 405.588], ["M9", 105.564, 394.476], ["M9", 105.564, 400.032],
    ["M9", 105.564, 405.588], ["M9", 94.452, 444.480], ["M9", 94.452, 450.036], ["M9", 94.452, 455.592],
    ["M9", 100.008, 444.480], ["M9", 100.008, 450.036], ["M9", 100.008, 455.592], ["M9", 105.564, 444.480],
    ["M9", 105.564, 450.036], ["M9", 105.564, 455.592], ["M9", 144.456, 44.448], ["M9", 144.456, 50.004],
    ["M9", 144.456, 55.560], ["M9", 150.012, 44.448], ["M9", 150.012, 50.004], ["M9", 150.012, 55.560],
    ["M9", 155.568, 44.448], ["M9", 155.568, 50.004], ["M9", 155.568, 55.560], ["M9", 144.456, 94.452],
    ["M9", 144.456, 100.008], ["M9", 144.456, 105.564], ["M9", 150.012, 94.452], ["M9", 150.012, 100.008],
    ["M9", 150.012, 105.564], ["M9", 155.568, 94.452], ["M9", 155.568, 100.008], ["M9", 155.568, 105.564],
    ["M9", 144.456, 144.456], ["M9", 144.456, 150.012], ["M9", 144.456, 155.568], ["M9", 150.012, 144.456],
    ["M9", 150.012, 150.012], ["M9", 150.012, 155.568], ["M9", 155.568, 144.456], ["M9", 155.568, 150.012],
    ["M9", 155.568, 155.568], ["M9", 144.456, 194.460], ["M9", 144.456, 200.016], ["M9", 144.456, 205.572],
    ["M9", 150.012, 194.460], ["M9", 150.012, 200.016], ["M9", 150.012, 205.572], ["M9", 155.568, 194.460],
    ["M9", 155.568, 200.016], ["M9", 155.568, 205.572], ["M9", 144.456, 244.464], ["M9", 144.456, 250.020],
    ["M9", 144.456, 255.576], ["M9", 150.012, 244.464], ["M9", 150.012, 250.020], ["M9", 150.012, 255.576],
    ["M9", 155.568, 244.464], ["M9", 155.568, 250.020], ["M9", 155.568, 255.576], ["M9", 144.456, 294.468],
    ["M9", 144.456, 300.024], ["M9", 144.456, 305.580], ["M9", 150.012, 294.468], ["M9", 150.012, 300.024],
    ["M9", 150.012, 305.580], ["M9", 155.568, 294.468], ["M9", 155.568, 300.024], ["M9", 155.568, 305.580],
    ["M9", 144.456, 344.472], ["M9", 144.456, 350.028], ["M9", 144.456, 355.584], ["M9", 150.012, 344.472],
    ["M9", 150.012, 350.028], ["M9", 150.012, 355.584], ["M9", 155.568, 344.472], ["M9", 155.568, 350.028],
    ["M9", 155.568, 355.584], ["M9", 144.456, 394.476], ["M9", 144.456, 400.032], ["M9", 144.456, 405.588],
    ["M9", 150.012, 394.476], ["M9", 150.012, 400.032], ["M9", 150.012, 405.588], ["M9", 155.568, 394.476],
    ["M9", 155.568, 400.032], ["M9", 155.568, 405.588], ["M9", 144.456, 444.480], ["M9", 144.456, 450.036],
    ["M9", 144.456, 455.592], ["M9", 150.012, 444.480], ["M9", 150.012, 450.036], ["M9", 150.012, 455.592],
    ["M9", 155.568, 444.480], ["M9", 155.568, 450.036], ["M9", 155.568, 455.592], ["M9", 194.460, 44.448],
    ["M9", 194.460, 50.004], ["M9", 194.460, 55.560], ["M9", 200.016, 44.448], ["M9", 200.016, 50.004],
    ["M9", 200.016, 55.560], ["M9", 205.572, 44.448], ["M9", 205.572, 50.004], ["M9", 205.572, 55.560],
    ["M9", 194.460, 94.452], ["M9", 194.460, 100.008], ["M9", 194.460, 105.564], ["M9", 200.016, 94.452],
    ["M9", 200.016, 100.008], ["M9", 200.016, 105.564], ["M9", 205.572, 94.452], ["M9", 205.572, 100.008],
    ["M9", 205.572, 105.564], ["M9", 194.460, 144.456], ["M9", 194.460, 150.012], ["M9", 194.460, 155.568],
    ["M9", 200.016, 144.456], ["M9", 200.016, 150.012], ["M9", 200.016, 155.568], ["M9", 205.572, 144.456],
    ["M9", 205.572, 150.012], ["M9", 205.572, 155.568], ["M9", 194.460, 194.460], ["M9", 194.460, 200.016],
    ["M9", 194.460, 205.572], ["M9", 200.016, 194.460], ["M9", 200.016, 200.016], ["M9", 200.016, 205.572],
    ["M9", 205.572, 194.460], ["M9", 205.572, 200.016], ["M9", 205.572, 205.572], ["M9", 194.460, 244.464],
    ["M9", 194.460, 250.020], ["M9", 194.460, 255.576], ["M9", 200.016, 244.464], ["M9", 200.016, 250.020],
    ["M9", 200.016, 255.576], ["M9", 205.572, 244.464], ["M9", 205.572, 250.020], ["M9", 205.572, 255.576],
    ["M9", 194.460, 294.468], ["M9", 194.460, 300.024], ["M9", 194.460, 305.580], ["M9", 200.016, 294.468],
    ["M9", 200.016, 300.024], ["M9", 200.016, 305.580], ["M9", 205.572, 294.468], ["M9", 205.572, 300.024],
    ["M9", 205.572, 305.580], ["M9", 194.460, 344.472], ["M9", 194.460, 350.028], ["M9", 194.460, 355.584],
    ["M9", 200.016, 344.472], ["M9", 200.016, 350.028], ["M9", 200.016, 355.584], ["M9", 205.572, 344.472],
    ["M9", 205.572, 350.028], ["M9", 205.572, 355.584], ["M9", 194.460, 394.476], ["M9", 194.460, 400.032],
    ["M9", 194.460, 405.588], ["M9", 200.016, 394.476], ["M9", 200.016, 400.032], ["M9", 200.016, 405.588],
    ["M9", 205.572, 394.476], ["M9", 205.572, 400.032], ["M9", 205.572, 405.588], ["M9", 194.460, 444.480],
    ["M9", 194.460, 450.036], ["M9", 194.460, 455.592], ["M9", 200.016, 444.480], ["M9", 200.016, 450.036],
    ["M9", 200.016, 455.592], ["M9", 205.572, 444.480], ["M9", 205.572, 450.036], ["M9", 205.572, 455.592],
    ["M9", 244.464, 44.448], ["M9", 244.464, 50.004], ["M9", 244.464, 55.560], ["M9", 250.020, 44.448],
    ["M9", 250.020, 50.004], ["M9", 250.020, 55.560], ["M9", 255.576, 44.448], ["M9", 255.576, 50.004],
    ["M9", 255.576, 55.560], ["M9", 244.464, 94.452], ["M9", 244.464, 100.008], ["M9", 244.464, 105.564],
    ["M9", 250.020, 94.452], ["M9", 250.020, 100.008], ["M9", 250.020, 105.564], ["M9", 255.576, 94.452],
    ["M9", 255.576, 100.008], ["M9", 255.576, 105.564], ["M9", 244.464, 144.456], ["M9", 244.464, 150.012],
    ["M9", 244.464, 155.568], ["M9", 250.020, 144.456], ["M9", 250.020, 150.012], ["M9", 250.020, 155.568],
    ["M9", 255.576, 144.456], ["M9", 255.576, 150.012], ["M9", 255.576, 155.568], ["M9", 244.464, 194.460],
    ["M9", 244.464, 200.016], ["M9", 244.464, 205.572], ["M9", 250.020, 194.460], ["M9", 250.020, 200.016],
    ["M9", 250.020, 205.572], ["M9", 255.576, 194.460], ["M9", 255.576, 200.016], ["M9", 255.576, 205.572],
    ["M9", 244.464, 244.464], ["M9", 244.464, 250.020], ["M9", 244.464, 255.576], ["M9", 250.020, 244.464],
    ["M9", 250.020, 250.020], ["M9", 250.020, 255.576], ["M9", 255.576, 244.464], ["M9", 255.576, 250.020],
    ["M9", 255.576, 255.576], ["M9", 244.464, 294.468], ["M9", 244.464, 300.024], ["M9", 244.464, 305.580],
    ["M9", 250.020, 294.468], ["M9", 250.020, 300.024], ["M9", 250.020, 305.580], ["M9", 255.576, 294.468],
    ["M9", 255.576, 300.024], ["M9", 255.576, 305.580], ["M9", 244.464, 344.472], ["M9", 244.464, 350.028],
    ["M9", 244.464, 355.584], ["M9", 250.020, 344.472], ["M9", 250.020, 350.028], ["M9", 250.020, 355.584],
    ["M9", 255.576, 344.472], ["M9", 255.576, 350.028], ["M9", 255.576, 355.584], ["M9", 244.464, 394.476],
    ["M9", 244.464, 400.032], ["M9", 244.464, 405.588], ["M9", 250.020, 394.476], ["M9", 250.020, 400.032],
    ["M9", 250.020, 405.588], ["M9", 255.576, 394.476], ["M9", 255.576, 400.032], ["M9", 255.576, 405.588],
    ["M9", 244.464, 444.480], ["M9", 244.464, 450.036], ["M9", 244.464, 455.592], ["M9", 250.020, 444.480],
    ["M9", 250.020, 450.036], ["M9", 250.020, 455.592], ["M9", 255.576, 444.480], ["M9", 255.576, 450.036],
    ["M9", 255.576, 455.592], ["M9", 294.468, 44.448], ["M9", 294.468, 50.004], ["M9", 294.468, 55.560],
    ["M9", 300.024, 44.448], ["M9", 300.024, 50.004], ["M9", 300.024, 55.560], ["M9", 305.580, 44.448],
    ["M9", 305.580, 50.004], ["M9", 305.580, 55.560], ["M9", 294.468, 94.452], ["M9", 294.468, 100.008],
    ["M9", 294.468, 105.564], ["M9", 300.024, 94.452], ["M9", 300.024, 100.008], ["M9", 300.024, 105.564],
    ["M9", 305.580, 94.452], ["M9", 305.580, 100.008], ["M9", 305.580, 105.564], ["M9", 294.468, 144.456],
    ["M9", 294.468, 150.012], ["M9", 294.468, 155.568], ["M9", 300.024, 144.456], ["M9", 300.024, 150.012],
    ["M9", 300.024, 155.568], ["M9", 305.580, 144.456], ["M9", 305.580, 150.012], ["M9", 305.580, 155.568],
    ["M9", 294.468, 194.460], ["M9", 294.468, 200.016], ["M9", 294.468, 205.572], ["M9", 300.024, 194.460],
    ["M9", 300.024, 200.016], ["M9", 300.024, 205.572], ["M9", 305.580, 194.460], ["M9", 305.580, 200.016],
    ["M9", 305.580, 205.572], ["M9", 294.468, 244.464], ["M9", 294.468, 250.020], ["M9", 294.468, 255.576],
    ["M9", 300.024, 244.464], ["M9", 300.024, 250.020], ["M9", 300.024, 255.576], ["M9", 305.580, 244.464],
    ["M9", 305.580, 250.020], ["M9", 305.580, 255.576], ["M9", 294.468, 294.468], ["M9", 294.468, 300.024],
    ["M9", 294.468, 305.580], ["M9", 300.024, 294.468], ["M9", 300.024, 300.024], ["M9", 300.024, 305.580],
    ["M9", 305.580, 294.468], ["M9", 305.580, 300.024], ["M9", 305.580, 305.580], ["M9", 294.468, 344.472],
    ["M9", 294.468, 350.028], ["M9", 294.468, 355.584], ["M9", 300.024, 344.472], ["M9", 300.024, 350.028],
    ["M9", 300.024, 355.584], ["M9", 305.580, 344.472], ["M9", 305.580, 350.028], ["M9", 305.580, 355.584],
    ["M9", 294.468, 394.476], ["M9", 294.468, 400.032], ["M9", 294.468, 405.588], ["M9", 300.024, 394.476],
    ["M9", 300.024, 400.032], ["M9", 300.024, 405.588], ["M9", 305.580, 394.476], ["M9", 305.580, 400.032],
    ["M9", 305.580, 405.588], ["M9", 294.468, 444.480], ["M9", 294.468, 450.036], ["M9", 294.468, 455.592],
    ["M9", 300.024, 444.480], ["M9", 300.024, 450.036], ["M9", 300.024, 455.592], ["M9", 305.580, 444.480],
    ["M9", 305.580, 450.036], ["M9", 305.580, 455.592], ["M9", 344.472, 44.448], ["M9", 344.472, 50.004],
    ["M9", 344.472, 55.560], ["M9", 350.028, 44.448], ["M9", 350.028, 50.004], ["M9", 350.028, 55.560],
    ["M9", 355.584, 44.448], ["M9", 355.584, 50.004], ["M9", 355.584, 55.560], ["M9", 344.472, 94.452],
    ["M9", 344.472, 100.008], ["M9", 344.472, 105.564], ["M9", 350.028, 94.452], ["M9", 350.028, 100.008],
    ["M9", 350.028, 105.564], ["M9", 355.584, 94.452], ["M9", 355.584, 100.008], ["M9", 355.584, 105.564],
    ["M9", 344.472, 144.456], ["M9", 344.472, 150.012], ["M9", 344.472, 155.568], ["M9", 350.028, 144.456],
    ["M9", 350.028, 150.012], ["M9", 350.028, 155.568], ["M9", 355.584, 144.456], ["M9", 355.584, 150.012],
    ["M9", 355.584, 155.568], ["M9", 344.472, 194.460], ["M9", 344.472, 200.016], ["M9", 344.472, 205.572],
    ["M9", 350.028, 194.460], ["M9", 350.028, 200.016], ["M9", 350.028, 205.572], ["M9", 355.584, 194.460],
    ["M9", 355.584, 200.016], ["M9", 355.584, 205.572], ["M9", 344.472, 244.464], ["M9", 344.472, 250.020],
    ["M9", 344.472, 255.576], ["M9", 350.028, 244.464], ["M9", 350.028, 250.020], ["M9", 350.028, 255.576],
    ["M9", 355.584, 244.464], ["M9", 355.584, 250.020], ["M9", 355.584, 255.576], ["M9", 344.472, 294.468],
    ["M9", 344.472, 300.024], ["M9", 344.472, 305.580], ["M9", 350.028, 294.468], ["M9", 350.028, 300.024],
    ["M9", 350.028, 305.580], ["M9", 355.584, 294.468], ["M9", 355.584, 300.024], ["M9", 355.584, 305.580],
    ["M9", 344.472, 344.472], ["M9", 344.472, 350.028], ["M9", 344.472, 355.584], ["M9", 350.028, 344.472],
    ["M9", 350.028, 350.028], ["M9", 350.028, 355.584], ["M9", 355.584, 344.472], ["M9", 355.584, 350.028],
    ["M9", 355.584, 355.584], ["M9", 344.472, 394.476], ["M9", 344.472, 400.032], ["M9", 344.472, 405.588],
    ["M9", 350.028, 394.476], ["M9", 350.028, 400.032], ["M9", 350.028, 405.588], ["M9", 355.584, 394.476],
    ["M9", 355.584, 400.032], ["M9", 355.584, 405.588], ["M9", 344.472, 444.480], ["M9", 344.472, 450.036],
    ["M9", 344.472, 455.592], ["M9", 350.028, 444.480], ["M9", 350.028, 450.036], ["M9", 350.028, 455.592],
    ["M9", 355.584, 444.480], ["M9", 355.584, 450.036], ["M9", 355.584, 455.592], ["M9", 394.476, 44.448],
    ["M9", 394.476, 50.004], ["M9", 394.476, 55.560], ["M9", 400.032, 44.448], ["M9", 400.032, 50.004],
    ["M9", 400.032, 55.560], ["M9", 405.588, 44.448], ["M9", 405.588, 50.004], ["M9", 405.588, 55.560],
    ["M9", 394.476, 94.452], ["M9", 394.476, 100.008], ["M9", 394.476, 105.564], ["M9", 400.032, 94.452],
    ["M9", 400.032, 100.008], ["M9", 400.032, 105.564], ["M9", 405.588, 94.452], ["M9", 405.588, 100.008],
    ["M9", 405.588, 105.564], ["M9", 394.476, 144.456], ["M9", 394.476, 150.012], ["M9", 394.476, 155.568],
    ["M9", 400.032, 144.456], ["M9", 400.032, 150.012], ["M9", 400.032, 155.568], ["M9", 405.588, 144.456],
    ["M9", 405.588, 150.012], ["M9", 405.588, 155.568], ["M9", 394.476, 194.460], ["M9", 394.476, 200.016],
    ["M9", 394.476, 205.572], ["M9", 400.032, 194.460], ["M9", 400.032, 200.016], ["M9", 400.032, 205.572],
    ["M9", 405.588, 194.460], ["M9", 405.588, 200.016], ["M9", 405.588, 205.572], ["M9", 394.476, 244.464],
    ["M9", 394.476, 250.020], ["M9", 394.476, 255.576], ["M9", 400.032, 244.464], ["M9", 400.032, 250.020],
    ["M9", 400.032, 255.576], ["M9", 405.588, 244.464], ["M9", 405.588, 250.020], ["M9", 405.588, 255.576],
    ["M9", 394.476, 294.468], ["M9", 394.476, 300.024], ["M9", 394.476, 305.580], ["M9", 400.032, 294.468],
    ["M9", 400.032, 300.024], ["M9", 400.032, 305.580], ["M9", 405.588, 294.468], ["M9", 405.588, 300.024],
    ["M9", 405.588, 305.580], ["M9", 394.476, 344.472], ["M9", 394.476, 350.028], ["M9", 394.476, 355.584],
    ["M9", 400.032, 344.472], ["M9", 400.032, 350.028], ["M9", 400.032, 355.584], ["M9", 405.588, 344.472],
    ["M9", 405.588, 350.028], ["M9", 405.588, 355.584], ["M9", 394.476, 394.476], ["M9", 394.476, 400.032],
    ["M9", 394.476, 405.588], ["M9", 400.032, 394.476], ["M9", 400.032, 400.032], ["M9", 400.032, 405.588],
    ["M9", 405.588, 394.476], ["M9", 405.588, 400.032], ["M9", 405.588, 405.588], ["M9", 394.476, 444.480],
    ["M9", 394.476, 450.036], ["M9", 394.476, 455.592], ["M9", 400.032, 444.480], ["M9", 400.032, 450.036],
    ["M9", 400.032, 455.592], ["M9", 405.588, 444.480], ["M9", 405.588, 450.036], ["M9", 405.588, 455.592],
    ["M9", 444.480, 44.448], ["M9", 444.480, 50.004], ["M9", 444.480, 55.560], ["M9", 450.036, 44.448],
    ["M9", 450.036, 50.004], ["M9", 450.036, 55.560], ["M9", 455.592, 44.448], ["M9", 455.592, 50.004],
    ["M9", 455.592, 55.560], ["M9", 444.480, 94.452], ["M9", 444.480, 100.008], ["M9", 444.480, 105.564],
    ["M9", 450.036, 94.452], ["M9", 450.036, 100.008], ["M9", 450.036, 105.564], ["M9", 455.592, 94.452],
    ["M9", 455.592, 100.008], ["M9", 455.592, 105.564], ["M9", 444.480, 144.456], ["M9", 444.480, 150.012],
    ["M9", 444.480, 155.568], ["M9", 450.036, 144.456], ["M9", 450.036, 150.012], ["M9", 450.036, 155.568],
    ["M9", 455.592, 144.456], ["M9", 455.592, 150.012], ["M9", 455.592, 155.568], ["M9", 444.480, 194.460],
    ["M9", 444.480, 200.016], ["M9", 444.480, 205.572], ["M9", 450.036, 194.460], ["M9", 450.036, 200.016],
    ["M9", 450.036, 205.572], ["M9", 455.592, 194.460], ["M9", 455.592, 200.016], ["M9", 455.592, 205.572],
    ["M9", 444.480, 244.464], ["M9", 444.480, 250.020], ["M9", 444.480, 255.576], ["M9", 450.036, 244.464],
    ["M9", 450.036, 250.020], ["M9", 450.036, 255.576], ["M9", 455.592, 244.464], ["M9", 455.592, 250.020],
    ["M9", 455.592, 255.576], ["M9", 444.480, 294.468], ["M9", 444.480, 300.024], ["M9", 444.480, 305.580],
    ["M9", 450.036, 294.468], ["M9", 450.036, 300.024], ["M9", 450.036, 305.580], ["M9", 455.592, 294.468],
    ["M9", 455.592, 300.024], ["M9", 455.592, 305.580], ["M9", 444.480, 344.472], ["M9", 444.480, 350.028],
    ["M9", 444.480, 355.584], ["M9", 450.036, 344.472], ["M9", 450.036, 350.028], ["M9", 450.036, 355.584],
    ["M9", 455.592, 344.472], ["M9", 455.592, 350.028], ["M9", 455.592, 355.584], ["M9", 444.480, 394.476],
    ["M9", 444.480, 400.032], ["M9", 444.480, 405.588], ["M9", 450.036, 394.476], ["M9", 450.036, 400.032],
    ["M9", 450.036, 405.588], ["M9", 455.592, 394.476], ["M9", 455.592, 400.032], ["M9", 455.592, 405.588],
    ["M9", 444.480, 444.480], ["M9", 444.480, 450.036], ["M9", 444.480, 455.592], ["M9", 450.036, 444.480],
    ["M9", 450.036, 450.036], ["M9", 450.036, 455.592], ["M9", 455.592, 444.480], ["M9", 455.592, 450.036],
    ["M9", 455.592, 455.592],
]

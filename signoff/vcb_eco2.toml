# Sign-off configuration of level vcb_eco2: ECO 2 (the reset and handshake
# repairs) on release 1.1's RTL, laid out anew by release 1.0's flow. The
# limits are the same locked file as the release level's; the design is the
# patched copy that make eco2-src writes.

include = "signoff/vcb.limits.toml"
design = "eco/eco2/design.json"
patience = 4

# clk_cfg comes from the same divider as clk_core, at half its rate with
# rising edges aligned, and paths between them are timed.
related_clocks = [["clk_cfg", "clk_core"]]

# The final layout is the ECO rounds' (make eco2-layout), made from the
# routed design
[files]
synth = "build/flow_eco2/results/ihp-sg13g2/vcb/base/1_2_yosys.v"
odb = "build/flow_eco2/results/ihp-sg13g2/vcb/eco/6_final.odb"
gds = "build/flow_eco2/results/ihp-sg13g2/vcb/eco/6_final.gds"

# The ECO rounds only add buffers at pins over a Liberty limit and route the
# nets they touch, so the netlist may change only by buffers and the tree,
# ports, pins and outline not at all
[frozen]
start = "build/flow_eco2/results/ihp-sg13g2/vcb/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcb_shift.sdc"]

# Ports the locked limits leave open
#
# In functional mode the clocks, resets, scan enable and test mode only need
# their driver. The scan ports are timed on clk_core with a fifth of its
# period on each side, as the constraints give them.

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In scan shift the tester drives and strobes every data port on its own
# 25 MHz clock, 8 ns from each edge.

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "mmc_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_fifo.wr_gray", "u_port*.u_fifo.wr_bin", "u_port*.u_fifo.rd_gray", "u_port*.u_fifo.rd_bin",
    "u_dlout.u_fifo.wr_gray", "u_dlout.u_fifo.wr_bin", "u_dlout.u_fifo.rd_gray", "u_dlout.u_fifo.rd_bin"]
reason = "FIFO pointers cross in Gray code into two-flop synchronizers; a Gray code's top bit is its binary count's, so that register serves both"

[[crossing]]
scheme = "synchroniser"
from = ["port_core_ready"]
reason = "the core's readiness after its reset and sweep reaches each port's clk_ing side through a two-flop synchronizer; one register serves the four ports"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_fifo.mem", "u_dlout.u_fifo.mem"]
reason = "a FIFO word is read only once the write pointer that covers it has come through the read side's synchronizer, so it is stable when sampled"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage[1]", "u_rst_ing.stage[1]", "u_rst_dl.stage[1]"]
reason = "a domain's synchronized reset reaches the far side of each asynchronous FIFO as data through that side's own two-stage reset synchronizer, so the far side is reset and released on its own clock's edges"

# Asynchronous inputs

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_ing_n", "rst_dl_n"]
reason = "each raw reset is asserted at once and released through a two-flop synchronizer in its own domain; for clk_core and clk_cfg a second synchronizer gives the copy that is also asserted on a clock edge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n", "rst_ing_n", "rst_dl_n"]
reason = "in scan test test_mode bypasses the reset synchronizers, so the tester's reset pins clear the registers directly; they are held inactive while the chains shift"

# Scan

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at an aligned address, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
    "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "no register has a writable field in bits 30 to 24; the top byte carries only bit 31 (ERR_INJECT arm, APID_ENTRY valid)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# Power

[power]
workload = "test=workload"

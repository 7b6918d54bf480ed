include = "signoff/bds_port.limits.toml"
design = "designs/bds_port_reset_idle.json"

[[mode]]
name = "func"
sdc = ["constraints/bds_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bds_port_shift.sdc"]

# release 1.2: the reset idle ECO on the routed partition of release 1.0, from the patched RTL in
# build/eco/src_reset_idle
[files]
synth = "build/flow/bds_port/reset_idle_synth/bds_port.v"
def = "build/flow/bds_port/results/asap7/bds_port/reset_idle/6_final.def"
gds = "build/flow/bds_port/results/asap7/bds_port/reset_idle/6_final.gds"

# the ECO's start is the 1.0 partition after detailed routing, before fill
[frozen]
start = "build/flow/bds_port/results/asap7/bds_port/reset_idle/reset_idle_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change adds a gate in a free site and moves reset loads onto it and onto the reset pin's buffer, so the netlist and its logic differ from the start, and the new cell fills a site that was empty, so the base layers differ too; no register is added, so the clock tree is kept"

# goals of the ECO: two cells estimated (a NAND2 and at most one repeater)
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

# the top's memories, for the top's testbench that tests the partition in place
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# pin budgets: every pin is registered on both sides, and the partition keeps
# 60% of the clock period, so 40% lies outside each pin
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "raw resets from the pins, each into a reset synchronizer in every domain it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.pub_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, into two-stage synchronizers. The write side's copy of the read pointer is cleared by core_rst_n & port_rst_n. The read side's copy of the published pointer has no reset and follows the write side, whose reset can change several pointer bits at once, and that change reaches the copy only while the read side's own reset synchronizer holds the FIFO empty (specification, section Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset.stage2"]
reason = "port reset state, a level held for at least eight core_clk cycles, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_row[*].row_data"]
to = ["u_lane.lane_word"]
reason = "FIFO words, written before the write pointer that publishes them crosses, and read only once that pointer has passed its synchronizer and while the read side's synchronized reset is released"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["desc_rsp_data[19]", "desc_rsp_data[20]", "desc_rsp_data[21]", "desc_rsp_data[22]", "desc_rsp_data[23]",
  "desc_rsp_data[24]", "desc_rsp_data[25]", "desc_rsp_data[26]", "desc_rsp_data[27]", "desc_rsp_data[28]",
  "desc_rsp_data[29]", "desc_rsp_data[30]", "desc_rsp_data[31]"]
reason = "the descriptor's tag field, bits 31 to 19, is carried for the host and not used by the drain"

# mutants of the change, planted in the patched sources, which the testbench must catch
[[fault]]
name = "stale_word_restored"
build = "sed -i -e 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = (rd_gray == pub_gray_sync);/' -e 's/[.]rst_n (1.b1),/.rst_n (sync_rst_n),/' build/eco/src_reset_idle/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = (rd_gray == pub_gray_sync);' build/eco/src_reset_idle/rtl/bds_async_fifo.sv && test $(grep -c '[.]rst_n (sync_rst_n),' build/eco/src_reset_idle/rtl/bds_async_fifo.sv) -eq 2"
fails = "bench"

[[fault]]
name = "empty_ignores_reset"
build = "sed -i 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = (rd_gray == pub_gray_sync);/' build/eco/src_reset_idle/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = (rd_gray == pub_gray_sync);' build/eco/src_reset_idle/rtl/bds_async_fifo.sv"
fails = "bench"

[[fault]]
name = "empty_reset_inverted"
build = "sed -i 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = rd_rst_n || (rd_gray == pub_gray_sync);/' build/eco/src_reset_idle/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = rd_rst_n ||' build/eco/src_reset_idle/rtl/bds_async_fifo.sv"
fails = "bench"

include = "signoff/bds_port.limits.toml"
design = "designs/bds_port_prepare_ahead.json"

[[mode]]
name = "func"
sdc = ["constraints/bds_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bds_port_shift.sdc"]

# release 1.3: the partition laid out anew from the patched RTL in build/eco/src_prepare_ahead, in the
# outline and with the pins of the released partition
[files]
synth = "build/flow/bds_port/prepare_ahead_synth/bds_port.v"
def = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/6_final.def"
gds = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/6_final.gds"

# the start is the released partition of release 1.2; its boundary is what the top was built to
[frozen]
start = "build/flow/bds_port/results/asap7/bds_port/reset_idle/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the change reaches the drain, the descriptor queue and the prefetch, so no patch of the released netlist stood to be placed in its free sites; the partition is placed, clocked and routed again, and only its boundary, which the top was built to, is held"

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
name = "preparation_stall_restored"
build = "cp rtl/bds_drain.sv build/eco/src_prepare_ahead/rtl/bds_drain.sv && grep -q 'P_LAST' build/eco/src_prepare_ahead/rtl/bds_drain.sv"
fails = "bench"

[[fault]]
name = "fit_past_last_packet"
build = "sed -i 's/(!fit_valid || (put_fire \\&\\& !put_last))/(!fit_valid || put_fire)/' build/eco/src_prepare_ahead/rtl/bds_drain.sv && grep -q '(!fit_valid || put_fire);' build/eco/src_prepare_ahead/rtl/bds_drain.sv"
fails = "bench"

[[fault]]
name = "carry_on_every_packet"
build = "sed -i 's/assign put_carry = fit_first ? ctx_carry : .0;/assign put_carry = ctx_carry;/' build/eco/src_prepare_ahead/rtl/bds_drain.sv && grep -q 'assign put_carry = ctx_carry;' build/eco/src_prepare_ahead/rtl/bds_drain.sv"
fails = "bench"

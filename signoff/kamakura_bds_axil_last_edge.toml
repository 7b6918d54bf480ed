include = "signoff/kamakura_bds.limits.toml"
design = "designs/kamakura_bds_axil_last_edge.json"

# the function mode's timing audit at SS took 55 minutes of its 60 at the default patience in the main
# build, and ran out beside CI
patience = 5

[[mode]]
name = "func"
sdc = ["build/eco/src_axil_last_edge/constraints/kamakura_bds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamakura_bds_shift.sdc"]

# release 1.5: the AXI4-Lite handshake outputs kept up to the divider's last cfg_clk edge after a core
# reset asserts, as an ECO on the routed top of release 1.4, with the partition of release 1.3; the
# sources, and the function mode's constraints with the exception of the reset paths, are the patched
# copy in build/eco/src_axil_last_edge
[files]
synth = "build/flow/kamakura_bds/axil_last_edge_synth/kamakura_bds.v"
def = "build/flow/kamakura_bds/results/asap7/kamakura_bds/axil_last_edge/6_final.def"
gds = "build/flow/kamakura_bds/results/asap7/kamakura_bds/axil_last_edge/6_final.gds"

# the ECO's start is the 1.4 top after routing, before fill
[frozen]
start = "build/flow/kamakura_bds/results/asap7/kamakura_bds/axil_last_edge/axil_last_edge_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["handshake_reset_d*", "handshake_reset_q*", "handshake_reset_run", "handshake_reset_hold", "handshake_reset_core_down", "u_clk_div.restart*"]
reason = "the change adds a flop and three gates in free sites and connects them to existing registers and gates, and removes the 23 gates that held the register file's sequence in a core reset, so the netlist and its logic differ from the start, those 23 cells are gone from their places, the new flop u_clk_div.restart joins the core_clk tree at the divider's leaf, and the base layers differ too"

# goals of the ECO: the restart flop, an inverter for its D, a NOR2 for the divider's run term and a
# NAND2 for the gating term, and any repeaters that their nets need; the 23 gates of release 1.4 that held the sequence
# removed (an inverter and an AO22 at each of the ten held registers, and three gates of the hold term)
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 23

[[goal]]
figure = "cells_moved"
max = 0

# the memories' power is the estimate in the limits alone: their typical views, which the power
# analysis reads, come without the kit's placeholder power groups (scripts/macro_power_free.tcl)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib.typical = "build/macro_views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib.typical = "build/macro_views/fakeram7_256x32.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib.typical = "build/macro_views/fakeram7_64x28.lib"

# the port partition of release 1.3, hardened, which releases 1.4 and 1.5 keep
[[macro]]
name = "bds_port"
lef = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/bds_port.lef"
gds = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/6_final.gds"
lib.slow = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/bds_port_slow.lib"
lib.typical = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/bds_port_typical.lib"
lib.fast = "build/flow/bds_port/results/asap7/bds_port/prepare_ahead/bds_port_fast.lib"
report = "build/signoff/bds_port_prepare_ahead/report.json"

# scan ports, and every port in scan shift, have 40% of the period outside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "raw resets passed to the partitions, which synchronize them in each domain and are checked so at their own level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "port_rst_n"]
modes = ["func"]
reason = "raw resets from the pins, each into a reset synchronizer in every domain it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "port_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the resets are held steady while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[coverage.exclude]]
module = "bds_regs"
text = ["default: begin"]
reason = "state resets to IDLE and loads only state_next, which is always one of the nine named codes, so only a corrupted state code reaches the default item, which returns it to IDLE"

[[coverage.exclude]]
module = "bds_bank_group"
text = ["if (!aged) begin"]
reason = "an aged staged beat is written to every pending way in the same cycle, so staged_free is high and the branch that keeps the beat is never entered with aged high"

[[coverage.exclude]]
module = "bds_stream_in"
text = ["assign bytes_total = byte_sum[12]"]
reason = "the byte count reaches 4,096 only in a packet longer than 2,048 bytes, which needs more than the 256 word credits that a destination holds (interface specification, section Credits)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states: writes to read-only or unmapped addresses are ignored and unmapped reads return 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field lies above bit 27 (the widest is a 28-bit schedule entry), so these write data bits are ignored and read back as 0"

# mutants of the SEQ_STATE change, of the reset idle change, of the drain change, of the handshake
# change and of the last-edge change, planted in the patched sources, which the testbench must catch
[[fault]]
name = "stopped_ignores_slot_start"
build = "sed -i 's/assign seq_stopped = !run_q && !slot_valid;/assign seq_stopped = !run_q;/' build/eco/src_axil_last_edge/rtl/bds_slot_seq.sv && grep -q 'assign seq_stopped = !run_q;' build/eco/src_axil_last_edge/rtl/bds_slot_seq.sv"
fails = "bench"

[[fault]]
name = "pending_ports_reversed"
build = "sed -i 's/port_pending\\[p\\] = port_pending\\[p\\] || owned\\[d\\]\\[p\\] != 2.d0;/port_pending[p] = port_pending[p] || owned[d][PORTS-1-p] != 2'\"'\"'d0;/' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv && grep -q 'owned\\[d\\]\\[PORTS-1-p\\]' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv"
fails = "bench"

[[fault]]
name = "pending_low_count_bit"
build = "sed -i 's/port_pending\\[p\\] = port_pending\\[p\\] || owned\\[d\\]\\[p\\] != 2.d0;/port_pending[p] = port_pending[p] || owned[d][p][0];/' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv && grep -q 'owned\\[d\\]\\[p\\]\\[0\\];' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv"
fails = "bench"

[[fault]]
name = "seq_state_at_next_word"
build = "sed -i \"s/10'h006: read_data/10'h007: read_data/\" build/eco/src_axil_last_edge/rtl/bds_event_counters.sv && grep -q \"10'h007: read_data\" build/eco/src_axil_last_edge/rtl/bds_event_counters.sv"
fails = "bench"

[[fault]]
name = "stale_word_restored"
build = "sed -i -e 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = (rd_gray == pub_gray_sync);/' -e 's/[.]rst_n (1.b1),/.rst_n (sync_rst_n),/' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = (rd_gray == pub_gray_sync);' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv && test $(grep -c '[.]rst_n (sync_rst_n),' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv) -eq 2"
fails = "bench"

[[fault]]
name = "empty_ignores_reset"
build = "sed -i 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = (rd_gray == pub_gray_sync);/' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = (rd_gray == pub_gray_sync);' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv"
fails = "bench"

[[fault]]
name = "empty_reset_inverted"
build = "sed -i 's/assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);/assign rd_empty = rd_rst_n || (rd_gray == pub_gray_sync);/' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv && grep -q 'assign rd_empty = rd_rst_n ||' build/eco/src_axil_last_edge/rtl/bds_async_fifo.sv"
fails = "bench"

[[fault]]
name = "preparation_stall_restored"
build = "cp rtl/bds_drain.sv build/eco/src_axil_last_edge/rtl/bds_drain.sv && grep -q 'P_LAST' build/eco/src_axil_last_edge/rtl/bds_drain.sv"
fails = "bench"

[[fault]]
name = "fit_past_last_packet"
build = "sed -i 's/(!fit_valid || (put_fire \\&\\& !put_last))/(!fit_valid || put_fire)/' build/eco/src_axil_last_edge/rtl/bds_drain.sv && grep -q '(!fit_valid || put_fire);' build/eco/src_axil_last_edge/rtl/bds_drain.sv"
fails = "bench"

[[fault]]
name = "carry_on_every_packet"
build = "sed -i 's/assign put_carry = fit_first ? ctx_carry : .0;/assign put_carry = ctx_carry;/' build/eco/src_axil_last_edge/rtl/bds_drain.sv && grep -q 'assign put_carry = ctx_carry;' build/eco/src_axil_last_edge/rtl/bds_drain.sv"
fails = "bench"

[[fault]]
name = "tready_ungated"
build = "sed -i 's/assign s_axis_tready = stream_tready && core_rst_sync_n;/assign s_axis_tready = stream_tready;/' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv && grep -q 'assign s_axis_tready = stream_tready;' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
fails = "bench"

[[fault]]
name = "core_term_from_sync_reset"
build = "sed -i 's/assign axil_core_up = divider_rst_n || divider_restart;/assign axil_core_up = core_rst_sync_n;/' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv && grep -q 'assign axil_core_up = core_rst_sync_n;' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
fails = "bench"

[[fault]]
name = "core_term_without_restart"
build = "sed -i 's/assign axil_core_up = divider_rst_n || divider_restart;/assign axil_core_up = divider_rst_n;/' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv && grep -q 'assign axil_core_up = divider_rst_n;' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
fails = "bench"

[[fault]]
name = "divider_restarts_at_once"
build = "sed -i 's/assign divider_run = divider_rst_n && restart;/assign divider_run = divider_rst_n;/' build/eco/src_axil_last_edge/rtl/bds_clk_div.sv && grep -q 'assign divider_run = divider_rst_n;' build/eco/src_axil_last_edge/rtl/bds_clk_div.sv"
fails = "bench"

[[fault]]
name = "handshakes_ignore_core_reset"
build = "sed -i 's/assign handshake_up = cfg_rst_sync_n && axil_core_up;/assign handshake_up = cfg_rst_sync_n;/' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv && grep -q 'assign handshake_up = cfg_rst_sync_n;' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
fails = "bench"

[[fault]]
name = "handshakes_ignore_cfg_reset"
build = "sed -i 's/assign handshake_up = cfg_rst_sync_n && axil_core_up;/assign handshake_up = axil_core_up;/' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv && grep -q 'assign handshake_up = axil_core_up;' build/eco/src_axil_last_edge/rtl/kamakura_bds.sv"
fails = "bench"

[[fault]]
name = "sequence_held_in_core_reset"
build = "sed -i '/sched_req <= 1.b0;/{n;s/^    end else begin$/    end else if (rst_n) begin/}' build/eco/src_axil_last_edge/rtl/bds_regs.sv && grep -q 'end else if (rst_n) begin' build/eco/src_axil_last_edge/rtl/bds_regs.sv"
fails = "bench"

[[fault]]
name = "commit_age_in_core_cycles"
build = "sed -i 's/ \\&\\& port_toggle\\[p\\] != port_toggle_seen\\[p\\]) begin/) begin/' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv && ! grep -q 'port_toggle_seen\\[p\\]) begin' build/eco/src_axil_last_edge/rtl/bds_voq_table.sv"
fails = "bench"

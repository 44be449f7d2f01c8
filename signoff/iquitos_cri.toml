include = "signoff/iquitos_cri.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/iquitos_cri/synth.v"
def = "build/flow/iquitos_cri/final.def"
gds = "build/flow/iquitos_cri/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/iquitos_cri.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iquitos_cri.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "stream_group"
lef = "build/flow/stream_group/views/stream_group.lef"
gds = "build/flow/stream_group/final.gds"
lib = { slow = "build/flow/stream_group/views/stream_group_SS.lib", typical = "build/flow/stream_group/views/stream_group_TT.lib", fast = "build/flow/stream_group/views/stream_group_FF.lib" }
report = "build/signoff/stream_group/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after the first global placement and reordered by clock leaf once the tree is built"

[[crossing]]
scheme = "synchroniser"
from = ["ecu_fsync"]
reason = "frame-sync inputs from the ECUs, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level"]
reason = "request and acknowledge levels of the register bridge's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "u_reg_bridge.held_write"]
reason = "address, data and write flag are held in reg_clk while the request level is high, and clk captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer"]
reason = "the read answer is held in clk while the acknowledge level is high, and reg_clk captures it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_reset_stage1"]
reason = "test_mode passes the reset pin around the core reset synchronizer for scan test; in func test_mode is 0 and the synchronizer's output drives the pipeline stage"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, asserted at once and released through their reset synchronizers"

# register transfers cut by resets (testbench notes, Transfers cut by resets), rings
# resized while their stream is disabled, the start-time store's discard and short lines, a
# restart written as its stream becomes eligible for a burst, short lines from fetched
# records, and lines behind late records and copies
[[extra_bench]]
top = "iquitos_tb"
files = [
  "tb/models/fakeram_256x128.v",
  "tb/models/fakeram_256x64.v",
  "tb/models/fakeram7_256x256.v",
  "tb/models/ICGx1_ASAP7_75t_R.v",
  "tb/iquitos_tb_pkg.sv",
  "tb/axi_read_memory.sv",
  "tb/fsync_generator.sv",
  "tb/register_driver.sv",
  "tb/video_monitor.sv",
  "tb/iquitos_tb.sv"
]
plusargs = [
  "+test=cut_core +case=reset +verilator+error+limit+10000",
  "+test=cut_reg +case=reset +verilator+error+limit+10000",
  "+test=cut_both +case=reset +verilator+error+limit+10000",
  "+test=cut_skew +case=reset +verilator+error+limit+10000",
  "+test=cut_random +case=reset +reg_phase_ns=7.85 +verilator+error+limit+10000",
  "+test=cut_replay +case=reset +verilator+error+limit+10000",
  "+test=ring_resize_grow +case=ring_resize_grow +verilator+error+limit+10000",
  "+test=ring_resize_shrink +case=ring_resize_shrink +verilator+error+limit+10000",
  "+test=discard_groups +case=discard_groups +verilator+error+limit+10000",
  "+test=short_fill_lines +case=short_fill_lines +verilator+error+limit+10000",
  "+test=restart_race +case=restart_race +verilator+error+limit+10000",
  "+test=top_short_lines +case=top_short_lines +verilator+error+limit+10000",
  "+test=top_late_records +case=top_late_records +verilator+error+limit+10000"
]

[power]
mode = "func"
# No power.sources: each rail is fed over its pins, which are the bump pads on M9, so the
# current enters over each pad's whole area. A source point would be taken as a square of the
# width of the M9 finger under it.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vid_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "reg_addr[0]", "reg_addr[1]"]
reason = "the read master takes RRESP bit 1 as the error, since it issues no exclusive access and SLVERR and DECERR are handled alike, and the register port addresses whole 32-bit registers, so the byte offset is ignored"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of 16 beats of 32 bytes at a 512-byte aligned address, so the low address bits, ARLEN, ARSIZE and ARBURST are constant by the protocol's use"

# own checks, each with a fault that it must catch
[[fault]]
name = "floorplan_mirrored_reorder_bank"
build = '''sed -i -E 's/^( *- u_reorder_buffer\.u_rob_bank1\.u_mem fakeram7_256x256 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N ;/\1 FN ;/' build/flow/iquitos_cri/4_place.def && grep -q -E 'u_rob_bank1\.u_mem .* FN ;' build/flow/iquitos_cri/4_place.def'''
command = "make check-floorplan LEVEL=iquitos_cri"
says = "FAIL  macros/reorder_pair"
needs = ["build/flow/iquitos_cri/4_place.def"]

[[fault]]
name = "xprop_vid_sol"
patch = "tests/faults/vid_sol_no_reset.patch"
command = "make check-xprop"
says = "FAIL  xprop/control_outputs"

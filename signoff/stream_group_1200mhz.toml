include = "signoff/stream_group_1200mhz.limits.toml"
design = "designs/stream_group_1200mhz.json"
patience = 3

[files]
synth = "build/flow/stream_group_1200mhz/synth.v"
def = "build/flow/stream_group_1200mhz/final.def"
gds = "build/flow/stream_group_1200mhz/final.gds"

# The grade is laid out afresh on release 1.1's floorplan, and its abstract
# replaces release 1.1's, so outline and pins stay exactly.
[frozen]
start = "build/flow/stream_group/final.def"
keep = ["outline", "pins"]
reason = "the 1.2 GHz grade is a drop-in part for the 1.0 GHz partition: same outline and the same pins in the same places, new logic, placement and clock tree"

[[mode]]
name = "func"
sdc = ["constraints/stream_group_1200mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stream_group_1200mhz.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after the first global placement and reordered by clock leaf once the tree is built"

[power]
mode = "func"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dist_*", "cfg_select", "cfg_write", "cfg_addr*", "cfg_wdata*", "servo_frame"]
input_ns = [0.025, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.2]

[[timing.port]]
name = ["cred_*", "cfg_ack", "cfg_rdata*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "vid_*"
output_ns = [-0.08, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.083]
output_ns = [0.0, 0.083]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[extra_bench]]
top = "stream_group_tb"
files = [
  "tb/models/fakeram_256x128.v",
  "tb/models/fakeram_256x64.v",
  "tb/models/ICGx1_ASAP7_75t_R.v",
  "tb/iquitos_tb_pkg.sv",
  "tb/stream_group_tb.sv"
]
plusargs = [
  "+test=traffic +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=group_reset +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=long_line +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=flush_credits +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=line_end_read +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=restart_strobe +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_header +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=stale_header +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=burst_margin +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=error_reading +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=append_flush +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=filling_end +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=written_records +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=reset_filling +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=start_between +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=paced_words +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=flush_at_free +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=free_order +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=strobe_cut +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=short_lines +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=back_to_back_late +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=group_in_step +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=short_records +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=dropped_records +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=discard_backlog +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=held_skip +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=held_due +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=line_end_header +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=dropped_backlog +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_backlog +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=group_short_lines +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=mixed_short_lines +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=body_short_lines +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=body_mid_lines +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_two_sizes +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=record_copies +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=dropped_sizes_60 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=dropped_sizes_50 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=start_writes +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_camera_records +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_sizes_10 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=late_sizes_20 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=record_copies_24 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000",
  "+test=record_copies_48 +case_dir=tests/cases/group_r11 +period_ns=0.833 +verilator+error+limit+10000"
]

# own checks, each with a fault that it must catch
[[fault]]
name = "floorplan_mirrored_bank"
build = '''sed -i -E 's/^( *- u_line_bank1\.u_mem fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N ;/\1 FN ;/' build/flow/stream_group_1200mhz/4_place.def && grep -q -E 'u_line_bank1\.u_mem .* FN ;' build/flow/stream_group_1200mhz/4_place.def'''
command = "make check-floorplan LEVEL=stream_group FLOORPLAN_DEF=build/flow/stream_group_1200mhz/4_place.def"
says = "FAIL  macros/pair_0"
needs = ["build/flow/stream_group_1200mhz/4_place.def"]

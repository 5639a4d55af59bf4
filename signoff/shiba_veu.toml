include = "signoff/shiba_veu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/shiba_veu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/shiba_veu/eco/6_final.odb"
gds = "build/flow/results/asap7/shiba_veu/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# TIED OUTPUTS
[[allow]]
what = "constant_output"
names = ["treq_data[86]", "treq_data[87]", "treq_data[93]", "treq_data[94]", "treq_data[95]", "treq_data[96]", "treq_data[97]", "treq_data[98]", "treq_data[99]", "treq_data[100]", "treq_data[101]", "treq_data[102]", "treq_data[103]", "treq_data[104]", "treq_data[105]", "treq_data[106]", "treq_data[107]", "treq_data[108]", "treq_data[109]", "treq_data[110]", "treq_data[111]", "treq_data[112]", "treq_data[113]", "treq_data[114]", "treq_data[115]", "treq_data[116]", "treq_data[117]", "treq_data[118]", "treq_data[119]", "treq_data[120]", "treq_data[121]", "treq_data[122]", "treq_data[123]", "treq_data[124]", "treq_data[125]", "treq_data[126]", "treq_data[127]"]
reason = "The request format fixes bits 127:93 at zero. With NUM_TAGS at 32 the tags run from 0 to 36, so the top two tag bits (87:86) are always zero."

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hq_rst_n"]
to = ["u_host_link.u_reset_ctrl.u_core_reset_sync.stage1", "u_host_link.u_reset_ctrl.u_host_reset_sync.stage1"]
modes = ["func"]
reason = "Both resets are asynchronous at the pin. Each reaches only the first stage of the two-flop synchronizer in its own clock, and every other flop takes the synchronized reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_reset_ctrl.core_request", "u_host_link.u_reset_ctrl.core_acknowledge", "u_host_link.u_reset_ctrl.host_request", "u_host_link.u_reset_ctrl.host_acknowledge"]
reason = "Request and acknowledge levels of the FIFO clear handshake. Each is held by its sender until the other side has answered."

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_ingress_fifo.write_*", "u_host_link.u_ingress_fifo.read_*", "u_host_link.u_completion_fifo.write_*", "u_host_link.u_completion_fifo.read_*"]
reason = "Gray-coded FIFO pointers, of which one bit changes per step. Synthesis merges the top bit of each pointer with the equal top bit of its binary count, and either name can survive, so each pointer is named by both."

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_ingress_fifo.g_entry[*].value", "u_host_link.u_completion_fifo.g_entry[*].value"]
reason = "FIFO entries are written in the write clock and read only once the synchronized write pointer shows them written. The read pointer selects the entry, and the writer does not write it again until the synchronized read pointer shows it read."

# HAND-OFF VIEWS
# make views writes these from the signed-off database, and make views-update copies them
# into views/.
[[rebuilt]]
committed = "views/shiba_veu.lef"
built = "build/flow/views/shiba_veu.lef"

[[rebuilt]]
committed = "views/shiba_veu_func_SS.lib"
built = "build/flow/views/shiba_veu_func_SS.lib"

[[rebuilt]]
committed = "views/shiba_veu_func_TT.lib"
built = "build/flow/views/shiba_veu_func_TT.lib"

[[rebuilt]]
committed = "views/shiba_veu_func_FF.lib"
built = "build/flow/views/shiba_veu_func_FF.lib"

[[rebuilt]]
committed = "views/shiba_veu_shift_SS.lib"
built = "build/flow/views/shiba_veu_shift_SS.lib"

[[rebuilt]]
committed = "views/shiba_veu_shift_FF.lib"
built = "build/flow/views/shiba_veu_shift_FF.lib"

[[rebuilt]]
committed = "views/shiba_veu_func.sdc"
built = "build/flow/views/shiba_veu_func.sdc"

[[rebuilt]]
committed = "views/shiba_veu_shift.sdc"
built = "build/flow/views/shiba_veu_shift.sdc"

[[rebuilt]]
committed = "views/track_share.txt"
built = "build/flow/views/track_share.txt"

# FAULTS
# Each fix of a serious design-review finding, and each repair of a fault that a bench case
# found, is undone by its patch, and the bench run named must fail on it. R9 and R10 have
# none: R9's case does not arise with a 203 um core, and R10 changed nothing. D5 has none,
# because its fix changes timing and not function; placed timing covers it.
[[fault]]
name = "registered_request_ready"
patch = "tests/cases/fault_registered_request_ready.patch"
fails = "bench:run/test=stalls,seed=3"

[[fault]]
name = "wake_behind_round_robin"
patch = "tests/cases/fault_wake_behind_round_robin.patch"
fails = "bench:run/test=hops"

[[fault]]
name = "host_write_without_slot"
patch = "tests/cases/fault_host_write_without_slot.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "pending_cleared_at_write"
patch = "tests/cases/fault_pending_cleared_at_write.patch"
fails = "bench:run/test=hops"

[[fault]]
name = "stray_response_taken"
patch = "tests/cases/fault_stray_response_taken.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "fifo_far_end_not_frozen"
patch = "tests/cases/fault_fifo_far_end_not_frozen.patch"
fails = "bench:run/test=reset_cpl,seed=7,host_ratio=1.6072,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
name = "gate_enable_without_reset"
patch = "tests/cases/fault_gate_enable_without_reset.patch"
command = "make gate-reset-check"
says = "gated register unknown after reset"

[[fault]]
name = "partial_completion_offered"
patch = "tests/cases/fault_partial_completion_offered.patch"
fails = "bench:run/test=reset_cpl,seed=7,host_ratio=1.6072,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
name = "f_stage_extract_pending"
patch = "tests/cases/fault_f_stage_extract_pending.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "program_write_waits_for_idle"
patch = "tests/cases/fault_program_write_waits_for_idle.patch"
fails = "bench:run/test=host_mix"

[[fault]]
name = "every_response_wakes"
patch = "tests/cases/fault_every_response_wakes.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "idle_turn_takes_woken_tag"
patch = "tests/cases/fault_idle_turn_takes_woken_tag.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "no_wake_in_x"
patch = "tests/cases/fault_no_wake_in_x.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "chain_park_needs_field"
patch = "tests/cases/fault_chain_park_needs_field.patch"
fails = "bench:run/test=stalls,seed=3"

[[fault]]
name = "no_wake_in_f"
patch = "tests/cases/fault_no_wake_in_f.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "grant_against_due_head"
patch = "tests/cases/fault_grant_against_due_head.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "head_check_loses_wake"
patch = "tests/cases/fault_head_check_loses_wake.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "wrong_guess_loses_wake"
patch = "tests/cases/fault_wrong_guess_loses_wake.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "port_limit_in_picker"
patch = "tests/cases/fault_port_limit_in_picker.patch"
fails = "bench:run/test=long_rtt"

[[fault]]
name = "tag_range_from_num_tags"
patch = "tests/cases/fault_tag_range_from_num_tags.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "line_buffer_by_tag"
patch = "tests/cases/fault_line_buffer_by_tag.patch"
fails = "bench:run/test=chains"

[[fault]]
name = "allowance_without_age_test"
patch = "tests/cases/fault_allowance_without_age_test.patch"
fails = "bench:run/test=long_rtt"

[[fault]]
name = "woken_slots_not_kept"
patch = "tests/cases/fault_woken_slots_not_kept.patch"
fails = "bench:run/test=long_rtt"

[[fault]]
name = "held_packet_kept_at_core_reset"
patch = "tests/cases/fault_held_packet_kept_at_core_reset.patch"
fails = "bench:run/test=reset_hq,seed=11,host_ratio=1.5931,verilator+rand+reset+2,verilator+seed+11"

[[fault]]
name = "read_age_by_recent_requests"
patch = "tests/cases/fault_read_age_by_recent_requests.patch"
fails = "bench:run/test=strays,seed=5"

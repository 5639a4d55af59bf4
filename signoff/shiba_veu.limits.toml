kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "hq_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["clk", "hq_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "treq_*"
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "trsp_*"
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "hq_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_verbs_per_kcycle"
min = 1000

# OUTLINE
# The 3:2 die at 50% starting utilization is 26,902 um2 at NUM_TAGS 32 (release 1.0); the bound leaves 2% for the tag entries of design review S5 and fixes from review.
[[goal]]
figure = "die_area_um2"
max = 27450

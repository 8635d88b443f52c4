# Ajman-MXU limits from the specification, 900 MHz speed grade
# Equal to mxu.limits.toml apart from the functional periods and the size
# ceiling. The port delays stay in ns as the 800 MHz neighbours give them.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the 24,346 cells synthesized for release 1.1, as a ceiling

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the peak power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111               # 900 MHz
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.222               # core_clk divided by two
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.675]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_three_pass_chunk_cycles"
max = 3072

[[goal]]
figure = "die_area_um2"
max = 15250                    # outline at 52% starting utilization, fixed at RTL freeze

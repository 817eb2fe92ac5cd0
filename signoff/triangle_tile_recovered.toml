include = "signoff/triangle_tile.limits.toml"
design = "designs/triangle_tile.json"

# The tile after Vt recovery. Only cell masters differ from the closed
# layout, which is the start of the frozen check.

[[mode]]
name = "func"
sdc = ["constraints/triangle_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/triangle_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# The synthesized netlist is the copy that the closed layout was made from.
[files]
synth = "build/flow/triangle_tile/results/asap7/triangle_tile/base/1_2_yosys.v"
def = "build/flow/triangle_tile/results/asap7/triangle_tile/recovered/6_final.def"
gds = "build/flow/triangle_tile/results/asap7/triangle_tile/recovered/6_final.gds"

[frozen]
start = "build/flow/triangle_tile/results/asap7/triangle_tile/base/6_final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
reason = "Vt recovery swaps masters of one footprint, so no cell moves and no wire changes"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tri_*"
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ray_kz*"
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ray_swap"
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ray_*"
input_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hit_*"
output_ns = [0.0, 0.6]
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Leakage at TT on the workload after recovery was 0.0605 mW (0.0889 mW
# closed). The bound leaves 5% for the workload's states.
[[goal]]
figure = "leakage_power_mw"
max = 0.064

# Release 1.1 holds the tile's routed layout to 30,200 cells (release 1.0:
# 31,560), with the chains by clock branch and hold buffers in hold repair.
[[goal]]
figure = "placed_cells"
max = 30200

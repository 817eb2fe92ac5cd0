include = "signoff/triangle_tile.limits.toml"
design = "designs/triangle_tile.json"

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

[files]
synth = "build/flow/triangle_tile/synth/netlist.v"
def = "build/flow/triangle_tile/results/asap7/triangle_tile/base/6_final.def"
gds = "build/flow/triangle_tile/results/asap7/triangle_tile/base/6_final.gds"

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

# Release 1.1 holds the tile's routed layout to 30,200 cells (release 1.0:
# 31,560), with the chains by clock branch and hold buffers in hold repair.
[[goal]]
figure = "placed_cells"
max = 30200

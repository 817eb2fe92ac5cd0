include = ["signoff/curve_intersector.limits.toml", "signoff/curve_intersector_eco.frozen.toml"]
design = "designs/curve_intersector_eco.json"

# Release 1.3: the recovered top after the ECO that adds HIT_COUNT and
# mends the counter read's crossing, with the recovered tile. The RTL and
# bench are the patched copy, and the frozen check starts from release
# 1.1's recovered layout.

# The top is many times the tile's size, so every tool gets more time.
patience = 3

# Layout results are read from the flow's folder, or from a copy of one run
# given by -D layout=FOLDER.
[vars]
layout = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/curve_intersector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/curve_intersector.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "triangle_tile"
lef = "$layout/triangle_tile/views_recovered/triangle_tile.lef"
gds = "$layout/triangle_tile/views_recovered/triangle_tile.gds"
lib = { slow = "$layout/triangle_tile/views_recovered/triangle_tile_slow.lib", typical = "$layout/triangle_tile/views_recovered/triangle_tile_typical.lib", fast = "$layout/triangle_tile/views_recovered/triangle_tile_fast.lib" }
report = "build/signoff/triangle_tile_recovered/report.json"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "full APB4 port: registers are word aligned, CTRL holds one bit in byte lane 0, and the protection type is ignored (Interface, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
reason = "raw compute reset, asserted and released through three clk stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q"]
reason = "raw APB reset, asserted and released through three pclk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.count_request", "u_apb_regs.stall_request"]
reason = "CTRL.STALL and the counter read request, levels from pclk into sync_bit on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.count_ack", "u_control.idle", "u_control.u_stall_sync.stage2_q", "u_control.compute_reset"]
reason = "acknowledge, idle, stalled and compute reset status, levels from clk into sync_bit on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.count_select"]
to = ["u_control.count_value"]
reason = "counter select is held from the request until the acknowledge falls, and count_value loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.count_value"]
to = ["u_apb_regs.apb_prdata"]
reason = "count_value is held while the acknowledge is high, and the read data loads only on the synchronized acknowledge"

# The synthesized netlist is that of the patched RTL, whose changed cones
# the ECO copied into the layout.
[files]
synth = "$layout/curve_intersector_eco/synth/netlist.v"
def = "$layout/curve_intersector/results/asap7/curve_intersector/eco/6_final.def"
gds = "$layout/curve_intersector/results/asap7/curve_intersector/eco/6_final.gds"

# Only the ECO's registers and the cells of the cones that it replaced may
# differ from release 1.1's recovered layout. The except list is generated
# from the ECO stage's changes.
[frozen]
start = "$layout/curve_intersector/results/asap7/curve_intersector/recovered/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO adds 81 registers and the cones of 152 changed pins, and removes the cones that those replace"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Leakage at TT after recovery, with the SRAMs' 1.03 mW, is put at 1.08 mW
# from Liberty (1.15 mW closed). The bound leaves 4% over that estimate.
[[goal]]
figure = "leakage_power_mw"
max = 1.12

# Release 1.1 holds the top's own routed logic to 37,500 cells (release
# 1.0: 42,123), with the chains by clock branch, the tile clock pins set by
# their banks' registers and the hold margins of each repair stage.
[[goal]]
figure = "placed_cells"
max = 37500

# Release 1.1 keeps the workload's power at TT under release 1.0's 363.0 mW.
[[goal]]
figure = "power_mw"
max = 362.9

# The ECO's own bounds: no base cell moves, and at most 1% of release 1.1's
# 35,954 own cells change master (none does by the ECO's rules). Its added
# cells stay under 1,300 (1,205 measured, 81 of them registers).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 359

[[goal]]
figure = "cells_added"
max = 1300

include = ["signoff/l1c_top.limits.toml", "signoff/l1c_top.power.toml"]
design = "designs/l1c_top.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/l1c_top/1_synth.v"
def = "$build/l1c_top/6_final.def"
gds = "$build/l1c_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "l1c_part"
lef = "$build/l1c_part/l1c_part.lef"
gds = "$build/l1c_part/6_final.gds"
lib = { slow = "$build/l1c_part/l1c_part_slow.lib", typical = "$build/l1c_part/l1c_part_typical.lib", fast = "$build/l1c_part/l1c_part_fast.lib" }

# the bump feed points are generated from the grid and committed, since sign-off reads them from here
[[rebuilt]]
built = "$build/l1c_top/ir_bare_grid/power_sources.toml"
committed = "signoff/l1c_top.power.toml"

[[mode]]
name = "func"
sdc = ["constraints/l1c_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1c_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["g_part[0].u_part.rst_core_n", "g_part[1].u_part.rst_core_n", "g_part[2].u_part.rst_core_n", "g_part[3].u_part.rst_core_n"]
modes = ["func"]
reason = "each partition takes the raw core reset into its own two-stage reset synchronizer, which the partition's own crossings check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only two-stage reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.read_gray", "u_command_fifo.write_gray", "u_read_request_fifo.read_gray", "u_read_request_fifo.write_gray", "u_read_response_fifo.read_gray", "u_read_response_fifo.write_gray", "u_write_request_fifo.read_gray", "u_write_request_fifo.write_gray", "u_write_response_fifo.read_gray", "u_write_response_fifo.write_gray", "u_key_renewal.boot_next[2]", "u_key_renewal.invalidate_done_toggle", "u_core_fifo_hold.reset_stage2", "u_fabric_fifo_hold.reset_stage2"]
reason = "the crossing FIFOs' pointers are Gray-coded, the boot step and invalidate-done toggle change once per event, and each domain's FIFO hold is a level that changes once per reset, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage", "u_read_request_fifo.storage", "u_read_response_fifo.storage", "u_write_request_fifo.storage", "u_write_response_fifo.storage"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer shows it read"

[[allow]]
what = "unread_input"
names = ["axi_bid[4]", "axi_bid[5]", "axi_rid[3]", "axi_rid[4]", "axi_rid[5]"]
reason = "reads are issued with ID bits 1, 0, 0 above the three-bit miss channel and writes with the four-bit write slot alone, so the response ID bits above those only return what the master sent"

include = "signoff/modena_rm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/modena_rm.v"
def = "build/final/modena_rm.def"
gds = "build/final/modena_rm.gds"

# the layout is built on the PDK's own technology LEF, whose via rules the flow platform renames
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# release 1.2's power bar on the sustained workload at the typical corner (specification, Power)
[[goal]]
figure = "power_mw"
max = 60.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains, timed on each chain's clock in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.6]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "rxa_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rxb_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "time_us*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the ten chains are stitched by location after global placement"

# Clock-domain crossings (specification, Clocks and modes). Each front end's frame FIFO is a
# two-port SRAM written on net_clk and read on core_clk; its pointers and descriptor counts cross as
# Gray codes through synchronisers. The register port crosses host_clk and core_clk by a four-phase
# request and done handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_reader.read_gray", "u_rx_b.u_reader.read_gray"]
reason = "frame FIFO read pointer, Gray coded, so that one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_net_side.descriptor_write_gray", "u_rx_b.u_net_side.descriptor_write_gray", "u_rx_a.u_reader.descriptor_read_gray", "u_rx_b.u_reader.descriptor_read_gray"]
stages = 3
reason = "descriptor counts, Gray coded; three stages, one more than the other side's reset takes to the same clock, so that a reset that clears a count at once reaches the receiving side before the cleared count does"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.u_reader.alive", "u_rx_b.u_reader.alive"]
reason = "level that tells the network side that the core side is out of reset; it changes only at a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.done"]
reason = "register-port request level, held until the access is acknowledged, and the core's done level, held until the request level falls"

[[crossing]]
scheme = "qualified"
from = ["u_rx_a.u_net_side.descriptors", "u_rx_b.u_net_side.descriptors"]
reason = "frame descriptors, written a slot ahead of the Gray write count that publishes them and not rewritten until the read count has passed them"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_we"]
reason = "the host holds a register access from reg_req until the done answer; the core samples it once the request level has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "read data, cleared by no reset, stored a core cycle before the done level rises and held until the next request; the host side samples it once done has passed its synchroniser"

# Each reset input reaches only reset synchronisers: it clears their stages in its own domain and
# drives the first stage of those on the other clock of a front end. scan_mode bypasses them in test
# modes, which are checked by the scan shift simulation of the project's own checks.
[[crossing]]
scheme = "reset"
from = ["net_rst_n"]
modes = ["func"]
reason = "asserts asynchronously on the network side of both front ends and releases after two net_clk flops; reaches the core side of each front end only through two core_clk flops, so that it asserts and releases there at core_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserts asynchronously in the core domain and releases after two core_clk flops; reaches the network side of each front end only through two net_clk flops, so that it asserts and releases there at net_clk edges"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
reason = "asserts asynchronously on the host side of the register port and releases after two host_clk flops; no other domain takes it, since the request level that the core reads passes a synchroniser"

# Inputs that the design does not read (interface, receive ports and host read port)
[[allow]]
what = "unread_input"
names = ["rxa_tkeep[0]", "rxb_tkeep[0]"]
reason = "tkeep is one of 0001, 0011, 0111 and 1111 on a last beat and all ones before it, so byte 0 is always valid and its keep bit carries nothing"

[[allow]]
what = "unread_input"
names = ["rd_req_data[9]", "rd_req_data[10]", "rd_req_data[11]", "rd_req_data[12]", "rd_req_data[13]", "rd_req_data[14]", "rd_req_data[15]", "rd_req_data[16]", "rd_req_data[17]", "rd_req_data[18]", "rd_req_data[19]", "rd_req_data[20]", "rd_req_data[21]", "rd_req_data[22]", "rd_req_data[23]", "rd_req_data[24]", "rd_req_data[25]", "rd_req_data[26]", "rd_req_data[27]", "rd_req_data[28]", "rd_req_data[29]", "rd_req_data[30]", "rd_req_data[31]", "rd_req_data[32]", "rd_req_data[33]", "rd_req_data[34]", "rd_req_data[35]", "rd_req_data[36]", "rd_req_data[37]", "rd_req_data[38]", "rd_req_data[39]", "rd_req_data[40]", "rd_req_data[41]", "rd_req_data[42]", "rd_req_data[43]", "rd_req_data[44]", "rd_req_data[45]", "rd_req_data[46]", "rd_req_data[47]", "rd_req_data[48]", "rd_req_data[49]", "rd_req_data[50]", "rd_req_data[51]", "rd_req_data[52]", "rd_req_data[53]", "rd_req_data[54]", "rd_req_data[55]", "rd_req_data[56]", "rd_req_data[57]", "rd_req_data[58]", "rd_req_data[59]", "rd_req_data[60]", "rd_req_data[61]", "rd_req_data[62]", "rd_req_data[63]"]
reason = "reserved bits of a host read request; only bits 8:0, the port index, are defined"

# The corners read the kit's own cell library (revision 0.1.4), which the flow also reads, in place
# of the older copy (0.1.3) that sign-off takes by default. Its logic cells are 5 to 7% slower.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

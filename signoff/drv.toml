include = ["signoff/drv.limits.toml", "signoff/supply-$outline.toml"]
design = "design.json"
patience = 4

# the outline that the flow built (FLOW_OUTLINE), whose feed points
# signoff/supply-OUTLINE.toml gives, and the folder of its kept hand-off views
[vars]
outline = "1.0"
kept = "handoff"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drv_shift.sdc"]

# the run-time LEFs that the layout was made with: the kit's, with a gate
# area on each input pin so that the antenna check sees the SRAM inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flowtmp/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flowtmp/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement; functional mode holds scan_en and test_mode low"

# bits 63:51 of the output stream are 0 in every pass (interface
# description, the pass output formats); the RTL drives them 0
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:51 of every result are 0 at the output in each pass, by the interface's formats; the stream output drives them from a tie cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a drv_reset_sync of their own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers pass the reset ports straight through, so that scan controls every flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack", "u_regs.access_ready", "u_ring_node.access_request"]
reason = "request, acknowledge and ready levels of the four-phase register handshake, each through a two-stage drv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_error"]
reason = "held by the register file while the acknowledge is high; the ring node samples them only after its synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "held by the ring node while the request is high; the register file samples them only after its synchronized request is high"

[[timing.macro_pin]]
name = ["u_ram_*/u_sram/addr0[*]", "u_ram_*/u_sram/addr1[*]", "u_ram_*/u_sram/wmask0[*]"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no sky130hd cell meets; the SDC holds them to its 1.5 ns limit"

# the hand-off views kept in the repository, equal to the ones just built
[[rebuilt]]
committed = "$kept/drv/*.lef"
built = "build/package/drv/*.lef"

[[rebuilt]]
committed = "$kept/drv/*.lib"
built = "build/package/drv/*.lib"

[[rebuilt]]
committed = "$kept/drv/*.sdc"
built = "build/package/drv/*.sdc"

[[rebuilt]]
committed = "$kept/drv/manifest.txt"
built = "build/package/drv/manifest.txt"

# scan ports in the functional mode, at the budgets of their chains' clocks
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 25.0]

# feed points: both ends of every met5 strap that spans the die, in the
# outline's supply file
[power]
mode = "func"

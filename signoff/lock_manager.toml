include = "signoff/lock_manager.limits.toml"
design = "design.json"

# The flow's build folder; -D flow=... judges another build of the same scripts
[vars]
flow = "build/flow/lock_manager"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies of the kit's abstracts with gate areas on the input pins,
# so that antenna checks see the nets into the macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The macros' address and mask inputs carry 0.04 ns, the last index of their
# typical table, which no cell meets; the SDC holds them to the data limit
[[timing.macro_pin]]
name = ["u_core.*.u_macro/addr0*", "u_core.*.u_macro/addr1*", "u_core.*.u_macro/wmask0*"]
reason = "0.04 ns is the last index of the macro's typical table and no cell meets it; held to the SDC's 1.0 ns data limit"

# Scan is stitched after synthesis; the scan ports stand in the RTL with the
# outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# AHB-Lite inputs that the register map never needs: the control register
# holds two bits, and a transfer is recognized from htrans[1] alone
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only CONTROL is writable and it holds bits 1 and 0; SEQ and NONSEQ are treated alike, so htrans[0] is not needed"

# Resets: asserted at once, released through two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["lk_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

# In shift mode scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["lk_rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester drives both resets directly while scan_mode bypasses the synchronizers"

# Scan ports in the functional mode: only the chain ends are timed, with the
# lock ports' budget (chain 7 has the register block's, which is looser)
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift mode keeps the functional budgets on the interfaces
[[timing.port]]
name = ["acq_*", "rel_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["gnt_*"]
modes = ["shift"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The tester's scan data, 16 ns of the 40 ns shift period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Handshake and status signals between lk_clk and hclk, each into a
# two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["lk_clear_done", "u_registers.lk_up", "u_registers.u_control.lk_acknowledge", "u_registers.u_control.request", "u_registers.u_snapshot.lk_acknowledge", "u_registers.u_snapshot.request", "u_h_reset_sync.stage2"]
reason = "request and acknowledge of the control and snapshot handshakes, each side's up signal and the clear-done status; every one is a level held until the other side answers"

# Words held stable by the handshakes while they cross
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_control.word_enable", "u_registers.u_control.word_clear"]
to = ["lk_enable", "u_registers.lk_clear"]
reason = "the control word is held from the request until the acknowledge, and the lock side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_index"]
to = ["u_registers.snapshot"]
reason = "the counter index is held from the snapshot request until the acknowledge, and the lock side loads the snapshot on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot"]
to = ["hrdata"]
reason = "the snapshot is held from the lock side's acknowledge until the next request, and the register side reads it on the synchronized acknowledge"

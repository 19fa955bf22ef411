# Malindi-MDET sign-off configuration
include = "signoff/mdet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mdet/synth.v"
odb = "build/mdet/closed.odb"
gds = "build/mdet/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"

# The crossings below exist in both modes. The shift mode's constraints leave
# scan_en free, so that its paths from the port are timed, and the crossing
# search then sees the functional paths in that mode too, through the same
# synchronizers.

# Core reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the modem's reset controller drives rst_n with no relation to clk; it enters a two-flop synchronizer"

# Register access between the fabric and the core: a four-phase handshake
# (Malindi-MDET specification, Clocks and register access). Request,
# acknowledge, the core-reset flag and its acknowledge each enter a two-flop
# synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank_fabric.bus_req_reg", "u_regbank_core.bus_ack_reg", "u_regbank_core.core_reset_flag_reg", "u_regbank_fabric.core_reset_ack_reg"]
modes = ["func", "shift"]
reason = "handshake request, acknowledge, core-reset flag and its acknowledge, each into a two-flop synchronizer in the other domain"

# Address, direction and write data stay in the fabric's registers from the
# request until the acknowledge; the core takes them once its synchronized
# request rises.
[[crossing]]
scheme = "qualified"
from = ["u_regbank_fabric.bus_addr[*]_reg", "u_regbank_fabric.bus_write_reg", "u_regbank_fabric.bus_wdata[*]_reg"]
modes = ["func", "shift"]
reason = "held by the fabric from request to acknowledge; the core loads them on its synchronized request"

# Read data and the error flag stay in the core's registers while the
# acknowledge is high; the fabric takes them once its synchronized
# acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_regbank_core.bus_rdata[*]_reg", "u_regbank_core.bus_err_reg"]
modes = ["func", "shift"]
reason = "held by the core while the acknowledge is high; the fabric uses them on its synchronized acknowledge"

# Inputs that the specification leaves unread (Interface, Register access and
# Register map): the slave decodes only htrans[1], which tells a transfer
# (NONSEQ or SEQ) from IDLE or BUSY, and the widest writable field ends at
# bit 27 (a factor's imaginary part), so nothing reads hwdata[31:28].
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone separates transfers from IDLE and BUSY; no writable field reaches above bit 27"

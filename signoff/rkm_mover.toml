# ----------------------------------------------------------------------
# rkm_mover.toml    Sign-off configuration of the rekey mover
# ----------------------------------------------------------------------

include  = "signoff/rkm_mover.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rkm_mover/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rkm_mover/eco/6_final.odb"
gds   = "build/flow/results/asap7/rkm_mover/eco/6_final.gds"

# The repairs after detailed routing may only add buffers and resize
# cells; the routed design before them is the start
[frozen]
start  = "build/flow/results/asap7/rkm_mover/base/6_final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the slew and capacitance repair and the hold repair at FF on the routed design add buffers and resize cells only"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit ships only an empty stub for this shape
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_fabric"]
reason = "lockup latch between the clk_core and clk_fabric parts of scan chain 7"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only bit 1 of HTRANS is decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register takes write data above bit 23 (a TABLE write changes bits 23:0 only, PIN_REPAIR uses bits 15:0)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously on the first two stages of rkm_reset_sync and released through them"

# The reset synchronizers are not scanned, so the raw reset still reaches only them
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["shift"]
reason = "held released by the tester in scan shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.enable"]
reason = "four-phase request and the enable bit, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_tag.sweep_active"]
reason = "four-phase acknowledge, and core ready taken from the QN of the tag unit's sweep flag, core to fabric"

# The synchronizer bit resets to 1, so a core reset still reported when the
# fabric reset ends is not taken for a new one
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_reset_report"]
reason = "core reset report, a level held from the core reset until three core cycles after it, core to fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_request_address", "u_regs.core_request_write", "u_regs.core_request_write_data", "u_regs.request_table"]
reason = "request registers held stable from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_response"]
reason = "core response held from the acknowledge until the fabric has taken it"

# Hairstreak-PCE sign-off configuration, following the implementation

include = ["signoff/pce.limits.toml", "signoff/pce.power.toml"]
design = "design.json"

# the design is three times its planned size, so every tool gets three times its time
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

# scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# scan flops, chains and their ports come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL declares the ports and ties scan_out low"

# lockup latch where a chain passes from ring_clk to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a low-transparent lockup latch holds the last ring_clk flop's bit for the first clk flop of the chain"

# inputs that the interface defines but the engine need not read
[[allow]]
what = "unread_input"
names = ["wr_first", "wr_beats[7]"]
reason = "the engine takes the length as wr_beats - 1 modulo 128 plus one, so bit 7 never changes it, and counts beats, so wr_first is ignored (interface, write port)"

# handshake request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config.request", "u_regs.u_command.request", "u_regs.u_status.request",
        "u_regs.u_config.acknowledge", "u_regs.u_command.acknowledge", "u_regs.u_status.acknowledge"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# handshake data
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.held_data", "u_regs.u_command.held_data", "u_regs.u_status.held_data"]
reason = "held stable while the request is up and captured only on the synchronized request"

# each domain's synchronized reset seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst", "u_ring_reset.rst"]
reason = "a domain's reset level, through a two-flop synchronizer in the other domain"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each through its own two-flop synchronizer"

# supply feed points at the bump sites, generated from the power grid by scripts/power_sources.tcl
[[rebuilt]]
committed = "signoff/pce.power.toml"
built = "build/flow/pce.power.toml"

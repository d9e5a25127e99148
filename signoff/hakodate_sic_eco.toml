# ------------------------------------------------------------------------------
# hakodate_sic_eco.toml  Sign-off of the design of record's ECOs
# ------------------------------------------------------------------------------

# The same limits as release 1.4's configuration, on the database that the
# APB reset ECO leaves, against the RTL, constraints and tests at the root.
include = "signoff/hakodate_sic.limits.toml"
design  = "design.json"
patience = 4

# ==============================================================================
# Built files
# ==============================================================================

# The final database of the apb_reset variant, and the synthesis of the
# root's RTL as the reference of the equivalence check.
[vars]
stage   = "6_final"
variant = "apb_reset"

[files]
synth = "build/flow/results/asap7/hakodate_sic/apb_reset/1_2_yosys.v"
odb   = "build/flow/results/asap7/hakodate_sic/$variant/$stage.odb"
gds   = "build/flow/results/asap7/hakodate_sic/apb_reset/6_final.gds"

# The start is release 1.6.1's final database (run 14), signed off in that
# release against run 13. The APB reset ECO adds three gates to the register
# file (u_registers.apb_reset_*) and hold buffers, and moves no cell of the start.
[frozen]
start  = "build/flow/results/asap7/hakodate_sic/apb/6_final.odb"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the APB reset ECO adds the register file's three gates and hold buffers in free sites and reroutes the nets that it touched"

# ==============================================================================
# Hold margin
# ==============================================================================

# The integration notes promise the top this margin at FF in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets of both domains, synchronized in three stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.config_request", "u_registers.config_ack", "u_registers.reload_request",
          "u_registers.status_request", "u_registers.status_ack", "u_sequencer.core_ready"]
modes  = ["func"]
reason = "request and acknowledge levels of the settings and status handshakes, and the core-ready level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.applied"]
modes  = ["func"]
reason = "the applied settings are held on pclk from the request until its acknowledge, and clk copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.status_snapshot", "u_registers.events_snapshot"]
modes  = ["func"]
reason = "the status snapshot is held on clk from the request until its acknowledge, and pclk copies it only on the synchronized request"

# ==============================================================================
# Inserted by the flow
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and take scan_en, the inferred clock gates take scan_mode as test enable, and the chains are stitched after placement"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "reserved in every register and in the identifier, so read data bits 26, 27, 29 and 31 are always zero (Hakodate-SIC interface, section 5.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 24, so write data bits 25 to 31 are ignored (Hakodate-SIC interface, section 5.1)"

# ------------------------------------------------------------------------------
# hakodate_sic_eco.toml  Sign-off of the release 1.5 functional ECO
# ------------------------------------------------------------------------------

# The same limits as release 1.4's configuration, on the database that the
# APB ECO leaves, against the RTL and tests at the root.
include = "signoff/hakodate_sic.limits.toml"
design  = "design.json"
patience = 4

# ==============================================================================
# Built files
# ==============================================================================

# The final database of the apb variant, and the synthesis of the fixed RTL
# as the reference of the equivalence check.
[vars]
stage   = "6_final"
variant = "apb"

[files]
synth = "build/flow/results/asap7/hakodate_sic/apb/1_2_yosys.v"
odb   = "build/flow/results/asap7/hakodate_sic/$variant/$stage.odb"
gds   = "build/flow/results/asap7/hakodate_sic/apb/6_final.gds"

# The start is release 1.4's final database (run 13). Its own hold ECO,
# which only buffered, resized and rerouted the routed database of the base
# variant, was compared with that database and signed off in release 1.4's
# configuration. The APB ECO removes the bus port registers of the register
# file with their clock gates, clock leaf and dead enable logic, and puts an
# inverter in each register's place.
[frozen]
start  = "build/flow/results/asap7/hakodate_sic/eco/6_final.odb"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_registers.select_q*", "u_registers.enable_q*", "u_registers.write_q*",
          "u_registers.address_q*", "u_registers.write_data_q*",
          "_98552_", "_98434_", "_98434__copy1", "_97648_", "hsic_pclk_leaf22", "hsic_pclk_tap4"]
reason = "the APB ECO removes the 40 bus port registers of the register file, the three clock gates and the enable gate that served only them, and the pclk leaf and tap buffers that were left without sinks. It adds only the 40 inverters in the registers' places (u_registers.eco_*)"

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

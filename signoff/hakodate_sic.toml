# ------------------------------------------------------------------------------
# hakodate_sic.toml  Sign-off configuration of the flat macro
# ------------------------------------------------------------------------------

include = "signoff/hakodate_sic.limits.toml"
design  = "design.json"
patience = 4

# ==============================================================================
# Built files
# ==============================================================================

[files]
synth = "build/flow/results/asap7/hakodate_sic/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hakodate_sic/base/6_final.odb"
gds   = "build/flow/results/asap7/hakodate_sic/base/6_final.gds"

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

# ==============================================================================
# Inserted by the flow
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and take scan_en, the inferred clock gates take scan_mode as test enable, and the chains are stitched after placement"

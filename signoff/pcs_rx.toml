# ----------------------------------------------------------------------
# pcs_rx.toml : sign-off configuration of the pcs_rx block
# ----------------------------------------------------------------------

include = "signoff/pcs_rx.limits.toml"
design  = "design.json"

# ======================================================================
# Implementation files
# ======================================================================

[files]
synth = "build/pcs_rx/synth.v"
odb   = "build/pcs_rx/final.odb"
gds   = "build/pcs_rx/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched in the layout"

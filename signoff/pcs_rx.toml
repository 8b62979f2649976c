# ----------------------------------------------------------------------
# pcs_rx.toml : sign-off configuration of the pcs_rx block
# ----------------------------------------------------------------------

include = "signoff/pcs_rx.limits.toml"
design  = "design.json"

# About 100,000 cells and 600,000 fill cells: every tool gets four times
# its usual time
patience = 4

# ======================================================================
# Implementation files
# ======================================================================

# The flow's results folder; another build is judged with
# -D results=FOLDER
[vars]
results = "build/pcs_rx"

[files]
synth = "$results/synth.v"
odb   = "$results/final.odb"
gds   = "$results/final.gds"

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
# Crossings
# ======================================================================

# ring_clk is asynchronous to the clk_core family, and its only
# crossings are the two register-ring transfers (design plan, section
# 5.1): a request and acknowledge handshake over two-flop synchronizers,
# with the data held in the sending domain while the request is up and
# loaded on the receiving side only when the synchronized request
# arrives. rst_n and ring_rst_n are asynchronous inputs that reach only
# the reset synchronizers (design plan, section 5.2).

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.u_config_transfer.request_q", "u_register_ring.u_config_transfer.acknowledge_q",
        "u_register_ring.u_config_transfer.ready_q",
        "u_register_ring.u_status_transfer.request_q", "u_register_ring.u_status_transfer.acknowledge_q"]
reason = "handshake flags of config_transfer and status_transfer, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_config_transfer.hold_*"]
reason = "configuration held on ring_clk from the request until the acknowledge; clk_div4 loads it only on accept, which follows from u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.u_status_transfer.hold_q*"]
reason = "status held on clk_div4 from the request until the acknowledge; ring_clk loads the snapshot only on accept, which follows from u_request_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, asserted asynchronously and released through the reset synchronizers of each domain"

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

# ======================================================================
# Power
# ======================================================================

# The chip feeds the M7 supply pins only where its M8 straps cross them,
# a pair every 10.8 um from 2.0 um above the south edge. The sources are
# printed by make feed-points from the power grid.
[power]
sources.VSS = [
    ["M7",   2.000,  34.400], ["M7",   2.000,  45.200], ["M7",   2.000,  56.000], ["M7",   2.000,  66.800],
    ["M7",   2.000,  77.600], ["M7",   2.000,  88.400], ["M7",   2.000,  99.200], ["M7",   2.000, 110.000],
    ["M7",   2.000, 120.800], ["M7",   2.000, 131.600], ["M7",  12.800,  34.400], ["M7",  12.800,  45.200],
    ["M7",  12.800,  56.000], ["M7",  12.800,  66.800], ["M7",  12.800,  77.600], ["M7",  12.800,  88.400],
    ["M7",  12.800,  99.200], ["M7",  12.800, 110.000], ["M7",  12.800, 120.800], ["M7",  12.800, 131.600],
    ["M7",  23.600,  34.400], ["M7",  23.600,  45.200], ["M7",  23.600,  56.000], ["M7",  23.600,  66.800],
    ["M7",  23.600,  77.600], ["M7",  23.600,  88.400], ["M7",  23.600,  99.200], ["M7",  23.600, 110.000],
    ["M7",  23.600, 120.800], ["M7",  23.600, 131.600], ["M7",  34.400,   2.000], ["M7",  34.400,  12.800],
    ["M7",  34.400,  23.600], ["M7",  34.400,  34.400], ["M7",  34.400,  45.200], ["M7",  34.400,  56.000],
    ["M7",  34.400,  66.800], ["M7",  34.400,  77.600], ["M7",  34.400,  88.400], ["M7",  34.400,  99.200],
    ["M7",  34.400, 110.000], ["M7",  34.400, 120.800], ["M7",  34.400, 131.600], ["M7",  45.200,   2.000],
    ["M7",  45.200,  12.800], ["M7",  45.200,  23.600], ["M7",  45.200,  34.400], ["M7",  45.200,  45.200],
    ["M7",  45.200,  56.000], ["M7",  45.200,  66.800], ["M7",  45.200,  77.600], ["M7",  45.200,  88.400],
    ["M7",  45.200,  99.200], ["M7",  45.200, 110.000], ["M7",  45.200, 120.800], ["M7",  45.200, 131.600],
    ["M7",  56.000,   2.000], ["M7",  56.000,  12.800], ["M7",  56.000,  23.600], ["M7",  56.000,  34.400],
    ["M7",  56.000,  45.200], ["M7",  56.000,  56.000], ["M7",  56.000,  66.800], ["M7",  56.000,  77.600],
    ["M7",  56.000,  88.400], ["M7",  56.000,  99.200], ["M7",  56.000, 110.000], ["M7",  56.000, 120.800],
    ["M7",  56.000, 131.600], ["M7",  66.800,   2.000], ["M7",  66.800,  12.800], ["M7",  66.800,  23.600],
    ["M7",  66.800,  34.400], ["M7",  66.800,  45.200], ["M7",  66.800,  56.000], ["M7",  66.800,  66.800],
    ["M7",  66.800,  77.600], ["M7",  66.800,  88.400], ["M7",  66.800,  99.200], ["M7",  66.800, 110.000],
    ["M7",  66.800, 120.800], ["M7",  66.800, 131.600], ["M7",  77.600,   2.000], ["M7",  77.600,  12.800],
    ["M7",  77.600,  23.600], ["M7",  77.600,  34.400], ["M7",  77.600,  45.200], ["M7",  77.600,  56.000],
    ["M7",  77.600,  66.800], ["M7",  77.600,  77.600], ["M7",  77.600,  88.400], ["M7",  77.600,  99.200],
    ["M7",  77.600, 110.000], ["M7",  77.600, 120.800], ["M7",  77.600, 131.600], ["M7",  88.400,   2.000],
    ["M7",  88.400,  12.800], ["M7",  88.400,  23.600], ["M7",  88.400,  34.400], ["M7",  88.400,  45.200],
    ["M7",  88.400,  56.000], ["M7",  88.400,  66.800], ["M7",  88.400,  77.600], ["M7",  88.400,  88.400],
    ["M7",  88.400,  99.200], ["M7",  88.400, 110.000], ["M7",  88.400, 120.800], ["M7",  88.400, 131.600],
    ["M7",  99.200,   2.000], ["M7",  99.200,  12.800], ["M7",  99.200,  23.600], ["M7",  99.200,  34.400],
    ["M7",  99.200,  45.200], ["M7",  99.200,  56.000], ["M7",  99.200,  66.800], ["M7",  99.200,  77.600],
    ["M7",  99.200,  88.400], ["M7",  99.200,  99.200], ["M7",  99.200, 110.000], ["M7",  99.200, 120.800],
    ["M7",  99.200, 131.600], ["M7", 110.000,   2.000], ["M7", 110.000,  12.800], ["M7", 110.000,  23.600],
    ["M7", 110.000,  34.400], ["M7", 110.000,  45.200], ["M7", 110.000,  56.000], ["M7", 110.000,  66.800],
    ["M7", 110.000,  77.600], ["M7", 110.000,  88.400], ["M7", 110.000,  99.200], ["M7", 110.000, 110.000],
    ["M7", 110.000, 120.800], ["M7", 110.000, 131.600], ["M7", 120.800,   2.000], ["M7", 120.800,  12.800],
    ["M7", 120.800,  23.600], ["M7", 120.800,  34.400], ["M7", 120.800,  45.200], ["M7", 120.800,  56.000],
    ["M7", 120.800,  66.800], ["M7", 120.800,  77.600], ["M7", 120.800,  88.400], ["M7", 120.800,  99.200],
    ["M7", 120.800, 110.000], ["M7", 120.800, 120.800], ["M7", 120.800, 131.600], ["M7", 131.600,   2.000],
    ["M7", 131.600,  12.800], ["M7", 131.600,  23.600], ["M7", 131.600,  34.400], ["M7", 131.600,  45.200],
    ["M7", 131.600,  56.000], ["M7", 131.600,  66.800], ["M7", 131.600,  77.600], ["M7", 131.600,  88.400],
    ["M7", 131.600,  99.200], ["M7", 131.600, 110.000], ["M7", 131.600, 120.800], ["M7", 131.600, 131.600],
    ["M7", 142.400,   2.000], ["M7", 142.400,  12.800], ["M7", 142.400,  23.600], ["M7", 142.400,  34.400],
    ["M7", 142.400,  45.200], ["M7", 142.400,  56.000], ["M7", 142.400,  66.800], ["M7", 142.400,  77.600],
    ["M7", 142.400,  88.400], ["M7", 142.400,  99.200], ["M7", 142.400, 110.000], ["M7", 142.400, 120.800],
    ["M7", 142.400, 131.600], ["M7", 153.200,   2.000], ["M7", 153.200,  12.800], ["M7", 153.200,  23.600],
    ["M7", 153.200,  34.400], ["M7", 153.200,  45.200], ["M7", 153.200,  56.000], ["M7", 153.200,  66.800],
    ["M7", 153.200,  77.600], ["M7", 153.200,  88.400], ["M7", 153.200,  99.200], ["M7", 153.200, 110.000],
    ["M7", 153.200, 120.800], ["M7", 153.200, 131.600], ["M7", 164.000,   2.000], ["M7", 164.000,  12.800],
    ["M7", 164.000,  23.600], ["M7", 164.000,  34.400], ["M7", 164.000,  45.200], ["M7", 164.000,  56.000],
    ["M7", 164.000,  66.800], ["M7", 164.000,  77.600], ["M7", 164.000,  88.400], ["M7", 164.000,  99.200],
    ["M7", 164.000, 110.000], ["M7", 164.000, 120.800], ["M7", 164.000, 131.600], ["M7", 174.800,   2.000],
    ["M7", 174.800,  12.800], ["M7", 174.800,  23.600], ["M7", 174.800,  34.400], ["M7", 174.800,  45.200],
    ["M7", 174.800,  56.000], ["M7", 174.800,  66.800], ["M7", 174.800,  77.600], ["M7", 174.800,  88.400],
    ["M7", 174.800,  99.200], ["M7", 174.800, 110.000], ["M7", 174.800, 120.800], ["M7", 174.800, 131.600],
    ["M7", 185.600,   2.000], ["M7", 185.600,  12.800], ["M7", 185.600,  23.600], ["M7", 185.600,  34.400],
    ["M7", 185.600,  45.200], ["M7", 185.600,  56.000], ["M7", 185.600,  66.800], ["M7", 185.600,  77.600],
    ["M7", 185.600,  88.400], ["M7", 185.600,  99.200], ["M7", 185.600, 110.000], ["M7", 185.600, 120.800],
    ["M7", 185.600, 131.600], ["M7", 196.400,   2.000], ["M7", 196.400,  12.800], ["M7", 196.400,  23.600],
    ["M7", 196.400,  34.400], ["M7", 196.400,  45.200], ["M7", 196.400,  56.000], ["M7", 196.400,  66.800],
    ["M7", 196.400,  77.600], ["M7", 196.400,  88.400], ["M7", 196.400,  99.200], ["M7", 196.400, 110.000],
    ["M7", 196.400, 120.800], ["M7", 196.400, 131.600], ["M7", 207.200,   2.000], ["M7", 207.200,  12.800],
    ["M7", 207.200,  23.600], ["M7", 207.200,  34.400], ["M7", 207.200,  45.200], ["M7", 207.200,  56.000],
    ["M7", 207.200,  66.800], ["M7", 207.200,  77.600], ["M7", 207.200,  88.400], ["M7", 207.200,  99.200],
    ["M7", 207.200, 110.000], ["M7", 207.200, 120.800], ["M7", 207.200, 131.600], ["M7", 218.000,   2.000],
    ["M7", 218.000,  12.800], ["M7", 218.000,  23.600], ["M7", 218.000,  34.400], ["M7", 218.000,  45.200],
    ["M7", 218.000,  56.000], ["M7", 218.000,  66.800], ["M7", 218.000,  77.600], ["M7", 218.000,  88.400],
    ["M7", 218.000,  99.200], ["M7", 218.000, 110.000], ["M7", 218.000, 120.800], ["M7", 218.000, 131.600],
    ["M7", 228.800,   2.000], ["M7", 228.800,  12.800], ["M7", 228.800,  23.600], ["M7", 228.800,  34.400],
    ["M7", 228.800,  45.200], ["M7", 228.800,  56.000], ["M7", 228.800,  66.800], ["M7", 228.800,  77.600],
    ["M7", 228.800,  88.400], ["M7", 228.800,  99.200], ["M7", 228.800, 110.000], ["M7", 228.800, 120.800],
    ["M7", 228.800, 131.600], ["M7", 239.600,   2.000], ["M7", 239.600,  12.800], ["M7", 239.600,  23.600],
    ["M7", 239.600,  34.400], ["M7", 239.600,  45.200], ["M7", 239.600,  56.000], ["M7", 239.600,  66.800],
    ["M7", 239.600,  77.600], ["M7", 239.600,  88.400], ["M7", 239.600,  99.200], ["M7", 239.600, 110.000],
    ["M7", 239.600, 120.800], ["M7", 239.600, 131.600], ["M7", 250.400,   2.000], ["M7", 250.400,  12.800],
    ["M7", 250.400,  23.600], ["M7", 250.400,  34.400], ["M7", 250.400,  45.200], ["M7", 250.400,  56.000],
    ["M7", 250.400,  66.800], ["M7", 250.400,  77.600], ["M7", 250.400,  88.400], ["M7", 250.400,  99.200],
    ["M7", 250.400, 110.000], ["M7", 250.400, 120.800], ["M7", 250.400, 131.600], ["M7", 261.200,   2.000],
    ["M7", 261.200,  12.800], ["M7", 261.200,  23.600], ["M7", 261.200,  34.400], ["M7", 261.200,  45.200],
    ["M7", 261.200,  56.000], ["M7", 261.200,  66.800], ["M7", 261.200,  77.600], ["M7", 261.200,  88.400],
    ["M7", 261.200,  99.200], ["M7", 261.200, 110.000], ["M7", 261.200, 120.800], ["M7", 261.200, 131.600],
]
sources.VDD = [
    ["M7",   2.736,  24.336], ["M7",   2.736,  35.136], ["M7",   2.736,  45.936], ["M7",   2.736,  56.736],
    ["M7",   2.736,  67.536], ["M7",   2.736,  78.336], ["M7",   2.736,  89.136], ["M7",   2.736,  99.936],
    ["M7",   2.736, 110.736], ["M7",   2.736, 121.536], ["M7",   2.736, 132.336], ["M7",  13.536,  24.336],
    ["M7",  13.536,  35.136], ["M7",  13.536,  45.936], ["M7",  13.536,  56.736], ["M7",  13.536,  67.536],
    ["M7",  13.536,  78.336], ["M7",  13.536,  89.136], ["M7",  13.536,  99.936], ["M7",  13.536, 110.736],
    ["M7",  13.536, 121.536], ["M7",  13.536, 132.336], ["M7",  24.336,  24.336], ["M7",  24.336,  35.136],
    ["M7",  24.336,  45.936], ["M7",  24.336,  56.736], ["M7",  24.336,  67.536], ["M7",  24.336,  78.336],
    ["M7",  24.336,  89.136], ["M7",  24.336,  99.936], ["M7",  24.336, 110.736], ["M7",  24.336, 121.536],
    ["M7",  24.336, 132.336], ["M7",  35.136,   2.736], ["M7",  35.136,  13.536], ["M7",  35.136,  24.336],
    ["M7",  35.136,  35.136], ["M7",  35.136,  45.936], ["M7",  35.136,  56.736], ["M7",  35.136,  67.536],
    ["M7",  35.136,  78.336], ["M7",  35.136,  89.136], ["M7",  35.136,  99.936], ["M7",  35.136, 110.736],
    ["M7",  35.136, 121.536], ["M7",  35.136, 132.336], ["M7",  45.936,   2.736], ["M7",  45.936,  13.536],
    ["M7",  45.936,  24.336], ["M7",  45.936,  35.136], ["M7",  45.936,  45.936], ["M7",  45.936,  56.736],
    ["M7",  45.936,  67.536], ["M7",  45.936,  78.336], ["M7",  45.936,  89.136], ["M7",  45.936,  99.936],
    ["M7",  45.936, 110.736], ["M7",  45.936, 121.536], ["M7",  45.936, 132.336], ["M7",  56.736,   2.736],
    ["M7",  56.736,  13.536], ["M7",  56.736,  24.336], ["M7",  56.736,  35.136], ["M7",  56.736,  45.936],
    ["M7",  56.736,  56.736], ["M7",  56.736,  67.536], ["M7",  56.736,  78.336], ["M7",  56.736,  89.136],
    ["M7",  56.736,  99.936], ["M7",  56.736, 110.736], ["M7",  56.736, 121.536], ["M7",  56.736, 132.336],
    ["M7",  67.536,   2.736], ["M7",  67.536,  13.536], ["M7",  67.536,  24.336], ["M7",  67.536,  35.136],
    ["M7",  67.536,  45.936], ["M7",  67.536,  56.736], ["M7",  67.536,  67.536], ["M7",  67.536,  78.336],
    ["M7",  67.536,  89.136], ["M7",  67.536,  99.936], ["M7",  67.536, 110.736], ["M7",  67.536, 121.536],
    ["M7",  67.536, 132.336], ["M7",  78.336,   2.736], ["M7",  78.336,  13.536], ["M7",  78.336,  24.336],
    ["M7",  78.336,  35.136], ["M7",  78.336,  45.936], ["M7",  78.336,  56.736], ["M7",  78.336,  67.536],
    ["M7",  78.336,  78.336], ["M7",  78.336,  89.136], ["M7",  78.336,  99.936], ["M7",  78.336, 110.736],
    ["M7",  78.336, 121.536], ["M7",  78.336, 132.336], ["M7",  89.136,   2.736], ["M7",  89.136,  13.536],
    ["M7",  89.136,  24.336], ["M7",  89.136,  35.136], ["M7",  89.136,  45.936], ["M7",  89.136,  56.736],
    ["M7",  89.136,  67.536], ["M7",  89.136,  78.336], ["M7",  89.136,  89.136], ["M7",  89.136,  99.936],
    ["M7",  89.136, 110.736], ["M7",  89.136, 121.536], ["M7",  89.136, 132.336], ["M7",  99.936,   2.736],
    ["M7",  99.936,  13.536], ["M7",  99.936,  24.336], ["M7",  99.936,  35.136], ["M7",  99.936,  45.936],
    ["M7",  99.936,  56.736], ["M7",  99.936,  67.536], ["M7",  99.936,  78.336], ["M7",  99.936,  89.136],
    ["M7",  99.936,  99.936], ["M7",  99.936, 110.736], ["M7",  99.936, 121.536], ["M7",  99.936, 132.336],
    ["M7", 110.736,   2.736], ["M7", 110.736,  13.536], ["M7", 110.736,  24.336], ["M7", 110.736,  35.136],
    ["M7", 110.736,  45.936], ["M7", 110.736,  56.736], ["M7", 110.736,  67.536], ["M7", 110.736,  78.336],
    ["M7", 110.736,  89.136], ["M7", 110.736,  99.936], ["M7", 110.736, 110.736], ["M7", 110.736, 121.536],
    ["M7", 110.736, 132.336], ["M7", 121.536,   2.736], ["M7", 121.536,  13.536], ["M7", 121.536,  24.336],
    ["M7", 121.536,  35.136], ["M7", 121.536,  45.936], ["M7", 121.536,  56.736], ["M7", 121.536,  67.536],
    ["M7", 121.536,  78.336], ["M7", 121.536,  89.136], ["M7", 121.536,  99.936], ["M7", 121.536, 110.736],
    ["M7", 121.536, 121.536], ["M7", 121.536, 132.336], ["M7", 132.336,   2.736], ["M7", 132.336,  13.536],
    ["M7", 132.336,  24.336], ["M7", 132.336,  35.136], ["M7", 132.336,  45.936], ["M7", 132.336,  56.736],
    ["M7", 132.336,  67.536], ["M7", 132.336,  78.336], ["M7", 132.336,  89.136], ["M7", 132.336,  99.936],
    ["M7", 132.336, 110.736], ["M7", 132.336, 121.536], ["M7", 132.336, 132.336], ["M7", 143.136,   2.736],
    ["M7", 143.136,  13.536], ["M7", 143.136,  24.336], ["M7", 143.136,  35.136], ["M7", 143.136,  45.936],
    ["M7", 143.136,  56.736], ["M7", 143.136,  67.536], ["M7", 143.136,  78.336], ["M7", 143.136,  89.136],
    ["M7", 143.136,  99.936], ["M7", 143.136, 110.736], ["M7", 143.136, 121.536], ["M7", 143.136, 132.336],
    ["M7", 153.936,   2.736], ["M7", 153.936,  13.536], ["M7", 153.936,  24.336], ["M7", 153.936,  35.136],
    ["M7", 153.936,  45.936], ["M7", 153.936,  56.736], ["M7", 153.936,  67.536], ["M7", 153.936,  78.336],
    ["M7", 153.936,  89.136], ["M7", 153.936,  99.936], ["M7", 153.936, 110.736], ["M7", 153.936, 121.536],
    ["M7", 153.936, 132.336], ["M7", 164.736,   2.736], ["M7", 164.736,  13.536], ["M7", 164.736,  24.336],
    ["M7", 164.736,  35.136], ["M7", 164.736,  45.936], ["M7", 164.736,  56.736], ["M7", 164.736,  67.536],
    ["M7", 164.736,  78.336], ["M7", 164.736,  89.136], ["M7", 164.736,  99.936], ["M7", 164.736, 110.736],
    ["M7", 164.736, 121.536], ["M7", 164.736, 132.336], ["M7", 175.536,   2.736], ["M7", 175.536,  13.536],
    ["M7", 175.536,  24.336], ["M7", 175.536,  35.136], ["M7", 175.536,  45.936], ["M7", 175.536,  56.736],
    ["M7", 175.536,  67.536], ["M7", 175.536,  78.336], ["M7", 175.536,  89.136], ["M7", 175.536,  99.936],
    ["M7", 175.536, 110.736], ["M7", 175.536, 121.536], ["M7", 175.536, 132.336], ["M7", 186.336,   2.736],
    ["M7", 186.336,  13.536], ["M7", 186.336,  24.336], ["M7", 186.336,  35.136], ["M7", 186.336,  45.936],
    ["M7", 186.336,  56.736], ["M7", 186.336,  67.536], ["M7", 186.336,  78.336], ["M7", 186.336,  89.136],
    ["M7", 186.336,  99.936], ["M7", 186.336, 110.736], ["M7", 186.336, 121.536], ["M7", 186.336, 132.336],
    ["M7", 197.136,   2.736], ["M7", 197.136,  13.536], ["M7", 197.136,  24.336], ["M7", 197.136,  35.136],
    ["M7", 197.136,  45.936], ["M7", 197.136,  56.736], ["M7", 197.136,  67.536], ["M7", 197.136,  78.336],
    ["M7", 197.136,  89.136], ["M7", 197.136,  99.936], ["M7", 197.136, 110.736], ["M7", 197.136, 121.536],
    ["M7", 197.136, 132.336], ["M7", 207.936,   2.736], ["M7", 207.936,  13.536], ["M7", 207.936,  24.336],
    ["M7", 207.936,  35.136], ["M7", 207.936,  45.936], ["M7", 207.936,  56.736], ["M7", 207.936,  67.536],
    ["M7", 207.936,  78.336], ["M7", 207.936,  89.136], ["M7", 207.936,  99.936], ["M7", 207.936, 110.736],
    ["M7", 207.936, 121.536], ["M7", 207.936, 132.336], ["M7", 218.736,   2.736], ["M7", 218.736,  13.536],
    ["M7", 218.736,  24.336], ["M7", 218.736,  35.136], ["M7", 218.736,  45.936], ["M7", 218.736,  56.736],
    ["M7", 218.736,  67.536], ["M7", 218.736,  78.336], ["M7", 218.736,  89.136], ["M7", 218.736,  99.936],
    ["M7", 218.736, 110.736], ["M7", 218.736, 121.536], ["M7", 218.736, 132.336], ["M7", 229.536,   2.736],
    ["M7", 229.536,  13.536], ["M7", 229.536,  24.336], ["M7", 229.536,  35.136], ["M7", 229.536,  45.936],
    ["M7", 229.536,  56.736], ["M7", 229.536,  67.536], ["M7", 229.536,  78.336], ["M7", 229.536,  89.136],
    ["M7", 229.536,  99.936], ["M7", 229.536, 110.736], ["M7", 229.536, 121.536], ["M7", 229.536, 132.336],
    ["M7", 240.336,   2.736], ["M7", 240.336,  13.536], ["M7", 240.336,  24.336], ["M7", 240.336,  35.136],
    ["M7", 240.336,  45.936], ["M7", 240.336,  56.736], ["M7", 240.336,  67.536], ["M7", 240.336,  78.336],
    ["M7", 240.336,  89.136], ["M7", 240.336,  99.936], ["M7", 240.336, 110.736], ["M7", 240.336, 121.536],
    ["M7", 240.336, 132.336], ["M7", 251.136,   2.736], ["M7", 251.136,  13.536], ["M7", 251.136,  24.336],
    ["M7", 251.136,  35.136], ["M7", 251.136,  45.936], ["M7", 251.136,  56.736], ["M7", 251.136,  67.536],
    ["M7", 251.136,  78.336], ["M7", 251.136,  89.136], ["M7", 251.136,  99.936], ["M7", 251.136, 110.736],
    ["M7", 251.136, 121.536], ["M7", 251.136, 132.336], ["M7", 261.936,   2.736], ["M7", 261.936,  13.536],
    ["M7", 261.936,  24.336], ["M7", 261.936,  35.136], ["M7", 261.936,  45.936], ["M7", 261.936,  56.736],
    ["M7", 261.936,  67.536], ["M7", 261.936,  78.336], ["M7", 261.936,  89.136], ["M7", 261.936,  99.936],
    ["M7", 261.936, 110.736], ["M7", 261.936, 121.536], ["M7", 261.936, 132.336],
]

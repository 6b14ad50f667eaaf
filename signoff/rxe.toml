include = "signoff/rxe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rxe.v"
def = "build/final/rxe.def"
gds = "build/final/rxe.gds"

# The database is written with the kit's current technology LEF, whose via rules differ from the
# older copy that sign-off reads by default.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CLOCK CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_egr.u_fifo.write_gray", "u_egr.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_egr.u_fifo.core_down", "u_egr.u_fifo.core_isolated", "u_egr.u_fifo.egress_down", "u_egr.u_fifo.egress_isolated"]
reason = "FIFO reset handshake: each side's reset state reaches the other side through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_egr.u_fifo.g_entry*.stored", "u_egr.u_fifo.entry_fcs_error"]
reason = "FIFO words and their FCS flags stay unchanged from their write until the synchronized write pointer lets the egress side read them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_egr_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-stage reset synchronizer on their own clock"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched in the layout, and both test controls are low in functional mode"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "chain 7 passes from the egress flops to the core flops through a lockup latch"

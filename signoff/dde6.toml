include = ["signoff/dde6.limits.toml", "signoff/dde6_power.toml"]
design = "design_dde6.json"
patience = 3

[files]
synth = "build/dde6/synth/dde6.v"
def = "build/dde6/flow/7_route.def"
gds = "build/dde6/flow/dde6.gds"

# scan ports, budgets of the scan-port constraints in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dde_func.sdc", "constraints/dde_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_shift.sdc", "constraints/dde_scan.sdc"]

# scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the chain ends replace the tie cells of scan_out"

# reset chains
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_rst_pix_sync.stage1_q"]
modes = ["func"]
reason = "the raw pixel reset reaches only the D pin of its synchronizer's first stage"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg_sync.stage1_q"]
modes = ["func"]
reason = "the raw register reset reaches only the D pin of its synchronizer's first stage"

# settings handshake, register clock to pixel clock
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_req_q"]
to = ["u_cdc.u_apply_req_sync.stage1_q"]
reason = "apply request of the settings handshake into clk_pix"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.apply_ack_q"]
to = ["u_cdc.u_apply_ack_sync.stage1_q"]
reason = "apply acknowledge back into clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.staged_q"]
to = ["u_cdc.u_staged_sync.stage1_q"]
reason = "staged flag read back into clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.staged_load_q"]
to = ["u_cdc.u_staged_load_sync.stage1_q"]
reason = "staged offset-load flag read back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_*"]
to = ["u_cdc.staged_*"]
gated_by = ["u_cdc.u_apply_req_sync.stage2_q"]
reason = "held settings (clk_reg, gate u_held_gate) taken into the staged set and staged_load_q (clk_pix, gate u_staged_gate) only once the synchronized apply request is seen"

# drift snapshot handshake, pixel clock to register clock
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_req_q"]
to = ["u_cdc.u_snap_req_sync.stage1_q"]
reason = "snapshot request into clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_ack_q"]
to = ["u_cdc.u_snap_ack_sync.stage1_q"]
reason = "snapshot acknowledge back into clk_pix"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_*"]
to = ["u_cdc.drift_*", "u_cdc.snap_primed", "u_cdc.u_drift_gate.*", "u_regs.*"]
gated_by = ["u_cdc.u_snap_req_sync.stage2_q"]
reason = "snapshot (clk_pix, gate u_snapshot_gate) taken into drift, snap_primed, drift_count and the error bits (clk_reg, gate u_drift_gate) only once the synchronized snapshot request is seen; its slot flag enables u_drift_gate only together with that request"

# pixel reset seen by the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_pix_sync.stage2_q"]
to = ["u_cdc.u_pix_reset_sync.stage1_q"]
reason = "the pixel domain's internal reset (u_rst_pix_sync.stage2_q or scan_mode) into clk_reg, for the register port's status"

# The kit's extra DRC rules are left out, as at a release of this size. They run on their own
# with --only drc and the option removed.
[decks]
extra_rules = false

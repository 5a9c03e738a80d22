# ==========================================================================
# lajes_pmi.toml : sign-off configuration of the lajes_pmi block
# ==========================================================================

include = ["signoff/lajes_pmi.limits.toml", "signoff/lajes_pmi.power.toml"]
design  = "design.json"

# --------------------------------------------------------------------------
# Files from the flow
# --------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/lajes_pmi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lajes_pmi_shift.sdc"]

# --------------------------------------------------------------------------
# Macros: the kit's fakeram parts with the project's simulation models
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flop swap and chain stitching are done after synthesis; the RTL declares the scan ports with scan_out tied low"

# --------------------------------------------------------------------------
# Hand-off views: the committed copies against the ones make views rebuilds
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lajes_pmi.lef"
built     = "build/views/lajes_pmi.lef"

[[rebuilt]]
committed = "views/lajes_pmi_ss.lib"
built     = "build/views/lajes_pmi_ss.lib"

[[rebuilt]]
committed = "views/lajes_pmi_ff.lib"
built     = "build/views/lajes_pmi_ff.lib"

# --------------------------------------------------------------------------
# Coverage exclusions
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "pmi_capacity_rank12"
text   = ["clamp_q = v < 0 ? 16'd0 : (v > 21'sd65535"]
reason = "a rank-1 or rank-2 layer gives at most L(n + 32,768) - L(n) with n at least 4, because full coefficients stay below 256 after the shift, which is about 13 bits and below the 16-bit upper clamp"

[[coverage.exclude]]
module = "pmi_capacity_forms"
text   = ["clamp_q = x[21] ? 16'd0 : (|x[20:16]"]
reason = "a rank-4 layer gives at most log2(1 + 4 x 4,099 / 3), about 12.4 bits, because the scaled diagonal is at most 4,099 and the scaled noise term at least 3, so the 16-bit upper clamp is never reached"

[[coverage.exclude]]
module = "pmi_capacity_det2"
text   = ["clamp_q = v[21] ? 16'd0 : (|v[20:16]"]
reason = "a rank-3 layer gives at most log2(1 + 3 x 4,099 / 3), about 12 bits, for the same reason as rank 4, so the 16-bit upper clamp is never reached"

[[coverage.exclude]]
module = "pmi_topk"
text   = ["default: drain_state <= DR_IDLE;"]
reason = "drain_state is reset to DR_IDLE and only ever loaded with the five named states, so the other three codes never occur"

[[coverage.exclude]]
module = "pmi_topk_network"
text   = ["default:  state <= NW_IDLE;"]
reason = "state is reset to NW_IDLE and only ever loaded with the five named states, so the other three codes never occur"

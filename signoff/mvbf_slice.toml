# ------------------------------------------------------------------
# mvbf_slice.toml  Sign-off configuration of the slice
# ------------------------------------------------------------------

include  = ["signoff/mvbf_slice.limits.toml", "$bump_sources"]
design   = "design.json"
patience = 3

# Bump feed points of the final database, written by scripts/bump_sources.tcl.
# Runs that judge no drop may point this at /dev/null.
[vars]
bump_sources = "build/mvbf_slice/bump_sources.toml"

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------
[files]
synth = "build/mvbf_slice/synth.v"
odb   = "build/mvbf_slice/6_final.odb"
gds   = "build/mvbf_slice/6_final.gds"

# Seven-layer variant of the kit, made at build time by the stack-reduction script
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/mvbf_slice.sdc"]
vars = { MVBF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mvbf_slice.sdc"]
vars = { MVBF_MODE = "shift" }

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latch between the register-port segment and the core flops of chain 7"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# Register-port handshake between cfg_clk and core_clk, and the raw resets.
# In shift the register port runs on core_clk, so only func has crossings.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.xreq_level"]
to     = ["u_regs.u_req_sync.stage1_q"]
reason = "request level, held until the acknowledge returns, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xack_level"]
to     = ["u_cfg.u_ack_sync.stage1_q"]
reason = "acknowledge level, held until the request falls, into the register port's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xretry_level"]
to     = ["u_cfg.u_retry_sync.stage1_q"]
reason = "retry level, raised when a core reset hits an acknowledged access and held until the request falls, into the register port's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.xreq_we", "u_cfg.xreq_addr", "u_cfg.xreq_wdata"]
reason = "request fields load with the rise of xreq_level and hold until the acknowledge has fallen, and the core reads them only after the synchronized request or, for xreq_we, while it holds xack_level through a core reset; a port reset clears xreq_we one cfg_clk cycle after xreq_level falls"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xack_rdata"]
reason = "read data loads with the rise of xack_level and holds until the next access, and the port takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
to     = ["u_core_rst_sync.stage1_q", "u_cfg_rst_sync.stage1_q"]
modes  = ["func"]
reason = "each raw reset enters only the first stage of its clock's two-flop reset synchronizer"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The drop is fed at the bumps only, from the included feed points, because
# a feed over every M7 strap would hide the spreading drop between bumps.
[power]
mode = "func"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The views kept in views/ must equal the ones that make views has just
# built from the final database (make views-update copies them).

[[rebuilt]]
committed = "views/mvbf_slice.lef"
built     = "build/mvbf_slice/views/mvbf_slice.lef"

[[rebuilt]]
committed = "views/mvbf_slice_bumps.csv"
built     = "build/mvbf_slice/views/mvbf_slice_bumps.csv"

[[rebuilt]]
committed = "views/mvbf_slice_func.sdc"
built     = "build/mvbf_slice/views/mvbf_slice_func.sdc"

[[rebuilt]]
committed = "views/mvbf_slice_func_ss.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_ss.lib"

[[rebuilt]]
committed = "views/mvbf_slice_func_ss_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_ss_min.lib"

[[rebuilt]]
committed = "views/mvbf_slice_func_tt.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_tt.lib"

[[rebuilt]]
committed = "views/mvbf_slice_func_tt_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_tt_min.lib"

[[rebuilt]]
committed = "views/mvbf_slice_func_ff.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_ff.lib"

[[rebuilt]]
committed = "views/mvbf_slice_func_ff_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_func_ff_min.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift.sdc"
built     = "build/mvbf_slice/views/mvbf_slice_shift.sdc"

[[rebuilt]]
committed = "views/mvbf_slice_shift_ss.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_ss.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift_ss_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_ss_min.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift_tt.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_tt.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift_tt_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_tt_min.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift_ff.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_ff.lib"

[[rebuilt]]
committed = "views/mvbf_slice_shift_ff_min.lib"
built     = "build/mvbf_slice/views/mvbf_slice_shift_ff_min.lib"

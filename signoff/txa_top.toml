# ============================================================================
# txa_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/txa_top.limits.toml"
design  = "designs/txa_top.json"

[files]
synth = "build/flow/txa_top/results/asap7/txa_top/base/1_2_yosys.v"
odb   = "build/flow/txa_top/results/asap7/txa_top/base/6_final.odb"
gds   = "build/flow/txa_top/results/asap7/txa_top/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/txa_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txa_top.sdc"]
vars = { TIMING_MODE = "shift" }

# ---------------------------------------------------------------- drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "txa_subblock"
lef  = "build/flow/txa_subblock/results/asap7/txa_subblock/base/txa_subblock.lef"
gds  = "build/flow/txa_subblock/results/asap7/txa_subblock/base/6_final.gds"
lib  = { slow = "build/flow/txa_subblock/results/asap7/txa_subblock/base/txa_subblock_slow.lib", typical = "build/flow/txa_subblock/results/asap7/txa_subblock/base/txa_subblock_typ.lib", fast = "build/flow/txa_subblock/results/asap7/txa_subblock/base/txa_subblock_fast.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside resets, synchronized in assertion and release by three flops of their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.*"]
reason = "ring request and main acknowledge levels of the four-phase handshake"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# ============================================================================
# txa_subblock.toml : partition sign-off configuration
# ============================================================================

include = "signoff/txa_subblock.limits.toml"
design  = "designs/txa_subblock.json"

[files]
synth = "build/flow/txa_subblock/results/asap7/txa_subblock/base/1_2_yosys.v"
odb   = "build/flow/txa_subblock/results/asap7/txa_subblock/base/6_final.odb"
# The GDS that the top merges, a copy of 6_final.gds made by
# flow-subblock-views. Both levels thus read one file: ORFS's finishing step
# may merge 6_final.gds again with new timestamps (T11's levels check failed
# on such a copy, 724 bytes of dates apart from the GDS judged here).
gds   = "build/flow/txa_subblock/views/txa_subblock.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/txa_subblock.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/txa_subblock.sdc"]
vars = { TIMING_MODE = "shift" }

# ---------------------------------------------------------------- port budgets
# One constraint set serves all four placements: the outside takes 60% of the
# period on every input and output, from the mean clock arrival, and 62% on
# the write port, as flat timing of runs P5 and T5 read it.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name      = ["wr_valid", "wr_index", "wr_data", "ctl_*", "rst_n"]
input_pct = [0, 62]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

# The top's SRAMs, which the top-level bench around the partition needs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "txa_sb_bank_queue"
text   = ["if (overflow) begin"]
reason = "the tagger's shadow queues hold map_ready low for every beat that would not fit, so a bank queue never overflows"

[[coverage.exclude]]
module = "txa_subblock"
text   = ["end else if (|overflow) begin"]
reason = "the tagger's shadow queues hold map_ready low for every beat that would not fit, so no bank queue raises overflow"

[[coverage.exclude]]
module = "txa_sb_bank_queue"
text   = ["if (occupied[e] && entry_buffer[e] == buffer", "if (written[lane] && beat_buffer == buffer"]
reason = "holds_write serves only the read_after_write assertion, and these arms are taken only in a cycle in which that assertion fails"

[[coverage.exclude]]
module = "txa_sb_read_sequencer"
text   = ["if (start && !start_taken) begin"]
reason = "the shadow read schedule fires a start only while the partition's read is idle or at its last index, so no start meets a running read"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; scan_en reaches the scan flops only then, and the partition has no clock gate"

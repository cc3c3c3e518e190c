include = "signoff/ptg_pipe.limits.toml"
design = "designs/ptg_pipe.json"

[files]
synth = "build/ptg_pipe/synth.v"
def = "build/ptg_pipe/final.def"
gds = "build/ptg_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptg_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptg_pipe_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties scan_out low"

# The partition's port budgets are derived from the top's and are no easier
# than what the top leaves at each pin. The capture pins lie right above the
# top's capture ports, with pclk beside them, so 15 ps of the top's port
# buffer and wire are added to the valid time and 5 ps of skew between data
# and clock wires are taken off the hold time.
[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.020, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The records and other functional ports take the specification's 470 ps
# for ports of either level, which splits a path across the boundary evenly.
# Settings, status and resets are asynchronous and bounded by set_max_delay.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The top's 1.5 ns scan budget, with 0.1 ns for its wiring between its
# north pins and the partition's.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["prst_n", "crst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid", "sts_req"]
reason = "level qualifier and four-phase request from the top's aclk registers, each through a two-flop synchronizer into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.pipe_reset", "u_ctrl.core_reset"]
reason = "each domain's reset flag, one register behind its reset synchronizer, through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded record counts of the FIFO, which change by one bit per edge, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["cfg_window", "cfg_tick_shift", "cfg_lat_t0", "cfg_lat_t1", "cfg_lat_t2"]
reason = "held settings, loaded into the pclk shadows only while the synchronized cfg_valid is high"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.out_data", "u_fifo.out_sop", "u_fifo.out_eop"]
reason = "FIFO words, written before the write count that publishes their record and read only once the synchronized count shows it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts at each change of clock tree in a scan chain, transparent while the clock of the segment before them is low"

[[crossing]]
scheme = "static"
from = ["scan_lockup_*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries a chain only in the shift mode; in the functional mode nothing reads it"

include = "signoff/karpathos_corr.limits.toml"
design = "design.json"
# A whole run on this 2.7 mm2 core takes over an hour; the DRC tiles set the pace
patience = 2

# check-footprint-fails points final at a copy with one pin moved
[vars]
final = "build/flow/results/ihp-sg13g2/karpathos_corr/base"

[files]
synth = "$final/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Release 2.0 is a new layout in release 1.3's footprint, so that it drops into the same place on the chip.
# The start is release 1.3 rebuilt from its own commit and held to run padded-words-1's checksums.
[frozen]
start = "build/release-1.3/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# A bench of its own for the wake-up of each clock gate after long idle spells, since the released bench
# is locked
[[extra_bench]]
top = "karpathos_wake_tb"
files = ["tb/karpathos_tb_pkg.sv", "tb/axis_checker.sv", "tests/wake/karpathos_wake_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=first_frame",
  "+test=ring_idle",
  "+test=stalled_readout",
  "+test=rd_reset",
  "+test=gaps",
  "+test=gaps +seed=2"
]

# PADDED_WORDS driven to its saturation at 65535 by core resets in dumps, read over the ring, then cleared
# by rst_rd_n alone
[[extra_bench]]
top = "karpathos_saturate_tb"
files = ["tb/karpathos_tb_pkg.sv", "tb/axis_checker.sv", "tests/saturate/karpathos_saturate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate"]

# The back-pressure threshold at the 150 MHz core clock: L = 11 runs with no hold and L = 10 is held near
# the 864 cycles of a dump. The locked bench's own case keeps the 137.5 MHz figure.
[[extra_bench]]
top = "karpathos_backpressure_tb"
files = ["tb/karpathos_tb_pkg.sv", "tb/axis_checker.sv", "tests/backpressure/karpathos_backpressure_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=backpressure"]

# FRAMES read 1 to 3 idle cycles behind a cut-off read of this node, with a frame dropped around its ADDR byte.
# +test=cut_off_late holds a synchronizer flop inside the design only when built with RTL_HIERARCHY (make
# status-fails) or GATE_LEVEL (scripts/gatesim_extra); in sign-off's own runs it repeats +test=cut_off.
[[extra_bench]]
top = "karpathos_status_tb"
files = ["tb/karpathos_tb_pkg.sv", "tb/axis_checker.sv", "tests/status/karpathos_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=cut_off", "+test=cut_off_late", "+test=sweep"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_stream_out.padded_gray"]
stages = 3
reason = "Gray-coded FIFO pointers and the padded-word count, one bit changing per update; three flops so that the two-flop foreign reset always arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_xfer.commit_toggle", "u_config_xfer.commit_ack", "u_config_xfer.status_toggle", "u_config_xfer.status_ack"]
stages = 3
reason = "request and acknowledge toggles of the commit and status handshakes; three flops so that the two-flop foreign reset always arrives first"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.shadow_phase", "u_config_regs.shadow_rate", "u_config_regs.shadow_length", "u_config_regs.restart"]
reason = "shadow settings, held stable from the commit request until its acknowledge and copied by the core only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_config_xfer.snapshot_core"]
reason = "status snapshot, taken in the core on a synchronized request and loaded in the ring domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_rd_n", "rst_ring_n"]
reason = "each reset pin reaches its own reset synchronizer and the two-flop samplers of the far domains"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rd_n", "rst_ring_n"]
reason = "in scan shift test_mode routes the reset pins past the synchronizers so that the tester controls every reset directly"

# DECKS
# Over 10,000 cells a release run leaves the kit's extra rules out, and with them in, the deck did not
# finish two of its parts within the time-out on this core. Every other run follows the release.
[decks]
extra_rules = false

include = "signoff/karpathos_corr.limits.toml"
design = "design.json"
# A whole run on this 2.7 mm2 core takes over an hour; the DRC tiles set the pace
patience = 2

[files]
synth = "build/release-1.2/results/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/karpathos_corr/rehearsal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/karpathos_corr/rehearsal/6_final.gds"

# A spare buffer's input joined to a signal net in the metal layers alone. Every cell, filler cells
# included, must stand where the base run put it.
[frozen]
start = "build/release-1.2/results/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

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

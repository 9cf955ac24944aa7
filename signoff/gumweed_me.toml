include = "signoff/gumweed_me.limits.toml"
design = "design.json"

# Each DRC deck may take up to three hours alone on this die (9.1 mm2), so
# every time-out is doubled.
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/gumweed_me_func.sdc"]

[[mode]]
name = "me_off"
sdc = ["constraints/gumweed_me_me_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gumweed_me_shift.sdc"]

[files]
synth = "build/gumweed_me/1_synth.v"
odb = "build/gumweed_me/6_final.odb"
gds = "build/gumweed_me/6_final.gds"

# The partition, from its own placed and routed build, one timing view a corner
[[macro]]
name = "me_core"
lef = "build/me_core/views/me_core.lef"
gds = "build/me_core/6_final.gds"
lib = { slow = "build/me_core/views/me_core_slow.lib", typical = "build/me_core/views/me_core_typ.lib", fast = "build/me_core/views/me_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] tells a SEQ transfer from a NONSEQ one, and the register slave treats both alike: htrans[1] alone says a transfer is requested"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the AON chains are stitched after placement, and the partition's chains reach the scan ports only in its layout"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "core reset pin, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pwr_me_iso", "pwr_me_good"]
gated_by = ["pwr_me_iso", "pwr_me_good"]
reason = "power controller pins: either one presets the isolation synchronizer, which stops the ME clock and, through the clamp synchronizer, closes the clamps at once; the clock starts two clk_core edges after both are in the on state and the clamps open two edges later"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_q"]
reason = "configuration request from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack_q"]
reason = "configuration acknowledge back to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_q*"]
reason = "held configuration copy, stable while its request is raised and loaded by the core only in the cycle it accepts the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.pending_q*"]
reason = "event flags (DONE and the framing errors), held until their synchronized copy returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.pending_sync*"]
reason = "event flags returned to clk_core as acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.pass_pending_q"]
reason = "pass end flag, raised only while its handshake is idle and held until its synchronized copy returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.pass_pending_sync"]
reason = "pass end flag returned to clk_core as its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.busy_code_q", "u_events.gray_q*"]
reason = "BUSY and PASS code, of which one bit changes in each clk_core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.me_rst_q", "u_seq.u_clamp_sync.u_stage2"]
reason = "ME_READY and ISOLATED status levels"

# Supply taps on TopMetal1: VDD_ME and VSS in pairs near a sixth, a half and
# five sixths of the width on the north and the south edge, and VDD_AON on
# the power straps nearest an eighth, three, five and seven eighths of the
# width on the north edge, halfway between the ME pairs.
[power]
mode = "func"
workload = "test=workload,case=random3"
# Peak power is drawn over the busiest block row of the workload. The rows
# were ranked on the baseline's final netlists (make power-rank-rows), and
# pass 3 row 0 drew the most at both levels. It runs from the last vector
# of pass 2 to its own last vector.
from_ns = 87455
to_ns = 92425
sources.VDD_AON = [
  ["TopMetal1", 516.88, 2383.18], ["TopMetal1", 1471.12, 2383.18], ["TopMetal1", 2425.36, 2383.18], ["TopMetal1", 3379.60, 2383.18],
]
sources.VDD_ME = [
  ["TopMetal1", 616.28, 2383.18], ["TopMetal1", 1888.60, 2383.18], ["TopMetal1", 3160.92, 2383.18],
  ["TopMetal1", 616.28, 2.00], ["TopMetal1", 1888.60, 2.00], ["TopMetal1", 3160.92, 2.00],
]
sources.VSS = [
  ["TopMetal1", 656.04, 2383.18], ["TopMetal1", 1928.36, 2383.18], ["TopMetal1", 3200.68, 2383.18],
  ["TopMetal1", 656.04, 2.00], ["TopMetal1", 1928.36, 2.00], ["TopMetal1", 3200.68, 2.00],
]

# Release 2.1 draws at most release 2.0's figure plus 1% (110.00 mW over
# pass 3 row 0, runs 83 and 84), for the spare cells and the new placement.
# Release 2.0's own goal was 90% of the baseline's 130.95 mW.
[[goal]]
figure = "power_mw"
max = 111.1

[[goal]]
figure = "bench_block_cycles"
max = 32

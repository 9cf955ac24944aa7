include = "signoff/me_core.limits.toml"
design = "designs/me_core.json"

# Each DRC deck may take up to three hours alone on this die (9.1 mm2), so
# every time-out is doubled.
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/me_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_core_shift.sdc"]

# Partition port budgets. Every signal across the boundary is registered on
# both sides. An input leaves an AON register in the strip just above its pin
# (clock to output about 0.6 ns at the slow corner) and crosses up to about
# 1 mm of buffered wire, so 2.0 ns is spent outside. An output passes its
# clamp (one AND gate), the same wire and the AON register's setup, again
# about 2.0 ns. That leaves 7.7 ns of the 9.708 ns period on our side of each
# pin. Shift mode gives the outside 40% of the 40 ns period, as the top's
# own scan ports get.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The scan pins reach chip ports through the top's clamps and buffers, whose
# own budgets are 4.4 ns in and 4.9 ns out, so they keep about 0.3 and 0.4 ns
# more outside the partition.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Over 10,000 cells the kit's extra rules are left out, as they are at a
# release. They add six single-threaded deck runs of about an hour each.
[decks]
extra_rules = false

[files]
synth = "build/me_core/1_synth.v"
odb = "build/me_core/6_final.odb"
gds = "build/me_core/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the boundary carries test_mode as the architecture lists it, but the partition holds no clock gate and no generated reset for it to force, so nothing inside reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched after placement"

# The block's supply pins are the TopMetal1 straps where the top's taps land:
# VDD_ME and VSS in pairs near a sixth, a half and five sixths of the top's
# width, on the north and the south edge (top x less the 9.60 um offset).
[power]
mode = "func"
workload = "test=workload,case=random3"
# Peak power is drawn over the busiest block row of the workload. The rows
# were ranked on the baseline's final netlists (make power-rank-rows), and
# pass 3 row 0 drew the most at both levels. It runs from the last vector
# of pass 2 to its own last vector.
from_ns = 87455
to_ns = 92425
sources.VDD_ME = [
  ["TopMetal1", 606.68, 2284.90], ["TopMetal1", 1879.00, 2284.90], ["TopMetal1", 3151.32, 2284.90],
  ["TopMetal1", 606.68, 2.00], ["TopMetal1", 1879.00, 2.00], ["TopMetal1", 3151.32, 2.00],
]
sources.VSS = [
  ["TopMetal1", 646.44, 2284.90], ["TopMetal1", 1918.76, 2284.90], ["TopMetal1", 3191.08, 2284.90],
  ["TopMetal1", 646.44, 2.00], ["TopMetal1", 1918.76, 2.00], ["TopMetal1", 3191.08, 2.00],
]

# Release 2.1 draws at most release 2.0's figure plus 1% (104.42 mW over
# pass 3 row 0, runs 83 and 84), for the spare cells and the new placement.
# Release 2.0's own goal was 90% of the baseline's 124.30 mW.
[[goal]]
figure = "power_mw"
max = 105.5

[[goal]]
figure = "bench_block_cycles"
max = 32

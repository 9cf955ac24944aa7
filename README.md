# Gumweed-ME

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter.
It matches half-resolution luma (960 x 540) in 8 x 8 blocks by
three-dimensional recursive search, in three meandering passes per picture
pair, and sends one quarter-pel vector per block and pass. It is built in
IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about 30,000 cells. The
matching datapath and all SRAMs form the partition `me_core` on the
switchable supply VDD_ME, and the top level `gumweed_me` keeps the registers,
stream stages, sequencer and clamps on VDD_AON.

![me_core after detailed placement](runs/me_core_placed.png)

The picture shows `me_core` after detailed placement (run 19 in
`runs/runs.csv`): the row-above SRAM at the north edge, rows R3 and R2 back
to back in the middle, the ten reference banks facing channel A, and R1 on
the south edge.

**The design is not signed off.** It has been taken through placement at
both levels. Clock trees, routing, GDS and the full `signoff run` are still
to come, so the timing figures below are placement estimates.

## Tools

| Tool | Use |
| --- | --- |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing, views |
| Verilator 5 | testbench |
| Icarus Verilog | four-state and gate-level runs |
| Python 3 | reference model and case generator |
| `signoff` | the project's sign-off, configured in `signoff/` |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and the OpenROAD flow platform
files from `$FLOW_HOME`.

## Test

The test command is

    make ci-flow

which synthesizes `me_core` and takes it through global placement. CI runs
`.ci/run` on every landing. It installs what it needs, runs the test command,
and also runs:

- `signoff run signoff/gumweed_me.toml --only lock,design,bench,mutants`
- `signoff run signoff/me_core.toml --early build/me_core/3_1_gpl.odb`
- `signoff run signoff/gumweed_me.toml --early build/gumweed_me/1_synth.v`
- `python3 model/test_model.py`
- `scripts/check_floorplan.tcl` in OpenROAD on `build/me_core/3_place.odb`, after
  `make place-me_core`, which stitches the scan chains

It ends with a line giving the number of steps that passed and failed. The
full sign-off, `make signoff`, rebuilds both levels to GDS and takes hours,
so it runs outside CI.

## Targets

Figures come from the runs named. Run 19 and the bench figures are on
commit `db70359`. Timing is at the slow corner with ideal clocks and placement
parasitics, so it is an estimate until the routed sign-off run.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Core clock, `me_core` setup | 103 MHz (9.708 ns) | WNS -0.307 ns after placement (target at placement -0.485 ns) | run 19 |
| Core and fabric clocks, `gumweed_me` setup | 103 MHz, 50 MHz | WNS +1.579 ns after placement, against early views of the partition | run 15 |
| Hold, both corners | 50 ps uncertainty | not repaired yet (-0.517 ns at the fast corner before repair, `me_core`) | run 19 |
| Scan shift | 25 MHz | constraints checked by `signoff run --early` only | CI |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | not measured (no clock tree yet) | |
| Outline | near 1.6:1 | 3,740.16 x 2,339.82 um (1.60:1) | run 3 |
| Utilization, flat | 53% | 53.38% after placement, before the clock tree (`make check-utilization` fails) | runs 13 and 15 |
| Cells, `me_core` | about 27,000 (ceiling 54,000) | 28,579 logic cells, 8,962 buffers aside | run 19 synthesis |
| Cells, `gumweed_me` | about 3,000 (ceiling 6,000) | 3,376 logic cells | run 4 |
| Block time | at most 64 cycles | 32 cycles (`FIGURE block_cycles`) | bench `test=workload` |
| Full-size pass time | 572,222 cycles | 271,776 cycles (47.5%) at 33 cycles a block, before the block interval returned to 32 | `make check-pass-time` |
| Static IR drop | 2% at 1.25 x peak (1.2% in `me_core`) | 4.9% on VDD_ME in a first estimate at an assumed activity, not the workload | run 16 |
| Acceptance 1 | isolation and 128 x 64 pair bit for bit | passes on the placed netlists (`CHECK_VIEW=3_place`), not yet on the final netlist | `make check-iso` |
| Acceptance 2 | IR on both supplies, LVS | not run | |
| Mutants | 85% and 70% | 29 of 30 and 19 of 20 on `a186298`, with two survivors | `signoff run --only mutants` in CI |
| Coverage | 90% of lines and of branches | 99.6% of lines and 99.2% of branches on `a186298` | `signoff run --only coverage` |

## Open items

- Clock tree, routing, antenna repair, fill, GDS and the partition's final
  views are not built yet, so no full `signoff run` has been made.
- The flat utilization is 53.38% at placement against 53%, and the clock tree
  and repairs will add to it. The outline or the cell count must move.
- The first IR estimate of `me_core` is 4.9% against its 1.2% share. It rests
  on an assumed activity, and the grid is to be judged again at the
  workload's power.
- Two mutants survive, and we have found no input that makes either change an
  output. One inverts bit 3 of the aligner's bank entry on its wrap branch.
  Inverted like that on each bank of a private copy, it is caught on banks 0
  to 7, while on bank 8 it changes only the tenth entry, which no issue reads,
  and bank 9 never takes that branch. The other lets the read-data register
  load while `hready` is low, which shows only if `hready` falls in the
  slave's own zero-wait data phase, and an AHB-Lite bus never does that.
- No bench run arms the meander-loop monitor in `me_core` (its two branches
  are the only uncovered ones outside `test_mode`), because S1 never has to
  wait for the previous decision, so the 9-cycle bound is asserted but never
  evaluated.
- Our own checks that need routed data (flat timing, insertion and skew) have
  only been tried on placed netlists.

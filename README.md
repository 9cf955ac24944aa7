# Gumweed-ME

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter.
It matches half-resolution luma (960 x 540) in 8 x 8 blocks by
three-dimensional recursive search, in three meandering passes per picture
pair, and sends one quarter-pel vector per block and pass. It is built in
IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about 30,000 cells. The
matching datapath and all SRAMs form the partition `me_core` on the
switchable supply VDD_ME, and the top level `gumweed_me` keeps the registers,
stream stages, sequencer and clamps on VDD_AON.

![Placement of gumweed_me with me_core inside](runs/gumweed_me_placement.png)

The picture shows the placed cells of runs 78 and 79, a build of release
2.0's measures that is not the release, on the 3,816.96 x 2,385.18 um die
that every release keeps: the always-on strip along the north edge (orange),
the row-above SRAM below it, rows R3 and R2 back to back across the middle
with the central throat, and the reference row R1 on the south edge. In
`me_core` the window path's registers are green, the other cells blue and
the clock buffers red. The window path lies in both channels, so its sums
cross the gaps between the middle row's macros.

## Releases

Release 1.0 is commit 572a051, release 1.1 is 3c342f6 and release 1.2 is
5c7e620. Each was signed off by one `make signoff RELEASE=1` under the
signoff command's release bars, with SIGNOFF PASS at both levels and every
own check passing (runs 58 and 59, 64 and 65, 70 and 71; records
`runs/17_release_1_0.rst`, `runs/19_release_1_1.rst` and
`runs/21_release_1_2.rst`). Release 1.2 added the end-of-pass interrupt
`PASS_DONE` to release 1.1's top as an ECO (`doc/eco_pass_done.rst`). A
release is rebuilt from its own commit with `make signoff`, which at 5c7e620
rebuilds release 1.1's layout and then release 1.2's top as the ECO.

Main holds release 1.2's function as one design and is on its way to
release 2.0, which must draw at least 10% less power at the same function,
clocks, targets and footprint (implementation plan, Power recovery). It is
not signed off yet. What stands:

- The baseline is the folded design with SRAM wrappers that let the power
  check count every access once (af85fd6), built from a clean checkout
  (runs 72 and 73, `runs/22_power_baseline.rst`). Its busiest block row,
  pass 3 row 0, draws 124.30 mW in `me_core` and 130.95 mW at the top. The
  goals of release 2.0 are 111.87 and 117.85 mW over its own busiest row,
  32 cycles a block and a full-size pass within 263,616 cycles.
- Release 2.0's measures are in the sources: the aligner reads each
  reference word once a candidate (27 reads instead of 36), the clock trees
  take buf_4 leaves, global placement is routability driven, and the top's
  scan chains end on flip-flops with a reset. The plan and its review are in
  `doc/plan.rst` and `doc/design_review.rst` (P1 to P5, PR1 to PR14).
- Release 2.0's first record run (`make signoff RECORD=1` of ab7ff02 in a
  clean clone, runs 78 and 79, `runs/24_release_2_0_record.rst`) gave
  SIGNOFF PASS at both levels, with 104.65 mW in `me_core` and 110.16 mW
  at the top over pass 3 row 0, 15.8% and 15.9% below the baseline. Its
  isolation run then found the vectors unknown on the netlists, because the
  aligner's row bases had no reset and the synthesized logic kept an unknown
  bit through every load, and the UPF check found hold buffers in front of
  two clamps. Both are fixed in the sources (04e8b42, 6eeb14d), so that
  layout is not the release.
- The next build (run 80) stopped at global route with 1,303 gcells over
  capacity beside the column gap next to the interpolator. Global route now
  keeps half of Metal2 (5581d4e), and the same placement then routed with no
  overflow.
- The third record run (runs 81 and 82) built both levels with every fix,
  and every own check on its databases passed, the isolation run with 384
  of 384 vectors. It draws 104.42 mW in `me_core` and 110.00 mW at the top
  over pass 3 row 0 (power check of the ranking runs).
  `me_core` gave SIGNOFF PASS with setup +0.239 ns and hold +0.074 ns, and
  the top's full signoff run had not ended at the stop.

## Targets

The baseline's figures are from its clean-checkout `make signoff RECORD=1`
(runs 72 and 73) and its ranking runs. Release 2.0's are from the record
run of ab7ff02 (runs 78 and 79), whose layout has the measures but not the
aligner's reset, the top's held clamp inputs or the later flow settings, so
the release build will differ. Timing is the signoff command's, at the slow
corner for setup and the fast one for hold. Release 1.2's signed-off figures
are in `runs/21_release_1_2.rst`.

| Target | Required | Baseline (af85fd6) | Release 2.0 measures (ab7ff02) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at both levels | `me_core` PASS (27 checks); top FAIL on one clock slew (28 of 29 checks) | PASS at both levels (28 and 29 checks) |
| Peak power, `me_core` | 90% of the baseline (111.87 mW) | 124.30 mW, pass 3 row 0 | 104.65 mW (-15.8%), pass 3 row 0 |
| Peak power, whole block | 90% of the baseline (117.85 mW) | 130.95 mW, pass 3 row 0 | 110.16 mW (-15.9%), pass 3 row 0 |
| SRAM power against access counts | within 5% | +2.3% | +3.0% |
| `me_core` setup and hold | 103 MHz, 50 ps | +0.053 ns, +0.082 ns | +0.269 ns, +0.059 ns |
| Top setup and hold | 103 MHz, 50 MHz, 50 ps | +0.278 ns, +0.052 ns | +0.314 ns, +0.071 ns |
| Flat timing | 3.0 ns insertion, 0.6 ns skew | setup +0.053 ns, hold +0.052 ns, 2.772 ns, 0.397 ns | setup +0.276 ns, hold +0.081 ns, 2.840 ns, 0.348 ns |
| Utilization, flat | at most 53% | 52.62% | 52.35% |
| Static IR drop | 1.2% `me_core`, 0.4% top | 0.42%, 0.28% | 0.37%, 0.27% |
| Clock slew at typical | 150 ps | 150.39 ps at the top (miss) | 149.66 ps at the top |
| Block time | at most 32 cycles | 32 | 32 |
| Meander loop | 9 cycles | 8 | 8 |
| Full-size pass time | 263,616 cycles | 263,616 | 263,616 |
| Isolation and four-state reset | every vector known and right | passed but for `scan_out[9]` | FAIL: vectors unknown (fixed in 04e8b42) |
| UPF | clamps named, nothing in front | passed | FAIL: two hold buffers in front of clamps (fixed in 6eeb14d) |
| Cells, `me_core` | ceiling 54,000 | 28,560 logic cells | 28,774 logic cells |
| Mutants, coverage | 85% and 70%, 90% | `me_core` 96.7% and 90%, top 93.3% and 95% | `me_core` 96.7% and 90%, top 93.3% and 95% |
| Footprint | release 1.2's | passes against release 1.2's hand-off LEF | passes against the baseline's |

## Build, test and sign-off

The tools are Yosys with read_slang (synthesis), OpenROAD (floorplan to ECO,
views), KLayout (GDS and pictures), Verilator 5 (testbench), Icarus Verilog
(four-state and gate-level runs), Python 3 (reference model and cases) and
the installed `signoff` command, the project's sign-off, configured in
`signoff/`. The IHP SG13G2 PDK is read from `$PDK_ROOT` and the OpenROAD flow
platform files from `$FLOW_HOME`.

The test command is `make ci-flow`, which synthesizes `me_core` and takes it
through global placement. CI runs `.ci/run`, which installs what it needs,
runs the test command and also the signoff command's functional checks
(`--only lock,design,bench,mutants,coverage`), its early checks on both
levels, the model's test, `make check-meander-loop`, `make
check-issue-kinds`, the floorplan check on the placed partition, and our
checks' own test cases (logic proof, footprint, power scripts). It ends with a count of the steps that passed and
failed.

`make signoff` rebuilds both levels from RTL to GDS, runs the signoff
command on `me_core` and then on the top (`signoff/me_core.toml`,
`signoff/gumweed_me.toml`), runs our own checks (`checks/README.rst`), and
builds and reads back the hand-off views.
`scripts/make_signoff.sh` prints each step's verdict, and only SIGNOFF PASS
at both levels with every own check passing is signed off. A clean run takes
about two and a half hours on 15 cores (148 minutes for runs 60 and 61), so
it runs outside CI. `RECORD=1` writes each
level's main figures to `runs/signoff.csv`, and `RELEASE=1` adds the signoff
command's release bars. The flow stages of each level are `synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` and `gds` (for
example `make gds-me_core`). A stage is redone when the content of its
inputs changes.

`make handoff` builds the views for the chip into `build/handoff/`: the GDS,
the routed netlist with and without supply pins, the LEF abstract, Liberty at
three corners, SPEF of both levels at three corners, the SDC of each mode on
the netlist and of each mode and corner in port terms, the UPF and the
sign-off reports. `doc/integration.rst` says which view is
for what.

The power scripts (`checks/README.rst`, Power) break a signoff power figure
down by unit and cell group (`make power-breakdown`), compare its SRAM part
with the bench's access counts (`make check-macro-access`) and rank the
workload's block rows (`make power-rank-rows`). `make check-footprint`
compares a hand-off LEF with a reference. What a later functional ECO on a
routed top would reuse of release 1.2's ECO is in `flow/functional_eco/`.

## Open items

`signoff/pending` is empty. The hand-off models now carry the derates in
their input checks (cd97144), and on the views of runs 73 and 79 the
port-terms check passes all nine sessions within 6 ps of sign-off. No
`make signoff` of that commit has yet run the check end to end.

- **Release 2.0 is not signed off.** The record run of runs 81 and 82
  (`make signoff RECORD=1` of 5581d4e in a clean clone, fast-forwarded to
  47e3e9c before its top was built, which changes only the top's flow, the
  UPF and documents) was stopped before the top's signoff run, flat timing,
  the UPF step and the hand-off views. A partial signoff run on the top
  (slack, clocks, power, electrical, IR) passed, with setup +0.256 ns, hold
  +0.080 ns and a worst clock slew of 105 ps. The full record, the release
  run, the ranking of all rows, the before-and-after table and a picture of
  the release build remain.
- **The window path's long wires.** `h_values` sums are formed about
  900 um from both their launching and capturing registers, and the ECO's
  repair met the worst of them only in its third round (run 78). The late
  leaf step (68af457) gains about 0.03 ns there. Moving the window path into
  channel A (plan, M4) would remove the cause.
- **Clock slew margins at the top.** Run 79 met the 150 ps limit by 0.34 ps.
  The top's ECO now sizes up such leaves (47e3e9c, 111 ps on run 79's
  database, 105 ps in run 82). The partition's clock pin, 145.2 ps at
  typical in run 82 on the flow's extraction, is not covered by that rule,
  and the signoff command's slew item names register pins only.
- **Four-state checks.** Only `make check-iso` compares vectors on the
  netlists with unknown starting values. `make check-xcheck` passed on run
  79's netlists while the vectors there were unknown, since it checks
  control outputs and registers only.
- **Power-aware views.** The kit's cell Liberty has no `pg_pin` groups and
  marks no cell as an isolation cell. The UPF names the 49 clamp instances,
  and `make check-upf` reads it with OpenROAD's `read_upf` and a reader of
  our own. No power-aware simulator has read it.
- **`PASS_DONE` cases not reached.** The bench's `hresetn` trial always
  finds the earlier flag already taken, so a waiting pass end that should be
  sent after `hresetn` is coded in the bench but never occurs. Three hand
  mutants of the interrupt logic survive, each a change that the ports
  cannot show (`runs/21_release_1_2.rst`).
- **Mutants** run without assertions. The survivors that were argued
  equivalent are listed in `runs/history.rst`. The same six survive on
  release 2.0's RTL, but the argument for the aligner's bank entry was made
  before the aligner's reads changed and has not been made again.
- **Meander loop.** `make check-meander-loop` measures the loop on the RTL
  only, since the signoff command's bench may not reach inside the design.
- **Flat check.** It stitches the two levels' SPEF with its own reader,
  which takes only the flow's flat netlists.
- **Make's stamps hold absolute paths**, so a build copied to another folder
  is rebuilt from synthesis.

# Gumweed-ME

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter.
It matches half-resolution luma (960 x 540) in 8 x 8 blocks by
three-dimensional recursive search, in three meandering passes per picture
pair, and sends one quarter-pel vector per block and pass. It is built in
IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about 30,000 cells. The
matching datapath and all SRAMs form the partition `me_core` on the
switchable supply VDD_ME, and the top level `gumweed_me` keeps the registers,
stream stages, sequencer and clamps on VDD_AON.

![Placement of release 2.0, gumweed_me with me_core inside](runs/gumweed_me_placement.png)

The picture shows the placed cells of release 2.0 (the databases of runs 81
and 82) on the 3,816.96 x 2,385.18 um die that every release keeps: the
always-on strip along the north edge (orange), the row-above SRAM below it,
rows R3 and R2 back to back across the middle with the central throat, and
the reference row R1 on the south edge. In `me_core` the window path's
registers are green, the other cells blue and the clock buffers red.

## Releases

Release 1.0 is commit 572a051, release 1.1 is 3c342f6 and release 1.2 is
5c7e620 (records `runs/17_release_1_0.rst`, `runs/19_release_1_1.rst` and
`runs/21_release_1_2.rst`). Release 1.2 added the end-of-pass interrupt
`PASS_DONE` to release 1.1's top as an ECO. Each is rebuilt from its own
commit with `make signoff`, which at 5c7e620 rebuilds release 1.1's layout
and then release 1.2's top as the ECO.

Release 2.0 is commit 6173780. It has release 1.2's function, clocks, targets
and footprint in a new layout of both levels that draws 16% less power than
the baseline (implementation plan, Power recovery). The baseline is release
1.2's function with SRAM wrappers that let the power check count every access
once, built from a clean checkout by the same flow (af85fd6, runs 72 and 73,
`runs/22_power_baseline.rst`). Release 2.0's measures: the aligner reads each
reference word once a candidate (27 reads instead of 36), the clock trees
take buf_4 leaves, global placement is routability driven, and the top's
scan chains end on flip-flops with a reset (`doc/plan.rst`,
`doc/design_review.rst`). Its record run and release run are in
`runs/24_release_2_0_record.rst` and `runs/25_release_2_0.rst`.

Release 2.1 is in progress and is not signed off. It is a new base-layer
layout of release 2.0 with the same function, clocks, targets and footprint:
a placement region holds the window path in channel A (plan, Base-layer
respin), both levels carry spare cells for a later metal-only ECO (plan,
Spare cells), and the partition's clock pin is driven by a buffer beside it
(plan, Clock tree). Main holds its flow. Its placement trials are in
`runs/26_release_2_1_trials.rst`, and its record and release runs have not
been made. Until they are, release 2.0 (6173780) is the signed-off release,
and the table below is release 2.0's.

## Targets

Release 2.0's figures are from its release run (`make signoff RELEASE=1`
of 6173780, runs 85 and 86), which judged the build of its record run (runs
83 and 84), and from the ranking of its rows and its own checks; the
baseline's power is from runs 72 and 73. Power is over pass 3 row 0 (87,455
to 92,425 ns of the bench), the busiest row at both levels in both builds.
Timing is the signoff command's, at the slow corner for setup and the fast
one for hold.

| Target | Required | Release 2.0 |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS at both levels, release bars | PASS at both levels under the release bars, 29 and 30 checks |
| Peak power, `me_core` | at most 111.87 mW, 90% of the baseline's 124.30 mW | 104.42 mW (-16.0%) |
| Peak power, whole block | at most 117.85 mW, 90% of the baseline's 130.95 mW | 110.00 mW (-16.0%) |
| SRAM power against access counts | within 5% | +3.0% with idle cycles, +5.5% against accesses alone (baseline +2.3%, +4.2%) |
| Reference reads a candidate | at most 27 (design review, PR4; baseline 35.46) | 26.06 |
| `me_core` setup and hold | 103 MHz, 50 ps hold uncertainty | +0.239 ns, +0.074 ns |
| Top setup and hold | 103 MHz, 50 MHz, 50 ps hold uncertainty | +0.256 ns, +0.080 ns |
| Flat timing | 3.0 ns insertion, 0.6 ns skew | setup +0.239 ns, hold +0.074 ns, insertion 2.837 ns, skew 0.372 ns |
| Utilization, flat | at most 53% | 52.36% |
| Static IR drop | 1.2% `me_core`, 0.4% top | 0.39%, 0.26% |
| Clock slew at typical | 150 ps | 84.2 ps `me_core`, 105.4 ps top |
| Block time | at most 32 cycles | 32 |
| Meander loop | 9 cycles | 8 |
| Full-size pass time | at most 263,616 cycles | 263,616 |
| Isolation and four-state reset | every vector known and right | 384 of 384 vectors |
| UPF | clamps named, nothing in front | all 49 clamps |
| Hand-off models in port terms | within 10 ps of sign-off | 16 of 16 sessions, within 6.3 ps |
| Cells, `me_core` | ceiling 54,000 | 28,839 logic cells |
| Mutants, coverage | 85% and 70%, 90% | `me_core` 96.7% and 90%, top 93.3% and 95%; lines and branches above 99% |
| Footprint | release 1.2's | outline, 256 pins and 16 TopMetal1 taps as the baseline's hand-off LEF, which has release 1.2's |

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
check-issue-kinds`, the floorplan and spare-cell checks on the placed
partition, and our checks' own test cases (logic proof, footprint, power
scripts, spare cells). It ends with
a count of the steps that passed and failed.

`make signoff` rebuilds both levels from RTL to GDS, runs the signoff
command on `me_core` and then on the top (`signoff/me_core.toml`,
`signoff/gumweed_me.toml`), runs our own checks (`checks/README.rst`), and
builds and reads back the hand-off views. `scripts/make_signoff.sh` prints
each step's verdict, and only SIGNOFF PASS at both levels with every own
check passing is signed off. A clean run takes about four hours on 15 cores
(238 minutes for runs 78 and 79), so it runs outside CI. `RECORD=1` writes
each level's main figures to `runs/signoff.csv`, and `RELEASE=1` adds the
signoff command's release bars. The flow stages of each level are `synth`,
`floorplan`, `spares`, `place`, `cts`, `grt`, `route`, `eco`, `final` and
`gds` (for example `make gds-me_core`). The `spares` stage places the spare
cells for a later metal-only ECO (implementation plan, Spare cells). A stage
is redone when the content of its inputs changes.

`make handoff` builds the views for the chip into `build/handoff/`: the GDS,
the routed netlist with and without supply pins, the LEF abstract, Liberty at
three corners, SPEF of both levels at three corners, the SDC of each mode on
the netlist and of each mode and corner in port terms, the UPF, each level's
list of spare cells and the sign-off reports. `doc/integration.rst` says
which view is for what.

The power scripts (`checks/README.rst`, Power) break a signoff power figure
down by unit and cell group (`make power-breakdown`), compare its SRAM part
with the bench's access counts (`make check-macro-access`) and rank the
workload's block rows (`make power-rank-rows`). `make check-footprint`
compares a hand-off LEF with a reference. What a later functional ECO on a
routed top would reuse of release 1.2's ECO is in `flow/functional_eco/`.

## Open items

`signoff/pending` is empty.

- **Release 2.1 is not signed off.** No record or release run has been
  made of it, and the signoff command has not run on its layout. A trial
  build of both levels from a clean clone (runs 92 and 93,
  `runs/26_release_2_1_trials.rst`) is its only full layout so far. On it
  the window path keeps to channel A (every register, 95.0% of the area,
  one crossing net), the spare cells pass their check on both levels,
  `make check-iso` and `make check-xcheck` pass on the top's placed netlist,
  flat utilization is 52.57%, and pass 3 row 0 is still the busiest of the
  two leading rows, at 104.54 mW in `me_core` and 110.10 mW at the top
  (goals 105.5 and 111.1 mW). The signoff command passed 28 checks on the
  trial `me_core` and failed only `record`, which still holds release
  2.0's cell area and wire length; it was not run on the trial top.
- **Routed setup before `me_core`'s ECO** is -0.635 ns in the trial build,
  against at most -0.100 ns, and its final database holds 9,662 repair
  buffers against at most 9,630 (`make check-layout-targets`, both in
  `signoff/pending`). The misses are inside the window path, on high-fanout
  selects whose `buf_1` fanout trees run at 0.5 to 0.7 ns of slew, and the
  ECO's second round that they need adds the extra buffers. Trial t3 met the
  setup at +0.004 ns with the same region. Barring `buf_1` from placement on
  (trial t7) gave +0.408 ns but 40,653 um2 more cells, over the 53%
  utilization limit. A slew limit for repair (t6) did not finish its first
  pass.
- **Release 2.0's window path and clock pin.** In release 2.0 the window
  path lies partly in channel B (182 gate nets cross rows R2 and R3) and the
  partition's clock pin reads 145.2 ps at typical (run 82). Release 2.1's
  flow answers both, and its trial build gives 1 crossing, every register of
  the four units in channel A, and 24.4 ps at the pin on a trial top of
  e3eca04, but neither is signed off yet.
- **Spare-cell distance in the gaps.** Every row site outside a blockage
  lies within 300 um of a complete spare group. The rows under the gaps'
  soft blockages between R2 and R3 are not covered: their farthest points
  are 574 to 672 um from a group (`scripts/spare_gap_distance.tcl` on trial
  t8's placed `me_core`, run 96; plan, Spare cells).
- **SRAM power against the counts.** With the kit's idle-cycle energies the
  SRAM part is 3.0% above the bench's counts; against the read and write
  energies alone it is 5.5% above, over the 5%. The check counts the idle
  cycles (design review, PR12), and release 2.0's banks idle more often.
- **What the release run did not do.** It judged the record run's build in
  the same folder and rebuilt nothing, and no second clean build of release
  2.0 was compared byte for byte. Its `lock` check was not applicable, since
  the clone had no locked copy beside it; `signoff lock` passed in the
  project's checkout. The kit's extra DRC rules ran on the top only, and
  density was not checked. The reads per candidate were counted after the
  release commit (015d17d).
- **Four-state checks.** Only `make check-iso` compares vectors on the
  netlists with unknown starting values. `make check-xcheck` checks control
  outputs and registers only, and passed on run 79's netlists while the
  vectors there were unknown.
- **Power-aware views.** The kit's cell Liberty has no `pg_pin` groups and
  marks no cell as an isolation cell. The UPF names the 49 clamp instances,
  and `make check-upf` reads it with OpenROAD's `read_upf` and a reader of
  our own. No power-aware simulator has read it.
- **`PASS_DONE` cases not reached.** The bench's `hresetn` trial always
  finds the earlier flag already taken, so a waiting pass end that should be
  sent after `hresetn` is coded in the bench but never occurs. Three hand
  mutants of the interrupt logic survive, each a change that the ports
  cannot show (`runs/21_release_1_2.rst`).
- **Mutants** run without assertions. The survivors were argued equivalent
  by hand, not proved by a tool (`runs/history.rst`).
- **Meander loop.** `make check-meander-loop` measures the loop on the RTL
  only, since the signoff command's bench may not reach inside the design.
- **Flat check.** It stitches the two levels' SPEF with its own reader,
  which takes only the flow's flat netlists.
- **Make's stamps hold absolute paths**, so a build copied to another folder
  is rebuilt from synthesis.

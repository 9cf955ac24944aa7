# Gumweed-ME

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter.
It matches half-resolution luma (960 x 540) in 8 x 8 blocks by
three-dimensional recursive search, in three meandering passes per picture
pair, and sends one quarter-pel vector per block and pass. It is built in
IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about 30,000 cells. The
matching datapath and all SRAMs form the partition `me_core` on the
switchable supply VDD_ME, and the top level `gumweed_me` keeps the registers,
stream stages, sequencer and clamps on VDD_AON.

![Placement of release 2.1, gumweed_me with me_core inside](runs/gumweed_me_placement.png)

The picture shows the placed cells of release 2.1's record build (runs 97
and 98) on the 3,816.96 x 2,385.18 um die that every release keeps: the
always-on strip along the north edge (orange), the row-above SRAM below it,
rows R3 and R2 back to back across the middle with the central throat, and
the reference row R1 on the south edge. In `me_core` the window path's
registers are green, the other cells blue and the clock buffers red. The
window path now lies in channel A, between R1 and R2.

## Releases

Release 1.0 is commit 572a051, release 1.1 is 3c342f6 and release 1.2 is
5c7e620 (records `runs/17_release_1_0.rst`, `runs/19_release_1_1.rst` and
`runs/21_release_1_2.rst`). Release 1.2 added the end-of-pass interrupt
`PASS_DONE` to release 1.1's top as an ECO.

Release 2.0 is commit 6173780, signed off under the release bars (runs 83
to 86, `runs/24_release_2_0_record.rst`, `runs/25_release_2_0.rst`). It has
release 1.2's function in a new layout that draws 16% less power than the
baseline (af85fd6, runs 72 and 73; plan, Power recovery).

Release 2.1 is commit 2a86bc0, a new base-layer layout of release 2.0 with
the same function, clocks, targets and footprint (plan, Base-layer
respin). A placement region holds the window path in channel A, repair
sizes up its heavy `buf_1` cells, both levels carry spare cells for a
later metal-only ECO (plan, Spare cells), and a buffer beside the
partition's clock pin drives it. Its trials are in
`runs/26_release_2_1_trials.rst`, its record run is `make signoff
RECORD=1` of 3d7059f in a clean clone (runs 97 and 98,
`runs/27_release_2_1_record.rst`), and its release run is `make signoff
RELEASE=1` of 2a86bc0 on the same build (runs 99 and 100,
`runs/28_release_2_1.rst`). Both levels give SIGNOFF PASS under the
release bars, and every own check passes but one, the repair-buffer count
below, which the respin's rule for a target missed after three attempts
leaves open. The stricter antenna check, written after the release run,
fails on both releases (Open items).

Since release 2.1, `me_core`'s flow puts an antenna diode beside each SRAM
input and beside each gate that an SRAM output drives (plan, Antenna
diodes at the SRAMs), with the same function, clocks, targets and
footprint. Its build is `make signoff` of 810433d (runs 101 and 102,
`runs/29_sram_antenna_diodes.rst`, not a release): `me_core` gives SIGNOFF
PASS with 104.92 mW, +0.208 ns setup and +0.085 ns hold, and the top
SIGNOFF PASS with 110.49 mW, +0.409 ns setup and +0.041 ns removal. Flat
utilization is 52.79%, and `me_core` holds 9,746 repair buffers. The
strict antenna check no longer marks any SRAM pin, and marks one gate of
the standard cells in `me_core` at 202.12 against 200 (Open items).

## Targets

Release 2.0's figures are from its release run (runs 85 and 86), release
2.1's from its release run (runs 99 and 100) and its own checks. Power is
over pass 3 row 0 (87,455 to 92,425 ns of the bench). Timing is the signoff
command's, at the slow corner for setup and the fast one for hold.

| Target | Required | Release 2.0 | Release 2.1 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS at both levels, release bars | PASS, release bars, 29 and 30 checks | PASS, release bars, 30 and 31 checks |
| Peak power, `me_core` | at most 105.5 mW (release 2.1's goal) | 104.42 mW | 104.83 mW |
| Peak power, whole block | at most 111.1 mW (release 2.1's goal) | 110.00 mW | 110.40 mW |
| SRAM power against access counts | within 5% | +3.0% (+5.5% against accesses alone) | +3.0% (+5.5%) |
| Reference reads a candidate | at most 27 | 26.06 | 26.06 |
| `me_core` setup and hold | 103 MHz, 50 ps hold uncertainty | +0.239 ns, +0.074 ns | +0.213 ns, +0.081 ns |
| Top setup and hold | 103 MHz, 50 MHz, 50 ps hold uncertainty | +0.256 ns, +0.080 ns | +0.284 ns, +0.054 ns |
| Flat timing | 3.0 ns insertion, 0.6 ns skew | 2.837 ns, 0.372 ns | 2.729 ns, 0.358 ns |
| Utilization, flat | at most 53% | 52.36% | 52.65% |
| Static IR drop | 1.2% `me_core`, 0.4% top | 0.39%, 0.26% | 0.42%, 0.25% |
| Clock slew at typical | 150 ps | 84.2 ps `me_core`, 105.4 ps top | 89.9 ps `me_core`, 113.9 ps top |
| Partition clock pin at typical | at most 120 ps | 145.2 ps | 24.4 ps |
| Window path in channel A (`me_core` final) | every register, 95% of the area, at most 10 crossing nets | 1,961 registers outside, 48.2%, 182 nets | 0 registers outside (112 exempt), 95.1%, 1 net |
| Setup before `me_core`'s ECO | at least -0.100 ns | -0.606 ns | -0.024 ns |
| Repair buffers, `me_core` | at most 9,630 | 9,630 | **9,660 (missed)** |
| Spare cells | release 1.2's change at the top, the same anywhere in `me_core`; 300 um | none | 1,400 in 56 groups (`me_core`), 320 in 8 groups (top); 286.5 and 280.1 um |
| Cells, `me_core` after synthesis | ceiling 54,000 | 37,915 | 37,915 |
| Block time, pass time | 32 cycles, 263,616 cycles | 32, 263,616 | 32, 263,616 |
| Meander loop | 9 cycles | 8 | 8 |
| Isolation and four-state reset | every vector known and right | 384 of 384 vectors | 384 of 384 vectors |
| UPF | clamps named, nothing in front | all 49 clamps | all 49 clamps |
| Hand-off models in port terms | within 10 ps of sign-off | 16 of 16, within 6.3 ps | 16 of 16, within 6.1 ps |
| Footprint | release 1.2's | as the baseline's hand-off LEF | as the baseline's hand-off LEF |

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
scripts, antenna reports, spare cells). It ends with a count of the steps
that passed and failed.

`make signoff` rebuilds both levels from RTL to GDS, runs the signoff
command on `me_core` and then on the top (`signoff/me_core.toml`,
`signoff/gumweed_me.toml`), runs our own checks (`checks/README.rst`), and
builds and reads back the hand-off views. `scripts/make_signoff.sh` prints
each step's verdict, and only SIGNOFF PASS at both levels with every own
check passing is signed off. A clean run takes about four hours on 15 cores
(290 minutes for runs 97 and 98), so it runs outside CI. `RECORD=1` writes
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

- **Strict antenna ratios** (`signoff/pending`). With the kit's antenna
  deck made stricter, so that a diffusion protects a gate only from the
  layer that joins it, `make check-antenna-strict-me_core` marks one gate
  in `me_core`'s GDS of runs 101 and 102: the input of a hold buffer on a
  write-address net of reference bank 0, 108 um of Metal2 from its
  register without a diode, at 202.12 against 200 (Metal2 alone gives
  198.2, under the limit for one layer that OpenROAD's checker applies).
  `make check-antenna-strict` marks the same gate, and nothing else, in
  the top's GDS. Since the flow puts diodes at the SRAMs, no SRAM pin is
  marked; release 2.1's GDS had 8 marked gates inside `me_core`, most of
  them probably SRAM inputs. The signoff command's antenna check passes every one. A diode
  protects a pin only where the router joins the two on the lower metals,
  which nothing in the flow checks (`checks/README.rst`, Strict antenna
  ratios).
- **Repair buffers in `me_core`** (`signoff/pending`): 9,746 in the
  build of runs 101 and 102 against at most 9,630 (release 2.1's record
  build: 9,660). Global route leaves 9,624 (release 2.1: 9,547), with the
  SRAM diodes in the rows beside the SRAM pins, and the ECO's two rounds
  add 122 (113). Setup before the ECO meets its target (+0.010 ns).
- **Spare-cell distance in the gaps.** Every row site outside a blockage
  lies within 300 um of a complete spare group. The rows under the gaps'
  soft blockages between R2 and R3 are not covered: their farthest points
  are 574 to 672 um from a group (`scripts/spare_gap_distance.tcl` on trial
  t8's placed `me_core`, run 96; plan, Spare cells).
- **SRAM power against the counts.** With the kit's idle-cycle energies the
  SRAM part is 3.0% above the bench's counts; against the read and write
  energies alone it is 5.5% above, over the 5%. The check counts the idle
  cycles (design review, PR12).
- **Not checked.** The kit's extra DRC rules run on the top only, and
  density is not checked. No second clean build of a release has been
  compared byte for byte.
- **Four-state checks.** Only `make check-iso` compares vectors on the
  netlists with unknown starting values. `make check-xcheck` checks control
  outputs and registers only.
- **Power-aware views.** The kit's cell Liberty has no `pg_pin` groups and
  marks no cell as an isolation cell. The UPF names the 49 clamp instances,
  and `make check-upf` reads it with OpenROAD's `read_upf` and a reader of
  our own. No power-aware simulator has read it.
- **Resets below their minima in the bench.** The testbench
  (`tb/gumweed_me_tb.sv`) is a locked file: signoff's lock check fails on
  any change to it, so it cannot be mended in this project. Read as
  lengths, it holds both resets below the minima that the interface
  specification gives, so neither reset is tested at its minimum length:
  - `rst_core_n` (minimum 4 `clk_core` cycles and 3 `hclk` cycles, 60 ns at
    the rated clocks) for 4 rising `clk_core` edges, about 29 to 47 ns, in
    all but one trial, the one that it names the minimum among them;
  - `hresetn` (minimum 4 `hclk` cycles and 4 `clk_core` cycles, 80 ns) for
    4 rising `hclk` edges and 1 ns, 61 to 81 ns, in almost every trial.
  - Its model of a pass end just before `rst_core_n` lets one within
    2 `hclk` cycles of the reset go either way, where the specification
    gives one `clk_core` cycle and 2 `hclk` cycles. The bench is stricter
    there than the specification, and the design meets it.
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
- **Flow threads.** `read_views` in `flow/platform.tcl` sets eight threads
  whatever a stage is given, so every build runs its OpenROAD stages at
  eight threads.

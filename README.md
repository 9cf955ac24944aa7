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

The picture shows the placed cells of both levels on the 3,816.96 x
2,385.18 um die (runs 60 and 61): the AON strip along the north edge
(orange), the row-above SRAM below it, rows R3 and R2 back to back across
the middle with the wider central throat between their second and third
macros, and the reference row R1 on the south edge. In `me_core` the
window path's named cells (its registers) are green, the other cells blue
and the clock buffers red. `runs/gumweed_me_final.png` shows the routed
top.

**Status.** Main (af85fd6 and after) holds release 1.2's function with the
new SRAM wrappers and is not yet signed off. The signed-off releases are
1.1 and 1.2, at their commits below.

**Release 1.2 is commit 5c7e620.** It adds the end-of-pass interrupt
`PASS_DONE` to release 1.1's top as an ECO (`doc/eco_pass_done.rst`) and
keeps release 1.1's `me_core` layout. Its release run (runs 70 and 71,
`runs/21_release_1_2.rst`) is one `make signoff RELEASE=1` under the
signoff command's release bars, and gives SIGNOFF PASS at both levels:
`me_core` with 29 checks and the ECO's top with 32, each with the record
check, which holds every main figure within 2% of the committed record.
Every own check passes, and `make handoff`
builds the ECO top's views, which `make check-handoff` reads back.
`signoff/pending` is empty.

The release run reused the build of the record run before it (runs 68 and
69, `make signoff RECORD=1` of b781e5c) in the same clean clone. That record
run fixed the two misses of the first one (runs 66 and 67,
`runs/20_release_1_2_record.rst`): `me_win_align`'s candidate-order
assertion is now gated by the reset in the ECO's patch (design review,
E14), with a Yosys proof that `me_core`'s logic is unchanged, and the ECO
stage fills the row gaps of the gates that it sweeps (E15). The ECO's
`[frozen]` figures are 115 cells added, 18 removed, none resized or moved
and 301 nets rerouted, against goals set from the patch's size before the
first run (9 to 250, 120, 0, 0 and 400).

![Cells added (magenta) and removed (outlined) by the ECO in the AON strip](runs/gumweed_me_eco.png)

**Release 1.1 is commit 3c342f6.** Its release run (runs 64
and 65, `runs/19_release_1_1.rst`) is one `make signoff RELEASE=1` under the
signoff command's release bars, and gives SIGNOFF PASS at both levels:
`me_core` with 29 checks and `gumweed_me` with 31, each with the record
check, which holds every main figure within 2% of the committed record. The
top's DRC ran with the kit's extra rules, and its die-area goal is met.
Every own check passes, and `make handoff` builds the views for the chip,
which `make check-handoff` reads back. `signoff/pending` was empty then.

The release run reused the build of the clean-checkout `make signoff
RECORD=1` of runs 60 and 61 (`runs/18_repeatable_build.rst`) in the same
folder, since no stage input changed between them. The flow mirrors cells
in a fixed order, and a second clean build in another folder gave
byte-identical databases at every stage of both levels (runs 62 and 63), so
a rebuild of the release gives the same layouts.

Release 1.0 (commit 572a051, runs 58 and 59,
`runs/17_release_1_0.rst`) signed off an earlier build of the same RTL,
whose flow did not repeat exactly and whose hand-off Liberty had no related
supplies.

## Targets

The figures are release 1.1's, from the clean-checkout `make signoff
RECORD=1` of runs 60 and 61 (`runs/runs.csv`, record
`runs/18_repeatable_build.rst`), whose flow is that of 3a33b1e, and the
release run of 3c342f6 (runs 64 and 65) repeated each of them on the same
build. Release 1.2's runs (68 to 71) gave `me_core` the same layout
figures, and its ECO top the figures in the table below this one. Release 1.0's figures are in
`runs/17_release_1_0.rst`. Timing is the signoff command's, on its own
extraction, at the slow corner for setup and the fast one for hold, unless
flat timing is named.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| `me_core` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release: 29 with the record | runs 60, 64 |
| `gumweed_me` sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release: 31 with the record | runs 61, 65 |
| Core clock, `me_core` setup | 103 MHz (9.708 ns) | WNS +0.191 ns, func at slow | run 60, signoff `slack` |
| Core and fabric clocks, top setup | 103 MHz, 50 MHz | WNS +0.557 ns in every mode and corner | run 61, signoff `slack` |
| Hold, both corners | 50 ps uncertainty | `me_core` +0.082 ns and the top +0.055 ns at fast; flat +0.081 (func and shift) and +0.055 (`me_off`) ns | runs 60 and 61, signoff `slack`, `make check-flat-timing` |
| Flat setup | 103 MHz | +0.191 ns at slow | runs 60 and 61, `make check-flat-timing` |
| Insertion delay | at most 3.0 ns | 2.845 ns flat at slow, 1.273 ns at fast | runs 60 and 61, `make check-flat-timing` |
| Skew over every clk_core sink | 0.6 ns | 0.337 ns flat at slow, 0.200 ns at fast, over 5,494 sinks | runs 60 and 61, `make check-flat-timing` |
| Outline | near 1.6:1, die area 8,948,000 to 9,119,000 um2 | 3,816.96 x 2,385.18 um (1.60:1), 9,104,137 um2 | run 61, signoff `goals` |
| Utilization, flat | 53% | 52.57% | run 60, `make check-utilization` |
| Cells | about 27,000 and 3,000 (ceilings 54,000 and 6,000) | 28,537 and 3,184 logic cells | runs 60 and 61, signoff `size` |
| Block time | at most 64 cycles | 32 cycles (`FIGURE block_cycles`) | runs 60 and 61, signoff `bench` |
| Meander loop | 9 cycles | 8 cycles in every bench run | run 60, `make check-meander-loop` |
| Full-size pass time | 572,222 cycles | 263,616 cycles (46.1%) | run 60, `make check-pass-time` |
| Peak power | busiest block row | `me_core` 106.8 mW, whole block 113.3 mW (row 5 of pass 1) | runs 60 and 61, signoff `power` |
| Static IR drop | 2% at 1.25 x peak (1.2% `me_core`, 0.4% top) | `me_core` 0.41%, top 0.28% at peak power, so the sum holds 2% at 1.25 times it (implementation plan, IR drop) | runs 60 and 61, signoff `ir` |
| Acceptance 1 | isolation and 128 x 64 pair bit for bit | 384 of 384 vectors on the final netlists | run 60, `make check-iso` |
| Acceptance 2 | IR on both supplies, separate rails | IR met on every net of both levels; LVS `shorts` and `top` pass, the top compared over 259 ports with VDD_AON, VDD_ME and VSS | runs 60 and 61, signoff `ir`, `lvs` |
| DRC | no violation | no marker at either level, the top with the kit's extra rules | runs 60 and 61, signoff `drc` |
| Four-state reset | no control output unknown | passes on the final netlists | run 60, `make check-xcheck` |
| Scan | 25 MHz, no chain across the domain boundary | 10 chains, 5,662 flip-flops flushed | run 60, `make check-scan-flush` |
| Mutants | 85% and 70% | `me_core` 96.7% and 90%, the top 93.3% and 95%; survivors in `runs/history.rst` | runs 60 and 61, signoff `mutants` |
| Coverage | 90% of lines and of branches | `me_core` 99.5% and 99.5%, the top 99.6% and 99.2%; the unreached lines are mostly the meander-loop monitor | runs 60 and 61, signoff `coverage` |
| Hand-off views | read back | 256 ports match the LEF and three Liberty files, every pin related to VDD_AON and VSS; timing within 5.7 ps of the signoff figures in every mode | run 61, `make check-handoff` |
| Repeatable build | the same layout from the same commit | every database of both levels byte-identical in a second clean build in another folder; SPEF and GDS differ only in their dates | runs 60 to 63 |

Release 1.2's top, from the record run of runs 68 and 69 and the release
run of runs 70 and 71 (`runs/21_release_1_2.rst`):

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| `me_core` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release: 29 with the record | runs 68, 70 |
| `gumweed_me_eco` sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release: 32 with the record | runs 69, 71 |
| Top setup and hold | 103 MHz, 50 MHz, 50 ps | +0.552 ns at slow, +0.052 ns at fast | run 69, signoff `slack` |
| Flat timing | 103 MHz, 3.0 ns, 0.6 ns | setup +0.191 ns, hold +0.052 ns, insertion 2.847 ns, skew 0.331 ns over 5,498 sinks | runs 68 and 69, `make check-flat-timing` |
| DRC | no violation | no marker | run 69, signoff `drc` |
| Frozen figures | goals from the patch's size | 115 added, 18 removed, 0 resized, 0 moved, 301 nets rerouted | run 69, signoff `frozen`, `goals` |
| Scan | chains by clock | 10 chains, 5,667 flip-flops flushed (chains 8 and 9: 528 and 221) | run 68, `make check-scan-flush` |
| Acceptance 1, four-state reset | as release 1.1 | iso 384 of 384 vectors with `IRQ_STATUS` 0x11 after the pair; xcheck passes | run 68, `make check-iso`, `make check-xcheck` |
| Full-size pass time, utilization | 572,222 cycles, 53% | 263,616 cycles, 52.59% | run 68 |
| UPF | named clamps | 49 clamps take all 49 loaded `me_core` outputs | run 68, `make check-upf` |
| Mutants, coverage | 85% and 70%, 90% | 93.3% and 95%, 99.6% of lines and 99.2% of branches | run 69 |
| Hand-off views | read back | 256 ports, every pin related, timing within 10 ps | run 68, `make check-handoff` |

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
levels, the model's test, `make check-meander-loop` and the floorplan check
on the placed partition. It ends with a count of the steps that passed and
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
three corners, SPEF of both levels at three corners, the SDC of each mode,
the UPF and the sign-off reports. `doc/integration.rst` says which view is
for what.

### Releases 1.1 and 1.2

Main's sources hold release 1.2's function as one design. The end-of-pass
interrupt `PASS_DONE` (`IRQ_STATUS` and `IRQ_ENABLE` bit 4, see
`doc/interface.rst`, Pass ends) is part of `rtl/`, `tb/` and `model/`, and
`make signoff` builds both levels from RTL and signs them off. The released
designs are rebuilt from their own commits. Release 1.1 is `git checkout
3c342f6` and then `make signoff`, which at that commit signs off release
1.1's `me_core` and top. Release 1.2 is `git checkout 5c7e620` and then
`make signoff`, which there rebuilds release 1.1's layout and then builds
release 1.2's top from it as an ECO (`doc/eco_pass_done.rst`) before signing
off `me_core` and the ECO's top. At either commit `make signoff RELEASE=1`
adds the release bars, with the record check against that commit's
`runs/signoff.csv`.

The ECO's make rules, patches and sign-off configuration stay in 5c7e620.
What a later functional ECO on a routed top would reuse is in
`flow/functional_eco/`. `cones.py` finds the registers whose fan-in differs
between two synthesized netlists and writes their cones as a Tcl patch,
`eco_top.tcl` is the ECO stage on the routed top, `logic_unchanged.py`
proves with Yosys that a patched copy keeps a level's logic, assertions
aside (its test cases are in `tests/cases/logic_unchanged`, which CI runs),
and `eco_picture.py` draws the cells added and removed. No make rule runs
them on main.

## Open items

`signoff/pending`, where every miss of the signoff command would stand, is
empty. What follows is open beyond the signoff command's checks:

- **The window path is partly in channel B.** The placer puts the SAD
  array, the compare-select and the interpolator's vertical stage north of
  R3, and about 170 interpolator sums cross the gaps through drive-1 gates.
  Timing closes, but a region for the window path failed at global route
  (2,291 overflow) and a second repair after legalization costs 6.7% of the
  cell area (`runs/16_closure_and_release.rst`).
- **The ECO spends most of its time removing fill.** The router's callback
  disconnects each fill cell's supply pins one at a time, about 8 to 10
  minutes before each route. DRT-0206, which had stopped an earlier
  incremental route, was not seen again, so its cause is not shown.
- **Hand-off SDC.** The mode SDCs are written resolved on the routed
  netlist, so their port delays refer to register clock pins inside the
  block (the mean clock arrival). They suit timing with the netlist. There
  is no SDC for timing the block from its Liberty model alone.
- **Power-aware views.** The kit's cell Liberty has no `pg_pin` groups
  and marks no cell as an isolation cell. The UPF names the 49 clamp
  instances in its isolation strategy (`set_isolation -instance`), and
  `make check-upf` reads it on the final netlist with OpenROAD's `read_upf`
  and a reader of our own for what `read_upf` does not take. No power-aware
  simulator has read it. The block's timing models declare VDD_AON, VDD_ME
  and VSS as `pg_pin` groups, and every pin is related to VDD_AON and VSS,
  which `make check-handoff` checks (release 1.1 on; release 1.0's views
  have no related supplies).
- **`PASS_DONE` cases not reached.** The bench's `hresetn` trial always
  finds the earlier flag already taken, so a waiting pass end that should
  be sent after `hresetn` is coded in the bench but never occurs. Both
  resets together run during pairs, as in release 1.1, but are not aimed at
  a pass end's crossing, and the bench does not check the order of `DONE`
  and pass 3's `PASS_DONE`, which the interface leaves free. The signoff
  command's mutant draw put one mutant in the new logic (caught). Of nine
  mutants of the new logic made by hand and run outside the project, three
  survive, each a change that the ports cannot show: the raise condition
  without its `pass_pending_q` term (it matters only for pass ends under
  7 cycles apart, which the output stage never makes), `pass_previous_q`
  without reset (masked by the three cycles after `hresetn`) and the close
  term of `pass_done` at the second edge after the clamps close (either
  outcome is allowed there).
- **The ECO extends the clock trees.** Three new leaf buffers (two on
  `hclk`, one on the AON `clk_core` tree) take new flip-flops where a leaf
  net was at the fanout limit of 8. The `[frozen]` table does not keep the
  clock tree, and the signoff command's `clocks` check judges the result.
- **Release 1.1 keeps the ungated assertion.** From a random start with
  `me_rst_n` low, `me_win_align`'s candidate-order assertion can fire at
  the first ME clock edge, before the simulator applies the reset. The
  signoff command's three random starts passed on release 1.1, but its
  synthesized top fails at 1 of 40 starts tried by hand (start 4). Release
  1.1's sources are frozen, so only release 1.2's copy has the fix.
- **Mutants** run without assertions. The survivors that were argued
  equivalent are listed in `runs/history.rst`.
- **Workload bound.** The bench's workload run fails above 36 cycles a block,
  the plan's figure rather than the requirement's 64.
- **Meander loop.** `make check-meander-loop` measures the loop on the RTL
  only, since the signoff command's bench may not reach inside the design.
  Its "read before the decision" assertion has not been seen to fail.
- **Flat check.** It stitches the two levels' SPEF with its own reader,
  which takes only the flow's flat netlists and tells corners apart by the
  SPEF capacitance unit that the signoff command writes.
- **Repeatability** was shown by two clean builds on this machine at the
  flow's fixed eight threads (runs 60 to 63). Another thread count or
  another OpenROAD build was not tried.
- **Make's stamps hold absolute paths.** Each stage's stamp hashes its
  inputs together with their file names, which include the folder, so a
  build copied to another folder is rebuilt from synthesis, though its
  inputs are the same.

# Gumweed-ME

Gumweed-ME is the motion estimator of a 1080p broadcast standards converter.
It matches half-resolution luma (960 x 540) in 8 x 8 blocks by
three-dimensional recursive search, in three meandering passes per picture
pair, and sends one quarter-pel vector per block and pass. It is built in
IHP SG13G2 at 103 MHz from 16 two-port SRAMs and about 30,000 cells. The
matching datapath and all SRAMs form the partition `me_core` on the
switchable supply VDD_ME, and the top level `gumweed_me` keeps the registers,
stream stages, sequencer and clamps on VDD_AON.

![gumweed_me after routing](runs/gumweed_me_final.png)

The picture shows the routed top with `me_core` in place (runs 48 and 49 in
`runs/runs.csv`, Metal2 to Metal4): the AON strip along the north edge, the
row-above SRAM below it, rows R3 and R2 back to back in the middle, the ten
reference banks facing channel A, and R1 on the south edge.
`runs/me_core_final.png` shows the partition alone.

**Both levels give SIGNOFF PASS** on a clean-checkout `make signoff` of the
committed flow (runs 48 and 49, `runs/15_committed_flow_signoff.rst`):
`me_core` with 28 checks and `gumweed_me` with 30, the top's DRC with the
kit's extra rules. Every own check passes: flat timing in every mode at
both corners (setup +0.336 ns at slow, hold +0.060 ns at fast; insertion
2.791 ns, skew 0.419 ns), flat utilization 52.59% on the 3,816.96 x
2,385.18 um die, four-state reset, isolation with the 128 x 64 pair bit for
bit, the scan flush and the pass time. `signoff/pending` is empty. The
clone was fast-forwarded during the run, and the top's signoff run and flat
timing were started by hand (see Open items). The RTL is frozen (see RTL
freeze).

## Tools

| Tool | Use |
| --- | --- |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing, ECO, views |
| KLayout | GDS streaming and layout pictures |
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

- `signoff run signoff/gumweed_me.toml --only lock,design,bench,mutants,coverage`
- `signoff run signoff/me_core.toml --early build/me_core/3_1_gpl.odb`
- `signoff run signoff/gumweed_me.toml --early build/gumweed_me/1_synth.v`
- `python3 model/test_model.py`
- `scripts/check_floorplan.tcl` in OpenROAD on `build/me_core/3_place.odb`, after
  `make place-me_core`, which stitches the scan chains

It ends with a line giving the number of steps that passed and failed.

## Sign-off

    make signoff

rebuilds both levels from RTL to GDS (`make gds-me_core views-me_core`, then
`make gds-gumweed_me`), runs `signoff run` on `signoff/me_core.toml` and then
on `signoff/gumweed_me.toml` in every mode, and our own checks
(`checks/README.rst`). The own checks that read only the databases run beside
the signoff runs, and flat timing runs last, since it reads the parasitics of
both signoff runs. `scripts/make_signoff.sh` prints each step's verdict, and
only SIGNOFF PASS at both levels with every own check passing is signed off.
In runs 47 to 49 the partition built in 103 minutes, nearly an hour of it
in the ECO, and the top in 5; the partition's signoff run took 42 minutes
and the top's 65 minutes, most of it in the kit's extra DRC rules. So it
runs outside CI.

`make signoff RECORD=1` also writes each level's main figures to
`runs/signoff.csv`, which the signoff command's `record` check compares
later runs against. Run it so once after a change that moves the figures,
and commit the file.

Two settings in `signoff/` bear on the DRC decks. Every time-out is doubled
(`patience = 2`), since each deck may take up to three hours alone on this
die. The partition leaves out the kit's extra rules
(`decks.extra_rules = false`), as a release does for a design of over
10,000 cells. The top has fewer cells, so its run keeps them, and they take
10 to 15 GB each. `make signoff` therefore runs signoff at three jobs.

The flow stages are `synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final` and `gds` for each level (`make gds-me_core`). The top reads
`me_core` as a hardened block through `build/me_core/views/` (abstract LEF,
and Liberty written at the slow, typical and fast corner, each in a session
of its own and from that corner's extraction). The hand-off views of each
level are `6_final.gds`, `6_final.v`, `6_final.spef` (nominal extraction,
with `6_final_slow.spef` and `6_final_fast.spef` at the signoff command's max
and min RC), `6_final.def` and the partition's LEF and Liberty, with the SDC
in `constraints/` and the UPF in `flow/upf/`.

## RTL freeze

The RTL is frozen at `1e6e103`, which registered the picture size in the
stream write stages. An RTL change now needs a reason from a report, a
review finding or a failing test, given in its commit. Two have been made,
both for the signoff command's gate-level runs of the top from random
starts. At `7f794e4` the assertions of the SAD array and the compare-select
are held off while `rst_n` is low. At `120ae9a` the clamps open two
`clk_core` edges after ME's clock starts, so that ME is clocked in reset
before its outputs are let through (`doc/plan.rst`, RTL freeze).

The frozen design measured 837,866 um2 of standard cells (fill aside) and
3,945,259 um2 of SRAM at both levels after routing, a flat utilization of
54.66% over the first 3,740.16 x 2,339.82 um die (run 35, `make
check-utilization`). The outline was then moved to 3,816.96 x 2,385.18 um
(7,952 sites by 631 rows, 1.60:1), which holds that area at 52.5% and leaves
room for the buffers of a larger die. On it the design measures 842,156 um2
of cells, 52.59% flat (run 48). The derivation is in
`runs/14_outline_move.rst`.

## Targets

Figures come from the runs named in `runs/runs.csv`. Runs 48 (`me_core`)
and 49 (the top) are the clean-checkout `make signoff` of the committed flow
(`runs/15_committed_flow_signoff.rst`). Timing is the signoff command's,
extracted, at the slow corner for setup and the fast one for hold, unless
flat timing is named.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| `me_core` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 48 |
| `gumweed_me` sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 49 |
| Core clock, `me_core` setup | 103 MHz (9.708 ns) | WNS +0.336 ns, func at slow | run 48, signoff `slack` |
| Core and fabric clocks, `gumweed_me` setup | 103 MHz, 50 MHz | WNS +0.545 ns, met in every mode and corner (63 of 63 items) | run 49, signoff `slack` |
| Hold, both corners | 50 ps uncertainty | `me_core` +0.098 ns and the top +0.060 ns at fast; flat +0.081 ns at fast and +0.195 ns at slow (func and shift), +0.060 ns at fast in `me_off` | runs 48 and 49, signoff `slack`, `make check-flat-timing` |
| Scan shift | 25 MHz | setup +8.534 ns flat at slow; hold +0.081 ns flat at fast; every chain flushed | runs 48 and 49, `make check-flat-timing`, `make check-scan-flush` |
| Insertion delay | at most 3.0 ns | 2.791 ns flat at slow, 1.242 ns at fast | runs 48 and 49, `make check-flat-timing` |
| Skew over every clk_core sink | 0.6 ns | 0.419 ns flat at slow, 0.227 ns at fast, over 5,494 sinks | runs 48 and 49, `make check-flat-timing` |
| Outline | near 1.6:1 | 3,816.96 x 2,385.18 um (1.60:1) | runs 48 and 49 |
| Utilization, flat | 53% | 52.59% | run 48, `make check-utilization` |
| Cells, `me_core` | about 27,000 (ceiling 54,000) | 28,537 logic cells at synthesis | run 48 synthesis |
| Cells, `gumweed_me` | about 3,000 (ceiling 6,000) | 3,184 logic cells | run 40 synthesis |
| Block time | at most 64 cycles | 32 cycles (`FIGURE block_cycles`) | bench `test=workload` |
| Full-size pass time | 572,222 cycles | 263,616 cycles (46.1%) | `make check-pass-time` |
| Static IR drop | 2% at 1.25 x peak (1.2% `me_core`, 0.4% top) | met on every net of both levels; `me_core` 0.38% at 97.8 mW | runs 48 and 49, signoff `ir` |
| Acceptance 1 | isolation and 128 x 64 pair bit for bit | passes on the final netlists of both levels (384 of 384 vectors) | run 48, `make check-iso CHECK_VIEW=6_final` |
| Acceptance 2 | IR on both supplies, LVS | IR met on every net; LVS passes at both levels (12 of 12, 10 of 10) | runs 48 and 49, signoff `ir`, `lvs` |
| DRC | no violation | passes at both levels, the top with the kit's extra rules | runs 48 and 49, signoff `drc` |
| Four-state reset | no control output unknown | passes on the final netlists | `make check-xcheck CHECK_VIEW=6_final` |
| Mutants | 85% and 70% | pass at both levels (`me_core` 96.7% and 90%); survivors listed below | signoff `mutants`, runs 48 and 49 |
| Coverage | 90% of lines and of branches | 99.5% of lines and 99.5% of branches (`me_core`'s run) | signoff `coverage`, run 48 |

## Open items

Every miss of the signoff command stands in `signoff/pending` with its
figure. Beyond those:

- The partition's timing after the ECO depends on how every signal net
  routes again. Its repair cannot see the parasitics of the nets that it
  creates, and several drive-1 gates drive long wires across the throat, so
  one reroute moved such paths by 0.13 to 0.8 ns (`runs/14_outline_move.rst`).
  In runs 47 and 48, round 1's route took setup from -0.496 to -0.861 ns
  and round 2 brought it to +0.122 ns, all in the ECO's own report; a third
  round is allowed but was not needed. The final stage then read +0.336 ns
  on the same wires, as the signoff command did. The ECO's extraction of a
  round reads less than the final stage's, which we have not explained.
- The ECO now takes about an hour of the partition's build (58 minutes in
  run 48, two rounds).
- The clean checkout of runs 47 to 49 was fast-forwarded twice in its
  folder (`runs/15_committed_flow_signoff.rst`): to 6286449, which changed
  the ECO, after which `make signoff` redid every stage from the ECO on, and
  to 5a8285d, which changed only `signoff/pending`, before the top's signoff
  run and flat timing, which were run by hand with the commands of
  `scripts/make_signoff.sh`. Synthesis to the first route of both levels
  come from 7286c8d, whose stage inputs 6286449 did not change.
- Run 48's ECO repeated run 47's figure for figure, at eight threads in the
  same folder. An earlier working build and a clean checkout of the same
  flow in different folders did not repeat (+0.091 ns against +0.204 ns,
  runs 37 and 39), and the cause was not found.
- The top's own run reports no current on VDD_ME (0 W), so the top's share
  of the VDD_ME drop is not really judged there.
- Mutant survivors. At the top: bit 3 of the aligner's bank entry on its wrap
  branch and the read-data register loading while `hready` is low, both
  argued equivalent before, and a removed reset of the reference input's
  write-word register (`me_luma_in` `wr_word`), argued equivalent: the
  register is loaded from the word count on every clock out of reset, and
  the reference store reads it only with `wr_en`, which is reset low and
  rises only on the clock after such a load. In the partition's own set,
  three in the block sequencer are argued equivalent: letting `start` leave
  `cur_release_en` alone (a pair starts only after the previous pair's last
  copy has ended), keeping `next_valid` high after pass 3 (no fourth
  reference picture ever arrives), and reading the vector band at every
  candidate (the extra reads are replaced before use). The last one can
  meet a band write at the same word, which the SRAM wrapper's assertion
  reports in RTL simulation, but the mutant check runs without assertions.
- The bench's workload run now fails above 36 cycles a block, the plan's
  figure rather than the requirement's 64, so an eight-lane build would need
  that bound changed.
- No bench run arms the meander-loop monitor in `me_core`, because S1 never
  has to wait for the previous decision, so the 9-cycle bound is asserted
  but never evaluated.
- The flat check stitches the two levels' SPEF files with its own reader,
  which takes only the flow's flat netlists and tells corners apart by the
  SPEF capacitance unit that the signoff command writes.

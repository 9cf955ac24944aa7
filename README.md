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

The picture shows the routed top with `me_core` in place (runs 41 and 42 in
`runs/runs.csv`, Metal2 to Metal4): the AON strip along the north edge, the
row-above SRAM below it, rows R3 and R2 back to back in the middle, the ten
reference banks facing channel A, and R1 on the south edge.
`runs/me_core_final.png` shows the partition alone.

**The design is not signed off.** The die was moved to 3,816.96 x 2,385.18
um, which brings flat utilization to 52.54% against 53%, and on the first
clean-checkout `make signoff` of that outline (runs 41 and 42,
`runs/14_outline_move.rst`) the partition missed setup by 0.096 ns and hold
by 0.039 ns at the slow corner, and one clock buffer drove 32 loads against
a fanout limit of 8. The top passed every check but `levels`, which waits
for the partition. On the old outline both levels gave SIGNOFF PASS (runs 39
and 40), and utilization was the only miss. The clock stage and the ECO
have been changed since run 41 and not yet rebuilt end to end. Every miss
stands in `signoff/pending` with its figure. The RTL is frozen (see RTL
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
On this machine the build takes about an hour, the partition's signoff run
35 minutes and the top's about two hours, most of it in the kit's extra DRC
rules, so it runs outside CI.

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
room for the buffers of a larger die. On it the design measures 838,391 um2
of cells, 52.54% flat (run 41). The derivation is in
`runs/14_outline_move.rst`.

## Targets

Figures come from the runs named in `runs/runs.csv`. Runs 41 (`me_core`)
and 42 (the top) are the clean-checkout `make signoff` on the present
outline, at `9d71908`. Timing is the
signoff command's, extracted, at the slow corner for setup and both corners
for hold, unless flat timing is named.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| `me_core` sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical failed, 26 checks passed (SIGNOFF PASS on the old outline, run 39) | run 41 |
| `gumweed_me` sign-off | SIGNOFF PASS | SIGNOFF FAIL on `levels` alone, 29 checks passed (SIGNOFF PASS on the old outline, run 40) | run 42 |
| Core clock, `me_core` setup | 103 MHz (9.708 ns) | WNS -0.096 ns, func at slow, one endpoint (miss) | run 41, signoff `slack` |
| Core and fabric clocks, `gumweed_me` setup | 103 MHz, 50 MHz | WNS +0.375 ns, met in every mode and corner | run 42, signoff `slack` |
| Hold, both corners | 50 ps uncertainty | `me_core` -0.039 ns at slow, two SRAM data pins (miss); flat +0.056 ns at fast, -0.040 ns at slow | runs 41 and 42, `make check-flat-timing` |
| Scan shift | 25 MHz | setup +8.55 ns flat at slow; hold +0.081 ns at fast and -0.040 ns at slow (the SRAM pins above); every chain flushed | run 41, `make check-flat-timing`, `make check-scan-flush` |
| Insertion delay | at most 3.0 ns | 2.851 ns flat at slow, 1.356 ns at fast | runs 41 and 42, `make check-flat-timing` |
| Skew over every clk_core sink | 0.6 ns | 0.342 ns flat at slow, 0.283 ns at fast | runs 41 and 42, `make check-flat-timing` |
| Outline | near 1.6:1 | 3,816.96 x 2,385.18 um (1.60:1) | run 41 |
| Utilization, flat | 53% | 52.54% | run 41, `make check-utilization` |
| Cells, `me_core` | about 27,000 (ceiling 54,000) | 28,537 logic cells at synthesis | run 39 synthesis |
| Cells, `gumweed_me` | about 3,000 (ceiling 6,000) | 3,184 logic cells | run 40 synthesis |
| Block time | at most 64 cycles | 32 cycles (`FIGURE block_cycles`) | bench `test=workload` |
| Full-size pass time | 572,222 cycles | 263,616 cycles (46.1%) | `make check-pass-time` |
| Static IR drop | 2% at 1.25 x peak (1.2% `me_core`, 0.4% top) | met on every net of both levels at 97.6 mW | runs 41 and 42, signoff `ir` |
| Acceptance 1 | isolation and 128 x 64 pair bit for bit | passes on the final netlists of both levels (384 of 384 vectors) | run 41, `make check-iso CHECK_VIEW=6_final` |
| Acceptance 2 | IR on both supplies, LVS | IR met on every net; LVS passes at both levels (12 of 12, 10 of 10) | runs 41 and 42, signoff `ir`, `lvs` |
| DRC | no violation | passes at both levels, the top with the kit's extra rules | runs 41 and 42, signoff `drc` |
| Four-state reset | no control output unknown | passes on the final netlists | `make check-xcheck CHECK_VIEW=6_final` |
| Mutants | 85% and 70% | pass at both levels; survivors listed below | signoff `mutants`, runs 41 and 42 |
| Coverage | 90% of lines and of branches | 99.6% of lines and 99.2% of branches | signoff `coverage` |

## Open items

Every miss of the signoff command stands in `signoff/pending` with its
figure. Beyond those:

- The partition's timing after the ECO depends on how every signal net
  routes again. Its repair cannot see the parasitics of the nets that it
  creates, and several drive-1 gates drive long wires across the throat, so
  one reroute moved such paths by 0.13 to 0.8 ns (`runs/14_outline_move.rst`).
  The clock stage's fanout split and the ECO's weak-driver buffers, further
  rounds and SRAM hold margin were added after run 41. On run 41's route
  the changed ECO gave +0.351 ns of setup and +0.085 ns of hold in the
  flow's own report (runs 44 and 45), and the signoff command's slack check
  passed on that database (+0.351 ns and +0.089 ns, run 46). The flow as
  committed has not been run end to end, nor through a clean-checkout
  `make signoff`.
- The first two clean checkouts were fast-forwarded during their builds by
  commits that no build stage reads (`runs/13_clean_checkout_signoff.rst`
  names them). Runs 41 and 42 ran on an unchanged clone.
- Runs do not repeat exactly at a fixed thread count on this machine: the
  working build of the same flow gave the partition +0.091 ns where the
  clean checkout gave +0.204 ns (flow reports).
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

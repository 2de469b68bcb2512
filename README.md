# Conilurus-ENC

Conilurus-ENC is the echo and near-end crosstalk (NEXT) canceller of a
four-pair 40 Gb/s twisted-pair PHY: 3.2 GBd PAM16 per pair over up to 30 m of
Cat 8 cable. It runs at 1,066.7 MHz in ASAP7, three symbols and three AFE
samples per cycle and lane. Each pair has a lane partition, `enc_lane`,
hardened once and placed four times. It holds a mesochronous TX FIFO, a short
adaptive FIR on its own pair's TX (echo) and on the three other pairs (NEXT)
adapted by sign-error LMS, the recombination of the long-tail replica, and a
decimator that returns a weighted block residual. The top, `enc_top`, holds
the port registers, the TX decimation by 48, the long-tail canceller (six
time-shared MAC columns on six 32x46 register files, 24 subband taps per
pair) and the management decoder.

![The routed die of the latest build (run top-26): four lanes at the corners, the centre column with the register files, keep-out at the south edge](runs/enc_top/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the design
review in `doc/design_review.rst`, integration notes in
`doc/integration.rst`, and every run that decided something in `runs/`
(table in `runs/README.rst`).

## Status

Work in progress: release 1.3, the same function and clock as release 1.2
at lower power, bounded at 19.36 mW per lane, 49.47 mW of the top's own
power and 142.2 mW for the die (`doc/plan.rst`, Release 1.3: power). It is
not released and not signed off at either level. The mainline holds
release 1.2's function, with two mends for a reset that one edge samples
(the short LMS's gradient and the rx port's cancelled-sample valid), the
lane's floorplan at the specified 58% and the top's column sized for its
52%. The ECO machinery of release 1.2 (`eco/`, `make eco` and its
configurations) has left the mainline.

The latest build is runs lane-20 and top-26 (`runs/reset_utilization.rst`),
made in one build folder from a clone of the mainline, stage by stage as
commits 13fc681 to 81e5203 landed, and finished by `make -j 2 signoff`
at commit a4bacfc; the top's sign-off ran again at commit 8c21d62, whose
`signoff/pending` lists its misses. Every stage's stamp matches the flow
inputs of commit 8c21d62. Lane-20 was made at commit 8dd6a9c; only a
comment of the lane's flow changed since, and lane-21, the lane built
again from its floorplan at commit 13fc681, equals it byte for byte
(databases, netlist, views; SPEF and GDS but for their dates). Figures:

- lane-20: SIGNOFF OPEN at `enc_lane`, with 25 checks passed and two
  misses listed in `signoff/pending`: hold in shift at FF -1.0 ps on
  `rx_por_n` into `rx_por_run`, and the die area, 10,541 um2 (152.496 x
  69.120 um) against the 10,300 um2 goal, which was set before the clock
  gates. Utilization 57.98% (floorplan check on the routed lane), 22.24 mW
  on the workload, setup +8.4 ps, IR drop 0.53%, mutants 90% and 90% in
  control, coverage 99.6% of lines and 97.4% of branches
  (`runs/enc_lane/signoff_lane20.txt`).
- top-26: SIGNOFF OPEN at `enc_top`, with 25 checks passed; routing, LVS,
  slew and IR drop (1.47%) pass. Listed in `signoff/pending`: hold at FF
  in func -1.0 ps on 5 endpoints (`u_tx_dist/lane_side`), hold in shift
  -2.0 ps at TT and -6.5 ps at FF on `mgmt_out_ready`, output hold in
  shift at FF -1.5 ps on `cancel3_valid`, clock slew at TT 73.8 ps against
  60 ps on 10 clock pins of the tail engine's column 3, and the die area,
  56,655.5 um2 (388.584 x 145.800 um) against 55,500 um2. Setup +16.5 ps,
  die 161.36 mW (`runs/enc_top/signoff_top26.txt`). The top's utilization
  is 51.22% on its routed database, under the specified 52% by more than
  the half point that the floorplan check allows: a miss, listed in
  `signoff/pending`. Hold buffers are 7.84% of the top's cell area (6,575),
  under the 8% limit.
- `make checks` on this build: 15 of 19 passed. Failed: the top's
  floorplan check (utilization 51.22%, its 38 other items pass), flat
  timing (the hold misses above: -1.0 ps at FF in func, -2.0 ps at TT and
  -6.5 ps at FF in shift), targets (the top's utilization 51.2%, and TT
  shift hold -8.8 ps by its own estimate) and the hold report (TT shift
  hold -2.01 ps on `mgmt_out_ready`). Every check's bad input failed as
  it must.

Release 1.3's earlier build (lane-19 and top-24, `make -j 2 signoff` at
commit 8625607, with the lane at 59%): lane SIGNOFF PASS at 22.26 mW,
setup +8.8 ps, hold +1.6 ps (`runs/power_trials.rst`); top SIGNOFF FAIL on
slack (setup -4.6 ps at SS on `mgmt_in_valid`, output hold in shift at FF
-36.8 ps on 72 of the rx cancel outputs, shift hold -7.6 ps on
`mgmt_out_ready`) and on slew (14 pins on AFE input nets routed round a
lane's edge), die 161.37 mW (release 1.2: 167.34 mW), 7,092 hold buffers
(8.41%, over the 8% limit) (`runs/enc_top/signoff_top24.txt`).

The power work so far: `scripts/power_breakdown.py` splits the workload
power of any stage's database by group, unit and register
(`runs/power_breakdown.rst`, with lane-19's routed lane). A third of the
lane is its clock network, and 35.2 mW of the top's own 54 mW is the
register files' Liberty clock-pin energy, which no measure here reaches.
The gates take 0.46 mW off the flops' clock pins of the lane; the lane's
tree (2.1 to 2.6 mW at global route in trials pt-3 and pt-4) is held by
the rx insertion, since the top's own rx portion leaves the lane about
222 ps of the 350 ps limit. At the top, the tree with leaf clusters and
no dummy loads took 2.84 mW off its own power at the tree stage (pt-10).
Each bound is missed after three attempts (`doc/plan.rst`, Measured so
far). The reference run of this RTL through release 1.1's flow (lane-16
and top-21, `make -j 2 signoff` at commit 7dd003d, `runs/reference.rst`)
gave a lane of 22.80 mW that failed on slew and die area, and a top that
did not route.

| Release 1.3 figure | Latest build (lane-20, top-26) | Release 1.3 (lane-19, top-24) | Release 1.2 (lane-eco-4, top-eco-4) | Reference (lane-16, top-21) |
|---|---|---|---|---|
| Lane power, sign-off | 22.24 mW | 22.26 mW | 22.78 mW | 22.80 mW |
| Lane by group (breakdown) | not broken down | clock buffers 3.83, gates 0.03, flop clock pins 3.23, registers 2.29, logic 9.73, hold buffers 0.06, other buffers 3.09 mW | not broken down | 3.96, 0.01, 3.69, 2.28, 9.71, 0.06, 3.10 mW |
| Die power, sign-off | 161.36 mW, SIGNOFF OPEN | 161.37 mW, not signed off | 167.34 mW | no sign-off |
| Top's own power | 54.42 mW (the same reckoning) | 54.32 mW (sign-off's total less lanes and 18 mW) | 58.2 mW | no sign-off |
| Lane cell area, die, utilization | 5,944.5 um2, 10,541 um2, 57.98% | 5,906.3 um2, 10,269 um2, 59.1% (misses 58%) | 5,853.2 um2, 10,269 um2, 58.6% (misses 58%) | 5,930.6 um2, 10,600 um2, 57.5% |
| Top die | 388.584 x 145.800 um (56,655.5 um2), 51.22% utilization (misses 52%) | 388.152 x 141.480 um (54,915.7 um2) | 390.74 x 141.48 um | 388.15 x 145.80 um |
| Worst setup, hold (lane) | +8.4 ps, -1.0 ps | +8.8 ps, +1.6 ps | +5.1 ps, +1.1 ps | +6.7 ps, +1.5 ps |
| Worst setup, hold (top) | +16.5 ps, -6.5 ps | -4.6 ps, -36.8 ps | +12.2 ps, +1.9 ps | not routed |
| Static IR drop | lane 0.53%, top 1.47% | lane 0.45%, top 1.50% | 0.44%, 1.49% | lane 0.45% |
| Hold buffers (share of cell area) | lane 454 (0.56%), top 6,575 (7.84%) | lane 485 (0.60%), top 7,092 (8.41%, over the 8% limit) | lane 0.6%, top 5,042 (5.89%) | lane 524 (0.6%) |
| Own checks (`make checks`) | 15 of 19; the top's floorplan check, flat timing, targets and hold report fail on the top | 13 of 16; flat timing, targets and hold report fail on the top | all | not run |

Figures from the sign-off runs named (`runs/enc_lane/signoff_lane20.txt`, `runs/enc_lane/signoff.txt`,
`runs/enc_top/signoff_top26.txt`, `runs/enc_top/signoff_top24.txt`, `runs/reference.rst`), from the
power breakdown of lane-19's routed lane (`runs/power_breakdown.rst`, the
reference's from lane-16) and from the build's `make checks` (hold
report and targets, `runs/power_trials.rst`). The SLVT share of release
1.3 is not yet tabled.

![The routed lane of the latest build (run lane-20)](runs/enc_lane/layout.png)

![The routed top of release 1.3's build (run top-24, not signed off): the four lanes, the centre column with the six register files and the keep-out at the south edge](runs/enc_top/layout_top24.png)

Release 1.2 is built by `make -j 2 eco` at commit 0f8f2a8 and release 1.1
by `make -j 2 signoff` at commit 361f32e. The bench that sign-off's
`lock` check compares is now release 1.2's bench in the mainline, so a
sign-off at either commit also fails `lock` on the bench's files, which
says nothing of those releases.

Release 1.2 adds the window shift that DR-24 called for: `lane_ctrl[8:6]`
moves the echo and NEXT windows by -3 to 3 symbols, so that both hold a
drift of the rx phase of one period either way (`review-phase` passes;
`review-phase-1.1` shows that release 1.1 does not). It was a functional
ECO on release 1.1's routed lane, which added 569 cells without moving or
removing any and routed the lane again (`runs/eco_window.rst`). One `make
-j 2 eco` from a clean checkout of commit 0e208ab on an empty build (runs
lane-eco-4 and top-eco-4, 2 h 30 min) gave SIGNOFF PASS at `enc_lane-eco`
and `enc_top-eco`, and `make eco-checks` passed 5 of 5 (scan shift through
every chain, four-state run, flat timing in both modes, targets, hold
report); the shift-mode proof then passed on the routed ECO as a sixth
step. A second `make -j 2 eco` from a clean checkout of commit 0f8f2a8
(runs lane-eco-5 and top-eco-5) passed both sign-offs again with the same
figures and `make eco-checks` 6 of 6; `signoff run --release` on that
build passes at both ECO configurations (`runs/release.rst`).

![The ECO'd lane (run lane-eco-4): the 569 cells that release 1.1's lane lacks in black, beside the FIR and LMS they feed](runs/enc_lane/layout_eco.png)

Release 1.1 stays what `make -j 2 signoff` builds: both levels signed off
(runs lane-15 and top-20), and its own checks passed all 16 steps
(`runs/signoff_top20.rst`). A `make -j 2 signoff` from a clean checkout of
commit 361f32e on an empty build reproduced it at one commit
(`runs/release.rst`).

Release 1.0 (commit bc30cd2, runs lane-12 and top-17) shipped the lane
signed off and the top not signed off; `runs/closure_top18.rst` gives the
fixes that closed the top.

Release 1.1's RTL was frozen at commit a4cd63c, and release 1.2's change
(the review finding DR-24) stood as a patch beside it until release 1.2's
function became the mainline.

The figures below are release 1.1's, from runs lane-15 and top-20 and
their sign-off and `make checks` runs (commits 12434cc to 417af85, as
above), from `signoff` runs of the RTL of commit a4cd63c, and from runs
ci-3 (commit 43ab999) and ci-4 (commit 37cc2ba). Release 1.2's are in the
second table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cancelled samples per lane | 3.2 GS/s | 3.2 GS/s, all four lanes | bench `+test=workload` |
| Short-FIR adaptation loop | at most 5 cycles | 4 registers | plan, bench `+test=adapt` |
| TX latency, port to FIR | at most 8 cycles, equal after every reset | 6 cycles and the rx phase, equal after tx, rx and combined resets | bench `+test=phase`, `review-tests` |
| Cells per lane (`ECHO_TAPS` 8 to 16) | about 27,000 | 38,043 synthesized, 41,675 routed at `ECHO_TAPS` 8 | lane-15 |
| Cells of the top's own logic | about 18,000 | 38,000 synthesized, 46,651 routed | top-20 |
| Die area | at most 10,300 um2 (lane), 55,500 um2 (die) | 10,269 um2, 55,282 um2 | lane-15, top-20 sign-off |
| Outline | about 2.7 to 1 | 390.74 x 141.48 um (2.76) | top-20 |
| Utilization | lanes 58%, top 52% | lane 57.6%, top 53.3% routed (misses the top's 52%) | lane-15, top-20 targets |
| Channel between lanes | at most 10 um | 7.6 um, both channels | top-20 targets |
| SLVT share | at most 32% of cells | lane 9.7%, top 0.5% | lane-15, top-20 |
| Setup and hold, every mode and corner | met | lane setup +5.2 ps, hold +0.1 ps; top setup +13.3 ps, hold +1.9 ps (shift, FF), +3.1 ps (func, FF); flat: setup +5.2 ps, hold +2.2 ps (func) and +1.9 ps (shift) at FF | lane-15 and top-20 sign-off, flat (`runs/enc_top/flat_timing.txt`) |
| Clock skew | 80 ps in a lane domain, 100 ps for tx_clk | flat at SS: tx_clk 58.2 ps across the hierarchy, rx domains 28.4 to 31.2 ps | top-20 and lane-15 flat |
| Insertion delay | rx_clk 350 ps, tx_clk 595 ps to lane flops | flat at SS: tx_clk 430.3 ps, rx_clk at most 317.2 ps | top-20 and lane-15 flat |
| Hold buffers | under 8% of cell area per level | lane 0.6%, top 5.9% | lane-15 and top-20 targets |
| Worst hold at TT, both modes | met | lane +9.8 ps in both modes; top +17.0 ps in func, +10.3 ps in shift at sign-off (+11.7 ps in the targets check) | lane-15 and top-20 sign-off and targets (`runs/targets.txt`) |
| Static IR drop | 0.7% lane, 1.8% top (2.5% per rail) | lane 0.44% at 22.1 mW; top 1.44% on VDD, 1.33% on VSS at 164.5 mW | lane-15 and top-20 sign-off |
| Slew | 320 ps | met at both levels; top's worst 309.8 ps at SS | lane-15 and top-20 sign-off |
| Routing, DRC and LVS | clean | clean at both levels (DRC on the deck's windows) | lane-15 and top-20 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | lane 90% and 100%, top 90% and 100% | `signoff` mutants |
| Coverage, lines and branches | 90% | lane 99.5% and 96.8%, top 99.5% and 98.5% | `signoff` coverage |
| CI time | 20 minutes | 9.9 minutes on an idle machine (14.6 minutes under load in ci-3) | ci-4 (commit 37cc2ba), ci-3 |

Release 1.2 against release 1.1, from runs lane-eco-4 and top-eco-4 and
their sign-off and `make eco-checks` runs (`make -j 2 eco` at commit
0e208ab), and the model and bench runs named:

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Drift of the rx phase held, both windows | one period either way | 1.00 period either way; residual within +0.2 dB of the nominal phase | 0.12 period; +25.5 dB at half a period | `review-phase`, `review-phase-1.1` |
| TX latency, port to FIR | at most 8 cycles, equal after every reset | 6 cycles and the rx phase at every shift | 6 cycles and the rx phase | bench `+test=phase`, `+test=window` |
| Cancelled word of TX word t | (interface) | rx edge t+11 | rx edge t+10 | bench, all runs |
| Cells added per lane, start cells moved | plan's estimate about 560; 0 moved | 569 added (174 flops), 0 moved, 0 removed, 29 resized | | lane-eco-4 sign-off (frozen) |
| Setup and hold, every mode and corner | met | lane setup +5.1 ps (func, SS), hold +1.1 ps (shift, FF), +10.2 ps at TT; top setup +12.2 ps, hold +1.9 ps (shift, FF), +3.1 ps (func, FF); flat: setup +4.7 ps, hold +3.1 ps (func) and +1.9 ps (shift) at FF | lane +5.2 ps, +0.1 ps; top +13.3 ps, +1.9 ps; flat +5.2 ps, +2.2 ps, +1.9 ps | lane-eco-4, top-eco-4 sign-off, flat (`make eco-checks`) |
| Lane cell area, utilization | lanes 58% | 5,853.2 um2, 58.6% (misses 58%) | 5,747.6 um2, 57.6% | lane-eco-4 sign-off, targets |
| Power, static IR drop | 0.7% lane, 1.8% top | lane 22.78 mW, 0.44%; top 167.34 mW, 1.49% | lane 22.08 mW, 0.44%; top 164.54 mW, 1.44% | lane-eco-4, top-eco-4 sign-off |
| Scan shift, every chain | (own check) | 4 lane chains of 933, 962, 925, 882 flops, 20 at the top, shifted through | 4 and 20 | `make eco-checks` (scan) |
| Mutants caught, coverage | 85% of 30, 70% of 20; 90% | lane 90% and 100%, 99.6% and 97.3%; top 90% and 100%, 99.5% and 98.6% | as above | `signoff` on the ECO configurations |
| CI time | 20 minutes | 13.2 minutes under load | 9.9 minutes | ci-5 |


Closed: the specification, interface and review table with the review of
the late architecture changes (DR-24 to DR-27); the bit-exact model and
its convergence study; the full RTL of both levels; the testbench (eleven
runs at both levels, mutant and coverage bars met); the constraints of
both modes with the proofs of the shift-mode exceptions; both levels
from synthesis to a signed-off GDS by `make -j 2 signoff` from an empty
build, with the routed lane's
abstract, a power grid within its IR share, the rx channels kept for
their port registers, and hold and setup met in both modes at every
corner, flat as well; the hand-off views and folder (`make views`,
`make handoff`), the hold report and the integration notes. Release 1.2:
the window shift of DR-24 specified and reviewed again (DR-28 to DR-35),
the model, vectors, RTL patch and bench patch, the ECO script on the
routed lane, both ECO configurations signed off from one clean `make -j 2
eco`, its own checks, and the release bars at both.

Open: release 1.3 (power) is in progress, as above; `signoff/pending`
holds its three power bounds, both die-area goals and the latest build's misses. Release 1.2's ECO routed every net of the lane again from
the ECO's placement (22,233 nets on new tracks, `runs/eco_window.rst`).
An incremental routing mode of that ECO, built after the release as run
lane-eco-6 at commit 4c12771, routed clean with 1,461 nets rerouted but
missed hold in shift at FF by 2.6 ps on `afe_data[17]` and was not
signed off; it left the mainline with the rest of the ECO machinery.

Known weaknesses:

- Release 1.3 work: four mutants in the new gates' enables survive. Three
  hold a gate open (an enable stuck at 1), which changes no port. The
  fourth removes the rx reset from the enable of the recombination's
  replica registers, so an rx reset would leave R(k) and R(k+1) as they
  were, and the locked bench does not see it. The project's own bench
  `tests/own/replica_reset_tb.sv`, an `[[extra_bench]]` at both levels,
  fails on a copy with that fault (`make own-tests`,
  `tests/own/README.rst`). `doc/integration.rst` still gives release
  1.1's counts of gated flops.
- None of the locked bench's tx resets takes effect one edge after a
  management word moves, so a lost reset of `request_valid` in the
  request port register (`rtl/top/enc_port_regs.sv`) shows only in the
  project's own bench `tests/own/request_reset_tb.sv`, an
  `[[extra_bench]]` at the top level, which fails on a copy with that
  fault (`make own-request-reset-bad`, `tests/own/README.rst`).

- Both levels are larger than planned: at `ECHO_TAPS` 8, the accepted value
  nearest the plan, a lane has 1.5 times and the top twice the planned
  cells (`doc/plan.rst`, Size).
- Release 1.1: eight echo taps hold only 0.12 of a period of rx phase
  drift after power-on (DR-24, serious); with this model channel's hybrid
  echo a move of three taps costs 14.3 dB of residual
  (`runs/model_convergence.rst`). Release 1.2 closes it.
- Release 1.2: a `window_shift` write leaves every coefficient in its tap,
  so timing recovery must move them over the management interface with
  each one-symbol step (DR-28); with that procedure the residual is about
  30 dB up for the first 64 cycles and back within 3 dB after 256
  (`review-shift`). A shift and an offset must be chosen together, and
  both written again after every rx reset (DR-31, DR-33).
- Hold margins are thin: +0.1 ps in the lane (shift, FF, `afe_data[6]`),
  +1.9 ps at the top (shift, FF, `mgmt_out_ready`), +2.2 ps flat in the
  lanes' FIFOs at FF; in release 1.2 +1.1 ps in the lane (shift, FF,
  `afe_data[17]`), whose input wires the ECO's routing changed. Each meets its limit with the clock uncertainty
  already counted; none is a margin for a later change.
- The lanes' scan outputs are the top's worst outputs at SS (+14.8 ps on
  the views), and the lanes' timing views read 8.1 ps better than flat
  timing on such a path in top-19.
- The lane's tx tree takes 172 ps of the 595 ps, 23 ps more than its
  planned share, because the FIFO words sit behind clock gates.
- The tx boundary registers (distribution and return capture) sit 38.3 ps
  before the lanes' mean register arrival at SS in top-20, against the
  plan's 30 ps (top-17: 51.7 ps); sign-off's port-skew check passes.
- Release 1.2 routes the whole lane again (22,233 nets on new tracks), so
  no metal of release 1.1's lane is kept (the incremental mode keeps all
  but 1,461 nets, but misses hold by 2.6 ps, above); its top keeps release 1.1's
  abstract LEF, against which it was laid out, and the ECO'd lane's covers
  are judged only by DRC and LVS of the merged GDS.
- The register files have a typical-only Liberty, so every figure through
  them is an estimate.
- Three mutants at each level survive; `tb/README.rst` gives each reason.
- Three review tests fail and stay in as listed misses (DR-24 to DR-26,
  `make review-tests`); the interface now states DR-25 and DR-26.
- The shift-mode proof covers shift cycles only. In the capture cycle after
  a scan load the FIFO read registers and the synchronizer stages can
  capture unknown values, so test patterns must mask them.
- DRC runs on 120 of the die's 600 windows, which the deck draws; the
  other windows are not checked.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through global placement, the top's synthesis,
`signoff run --early` at both levels, and the proof of the lane's
shift-mode exceptions, side by side on at most eight threads under
`build/ci`. The floorplan check (`scripts/check_floorplan.py`) runs in CI
on the lane's flow settings and its globally placed database
(`3_3_place_gp.odb`: layers, pins, chains; utilization is printed but
judged only on the routed lane), and on the top's flow settings alone
(routing layer and `TOP_UTILIZATION`), since CI builds no top floorplan.
Each has a bad input that it must fail. It took 9.9 minutes in run ci-4
on an otherwise idle machine and 14.6 minutes in run ci-3
(`runs/ci_time.rst`). Run ci-6 on commit 699f105, with the clock gates,
passed 12 of 12 steps in 21.3 minutes on a loaded machine (load 12 to
15), over the 20-minute aim; an idle machine was not measured. Run ci-8,
`.ci/run` on a fresh clone of commit 0743fa2 with an empty HOME, passed
14 of 14 steps in 16.6 minutes on an otherwise idle machine.

`make -j 2 signoff` builds both levels from a clean checkout to GDS, the
lane's sign-off running beside the top's flow, then the top's sign-off and
the project's own checks (`make checks`: the floorplan check on both
routed levels, `6_final.odb` of the lane and of the top, with utilization
judged, and a turned register file and a wire in the top's keep-out that it
must fail; four-state run, scan
shift through every chain, targets, flat timing in both modes, the
shift-mode proofs, the feed points and the hold report). On this machine, in runs lane-15
and top-20, the lane's flow took 64 minutes and its views one more, the
top 58 minutes from synthesis to GDS (detailed routing 31 of them at 8
threads) and its sign-off 20, and the checks 34. Other targets: `make model`, `make lane-final
lane-views`, `make top-cts top-route top-final`, with databases saved after
each stage under `build/`; `make top-clock-typical` (the top's clock report at TT); `make views` and `make handoff` (the hand-off
folder with its manifest, `doc/integration.rst`); `make review-tests`;
`make own-tests` (the own benches on the RTL and on the copy that each
must fail);
`make power-breakdown LEVEL=enc_lane ODB=... [SPEF=...] OUT=...` (the
workload power of any stage's database of either level by group and by
unit, then by register with each register's share of cycles in which any
bit changes, hold buffers by the pins their cones end on, and clock cells
by clock and master, from a gate-level run of the workload bench on that
database's netlist, and `make power-breakdown-bad`, which must fail on
broken SAIF files).

Tools that the project needs, all on the machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The flow uses the ASAP7 kit
under `$FLOW_HOME/platforms/asap7`. `build/` is a link to a folder under
`/var/cache`, made by hand and not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the register-file model |
| `model/` | the bit-exact Python model, vector generator and convergence study |
| `tests/cases/` | vectors generated by the model; `tests/fourstate/` the four-state bench; `tests/own/` benches of the project's own beside the locked one |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and the project's hooks, by level |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

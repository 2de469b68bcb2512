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

![The routed die (run top-17): four lanes at the corners, the centre column with the register files, keep-out at the south edge](runs/enc_top/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the design
review in `doc/design_review.rst`, integration notes in
`doc/integration.rst`, and every run that decided something in `runs/`
(table in `runs/README.rst`).

## Status

Release 1.0 rests on one `make -j 2 signoff` from an empty build (runs
lane-12 and top-17, `runs/clean_signoff.rst`), which ended at commit
bc30cd2. In it the lane, `enc_lane`, is **signed off**: SIGNOFF PASS, and
`signoff run --release` passes too (`runs/release.rst`). The top,
`enc_top`, is **not signed off**: its sign-off gave SIGNOFF FAIL on DRC,
with routing, LVS, slack and electrical open, so the design as a whole is
not signed off and release 1.0 ships the top as not signed off. Its open
items, each in `signoff/pending` with its figure:

- one net (net4768) at the east edges of two lanes, four routing markers,
  one LVS short to VDD and VSS and two M6 bends, where the lanes' tx pins
  sit on M4 at a 0.192 um pitch;
- hold at FF, -4.1 ps on one register-file input, in both modes;
- slew at SS on six pins of four AFE input nets (worst 429 ps), where the
  hold repair put a buffer first at the end of the pin's crossing of the
  lane.

Since release 1.0 the flow has fixes at the cause of all three classes
(`runs/closure_top18.rst`): the lane's abstract now covers its pin edges
out to the edge, so that the top no longer routes in a strip beside the
lanes' pins; the top's hold repairs keep each port net to its port buffer;
the Vt ECO now finds bus registers, which it passed over before (its
record had said that the register-file path had no cell to swap); and a
hold ECO with delay buffers follows it for a miss that no swap mends. The
lane signs off again with the new abstract (lane-14, SIGNOFF PASS). The
top built on it (top-19, commit 078956b) routed with no detailed-routing
violation, and on its extracted routes met setup by 7.1 ps and hold by
1.1 ps with no pin over the slew limit, and reached its GDS
(`runs/enc_top/layout_top19.png`). Its sign-off run found nothing under
top-17's routing, LVS, slack and electrical rows, which are therefore
removed from `signoff/pending`; its DRC check and `make checks` had not
ended when the work stopped, so top-19 has no sign-off verdict yet and is
not signed off. A first try that covered the lanes' whole
outline (top-18) pushed the top's bus nets onto M6 over the lanes and was
stopped in detailed routing at 273 markers. None of these top runs has a
sign-off verdict, so the figures below for the top remain top-17's.

The RTL is frozen at commit a4cd63c. No run has called for an RTL change
since; a change needs a reason from a report, a review or a failing test,
named in its commit message.

The figures below come from runs lane-12 and top-17 and their sign-off
runs (commit bc30cd2 on the build of commits 176d55a to bc30cd2), from
`signoff` runs of the RTL of commit a4cd63c, and from run ci-3 (commit
43ab999). The own checks (`make checks`) ran in that run on lane-12 and
top-17: 15 of 16 pass (four-state runs, scan shift through all 20 chains,
targets at both levels, both shift proofs, feed points, hold report, and
every bad-input run); flat timing fails on the one hold path below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cancelled samples per lane | 3.2 GS/s | 3.2 GS/s, all four lanes | bench `+test=workload` |
| Short-FIR adaptation loop | at most 5 cycles | 4 registers | plan, bench `+test=adapt` |
| TX latency, port to FIR | at most 8 cycles, equal after every reset | 6 cycles and the rx phase, equal after tx, rx and combined resets | bench `+test=phase`, `review-tests` |
| Cells per lane (`ECHO_TAPS` 8 to 16) | about 27,000 | 38,043 synthesized, 41,675 routed at `ECHO_TAPS` 8 | lane-12 |
| Cells of the top's own logic | about 18,000 | 38,000 synthesized, 46,275 routed | top-17 |
| Die area | at most 10,300 um2 (lane), 55,500 um2 (die) | 10,269 um2, 55,282 um2 | lane-12, top-17 sign-off |
| Outline | about 2.7 to 1 | 390.74 x 141.48 um (2.76) | top-17 |
| Utilization | lanes 58%, top 52% | lane 57.6%, top 53.0% routed | lane-12, top-17 targets |
| Channel between lanes | at most 10 um | 7.6 um, both channels | top-17 targets |
| SLVT share | at most 32% of cells | lane 9.7%, top 0.6% | lane-12, top-17 |
| Setup and hold, every mode and corner | met | lane met (setup +5.2 ps, hold +0.1 ps); top setup +15.3 ps, hold **missed** at FF by 4.1 ps in both modes on one register-file input (`u_column1` `wdata_in[42]`), scan outputs +0.3 ps; flat: every mode and corner met but that same path (-4.1 ps at FF), lanes' hold +2.2 ps at FF | lane-12 and top-17 sign-off, flat (`runs/enc_top/flat_timing.txt`) |
| Clock skew | 80 ps in a lane domain, 100 ps for tx_clk | flat at SS: tx_clk 53.0 ps across the hierarchy, rx domains 28.7 to 30.7 ps | top-17 and lane-12 flat |
| Insertion delay | rx_clk 350 ps, tx_clk 595 ps to lane flops | flat at SS: tx_clk 442.8 ps, rx_clk at most 300.4 ps | top-17 and lane-12 flat |
| Hold buffers | under 8% of cell area per level | lane 0.58%, top 5.50% | lane-12 and top-17 hold report |
| Worst hold at TT, both modes | met | lane +9.75 ps in both modes; top +15.5 ps in func and +11.7 ps in shift at sign-off, +15.5 and +8.2 ps in the hold report | lane-12 and top-17 hold report (`runs/hold_report.txt`) and sign-off |
| Static IR drop | 0.7% lane, 1.8% top (2.5% per rail) | lane 0.44% at 22.1 mW; top 1.44% on VDD, 1.33% on VSS at 164.6 mW | lane-12 and top-17 sign-off |
| Slew | 320 ps | lane met; top **missed** on 6 pins at SS (worst 429 ps) and 1 at TT | lane-12 and top-17 sign-off |
| Routing, DRC and LVS | clean | lane clean; top 4 markers, 2 DRC (M6 bends) and one short (VDD and VSS to net4768), all on one net | lane-12 and top-17 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | lane 90% and 100%, top 90% and 100% | `signoff` mutants |
| Coverage, lines and branches | 90% | lane 99.5% and 96.8%, top 99.5% and 98.5% | `signoff` coverage |
| CI time | 20 minutes | 14.6 minutes | ci-3 |

Closed: the specification, interface and review table with the review of
the late architecture changes (DR-24 to DR-27); the bit-exact model and
its convergence study; the full RTL of both levels; the testbench (eleven
runs at both levels, mutant and coverage bars met); the constraints of
both modes with the proofs of the shift-mode exceptions; both outlines at
the specified utilization; the lane from synthesis to a signed-off GDS;
the top routed to GDS by `make -j 2 signoff` from an empty build, with the
routed lane's abstract, a power grid within its IR share, M6 straps and
port pins clear of each other at the die's edges, the rx channels kept
for their port registers, and shift hold met on every port; the hand-off
views and folder (`make views`, `make handoff`), the hold report and the
integration notes.

Open, each in `signoff/pending`: top-17's DRC markers, until top-19's DRC
check is seen, and flat timing, until `make checks` runs on top-19; the top
is not signed off until a whole sign-off run of a top built with the
fixes gives SIGNOFF PASS.

Known weaknesses:

- Both levels are larger than planned: at `ECHO_TAPS` 8, the accepted value
  nearest the plan, a lane has 1.5 times and the top twice the planned
  cells (`doc/plan.rst`, Size).
- Eight echo taps hold only 0.12 of a period of rx phase drift after
  power-on (DR-24, open, serious); with this model channel's hybrid echo
  a move of three taps costs 14.3 dB of residual
  (`runs/model_convergence.rst`).
- The lane's tx tree takes 172 ps of the 595 ps, 23 ps more than its
  planned share, because the FIFO words sit behind clock gates.
- The tx boundary registers (distribution and return capture) sit 51.7 ps
  before the lanes' mean register arrival at SS in top-17, against the
  plan's 30 ps (top-15: 58.7 ps); sign-off's port-skew check passes.
- The register files have a typical-only Liberty, so every figure through
  them is an estimate.
- Three mutants at each level survive; `tb/README.rst` gives each reason.
- Three review tests fail and stay in as listed misses (DR-24 to DR-26,
  `make review-tests`); the interface now states DR-25 and DR-26.
- The shift-mode proof covers shift cycles only. In the capture cycle after
  a scan load the FIFO read registers and the synchronizer stages can
  capture unknown values, so test patterns must mask them.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through global placement, the top's synthesis,
`signoff run --early` at both levels, the floorplan check and the proof of
the lane's shift-mode exceptions, side by side on at most eight threads
under `build/ci`. It took 14.6 minutes in run ci-3 (`runs/ci_time.rst`).

`make -j 2 signoff` builds both levels from a clean checkout to GDS, the
lane's sign-off running beside the top's flow, then the top's sign-off and
the project's own checks (`make checks`: four-state run, scan shift through
every chain, targets, flat timing in both modes, the shift-mode proofs,
the feed points and the hold report). On this machine the lane took
75 minutes, the top about three hours with its sign-off (run top-17,
whose edge ECO ran twice), and the checks about 40 minutes. Other targets: `make model`, `make lane-final
lane-views`, `make top-cts top-route top-final`, with databases saved after
each stage under `build/`; `make views` and `make handoff` (the hand-off
folder with its manifest, `doc/integration.rst`); `make review-tests`.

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
| `tests/cases/` | vectors generated by the model; `tests/fourstate/` the four-state bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and the project's hooks, by level |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

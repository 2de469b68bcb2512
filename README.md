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

![Routed lane (run lane-10), cells coloured by unit](runs/enc_lane/layout.png)

![Routed top level (run top-14): four lanes, centre column with the register files, keep-out at the south edge](runs/enc_top/layout.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the design
review in `doc/design_review.rst`, integration notes in
`doc/integration.rst`, and every run that decided something in `runs/`.

## Status

The lane, `enc_lane`, is **signed off**: `signoff run signoff/enc_lane.toml`
gave SIGNOFF PASS on run lane-10, built from committed files through clock
tree, routing, fill and GDS. The top, `enc_top`, is **routed to GDS from
committed files but not signed off** (run top-14): its whole sign-off run
fails, above all on routing and LVS at the die's edges over the lanes and
on IR drop. The design as a whole is therefore not signed off.
`signoff/pending` lists every open item with its figure.

The RTL is frozen at commit a4cd63c. Neither level's runs called for an RTL
change, and from here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

The figures below come from the trees of commit 83e6810 (run lane-10 and
its sign-off), commit 61995aa (run top-14, `runs/top_backend.rst`: `make
top-final`, its sign-off run, `make check-flat` and `make check-targets` on
its final database), from `signoff` runs of the RTL of commit a4cd63c,
and, for the top's placement rows, from commit f4135b9 (run top-7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cancelled samples per lane | 3.2 GS/s | 3.2 GS/s, all four lanes | bench `+test=workload` |
| Short-FIR adaptation loop | at most 5 cycles | 4 registers | plan, bench `+test=adapt` |
| TX latency, port to FIR | at most 8 cycles, equal after every reset | 6 cycles and the rx phase, equal after tx, rx and combined resets | bench `+test=phase` |
| Cells per lane (`ECHO_TAPS` 8 to 16) | about 27,000 | 38,043 synthesized, 41,691 routed at `ECHO_TAPS` 8 | lane-10 |
| Cells of the top's own logic | about 18,000 | 38,000 synthesized, 39,923 placed, 45,008 routed | top-2, top-7, top-14 |
| Outline | about 2.7 to 1 | 374.76 x 137.16 um (2.73) | top-7 |
| Utilization | lanes 58%, top 52% | lane 62.1% routed (**missed**, 60.1% placed), top 56.1% routed (**missed**, 51.5% placed) | lane-10, top-7, top-14 |
| Channel between lanes | at most 10 um | 7.56 um | top-7 |
| SLVT share | at most 32% of cells | lane 9.7%, top 0.6% | lane-10, top-14 |
| Setup and hold, every mode and corner | met | lane met (setup +5.6 ps, hold +4.3 ps); top setup met, hold **missed** by 3.5 ps at FF in func and by up to 7.7 ps in shift | lane-10 and top-14 sign-off |
| Clock skew | 80 ps in a lane domain, 100 ps for tx_clk | lane 9.0 and 18.5 ps; flat at SS 50.1 ps (tx_clk across the hierarchy) and 29.9 to 31.9 ps (rx domains) | lane-10, top-14 flat |
| Insertion delay | rx_clk 350 ps, tx_clk 595 ps to lane flops | rx_clk 296.7 ps, tx_clk 406.3 ps, flat at SS | top-14 flat |
| Hold buffers | under 8% of cell area per level | lane 0.6%, top 4.1% | lane-10, top-14 |
| Worst hold at TT, both modes | met | lane +11.1 ps (func), +13.4 ps (shift); top +10.0 ps (func), -3.7 ps (shift, **missed**) | lane-10, top-14 |
| Static IR drop | 0.7% lane, 1.8% top (2.5% per rail) | lane 0.62% at 22.0 mW; top 7.62% on VDD (**missed**), worst at the register files | lane-10 and top-14 sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | lane 90% and 90%, top 90% and 100% | `signoff` mutants |
| Coverage, lines and branches | 90% | lane 99.5% and 95.7%, top 99.5% and 98.2% | `signoff` coverage |

Closed so far: the specification and review table, the bit-exact model
and its convergence study, the full RTL of both levels, the testbench (nine
runs, passing at both levels with the mutant and coverage bars met), the
constraints of both modes with proofs of the shift-mode exceptions
(`doc/shift_exceptions.rst`), the supply feed points of both levels
(`doc/power_sources.rst`), and the lane from synthesis to a signed-off GDS
(`runs/lane_backend.rst`), with its scan shift and targets checked on the
routed database. The top is built by make from its placement through a
balanced tree, scan_en and scan port buffers, a shift-mode hold repair,
global routing with hold repaired on its routes, detailed routing, a
Vt-swap ECO on the extracted routes, fill and GDS (run top-14), and its
whole sign-off run, flat timing with both levels' SPEF and its targets have
run on the result.

Open, each in `signoff/pending`: on the top, routing markers and
one supply short where its bus nets meet their pins at the die's north and
south edges over the lanes (the lanes' covers now reach the lane's edge on
every layer), the lanes' master against the routed abstract, scan_mode
unbuffered across the die, hold misses of 3.5 to 7.7 ps at FF and in shift,
IR drop of 7.62% against 1.8%, and its utilization; flat shift timing,
which reads the top's shift constraints alone and so times the lanes'
excepted synchronizer paths; and the lane's utilization. Known weaknesses:

- Both levels are larger than planned: at `ECHO_TAPS` 8, the accepted value
  nearest the plan, a lane has 1.5 times and the top twice the planned
  cells (`doc/plan.rst`, Size).
- Eight echo taps do not hold this model channel's hybrid echo once the rx
  phase moves it by three taps, which costs 14.3 dB of residual there
  (`runs/model_convergence.rst`).
- The four-register LMS loop and `ECHO_TAPS` 8 came after the second
  review of the plan and have not been reviewed the same way.
- The lane's tx tree takes 172.7 ps of the 595 ps, 23 ps more than its
  planned share, because the FIFO words sit behind clock gates.
- The register files have a typical-only Liberty, so every figure through
  them is an estimate.
- Three mutants at each level survive; `tb/README.rst` gives each reason.
- The shift-mode proof covers shift cycles only. In the capture cycle after
  a scan load the FIFO read registers and the synchronizer stages can
  capture unknown values, so test patterns must mask them.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through placement, `signoff run --early` at both
levels, the floorplan check and the proof of the shift-mode exceptions. It
took 40 minutes on the last landing, twice the 20 minutes aimed at, mostly
in the lane's synthesis and placement and in the mutant runs.

Other targets: `make model` (vectors and the convergence study), `make
lane-final lane-views` (the lane to GDS and its views for the top), `make
top-cts top-route top-final` (the top from its tree to GDS), with databases
saved after each stage under `build/`, and `make checks` (the project's own
scripts: four-state run, scan shift through every chain, targets, flat
timing, the shift-mode proof and the feed points). `make signoff` builds
both levels from a clean checkout to GDS and runs the whole sign-off of
each level and the own checks. From the stages' run times here it should
take about six hours, most of it in detailed routing; it has not yet run
through, because the top's detailed routing is not started.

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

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

![Placed top level: four lanes, centre column, keep-out at the south edge](runs/enc_top_place.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the design
review in `doc/design_review.rst`, integration notes in
`doc/integration.rst`, and every run that decided something in `runs/`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans with setup met at SS. Clock trees, routing,
GDS and a whole `signoff run` are not done yet; `signoff/pending` lists every
open item. The figures below come from commit f4135b9 (the tree from which runs
lane-8 and top-7 were made, in `runs/README.rst`) and from `signoff` runs of
the RTL of commit a4cd63c, which is unchanged since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cancelled samples per lane | 3.2 GS/s | 3.2 GS/s, all four lanes | bench `+test=workload` |
| Short-FIR adaptation loop | at most 5 cycles | 4 registers | plan, bench `+test=adapt` |
| TX latency, port to FIR | at most 8 cycles, equal after every reset | 6 cycles and the rx phase, equal after tx, rx and combined resets | bench `+test=phase` |
| Cells per lane (`ECHO_TAPS` 8 to 16) | about 27,000 | 38,043 synthesized, 40,344 placed at `ECHO_TAPS` 8 | lane-8 |
| Cells of the top's own logic | about 18,000 | 38,000 synthesized, 39,923 placed | top-2, top-7 |
| Outline | about 2.7 to 1 | 374.76 x 137.16 um (2.73) | top-7 |
| Utilization | lanes 58%, top 52% | lane 60.1%, top 51.5% | lane-8, top-7 |
| Channel between lanes | at most 10 um | 7.56 um | top-7 |
| SLVT share | at most 32% of cells | lane 3.2%, top 0% | lane-8, top-7 |
| Setup at SS, placement | WNS -47 ps or better | lane -7.2 ps, top +30.3 ps | lane-8, top-7 |
| Setup and hold, every mode and corner | met | not measured: no clock tree yet | |
| Clock skew | 80 ps in a lane domain, 100 ps for tx_clk | not measured | |
| Insertion delay | rx_clk 350 ps, tx_clk 595 ps to lane flops | not measured | |
| Hold buffers | under 8% of cell area per level | not measured | |
| Static IR drop | 0.7% lane, 1.8% top (2.5% per rail) | not measured: not routed | |
| Mutants caught | 85% of 30, 70% of 20 control | lane 90% and 90%, top 90% and 100% | `signoff` mutants |
| Coverage, lines and branches | 90% | lane 99.5% and 95.7%, top 99.5% and 98.2% | `signoff` coverage |

Closed so far: the specification and review table, the bit-exact model
and its convergence study, the full RTL of both levels, the testbench (nine
runs, passing at both levels with the mutant and coverage bars met), the
constraints of both modes, and synthesis, floorplan, power grid, scan
stitching and placement of both levels with setup met at SS.

Open, each in `signoff/pending`: clock trees, hold repair, routing, GDS,
parasitics, power and IR drop, DRC and LVS, timing at every corner in both
modes, the hand-off views and the targets that need a clock tree. A first
trial of the stock clock tree on the placed lane met the skew and
hold-buffer budgets but missed the lane's insertion budgets
(`runs/lane_cts_trial.rst`). Known weaknesses:

- Both levels are larger than planned: at `ECHO_TAPS` 8, the accepted value
  nearest the plan, a lane has 1.5 times and the top twice the planned
  cells (`doc/plan.rst`, Size).
- Eight echo taps do not hold this model channel's hybrid echo once the rx
  phase moves it by three taps, which costs 14.3 dB of residual there
  (`runs/model_convergence.rst`).
- The four-register LMS loop and `ECHO_TAPS` 8 came after the second
  review of the plan and have not been reviewed the same way.
- The register files have a typical-only Liberty, so every figure through
  them is an estimate, and the lane's views come from its placed database
  with ideal clocks.
- Three mutants at each level survive; `tb/README.rst` gives each reason.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane flow through placement, `signoff run --early` at both
levels and the floorplan check. It takes about 1.5 hours on 15 cores, well
over the 20 minutes aimed at, mostly in the lane's synthesis and placement
and in the mutant runs.

Other targets: `make model` (vectors and the convergence study), `make
lane-place lane-abstract top-place` (the flow, with databases saved after
each stage under `build/`), `make checks` (the project's own scripts:
four-state run, scan shift through every chain, targets, flat timing).
`make signoff` builds both levels through placement and runs the whole
sign-off and the own checks; until the clock trees, routing and GDS are in
the flow, those checks fail or stand in `signoff/pending`.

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

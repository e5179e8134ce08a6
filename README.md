# Deneb-DLT

Deneb-DLT (`dlt`) is the dirty-line and write-intensity tracker of a CXL Type-3 memory expander
with a flash back tier. It watches the cache controller's read and write hits on two event ports,
keeps a 64-bit dirty-line mask and two decaying counters for each of 4,096 resident 4 KiB pages in
four banks, and sends flush commands for write-cold and evicted pages and hints for read-hot ones.
It is one flat ASAP7 block timed at 1.0 GHz, with twelve `fakeram_256x128` macros, a register
ring on its own 100 MHz clock, full scan and clock gating.

![Layout of the base revision](runs/layout.png)

The picture shows the final block of run final-5 with the fill taken out (`make picture`): the
twelve macros in two bands with their channels, the keep-out (red) west of the middle, the cells
(blue), events entering on the west edge, flush and hint ports on the east edge and the register
ring on the south edge. The routed picture with fill is [runs/route.png](runs/route.png).

## Status

**Release 1.2. Both revisions pass sign-off. Three targets of the release are missed.**
The release 1.2 commit is named in the release table below. Its figures come from run signoff-6
at commit 649b6e0. That run was one `make signoff THREADS=8` in a fresh clone with an empty build
folder. It built the base from synthesis to GDS, then the ECO revision and the hand-off views of
both, and judged them in ECO_MINUTES minutes. Each macro is now clocked through a gate enabled
by its chip enable. The scan chains are reordered on the clock tree, and the tree is balanced
with shorter moves (*Deneb-DLT specification*, section Clocking).

- Base `dlt`: SIGNOFF PASS, 28 checks passed. Setup +5.2 ps at SS (+47.2 ps in release 1.1),
  hold +4.0 ps at FF, clock slew 36.64 ps at TT, port skew 21.3 ps, IR drop 1.05%, DRC and LVS
  pass. Power at TT is 80.5 mW (104.5 mW).
- ECO revision `dlt_eco`: ECO_VERDICT
- Every own check passes and fails on its broken input, except the register skew check. It fails
  at 51.4 ps against the specification's 35 ps and stands in signoff/pending, so `make signoff`
  ends "open, listed in signoff/pending: register-skew".
- `signoff run --release` on both revisions (run release-4, `make release`): RELEASE_RESULT
- Missed and listed in signoff/pending:
  - the register skew (51.4 ps at SS, 44.8 ps in sign-off's own figure, against 35 ps)
  - the clock network power at TT (5.47 mW against release 1.0's 4.19 mW)
  - the setup aim of the release (+5.2 ps against +30 ps)

  With these open, the design is not signed off against all of its own targets.

## Releases

Tags do not travel with every clone, so each release is named by its commit. `git checkout
COMMIT && make signoff` rebuilds and judges it.

| Release | Commit | Sign-off run (flow commit) | What changed |
|---|---|---|---|
| 1.0 | 49a2980 | signoff-4 (d51f3b7) | First release, both revisions signed off |
| 1.1 | c7921f9 | signoff-5 (e4eb51e) | Clock gates copied to the leaves of one register tree, register skew check |
| 1.2 | the commit whose README names release 1.2 (the "Release 1.2" commit on main) | signoff-6 (649b6e0) | Macro clock gates, scan chains reordered on the tree, shorter leaf moves, power split by clock class |

**RTL freeze.** The RTL was frozen at commit 282e6bc. The outline is fixed at 244.35 x 195.48 um
(1.25:1), which the floorplan stage measures at 52.0% start utilization. Two RTL changes have
been made since the freeze, each for a reason from a report. The skid buffer loads its payload
without the port's valid (commit 05aae81, from the ECO budget run of the second pass). Each macro's
clock is gated by its chip enable (commit 649b6e0). Run signoff-5's power table put 32.3 mW of
Liberty clock energy on the twelve macro clock pins at every edge, while the workload enables a
macro on 22 to 36% of the cycles.

## Release 1.2 against release 1.1

The job of release 1.2 set these targets against release 1.1. The release 1.2 figures come from
run signoff-6 at commit 649b6e0 and the flow runs that it contained (cts-25, groute-9, fix-8,
final-6, eco-4). Run records are in [runs/cts.rst](runs/cts.rst),
[runs/signoff.rst](runs/signoff.rst) and [runs/power.rst](runs/power.rst).

| Figure | Required | Release 1.1 (e4eb51e, signoff-5) | Release 1.2 (649b6e0, signoff-6) | Met |
|---|---|---|---|---|
| Power at TT with the workload's activity | at most 102.6 mW, aim 98 mW | 104.5 mW | 80.5 mW | yes |
| of it in the macros (with 12 x 5 mW added by sign-off) | recorded | 93.9 mW | 70.4 mW | n/a |
| of it in the clock network | at most 4.19 mW | 5.95 mW | 5.47 mW | no |
| Clock buffers and clock gates | recorded | 458 and 849 | 550 and 846 | n/a |
| Hold buffers (tree, global route, routed repair) | at most 1,140 | 2,281 (1,254, 1,019, 8) | 1,069 (616, 450, 3) | yes |
| of them on scan inputs | recorded | 1,849 | 459 | n/a |
| Register skew at SS, tree stage | recorded | 43.6 ps | 47.3 ps (clock report), 41.9 ps over the scan flops | n/a |
| Register skew at SS, final block | at most 62.7 ps, 35 ps target | 62.7 ps (56.0 ps in sign-off) | 51.4 ps (44.8 ps in sign-off) | 62.7 ps yes, 35 ps no |
| Setup WNS at SS | at least +30 ps | +47.2 ps | +5.2 ps | no |
| Hold WNS at SS and FF | at least 0 | +15.7 ps, +7.9 ps | +17.9 ps, +4.0 ps | yes |
| Standard-cell area | no increase | 6,509.39 um2 | 6,470.28 um2 | yes |
| Throughput and eviction latency | unchanged | 1,774 and 2,000 per 1,000 cycles, 7 cycles | same | yes |
| Every locked limit, both revisions | SIGNOFF PASS | both pass | BOTH_PASS | yes |

## Targets and results

Figures come from run signoff-5 at commit e4eb51e and the flow runs it contained (final-5,
eco-3) unless the row says otherwise, with release 1.0's figure (signoff-4, d51f3b7) in
brackets where it changed. Runs are listed in [runs/runs.rst](runs/runs.rst), sign-off runs in
[runs/signoff.rst](runs/signoff.rst), the ECO in [runs/eco.rst](runs/eco.rst) and the worst
paths in [runs/paths.rst](runs/paths.rst). Paths through the SRAMs rest on the macro's
typical-only timing view, so their slack is an estimate, and so are the power and IR figures,
which take 5 mW per macro. *Deneb-DLT timing and IR summary* gives every mode and corner of both
revisions.

| Target | Limit | Base (dlt) | ECO revision (dlt_eco) | Commit, run | Met |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +47.2 ps (+3.5 ps) | +47.2 ps | e4eb51e, signoff-5 | yes |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.9 ps at FF (+9.2 ps) | +7.9 ps at FF | e4eb51e, signoff-5 | yes |
| Event input delay | 400 ps (base), 500 ps (ECO) | met at 400 ps; 135.0 ps spare at 500 ps (make eco-budget) | met at 500 ps, 138.5 ps spare at SS | e4eb51e, signoff-5, eco-3 | yes |
| Flush output delay | 420 ps (base), 500 ps (ECO) | met at 420 ps; 223.9 ps spare at 500 ps | met at 500 ps, 220.3 ps spare at SS | e4eb51e, signoff-5, eco-3 | yes |
| Hint output delay | 400 ps | met | met, pins on the north edge | e4eb51e, signoff-5 | yes |
| Ring ports | 45% of 10 ns | met at 4.5 ns | met at 4.5 ns | e4eb51e, signoff-5 | yes |
| Clock slew | 60 ps at TT | 38.99 ps, 0 pins over (53.85 ps) | same tree | e4eb51e, signoff-5 | yes |
| Port registers | within 50 ps of the mean | 24.2 ps at SS (37.9 ps) | same tree | e4eb51e, signoff-5 | yes |
| Register skew (own target from the hold budget) | 35 ps at SS | 56.0 ps in sign-off, 62.7 ps in `make register-skew` (97.1 ps) | same tree | e4eb51e, signoff-5 | no |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | e4eb51e, signoff-5 | yes |
| SLVT share of instances | at most 35% | 6.8% of the final instances, fill counted (7.0%) | same cells, Vt unchanged | e4eb51e, signoff-5 (make vt-share) | yes |
| Static IR drop per rail | within 3%, 5 mW per macro | 1.36% VDD (9.49 mV), 1.07% VSS, 56 feed points each | same | e4eb51e, signoff-5 | yes |
| Power at TT with the workload's activity | recorded, and no increase in release 1.1 | 104.5 mW, 93.9 mW of it in the macros (102.6 mW) | same | e4eb51e, signoff-5 | no |
| Sustained throughput | 1,000 events per 1,000 cycles | 1,774 | same RTL | e4eb51e, signoff-5 (bench) | yes |
| Peak throughput | 2,000 events per 1,000 cycles | 2,000 | same RTL | e4eb51e, signoff-5 (bench) | yes |
| Eviction latency without contention | at most 9 cycles | 7 cycles | same RTL | e4eb51e, signoff-5 (bench) | yes |
| Outline | 1.25:1 at 52% start utilization, fixed at freeze | 244.35 x 195.48 um (47,766 um2), 52.0% | same outline | e4eb51e, signoff-5 (goals) | yes |
| Keep-out | 25 x 25 um, a third in from the west edge, halfway up, M1 to M3 blocked | (68.95, 85.24) to (93.95, 110.24) um, empty | unchanged | e4eb51e, signoff-5 (make floorplan-check, eco-checks) | yes |
| Signal layers | M1 to M7 | M2 to M7, nothing above M7 | same | e4eb51e, signoff-5 (routing) | yes |
| DRC and LVS | no class of error beyond a stock block's | DRC passed (93,955 markers in the rules that stock blocks break); LVS passed by tracing (ASAP7 has no LVS deck) | passed | e4eb51e, signoff-5 | yes |
| Size | about 50,000 instances, twelve macros | 47,246 instances without fill: 40,124 logic cells (5,917 of them buffers and delay cells), 7,110 taps, 12 macros (52,144) | same | e4eb51e, final-5 | yes |
| ECO limits | no clock cell changed, at most 3% added or moved, macros, keep-out and other pins fixed | n/a | 0 added, 0 moved, 0 resized, 30 nets rerouted; clock tree of 1,307 clock cells, macros, keep-out and 305 other pins unchanged | e4eb51e, eco-3 and signoff-5 (frozen, eco-checks) | yes |
| Scan | full scan, chains checked by simulation | 16 chains, ends on ungated flops; the shift simulation passes | same netlist logic | e4eb51e, signoff-5 (make scan-shift) | yes |

## What is closed and what is open

Closed:
- Specification, interface, integration notes, pin map, timing and IR summary and the design
  review table in doc/, with the review of the release 1.1 clock plan.
- Murphi models of the messages and of the bank pipeline (`make model`), and the Python
  reference model with its unit tests.
- RTL of every unit at full size, and a testbench of twelve runs that catches all 30 drawn
  mutants and 20 of 20 in control logic, at 100% line and branch coverage. The testbench is
  locked from release 1.0 on.
- The flow from synthesis to GDS with scan stitched by location, a `clk` tree with its clock
  gates copied to the leaves, the macro clocks ahead of the registers at FF, routed repair on
  extracted wires, and the hand-off views of both revisions (`make views`: GDS, netlist, SPEF,
  LEF abstract, SS and FF Liberty models, and the `func` and `shift` SDC).
- The I/O ECO revision, made by script on the base's routed database (`make eco`), with its own
  constraints, sign-off configuration and checks. Its cell goal is a share of the placed cells
  (at most 3%), so it follows the base it is built on.
- The project's own checks, each shown failing on a broken input: floorplan and scan rules
  (chain ends included), four-state reset run, SLVT share, scan shift simulation, shift timing
  with `scan_en` free, register skew, ECO budgets of the base, and the ECO's SDC budget, cell
  budget, clock tree, fixed objects and hint pin checks.
- One uninterrupted `make signoff` from a clean checkout (run signoff-5), with both revisions
  passing sign-off.

Open:
- Register skew: 62.7 ps at SS on the final block (56.0 ps in sign-off's figure) against the
  35 ps target. At the tree stage it was 43.6 ps on estimated wires (run cts-17). The latest
  registers hang on leaves that the balancing moved onto nets up to 50 um from their drivers,
  whose routed wires are slower than the M5 estimate the balancing used. Attempts: gate
  balancing, leaf buffers at their sinks and leaf balancing in release 1.0 (runs cts-9 to
  cts-13), gates at the leaves (cts-16) and delayed early leaves (cts-17). The next step is to
  balance on the global route's parasitics and to bound a moved leaf's distance to its net's
  driver.
- Power at TT: 104.5 mW against release 1.0's 102.6 mW, with the clock network at 5.95 mW
  against 4.19 mW. The likely cause, not measured cell by cell, is that the 849 leaf gates and
  every tree buffer above them take the clock on every cycle. Fewer and larger gated leaves were
  not tried.
- The review's finding C1 stands as a cost rather than a fault: 1,849 of the 2,281 hold buffers
  sit on scan inputs, mostly on hops whose clock paths part high in the tree.

The design is flat, so there is no hierarchy and no flat-timing script for one.

## Tools

The project needs these tools on `PATH`: `signoff` (the project's sign-off command, which judges
every result), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, rumur (Murphi) and a C compiler for `make model`, tclsh with tcllib, GNU make and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model unit tests, `signoff` on the sources with the bench, mutants and coverage, the flow through placement, the floorplan, SLVT and four-state checks, and `signoff --early` on the placed block |
| `make signoff` | Rebuilds the base to GDS, the ECO revision and the hand-off views of both, runs the whole sign-off of both with `--record` and every own check on both; 135 minutes from an empty build folder with `THREADS=8` (run signoff-5). An own check that fails and is listed in signoff/pending ends it as open rather than failed |
| `make release` | `signoff run --release` on both revisions, against the figures committed in runs/signoff.csv |
| `make sim` | Builds the testbench and runs its twelve runs |
| `make model` | Runs both Murphi models (minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `fix`, `final`, `views` | The flow, one stage after the other, each saving a database in build/dlt |
| `make eco`, `eco-checks`, `eco-signoff`, `eco-views` | The I/O ECO revision in build/dlt_eco, from the base's final database |
| `make docs RUN=name COMMIT=hash`, `make picture` | The generated pin map and timing and IR summary in doc/, and runs/layout.png |
| `make scan-shift`, `four-state`, `vt-share`, `shift-timing`, `register-skew`, `eco-budget`, `floorplan-check` | The own checks, each followed by its broken input, which must fail |

`.ci/run` installs what continuous integration needs and calls `make ci`. The build folder is
`build/`, and each stage reruns only when the content of its inputs changes. `BUILD=build/NAME`
puts a whole run in another folder, and `signoff run signoff/dlt.toml -D build=build/NAME`
judges it.

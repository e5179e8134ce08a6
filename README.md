# Deneb-DLT

Deneb-DLT (`dlt`) is the dirty-line and write-intensity tracker of a CXL Type-3 memory expander
with a flash back tier. It watches the cache controller's read and write hits on two event ports,
keeps a 64-bit dirty-line mask and two decaying counters for each of 4,096 resident 4 KiB pages in
four banks, and sends flush commands for write-cold and evicted pages and hints for read-hot ones.
It is one flat ASAP7 block timed at 1.0 GHz, with twelve `fakeram_256x128` macros, a register
ring on its own 100 MHz clock, full scan and clock gating.

![Layout of the base revision](runs/layout.png)

The picture shows the final block of run final-4 with the fill taken out (`make picture`): the
twelve macros in two bands with their channels, the keep-out (red) west of the middle, the cells
(blue), events entering on the west edge, flush and hint ports on the east edge and the register
ring on the south edge. The routed picture with fill is [runs/route.png](runs/route.png).

## Status

**Both revisions are signed off.** Release 1.0 is this commit, with the figures of run signoff-4
at commit d51f3b7: one `make signoff THREADS=8` in a fresh clone with an empty build folder,
which built the base from synthesis to GDS, the ECO revision and the hand-off views of both, and
judged them in 137 minutes, ending "make signoff: every step passed":

- Base `dlt`: SIGNOFF PASS, 28 checks passed. Setup +3.5 ps at SS, hold +9.2 ps at FF, clock
  slew 53.85 ps at TT, port skew 37.9 ps, IR drop 1.34%, DRC and LVS pass.
- ECO revision `dlt_eco`: SIGNOFF PASS, 29 checks passed, the frozen check among them (no cell
  added, moved or resized, clock tree, ports and outline kept, hint pins excepted).
- signoff/pending is empty. Every own check passes on both revisions and fails on its broken
  input.
- `signoff run --release` on both revisions (run release-2, `make release`): SIGNOFF PASS for
  both, with the record check reproducing the committed figures.
- One target of the project's own is missed: the register skew (97.1 ps at SS against the 35 ps
  derived in the specification), listed under open items below.

**RTL freeze.** The RTL is frozen at commit 282e6bc. The outline is fixed at 244.35 x 195.48 um
(1.25:1), which the floorplan stage measures at 52.0% start utilization. Since the freeze, one
RTL change was made for a reason from a report: the skid buffer loads its payload without the
port's valid (commit 05aae81, from the ECO budget run of the second pass).

## Targets and results

Figures come from run signoff-4 at commit d51f3b7 and the flow runs it contained (final-4,
eco-2) unless the row says otherwise. Runs are listed in [runs/runs.rst](runs/runs.rst),
sign-off runs in [runs/signoff.rst](runs/signoff.rst), the ECO in [runs/eco.rst](runs/eco.rst)
and the worst paths in [runs/paths.rst](runs/paths.rst). Paths through the SRAMs rest on the
macro's typical-only timing view, so their slack is an estimate, and so are the power and IR
figures, which take 5 mW per macro. *Deneb-DLT timing and IR summary* gives every mode and corner
of both revisions.

| Target | Limit | Base (dlt) | ECO revision (dlt_eco) | Commit, run | Met |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +3.5 ps | +3.5 ps | d51f3b7, signoff-4 | yes |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +9.2 ps (FF) | +9.2 ps (FF) | d51f3b7, signoff-4 | yes |
| Event input delay | 400 ps (base), 500 ps (ECO) | met at 400 ps; 93.8 ps spare at 500 ps (make eco-budget) | met at 500 ps, 97.7 ps spare at SS | d51f3b7, signoff-4, eco-2 | yes |
| Flush output delay | 420 ps (base), 500 ps (ECO) | met at 420 ps; 200.4 ps spare at 500 ps | met at 500 ps, 196.5 ps spare at SS | d51f3b7, signoff-4, eco-2 | yes |
| Hint output delay | 400 ps | met | met, pins on the north edge | d51f3b7, signoff-4 | yes |
| Ring ports | 45% of 10 ns | met at 4.5 ns | met at 4.5 ns | d51f3b7, signoff-4 | yes |
| Clock slew | 60 ps at TT | 53.85 ps, 0 pins over (67.4 ps in signoff-3) | 53.85 ps, 0 pins over | d51f3b7, signoff-4 | yes |
| Port registers | within 50 ps of the mean | 37.9 ps (SS) | 37.9 ps (SS) | d51f3b7, signoff-4 | yes |
| Register skew (own target from the hold budget) | 35 ps at SS | 97.1 ps (112.9 ps in signoff-3, 172.2 ps in final-2) | same tree | d51f3b7, signoff-4 | no |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | d51f3b7, signoff-4 | yes |
| SLVT share of instances | at most 35% | 7.0% of the final instances, fill counted | same cells, Vt unchanged | d51f3b7, signoff-4 (make vt-share) | yes |
| Static IR drop per rail | within 3%, 5 mW per macro | 1.34% VDD (9.4 mV), 1.06% VSS, 56 feed points each | same | d51f3b7, signoff-4 | yes |
| Power at TT with the workload's activity | recorded | 102.6 mW, 93.9 mW of it in the macros | same | d51f3b7, signoff-4 | n/a |
| Sustained throughput | 1,000 events per 1,000 cycles | 1,774 | same RTL | d51f3b7, signoff-4 (bench) | yes |
| Peak throughput | 2,000 events per 1,000 cycles | 2,000 | same RTL | d51f3b7, signoff-4 (bench) | yes |
| Eviction latency without contention | at most 9 cycles | 7 cycles | same RTL | d51f3b7, signoff-4 (bench) | yes |
| Outline | 1.25:1 at 52% start utilization, fixed at freeze | 244.35 x 195.48 um (47,766 um2), 52.0% | same outline | d51f3b7, signoff-4 (goals) | yes |
| Keep-out | 25 x 25 um, a third in from the west edge, halfway up, M1 to M3 blocked | (68.95, 85.24) to (93.95, 110.24) um, empty | unchanged | d51f3b7, signoff-4 (make floorplan-check, eco-checks) | yes |
| Signal layers | M1 to M7 | M2 to M7, nothing above M7 | same | d51f3b7, signoff-4 (routing) | yes |
| DRC and LVS | no class of error beyond a stock block's | DRC passed (93,423 markers in 17 rules that stock blocks break); LVS passed by tracing (ASAP7 has no LVS deck) | passed | d51f3b7, signoff-4 | yes |
| Size | about 50,000 instances, twelve macros | 52,144 instances without fill: 45,022 logic cells (11,171 of them buffers and delay cells), 7,110 taps, 12 macros | same | d51f3b7, final-4 | yes |
| ECO limits | no clock cell changed, at most 3% added or moved, macros, keep-out and other pins fixed | n/a | 0 added, 0 moved, 0 resized, 30 nets rerouted; clock tree, macros, keep-out and 305 other pins unchanged | d51f3b7, eco-2 and signoff-4 (frozen, eco-checks) | yes |
| Scan | full scan, chains checked by simulation | 16 chains, ends on ungated flops; the shift simulation passes | same netlist logic | d51f3b7, signoff-4 (make scan-shift) | yes |

## What is closed and what is open

Closed:
- Specification, interface, integration notes, pin map, timing and IR summary and the design
  review table in doc/.
- Murphi models of the messages and of the bank pipeline (`make model`), and the Python
  reference model with its unit tests.
- RTL of every unit at full size, and a testbench of twelve runs that catches all 30 drawn
  mutants and 20 of 20 in control logic, at 100% line and branch coverage.
- The flow from synthesis to GDS with scan stitched by location, a clock tree whose leaf buffers
  sit at their sinks and whose gated branches are balanced against the ungated registers, routed
  repair on extracted wires, and the hand-off views of both revisions (`make views`: GDS,
  netlist, SPEF, LEF abstract, SS and FF Liberty models, and the `func` and `shift` SDC).
- The I/O ECO revision, made by script on the base's routed database (`make eco`), with its own
  constraints, sign-off configuration and checks.
- The project's own checks, each shown failing on a broken input: floorplan and scan rules
  (chain ends included), four-state reset run, SLVT share, scan shift simulation, shift timing
  with `scan_en` free, ECO budgets of the base, and the ECO's SDC budget, cell budget, clock
  tree, fixed objects and hint pin checks.
- One uninterrupted `make signoff` from a clean checkout (run signoff-4), with both revisions
  signed off.

Open:
- The register skew (97.1 ps at SS) is above the 35 ps target derived in the specification, so
  the flow relies on hold repair (3,671 hold buffers at the tree, 2,029 at global routing, 14 in
  the routed repair). Three attempts: gate balancing (172.2 to 112.9 ps, runs cts-9 to cts-11),
  leaf buffers at their sinks (run cts-12, made for the clock slew, 107.4 ps at the tree), and
  leaf balancing (run cts-13: 92.1 ps at the tree but 490 more hold buffers, not taken). The
  remaining spread is the ungated tree's own (about 70 ps) and that inside the largest gate
  groups (30 to 68 ps); a tree built for the target, such as one gate for each branch of those
  groups, has not been tried.
- The ECO revision's cell goal in signoff/dlt_eco.toml is 1,555 (3% of final-3's instances),
  which is 2.98% of final-4's 52,144; the own cell budget check uses 3% of the base it reads
  (1,564). Both bounds are met at 0.
- Setup closes with 3.5 ps at SS, against 15.6 ps in signoff-3: the margin is thin, and a
  change to the flow can take it below zero.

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
| `make signoff` | Rebuilds the base to GDS, the ECO revision and the hand-off views of both, runs the whole sign-off of both with `--record` and every own check on both; 137 minutes from an empty build folder with `THREADS=8` (run signoff-4) |
| `make release` | `signoff run --release` on both revisions, against the figures committed in runs/signoff.csv |
| `make sim` | Builds the testbench and runs its twelve runs |
| `make model` | Runs both Murphi models (minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `fix`, `final`, `views` | The flow, one stage after the other, each saving a database in build/dlt |
| `make eco`, `eco-checks`, `eco-signoff`, `eco-views` | The I/O ECO revision in build/dlt_eco, from the base's final database |
| `make docs RUN=name COMMIT=hash`, `make picture` | The generated pin map and timing and IR summary in doc/, and runs/layout.png |
| `make scan-shift`, `four-state`, `vt-share`, `shift-timing`, `eco-budget`, `floorplan-check` | The own checks, each followed by its broken input, which must fail |

`.ci/run` installs what continuous integration needs and calls `make ci`. The build folder is
`build/`, and each stage reruns only when the content of its inputs changes. `BUILD=build/NAME`
puts a whole run in another folder, and `signoff run signoff/dlt.toml -D build=build/NAME`
judges it.

# Deneb-DLT

Deneb-DLT (`dlt`) is the dirty-line and write-intensity tracker of a CXL Type-3 memory expander
with a flash back tier. It watches the cache controller's read and write hits on two event ports,
keeps a 64-bit dirty-line mask and two decaying counters for each of 4,096 resident 4 KiB pages in
four banks, and sends flush commands for write-cold and evicted pages and hints for read-hot ones.
It is one flat ASAP7 block timed at 1.0 GHz, with twelve `fakeram_256x128` macros, a register
ring on its own 100 MHz clock, full scan and clock gating.

![Layout of the base revision](runs/layout.png)

The picture shows the final block of run final-12 (run signoff-12, with spare cells) with the fill taken out (`make picture`): the
twelve macros in two bands with their channels, the keep-out (red) west of the middle, the cells
(blue), events entering on the west edge, flush and hint ports on the east edge and the register
ring on the south edge. The routed picture with fill is [runs/route.png](runs/route.png).

## Status

**The current design is not signed off.** Register skew (46.6 ps against its 35 ps target) and
clock network power at TT (5.24 mW against 4.19 mW) miss their targets and stand in
signoff/pending, while `dlt`, `dlt_eco` and `dlt_metal` each give SIGNOFF PASS in run signoff-12.
Release 1.3 is not released; the last release is 1.2 in the table below.

Run signoff-12 built everything from commit b247fe1: `make signoff THREADS=8` in a fresh clone
with an empty build folder and an empty HOME, only `PATH`, `FLOW_HOME` and `PYTHON_EXE` set. It
took 119 minutes and exited 0, open on register skew against its 35 ps target (signoff/pending).

- `dlt`: SIGNOFF PASS, 28 checks. Setup +44.0 ps at SS, hold +10.45 ps at SS and +10.39 ps at
  FF. Register skew 46.6 ps in `make register-skew`, 43.0 ps in sign-off. Power 80.26 mW at TT,
  clock network 5.24 mW. Sustained and peak throughput 1,774 and 2,000 events per 1,000 cycles,
  eviction latency 7 cycles.
- `dlt_eco`: SIGNOFF PASS, 29 checks, made by `make eco` on this base in one session with 0
  router violations, 0 cells added, moved or resized and 30 hint nets rerouted (run eco-10).
- `dlt_metal`: SIGNOFF PASS, 29 checks, with `[frozen]` keeping the base layers. 44 spare cells,
  82 nets with new connections, setup +36.1 ps at SS (run metal-6). Wires or vias changed on V5,
  M6, V6 and M7 (7 nets above M5) as well as below. Both gate-level cross-checks fail as they
  must (`hot_zero` after 1,028 s, `hints_off` after 40 s).

The own checks on the base pass (scan shift, four-state, SLVT share 3.0%, spare spread, shift
timing at SS and FF, ECO budget), each failing on its broken input, except register skew, which
is listed in signoff/pending. `make release` was not run on these blocks.

## Releases

Tags do not travel with every clone, so each release is named by its commit. `git checkout
COMMIT && make signoff` rebuilds and judges it.

| Release | Commit | Sign-off run (flow commit) | What changed |
|---|---|---|---|
| 1.0 | 49a2980 | signoff-4 (d51f3b7) | First release, both revisions signed off |
| 1.1 | c7921f9 | signoff-5 (e4eb51e) | Clock gates copied to the leaves of one register tree, register skew check |
| 1.2 | f936499 | signoff-6 (649b6e0) | Macro clock gates, scan chains reordered on the tree, shorter leaf moves, power split by clock class |

**RTL freeze.** The RTL was frozen at commit 282e6bc. The outline is fixed at 244.35 x 195.48 um
(1.25:1), which the floorplan stage measures at 52.0% start utilization. Two RTL changes have
been made since the freeze, each for a reason from a report. The skid buffer loads its payload
without the port's valid (commit 05aae81, from the ECO budget run of the second pass). Each macro's
clock is gated by its chip enable (commit 649b6e0). Run signoff-5's power table put 32.3 mW of
Liberty clock energy on the twelve macro clock pins at every edge, while the workload enables a
macro on 22 to 36% of the cycles.

## Release 1.3 targets against the current design

The job of release 1.3 set these targets; the release itself is deferred. The figures come from
run signoff-12 (commit b247fe1, one `make signoff` from an empty build folder, with the I/O ECO
as run eco-10 and the metal revision as run metal-6) unless the row says otherwise, with run
signoff-11's figure (commit 52d2d89, before the scan op spacing) in brackets. Runs are recorded in
[runs/signoff.rst](runs/signoff.rst), [runs/route.rst](runs/route.rst),
[runs/cts.rst](runs/cts.rst), [runs/eco.rst](runs/eco.rst) and [runs/metal.rst](runs/metal.rst).

| Figure | Required | Result | Met |
|---|---|---|---|
| Hint drops with `hint_ready` at 1 | none (*Deneb-DLT interface*, section Write-back) | 0 in every case of run `hint_drops`, including scan ops delayed by a held flush port | yes |
| Flow's final timing against sign-off's, base, SS and FF | same port reference pin, worst setup and hold within 1 ps in sign-off's modes | `func`: same pins, setup +44.04 ps, hold +10.45 ps at SS and +10.39 ps at FF in both. `shift`: the flow reads hold 7.35 ps at SS and 11.86 ps at FF against sign-off's 10.45 and 10.39 | `func` yes, `shift` no |
| Repeat of placement and tree stage at `THREADS=8` | the same database | the same MD5 with build paths of 26 and 62 characters (rep-8, rep-9 at 18650d2); not repeated for b247fe1 | yes |
| Setup WNS at SS, base | at least +30 ps, aim +47.2 ps | +44.0 ps (+40.8) | yes, aim no |
| Hold WNS at SS and FF, every revision | at least 0 | base and `dlt_eco` +10.45 and +10.39 ps, `dlt_metal` +9.95 and +6.90 ps (all three +18.7 and +3.39) | yes |
| Register skew at SS, own check | at most 51.4 ps (35 ps target stands) | 46.6 ps, 43.0 ps in sign-off (50.4, 43.8) | yes, 35 ps no |
| Hold buffers, all stages | at most 1,140, aim 1,069 | 767 (493 tree, 268 global route, 6 routed repair) (1,006) | yes |
| Power at TT | at most 81.3 mW | 80.26 mW (80.43) | yes |
| Clock network power at TT | at most 5.52 mW (4.19 mW row stands) | 5.24 mW (5.40) | yes, 4.19 mW no |
| Standard-cell area without spares | at most 6,470.28 um2 | 6,425.48 um2, 6,505.73 with the 80.25 um2 of spares (6,460.76) | yes |
| Spare cells | count, mix and spacing as derived, spread check passing | 868 cells (2.2%), 57 groups, 13 flops. Spread check passes on the placed block, the final base and `dlt_eco` | yes |
| `dlt_metal` base layers, clock tree, ports, pins, outline | unchanged | frozen 5 of 5 items | yes |
| `dlt_metal` function | patched bench passes on RTL and final netlist, cross-checks fail | sign-off's bench and gate simulation pass with the patched bench. The locked bench fails `hot_zero` on the final netlist and the patched bench fails `hints_off` on the base's | yes |
| `dlt_metal` layers changed | recorded per layer (aim: nothing above M5) | recorded; changes on V5, M6, V6 and M7 (7 nets) as well as below | yes, aim no |
| `dlt_metal` setup WNS at SS | recorded (the base's margin is 30 ps) | +36.1 ps (+25.7) | yes |
| Throughput and eviction latency, base | at least 1,000 sustained and 2,000 peak per 1,000 cycles, at most 9 cycles | 1,774 and 2,000, 7 cycles; three-bank build (`make sim-three`, run bench-5 at d3f83c5) 1,330 and 2,000, 7 cycles | yes |
| Every locked limit: `dlt`, `dlt_eco`, `dlt_metal` | SIGNOFF PASS | PASS, PASS, PASS | yes |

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
| Every locked limit, both revisions | SIGNOFF PASS | both pass | both pass | yes |

## Targets and results

This table holds release 1.2's figures, the last release. Release 1.3's figures so far are in the
table above. Figures come from run signoff-6 at commit 649b6e0 and the flow runs it contained (final-6,
eco-4) unless the row says otherwise, with release 1.1's figure (signoff-5, e4eb51e) in
brackets where it changed. Runs are listed in [runs/runs.rst](runs/runs.rst), sign-off runs in
[runs/signoff.rst](runs/signoff.rst), the ECO in [runs/eco.rst](runs/eco.rst) and the worst
paths in [runs/paths.rst](runs/paths.rst). Paths through the SRAMs rest on the macro's
typical-only timing view, so their slack is an estimate, and so are the power and IR figures,
which take 5 mW per macro. *Deneb-DLT timing and IR summary* gives every mode and corner of the
base, the ECO and the metal revision.

| Target | Limit | Base (dlt) | ECO revision (dlt_eco) | Commit, run | Met |
|---|---|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz | +5.2 ps (+47.2 ps) | +5.2 ps | 649b6e0, signoff-6 | yes |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.0 ps at FF (+7.9 ps) | +4.0 ps at FF | 649b6e0, signoff-6 | yes |
| Event input delay | 400 ps (base), 500 ps (ECO) | met at 400 ps; 93.1 ps spare at 500 ps (make eco-budget) | met at 500 ps | 649b6e0, signoff-6, eco-4 | yes |
| Flush output delay | 420 ps (base), 500 ps (ECO) | met at 420 ps; 196.7 ps spare at 500 ps | met at 500 ps | 649b6e0, signoff-6, eco-4 | yes |
| Hint output delay | 400 ps | met | met, pins on the north edge | 649b6e0, signoff-6 | yes |
| Ring ports | 45% of 10 ns | met at 4.5 ns | met at 4.5 ns | 649b6e0, signoff-6 | yes |
| Clock slew | 60 ps at TT | 36.64 ps, 0 pins over (38.99 ps) | same tree | 649b6e0, signoff-6 | yes |
| Port registers | within 50 ps of the mean | 21.3 ps at SS (24.2 ps) | same tree | 649b6e0, signoff-6 | yes |
| Register skew (own target from the hold budget) | 35 ps at SS | 44.8 ps in sign-off, 51.4 ps in `make register-skew` (56.0 and 62.7 ps) | same tree | 649b6e0, signoff-6 | no |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | 649b6e0, signoff-6 | yes |
| SLVT share of instances | at most 35% | 6.2% of the final instances, fill counted (6.8%) | same cells, Vt unchanged | 649b6e0, signoff-6 (make vt-share) | yes |
| Static IR drop per rail | within 3%, 5 mW per macro | 1.05% VDD (1.36%), 56 feed points each | same | 649b6e0, signoff-6 | yes |
| Power at TT with the workload's activity | recorded, at most 102.6 mW in release 1.2 | 80.5 mW, 70.4 mW of it in the macros, 5.47 mW in the clock network (104.5, 93.9 and 5.95 mW) | same | 649b6e0, signoff-6 | yes |
| Sustained throughput | 1,000 events per 1,000 cycles | 1,774 | same RTL | 649b6e0, signoff-6 (bench) | yes |
| Peak throughput | 2,000 events per 1,000 cycles | 2,000 | same RTL | 649b6e0, signoff-6 (bench) | yes |
| Eviction latency without contention | at most 9 cycles | 7 cycles | same RTL | 649b6e0, signoff-6 (bench) | yes |
| Outline | 1.25:1 at 52% start utilization, fixed at freeze | 244.35 x 195.48 um (47,766 um2), 52.0% | same outline | 649b6e0, signoff-6 (goals) | yes |
| Keep-out | 25 x 25 um, a third in from the west edge, halfway up, M1 to M3 blocked | (68.95, 85.24) to (93.95, 110.24) um, empty | unchanged | 649b6e0, signoff-6 (make floorplan-check, eco-checks) | yes |
| Signal layers | M1 to M7 | M2 to M7, nothing above M7 | same | 649b6e0, signoff-6 (routing) | yes |
| DRC and LVS | no class of error beyond a stock block's | DRC passed (93,594 markers in the rules that stock blocks break); LVS passed by tracing (ASAP7 has no LVS deck) | passed | 649b6e0, signoff-6 | yes |
| Size | about 50,000 instances, twelve macros | 46,801 instances without fill: 39,679 logic cells (4,753 of them buffers and delay cells), 7,110 taps, 12 macros (47,246) | same | 649b6e0, final-6 | yes |
| ECO limits | no clock cell changed, at most 3% added or moved, macros, keep-out and other pins fixed | n/a | 0 added, 0 moved, 0 resized, 30 nets rerouted; clock tree of 1,396 clock cells, macros, keep-out and 305 other pins unchanged | 649b6e0, eco-4 and signoff-6 (frozen, eco-checks) | yes |
| Scan | full scan, chains checked by simulation | 16 chains, reordered on the tree, ends on ungated flops; the shift simulation passes | same netlist logic | 649b6e0, signoff-6 (make scan-shift) | yes |

## What is closed and what is open

Closed:
- RTL of every unit at full size, and a testbench of twelve runs at 100% line and branch
  coverage that catches every drawn mutant but one that no run can catch (listed under Open). The testbench is locked from release 1.0 on, and the macro
  clock gates of release 1.2 pass it unchanged.
- The flow from synthesis to GDS with spare cell groups placed after global placement, scan
  stitched by location and reordered on the tree, a `clk` tree with its register clock gates
  copied to the leaves, each macro clocked through a gate of its own ahead of the registers at FF,
  routed repair on extracted wires, and the hand-off views of the three revisions (`make views`).
- The I/O ECO revision, made by script on the base's routed database (`make eco`), with its own
  constraints, sign-off configuration and checks.
- The metal revision `dlt_metal`, made from spare cells on metal only by script on the base's
  routed database (`make metal`), with patches of the RTL, the bench, its reference model and the
  Python model, its own sign-off configuration with `[frozen]` base layers, a layer record and
  gate-level cross-checks (eco/metal_layout.md).
- The project's own checks, each shown failing on a broken input: floorplan and scan rules
  (chain ends included), spare spread, four-state reset run, SLVT share, scan shift simulation
  by flop position, shift timing with `scan_en` free, register skew, ECO budgets of the base, the
  power split by clock class, the ECO's SDC budget, cell budget, clock tree, fixed objects and
  hint pin checks, and the metal revision's patch, cross-check and layer record checks.

Open:
- Release 1.3 is deferred: `make release` has not run on the blocks of run signoff-12.
- The register skew trim works on the routed wires, and routing every wire again after it moves
  the registers by a few picoseconds (-5.4 to +5.8 ps for the registers that it left alone in run
  signoff-11, not measured in run signoff-12). In run signoff-12 it delayed 4 leaves, from a
  spread of 49.3 ps in the stage, and the final block reads 46.6 ps. Why one placement's routed
  clock wires read a few picoseconds later than another's with the same tree was not shown.
- Register skew (signoff/pending): the 35 ps target is missed in every release. Balancing on the
  global route's parasitics was not tried, and the routed trim takes only the early end.
- Clock network power (signoff/pending): release 1.0's 4.19 mW is missed. The tree above the
  leaves takes the clock on every cycle.
- The metal revision changes wires on V5 to M7 as well as on V1 to M5 (7 nets above M5 in run
  metal-6), because the router moves a few changed nets up. Holding the upper layers needs the
  held nets made special in a scratch session from the DEF, which was not tried.
- Both ECOs started a second session in runs eco-8 and metal-4, because the detailed router found
  a scan enable pin without an access point (DRT-1231) that the edit did not touch. In run
  signoff-12 each routed in one session.
- The flow's `shift` mode timing differs from sign-off's by a few ps (up to 6.6 ps in run
  signoff-8), because OpenSTA passes no clock through a clock gate whose test enable is held at
  1, while sign-off times those flops. Shift timing is judged with `scan_en` free by `make
  shift-timing`. In run signoff-12 the flow read hold 7.35 ps at SS and 11.86 ps at FF against
  sign-off's 10.45 and 10.39 ps.
- The routed repair of the base still routes its rounds within one session, which the I/O ECO
  showed to keep the first round's violations. The repair left none in runs signoff-8 and
  signoff-9.
- The patched bench passes with the hint gate in the push cycle as well as with the registered
  gate, so the exact cycle of the rule rests on the RTL, the interface and equivalence.
- The scan shift simulation covers the shift only. Capture with `scan_en` at 0 is not simulated,
  so a flop whose scan enable is stuck at 1 still passes it, and its cell models carry no delay
  beyond the 10 ps on each flop output.
- One drawn mutant survives in sign-off's control draw (survivor 100): bit 6 of the reset value of
  a bank's scan op spacing count inverted. The count is read only after a scan op has loaded it,
  and the reset also sets the flag that ends the spacing, so the reset value is never seen and no
  run can catch this mutant. That is reasoning from the RTL; no tool proved the equivalence, and
  the design is not changed to remove a mutant.
- The three-bank build is simulated only by `make sim-three` and `make sim-three-mutant` (both in
  CI), on a copy of the RTL with the default of `NUM_BANKS` set to 3, since the bench may not
  override parameters. Sign-off's bench, gate simulation, coverage and mutant draw judge the
  four-bank build alone, and the flow has built three banks only to synthesis, at commit 0613085
  (runs/cell_counts.rst). Beyond the residue fault of `make sim-three-mutant`, six one-line cases
  of the three-bank page logic were run by hand (run probe-1), and the twelve runs caught each.
- Review findings D6 (a core reset must follow any scan test) and D9 (hops from early into late
  sibling leaves still take hold buffers) stand as rules and costs. Of the review of the spare
  cells and the metal revision, E3 stands, E5 is answered without a group that holds a whole
  bank's fix, and E14 to E16 are open in the text (doc/design_review.rst).
- `make signoff` builds the two ECO revisions side by side while the base's sign-off runs. From
  the peaks in the logs of run signoff-9 (13.5 and 15.1 GB for the two detailed routers, 7.4 GB
  seen for one sign-off run), that needs about 36 GB, which was not measured as a whole.

The design is flat, so there is no hierarchy and no flat-timing script for one.

## Tools

The project needs these tools on `PATH`: `signoff` (the project's sign-off command, which judges
every result), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, rumur (Murphi) and a C compiler for `make model`, tclsh with tcllib, GNU make and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model unit tests, `signoff` on the sources with the bench, mutants and coverage, the twelve runs on a three-bank build and on its residue mutant, the flow through placement, the floorplan, SLVT and four-state checks, and `signoff --early` on the placed block |
| `make signoff` | Rebuilds the base to GDS and its views, then builds, signs off with `--record`, checks and writes the views of the base, the I/O ECO and the metal revision in three chains side by side, with one sign-off run at a time; 119 minutes from an empty build folder with `THREADS=8`, 44 of them after the base's final stage (run signoff-12). An own check that fails and is listed in signoff/pending ends it as open rather than failed |
| `make release` | `signoff run --release` on the three revisions, one at a time, against the figures committed in runs/signoff.csv |
| `make sim` | Builds the testbench and runs its twelve runs |
| `make sim-three` | The twelve runs on a three-bank build: a copy of rtl/ with the default of `NUM_BANKS` set to 3 |
| `make sim-three-mutant` | The same runs on a three-bank copy whose page residue at the event ports takes one bit of each base-4 digit (tests/cases/mutant_ingress_mod3.sed), which must fail |
| `make model` | Runs both Murphi models (minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `fix`, `final`, `views` | The flow, one stage after the other, each saving a database in build/dlt |
| `make eco`, `eco-checks`, `eco-signoff`, `eco-views` | The I/O ECO revision in build/dlt_eco, from the base's final database |
| `make metal`, `metal-synth`, `metal-layers`, `metal-picture`, `metal-signoff`, `metal-views` | The metal revision in build/dlt_metal, spare cells wired on the base's final database (eco/metal_layout.md) |
| `make docs RUN=name COMMIT=hash BLOCK=name`, `make picture` | The generated pin map and timing and IR summary in doc/, the worst paths in runs/paths.rst, and runs/layout.png |
| `make scan-shift`, `four-state`, `vt-share`, `shift-timing`, `register-skew`, `eco-budget`, `floorplan-check` | The own checks, each followed by its broken input, which must fail |
| `make power-split` | Power of the final block by clock cell class, from sign-off's table of each instance |

`.ci/run` installs what continuous integration needs and calls `make ci`. The build folder is
`build/`, and each stage reruns only when the content of its inputs changes. `BUILD=build/NAME`
puts a whole run in another folder, and `signoff run signoff/dlt.toml -D build=build/NAME`
judges it.

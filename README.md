# Deneb-DLT

Deneb-DLT (`dlt`) is the dirty-line and write-intensity tracker of a CXL Type-3 memory expander
with a flash back tier. It watches the cache controller's read and write hits on two event ports,
keeps a 64-bit dirty-line mask and two decaying counters for each of 4,096 resident 4 KiB pages in
four banks, and sends flush commands for write-cold and evicted pages and hints for read-hot ones.
It is one flat ASAP7 block timed at 1.0 GHz, with twelve `fakeram_256x128` macros, a register
ring on its own 100 MHz clock, full scan and clock gating.

![Layout of the base revision](runs/layout.png)

The picture shows the final block of run final-11 (run signoff-11, with spare cells) with the fill taken out (`make picture`): the
twelve macros in two bands with their channels, the keep-out (red) west of the middle, the cells
(blue), events entering on the west edge, flush and hint ports on the east edge and the register
ring on the south edge. The routed picture with fill is [runs/route.png](runs/route.png).

## Status

**Release 1.3 is not released.** Release 1.2's sign-off did not reproduce: `make signoff
THREADS=8` from a fresh clone of commit 18650d2, with an empty build folder and an empty HOME,
exited 2 after 148 minutes, with `dlt` and `dlt_eco` both failing hold at SS by -3.94 ps on one
endpoint (`scan_in[10]` to `g_bank[0].u_bank.issue_tag[5]$_DFF_P_/SI`), the flow's own timing
reading +9.8 ps there, and figures that differed from release 1.2's (setup +14.4 ps against
+5.2). The release 1.2 commit is still the last release in the table below.

The causes are fixed in the flow (runs/cts.rst, runs/route.rst). Every stage reads the
constraints after its parasitics, so that it takes the port reference register as sign-off does,
and `optimize_mirroring`, whose result followed the length of the build path, is no longer run.

Run signoff-11 (commit 52d2d89) built the release 1.3 base again from run signoff-10's routed
block (same inputs up to detailed routing) with a register skew trim in the routed repair, then
ran `make signoff THREADS=8`. On the base:

- `dlt`: SIGNOFF PASS, 28 checks. Setup +40.8 ps at SS, hold +18.7 ps at SS and +3.39 ps at FF.
  Register skew 50.4 ps in `make register-skew` (54.4 ps in signoff-10, 51.4 ps in release 1.2)
  and 43.8 ps in sign-off (48.5 ps). Power 80.43 mW at TT, clock network 5.40 mW.
- `dlt_eco`: SIGNOFF PASS, 29 checks, made again by `make eco` on this base in one session with 0
  router violations and 30 hint nets rerouted (run eco-9).
- `dlt_metal`: SIGNOFF PASS, 29 checks, with `[frozen]` keeping the base layers. 48 spare cells,
  89 nets with new connections and 106 with changed wires, setup +25.7 ps at SS (run metal-5).
  Wires or vias changed on V5, M6, V6 and M7 as well as below. Both gate-level cross-checks
  fail as they must (`hot_zero` after 1,137 s, `hints_off` after 44 s).

`make signoff` took 59 minutes with the final stage and exited 0, open on register skew against
its 35 ps target (signoff/pending).

Register skew no longer exceeds release 1.2's figure, which was the reason why release 1.3 was
held back. The routed repair now delays the leaves that arrive more than 46 ps before the
latest register on the extracted wires (runs/route.rst, run fix-14). The hold margin at FF fell
from +8.34 to +3.39 ps, on a scan hop into one of the delayed leaves. Release 1.3 is not yet
made: `make release` has not run on the blocks of signoff-11.

Run signoff-10 (the base's stages at commit 603eda1, the rest at 6776792), the run before, passed
sign-off for all three revisions with register skew at 54.4 ps, and `make release` on its blocks
(run release-5) passed the release bars for all three, 29, 30 and 30 checks.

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

## Release 1.3 targets so far

The job of release 1.3 set these targets. The base's figures come from run signoff-11 (commit
52d2d89), the others from run signoff-10 (the base's stages at commit 603eda1, the rest at
6776792) unless the row says otherwise, with release 1.2's figure (signoff-6) in brackets. Runs are recorded in [runs/signoff.rst](runs/signoff.rst),
[runs/route.rst](runs/route.rst), [runs/cts.rst](runs/cts.rst), [runs/eco.rst](runs/eco.rst) and
[runs/metal.rst](runs/metal.rst).

| Figure | Required | Result | Met |
|---|---|---|---|
| Flow's final timing against sign-off's, base, SS and FF | same port reference pin, worst setup and hold within 1 ps in sign-off's modes | `func`: same pins, equal to 0.01 ps at SS and FF. `shift`: the flow reads hold 20.31 ps at SS against sign-off's 25.97 | `func` yes, `shift` no |
| Repeat of placement and tree stage at `THREADS=8` | the same database | the same MD5 with build paths of 26 and 62 characters (rep-8, rep-9) | yes |
| Setup WNS at SS, base | at least +30 ps, aim +47.2 ps | +40.8 ps (+5.2 ps; signoff-10: +35.4 ps) | yes, aim no |
| Hold WNS at SS and FF, every revision | at least 0 | base, `dlt_eco` and `dlt_metal` +18.7 and +3.39 ps (signoff-11); signoff-10: base +26.0 and +8.34 ps, `dlt_eco` +26.0 and +8.34 ps, `dlt_metal` +25.6 and +8.56 ps (+17.9, +4.0) | yes |
| Register skew at SS, own check | at most 51.4 ps (35 ps target stands) | 50.4 ps, 43.8 ps in sign-off (signoff-10: 54.4 ps, 48.5 ps) | yes, 35 ps no |
| Hold buffers, all stages | at most 1,140, aim 1,069 | 1,006 (655, 346, 5) | yes |
| Power at TT | at most 81.3 mW | 80.43 mW (80.5) | yes |
| Clock network power at TT | at most 5.52 mW (4.19 mW row stands) | 5.40 mW (5.47; signoff-10: 5.36) | yes, 4.19 mW no |
| Standard-cell area without spares | at most 6,470.28 um2 | 6,460.76 um2 (6,539.96 with the 79.20 um2 of spares) | yes |
| Spare cells | count, mix and spacing as derived, spread check passing | 854 cells (2.2%), 56 groups, 14 flops. Spread check passes on the placed block, the final base and `dlt_eco` | yes |
| `dlt_metal` base layers, clock tree, ports, pins, outline | unchanged | frozen 5 of 5 items | yes |
| `dlt_metal` function | patched bench passes on RTL and final netlist, cross-checks fail | 13 patched runs pass on the RTL and 12 in sign-off's gate simulation. The locked bench fails `hot_zero` on the final netlist and the patched bench fails `hints_off` on the base's | yes |
| `dlt_metal` layers changed | recorded per layer (aim: nothing above M5) | recorded; changes on V5, M6, V6 and M7 as well as below (signoff-11, run metal-5; V5 and M6 in metal-4) | yes, aim no |
| Throughput and eviction latency, base | unchanged | 1,774 and 2,000 per 1,000 cycles, 7 cycles | yes |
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
- RTL of every unit at full size, and a testbench of twelve runs that catches all drawn mutants
  at 100% line and branch coverage. The testbench is locked from release 1.0 on, and the macro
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
- Release 1.3 is not released: `make release` has not run on the blocks of run signoff-11, whose
  register skew trim brought the own check to 50.4 ps. Why signoff-10's routed clock wires read
  3 ps later than signoff-8's with the same tree was not shown; the trim works on whatever the
  routes give.
- The register skew trim costs hold margin at FF: +3.39 ps in run signoff-11 against +8.34 ps, on
  a scan hop into a delayed leaf, because routing every wire again after the repair moved it by
  6.6 ps. Routing the whole block again moved the registers that the trim left alone by -5.4 to
  +5.8 ps in run signoff-11, more than the 4.5 ps that the trim's 46 ps aim allows for.
- Register skew (signoff/pending): the 35 ps target is missed in every release. Balancing on the
  global route's parasitics was not tried, and the routed trim takes only the early end.
- Clock network power (signoff/pending): release 1.0's 4.19 mW is missed. The tree above the
  leaves takes the clock on every cycle.
- The metal revision changes wires on V5 to M7 as well as on V1 to M5 (run metal-5; V5 and M6
  in run metal-4), because the router moves a few changed nets up. Holding the upper layers needs
  the held nets made special in a scratch session from the DEF, which was not tried. Its setup
  slack at SS, +25.7 ps (run metal-5), is below the base's 30 ps margin, although it passes sign-off.
- Both ECOs start a second session in most runs, because the detailed router finds a scan
  enable pin without an access point (DRT-1231) that the edit did not touch.
- The flow's `shift` mode timing differs from sign-off's by a few ps (up to 6.6 ps in run
  signoff-8), because OpenSTA passes no clock through a clock gate whose test enable is held at
  1, while sign-off times those flops. Shift timing is judged with `scan_en` free by `make
  shift-timing`. In run signoff-10 the flow read hold 20.31 ps at SS and 12.14 ps at FF against
  sign-off's 25.97 and 8.34 ps.
- The routed repair of the base still routes its rounds within one session, which the I/O ECO
  showed to keep the first round's violations. The repair left none in runs signoff-8 and
  signoff-9.
- The patched bench passes with the hint gate in the push cycle as well as with the registered
  gate, so the exact cycle of the rule rests on the RTL, the interface and equivalence.
- The scan shift simulation covers the shift only. Capture with `scan_en` at 0 is not simulated,
  so a flop whose scan enable is stuck at 1 still passes it, and its cell models carry no delay
  beyond the 10 ps on each flop output.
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
| `make ci` | The test command of continuous integration: model unit tests, `signoff` on the sources with the bench, mutants and coverage, the flow through placement, the floorplan, SLVT and four-state checks, and `signoff --early` on the placed block |
| `make signoff` | Rebuilds the base to GDS and its views, then builds, signs off with `--record`, checks and writes the views of the base, the I/O ECO and the metal revision in three chains side by side, with one sign-off run at a time; 45 minutes after the base's final stage with `THREADS=8` (run signoff-10). An own check that fails and is listed in signoff/pending ends it as open rather than failed |
| `make release` | `signoff run --release` on the three revisions, one at a time, against the figures committed in runs/signoff.csv |
| `make sim` | Builds the testbench and runs its twelve runs |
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

# Deneb-DLT I/O ECO

The I/O ECO is the second revision of `dlt`. It is made by script on the routed final database
of the base (`$(BUILD)/6_final.odb`), and the base flow is never run again for it. The revision
makes three changes, which *Deneb-DLT specification*, section ECO revision, describes.

| Change | Base | ECO |
|---|---|---|
| Maximum input delay of `evt*_valid`, `evt*_addr`, `evt*_write` | 400 ps | 500 ps |
| Maximum output delay of `flush_valid`, `flush_page`, `flush_mask` | 420 ps | 500 ps |
| Edge of `hint_valid`, `hint_ready`, `hint_page[27:0]` | east, north end | north, east half |

The clock tree is frozen, and the macros, the keep-out and every other pin stay where they are.
At most 3% of the base's instances without fill may be added or moved. signoff/dlt_eco.toml
bounds the sum at 3% of the placed standard cells of the revision it judges, which is tighter,
because taps and macros are left out (1,203 of the 40,124 placed cells of run final-5). The own
cell budget check takes 3% of all instances of the base block it reads (1,417 for final-5).

## Running the ECO

The main Makefile includes eco/eco.mk. You build and check the revision with these targets:

| Command | What it does |
|---|---|
| `make eco` | Builds `$(ECO_BUILD)/6_final.{odb,def,v,gds,spef}` and `6_final.png` from the base |
| `make eco-checks` | Runs the ECO's own checks on the result, then on broken inputs, which must fail |
| `make eco-signoff` | Runs `signoff` with signoff/dlt_eco.toml, then `make eco-checks` |
| `make eco-views` | Writes the hand-off views of the ECO from its own constraints |

`ECO_BUILD` defaults to build/dlt_eco, and `BUILD` names the base. The stage reruns only when
the content of its inputs changes.

The constraints of the revision are in constraints/eco/func and constraints/eco/shift. They are
copies of the base's constraints and differ only in the two budgets of the functional mode. The
shift mode times every core port at 4,000 ps, so its copies differ in their titles alone.

## What the stage does

eco/eco.tcl reads the base's database and SPEF with the ECO constraints and reports the slack
of each port group. It removes the fill and starts an incremental global route.

The hint pins are placed on M5, the layer of every pin on the north and south edges, with the
size of the south edge pins. Each output pin goes above the `u_east.u_hint` flop that drives
it, found by tracing the port net back through its buffer and inverter. `hint_ready` drives no
flop of the hint queue, so it is placed beside `hint_valid`. Pins are kept two M5 tracks apart,
as `place_pins` keeps them, at least 2 um from the corner, and clear of the M5 supply straps,
so that each pin can be reached straight down its own track. The clearance is the spacing that
M5's spacing table asks beside a 120 nm strap (72 nm), not the layer's 24 nm. A pin one track
from a strap forced the router into a jog with two V4 cuts closer than 34 nm.

The stage then looks for event input and flush output endpoints that miss the new budgets.
Only those are repaired. Every other setup path is hidden from `repair_timing` by false paths
that exist only in that session, and the registers are set `dont_touch`, so that no clock sink
changes. The repair aims at 10 ps of slack, because the wires of the changed cells are routed
again afterwards.

New and resized cells are legalized with every other cell locked. The hint nets and every net
that the edits touched are routed again with the procedures of flow/lib/reroute.tcl and
eco/eco_lib.tcl, with a
single `detailed_route` in the session. The router reads the design once in a session and keeps
it, with its violation markers, for the next `detailed_route`, so a second one in the same
session could not clear violations that the first had left. A session therefore stops with
"run again" when a pin has no access point (DRT-1231) or violations remain, and writes the nets
to route again to `$(ECO_BUILD)/eco_reroute_nets.txt`. Those are the pin's net, or the nets that
the violation report names and the nets of every cell within 1 um of a violation. `make eco`
then starts a new session, which destroys their wires too from the start, and runs three
sessions at most. The stage stops if the last session leaves any violation. The rows are filled again, and the
netlist, DEF, GDS and picture are written. eco/eco_timing.tcl then extracts the routed block,
writes the SPEF and reports timing at both corners.

## Checks

Each check fails when its input is missing or cannot be read. tests/eco/run_broken runs every
check on a broken input from tests/cases and fails if any of them passes.

| Check | Rule | Broken input |
|---|---|---|
| eco/checks/sdc_budget.tcl | Event inputs and flush outputs at 500 ps maximum and 0 ps minimum, the other core ports at their base budgets | eco_event_400.sed: event inputs at 400 ps |
| compare.tcl `cell_budget` | Instances added plus moved, taps and fill left out, at most 3% of the base's instances without fill | eco_moved_cells.tcl: 1,600 gates moved one site |
| compare.tcl `clock_tree` | Every clock buffer, inverter and clock gate with the same master, place and orientation, and every clock net with the same driver and loads | eco_clock_changed.tcl: a clock buffer resized and a port flop on another leaf |
| compare.tcl `fixed` | Outline, macros, keep-out, blockages and every pin but the hint bus unchanged | eco_pin_moved.tcl: `flush_valid` and a macro moved |
| compare.tcl `hint_pins` | 30 hint pins on M5 at the north edge, on the east half, on the track grid and two tracks apart | eco_hint_west.tcl: `hint_page[0]` on the west half |

eco/checks/snapshot.tcl writes the facts that compare.tcl judges, once for the base and once
for the ECO. The keep-out is found as the floorplan check finds it, as the hard placement
blockage of 25 x 25 um at a third of the width and half the height.

The locked limits still hold the event ports at 400 ps and the flush port at 420 ps. These bind
first in `signoff`, and the 500 ps of the ECO constraints satisfy them, so the SDC check above
is what holds the constraints to 500 ps. signoff/dlt_eco.toml keeps the clock tree, the ports,
the pins and the outline frozen since the base's database, with the hint pins excepted.

# Deneb-DLT metal revision layout

The metal revision `dlt_metal` is made from the base's routed final database
(`$(BUILD)/6_final.odb` with its SPEF) by wiring spare cells into the hint push of every bank and
routing again the nets whose pins changed. No cell is added, removed, moved or resized, fill
included, so the base layers stay as they are. The RTL change is described in *Deneb-DLT
specification*, section Metal revision, and eco/metal/README.md describes its patches and benches.

## Netlist edit

In the flat netlist every `rd_q_hot` flag is a scan flop (SDFHx1) that drives only QN, and every
functional load of QN belongs to the hint push. QN also feeds the next flop's SI in its scan
chain, and that connection stays. The six bits of the hot threshold are the low bits of
`u_cfg_cross.copy`, each inverted on its register's QN (tN below). The register `hints_on` of each
bank is a spare DFFHQNx1, so its QN is the inverse of `hints_on`, which is 1 while hints are off.

| Function | Cells | Inputs |
|---|---|---|
| Nonzero detector, one for the block | NAND2, NAND2, AOI21, NOR3, INV | `nonzero = INV(NOR3(NAND2(t0, t1), NAND2(t2, t3), AOI21(t4, t5, 0)))` |
| Distribution | BUFx4 stages | A tree from the detector to the flop of each bank |
| `hints_on`, one for each bank | DFFHQNx1 and BUFx4 | D from the tree, CLK on the clock-tree leaf that the spare came with, QN to a buffer beside it |
| Gate, one for each net that carries a flag to functional loads | AO22, or a NOR and an INV | `flag_n = QN | off`, where off is the bank's buffered flop output |

The AO22 takes QN on A1 and A2 and the bank's off net on B1 and B2. The NOR is a NOR2, a NOR3
whose C input stays on its group's low tie, or an AOI21 with A1 and A2 joined. The AOI21 of the
detector keeps its B input on the low tie. While the flop holds a hot threshold of 0, every gated
net of its bank is held at 1, which is the inactive value of the inverted flag, so no hint is
pushed. The flop keeps its spare name, and the sign-off equivalence check matches it with the
`hints_on` register of the resynthesized RTL by function.

The functional loads are found through the buffers on QN. A buffer whose tree reaches only SI
pins (a hold buffer) keeps its connection, and a net that carries the flag to functional loads
gets its own gate beside those loads. eco/metal_eco.tcl writes every cell used, every moved load
and the base's slack of each gated net to `$(METAL_BUILD)/reports/metal_edit.rpt`.

## Choice of spare cells

Spare cells are taken only while free. A gate is free while its output is open and every input
is on its group's tie nets. A flop is free while its QN is open, its D is on its group's low tie
and its CLK is on a clock net. Every cell is found by its name and connections, so the script
takes a base with any number of spare groups.

| Choice | Cost |
|---|---|
| Flop of each bank | Distance to the bank's farthest flag load, the largest over the banks as small as possible, then the sum, over every assignment of free flops to banks |
| Buffer after each flop | The free BUFx4 nearest the flop |
| Gate of a flag net | Wire added from the flag's driver and from the bank's flop buffer to the loads, the wire to the loads counted three times, and 20 um more for a NOR and INV pair. The nets are served in the order of the base's setup slack at SS through their loads, least first |
| Detector group | Longest wire from a copy register's QN, which takes only this one extra load |
| Buffer stage of the tree | At most 60 um from the stage before and nearer the flop, the farthest flop first, each stage driving at most three branches |

Gate capacity is short where the hint FIFO logic of banks 1, 2 and 3 meets in the middle band,
because each group has one AO22 and two inverters. Serving the nets with the least slack first
keeps the nearest gates for them.

## Timing

The detector, the tree and the flops' D pins form an ordinary single-cycle path from the copy
registers, which in run metal-2 (*Metal revision runs*, section Run metal-2) had 496 ps of setup
slack at SS, so the tree needs no more stages than the slew asks for. The path that matters starts
at each bank's flop, which is clocked from a leaf of the `clk` tree like the `rd_q_hot` flags, and
runs through the buffer and a gate into the same hint FIFO logic as the flag. The flags themselves
gain one gate, or two for a NOR and INV pair, on their way to that logic, which the base leaves
between 117 and 490 ps of setup slack at SS. Without the buffer, the DFFHQNx1 drove the gates of
its bank with a slew of 190 to 260 ps at SS. In run metal-2 setup at SS passed with 23.7 ps on the
flag of bank 1 way 0, which had 117.2 ps in the base, and the paths from the four flops had 70 ps
and more. TT and FF setup and every hold check passed.

## Routing

The edits run between `global_route -start_incremental` and `-end_incremental`, and the wires of
every net whose pins changed are destroyed and routed again. The detailed router may move the
wires of neighbouring nets, which the layer record lists. A pin that the detailed router leaves
without an access point (DRT-1231) stops the session and is written to
`metal_access_nets.txt`. The next session routes that pin's net again as well, because a second
`detailed_route` in the same session left shorts against untouched nets that it never cleared.
The make target runs at most three sessions. The stage stops if any violation remains.

On the copied base, every build so far stopped once on the same pin,
`g_bank[2].u_bank.u_flush_fifo.g_entry[2].data[22]/SE` of net `scan_en_0_113`, whatever the edit,
about 12 minutes into the first session. The base's database holds a preferred access point for
that pin, so the pin cannot be found before routing, and the second session is still needed once
a base. A later build of the same base could start from the net list of the first, which the
target does not do yet.

## Running

The main Makefile includes eco/metal_layout.mk after eco/metal.mk. The stages rerun when the
content of their inputs or `THREADS` changes, so you give every target the same `THREADS`. The
base is read as files, so a base copied from elsewhere is never built again here.

| Command | What it does |
|---|---|
| `make metal` | Builds `$(METAL_BUILD)/6_final.{odb,def,v,gds,spef}` from `$(BUILD)/6_final.odb`, with the edit, DRC and timing reports |
| `make metal-synth` | Synthesizes the patched RTL with flow/scripts/synth.tcl into `$(METAL_BUILD)/synth/1_synth.v` |
| `make metal-layers` | Writes the layer record and the figure list, then runs the record on a copy with one filler moved, which must fail |
| `make metal-picture` | Draws the spare cells used and the wires of the nets with new connections into `$(METAL_BUILD)/metal_layout.png` |
| `make metal-signoff` | Runs `signoff` with signoff/dlt_metal.toml and `make metal-layers`, with the gate-level cross-checks beside them |
| `make metal-views` | Writes the hand-off views of the revision as `make views` does for the base |

`METAL_BUILD` defaults to build/dlt_metal. `make metal-signoff` starts the cross-checks of
eco/metal.mk in the background, in `$(METAL_BUILD)_gl` with `NETLIST` set to the revision's final
netlist and `BASE_NETLIST` to the base's, on the runs `hints_off` and `hot_zero` alone, with
`METAL_GL_SECONDS` (3000 by default) for each run. It then runs `signoff` and the layer record,
waits for the cross-checks and prints their log, `$(METAL_BUILD)_gl/cross.log`. The two
cross-checks run side by side, and each run that must fail is stopped at its first error. Note
that `make -n metal-signoff` runs sign-off all the same, because the recipe calls make.

With `THREADS=4` on a shared machine, run metal-2 took 35 minutes for `make metal` (two ECO
sessions and the timing) and 31 minutes for the steps of `make metal-signoff`, of which sign-off
took 18 and the cross-checks 31, builds included.

## Checks

| Check | Rule | Broken input |
|---|---|---|
| `signoff` equiv | Every register's next state of the final netlist equals that of the patched RTL synthesized again | The base's netlist, on which 456 registers differ |
| `signoff` frozen | Base layers, clock tree, ports, pins and outline unchanged since the base's final database | Covered by `signoff` itself |
| eco/metal_layers.py | No cell added, removed, moved or resized, fill included, and the supply wiring unchanged | tests/cases/metal_moved_filler.awk: one filler moved by a site |
| Gate-level cross-check, base | The patched bench fails `hints_off` on the base's final netlist | As in eco/metal/README.md |
| Gate-level cross-check, revision | The locked bench fails `hot_zero` on the revision's final netlist | As in eco/metal/README.md |
| Judge of the cross-checks | The run that must fail counts only if its first error carries the expected message | tests/cases/metal_other_error.sh: a stand-in bench whose first error is another one |

The layer record compares the base's DEF, written from its database by eco/metal_base_def.tcl,
with the revision's DEF. It counts the wire segments and vias that were removed and added on
each layer and lists the nets with new connections, the nets that the router only moved and the
spare cells used. Wires and vias that changed above `METAL_TOP_LAYER` (M5) are listed, and they
fail the record only with `METAL_LAYER_FLAGS=--fail-above`, because routing the changed nets
again moves a few of them to M6 and M7. `$(METAL_REPORTS)/metal_figures.txt` holds the figures, among them
`spare_cells_used` and `nets_rerouted`.

## Sign-off configuration

signoff/dlt_metal.toml includes the locked limits of the block. Its design description is
`$(METAL_BUILD)/design.json`, which eco/metal_design.py writes from design.json with the RTL, the
bench and the model taken from the patched copy. Sign-off takes twelve bench runs at most, and
the patched bench has thirteen, so `fairness` is left out of that list and runs only in `make
metal-sim`. The equivalence reference is the patched RTL synthesized again, and [frozen] starts
from the base's final database with `base_layers` kept. Two goals record the change: the cells
added, removed, resized and moved, which must be 0, and `nets_rerouted`. Sign-off has no figure
for the spare cells used, so that count lives in the figure list of the layer record.

The lock check compares only the locked files at their own paths. The patched bench lies under
`$(METAL_BUILD)/src` and is not compared, so the lock passes with it, and nothing in sign-off
ties the revision's bench to the locked one.

# Deneb-DLT metal revision

The metal revision `dlt_metal` turns hints off while the core's hot threshold is 0. It is to be
made as a metal-only ECO on the routed base. *Deneb-DLT specification*, section Metal revision,
describes the change, and *Deneb-DLT interface*, section Metal revision, gives its rule at the
ports. The base RTL, the testbench and the scripts stay as they are, so the revision lives here
as patches that make applies to a copy of the sources.

| Patch | Files | Change |
|---|---|---|
| hint_gate.patch | rtl/dlt_bank.sv | Hint pushes gated by a register that holds whether the hot threshold of the compare cycle is nonzero |
| reference_model.patch | tb/dlt_tb_model_pkg.sv, tb/dlt_tb.sv | The bench's hint rule: no hint beyond the held records once a threshold of 0 has landed, and read-hot pages from the model |
| bench.patch | tb/dlt_tb.sv, tb/tb.mk | Run `hot_zero` becomes `hot_one` at a threshold of 1, and run `hints_off` is added |
| python_model.patch | model/dlt_model.py, model/test_dlt_model.py | `Tracker(revision="dlt_metal")`, which judges each scan op by the threshold in force when it reads its set, and its unit tests |

The patches are applied in that order. You make a new patch with `diff -u` between a copy of the
base and a copy with the patches before it applied, with `a/` and `b/` in the file names.

## Running

The main Makefile includes eco/metal.mk.

| Command | What it does |
|---|---|
| `make metal-src` | Copies rtl/, tb/ and model/ to `$(METAL_BUILD)/src` and applies the patches, then checks that tests/cases/metal_stale.patch is refused |
| `make metal-sim` | Runs the patched Python model's unit tests, then every run of the patched bench on the patched design |
| `make metal-cross` | Runs the locked bench on the patched design and the patched bench on the base design side by side, each of which must fail in one run on its own message, then the first on a copy without the gate |

`METAL_BUILD` defaults to build/dlt_metal. Each bench is built in its own folder under it, never
in build/tb, and is built again only when the content or the list of its files changes. The
builds compile at -O0, which takes about 40 s instead of three minutes, and the three builds of
`make metal-cross` run side by side. From an empty build folder, `make metal-sim metal-cross`
takes about two and a half minutes.

`NETLIST=FILE` puts a netlist of the revision in place of the patched RTL, and `BASE_NETLIST=FILE`
a netlist of the base in place of the base RTL. The kit's cell models are then prepared in
`$(METAL_BUILD)/cells.v` as tests/scan_shift/run prepares them. The copy without the gate is
RTL, so that step is left out when `NETLIST` is set. A netlist runs several hundred times slower
than the RTL, so you name the runs with `METAL_PATCHED_RUNS` and `METAL_LOCKED_RUNS` and give
each run more time with `METAL_RUN_SECONDS` (300 by default). The run that must fail has to be
among them. For example:

```
make metal-sim metal-cross METAL_BUILD=build/dlt_metal_gl NETLIST=METAL.v BASE_NETLIST=BASE.v \
  METAL_PATCHED_RUNS=hints_off METAL_LOCKED_RUNS=hot_zero METAL_RUN_SECONDS=3000
```

## Checks

| Check | Rule | Broken input |
|---|---|---|
| eco/metal/apply_patches | Every hunk applies with no fuzz and no offset | tests/cases/metal_stale.patch: a context line from an older bank |
| Cross-check, locked bench | On the patched design, `hot_zero` fails first with "resident pages never hinted in a full scan pass" and every other run passes | tests/cases/metal_gate_removed.sed: the gate taken out of the patched bank |
| Cross-check, base design | On the base design, `hints_off` of the patched bench fails first with "with the hot threshold at 0, more than the" and every other run passes | The patched design itself, on which `make metal-sim` passes |
| eco/metal/bench_runs | The run that must fail counts only if its first error carries the expected message | tests/cases/metal_other_error.sh: a stand-in bench whose first error is another one, which `make metal-cross` runs first |

eco/metal/bench_runs runs the benches and judges them. The run that must fail is stopped as soon
as its first error line is complete, and it counts as the expected failure only if that line
carries the expected message. A run that times out, crashes, passes or fails first on another
message counts as a failure of the check. On the base's final netlist this ends `hints_off` in
about a minute, where the whole run took 35 minutes. `hot_zero` reports its error only at the end
of a full scan pass, so it gains nothing.

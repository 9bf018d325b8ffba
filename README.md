# Windlass-AUE

Windlass-AUE is the remote atomic log-and-apply engine of a 2x400G
persistent-memory SmartNIC. Two west ports take fetch-add, swap and
compare-swap requests on 64-bit words from the receive transport. The engine
numbers each request, appends it to an ordered log with SEC-DED, applies it in
a direct-mapped write-back bank and returns the old value on the east response
port that pairs with the request's port. Dirty lines reach host memory in
durability epochs over the east memory port, and after a power loss the log
lets the engine replay what host memory had not yet made durable.

The block is one flat level, `windlass`, in ASAP7 at 1.1 GHz. This repository
holds its RTL, testbench, protocol models, constraints, layout flow and
sign-off configuration.

![layout](doc/layout.png)

## Status

Not signed off. Figures below name the run that made them; open items stand
in `signoff/pending` with their figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | see runs/ | |
| sustained atomics per 1000 cycles | at least 1950 | 1012 (four banks) | `+test=workload`, RTL |
| hit latency, west to east | at most 10 cycles | at most 10 (asserted) | `+test=hazards`, RTL |
| synthesized cells | about 85,000 placed | 94,804 (four banks) | trial synthesis, runs/ |
| SLVT share | at most 28% | see runs/ | |
| static IR drop per rail | at most 2.4% at workload power | not yet run | |
| idle standard-cell power | at most 15% of full load | not yet run | |
| quarter-load standard-cell power | at most 40% of full load | not yet run | |
| macro enables in idle cycles | none | see doc/checks.rst | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `windlass` |
| `tb/` | self-checking testbench, reference model and host memory model |
| `model/` | Murphi models of the epoch protocol and the bank pipeline, Python reference model |
| `doc/` | specification, interface specification, register map, review table |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan generator, power grid, scan, clock tree and ECO scripts |
| `tools/` | the commands of the synthesis, layout, simulation and equivalence tools, and their versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tests/` | the project's own test inputs |

## Building

The tools named in `tools/README.rst` and the `signoff` command must be
installed. `build/` is scratch.

| command | what it does |
|---|---|
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the protocol models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make final` | the whole layout flow to GDS |
| `make signoff` | rebuilds the level and runs the sign-off command |

The test command, which CI runs, is `make ci`.

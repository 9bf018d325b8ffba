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

Not signed off. The design is laid out through detailed routing (run r06 in
`runs/runs.rst`, four banks, from commit 2e5578e), but the router left 12
markers where check and tag macros touch, so extraction refuses it and no
GDS, power, IR or DRC figure exists yet. Every open item stands in
`signoff/pending` with its figure. The picture above is run r06 after global
routing (macros green, cells grey). What is closed: the testbench's twelve runs pass on the RTL, sign-off's
lock, design, bench and coverage checks pass, and the project's own
equivalence, four-state reset, idle-enable and scan-shift checks pass on the
r03 netlists (doc/checks.rst).

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | WNS +7.7 ps at global route | r06 |
| hold | no violation | +22.9 ps SS, +10.1 ps FF at global route | r06 |
| global-route overflow | none | 3 gcell edges, free tracks left | r06 |
| router markers | none | 12, all where check and tag macros touch | r06 |
| sustained atomics per 1000 cycles | at least 1950 | 970 (four banks), open | sign-off bench, `+test=workload` |
| hit latency, west to east | at most 10 cycles | asserted in every run | `+test=hazards` |
| placed cells | about 85,000 | 108,782 (95,301 synthesized) | r03 |
| starting utilization | 62% | 62.4%, 296.2 x 199.8 um core | r03 |
| SLVT share | at most 28% | 9.3% of cells | r03 |
| port registers from mean clock arrival | within 30 ps | all within 30 ps | r03 |
| 32 balanced scan chains | within one flop | 802 to 803 flops | r03, `make scan-shift` |
| macro enables in idle cycles | none | none in 2434 idle cycles | `make idle-enables` |
| static IR drop per rail | at most 2.4% at workload power | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| quarter-load standard-cell power | at most 40% of full load | not run; unreachable at four banks (review T2) | |

The bank count is four, not the planned eight: eight banks synthesized to
210,164 cells, past what sign-off fits on one level (doc/spec.rst). With four
banks the throughput and quarter-load power targets cannot be met; the path
to them is eight banks with the bank hardened as a partition.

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
| `make cts` | the clock tree |
| `make equiv`, `make xcheck`, `make idle-enables`, `make scan-shift` | the project's own checks |
| `make final` | the whole layout flow to GDS |
| `make signoff` | rebuilds the level and runs the sign-off command |

The test command, which CI runs, is `make ci`. It runs the reference model's
cases, sign-off's lock, design and bench checks, and the four-state reset and
idle-enable checks. The layout steps (`make ci-layout`) are not yet in it,
because the flow has not been run from a clean checkout.

The tools are listed in `tools/README.rst`; the `signoff` command is the
project's sign-off.

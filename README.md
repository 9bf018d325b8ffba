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

Not signed off. The RTL is frozen at commit 3b950b3: later RTL changes need a
reason from a report, a review or a failing test. The level is laid out to
GDS with no router marker. The last whole run of the sign-off command is on
run r11 (`runs/runs.rst`, record `runs/r11_final.rst`), from commit 2e36575.
Its verdict and each check that it did not pass are below; `signoff/pending`
lists each open item with its figure. The picture above is the final layout
of r11's flow without its wires: macros in green, cells in grey, the log
macros in the west strip and the ports' strip in the east. It is drawn by
`flow/picture.tcl` from the final DEF. The IR maps are `doc/ir_vdd.png` and
`doc/ir_vss.png`, written by `make ir`.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the throughput goal is open | whole run, r11 |
| core clock, setup at SS | 909 ps | WNS +28.1 ps func, +630.8 ps shift, TNS 0 | sign-off slack, r11 |
| hold, all corners and modes | no violation | +7.7 ps at FF, +19.2 ps at SS, both modes | sign-off slack, r11 |
| router markers, DRC, LVS | none beyond a stock block | 0 router markers; DRC and LVS pass | sign-off, r11 |
| sustained atomics per 1000 cycles | at least 1950 | 959 (four banks), open | sign-off bench, `+test=workload` |
| hit latency, west to east | at most 10 cycles | asserted in every run | `+test=hazards` |
| cells | about 85,000 placed | 96,302 synthesized, 117,252 placed, 128,176 final (12,948 hold buffers) | r11 |
| starting utilization, outline | 62%, about 1.5 to 1 | 62.4% of a 294.2 x 197.6 um core; die 298.5 x 202.0 um, 0.0603 mm2 | r11 |
| SLVT share | at most 28% | 5.1% synthesized, 4.8% final | r11 |
| port registers from mean clock arrival | within 30 ps | within 30 ps; clocks check passes | sign-off clocks, r11 |
| 32 balanced scan chains | within one flop | 737 to 738 flops, shift passes | `make scan-shift`, r11 |
| no unknown control output after reset | none | none, RTL and final netlist | `make xcheck`, `make xcheck-netlist` |
| final netlist equal to RTL | proof | proved | `make equiv` and sign-off equiv, r11 |
| macro enables in idle cycles | none | none | `make idle-enables` |
| static IR drop at 1.25 times full load | at most 3% per rail | 2.06% VDD, 2.16% VSS | `make ir`, r11 |
| idle standard-cell power | at most 15% of full load | 22.8% of 44.85 mW, open | `make power`, r11 |
| quarter-load standard-cell power | at most 40% of full load | 71.1%, open (review T2) | `make power`, r11 |
| line and branch coverage | at least 90% | 99.6% of lines, 99.0% of branches | sign-off coverage, in CI |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, in CI |

The bank count is four, not the planned eight: eight banks synthesized to
210,164 cells, past what sign-off fits on one level (doc/spec.rst). With four
banks the throughput and quarter-load power targets cannot be met; the path
to them is eight banks with the bank hardened as a partition. Idle power is
over its target because the clock tree and 3,666 flops whose clocks are not
gated keep switching. Gating them is an RTL change after the freeze, with the
power report as its reason.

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
| `tests/` | the project's own checks, their benches and their bad-input cases |

## Building

The tools named in `tools/README.rst` and the `signoff` command must be
installed. `build/` is scratch.

| command | what it does |
|---|---|
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the protocol models (outside CI) |
| `make place` | synthesis, floorplan and placement |
| `make cts` | the clock tree |
| `make equiv`, `make xcheck`, `make xcheck-netlist`, `make idle-enables`, `make scan-shift`, `make power`, `make ir` | the project's own checks |
| `make final` | the whole layout flow to GDS |
| `make signoff` | rebuilds the level, runs the whole sign-off and every own check |

The test command, which CI runs, is `make ci`. It runs the reference
model's cases, sign-off's lock, design, bench, coverage and mutants checks,
the four-state reset and idle-enable checks, and beside them the whole layout
flow to GDS (which stops on router markers, unrouted nets and unlisted
negative slack), the early sign-off on the placed layout, the floorplan and
scan targets, equivalence of the final netlist, the four-state netlist check
and the scan shift. From a clean checkout of commit ea6e1cb it passed all
ten steps in 22 minutes on this machine. `make signoff` runs the whole
sign-off and every own check (doc/checks.rst).

The tools are listed in `tools/README.rst`, with the tool that runs each
step. The `signoff` command is the project's sign-off and must be installed.

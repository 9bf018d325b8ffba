# Windlass-AUE

Windlass-AUE is the remote atomic log-and-apply engine of a 2x400G
persistent-memory SmartNIC. Two west ports take fetch-add, swap and
compare-swap requests on 64-bit words from the receive transport. The engine
numbers each request, appends it to an ordered log with SEC-DED, applies it in
one of eight direct-mapped write-back banks and returns the old value on the
east response port that pairs with the request's port. Dirty lines reach host
memory in durability epochs over the east memory port, and after a power loss
the log lets the engine replay what host memory had not yet made durable.

The block is built in ASAP7 at 1.1 GHz as two levels: the bank is hardened
once as the level `bank` and placed eight times in the top level `windlass`.
This repository holds the RTL, testbench, protocol models, constraints,
layout flow of both levels and their sign-off configurations.

![layout](doc/layout.png)

The picture is the top level of run r35 on the frozen RTL, laid out by
OpenROAD standing in for the layout tool (`runs/r35_top_route_openroad.rst`):
the eight bank blocks in red, the north row mirrored, the log macros in
green at the west end, and the top's wiring along the spine and over the
banks. It is drawn by `flow/picture.tcl` from the final DEF. The route is not
clean (below).

## Status

Release 1.0 (tag `v1.0`), not signed off: the bank level passes sign-off,
the top level fails it, and `make signoff` from a clean checkout was not run
for the release (below). The figures below come from the runs and commits
named in each row. The top's layout of record r35 was made by the flow of
commit cd64405, and its ECO stage run again with the supply-pin fix of
commit 7307464 for the hand-off. Later top runs (r39 to r53) were judged at the tree or
global routing and not routed further. The records are in `runs/`, and
`signoff/pending` lists every open item with its figure and cause. The RTL
is frozen at commit d8b6e0d (`runs/runs.rst`). One RTL change since then,
commit 938d24e, changes the structure of the memory port's and the response
arbiters' selects and not their function: r49's netlist of it is proven
equal to the frozen RTL (`runs/r49_top_column_merge.rst`).

- Level `bank`: laid out on the frozen RTL to GDS and views (r17, flow of
  284352c), and its whole sign-off run (commit 7fbed99, with `--record`)
  gives SIGNOFF PASS: 27 checks pass, among them DRC, LVS, routing, slack in
  both modes at SS, TT and FF, clocks, equivalence, gate simulation, BIST,
  coverage, mutants, power and IR drop. The bank level is signed off on that
  layout.
- Level `windlass`: not signed off. The only routed top on the frozen RTL is
  r35, laid out by OpenROAD standing in for the layout tool on the bank of
  r17. Its global route kept 19,324 tracks of overflow and its detailed
  route, stopped after two iterations, 51,777 violations, and its timing is
  -896.7 ps at SS and -146.8 ps hold at FF (`runs/r35_top_route_openroad.rst`).
  Its whole sign-off run on commit eb127fc gives SIGNOFF FAIL with 22
  checks passed: equivalence, the RTL comparison, structure, grid and
  constrained, which failed on its first run, now pass, and what fails comes
  from the unfinished route, the tree and the grid (below). The last clean top is
  r28, on the RTL of d83d72c before the freeze, laid out by the original
  tool.
- Top runs after r35: synthesis for OpenROAD's wires at high effort (r39)
  halved the placement's miss (-127.6 ps against -265.7 ps) and the global
  route's overflow fell to 7,197 tracks, and a clock branch of its own for
  the bank gates (r38, r40) took the top flops' insertion from 874 to 628 ps
  and the hold buffers to 3,907. Global routing still overflows by 6,575
  tracks at bank column 2, and nets and clocks detoured there leave the
  route at -1.06 ns, so neither was routed (`runs/r39_top_synthesis_openroad.rst`,
  `runs/r40_top_clock_branch.rst`). From r42 (commit 6e6fd50) the top is
  synthesized with at most 32 bits behind a clock gate: 426 gates against
  1,706, and the tree misses by -311.8 ps against -420.9 ps; from r45
  (commit 6f03c87) each gate moves with its port registers, and the tree
  keeps all but 5 of 1,606 within the port skew limit. Global routing still
  overflows by 10,000 to 16,000 tracks in ten rounds, and r42 to r46 end
  global routing between -0.74 and -0.95 ns, so none was routed
  (`runs/r42_top_gate_bits.rst`).
- Top runs from r49: the memory port and the response arbiters gather
  their selection column by column (commit 938d24e, proven equal to the
  frozen RTL), which takes the nets across the middle of bank column 2 from
  2,859 to 1,739. Global routing then overflows by 245 tracks against
  16,022, at -465.5 ps setup at SS (r49). Repair on the route and a new
  route (r50) took the total from -496,492 to -454,662 ps, but the request
  broadcast to the banks, which no repair buffers because the bank's pins
  carry no slew limit, ends at -523.0 ps (`runs/r49_top_column_merge.rst`).
  r53 sets the kit's slew limit on every pin in the constraints, sizes the
  macro clock gates and keeps clock nets on M4 to M7: the broadcast ends at -156.7 ps, no
  SRAM gate enable fails, and global routing ends at -318.8 ps (TNS
  -307,113 ps) with 337 tracks of overflow and -81.7 ps hold at FF. What is
  left is mostly skew between the landing registers near bank column 2 and
  the east strip. None was routed further, since timing is far from met
  (`runs/r53_top_slew_and_gates.rst`).
- Layout tool: after r30 the layout tool's program on this machine was
  emptied by a mistaken shell redirection in a trial script. OpenROAD stands
  in for it (`tools/README.rst`) and does not reproduce the frozen layouts:
  the bank does not route globally (r31, r36) and the top's tree and routes
  end far short (r32 to r35). So `make bank-final` from a clean checkout
  cannot rebuild r17 here, and `make signoff` from a clean checkout was not
  run for the release (`layout_tool` in `signoff/pending`).
- The top's supply grid misses the IR-drop limit over the banks' east halves
  on r35 (`ir` in `signoff/pending`). The fix, M7 straps at the core's pitch
  over the banks, is in the flow from r39 on, which was not routed, so it
  is not measured.
- Hand-off: `make views` gathers the 22 files of both levels' final views
  into `build/handoff` from r35 and r17 (doc/integration.rst). They are the
  views of a top that is not signed off.
- CI takes the bank through the clock tree, writes its views there, and
  takes the top through the clock tree on them (see Building).

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | whole run, r17, commit 7fbed99 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL, 22 checks passed; failed routing, DRC, LVS shorts, slack, clocks, electrical and IR drop, all from the unfinished route, the tree and the grid (`top_signoff` in `signoff/pending`) | whole run, r35 after its ECO rerun, commit eb127fc |
| bank timing, SS and FF | no violation | setup +15.2 ps at SS, hold +9.9 ps at FF, both modes | sign-off slack, r17 |
| top timing (sign-off, top alone) | no violation | setup -896.7 ps at SS (5,334 endpoints), hold -149.2 ps at FF; r28 before the freeze: -8.2 ps and +11.3 ps | sign-off slack, r35, commit eb127fc; r28, RTL d83d72c |
| flat timing over both levels | no negative slack | func setup -896.7 ps at SS (6,314 endpoints), hold -146.9 ps at FF (2,467 endpoints); shift hold -43.2 ps at FF; r28: setup -2.0 ps at SS, hold +10.0 ps at FF | `make flat-timing` in OpenSTA, r35 with r17, commit 05a5d72; r28 |
| router markers | none | bank 0 (r17); top 51,777 router violations after two iterations, 19,324 tracks of global overflow (r35); top global overflow 245 tracks with the column merges (r49, not routed), 337 (r53, not routed); r28 had none | flow |
| sustained atomics per 1000 cycles | at least 1950 | 1995 (1809 before the throughput changes) | sign-off bench `+test=workload`, 7fbed99 |
| hit latency, west to east | at most 10 cycles | 9 in every bank, both cycle parities | every bench run |
| synthesized cells | bank about 19,500, top about 20,000 | bank 21,883 (r17), top 34,191 (r30, r35), 34,064 synthesized for OpenROAD (r39), 33,249 with gates of up to 32 bits (r42), 37,618 with the column merges (r49), 37,788 with the slew limit (r53) | synthesis |
| starting utilization over both levels | 62%, about 1.5 to 1 | 52.6% at the floorplan, 58.8% final; die 449.7 x 316.4 um (0.1423 mm2, 1.42:1), open | `make utilization`, r35 |
| bank outline | about 67% | 67.0% of 86.40 x 130.14 um; die 87.26 x 131.22 um | r17 |
| SLVT share | at most 28% | 5.5% over both levels | `make slvt-share`, r35 with r17 |
| hold buffers | few | bank 1,725 (r17); top 14,571 (r35, OpenROAD), 3,907 at the tree of r40, 5,129 at the tree of r45, 6,606 at the tree of r49, 5,595 at the tree of r53, 8,119 (r28); flat four-bank r11 had 12,948 | flow |
| clock insertion at SS | shallow | bank flops mean 281.2 ps (r17); top flops mean 942 ps at the tree with OpenROAD (r34, r35's tree), 628 ps with the bank branch (r40, at the tree), 734 ps with gates of up to 32 bits (r45, at the tree), 613 ps with the column merges (r49, at the tree), 641 ps (r53, at the tree; 686 ps at its global route), 527 ps through both levels in r28 | r17, r34, r40, `make flat-clocks` r28 |
| port registers from mean clock arrival | within 30 ps | bank within 30 ps (r17); top `clk` port registers up to 144 ps at SS, 816 of 1,632 over sign-off's 45 ps, open (r35); r28: within 30 ps | flow clock reports, r17, r28; sign-off clocks, r35 after its ECO rerun, commit eb127fc |
| 32 balanced scan chains | within one flop | 1,876 to 1,877 flops, 60,044 in all, shift passes | `make scan-shift`, final netlists of r35 and r17 |
| no unknown control output after reset | none | none on the RTL and on the flat netlist | `make xcheck`, `make xcheck-netlist`, frozen RTL |
| each level equal to its RTL | proof | both proved (top with the banks as boxes) | `make equiv`, bank r17, top r30 clock tree, r39 and r45 global route; r49 global route and r53 after the tree against this RTL; r49 and r51 after the tree against the frozen RTL |
| macro enables in idle cycles | none | none, 28 macros, on the RTL and on the final netlists | `make idle-enables`, `make idle-enables-netlist`, r35 with r17 |
| every bench run on the final netlists, BIST on all 28 macros | pass | 13 of 13 runs pass; the BIST flags all 28 macros when each has a stuck bit | `make bench-netlist`, r35 with r17 |
| full-load standard-cell power | reported, at TT and 25 C | 100.30 mW, and 56.08 mW in the macros; r28: 96.69 mW | `make power`, r35 with r17 |
| idle standard-cell power | at most 15% of full load | 11.3% (11.37 of 100.30 mW); r28: 6.4% | `make power`, r35 with r17 |
| quarter-load standard-cell power | at most 40% of full load | 52.3% (52.44 mW), open; r28: 48.8% | `make power`, r35 with r17 |
| static IR drop, each level and sum | 1.2% each level, 3% sum at 1.25 times full load | bank 0.12% VDD, 0.13% VSS (sign-off ir, r17), 0.16% and 0.17% in `make ir`; top 4.46% VDD, 4.86% VSS along the banks' straps, sum 5.74% and 6.25%, and 5.01% and 5.19% in sign-off's ir, open (grid fault, fixed from r39 on, not measured) | r17; `make ir` and sign-off ir, r35 after its ECO rerun with r17 |
| line and branch coverage | at least 90% | passes | sign-off coverage, in CI |
| mutants caught | 85% of all, 70% of control | bank 29 of 30 and 19 of 20 (7fbed99); top 30 of 30 and 20 of 20, after cases for its three survivors (doc/checks.rst), and 30 of 30 and 20 of 20 again on the RTL with the column merges | sign-off mutants; top `--only mutants` on eb127fc; top `--only lock,design,bench,coverage,mutants` on the RTL of 938d24e, all five passed |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `windlass`, hardened level `bank` |
| `tb/` | self-checking testbench, reference model and host memory model |
| `model/` | Murphi models of the epoch protocol and the bank pipeline, Python reference model |
| `doc/` | specification, interface specification, register map, review table, checks |
| `constraints/` | SDC for the functional and scan-shift modes of each level |
| `designs/` | the bank level's design description for sign-off (the top's is `design.json`) |
| `flow/` | floorplan generators, power grids, scan, clock tree, views and ECO scripts; `flow/bank/` and `flow/windlass/` hold each level's own |
| `tools/` | the commands of the synthesis, layout, simulation and equivalence tools, and their versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and records |
| `tests/` | the project's own checks, their benches and their bad-input cases |

## Building

The tools named in `tools/README.rst` and the `signoff` command must be
installed. `build/` is scratch. `tools/README.rst` says which tool runs each
step.

| command | what it does |
|---|---|
| `make bench` | builds the testbench and runs its twelve runs |
| `make slots` | the workload with the read-slot and stall accounting of every bank |
| `make model` | runs the protocol models (outside CI) |
| `make bank-final`, `make bank-views` | the bank level to GDS, and its LEF abstract and Liberty at SS, TT and FF |
| `make place`, `make cts` | the top level through placement and the clock tree, after the bank |
| `make final` | both levels to GDS |
| `make equiv`, `make xcheck`, `make xcheck-netlist`, `make idle-enables`, `make idle-enables-netlist`, `make bench-netlist`, `make scan-shift`, `make flat-timing`, `make flat-clocks`, `make utilization`, `make slvt-share`, `make power`, `make ir` | the project's own checks (doc/checks.rst) |
| `make signoff` | rebuilds both levels, runs the whole sign-off of the bank and of the top, and every own check |
| `make views` | gathers the hand-off views of both levels' final layouts into `build/handoff`: the top's merged GDS, LEF and Liberty at SS, TT and FF, each level's netlist, SPEF and mode constraints, and the bank's GDS, LEF and Liberty |

The test command, which CI runs, is `make ci`. It runs three lanes side by
side. The first runs the reference model's cases, sign-off's lock, design,
bench, coverage and mutants checks of the top, and the four-state reset and
idle-enable checks. The second runs the same sign-off checks of the bank. The
third lays out both levels and runs the checks that read the layouts: the
early sign-off of each level, the floorplan and scan targets of both levels,
the equivalence of each level, the four-state check of the flat netlist and
the scan shift through all 32 chains. With the original layout tool it takes
the bank to GDS and views (stopping on router markers, unrouted nets and
unlisted negative slack) and the top through the clock tree. With OpenROAD
standing in, it takes the bank through the clock tree, writes the bank's
views there from the placement's wire estimates (`make bank-cts-views`), and
takes the top through the clock tree on those views. The top is taken no
further because on the frozen RTL it has not routed (r30, `signoff/pending`).
With the stand-in a run from a clean checkout takes about two hours, against
CI's aim of 30 minutes: the bank's lane takes 30 minutes and the top's hold
repair at its clock tree about an hour (22,293 buffers on the bank's
clock-tree views, in a local run of commit 5d6e8e3 with the later fixes).

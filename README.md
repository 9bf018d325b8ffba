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

The picture is the top level of run r62, laid out by the layout tool on the
bank of r54: the eight bank blocks in red, the north row mirrored, the log
macros in green at the west end, and the top's wiring along the spine. It is
drawn by `flow/picture.tcl` from the final DEF and scaled to 640 pixels.

## Status

The figures below come from the runs and commits named in each row. The
records are in `runs/`, and `signoff/pending` lists every open item with its
figure and cause. The tools that the build needs, and which runs each step,
are in `tools/README.rst`, together with the `signoff` command, whose
verdict is the project's sign-off.

- RTL: the frozen RTL of d8b6e0d with the column merges of 938d24e (proven
  equal in function), and from b463681 the mends of the BIST start against
  west traffic, the epoch close timer, the AHB address phase at the reset's
  release, STATUS in the first cycle of a core reset and the flush search's
  group register. Each mend has a testbench case that fails on the RTL
  before it (commit 2df52fb, doc/checks.rst).
- Testbench: the bank's sign-off run of record predates the `hazards` case
  of commit 2a0adb2, which the top's run has, and both runs predate the read
  data monitor of commit 3ad5579 (doc/checks.rst). With both, `tb/run.sh`
  passes its twelve runs.
- Constraints: both levels hold every pin to the kit's 320 ps, and every
  SRAM input to the 227 ps of its timing tables through the build's copies
  of the SRAM views (`flow/sram_views.py`).
- Layout: the layout tool's program is whole again on this machine, and
  from r54 it lays out both levels. The bank of record is r54, laid out from a
  clean build folder by the flow of commit 691bbef, and the top of record
  is r62, laid out on r54's views by the flow of commit 632946f
  (`runs/r54_both_levels_layout_tool.rst`). Neither has a
  router marker, and the flow's own timing is +30.1 ps setup at SS and
  +10.1 ps hold at FF for the bank and +10.6 ps setup at SS and +10.6 ps hold at FF for the top.
- Level `bank`: its whole sign-off run on r54 (with `--record`) gives SIGNOFF PASS: 27 checks pass, among them DRC, LVS, routing, slack in both modes at SS, TT and FF, clocks, equivalence, gate simulation, BIST, coverage, mutants, power and IR drop.
- Level `windlass`: not signed off. Its whole sign-off run on r62 (with
  `--record`, started at commit 2e16adc) gives SIGNOFF FAIL on IR drop alone: 28 checks
  pass, among them slack in both modes at SS, TT and FF (setup +8.6 ps at
  SS, hold +10.5 ps at FF), electrical, clocks, routing, DRC, LVS,
  equivalence, the RTL comparison, gate simulation, coverage and mutants,
  and the drop is 2.93% on VDD and 3.03% on VSS against 1.2%. The RTL
  comparison rests in part on random cycles, for the registers that drive a
  top-level net directly, which it cannot pair by name (listed as retimed in
  `signoff/windlass.toml`); `make equiv` proves the final netlist equal to
  the RTL. The DRC deck ran on 288 of the die's 1,440 windows.
- Open: the top's supply grid misses the IR-drop limits at sign-off and in
  `make ir` (trial grids r63 and r64 found the causes and took the VSS drop
  from 4.63% to 2.15%, but r64 missed setup by 27.8 ps and is not in the
  flow, `runs/r63_top_grid.rst`), flat timing over both levels misses at the
  top's ports, quarter-load power is over 40% of
  full load, the starting utilization is under 62%, and most inferred clock
  gates take their enable through more than two gates (`signoff/pending`).
- Release 1.0 (tag `v1.0`, commit 2d2a90e) was not signed off and is not
  this layout. `make signoff` from a clean checkout was not run for these
  figures: the sign-off runs above read the checkout's build folder, where
  the bank was laid out by `make final` and the top by `make final
  TOP_ON_BANK_VIEWS=1` on the bank's views.
- Hand-off: `make views` gathers the 22 files of both levels' final views
  into `build/handoff` (doc/integration.rst).
- From r31 to r53 OpenROAD stood in for the layout tool, whose program was
  an empty file on this machine, and no top on the frozen RTL routed cleanly
  (r35 was routed with 51,777 router violations and failed sign-off). Those
  runs are recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| sign-off verdict, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | whole run with `--record` on r54, started at commit f414269 |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed, IR drop failed, open | whole run with `--record` on r62 (flow of commit 632946f), started at commit 2e16adc |
| bank timing, SS and FF | no violation | setup +34.2 ps at SS, hold +9.0 ps at FF, both modes | sign-off slack, r54 |
| top timing (sign-off, top alone) | no violation | setup +8.6 ps at SS, hold +10.5 ps at FF, both modes | sign-off slack, r62 |
| flat timing over both levels | no negative slack | func setup -98.1 ps at SS (331 endpoints), hold -29.6 ps at SS and -15.2 ps at FF, all at the top's ports, open; shift setup passes | `make flat-timing`, r62 with r54 |
| router markers | none | bank 0 (r54), top 0 (r62) | flow |
| sustained atomics per 1000 cycles | at least 1950 | 1987 | sign-off bench `+test=workload`, r54's run |
| hit latency, west to east | at most 10 cycles | 9 in every bank, both cycle parities | every bench run |
| synthesized cells | bank about 19,500, top about 20,000 | bank 21,861, top 37,654 | synthesis, r54 and r62 |
| starting utilization over both levels | 62%, about 1.5 to 1 | 52.6% at the floorplan, 57.1% final; die 449.4 x 316.4 um (0.1422 mm2, 1.42:1), open | `make utilization`, r62 with r54 |
| bank outline | about 67% | die 87.26 x 131.22 um, the floorplan of r17 | r54 |
| SLVT share | at most 28% | 8.4% over both levels | `make slvt-share`, r62 with r54 |
| hold buffers | few | bank 1,167 (r54), top 1,327 (r62) | flow |
| clock insertion at SS | shallow | bank flops mean 297.1 ps from the bank's pin (r54); top flops mean 347.6 ps (r62); 463 ps through both levels | flow clock reports; `make flat-clocks`, r62 with r54 |
| port registers from mean clock arrival | within 30 ps in the flow, 45 ps at sign-off | bank all within 30 ps (r54); top 1 of 1,631 over 30 ps, `u_core_reset.held` at 31.7 ps (r62) | flow clock reports; sign-off clocks |
| 32 balanced scan chains | within one flop | 1,876 to 1,877 flops, 60,045 in all, shift passes | `make scan-shift`, r62 with r54 |
| no unknown control output after reset | none | none on the RTL and on the flat netlist, with a fabric reset and a first close over dirty lines | `make xcheck`, `make xcheck-netlist`, r62 with r54 |
| each level equal to its RTL | proof | both proved (top with the banks as boxes); sign-off's RTL comparison passes at both levels, at the top with 7,016 of 25,772 points resting on random cycles | `make equiv`, r62 and r54; sign-off equiv and rtl, r54's and r62's runs |
| macro enables in idle cycles | none | none, 28 macros, on the RTL and on the final netlists (r62 with r54) | `make idle-enables`, `make idle-enables-netlist` |
| every bench run on the final netlists, BIST on all 28 macros | pass | 13 of 13 runs pass; the BIST flags all 28 macros when each has a stuck bit (r62 with r54) | `make bench-netlist` |
| full-load standard-cell power | reported, at TT and 25 C | 92.66 mW, and 58.59 mW in the macros | `make power`, r62 with r54 |
| idle standard-cell power | at most 15% of full load | 3.9% (3.63 of 92.66 mW) | `make power`, r62 with r54 |
| quarter-load standard-cell power | at most 40% of full load | 47.0% (43.56 mW), open | `make power`, r62 with r54 |
| static IR drop, each level and sum | 1.2% each level, 3% sum at 1.25 times full load | bank within its limits (sign-off ir); top 2.93% VDD and 3.03% VSS at sign-off, and 2.40% VDD and 4.63% VSS along the banks' straps from the bumps, sum 3.05% and 5.84%, open | sign-off ir, r54 and r62; `make ir`, r62 with r54 |
| line and branch coverage | at least 90% | top 99.5% of lines and 99.3% of branches; bank passes | sign-off coverage, r62's and r54's runs |
| mutants caught | 85% of all, 70% of control | top 30 of 30 and 20 of 20 with the read data monitor of commit 3ad5579, which catches r62's run's one survivor (`rtl/control_regs.sv` line 306, 19 of 20 there); bank 30 of 30 and 19 of 20 with the `hazards` case of commit 2a0adb2, whose one survivor (`rtl/bank.sv` line 686) changes only a value that nothing reads (doc/checks.rst) | sign-off mutants by `--only mutants`, the top's at 53d4b56 and the bank's at 2a0adb2 (the whole runs of r62 and r54 had 19 of 20 and 29 of 30) |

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
the scan shift through all 32 chains. With the layout tool it takes the
bank to GDS and views (stopping on router markers, unrouted nets and
unlisted negative slack) and the top through the clock tree; `make final`
and `make signoff` take the top to GDS. Where OpenROAD stands in for the
layout tool (`tools/README.rst`), CI takes the bank only through the clock
tree, writes its views there from the placement's wire estimates (`make
bank-cts-views`), and lays the top out on those, in about two hours.

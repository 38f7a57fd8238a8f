# Izola-ACL

Izola-ACL is the security-group lookup engine of a cloud DPU. It takes one
512-bit header vector a cycle on its west edge, finds the address group of
the source and of the destination in two SRAM tries, looks up the group pair
and the port class, and writes the first matching rule's permit or deny
verdict into the vector, which leaves on the east edge exactly 12 cycles
later. Configuration packets ride the same stream and read or write one
table word each. The block is one flat level, `izola_acl`, on ASAP7 at
941 ps (1.0627 GHz), with 14 SRAM macros and about 50,000 cells, in two
revisions built from one source: the base revision and the rule-logging
revision (`IZOLA_RULE_LOG`).

![Routed base revision: the macro wall along the north edge with its channels, the bucket and class-map macros on the south edge, cell density in blue, the clock tree in red, header pins on the west and east edges](doc/images/izola_acl_routed.png)

The picture is drawn from run 18's final database by
`flow/scripts/layout_picture.py` (`make picture`); the logging revision's is
`doc/images/izola_acl_log_routed.png` (run 19).

**Status: not signed off.** Both revisions are routed to GDS in the frozen
outline (die 266.652 x 166.32 um) by one `make signoff` in a clean clone
(runs 18 and 19, commit d81131c). Sign-off passes 26 checks of the base
revision and 27 of the logging revision, among them slack at every corner
and mode, routing, DRC, LVS, gate simulation, equivalence, power, IR and
port skew. It misses clock-pin slew at TT in both revisions (85.2 ps and
96.4 ps against 60 ps, at leaf buffers of gated subtrees that the tree
builder left far from their registers) and slew at FF at 22 pins of the
base revision (322.5 ps against 320 ps, after the ECO's re-route). The fix
for the clock-pin slew is in the flow since 5246c8c and has been run only
to the clock tree step (run 20). Utilization is under its target in the
frozen outline. Every open item is listed with its figure in
`signoff/pending`. The pins of both revisions are identical by the
project's comparison.

## Targets and results

Figures name the run (see `runs/index.rst`) and the commit they come from.
Sign-off figures are from `signoff run signoff/izola_acl.toml`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +22.4 ps (logging +45.2 ps) | runs 18, 19, d81131c |
| Hold at SS, TT and FF | slack >= 0 | +7.5 ps at FF (logging +6.0 ps) | runs 18, 19, d81131c |
| Shift mode, 100 MHz | slack >= 0 | setup +7,978 ps at SS, hold +7.5 ps at FF | run 18, d81131c |
| Clock-pin slew at TT | at most 60 ps | 85.2 ps at 45 pins (logging 96.4 ps at 124): open | runs 18, 19, d81131c |
| Slew, capacitance | Liberty's limits | 22 pins at 322.5 ps against 320 ps at FF (logging: pass): open | runs 18, 19, d81131c |
| Port-register skew | 5% of the period (47.05 ps) | sign-off: pass; own check 35.6 ps SS, 28.8 ps FF | run 18, d81131c |
| Throughput | 1,060 M lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | run 18, d81131c |
| Latency | at most 14 cycles, equal for every slot | 12 cycles in every run | run 18, d81131c |
| Cells | about 50,000 | 49,536 at synthesis (logging 52,535) | run 18, d81131c |
| Utilization (cells over core less macros) | 44% (logging 48%) | 41.4% (logging 43.9%): open | runs 18, 19, d81131c |
| SLVT share | at most 32% of instances | 10.9% (logging 12.7%) | runs 18, 19, d81131c |
| Static IR drop | 2% per rail | 0.90% (logging 0.61%), bumps on a 50 um pitch | runs 18, 19, d81131c |
| Power, workload | about 100 mW (estimate) | 81.1 mW, of which macros 43.2 mW | run 18, d81131c |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | runs 18, 19, d81131c |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | run 18, d81131c |
| Coverage | 90% lines and branches | 100% (222 lines), 100% (89 branches) | run 18, d81131c |
| Scan | 16 chains, full scan | 16 chains of 643 and 644 flops shift end to end (logging 685, 686) | runs 18, 19 netlists, tracer after d81131c |

In run 7, each macro drew at least the specification's read power in the
workload (not read again for runs 18 and 19):
the ten 256x128 and 256x64 macros 3.02 to 3.07 mW, the class maps 3.22 and
3.24 mW, the rule maps 3.02 mW plus the 0.14 mW that `power.macro_mw` adds
to reach 3.0 mW from their clock pins alone. These SRAM figures rest on the
fakeram typical-only views and are estimates.

The outline frozen at RTL freeze is a core of 262.33 by 162.00 um (die
266.65 by 166.32 um, 44,350 um2), derived in the specification from run 7's
routed cell area.

## Tools

The project needs the machine's `signoff` command (the sign-off, which
judges everything it measures), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with pytest, and KLayout.

## Test

CI runs `make ci`: the reference model's tests, `signoff run
signoff/izola_acl.toml --only lock,design,bench,coverage,mutants`, the
logging revision's bench, the four-state run of the RTL, the flow through
placement, `signoff run --early` on the placed database, and the project's
floorplan check (a miss passes CI only while `signoff/pending` lists it).

`make signoff` rebuilds both revisions from synthesis to GDS side by side,
runs the whole sign-off and the project's own checks (`make own-checks`) on
each: the floorplan check, utilization by the specification's definition,
SLVT share, setup and hold checks on every scan flop in shift mode, clock
skew and insertion delay at the port registers at SS and FF, a scan shift
simulation through all 16 chains, and the four-state run of the RTL and the
netlist. It then builds the hand-off views with their port check, the pin
comparison of the two revisions and the pin table (`make hand-off`). Runs
18 and 19 took about four and a half hours on 15 cores (detailed routing
about 65 minutes and the ECO's re-route about 70 minutes a revision). CI
(`.ci/run`) took 18 minutes on a fresh clone with an empty HOME at 901639b,
beside the clean run.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, SRAM behaviour models, kit cell models for our own simulations |
| `model/` | the Python reference model, table builders and case generators |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` and `model/gen_log_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |

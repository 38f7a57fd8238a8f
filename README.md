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

![Routed base revision, M5 (orange), M6 (blue) and M7 (red): the macro wall along the north edge, the logic band along the south](doc/images/izola_acl_routed.png)

The picture is drawn from run 7's GDS by `flow/scripts/layout_picture.py`.

**Status: not signed off.** Both revisions are routed to GDS in the frozen
outline (die 266.652 x 166.32 um) by one `make signoff` from a clean
checkout (runs 14 and 15, commit 373462d). Setup and hold meet at sign-off
(base +37.0 ps at SS, +10.5 ps at FF), but the netlist of that run does not
compile (a buffer and its net shared a name, fixed afterwards and not
rerun), so gate simulation, equivalence, LVS, power and IR failed with it,
and the sign-off router check reads 34,394 violations on the ECO's layout.
The pins of both revisions are identical by the project's comparison.
Every open item is listed with its figure in `signoff/pending`. The table
below is still that of run 7 unless a row names run 14.

## Targets and results

Figures name the run (see `runs/index.rst`) and the commit they come from.
Sign-off figures are from `signoff run signoff/izola_acl.toml`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +37.0 ps (59 SRAM clock-path nets unextracted) | run 14, 373462d |
| Hold at SS and FF | slack >= 0 | +3.4 ps SS, -0.24 ps FF (one scan input) | run 7, 9e5cf8f |
| Shift mode, 100 MHz | slack >= 0 | setup +8,331 ps, hold +1.0 ps at FF | run 7, 9e5cf8f |
| Throughput | 1,060 M lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | bench `workload`, 9e5cf8f |
| Latency | at most 14 cycles, equal for every slot | 12 cycles in every run | bench, 9e5cf8f |
| Cells | about 50,000 | 49,536 at synthesis (RANGE_ENTRIES 48) | run 7, 9e5cf8f |
| Utilization (cells over core less macros) | 44% | 41.3% in the frozen outline | run 14, 373462d |
| SLVT share | at most 32% of instances | 9.7% routed | run 7, 9e5cf8f |
| Static IR drop | 2% per rail | 0.91% (bumps on a 50 um pitch) | run 7, 9e5cf8f |
| Power, workload | about 100 mW (estimate) | 86.8 mW, of which macros 43.3 mW | run 7, 9e5cf8f |
| DRC, LVS | clean | 0 DRC, LVS pass | run 7, 9e5cf8f |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | run 7, 9e5cf8f |
| Coverage | 90% lines and branches | 100% and 100% | run 7, 9e5cf8f |
| Scan | 16 chains, full scan | 16 chains of 643 and 644 flops shift end to end | run 7, 9e5cf8f |

Each macro draws at least the specification's read power in the workload:
the ten 256x128 and 256x64 macros 3.02 to 3.07 mW, the class maps 3.22 and
3.24 mW, the rule maps 3.02 mW plus the 0.14 mW that `power.macro_mw` adds
to reach 3.0 mW from their clock pins alone. These SRAM figures rest on the
fakeram typical-only views and are estimates.

The outline proposed for RTL freeze is a core of 262.33 by 162.00 um (die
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

`make signoff` rebuilds the base revision from synthesis to GDS and runs the
whole sign-off and the project's own checks (`make own-checks`): the
floorplan check, utilization by the specification's definition, SLVT share,
setup and hold checks on every scan flop in shift mode, a scan shift
simulation through all 16 chains, and the four-state run of the RTL and the
netlist. It takes about two hours.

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

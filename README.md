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

The picture is drawn from run 21's final database by
`flow/scripts/layout_picture.py` (`make picture`); the logging revision's is
`doc/images/izola_acl_log_routed.png` (run 23).

**Status: both revisions are signed off; release 1.0 is not made.** One
`make signoff` from an empty build folder (runs 21 and 22; stage inputs
equal to commit 67c220f by hash) gave `SIGNOFF PASS izola_acl: 29 passed`
for the base revision, with setup +28.1 ps at SS, hold +9.4 ps at FF and
clock-pin slew 43.8 ps at TT. The logging revision failed there on three
pins at 361.6 ps against the 320 ps slew limit: the ECO's new slew repair
had the kit's delay cells free and used one as a wire repeater. With that
fixed (90e5afe), its ECO, final stage and sign-off ran again (run 23, the
earlier stages reused by hash) and gave `SIGNOFF PASS izola_acl_log: 29
passed`, with setup +43.7 ps and hold +8.4 ps. Still open: utilization is
under its target in both revisions in the frozen outline (cells are not
padded), the logging revision's scan chains (685 and 686 flops) lie outside
the floorplan check's band of 540 to 660 taken from the architecture's
"about 600", and the base revision's fill step has not been run with
90e5afe's ECO. Every open item is in `signoff/pending` or the release note
with its figure. The pins of both revisions are identical by the project's
comparison.

## Targets and results

Figures name the run (see `runs/index.rst`). Run 21 is the base revision
of one `make signoff` whose stage inputs equal commit 67c220f; run 23 is the
logging revision from the fill step on at 90e5afe (configuration and
record of 29d9045), on run 22's earlier stages. Sign-off figures are from
`signoff run signoff/NAME.toml`.

| Target | Specification | Base, run 21 | Logging, run 23 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks (run 22: FAIL, 3 slew pins) |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +28.1 ps | +43.7 ps |
| Hold at SS, TT and FF | slack >= 0 | +9.4 ps at FF | +8.4 ps at FF |
| Shift mode, 100 MHz | slack >= 0 | setup +8,004 ps at SS, hold +9.4 ps at FF | setup +8,403 ps, hold +9.5 ps |
| Clock-pin slew at TT | at most 60 ps | 43.8 ps | 58.9 ps |
| Slew, capacitance | Liberty's limits | pass (worst 298 ps at SS) | pass (worst 271 ps at SS) |
| Port-register skew | 5% of the period (47.05 ps) | sign-off: pass; own check 27.0 ps SS, 24.2 ps FF | sign-off: pass; own check 39.8 ps SS, 21.8 ps FF |
| Throughput | 1,060 M lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | 1,062.7 M/s |
| Latency | at most 14 cycles, equal for every slot | 12 cycles in every run | 12 cycles |
| Cells | about 50,000 (logging about 54,000) | 49,536 at synthesis | 52,535 at synthesis |
| Utilization (cells over core less macros) | 44% (logging 48%), within one point | 41.5%: open | 43.9%: open |
| SLVT share | at most 32% of instances | 10.9% | 12.7% |
| Static IR drop | 2% per rail | 0.99% with feed points of run 7's outline; 0.90% with the frozen outline's (the ir check alone, 305d75d) | 0.98%, feed points of the frozen outline |
| Power, workload | about 100 mW (estimate) | 80.9 mW, of which macros 43.2 mW | 81.9 mW, of which macros 43.2 mW |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0, pass, pass |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 100%, 100% |
| Coverage | 90% lines and branches | 100% (222 lines), 100% (89 branches) | 100%, 100% |
| Scan | 16 chains, full scan | 16 chains of 643 and 644 flops shift end to end | 16 chains of 685 and 686 flops shift end to end; floorplan check's band: open |

The IR figures rest on the feed points that each configuration held in its
run. Since 305d75d both configurations carry the feed points that
`flow/scripts/bump_sources.py` writes on the frozen outline's grid (three
straps under each pad, where run 7's outline gave two); run 22 took the
logging revision's drop with ideal supplies over its M9 pins (0.73%).

In run 7, each macro drew at least the specification's read power in the
workload (not read again since):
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
comparison of the two revisions, the pin table and the port budget table
(`make hand-off`). Runs 21 and 22 took about four hours to the
end of sign-off on 15 cores (detailed routing about 65 minutes and the
ECO's re-route about 70 minutes a revision). CI
(`.ci/run`) passed in 22 minutes on a fresh clone of 00fa183 with an empty
HOME, beside run 23's detailed routing.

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

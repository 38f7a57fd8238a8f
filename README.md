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

<p>
<img src="doc/images/izola_acl_routed.png" width="49%" alt="Routed base revision: the macro wall along the north edge with its channels, the bucket and class-map macros on the south edge, cell density in blue, the clock tree in red">
<img src="doc/images/izola_acl_log_routed.png" width="49%" alt="Routed rule-logging revision in the same outline">
</p>

The base revision (left, run 28) and the rule-logging revision (right, run
29) in the frozen outline, drawn from the final databases by
`flow/scripts/layout_picture.py` (`make picture`). The ten tall macros form
the wall along the north edge, and the logic lives in the band along the
south edge and in the channels between the macros.

## Status

Release 1.0 is not made. One `make signoff` in a clean clone of f20d908
(runs 28 and 29; the fill step and everything after it ran on a635643)
built both revisions:

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL izola_acl_log (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The logging revision's clock check failed only on two rows of
`signoff/pending` that no longer had anything under them: its worst clock
pin now reads 47.1 ps of slew at TT against 60 ps (60.5 ps in run 25),
after the clock tree step gave far registers leaf buffers of their own
(f20d908). Those rows were taken out in 561b20a. The base revision passed
after the ECO's hold delay cells were stepped down to the least delay that
keeps hold at its margin (a635643); in run 26 two oversized delay cells on
the reset path had cost 74.4 ps of setup. `signoff run --release` on both
configurations, on this build after 561b20a, passed both:

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both revisions therefore pass the sign-off command, from one build at one
commit of every stage's scripts.

Two targets that the project's own checks measure are missed. Utilization
is 41.5% in the base revision against 44% and 43.9% in the logging
revision against 48%, each to be met within one point. The outline was
frozen from run 7's routed cell area, and closure has since needed fewer
cells, which are not padded. The logging revision's 16 scan chains hold 685
and 686 flops, outside the floorplan check's band of 540 to 660 flops. That
band comes from the plan's chains of about 600 flops for the base revision.
Both are listed in `signoff/pending` and in the release note
(`doc/release.rst`) with their figures and causes. The hand-off views of both revisions were built from runs 28 and 29 by the same `make signoff`: their ports agree in every view, the project's pin comparison finds the 1,065 pins of the two revisions alike, and both checks failed as they should on the damaged copies of their tests.

## Targets and results

All figures come from runs 28 and 29 (see `runs/index.rst`), one
`make signoff` in a clean clone of f20d908, whose fill step and later
stages ran on a635643. Sign-off figures are those of
`signoff run signoff/NAME.toml`, and the rest come from the project's own
checks. Targets are those of the requirements, and limits that the
requirements leave to sign-off are marked as sign-off limits.

| Target | Requirement | Base, run 28 | Logging, run 29 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 29 | FAIL, 28 checks passed, clocks failed only on two stale pending rows; after they were taken out, `--release` PASS, 29 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +20.8 ps | +48.4 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +24.8 ps at SS, +3.2 ps at FF | +31.3 ps at SS, +3.4 ps at FF |
| Shift mode at 100 MHz | slack >= 0 | setup +7,991 ps at SS, hold +3.2 ps at FF | setup +8,400 ps at SS, hold +4.7 ps at FF |
| Clock-pin slew at TT | at most 60 ps (sign-off limit) | 45.4 ps | 47.1 ps |
| Slew and capacitance | Liberty's limits (sign-off) | 0 pins over (worst slew 290 ps at SS) | 0 pins over (worst slew 261 ps at SS) |
| Port-register skew | 5% of the period, 47.05 ps (sign-off limit) | 37.7 ps at SS; own check 25.2 ps SS, 25.0 ps FF | 37.1 ps at SS; own check 36.4 ps SS, 25.6 ps FF |
| Throughput | 1.06 G lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | 1,062.7 M/s |
| Latency | at most 14 cycles, equal for every slot | 12 cycles for every slot | 12 cycles |
| Cells at synthesis | about 50,000 (logging about 54,000), estimates | 49,536 (14 macros aside) | 52,535 |
| Utilization (cells over the core less the macros) | 44% (logging about 48%), within one point | 41.5%: missed | 43.9%: missed |
| SLVT share | at most 32% of instances | 10.9% | 12.7% |
| Static IR drop | 2% per rail | 0.91% | 0.97% |
| Power in the workload at TT | no limit (plan: about 100 mW, estimate) | 81.0 mW, macros 43.2 mW | 81.9 mW, macros 43.2 mW |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0, pass, pass |
| Mutants caught | at least 85%, 70% in control (sign-off limits) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% of lines and branches (sign-off limits) | 100% (222 lines), 100% (89 branches) | 100% (263 lines), 100% (101 branches) |
| Scan | 16 chains, full scan | 16 chains of 643 and 644 flops shift end to end (1,055 bits, 0 mismatches) | 16 chains of 685 and 686 flops shift end to end (1,054 bits, 0 mismatches), outside the floorplan check's band |

The IR drop is taken with the bumps of each rail on a 50 um pitch, each a
16 um pad over three VDD or two VSS straps of the M9 mesh
(`flow/scripts/bump_sources.py`). The SRAM timing and power rest on the
typical-only fakeram views and are estimates. Each macro is counted at the
requirements' read power or more. The kit's views give 2.86 mW a macro at
1.0627 GHz, and `power.macro_mw` adds 0.14 mW to each rule map to reach its
3.0 mW. The integration notes (`doc/integration.rst`) give what the block
leaves to the chip.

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
comparison of the two revisions, the tests of both checks on damaged copies
of the views, the pin table and the port budget table (`make hand-off`).
In runs 28 and 29, on 15 cores, synthesis to detailed routing took about
2 h 35 min, the fill step with its ECO about 80 minutes (both revisions
side by side), and each sign-off run about 30 minutes. CI (`.ci/run`) ran
to its end with every step passing in 30 minutes on a fresh clone of
a635643 with an empty HOME, at low priority beside the fill steps of runs
28 and 29; the later commits change only documents, run records and
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, SRAM behaviour models, kit cell models for our own simulations |
| `model/` | the Python reference model, table builders and case generators |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` and `model/gen_log_cases.py` |
| `tests/` | tests of the views check and the pin comparison on damaged copies of the views |
| `tools/` | generators of the pin table and the port budget table in `doc/` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records, and the sign-off record (`runs/signoff.csv`) |
| `.ci/` | the CI entry (`.ci/run`) |

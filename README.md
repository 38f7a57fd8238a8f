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

The base revision (left, run 30) and the rule-logging revision (right, run
31) in the frozen outline, drawn from the final databases by
`flow/scripts/layout_picture.py` (`make picture`). The ten tall macros form
the wall along the north edge, and the logic lives in the band along the
south edge and in the channels between the macros.

## Status

Release 1.0 is not made, and the design is not signed off at every target
of the requirements. Both revisions pass the sign-off command, and two
targets that the project's own checks measure are still missed.

Runs 30 (base) and 31 (rule logging) are the latest build of both
revisions: the fill step with its ECO, the final stage, the whole sign-off,
the own checks and the hand-off of `make signoff` at e955394, in a clean
clone on the earlier stages of runs 28 and 29 (one `make signoff` in a
clean clone of f20d908, reused by their input hashes):

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the sign-off record was renewed from the same databases
(`signoff run --record`), `signoff run --release` passed both
configurations with 29 checks each.

Runs 28 and 29 had signed off with +3.2 and +3.4 ps of hold at FF. The
ECO on the routed design now repairs hold to 14 ps, 4 ps above its 10 ps
margin, because its full re-route moves hold by up to 8 ps, and it gives an
endpoint that the repair leaves behind a delay cell of its own. Hold at FF
is now +9.8 ps in both revisions, which leaves the chip room for the few ps
that flat timing reads worse than the block alone (see `runs/closure.rst`).

Utilization is 41.6% in the base revision against 44% and 44.0% in the
logging revision against 48%, each to be met within one point. The outline
was frozen from run 7's routed cell area, and closure has since needed
fewer cells, which are not padded. The logging revision's 16 scan chains
hold 685 and 686 flops, outside the floorplan check's band of 540 to 660
flops. That band comes from the plan's chains of about 600 flops for the
base revision, and the logging revision keeps the same 16 scan ports. Both
are listed in `signoff/pending` and in the release note
(`doc/release.rst`) with their figures and causes.

The hand-off views of both revisions were built from runs 30 and 31 by the
same `make signoff`. Their ports agree in every view, the project's pin
comparison finds the 1,065 pins of the two revisions alike, and both checks
failed as they should on the damaged copies of their tests. No single
`make signoff` from an empty build folder has yet run at e955394. One was
started and stopped at detailed routing for lack of memory and time (see
`runs/closure.rst`).

## Targets and results

All figures come from runs 30 and 31 (see `runs/index.rst`), `make signoff`
at e955394 from the fill step on, on the earlier stages of runs 28 and 29
(a clean clone of f20d908). Sign-off figures are those of
`signoff run signoff/NAME.toml`, and the rest come from the project's own
checks. Targets are those of the requirements, and limits that the
requirements leave to sign-off are marked as sign-off limits.

| Target | Requirement | Base, run 30 | Logging, run 31 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks; `--release` PASS, 29 | PASS, 29 checks; `--release` PASS, 29 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +16.9 ps | +48.0 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +29.5 ps at SS, +9.8 ps at FF | +31.0 ps at SS, +9.8 ps at FF |
| Shift mode at 100 MHz | slack >= 0 | setup +7,997 ps at SS, hold +9.8 ps at FF | setup +8,390 ps at SS, hold +9.8 ps at FF |
| Clock-pin slew at TT | at most 60 ps (sign-off limit) | 42.4 ps | 47.7 ps |
| Slew and capacitance | Liberty's limits (sign-off) | 0 pins over (worst slew 269 ps at SS) | 0 pins over (worst slew 272 ps at SS) |
| Port-register skew | 5% of the period, 47.05 ps (sign-off limit) | 40.8 ps at SS; own check 26.8 ps SS, 26.4 ps FF | 36.6 ps at SS; own check 34.6 ps SS, 24.6 ps FF |
| Throughput | 1.06 G lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | 1,062.7 M/s |
| Latency | at most 14 cycles, equal for every slot | 12 cycles for every slot | 12 cycles |
| Cells at synthesis | about 50,000 (logging about 54,000), estimates | 49,536 (14 macros aside) | 52,535 |
| Utilization (cells over the core less the macros) | 44% (logging about 48%), within one point | 41.6%: missed | 44.0%: missed |
| SLVT share | at most 32% of instances | 10.9% | 12.7% |
| Static IR drop | 2% per rail | 0.91% | 0.98% |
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
logging revision's bench, the four-state run of the RTL, the tests of the
SLVT share and four-state checks on good and bad inputs
(`tests/test_checks.sh`), the flow through placement, `signoff run --early` on the placed database, and the project's
floorplan check (a miss passes CI only while `signoff/pending` lists it).

`make signoff` rebuilds both revisions from synthesis to GDS side by side,
runs the whole sign-off and the project's own checks (`make own-checks`) on
each: the floorplan check, utilization by the specification's definition,
SLVT share, setup and hold checks on every scan flop in shift mode (and
the same check failing on a copy of the shift SDC that holds `scan_en` at
1), clock
skew and insertion delay at the port registers at SS and FF, a scan shift
simulation through all 16 chains, and the four-state run of the RTL and the
netlist. It then builds the hand-off views with their port check, the pin
comparison of the two revisions, the tests of both checks on damaged copies
of the views, the pin table and the port budget table (`make hand-off`).
In runs 28 and 29, on 15 cores, synthesis to detailed routing took about
2 h 35 min, the fill step with its ECO about 80 minutes (both revisions
side by side), and each sign-off run about 30 minutes. In runs 30 and 31
the fill step took 1 h 40 min to 1 h 47 min beside other runs. CI
(`.ci/run`) ran to its end with every step passing in 37 minutes on a fresh
clone of e955394 with an empty HOME, at low priority beside the fill steps
and sign-off of runs 30 and 31, and in 32 minutes on a fresh clone of
5648ac1 (the same scripts, with the documents and run records of runs 30
and 31) beside two detailed routes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, SRAM behaviour models, kit cell models for our own simulations |
| `model/` | the Python reference model, table builders and case generators |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` and `model/gen_log_cases.py` |
| `tests/` | tests of the project's checks on bad inputs: damaged copies of the views, netlists over the SLVT limit, RTL without a reset term, a shift SDC that holds `scan_en` |
| `tools/` | generators of the pin table and the port budget table in `doc/` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, power grid, scan and placement hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records, and the sign-off record (`runs/signoff.csv`) |
| `.ci/` | the CI entry (`.ci/run`) |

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

The base revision (left, run 36) and the rule-logging revision (right, run
37) in the frozen outline, drawn from the final databases by
`flow/scripts/layout_picture.py` (`make picture`). The ten tall macros form
the wall along the north edge, and the logic lives in the band along the
south edge and in the channels between the macros.

## Status

Release 1.0 is the build of a22731f's RTL, constraints and scripts, runs 36
(base) and 37 (rule logging). The sign-off command passes both revisions
(`signoff run --release`, below), but two targets of the requirements that
the project's own checks measure are missed, so the design is not signed
off at every target.

Runs 36 and 37 are one `make signoff` in a clean clone of a22731f. Its
stages up to detailed routing were reused by their input hashes from runs
32 and 33, one `make signoff` from an empty build folder on a new machine
(see `runs/closure.rst`), and it ran the fill step with its ECO, the final
stage, the whole sign-off, the own checks and the hand-off itself:

    SIGNOFF FAIL izola_acl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base revision failed only its record. Its setup at SS had risen to
+46.2 ps, beyond the 2% of the period that the record allows around the
+16.9 ps of runs 30 and 31. The record was renewed from run 36's
databases with `signoff run --record` (28 passed), and `signoff run
--release` then passed both configurations on the databases of runs 36 and
37:

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Utilization is 41.7% in the base revision against 44% and 44.1% in the
logging revision against 48%, each to be met within one point. The outline
was frozen from run 7's routed cell area, and closure has since needed
fewer cells, which are not padded. The logging revision's 16 scan chains
hold 685 and 686 flops, outside the floorplan check's band of 540 to 660
flops. That band comes from the plan's chains of about 600 flops for the
base revision, and the logging revision keeps the same 16 scan ports. Both
are listed in `signoff/pending` and in the release note
(`doc/release.rst`) with their figures and causes.

The hand-off views of both revisions were built from runs 36 and 37 by the
same `make signoff`. Their ports agree in every view, the project's pin
comparison finds the 1,065 pins of the two revisions alike, and both checks
failed as they should on the damaged copies of their tests. Hold at FF is
+9.8 ps in the base revision and +7.8 ps in the logging revision, which
pass sign-off but leave the logging revision under the 10 ps that the
block means to keep for flat timing at the top (see
`doc/integration.rst`).

## Targets and results

All figures come from runs 36 and 37 (see `runs/index.rst`). Sign-off
figures are those of `signoff run signoff/NAME.toml` in that `make
signoff`, and the rest come from the project's own checks in the same run.
Targets are those of the requirements, and limits that the requirements
leave to sign-off are marked as sign-off limits.

| Target | Requirement | Base, run 36 | Logging, run 37 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | FAIL on its record only, 28 checks; after `--record`, `--release` PASS, 29 | PASS, 29 checks; `--release` PASS, 29 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +46.2 ps | +51.8 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +19.0 ps at SS, +9.8 ps at FF | +30.0 ps at SS, +7.8 ps at FF |
| Shift mode at 100 MHz | slack >= 0 | setup +7,986 ps at SS, hold +9.8 ps at FF | setup +8,417 ps at SS, hold +7.8 ps at FF |
| Clock-pin slew at TT | at most 60 ps (sign-off limit) | 42.6 ps | 48.3 ps |
| Slew and capacitance | Liberty's limits (sign-off) | 0 pins over (worst slew 269 ps at SS, 229 ps at FF) | 0 pins over (worst slew 253 ps at SS, 224 ps at FF) |
| Port-register skew | 5% of the period, 47.05 ps (sign-off limit) | 39.8 ps at SS; own check 26.1 ps SS, 25.4 ps FF | 38.4 ps at SS; own check 31.6 ps SS, 22.5 ps FF |
| Throughput | 1.06 G lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | 1,062.7 M/s |
| Latency | at most 14 cycles, equal for every slot | 12 cycles for every slot | 12 cycles |
| Cells at synthesis | about 50,000 (logging about 54,000), estimates | 49,536 (14 macros aside) | 52,535 |
| Utilization (cells over the core less the macros) | 44% (logging about 48%), within one point | 41.7%: missed | 44.1%: missed |
| SLVT share | at most 32% of instances | 10.9% | 12.6% |
| Static IR drop | 2% per rail | 1.13% | 0.98% |
| Power in the workload at TT | no limit (plan: about 100 mW, estimate) | 81.1 mW, macros 43.2 mW | 82.0 mW, macros 43.2 mW |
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
In runs 32 and 33, on the 15 cores of the present machine, synthesis to
detailed routing took 66 minutes for both revisions side by side, the fill
step with its ECO 35 to 40 minutes, and each sign-off run 10 to 20
minutes. CI (`.ci/run`) ran to its end with every step passing in 12
minutes on a fresh clone of bbcee49 (release 1.0's scripts with its
documents) with an empty HOME, and in 10 minutes on d7fad3b at low priority
beside the detailed routes of runs 32 and 33.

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

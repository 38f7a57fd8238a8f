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

<img src="doc/images/izola_acl_eco1_routed.png" width="60%" alt="Routed base revision of release 1.2: the macro wall along the north edge with its channels, the bucket and class-map macros on the south edge, cell density in blue, the clock tree in red">

The base revision of release 1.2 (run 51; run 55, the release build, has
the same DEF and GDS), drawn from its final database by
`flow/scripts/layout_picture.py` (`make eco1-picture`). The ten tall macros
form the wall along the north edge, and the logic lives in the band along
the south edge and in the channels between the macros. The rule-logging
revision's picture (release 1.1, run 44) is in the release note.

## Status

Release 1.2 adds a disable bit for each of the eight VPC slots (table 19),
so that software can rewrite one slot's tables while the other seven carry
traffic. It is made as a functional ECO on release 1.1's final databases of
both revisions, with outline, pins, macros and the place of every 1.1 cell
kept. It is the build of 60b91f2. One `make signoff` of a40076f (the same
stage inputs) from a clean checkout in an empty build folder rebuilt
release 1.1 (runs 53 and 54, the same
result files as runs 45 and 46) and made the ECOs on it, runs 55 (base) and
56 (rule logging). Its four sign-off runs side by side took the machine's
memory over, so the clone was brought forward to 60b91f2, which runs them
two at a time and changes nothing else, and `make signoff` was run again
over that build, reusing every stage and both ECOs by their input hashes:

    SIGNOFF PASS izola_acl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS izola_acl_log_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on all four databases, and the hand-off views of
both releases were built and checked (1,065 pins alike between the
revisions and between the releases). `signoff run --release` then passed
both ECO configurations (30 passed each).

| Release | Commit | Outline (core) | Runs | Verdicts |
| --- | --- | --- | --- | --- |
| 1.0 | a22731f | 4,858 sites, 262.332 x 162.00 um | 36, 37 | `--release` PASS in both; utilization missed in both |
| 1.1 | f97a3a4 | 4,683 sites, 252.882 x 162.00 um | 45, 46 | `make signoff` PASS in both, `--release` PASS in both; every own check passes |
| 1.2 | 60b91f2 | 1.1's | 55, 56 (ECOs on 53, 54) | `make signoff` PASS in all four (stages built by a40076f), `--release` PASS in both; every own check passes |

The release note (`doc/release.rst`) gives each release's verdicts, own
checks and open items, and `runs/index.rst` the runs and their records.
Releases 1.0 and 1.1 have different outlines: a chip takes both revisions
from one release (`doc/integration.rst`).

## Targets and results

These are release 1.2's figures, from runs 55 (base) and 56 (rule logging),
the ECOs of the release `make signoff` on release 1.1's rebuilt databases.
Sign-off figures are those of that `make signoff`, and the rest come from
the project's own checks in it; runs 51 and 52 gave every one of them the
same. Limits that the requirements
leave to sign-off are marked as sign-off limits. Release 1.1's figures
(runs 45 and 46) are in the release note; they differ from these by the
ECO only.

| Target | Requirement | Base, run 55 | Logging, run 56 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks; `--release` PASS, 30 | PASS, 30 checks; `--release` PASS, 30 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 941 ps | +18.0 ps | +22.3 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +25.4 ps at SS, +10.9 ps at FF | +29.8 ps at SS, +10.5 ps at FF |
| Shift mode at 100 MHz | slack >= 0 | setup +8,196 ps at SS, hold +10.9 ps at FF | setup +8,357 ps at SS, hold +10.5 ps at FF |
| Clock-pin slew at TT | at most 60 ps (sign-off limit) | 54.8 ps | 52.3 ps |
| Slew and capacitance | Liberty's limits (sign-off) | 0 pins over (worst slew 259 ps at SS, 250 ps at FF) | 0 pins over (worst slew 267 ps at SS, 248 ps at FF) |
| Port-register skew | 5% of the period, 47.05 ps (sign-off limit) | 16.0 ps at SS; own check 30.0 ps SS, 21.1 ps FF | 40.0 ps at SS; own check 39.4 ps SS, 29.3 ps FF |
| Throughput | 1.06 G lookups/s | 1,000 lookups per 1,000 cycles, 1,062.7 M/s | 1,062.7 M/s |
| Latency | at most 14 cycles, equal for every slot | 12 cycles for every slot | 12 cycles |
| Cells at synthesis | about 50,000 (logging about 54,000), estimates | 49,705 (patched RTL, 14 macros aside) | 52,595 |
| Utilization (cells over the core less the macros) | 44% (logging about 48%), within one point | 44.7% (8,777 um2) | 47.3% (9,279 um2) |
| SLVT share | at most 32% of instances | 11.0% | 12.8% |
| Static IR drop | 2% per rail | 1.08% | 0.94% |
| Power in the workload at TT | no limit (plan: about 100 mW, estimate) | 81.4 mW | 81.5 mW |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0, pass, pass |
| Mutants caught | at least 85%, 70% in control (sign-off limits) | 100%, 100% | 100%, 100% |
| Coverage | 90% of lines and branches (sign-off limits) | 100%, 100% | 100%, 100% |
| Scan | 16 chains, full scan | 16 chains of 643 to 647 flops shift end to end (1,087 bits, 0 mismatches) | 16 chains of 685 to 689 flops (1,086 bits, 0 mismatches) |
| ECO (release 1.2) | no start cell moved or resized, at most 600 nets re-routed | 0 moved, 0 resized, 309 nets | 0, 0, 355 nets |

The die is 257.202 x 166.32 um (42,778 um2, 1.546:1), a little under the
plan's preferred 1.55:1: no width of 4,695 sites or more keeps the logging
revision at 47% (Izola-ACL specification, Outline). The IR drop is taken
with the bumps of each rail on a 50 um pitch, each a 16 um pad over M9
straps (`flow/scripts/bump_sources.py`), in release 1.0's bump map. The
SRAM timing and power rest on the typical-only fakeram views and are
estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off, which
judges everything it measures), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, Python 3 with pytest, and KLayout.

## Build and test

CI runs `make ci`: the reference model's tests, `signoff run
signoff/izola_acl.toml --only lock,design,bench,coverage,mutants`, the
logging revision's bench, the four-state run of the RTL, the tests of the
SLVT share and four-state checks on good and bad inputs
(`tests/test_checks.sh`), the test of the stage comparison
(`tests/test_stage_compare.sh`), the flow through placement, `signoff run
--early` on the placed database, and the floorplan check (a miss passes CI
only while `signoff/pending` lists it). For release 1.2 it also builds the
patched copy (`make eco1-src`) and runs the ECO configurations' lock,
design and bench, with the base configuration's mutants. CI (`.ci/run`)
passed with an empty HOME in 11.7 minutes on a fresh clone of c5558b6.

`make signoff` rebuilds both revisions from synthesis to GDS side by side,
runs the whole sign-off and the project's own checks (`make own-checks`) on
each, and then builds the hand-off views with their port check, the pin
comparison of the two revisions, the tests of both checks on damaged
copies, the pin table and the port budget table (`make hand-off`). The own
checks are the floorplan check (with its test on copies with an
unbalanced chain and a flop off its chain), utilization, SLVT share, shift
timing on every scan flop (with its test on a shift SDC that holds
`scan_en`), clock skew at the port registers, a scan shift simulation
through all 16 chains, and the four-state run of the RTL and the netlist.
Stages are redone when the content of their inputs changes. On the 15 cores of the present machine,
one `make signoff` with nothing beside it took 2 h 45 min (runs 45 and
46): 74 minutes from synthesis to the start of the fill step, 63 for the
fill step with the ECO and its hold round, 24 for sign-off and the own
checks and 3 for the hand-off. At the flow's pinned thread counts (4, and
7 for routing and the fill step) the whole flow repeats on this machine:
runs 45 and 46 gave the same result files as runs 43 and 44 at every stage
(the global route database aside, whose instances, placement, nets and
route guide are the same), the same views, and the same sign-off figures
but the simulation's run time (`tools/stage_compare.py`; Izola-ACL runs,
Release 1.1 outline).

`make signoff` also makes release 1.2: it builds the patched copy of the
RTL and bench (`eco/*.patch` applied under `build/eco1/src`), resynthesises
it, makes the ECO on each revision's 1.1 final database (`make eco1`,
`flow/eco1/`), and signs off the two ECO configurations
(`signoff/izola_acl_eco1.toml`, `signoff/izola_acl_log_eco1.toml`) with the
own checks on the ECO'd databases (`make eco1-own-checks`), before the
views of both releases (`make hand-off hand-off-eco1`). The ECOs took 54
minutes side by side (runs 55 and 56, with the final reports and GDS; the
logging revision's includes a first session of 11 minutes stopped on
DRT-1231), where 1.1's closure fill step took 63. The release build of
a40076f took 1 h 47 min to release 1.1's GDS, 54 minutes for the ECOs,
and, two sign-off runs at a time (60b91f2), 57 minutes for the four
sign-off runs, their own checks and the hand-off of both releases. The
ECOs repeat too: runs 55 and 56 gave the same DEF, netlist, SPEF and GDS
as runs 51 and 52, and the same sign-off figures but the simulation's run
time.

A release is built from its commit: `git checkout a22731f && make signoff`
gives release 1.0 in its own outline, f97a3a4 gives release 1.1, and
60b91f2 gives release 1.2 (with 1.1's databases under it).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, SRAM behaviour models, kit cell models for our own simulations |
| `eco/` | release 1.2's RTL and bench change, as patches on the frozen `rtl/` and `tb/` |
| `model/` | the Python reference model, table builders and case generators |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py`, `model/gen_log_cases.py` and (release 1.2, in `eco1/`) `model/gen_eco1_cases.py`, and bad inputs for the tests of our checks |
| `tests/` | tests of the project's checks and tools on bad inputs |
| `tools/` | generators of the pin table and the port budget table in `doc/`, the pin moves between two abstracts, and the stage-by-stage comparison of two builds |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, power grid, scan, placement and ECO hooks; `flow/eco1/` the release 1.2 ECO |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | table of runs and their records, and the sign-off record (`runs/signoff.csv`) |
| `.ci/` | the CI entry (`.ci/run`) |

# Izola-ACL build, flow and checks

SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

# Revision: izola_acl (base) or izola_acl_log (rule logging)
REVISION ?= izola_acl
REVISIONS = izola_acl izola_acl_log
DESIGN_JSON = designs/$(REVISION).json
SIGNOFF_CONFIG = signoff/$(REVISION).toml
FLOW_CONFIG = flow/$(REVISION).mk
FLOW_CONFIGS = $(sort flow/izola_acl.mk $(FLOW_CONFIG))
ORFS_RESULTS = build/orfs/results/asap7/$(REVISION)/base
STAMPS = build/orfs/stamps/$(REVISION)
SIM_DIR = build/sim/$(REVISION)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan
# twin, and the scan swap needs every flop as a DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) 'DONT_USE_CELLS=$(DONT_USE)'

RTL_FILES = rtl/izola_pkg.sv $(filter-out rtl/izola_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/izola_acl.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(shell sed -n 's|^source \(constraints/.*\.sdc\)$$|\1|p' $(FLOW_SDC))
SCRIPTS = flow/scripts
FLOORPLAN_SCRIPTS = $(addprefix $(SCRIPTS)/,wire_rc.tcl macro_place.tcl regions.tcl region_boxes.tcl \
	pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix $(SCRIPTS)/,global_place_post.tcl write_gates.tcl scan_stitch.tcl \
	scan_chains.tcl place_checks.tcl region_density.tcl region_boxes.tcl)
CTS_SCRIPTS = $(addprefix $(SCRIPTS)/,cts_pre.tcl cts_post.tcl)
GRT_SCRIPTS = $(addprefix $(SCRIPTS)/,grt_pre.tcl)
FINISH_SCRIPTS = $(addprefix $(SCRIPTS)/,eco.tcl top_layer_rc.tcl)

.PHONY: all synth floorplan place cts grt route finish gds timing-cts timing-final picture bench model cases early \
	signoff signoff-run own-checks hand-off hand-off-eco1 ci FORCE
all: gds

# Stage stamps
#
# Each stage keeps a hash of its inputs, rewritten only when the hash changes, and reruns when
# its stamp is newer than its last run. A stage's hash takes in the one before it, so a change
# of content anywhere upstream reruns everything below it, while a touched file reruns nothing.
define write_hash
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call write_hash, sha256sum $(FLOW_CONFIGS) $(RTL_FILES) $(FLOW_SDC_FILES) $(wildcard flow/synth*.tcl); \
		echo '$(DONT_USE)'; yosys -V)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call write_hash, cat $(STAMPS)/synth.hash; \
		sha256sum $(FLOW_CONFIGS) flow/floorplan.mk $(FLOORPLAN_SCRIPTS) $(FLOW_SDC_FILES); openroad -version)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call write_hash, cat $(STAMPS)/floorplan.hash; \
		sha256sum $(FLOW_CONFIGS) flow/floorplan.mk $(PLACE_SCRIPTS) $(FLOW_SDC_FILES))

$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call write_hash, cat $(STAMPS)/place.hash; sha256sum $(FLOW_CONFIGS) $(CTS_SCRIPTS))

$(STAMPS)/grt.hash: $(STAMPS)/cts.done FORCE
	$(call write_hash, cat $(STAMPS)/cts.hash; sha256sum $(FLOW_CONFIGS) $(GRT_SCRIPTS))

$(STAMPS)/route.hash: $(STAMPS)/grt.done FORCE
	$(call write_hash, cat $(STAMPS)/grt.hash; sha256sum $(FLOW_CONFIGS); echo $(ROUTE_CORES))

$(STAMPS)/finish.hash: $(STAMPS)/route.done FORCE
	$(call write_hash, cat $(STAMPS)/route.hash; sha256sum $(FLOW_CONFIGS) $(FINISH_SCRIPTS))

$(STAMPS)/gds.hash: $(STAMPS)/finish.done FORCE
	$(call write_hash, cat $(STAMPS)/finish.hash; sha256sum $(FLOW_CONFIGS))

# ORFS stages
#
# The do- targets run a stage without ORFS's own date checks, which the stamps replace.
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	$(ORFS) clean_route
	$(ORFS) do-grt
	touch $@

# Detailed routing takes most of the run, so it gets more threads than the other stages. The
# two revisions route side by side in `make signoff`, on 7 threads each.
ROUTE_CORES = 7
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The fill step holds the ECO, whose detailed route takes the routing threads.
$(STAMPS)/finish.done: $(STAMPS)/finish.hash
	$(ORFS) clean_finish
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-finish
	touch $@

$(STAMPS)/gds.done: $(STAMPS)/gds.hash
	$(ORFS) do-gds
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done
gds: $(STAMPS)/gds.done

# Setup and hold by mode and corner, one session each: after the tree from placement
# parasitics, and on the final database from its SPEF
ORFS_REPORTS = build/orfs/reports/asap7/$(REVISION)/base
TIMING_RUNS = func-slow func-fast shift-slow shift-fast
define mode_timing
	@for run in $(TIMING_RUNS); do \
		IZOLA_TIMING_DB=$(ORFS_RESULTS)/$(1).odb IZOLA_TIMING_SPEF=$(2) IZOLA_TIMING_MODE=$${run%-*} \
		IZOLA_TIMING_CORNER=$${run#*-} IZOLA_TIMING_REPORT=$(ORFS_REPORTS)/$(1)_timing_$$run.rpt \
		FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash $(SCRIPTS)/mode_timing.tcl \
		> $(ORFS_REPORTS)/$(1)_timing_$$run.log 2>&1 & \
	done; wait
	@cat $(foreach run,$(TIMING_RUNS),$(ORFS_REPORTS)/$(1)_timing_$(run).rpt)
endef

timing-cts: cts
	$(call mode_timing,4_cts,)

timing-final: finish
	$(call mode_timing,6_final,$(ORFS_RESULTS)/6_final.spef)

# Layout picture for the README, drawn from the routed database (committed with its generator)
PYTHON_EXE ?= /opt/eda/bin/python
picture: finish
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(ORFS_RESULTS)/6_final.odb doc/images/$(REVISION)_routed.png

# Bench
BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["files"])')
BENCH_TIMESCALE = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"])')
MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))
CELL_MODELS = $(sort $(wildcard tb/cells/*.v))
BENCH_SOURCES = $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES)

$(SIM_DIR)/bench.hash: FORCE
	$(call write_hash, sha256sum $(DESIGN_JSON) $(BENCH_SOURCES); verilator --version)

$(SIM_DIR)/bench.done: $(SIM_DIR)/bench.hash
	rm -rf $(SIM_DIR)/obj
	verilator --binary -j 4 -Wno-fatal --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) \
		-Irtl --Mdir $(SIM_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES)
	touch $@

# The bench ends every run with $finish and prints BENCH PASS or BENCH FAIL, so a run passes
# only on its own pass line.
bench: $(SIM_DIR)/bench.done
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_DIR)/logs/$${run#+}.log; log=$${log//=/_}; \
		$(SIM_DIR)/obj/$(BENCH_TOP) $$run > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "pass $$run"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$run (exit $$status, $$log)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Model and cases
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_log_cases.py
	$(PYTHON) model/gen_eco1_cases.py

# Sign-off
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_place.odb

# Full sign-off: both revisions of release 1.1 side by side from synthesis to GDS, then the
# release 1.2 ECO on each, then the command's whole run and the project's own checks on all four,
# and last the views and the pin comparisons. The ECOs' detailed routes take about 15 GB each,
# so the sign-off runs wait for them. The sign-off runs go two at a time: four side by side with
# their own checks took the machine's 47 GB over, and the out-of-memory killer stopped three of
# them (make signoff of a40076f, runs 53 to 56). Every part runs even when another fails, and the
# target fails if any did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco1-src || status=1; \
	$(MAKE) --no-print-directory -k -j2 $(REVISIONS:%=gds.%) || status=1; \
	$(MAKE) --no-print-directory -k -j2 $(REVISIONS:%=eco1.%) || status=1; \
	$(MAKE) --no-print-directory -k -j2 $(REVISIONS:%=signoff-revision.%) $(REVISIONS:%=signoff-eco1.%) || status=1; \
	$(MAKE) --no-print-directory -k hand-off hand-off-eco1 || status=1; \
	exit $$status

gds.%:
	$(MAKE) --no-print-directory REVISION=$* gds

eco1.%:
	$(MAKE) --no-print-directory REVISION=$* eco1

signoff-revision.%:
	$(MAKE) --no-print-directory REVISION=$* signoff-revision

signoff-revision: gds
	$(MAKE) --no-print-directory -k signoff-run own-checks

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

# The project's own checks (own-checks)
include checks/checks.mk

# Hand-off views of both revisions, their port check and the pin comparison between them
include flow/views.mk

hand-off:
	$(MAKE) --no-print-directory -j4 views views-check views-tests VIEW_REVISIONS="$(REVISIONS)"

# Views of release 1.2 from the ECO'd databases, with their pins compared with release 1.1's
hand-off-eco1:
	$(MAKE) --no-print-directory -j4 views views-check views-tests pin-table port-budget-table \
		VIEW_REVISIONS="$(REVISIONS)" VIEW_RESULTS=build/orfs/results/asap7/%/eco1 VIEWS_DIR=build/views/eco1
	$(foreach rev,$(REVISIONS),$(PYTHON) checks/pin_compare.py build/views/$(rev)/izola_acl.lef \
		build/views/eco1/$(rev)/izola_acl.lef &&) true

# CI: the model's tests, the bench with coverage and mutants, the release 1.2 bench on the
# patched copy with its mutants, the four-state run, the tests of the SLVT and four-state checks,
# the flow through placement with the early sign-off of its constraints and taps, and the
# floorplan check of the placed design
ci: model eco1-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(SIGNOFF) run signoff/izola_acl_log.toml --only lock,design,bench --out build/signoff/ci_function_log
	$(SIGNOFF) run signoff/izola_acl_eco1.toml --only lock,design,bench,mutants --out build/signoff/ci_function_eco1
	$(SIGNOFF) run signoff/izola_acl_log_eco1.toml --only lock,design,bench --out build/signoff/ci_function_log_eco1
	$(PYTHON) checks/xprop.py rtl
	tests/test_checks.sh
	tests/test_stage_compare.sh
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check-ci

FORCE:

# Release 1.2: table 19 as a functional ECO on release 1.1's final databases
include flow/eco1/eco1.mk

# Release 1.2: table 19 (slot disable) as a functional ECO on release 1.1's final databases
#
# The frozen 1.1 RTL, bench, constraints and flow stay as they are, so that the stages above
# rebuild 1.1's databases. The RTL and bench change is eco/*.patch, applied here to a copy of
# rtl/ and tb/ under build/eco1/src. The ECO configurations are REVISION_eco1.

ECO1_SRC = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED = $(RTL_FILES) $(sort $(wildcard rtl/*.sv)) tb/izola_acl_tb.sv

.PHONY: eco1-src eco1-synth

$(ECO1_SRC)/src.hash: FORCE
	$(call write_hash, sha256sum $(sort $(ECO1_COPIED)) $(ECO1_PATCHES))

$(ECO1_SRC)/src.done: $(ECO1_SRC)/src.hash
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)/tb
	cp -r rtl $(ECO1_SRC)/rtl
	cp tb/izola_acl_tb.sv $(ECO1_SRC)/tb/
	for p in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/src.done

# Synthesis of the patched RTL with 1.1's settings
ECO1_REVISION = $(REVISION)_eco1
ECO1_SYNTH_CONFIG = flow/eco1/$(ECO1_REVISION).mk
ECO1_STAMPS = build/orfs/stamps/$(ECO1_REVISION)
ECO1_SYNTH_RESULTS = build/orfs/results/asap7/$(ECO1_REVISION)/base
ORFS_ECO1 = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(ECO1_SYNTH_CONFIG) 'DONT_USE_CELLS=$(DONT_USE)'

$(ECO1_STAMPS)/synth.hash: $(ECO1_SRC)/src.done FORCE
	$(call write_hash, cat $(ECO1_SRC)/src.hash; sha256sum $(FLOW_CONFIGS) $(ECO1_SYNTH_CONFIG) \
		flow/eco1/izola_acl_eco1.mk $(FLOW_SDC_FILES); echo '$(DONT_USE)'; yosys -V)

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.hash
	$(ORFS_ECO1) clean_synth
	$(ORFS_ECO1) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

eco1-synth: $(ECO1_STAMPS)/synth.done

# The ECO on release 1.1's final database, in the flow variant eco1 of the revision
#
# eco1_plan.py writes the edits from the start database, eco1.tcl makes them, repairs, routes
# the changed nets and fills, and ORFS's final report and GDS steps follow on its 6_1_fill.odb.
# The detailed route takes the routing threads.
ECO1_RESULTS = build/orfs/results/asap7/$(REVISION)/eco1
ECO1_SCRIPTS = flow/eco1/eco1_plan.py flow/eco1/eco1.tcl flow/eco1/spef_without.py
ORFS_ECO1_VARIANT = $(ORFS) FLOW_VARIANT=eco1

.PHONY: eco1

$(ECO1_STAMPS)/eco.hash: $(STAMPS)/gds.done $(ECO1_STAMPS)/synth.done FORCE
	$(call write_hash, cat $(STAMPS)/gds.hash $(ECO1_STAMPS)/synth.hash; sha256sum $(FLOW_CONFIGS) \
		$(FINISH_SCRIPTS) $(ECO1_SCRIPTS); echo $(ROUTE_CORES))

$(ECO1_STAMPS)/eco.done: $(ECO1_STAMPS)/eco.hash
	rm -rf $(ECO1_RESULTS) build/orfs/eco1_$(REVISION).attempt*.log build/orfs/logs/asap7/$(REVISION)/eco1 build/orfs/reports/asap7/$(REVISION)/eco1 \
		build/orfs/objects/asap7/$(REVISION)/eco1
	mkdir -p $(ECO1_RESULTS)
	date -u +%s > $(ECO1_RESULTS)/6_eco1_started
	openroad -python -exit -no_splash flow/eco1/eco1_plan.py $(ORFS_RESULTS)/6_final.odb \
		$(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/6_eco1_edits.tcl
	for attempt in 1 2; do \
		IZOLA_ECO1_START_DIR=$(ORFS_RESULTS) IZOLA_ECO1_EDITS=$(ECO1_RESULTS)/6_eco1_edits.tcl \
			$(ORFS_ECO1_VARIANT) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=flow/eco1/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 run \
			> build/orfs/eco1_$(REVISION).attempt$$attempt.log 2>&1 && break; \
		tail -20 build/orfs/eco1_$(REVISION).attempt$$attempt.log; \
		[ $$attempt = 1 ] && [ -s $(ECO1_RESULTS)/6_eco1_no_access.txt ] || exit 1; \
		echo "ECO of $(REVISION): run again with the nets in $(ECO1_RESULTS)/6_eco1_no_access.txt"; \
	done
	cat build/orfs/eco1_$(REVISION).attempt*.log > build/orfs/eco1_$(REVISION).log
	grep -q '^ECO: ' build/orfs/eco1_$(REVISION).log
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1_VARIANT) do-6_report
	$(ORFS_ECO1_VARIANT) do-gds
	@echo "ECO of $(REVISION) with its final report and GDS: $$(( ($$(date -u +%s) - $$(cat $(ECO1_RESULTS)/6_eco1_started)) / 60 )) minutes" \
		| tee -a build/orfs/eco1_$(REVISION).log
	touch $@

eco1: $(ECO1_STAMPS)/eco.done

# Own checks on the ECO'd database
#
# As on release 1.1's, with the floorplan check on the final database: it judges only the cells
# that the ECO added in the kept-out channels, and lets the chains lie five flops apart.
ECO1_FINAL_DB = $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL_SPEF = $(ECO1_RESULTS)/6_final.spef
ECO1_FINAL_NETLIST = $(ECO1_RESULTS)/6_final.v
ECO1_ADDED = $(ECO1_RESULTS)/6_eco1_added.txt
ECO1_DESIGN_JSON = designs/$(ECO1_REVISION).json
ECO1_OWN_CHECKS = eco1-floorplan-check eco1-floorplan-check-test eco1-utilization eco1-slvt-share \
	eco1-shift-checked eco1-port-registers eco1-scan-shift eco1-xprop
.PHONY: eco1-own-checks $(ECO1_OWN_CHECKS) eco1-signoff-run signoff-eco1 eco1-picture

eco1-own-checks:
	$(MAKE) --no-print-directory -k $(ECO1_OWN_CHECKS)

eco1-floorplan-check: eco1
	$(OPENROAD_PYTHON) checks/floorplan_check.py $(ECO1_FINAL_DB) --config $(FLOW_CONFIG) --added $(ECO1_ADDED) \
		--chain-spread 5

eco1-floorplan-check-test: eco1
	tests/test_floorplan_check.sh $(ECO1_FINAL_DB) $(FLOW_CONFIG) $(ECO1_ADDED)

eco1-utilization: eco1
	$(OPENROAD_PYTHON) checks/utilization.py $(ECO1_FINAL_DB) --target $(UTILIZATION_TARGET)

eco1-slvt-share: eco1
	$(OPENROAD_PYTHON) checks/slvt_share.py $(ECO1_FINAL_DB)

eco1-shift-checked: eco1
	IZOLA_DB=$(ECO1_FINAL_DB) IZOLA_CORNER=SS $(OPENROAD_TCL) checks/shift_checked.tcl
	IZOLA_DB=$(ECO1_FINAL_DB) IZOLA_CORNER=FF $(OPENROAD_TCL) checks/shift_checked.tcl

eco1-port-registers: eco1
	IZOLA_DB=$(ECO1_FINAL_DB) IZOLA_SPEF=$(ECO1_FINAL_SPEF) IZOLA_CORNER=SS $(OPENROAD_TCL) checks/port_registers.tcl; \
	slow=$$?; \
	IZOLA_DB=$(ECO1_FINAL_DB) IZOLA_SPEF=$(ECO1_FINAL_SPEF) IZOLA_CORNER=FF $(OPENROAD_TCL) checks/port_registers.tcl && \
	exit $$slow

eco1-scan-shift: eco1
	$(PYTHON) checks/scan_shift.py $(ECO1_FINAL_NETLIST) --work build/checks/scan_shift/$(ECO1_REVISION)

eco1-xprop: eco1
	$(PYTHON) checks/xprop.py rtl --design $(ECO1_DESIGN_JSON) --work build/checks/xprop_rtl/$(ECO1_REVISION)
	$(PYTHON) checks/xprop.py netlist $(ECO1_FINAL_NETLIST) --design $(ECO1_DESIGN_JSON) \
		--work build/checks/xprop_netlist/$(ECO1_REVISION)

# Sign-off of the ECO'd revision, with its start database compared with release 1.1's
eco1-signoff-run: eco1
	$(SIGNOFF) run signoff/$(ECO1_REVISION).toml

signoff-eco1: eco1
	$(MAKE) --no-print-directory -k eco1-signoff-run eco1-own-checks

signoff-eco1.%:
	$(MAKE) --no-print-directory REVISION=$* signoff-eco1

# Layout picture of the ECO'd revision (committed with its generator)
eco1-picture: eco1
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(ECO1_FINAL_DB) doc/images/$(ECO1_REVISION)_routed.png

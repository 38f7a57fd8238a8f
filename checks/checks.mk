# Own checks, included by the top-level Makefile
#
# Each check prints its figures and exits non-zero on a miss, so `make -k own-checks` runs them
# all and fails if any failed.

export FLOW_HOME
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads 4
OPENROAD_TCL = openroad -no_splash -exit -threads 4
PLACED_DB = $(ORFS_RESULTS)/3_place.odb
FINAL_DB = $(ORFS_RESULTS)/6_final.odb
FINAL_SPEF = $(ORFS_RESULTS)/6_final.spef
FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v

OWN_CHECKS = floorplan-check utilization slvt-share shift-checked shift-checked-test floorplan-check-test \
	port-registers scan-shift xprop
.PHONY: own-checks floorplan-check-ci $(OWN_CHECKS)

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

floorplan-check: place
	$(OPENROAD_PYTHON) checks/floorplan_check.py $(PLACED_DB) --config $(FLOW_CONFIG)

# In CI a miss is accepted only while signoff/pending lists the check by name, with its figure.
floorplan-check-ci: place
	$(OPENROAD_PYTHON) checks/floorplan_check.py $(PLACED_DB) --config $(FLOW_CONFIG) || \
		{ grep '^floorplan-check ' signoff/pending && echo "floorplan check: miss listed as pending"; }

# The specification's utilization: 44% for the base revision and about 48% with rule logging
UTILIZATION_TARGET = $(if $(filter izola_acl_log,$(REVISION)),48,44)

utilization:
	$(OPENROAD_PYTHON) checks/utilization.py $(FINAL_DB) --target $(UTILIZATION_TARGET)

slvt-share:
	$(OPENROAD_PYTHON) checks/slvt_share.py $(FINAL_DB)

shift-checked:
	IZOLA_DB=$(FINAL_DB) IZOLA_CORNER=SS $(OPENROAD_TCL) checks/shift_checked.tcl
	IZOLA_DB=$(FINAL_DB) IZOLA_CORNER=FF $(OPENROAD_TCL) checks/shift_checked.tcl

# The same check must fail when the shift SDC also holds scan_en at 1
shift-checked-test:
	tests/test_shift_checked.sh $(FINAL_DB)

# The scan chain item must fail on copies with a flop moved to another chain and with one off its chain
floorplan-check-test:
	tests/test_floorplan_check.sh $(PLACED_DB) $(FLOW_CONFIG)

# FF is measured even when SS misses, and the target fails if either corner does.
port-registers:
	IZOLA_DB=$(FINAL_DB) IZOLA_SPEF=$(FINAL_SPEF) IZOLA_CORNER=SS $(OPENROAD_TCL) checks/port_registers.tcl; \
	slow=$$?; \
	IZOLA_DB=$(FINAL_DB) IZOLA_SPEF=$(FINAL_SPEF) IZOLA_CORNER=FF $(OPENROAD_TCL) checks/port_registers.tcl && \
	exit $$slow

scan-shift:
	$(PYTHON) checks/scan_shift.py $(FINAL_NETLIST) --work build/checks/scan_shift/$(REVISION)

xprop:
	$(PYTHON) checks/xprop.py rtl --design $(DESIGN_JSON) --work build/checks/xprop_rtl/$(REVISION)
	$(PYTHON) checks/xprop.py netlist $(FINAL_NETLIST) --design $(DESIGN_JSON) \
		--work build/checks/xprop_netlist/$(REVISION)

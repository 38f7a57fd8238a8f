# Hand-off views of both revisions, included by the top-level Makefile

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

VIEWS_DIR = build/views
VIEW_DESIGN = izola_acl
VIEW_CORNERS = ss_100c ff_0c
VIEW_MODES = func shift
PIN_TABLE = doc/pins.rst
PORT_BUDGET_TABLE = doc/port_budgets.rst

# Results of a revision, % standing for its name. A copy of one revision's results can be given
# on the command line as a plain folder together with VIEW_REVISIONS.
VIEW_RESULTS = build/orfs/results/asap7/%/base

# A revision left to the default is built only once it has a routed database. One named on the
# command line must have one.
VIEW_REVISIONS ?= izola_acl izola_acl_log
ifeq ($(origin VIEW_REVISIONS),file)
VIEW_BUILT = $(foreach rev,$(VIEW_REVISIONS),$(if $(wildcard $(subst %,$(rev),$(VIEW_RESULTS))/6_final.odb),$(rev)))
else
VIEW_BUILT = $(VIEW_REVISIONS)
endif

# Every session runs on one thread, so `make -j4 views` stays within four.
VIEW_THREADS = 1
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit -threads $(VIEW_THREADS)
VIEWS_SCRIPTS = flow/scripts

VIEW_FILES = $(VIEW_DESIGN).gds $(VIEW_DESIGN).v $(VIEW_DESIGN)_pg.v $(VIEW_DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).spef $(VIEW_DESIGN)_$(corner).lib \
		$(foreach mode,$(VIEW_MODES),$(VIEW_DESIGN)_$(mode)_$(corner).sdc)) \
	model_check.txt notes.txt

.PHONY: views views-check views-tests pin-table port-budget-table
views: $(foreach rev,$(VIEW_BUILT),$(addprefix $(VIEWS_DIR)/$(rev)/,$(VIEW_FILES)))
	@echo "views: built $(or $(strip $(VIEW_BUILT)),no revision, none has a routed database yet)"

# Ports of every view of each built revision, and pins and ports between the revisions
views-check: views
	$(PYTHON) checks/views_check.py ports $(addprefix $(VIEWS_DIR)/,$(VIEW_BUILT))
	$(if $(word 2,$(VIEW_BUILT)),$(PYTHON) checks/pin_compare.py \
		$(foreach rev,$(VIEW_BUILT),$(VIEWS_DIR)/$(rev)/$(VIEW_DESIGN).lef))

# Both checks shown failing on damaged copies of the first built revision's views
views-tests: views
	tests/test_views_check.sh $(VIEWS_DIR)/$(firstword $(VIEW_BUILT))
	tests/test_pin_compare.sh $(VIEWS_DIR)/$(firstword $(VIEW_BUILT))/$(VIEW_DESIGN).lef

pin-table: $(VIEWS_DIR)/izola_acl/$(VIEW_DESIGN).lef
	$(PYTHON) tools/pin_table.py $< $(PIN_TABLE) --revision izola_acl

# Port budgets of the integration notes, from the views' SDC files of each built revision
port-budget-table: $(foreach rev,$(VIEW_BUILT),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
		$(VIEWS_DIR)/$(rev)/$(VIEW_DESIGN)_$(mode)_$(corner).sdc)))
	$(PYTHON) tools/port_budget_table.py $(VIEWS_DIR) $(PORT_BUDGET_TABLE) $(VIEW_BUILT)

# A named revision without a routed database
$(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.gds:
	@echo "views: $@ is missing; route the revision first" >&2
	@exit 1

# A failed session shows the end of its log. SECONDS is bash's own, from the start of the line.
define view_session
	@mkdir -p $(VIEWS_DIR)/$*/log
	@echo "views: $(3) of $*"
	@$(1) $(VIEWS_OPENROAD) $(2) > $(VIEWS_DIR)/$*/log/$(3).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$*/log/$(3).log; exit 1; }; \
		echo "views: $(3) of $* done in $$SECONDS s"
endef

# GDS, netlists, abstract and parasitics
$(VIEWS_DIR)/%/$(VIEW_DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%/$(VIEW_DESIGN).v $(VIEWS_DIR)/%/$(VIEW_DESIGN)_pg.v $(VIEWS_DIR)/%/$(VIEW_DESIGN).lef \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(corner).spef): \
		$(VIEW_RESULTS)/6_final.odb $(VIEWS_SCRIPTS)/views_export.tcl
	$(call view_session,IZOLA_VIEWS_DB=$< IZOLA_VIEWS_OUT=$(@D) IZOLA_VIEWS_DESIGN=$(VIEW_DESIGN) \
		IZOLA_VIEWS_CORNERS='$(VIEW_CORNERS)',$(VIEWS_SCRIPTS)/views_export.tcl,export)

# Constraints by mode and corner, and timing models by corner
define view_corner_rules
$(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(1)_$(2).sdc: $(VIEW_RESULTS)/6_final.odb $(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(2).spef \
		$(wildcard constraints/*.sdc) $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_SCRIPTS)/views_corner.tcl
	$$(call view_session,IZOLA_VIEWS_DB=$$< IZOLA_VIEWS_SPEF=$$(word 2,$$^) IZOLA_VIEWS_CORNER=$(2) \
		IZOLA_VIEWS_MODE=$(1) IZOLA_VIEWS_OUT=$$@,$(VIEWS_SCRIPTS)/views_sdc.tcl,sdc_$(1)_$(2))
endef

define view_model_rules
$(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(1).lib $(VIEWS_DIR)/%/log/model_block_$(1).tsv: $(VIEW_RESULTS)/6_final.odb \
		$(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(1).spef $(VIEWS_DIR)/%/$(VIEW_DESIGN)_func_$(1).sdc \
		constraints/clk_core.sdc constraints/scan_clk.sdc $(VIEWS_SCRIPTS)/views_model.tcl \
		$(VIEWS_SCRIPTS)/views_corner.tcl
	$$(call view_session,IZOLA_VIEWS_DB=$$< IZOLA_VIEWS_SPEF=$$(word 2,$$^) IZOLA_VIEWS_DERATES=$$(word 3,$$^) \
		IZOLA_VIEWS_CORNER=$(1) IZOLA_VIEWS_DESIGN=$(VIEW_DESIGN) IZOLA_VIEWS_OUT=$(VIEWS_DIR)/$$*, \
		$(VIEWS_SCRIPTS)/views_model.tcl,model_$(1))
endef

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_corner_rules,$(mode),$(corner)))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rules,$(corner))))

$(VIEWS_DIR)/%/model_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/%/$(VIEW_DESIGN)_$(corner).lib \
		$(VIEWS_DIR)/%/log/model_block_$(corner).tsv) checks/views_check.py
	$(PYTHON) checks/views_check.py model $(@D) --corners $(VIEW_CORNERS) --design $(VIEW_DESIGN)

# $(file) runs as the recipe is expanded, before any of its lines, so folders come first.
$(VIEWS_DIR)/%/log:
	mkdir -p $@

.PRECIOUS: $(VIEWS_DIR)/%/log $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/%/log/model_block_$(corner).tsv)

$(VIEWS_DIR)/%/notes.txt: flow/views.mk | $(VIEWS_DIR)/%/log
	$(file >$@,$(call VIEWS_NOTES,$*))

define VIEWS_NOTES
Izola-ACL hand-off views of $(1), built by flow/views.mk from $(subst %,$(1),$(VIEW_RESULTS))/6_final.odb

izola_acl.gds                 routed layout, merged by the flow
izola_acl.lef                 abstract: outline, signal and supply pins, every occupied layer blocked
izola_acl.v                   gate netlist without supplies and without fill, tap and decap cells
izola_acl_pg.v                gate netlist with VDD and VSS and every cell (for LVS)
izola_acl_ss_100c.spef        parasitics, filed under the slow corner
izola_acl_ff_0c.spef          parasitics, filed under the fast corner
izola_acl_ss_100c.lib         timing model at SS, 0.63 V, 100 C
izola_acl_ff_0c.lib           timing model at FF, 0.77 V, 0 C
izola_acl_func_<corner>.sdc   functional mode constraints, plain numbers
izola_acl_shift_<corner>.sdc  scan shift mode constraints, plain numbers
model_check.txt               model arcs against the routed block's own timing

The ASAP7 platform has a single set of extraction rules (rcx_patterns.rules, one density model
and no process corners). Both SPEF files hold the same extraction with the same RC model. Only
their names differ, and no scaling is applied for the corner.

The timing models cover clk_core and scan_clk in one cell, without OCV derates and without clock
uncertainty, with the block's own clock insertion delay in every arc. Setup and hold are scalar
and assume an ideal input edge. The clock pins also carry min_clock_tree_path and
max_clock_tree_path, which OpenSTA takes off the arcs while the chip's clock is ideal and leaves
alone once it is propagated. VDD and VSS are pg_pins.

The SDC files give every port budget against the clock at its port, so the numbers include the
clock insertion delay of the corner and differ between the two files of a mode.
endef

# Release 1.2 (table 19, slot disable), base revision: synthesis of the patched RTL
#
# The ECO is made on release 1.1's final database (flow/eco1/eco1.mk). This configuration only
# resynthesises the patched copy of the RTL with 1.1's synthesis settings, so that the ECO can
# name its new registers as synthesis names them and sign-off can compare the layout with it.
include $(dir $(lastword $(MAKEFILE_LIST)))../izola_acl.mk

export DESIGN_NICKNAME = izola_acl_eco1
export VERILOG_FILES = build/eco1/src/rtl/izola_pkg.sv \
	$(filter-out build/eco1/src/rtl/izola_pkg.sv,$(sort $(wildcard build/eco1/src/rtl/*.sv)))

# Release 1.2 (table 19, slot disable), rule-logging revision: synthesis of the patched RTL
include $(dir $(lastword $(MAKEFILE_LIST)))izola_acl_eco1.mk

export DESIGN_NICKNAME = izola_acl_log_eco1
export VERILOG_DEFINES = -D IZOLA_RULE_LOG

# Shift mode with scan_en also held at 1, a bad input for checks/shift_checked.tcl: the gated
# scan flops then get no scan_clk edge and keep no shift checks
source constraints/izola_acl_shift.sdc
set_case_analysis 1 [get_ports scan_en]

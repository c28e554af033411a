# scan enable tree
# The flow's mode holds scan_en low by case analysis, and repair leaves a
# constant net unbuffered, so the case is lifted while its tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# scan enable tree and long wires
# The flow's mode holds scan_en low by case analysis, and repair leaves a
# constant net unbuffered, so the case is lifted while its tree is built. Long
# nets of run Q routed 1.24 to 1.62 times their half-perimeter, so wires are
# cut at 1000 um, under the 1376 um that the buffers' own limits give.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 1000 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

source constraints/scan.sdc
source constraints/derates.sdc

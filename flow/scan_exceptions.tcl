# REGISTERS WITHOUT SCAN
# Instance pattern, first release, reason. Read by scripts/check_floorplan.tcl.
# Every register of release 1.6 is a scan flop on a chain, so none is listed.
set scan_exceptions {}
